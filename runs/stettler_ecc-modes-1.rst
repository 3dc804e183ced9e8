stettler_ecc: shift and capture timed as they run
=================================================

Sign-off's timing groups (``--only slack,clocks,electrical,sdc,constrained,
exceptions,crossings``) were run four times: on the top of the previous
session with its constraints, on the same layout with the new constraints,
and on two tops rebuilt with the new constraints and flow and the
partition's new views, whose PHY and controller inputs hold about 150 ps less
at SS. The second rebuild has the group balancing strings in LVT. Worst slack
in ps, setup / hold::

   mode     corner  old layout,      old layout,      rebuilt,         rebuilt,
                    old constraints  new constraints  RVT strings      LVT strings
   func     SS        +1.9 / -50.2     +1.9 / -50.2     +7.1 / +46.5     +7.8 / +43.1
   func     TT      +153.1 / -39.5   +153.1 / -39.5   +139.7 / +27.0  +150.3 / +26.6
   func     FF      +210.9 / -40.4   +210.9 / -40.4   +196.7 /  +3.3  +225.1 /  +4.8
   shift    SS      -467.6 / -738.5   +85.5 / -110.8   +84.5 / +46.5   +89.9 / +43.1
   shift    TT      -208.7 / -519.4  +363.1 /  -81.3  +362.5 / +27.0  +332.8 / +26.8
   shift    FF       -68.9 / -413.4  +518.0 /  -67.0  +517.1 / +13.5  +474.0 / +14.0
   capture  SS      -344.4 / -72.4     +2.9 /  -72.4    +8.7 / +46.5    +7.8 / +43.1
   capture  TT       -93.1 / -39.5   +153.1 /  -39.5  +169.7 / +24.5  +150.3 / +26.6
   capture  FF       +52.5 / -61.5   +235.2 /  -61.5  +242.7 / -21.0  +225.1 /  +4.8

MBIST mode times as func. On the last top every slack item passes, and so
does every crossing. The RVT top had missed one controller input at FF in
capture::

   fail hold/capture/FF: -0.021014 ns (at least 0), ctl_c7_p1_wr_data[91] to u_chan7/ctl_p1_wr_data[91]

The RVT balancing strings shrank less from SS to FF than the partitions' own
trees, which put the partitions 60 ps behind the top's registers at FF.

Shift
-----

The shift constraints counted the PHY and controller budgets from the core
clock. Behind the group gates the core clock kept propagating too, so every
partition saw a core clock edge each nanosecond with its group's delay steps
added, and the ports of groups 2 and 3, where no register of the top sits,
counted from an ideal edge. That gave the output setup misses of up to
-468 ps and the input hold misses of up to -739 ps.

The core clock now stops at the loads of the gate outputs, where the group
clocks take over. Each channel's PHY, controller and chain ports count from
its group's clock: groups 0 and 1 from the top's register nearest the group's
mean arrival, groups 2 and 3 from the partition's own clock pin, with the
partition's insertion to its registers, which its timing view gives, added
to the setup budgets and to the output hold budgets. In shift every input
register of a partition shifts its scan input and none reads the PHY and
controller inputs, so the tester drives them with the scan inputs but no
sooner than 0.5 ns after the group's edge. The project's shift budgets for
these ports are now 0.5 / 2.0 ns in and 0 / 2.0 ns out.

The hold check of the group scan enables moved to the group edge two core
periods before a switch, the last one that can pass before the closed edges.
It had been checked against the same edge as the switch, which no group
takes, and missed by 170 ps into group 1. The five closed edges are checked
by the assertions ``quiet_switch`` and ``quiet_settle`` in ``shift_stagger``.

Capture
-------

The APB registers run on group 0's clock in capture, so the 500 ps APB
budgets at 1 GHz left the read-data decode 344 ps short. The tester sets the
APB pins with the scan inputs of the last shift frame and compares the
outputs with the unload that follows. Both now have the scan budget of 2 ns
against the core clock and five core periods: the first capture edge comes
ten core edges after group 0's last shift edge, and the first unload edge
eight after the last capture edge. The multicycle paths need the testbench
assertion ``apb_steady_in_capture``, which the bench does not have yet. The
project's capture budgets for the APB ports are now 0 / 2.0 ns both ways.

The APB crossings turn into same-clock paths in capture, and hold repair had
padded them in func alone. The layout now repairs in every mode (see below),
and the hold misses of -20 ps on ``log_data_high`` and ``apb_prdata`` are
gone.

Layout
------

The clock tree and routing stages add shift and capture as modes beside
func, with a scene at SS and FF each, and repair setup and hold in all six
scenes. The layout's timer also infers clock gating checks on the three group
clock muxes, which sign-off's timer does not, and hold repair had strung
delay cells onto the delay selects for them (``u_mux_g1/A2`` -137 ps at FF).
The flow drops those checks, because the selects move only with every gate
closed, which ``quiet_switch`` asserts.

==================================  ==============  ==============  ==============
Figure                              Before          RVT strings     LVT strings
==================================  ==============  ==============  ==============
Hold cells in the final top         929 (2.74%)     1,201 (3.21%)   1,395 (3.66%)
Func skew, mid arrivals, SS / FF    38.4 / 48.7 ps  38.0 / 60.5 ps  34.6 / 41.5 ps
Router markers                      0               8               8
==================================  ==============  ==============  ==============

The eight router markers are M5 spacing at ``phy_p1_wrecc[1]`` of every
partition, the same fault as in ``stettler_ecc-route-1.rst`` at another pin
of the new abstract::

   violation type: Metal Spacing
   	srcs: net:phy_c0_p1_wrecc[1] inst:u_chan0
   	bbox = (159.4800, 4.3200) - (159.5400, 4.4040) on Layer M5

Open and unchecked
------------------

The project's flat timing of the last top, with the partition's routed
netlist in place of its views, fails for causes that sign-off's timing does
not share:

- The flat session's timer infers the clock gating checks on the group clock
  muxes that the flow drops (``u_mux_g1/A2`` -212 ps hold at FF in func).
- It gives the scan enables of every scan flop a hold multiplier of 4, which
  overrides the constraints' 6 on the top's own flops (-178 ps at SS in
  shift).
- Partition outputs reach the controller ports up to 39 ps early for hold at
  SS (``ctl_c2_p0_rd_data[149]``), which the partition's views do not show.
- Setup into ``u_apb_core_port.response_data[4]`` misses by 4.3 ps at SS,
  where sign-off's timing with the views leaves 7.8 ps on the worst path.

The flat check also found the raw core reset, which in test modes passes the
synchronizers and reaches every register of ``u_chan7``, 2.2 ns away against
its bound of 2 ns (-199 ps at SS in capture, on the RVT top). The reset now
has the APB period as its bound, like the other resets, and the reset paths
pass. Not run on the rebuilt tops: the rest of sign-off beyond equivalence,
the RTL comparison and the structure check, which pass.
