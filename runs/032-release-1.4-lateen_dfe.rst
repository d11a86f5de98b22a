Run 032: release 1.4 of lateen_dfe, rebuilt from a clean checkout
=================================================================

Commit ``5a7b5d8`` holds the metal revision, the spares, the new chain ends,
the margins of run 030 and the figures that runs 030 and 031 recorded. We
cloned it beside the locked limits (``/work/rel14``, with ``build`` on a
cache disk), built both blocks side by side with ``make final views
THREADS=6`` and ran ``make signoff THREADS=6 SIGNOFF_ARGS="--release -j
6"`` for each block at the same time (run 033 is the other block). This
block took 54 minutes in all, on cores shared with the trial ECO::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  bench        18 of 18 items passed, 922 s
   PASS  rtl          7 of 7 items passed, 2154 s
   PASS  drc          3 of 3 items passed, 2215 s
   PASS  gatesim      24 of 24 items passed, 2395 s
   PASS  mutants      2 of 2 items passed, 2687 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lateen_dfe: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF came out as ``5ead9536149f``, the layout of run 030 built on
main, and ``sha256sum -c release/views/lateen_dfe.sha256`` passed 5 of 5.
The final netlist was proved equal to the RTL (EQUIVALENT, exit 0), and
every own check passed, among them the new ``spare-check`` (1,058 spares,
all free) and ``rev-check-final`` (revision 0, every pair live). The clone's
working tree was unchanged after the run. The release reports were
written on main from this run's sign-off folder and the same layout built
there, at ``476d42d``.

Own checks
----------

From the run's log::

   func     SS  conv_clk    2991     370.1     381.7    11.6 ok
   func     SS  dsp_clk    10316     313.5     374.3    60.9 ok
   PASS  SLVT share               629 of 71390 cells (0.9%, limit 28%), LVT 20277, RVT 50484
   hold buffers: 1081 of 157732 cells, limit 2088 (BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R)
   PASS  start utilization        0.535 against 0.54, core 228.42 x 114.21 um
   PASS  outline                  core 228.42 x 114.21 um against 228.42 x 114.21
   SCAN SHIFT PASS, 8 chains, 300 bits each

The ``conv_clk`` tree has one more level above its clock gates than in
release 1.3 (a buffer of one load under the root), which puts every sink
about 25 ps later: 381.7 ps against 358.5 ps, with 11.6 ps of skew. It
stays under the 420 ps limit. The ``dsp_clk`` insertion rose by 6.9 ps.
Neither was traced further.

DRC
---

Three draws of windows each found no violation on this layout: the default
draw of this run, and ``--seed 2`` and ``--seed 3`` on the same layout built
on main (``signoff run signoff/lateen_dfe.toml --only drc --seed N -j 3``,
949 and 987 s), each on 58 of the die's 288 windows. How far the draws
overlap was not worked out.

The figures beside release 1.3 stand in run 030 and in the release notes.
