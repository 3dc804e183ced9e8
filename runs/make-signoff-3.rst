Make signoff with every constraint audit finished
=================================================

The seventh ``make signoff`` ran in a fresh clone with an empty build
folder at commit 8d50411, whose design and flow are those of the fifth run
(``make-signoff-2.rst``). The top's sign-off had 13 job slots
(``SIGNOFF_JOBS=13``), so its four constraint audits ran side by side with
DRC, and the machine ran nothing else. Both levels were built to GDS, and
every figure matches the fifth run's.

=========  =======================================  ==========================================
Level      Verdict                                  Open or failed
=========  =======================================  ==========================================
partition  SIGNOFF OPEN, 26 passed                  ir (0.511% / 0.517% against 0.5%)
top        SIGNOFF FAIL, 25 passed                  mutants (the command's bench did not
                                                    start); open: electrical (tool row), levels
=========  =======================================  ==========================================

The four audits of the routed top finished in 66 to 78 minutes and passed::

   PASS  clocks       35 of 35 items passed, 4931 s
   PASS  exceptions   3 of 3 items passed, 4931 s
   PASS  constrained  33 of 33 items passed, 4936 s
   PASS  sdc          40 of 40 items passed, 4960 s
   PASS  slack        84 of 84 items passed, 248 s
   PASS  drc          3 of 3 items passed, 2214 s

The mutant check of the top could not start its bench::

   ERROR mutants      0 of 1 items passed, 655 s
         error run: the bench did not start: prlimit: failed to execute
         .../mutants/bench0/test=resets.sh: Text file busy

The command wrote the bench script and ran it while the file was still held
open for writing, which is a race inside the command at many job slots. The
mutant check alone (``--only mutants``, 4 slots) on the same build then
passed, with survivors 11 and 104 as before::

   PASS  mutants      2 of 2 items passed, 723 s
   SIGNOFF PARTIAL stettler_ecc (not signed off): 1 passed

The partition's drop stays open as before::

   OPEN  ir  drop/VDD: 0.511 % (at most 0.5), 3.58 mV at clkbuf_4_7__f_core_clk (86.589, 116.91)
             drop/VSS: 0.51743 % (at most 0.5), 3.62 mV at clkbuf_leaf_44_core_clk (90.342, 115.56)

The check of the levels stays open while it does, and the port buffer item
stays a 'tool:' row with ``scripts/check_pass_through.tcl`` beside it.

Project checks
--------------

``make signoff`` ran every project check on these layouts. All pass except
flat hold, with the fifth run's figures:

==========================================  ==========================  ======
Check                                       Figure                      Result
==========================================  ==========================  ======
pass-through ports                          0 ports with other loads    pass
SLVT share, partition / top                 0% / 0%                     pass
hold cells, partition / top                 7.12% / 2.92%               pass
partition utilization                       53.03%                      pass
channels between partitions                 9.72 um                     pass
scan shift, top, 34 chains                  1,490 to 1,555, 4.18%       pass
MBIST, 40 macros, final netlists            40 of 40, 4,220 cycles      pass
core skew, flat at SS / FF                  60.4 / 65.1 ps              pass
stagger gaps at SS with OCV                 1,003.3 ps at least         pass
static drop summed, 1.25x workload          1.99% / 1.98%               pass
static drop summed, shift                   1.63% / 1.76%               pass
flat setup, every mode at SS and FF         +3.8 ps at least            pass
flat hold, func and mbist                   -12.0 ps SS, -33.6 ps FF    fail
flat hold, capture                          -24.0 ps SS, -35.7 ps FF    fail
flat hold, shift                            +32.6 ps SS, -1.6 ps FF     fail
==========================================  ==========================  ======

The layout pictures of ``make-signoff-2.rst`` show these layouts, which were
rebuilt identically.
