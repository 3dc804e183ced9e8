MBIST status run in the mutant simulation
=========================================

The bench run ``mbist_reset_status`` passes in ``make bench`` and in the
sign-off command's bench check, which both simulate the RTL in Verilator.
Added to the command's list on commit 78c1c27, it failed the mutant check
with no mutant on, because ``MBIST_STATUS`` showed no fail bit after any of
the twelve runs with a flipped retry SRAM bit. The cause is in how the
command simulates the design for its mutants, not in the RTL, the bench or
the SRAM models, so the run stays in ``make bench`` only.

Result of the command
---------------------

``signoff run signoff/stettler_ecc.toml --only bench,mutants`` with the run
in ``design.json``::

   PASS  bench        17 of 17 items passed, 147 s
   ERROR mutants      0 of 1 items passed, 256 s
           error run: with no mutant on, run test=mbist_reset_status of stettler_tb does not pass on the RTL as Yosys reads it: BENCH FAIL (12 errors)

From the mutant simulation's log of that run::

   ERROR in core cycle 4431: MBIST_STATUS 00000000001 after a run with one flipped 64x256 bit, expected done and one fail bit of that kind

The bench check of the same command gave ``result 00000000011`` for the
same step, the fail bit of c0_p1's data SRAM.

Cause
-----

The SRAM models flip the planted bit in the first macro whose word at
address 10 matches, and after the March's first element every retry SRAM of
the kind holds zeros there. In the RTL simulation the flip lands in
``u_chan0.g_pc[1]``, and in the command's mutant simulation in
``u_chan7.g_pc[0]``, as the order in which Verilator evaluates the sixteen
models differs. Both land at 661.5 ns, between the first element's write of
address 10 (598.5 ns in c0 to 605.5 ns in c7) and the second element's read
(864.5 to 871.5 ns). The timing of the flip and of the March is the same in
both forms.

In both forms the read returns the flipped word, the partition's sticky
fail bit is set, and the status response of the channel carries it to the
MBIST controller (``rsp_fail`` 01 for c3_p0). The controller then writes the
channel's five bits with ``fail[5*status_channel +: 5]``. Yosys turns this
into a shift of the response by a negative offset, which its Verilog writer
prints as an indexed part-select::

   assign _049546_ = 3'h5 * _044123_;
   assign _049553_ = - _049546_;
   wire [4:0] _106316_ = _049545_;
   assign _049557_ = _106316_[$signed(_049553_) +: 40];

For every channel but 0 the select starts below bit 0 and is partly out of
range. Verilator warns (``SELRANGE: Extracting 40 bits from only 5 bit
number``) and returns zeros for the whole select, where the standard keeps
the bits in range. The fail bits of channels 1 to 7 are thus always written
as 0 in the mutant simulation.

Evidence
--------

The command's own netlist (``mutated.v``, no mutant on) and the RTL were run
with copies of the SRAM models that flip only in a named macro.

================  ======================  ======================
Flipped macro     RTL                     Yosys form
================  ======================  ======================
c0_p0 data        ``00000000005``         ``00000000005``
c1_p0 data        ``00000000081``         ``00000000001``
c2_p0 data        ``00000001001``         ``00000000001``
c3_p0 data        ``00000020001``         ``00000000001``
c7_p0 data        ``02000000001``         ``00000000001``
================  ======================  ======================

A netlist that Yosys wrote from the RTL without the command, with names kept,
fails in the same way. A probe on it shows ``rsp_fail`` 01 as the controller
takes c3's status and ``u_mbist_ctrl.fail`` still 0 a cycle later, where the
RTL has ``0000008000``.

A module that holds only the controller's write of the fail bits, written
through the same Yosys steps, ends with these bits after a 1 is written for
each of the eight channels:

=============================  ================
Simulation                     Bits
=============================  ================
RTL in Verilator 5.046         ``0842108421``
Yosys form in Verilator 5.046  ``0000000001``
Yosys form in Icarus 13        ``0842108421``
=============================  ================

Open
----

The run can join the command's list once its mutant simulation reads such
selects as the standard does. Until then the mutant check also cannot see a
mutant that changes the status of channels 1 to 7, since their fail bits read
0 whatever the partitions answer. Keeping ``mbist_ctrl`` out of the mutants
would let the run pass, but it would take the controller's own mutants out of
the draw, so it was not done. The channel that takes the planted flip still
depends on the simulator's order of evaluation.
