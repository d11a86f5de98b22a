Run 018: release 1.2 rebuilt from a clean checkout
==================================================

Release 1.2 is commit ``4e4f1e3``. We cloned it beside the locked limits,
with an empty build folder, and ran::

   make signoff THREADS=8 SIGNOFF_ARGS="--release -j 8"

It took 42 minutes 37 seconds, with CI running beside it. The rebuild gave
the synthesized netlist ``2e3cb316`` and the final DEF ``a580b0899af0`` of
run 017, and ``sha256sum -c release/views/lateen_dfe.sha256`` confirmed
the GDS, the compressed GDS, the final netlist, the SPEF and the final DEF
(5 of 5 OK)::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lateen_dfe: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared every figure of run 017 within its tolerance
(setup +35.6 ps, hold +13.1 ps, cell area 11,458 um2, power 77.99 mW). The
final netlist was proved equal to the RTL (EQUIVALENT, exit 0), and every
own check passed, with the scan shift on both the final and the placed
netlist and 1,164 hold buffers against the limit of 2,088.

CI (``.ci/run``) passed at the same commit in a fresh clone with an empty
HOME: 6 of 6 steps in 15 minutes 41 seconds.

Not run: the two extra DRC draws, which run 017 made on the same layout.
