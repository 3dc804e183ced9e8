Function checks of the sources at both levels
=============================================

The integration run (``make ci``) was run on a clean clone of commit 7f0f636
with an empty home folder. It ran the sign-off command's lock, design, bench,
coverage and mutant checks at both levels, the partition flow through global
placement with equivalence and the floorplan check, the top's black-box
synthesis, and the early constraint checks of both levels. Every step passed
in about 17 minutes::

   ci: step function-ecc_channel passed in 183 s
   ci: step function-stettler_ecc passed in 487 s
   ci: step early-stettler_ecc passed in 245 s
   ci: 8 passed, 0 failed

Figures
-------

==================================  ==============  ==============
Figure                              ecc_channel     stettler_ecc
==================================  ==============  ==============
Bench runs passed                   7 of 7          7 of 7
Lines covered                       98.1%           95.7%
Branches covered                    97.8%           92.5%
Mutants, survivors of the draws     3               5
Transfers per pseudo-channel cycle  1.00            1.00
Read / write latency (cycles)       5 / 3           5 / 3
==================================  ==============  ==============

The partition is tested where it stands, through the top's bench on all
eight copies.

Surviving mutants
-----------------

Both levels pass the bars, but every survivor is a weakness of the bench and
needs a better test, not a change of the design:

* the test enable of the record clock gate held at 0 (no run checks test
  mode on a gate of the partition)
* ``replay_parity_error`` held at 0 in ``write_path``, because no run can
  corrupt a retry SRAM entry from the ports
* bit 4 of the log readout wait counter held at 1, which halves the wait,
  because no run checks the exact cycle at which a waiting readout takes the
  log port
* bit 0 of the functional address of a retry data SRAM inverted on the MBIST
  select mux (the retry data and check SRAMs are always written and read at
  the same address, so the inversion is invisible)
* the ``CLOSING`` case of the stagger's delay select, and the inverted net
  inside a delay step, which only the staggered clock edges would show
* bit 6 of the MBIST address held at 0 when an element ends
* ``config_valid`` held at 1 in the ring command mux, which only changes the
  idle command's address field

Not run here
------------

Gate-level simulation (``gatesim``) of both levels is open, listed in the
sign-off configuration's pending file.
