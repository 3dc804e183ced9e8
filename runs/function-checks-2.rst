Function checks with the added bench tests
==========================================

The first integration run (``function-checks-1.rst``) left eight mutants
alive and four review cases without a bench run. The bench was extended at
the ports for each of them, and the sign-off command's bench, coverage and
mutant checks were run again at both levels on commit 3b11d74, one level at a
time with three cores, followed by its gate-level simulation of the top on
the layouts in ``build/``. The RTL is unchanged.

Tests added
-----------

Every test is a section of an existing run, so the bench still has seven runs.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - run
     - what the section checks
     - covers
   * - retry
     - A bit of a stored retry word is flipped through the SRAM model and the
       write is then reported. A data bit and then a parity bit are flipped on
       all sixteen pseudo-channels. Each replay of the slot must leave as the
       poison codeword with the slot in ``wrptr`` and ``wrreplay`` high, and
       each must make a ``replay_parity`` record, which is read back from the
       log. A check bit flipped on c3_p0 fails the stack's link check at both
       replays, and the third report is refused with ``link_fatal`` while
       ``wr_ready`` rises again.
     - DR-2, mutants 95 and 9
   * - retry
     - On four pseudo-channels the controller reads eight addresses and the
       stack keeps their data. The stack holds every read command that
       arrives after a failed write until it has stored the replay. The
       controller stops reading from the cycle after it registers ``wr_retry``
       high, discards every read then outstanding, that cycle's included, and
       issues them again after ``wr_retry`` falls. Every kept read must return
       the data of the last write to its address before it was issued. Short
       recoveries of one to six slots with reports in the cycle of the failure
       come first, then 1,500 cycles of random failures.
     - R2-1
   * - retry
     - A slot reported twice is resent a third time when a report for an
       older slot arrives during its second replay.
     - R2-2
   * - retry
     - A report reaches the PHY port with the last replay transfer, so it is
       registered as ``wr_ready`` rises. The write offered in that cycle must
       be taken and drain before the new replay.
     - R2-8
   * - capture
     - A log readout with no record arriving is timed against one during a
       record on every cycle. The second must wait 31 core cycles longer,
       within one pclk cycle.
     - DR-3, mutant 97
   * - mbist
     - MBIST must report done no sooner than its 2,560 March operations and
       the 16-cycle compare wait after the start from the TAP.
     - mutant 98

The soft errors go through the two retry SRAM models, which now carry a
package of sixteen requests each. A request names an address, the word the
bench expects there and a bit. Only the macro that holds that word at that
address flips the bit, at its next edge. A macro that stores the slot at
another address leaves the request pending, and the bench reports it. The
models behave as before while no request is pending, and the bench itself
still reaches nothing inside the design.

The ordering check was seen to fail on a bad input. In a copy of the bench
whose controller discards one read too few when it registers ``wr_retry``
high, so that the read issued in that cycle is kept, the retry run ended with
26 errors::

   ERROR in core cycle 3543: c4_p1 read of address 2 keeps stale data 7c3a17e9...
   BENCH FAIL (26 errors)

On the RTL the four pseudo-channels kept 869 to 948 reads each and discarded
139 to 224, and the stack held 113 to 203 read commands and answered 48 to 128
during a recovery.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 48

   * - number
     - mutant
     - fate
     - test, or why no test at the ports reaches it
   * - 95
     - ``replay_parity_error`` held at 0 in ``write_path`` (partition)
     - caught
     - retry, soft errors in retry SRAM words
   * - 97
     - bit 4 of the log readout wait held at 1 (partition)
     - caught
     - capture, readout wait timed against an idle readout
   * - 9
     - bit 0 of the functional address of the c3_p0 retry data SRAM inverted
       (top)
     - caught
     - retry, soft errors in retry SRAM words
   * - 98
     - bit 6 of the MBIST address held at 0 when an element ends (top)
     - caught
     - mbist, MBIST length
   * - 4
     - test enable of the pc1 verdict clock gate held at 0 (partition)
     - alive
     - The gate then stops the verdict register in test mode while no read
       is in it. The partitions are clocked with ``test_mode`` high only in
       shift and capture. In the RTL those pulses run the functional logic,
       but in the routed netlist they shift scan data through the same
       registers, so a check of the read path there can't hold for both, and
       the bench resets the core after every capture. The scan shift
       simulation of the routed partition covers the test enables, because a
       register behind a closed gate breaks its chain.
   * - 11
     - ``CLOSING`` case of the stagger's delay select inverted (top)
     - alive
     - The delay selects then change one cycle later, in ``SETTLE``, while
       every gate is still closed. The simulator's cells have no delay, so
       both legs of each clock mux carry the same edges, and no port shows
       the change. The stagger's own assertions, which the mutant runs leave
       out, and the stagger timing report see it.
   * - 28
     - net inverted inside the first delay step of group 1 (top)
     - alive
     - Group 1 then gets an inverted clock in shift only, when its partitions
       shift scan data in the routed netlist, so the same reason as for
       mutant 4 applies.
   * - 104
     - ``config_valid`` held at 1 in the ring command mux (top)
     - alive
     - The command register's address then goes to 0 in idle cycles instead
       of holding. Every node reads the address only with a valid command, and
       the ring ports lie inside the top, so no port of the top shows it.

Figures
-------

=====================================  ==================  ==================
Figure                                 ecc_channel         stettler_ecc
=====================================  ==================  ==================
Bench runs passed                      7 of 7              7 of 7
Lines covered, before and after        98.1% / 98.7%       95.7% / 96.0%
Branches covered, before and after     97.8% / 98.3%       92.5% / 92.7%
Mutants caught, all draw               29 of 30            28 of 30
Mutants caught, control draw           20 of 20            19 of 20
Survivors, before and after            3 / 1               5 / 3
Simulation time of the seven runs      5.9 s               6.0 s
=====================================  ==================  ==================

The mutant items of the two reports read::

   ecc_channel   all      96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
   ecc_channel   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   stettler_ecc  all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   stettler_ecc  control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The partition's control draw had one mutant set aside by the command's rule
(a retry buffer read enable held at 1, which only changes idle RAM pins) and
one proved equivalent. ``make bench`` passes its seven runs in about 7 s, and
the four-state ``xcheck`` run passes with the changed SRAM models.

Gate-level simulation
---------------------

The gate-level simulation of the top ran every bench run on the synthesized
netlist and on the routed netlist of the top's layout in ``build/``, with the
partitions as their RTL, from three random starts and from all ones. The
first attempt failed only the resets run on the routed netlist, from every
start::

   fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL (15 errors),
     after: ERROR in core cycle 18302: APB outputs pready 1 pslverr 1 prdata ffffffff in APB reset

The bench meant to judge no APB output during the scan window, when the APB
registers shift scan data in the routed netlist, but through the precedence
of ``&&`` over ``||`` it excused only ``apb_pready``. With the condition
bracketed, every run passes from every start::

   pass final/test=resets passes from seed1, seed2, seed3, ones
   fail pending/* nothing fails under the pending row stettler_ecc:gatesim: remove the row

The check now fails only because the row ``stettler_ecc:gatesim`` is still
in the pending file. The partition's final netlist was not simulated in this
run, because the top takes the partitions as their RTL.

Not covered
-----------

No test at the ports reaches mutants 4, 11, 28 and 104, for the reasons in the
table. The MBIST compare branches of the SRAM wrappers stay uncovered, because
no run makes a March read fail.
