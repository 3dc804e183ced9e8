Runs
====

Each row is a run that decided something, with the record that gives its
paths, cause and fix. Setup and hold are the worst slack at SS in ps
(hold at FF where the record gives it), on the wires of the stage reached.
"Ideal" marks timing before the clock tree. Area is the standard-cell area
without macros, in um2, unless the row says otherwise.

===================================  ==========  =========  =====  =========  ========  =====  ==========
Record                               Stage       Setup      TNS    Hold       Overflow  DRC    Area
===================================  ==========  =========  =====  =========  ========  =====  ==========
ecc_channel-synth                    synthesis   +2 est.    0      n/a        n/a       n/a    3,891
ecc_channel-place (depth 16)         placed      +48.0      0      -7 ideal   n/a       n/a    4,937
ecc_channel-place-depth9             placed      +55.0      0      -7 ideal   n/a       n/a    n/a
ecc_channel-route                    routed      +21.7      0      +0.7       0         0      4,924
ecc_channel-signoff-1                sign-off    +36        0      +3         0         35     n/a
ecc_channel-signoff-2                sign-off    +60        0      +3         0         0      4,912
stettler_ecc-place-1                 placed      +85.3      0      ideal      n/a       n/a    2,400
stettler_ecc-place-2 (no fence)      placed      -127.3     -1964  ideal      n/a       n/a    2,521
stettler_ecc-place-3 (shift)         placed      +87.8      0      ideal      n/a       n/a    n/a
stettler_ecc-place-4                 placed      +48.1      n/a    ideal      n/a       n/a    n/a
stettler_ecc-place-5                 placed      -46.9      n/a    ideal      n/a       n/a    n/a
stettler_ecc-cts-1                   clock tree  -57        n/a    -122       n/a       n/a    n/a
stettler_ecc-route-1                 routed      -32.0      n/a    -114.5     0         16     n/a
stettler_ecc-signoff-1               sign-off    -3         n/a    -70        0         n/a    n/a
checks-full-pass                     flat        +2.4       0      -85        n/a       n/a    n/a
stettler_ecc-modes-1                 sign-off    +7.8       0      +4.8       0         n/a    2,899
stettler_ecc-stagger-1               sign-off    +7.8       0      +4.8       0         n/a    2,899
function-checks-2                    RTL         n/a        n/a    n/a        n/a       n/a    n/a
function-checks-3                    RTL         n/a        n/a    n/a        n/a       n/a    n/a
ecc_channel-ports-1 (partition)      sign-off    +30.8      0      +0.7       0         0      5,154
make-signoff-1 (top, clean run)      sign-off    -12.9      n/a    +0.3       0         n/a    2,962
stettler_ecc-clocks-2                sign-off    +2.3       0      +4.0       0         n/a    2,960
make-signoff-2 (top, fifth run)      sign-off    +2.3       0      +4.0       0         0      2,960
ecc_channel-north-feed (partition)   sign-off    +6.3       0      +7.5       0         0      5,206
ecc_channel-north-feed (top)         sign-off    -18.9      -2293  -3.1       0         n/a    2,877
stettler_ecc-flat-hold-1 (trial 3)   sign-off    +3.4       0      -4.3       0         n/a    n/a
make-signoff-3 (top, seventh run)    sign-off    +2.3       0      +4.0       0         0      2,960
ecc_channel-reshape (partition)      sign-off    +20.8      0      +8.9       0         0      5,155
ecc_channel-reshape (top, 70 ps)     sign-off    -15.9      n/a    +8.8       0         n/a    n/a
make-signoff-4 (partition)           sign-off    +20.8      0      +8.9       0         0      5,155
make-signoff-4 (top, eighth run)     sign-off    +6.9       0      +4.4       0         n/a    2,940
stettler_ecc-eco-1 (shift, flat)     ECO         +110.4     0      +9.2       0         8      n/a
stettler_ecc-ir-1                    routed      n/a        n/a    n/a        n/a       n/a    n/a
make-signoff-5 (partition)           sign-off    +20.8      0      +8.9       0         0      5,155
make-signoff-5 (top, ninth run)      sign-off    +6.9       0      +4.4       0         n/a    2,941
make-signoff-6 (partition)           sign-off    +20.8      0      +8.9       0         0      5,155
make-signoff-6 (top, tenth run)      sign-off    +6.9       0      +4.4       0         0      2,941
mended-rtl-layout-1 (partition)      sign-off    +16.8      0      +5.7       0         0      5,193
mended-rtl-layout-1 (top)            sign-off    +30.5      0      +9.0       0         n/a    n/a
sram-clock-lead-1 (partition)        sign-off    +23.6      0      +5.7       0         n/a    5,141
sram-clock-lead-1 (top)              sign-off    +30.7      0      -11.2      0         n/a    n/a
mbist-reset-status-1                 RTL         n/a        n/a    n/a        n/a       n/a    n/a
make-signoff-7 (partition)           sign-off    +16.8      0      +5.7       0         0      5,193
make-signoff-7 (top, eleventh run)   sign-off    +32.4      0      +9.8       0         0      2,972
stettler_ecc-two-corner-1 (A)        sign-off    +30.7      0      -11.2      0         n/a    n/a
stettler_ecc-two-corner-1 (B)        sign-off    +33.0      0      -11.8      0         n/a    n/a
stettler_ecc-two-corner-1 (C)        sign-off    +42.2      0      -17.9      0         n/a    n/a
stettler_ecc-two-corner-1 (D)        sign-off    +30.4      0      -6.1       0         n/a    n/a
stettler_ecc-two-corner-1 (E)        sign-off    +21.7      0      +8.6       0         n/a    n/a
make-signoff-8 (partition)           sign-off    +23.6      0      +5.7       0         0      5,141
make-signoff-8 (top, twelfth run)    sign-off    +21.7      0      +8.6       0         0      2,981
===================================  ==========  =========  =====  =========  ========  =====  ==========

DRC counts the router's markers for routed stages and the kit deck's markers
beyond a stock block's for sign-off. The partition rows from placement on
are at capture depth 9 except the first placement. The top's sign-off row is
its rebuilt layout, timed by ``--only electrical,slack``. Where a cell is
n/a, the record does not give the figure.

The checks of the project's own on both routed levels are in
``checks-first-layouts.rst``, and the integration run with the bench,
coverage and mutant figures in ``function-checks-1.rst``.
