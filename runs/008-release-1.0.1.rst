Run 008: release 1.0.1 from a clean checkout
============================================

Release 1.0.1 keeps release 1.0's layout and drops the built netlist and
GDS from ``release/views/``, keeping their SHA-256 instead. We ran
``make signoff THREADS=8 SIGNOFF_ARGS="--release -j 8"`` in a fresh clone
of commit ``77d019d`` with no build folder, beside the locked limits. It
synthesized the RTL, rebuilt the layout, wrote the views, and ran the
sign-off command with the release bars, the equivalence of the final
netlist and the own checks, in 35 minutes 52 seconds.

The rebuild is exact. The synthesized netlist has the SHA-256 of runs 005
and 006 (``99895c08...``), and every line of the committed digest file
checked::

   build/views/lateen_dfe.gds: OK
   build/views/lateen_dfe.gds.gz: OK
   build/views/lateen_dfe.v: OK
   build/views/lateen_dfe_typical.spef: OK
   build/flow/5_final.def: OK

So all five digested views, the SPEF included, repeat byte for byte, and
none had to be left out of the list. The GDS and netlist digests equal those
of the files that release 1.0 committed.

Lines from the report::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lateen_dfe: 30 passed; not applicable: frozen, antenna, levels, faults

``rebuilt`` now has 9 items where run 006 had 10: the netlist and the
compressed GDS left the list and the digest file joined it. The final
netlist was proved equal to the RTL (EQUIVALENT, exit 0), and the own
checks passed: the controllers on all five zero-delay netlists and with the
routed delays at SS and FF, the four-state reset, the scan shift through
all 8 chains, the clock check, the floorplan targets and the flattened mode
SDCs.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (run 006)
     - Run 008
   * - Setup slack, SS, func and capture
     - +24.8 ps
     - +24.8 ps
   * - Hold slack, FF
     - +16.4 ps
     - +16.4 ps
   * - Power at TT on the workload, cells / SRAMs
     - 33.1 / 56.7 mW
     - 33.1 / 56.7 mW
   * - IR drop, VDD
     - 0.89%
     - 0.89%
   * - Coverage, lines / branches
     - 97.4% / 95.0%
     - 97.4% / 95.0%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
