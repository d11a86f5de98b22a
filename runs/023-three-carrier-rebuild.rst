Run 023: lateen_dfe rebuilt beside the four-carrier block
=========================================================

The four-carrier work changed scripts that the three-carrier block shares:
synthesis and equivalence take the top module from the block, the flow
stages and checks find controllers, gates and SRAMs behind an instance
prefix, the bench takes the carrier count from a define, and the case
generators take a carrier count. Run 023 rebuilt ``lateen_dfe`` from a
fresh clone of commit ``b3c7cca`` beside the locked limits, as a release is
rebuilt: ``make final views THREADS=4`` (4 minutes), then ``make signoff
THREADS=7 SIGNOFF_ARGS="--release -j 7"`` (35 minutes), while CI ran on the
other cores.

The synthesized netlist came out as ``2e3cb316`` and the final DEF as
``a580b0899af0``, those of release 1.2, and ``sha256sum -c
release/views/lateen_dfe.sha256`` passed 5 of 5 (GDS, compressed GDS,
netlist, SPEF and final DEF)::

   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        18 of 18 items passed, 1214 s
   PASS  mutants      2 of 2 items passed, 1926 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lateen_dfe: 30 passed; not applicable: frozen, antenna, levels, faults

The final netlist was proved equal to the RTL (EQUIVALENT, exit 0), and
every own check passed, among them the controllers at gate level with the
routed delays at SS and FF, the four-state reset, the scan shift through
all 8 chains on the final and the placed netlist, and the clock check at
every corner. The clone's working tree was unchanged after the run.
