Function checks of the partitions in test mode
==============================================

The second function checks (``function-checks-2.rst``) left mutants 4, 11, 28
and 104 alive. Two of them change only what the partitions do in test mode,
which no run checked, so the bench now checks the partitions' outputs in
shift and with the core held in reset in test mode, both in the resets run.
The sign-off command's bench, coverage and mutant checks were then run at
both levels on commit bcc7a38, one level at a time with three cores, and its
gate-level simulation at both levels on the layouts in ``build/``. The RTL is unchanged.

Tests added
-----------

Both checks are sections of the resets run, so the bench still has seven
runs. In both, the bench drives new PHY read pins and controller write pins on
all sixteen pseudo-channels every core cycle, with ``rddata_valid`` and
``wr_valid`` low. The reads are drawn from the same mix as in the other runs,
and one write in eight is poisoned.

.. list-table::
   :header-rows: 1
   :widths: 20 58 22

   * - check
     - what it checks
     - mutants
   * - group edges
     - Through both shift phases, the outputs of every partition are sampled
       a quarter period after each rising and each falling core edge. None
       may change at a falling edge. The bench counts the frame from
       ``scan_phase``, which toggles at each group 0 edge, and the outputs of
       group g may change only at the rising edge g cycles after it. Each
       group's outputs must change at one frame in five or more, so that the
       check can't pass idle. They changed at 34 and 22 partition edges of
       each group in the two phases.
     - 28
   * - test-mode reset
     - After the second capture window the core is held in reset for 40
       cycles with ``test_mode`` still high. Every gate is then open, and on
       every pseudo-channel ``rd_data`` must carry the verdict on the read
       pins of five cycles earlier, and ``wrdata`` and ``wrecc`` the codeword
       (or the poison codeword) of the write pins of three cycles earlier.
     - 4

The frame count of the group edges check was seen to fail on its own. In a
copy of the stagger that gives group 2 the delayed clock of group 1, the
resets run ended with 26 errors::

   ERROR in core cycle 18312: c4 outputs change 1 core edges after a group 0 edge, expected 2 for group 2
   BENCH FAIL (26 errors)

The first version compared the pipelines with the pins in shift, leaving out
channel 0 on the assumption that only ``u_chan0`` is the routed netlist in the
partition's gate-level simulation. That simulation places the routed netlist
at all eight instances, and in shift their registers shift scan data, so it
failed on the final netlist from every start::

   fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL (28 errors),
     after: ERROR in core cycle 18311: c1_p0 wrdata / wrecc 99e65869... / ec3228 in test mode, expected cad23992...

A core reset in test mode opens the group gates, and every register then
takes every core edge as a capture edge at both levels, so the check moved
there and covers all eight channels.

The interface specification now states both behaviours in its section on
clocks, resets and test. It also said that ``rd_data``, ``wrdata`` and
``wrecc`` hold their values while the valids are low. That holds only
outside test mode, where the output gates pass every edge, and the sentence
was corrected.

Mutants
-------

.. list-table::
   :header-rows: 1
   :widths: 8 34 10 48

   * - number
     - mutant
     - fate
     - test, or why no test at the ports reaches it
   * - 4
     - test enable of the pc1 verdict clock gate held at 0 (partition)
     - caught
     - resets, test-mode reset
   * - 28
     - net inverted inside the first delay step of group 1 (top)
     - caught
     - resets, group edges
   * - 11
     - ``CLOSING`` case of the stagger's delay select inverted (top)
     - alive
     - The delay selects then switch two core cycles later, inside
       ``SETTLE``, while every gate is closed and every delay string is
       empty. The cells have no delay in simulation, and even with delays no
       pulse would pass either leg of a clock mux at the switch, so no
       partition sees an edge move. The selects themselves are inside the
       top, which the bench must not reach. Only the stagger's own
       assertions see it, and the mutant runs leave them out.
   * - 104
     - ``config_valid`` held at 1 in the ring command mux (top)
     - alive
     - The command register's address then goes to 0 in idle cycles instead
       of holding. A node reads the address only with a valid command, and
       otherwise only as the address of an SRAM that applies no operation.
       The ring lies inside the top, which the bench must not reach, so no
       port shows it. The specification states nothing about the bus
       between commands, and no statement was added, because no check at the
       ports could test it.

The checks watch the ports only, because the sign-off command's bench may not
reach inside the design, and the partition's netlist has no clock gate
wrappers to reach.

The mutant runs fail on the new checks as intended::

   mutant 4:  ERROR in core cycle 18496: c0_p1 rd_data 7dbc5f0b... in test-mode reset, expected 347f7ca6...
   mutant 28: ERROR in core cycle 18308: c2 outputs change at a falling core edge in shift, 1 core edges after a group 0 edge

The top's control draw differs from the earlier run's in its last entries.
Mutant 110, the read valid held at 1 as the load condition of u_chan7 p1's
outcome registers, was proved equivalent and replaced by mutant 111, which
was caught.

Figures
-------

=====================================  ==================  ==================
Figure                                 ecc_channel         stettler_ecc
=====================================  ==================  ==================
Bench runs passed                      7 of 7              7 of 7
Lines covered, before and after        98.7% / 98.7%       96.0% / 96.0%
Branches covered, before and after     98.3% / 98.3%       92.7% / 92.7%
Mutants caught, all draw               30 of 30            29 of 30
Mutants caught, control draw           20 of 20            19 of 20
Survivors, before and after            1 / 0               3 / 2
Simulation time of the seven runs      5.9 s               6.0 s
=====================================  ==================  ==================

The mutant items of the two reports read::

   ecc_channel   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   ecc_channel   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent, 1 set aside)
   stettler_ecc  all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   stettler_ecc  control  95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The gate-level simulation passes every run at both levels, on the synthesized
and the final netlist, from three random starts and from all ones. The top's
runs take the partitions as their RTL. On the partition's final netlist,
whose registers shift scan data, the outputs changed at 38 and 22 edges of
each group in the two shift phases, each at its own edge, and both pipelines
of all sixteen pseudo-channels followed the pins in the test-mode reset.
``make bench`` passes its seven runs in Verilator in about 7 s, and the
simulator's four-state runs, ``xcheck`` included, pass as well.

Not run
-------

No layout, timing or equivalence check was run, because the RTL and the
layouts are unchanged. Mutants 11 and 104 stay alive for the reasons in the
table. The MBIST compare branches of the SRAM wrappers stay uncovered, as
before.
