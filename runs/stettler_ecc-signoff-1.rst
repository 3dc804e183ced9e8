stettler_ecc: first full sign-off of the routed top
===================================================

The routed top of ``make final-stettler_ecc`` (commit "Align the partitions
of stagger groups 0 and 1 ...") went through the whole sign-off with 4 jobs,
the partition's routed views and GDS standing in for ``ecc_channel``. The
partition's own full run had not finished, so the check of the levels could
not find it. An earlier run of the timing and layout groups on the first
routed top was stopped in its power step, once its timing had been read.

Results
-------

=============  =======  ===================================================
Check          Verdict  Figure or first item
=============  =======  ===================================================
placement      PASS     4 of 4
grid           PASS     7 of 7
macros         PASS     7 of 7
routing        PASS     6 of 6, no marker from sign-off's own router check
lvs            PASS     7 of 7, metal and vias traced to every pin
power          PASS     5 of 5 (the partition's power is an estimate)
equiv, rtl     PASS     6 of 6 each, with scan_en held at 0
ir             ERROR    power.sources lie on no wire: the die grew to
                        1,165.5 x 141.5 um and the bumps moved
electrical     FAIL     port_buffers: 17,636 ports meet logic directly
slack          FAIL     67 of 84, see below
structure      FAIL     28 unread inputs not listed (apb_paddr[1:0], pprot)
crossings      FAIL     2 of 20: core reset fan-out after its first stage,
                        TAP start request in shift mode
bench          FAIL     runs resets (scan_phase) and mbist
gatesim        FAIL     partition assertions on both netlists
coverage       ERROR    follows the bench's resets run
mutants        ERROR    follows the bench's mbist run
=============  =======  ===================================================

Worst slack by mode and corner, in ps::

   mode     corner  setup    hold
   func     SS        +54    -130   ctl_c2_p0_wr_data[62] to u_chan2
   func     TT       +173     -76
   func     FF       +230     -74   phy_c3_p0_rddata[35] to u_chan3
   shift    SS       -487    -731   u_chan6/ctl_p0_wr_ready out, ctl_c6_p0_wr_data in
   shift    FF        -83    -434
   capture  SS       -344     -85   apb_paddr[9] to apb_prdata, response_data to log_data_high
   capture  FF        +58     -74
   mbist    SS        +54    -130   as func

Cause
-----

Every func and mbist miss is a hold check on a PHY or controller input of a
partition. These ports wire straight to the partition pins, so the top can't
pad them. The port budgets count from the top's register nearest the mean
clock arrival, about 820 ps at SS behind the clock port, and the partition's
clock pin is about 620 ps behind it. The two share no clock path, so 5% OCV
takes about 70 ps, and the partition's input hold arc (157 ps at SS on
``ctl_p0_wr_data``) leaves no room for it. The outputs have the same
window from the other side: the layout's own timing, which counts from
another register near the mean, showed them 36 ps short at SS.

In shift mode the PHY and controller budgets count from ``core_clk`` while the
partitions run on the delayed group clocks, and the scan inputs of groups 2
and 3 count from an ideal edge, since no top register sits on those clocks.
In capture mode the APB inputs miss their 500 ps budget at 1 GHz, as before,
and the APB crossing from group 1 to the APB registers on group 0 becomes a
same-clock hold path that the layout repairs only in func mode.

Sign-off's port_buffers item lists the 17,568 PHY and controller ports and
the 68 ports of the top logic. The latter are buffered at placement since.

After the run
-------------

The top logic's ports are now buffered at placement, and the string that
delays an early partition sits at its clock pin. The rebuilt top, on
global-route wires:

==================================  ==============  ==============
Figure                              Signed off      Rebuilt
==================================  ==============  ==============
Func skew, mid arrivals, SS / FF    50.5 / 43.3 ps  38.4 / 48.7 ps
Shift gaps at registers, SS         1,058, 1,029,   1,104, 1,001,
                                    1,001, 1,138 ps 1,031, 1,130 ps
Hold cell share of cell area        3.49%           3.36%
Router markers                      16              0
==================================  ==============  ==============

Sign-off's timing of the rebuilt top (``--only electrical,slack``), worst
slack in ps::

   mode     corner  setup    hold
   func     SS         -3     -70   ctl_c4_p0_rd_ready, phy_c3_p0_rddata[192] into the partitions
   func     TT       +144     -48
   func     FF       +227     -56
   shift    SS       -484    -773
   capture  SS       -374     -75

Not run on the rebuilt top: the rest of the sign-off. Not checked in the
full run: the levels, which need the partition's own full run.
