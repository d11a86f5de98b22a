Run 014: release 1.1 from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 8"`` ran in a fresh
clone of commit ``af8f297`` with no build folder, beside the locked
limits. It synthesized the RTL, rebuilt the layout, wrote the views, and
ran the sign-off command with the release bars, the equivalence of the
final netlist and the own checks, in 36 minutes 47 seconds.

The rebuild is exact. The synthesized netlist (``2e3cb316...``) and the
final DEF (``5cb8f0b4d9e4...``) have the SHA-256 of run 013's, and
``sha256sum -c release/views/lateen_dfe.sha256`` passed for all five
digested views.

Lines from the report::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lateen_dfe: 30 passed; not applicable: frozen, antenna, levels, faults

The final netlist was proved equal to the RTL (EQUIVALENT, exit 0), and the
own checks passed: the gated decimator unit test, the controllers on all
five zero-delay netlists and with the routed delays at SS and FF, the
four-state reset, the scan shift through all 8 chains, the clock check,
the floorplan targets and the flattened mode SDCs.

Every figure equals run 013's: cell power 21.49 mW at TT on the workload,
setup +33.7 ps at SS, hold +13.5 ps at FF, coverage 97.6% / 95.2%, mutants
29 of 30 / 19 of 20.

CI (``.ci/run``) passed in another fresh clone of ``af8f297`` with an empty
HOME, 6 of 6 steps in 12 minutes 42 seconds.
