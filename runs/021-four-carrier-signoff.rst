Run 021: whole sign-off of lateen_dfe4
======================================

After run 020 the block's setup took its own values (commit ``fa750df``):
the management pins over 60 to 83% of the width, above the management unit,
and route and ECO hold margins of 11.8 and 8.8 ps. The layout was built
again from the same netlist (final DEF ``945599156921``), and the
four-carrier bench joined main (commit ``5ffcf94``). Run 021 is
``signoff run signoff/lateen_dfe4.toml -j 8`` on that layout, 33 minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 452 s
   PASS  slack        63 of 63 items passed, 545 s
   PASS  power        5 of 5 items passed, 871 s
   PASS  ir           2 of 2 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 1674 s
   PASS  gatesim      24 of 24 items passed, 1714 s
   FAIL  mutants      0 of 2 items passed, 1983 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
           fail control: 60 % (at least 70), 12 of 20 caught (4 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lateen_dfe4: run once with --record, and commit it
   SIGNOFF FAIL lateen_dfe4 (not signed off): 27 passed; failed: mutants, record;
     not applicable: frozen, antenna, rebuilt, levels, faults

Every layout, timing and decks check passed in every mode and corner. Two
checks failed, neither on the layout:

- ``mutants``: the bench at that commit addressed carrier 3 in every run
  but did not yet reach eight control mutants at four carriers (the
  refusal logic of a running fade, the tx FIFO's hold after a conv reset,
  the threshold's master copy, the management trigger in capture, among
  others). The bench was extended for them after this run (run 022).
- ``record``: runs/signoff.csv has no figures of ``lateen_dfe4`` yet. A
  run with ``--record`` writes them (run 022).

The worst hold is again a scan input port in ``shift`` at FF,
``test_si[1]`` into ``u_dfe.u_engine.g_coef[0].u_lane.g_part[0].preadd[11]``
at +2.2 ps. The route stage's margin of 11.8 ps added no hold buffer,
because the flow's sessions, which hold both corners, read the port ends
above it. A router session at FF alone (``make hold-endpoint``) read the
same end at -0.9 ps and sign-off at +2.2 ps, so its slack depends on how
each timer reads the input delay's reference register. The next closing
step is to repair the port ends in a session of one corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 020 (first layout)
     - Run 021
   * - Placed cells / cell area
     - 87,744 / 13,979.1 um2
     - 86,809 / 13,901.1 um2
   * - Setup WNS at SS, TNS
     - +15.4 ps, 0
     - +22.5 ps, 0
   * - Worst hold at FF: ``shift`` / ``func``, ``capture``
     - +1.9 / +12.6 ps
     - +2.2 / +11.4 ps
   * - Hold buffers (placement, tree, route)
     - 1,735 (8, 1,698, 29)
     - 1,744 (11, 1,733, 0)
   * - Insertion / skew ``dsp_clk`` at SS
     - 394.5 / 64.7 ps
     - 406.3 / 74.3 ps
   * - Insertion / skew ``conv_clk`` at SS
     - 387.5 / 24.9 ps
     - 382.3 / 18.6 ps
   * - Wire length
     - 433,777 um
     - 430,396 um
   * - Cell power on the workload at TT
     - not run
     - 26.4 mW
   * - Drop VDD / VSS
     - not run
     - 0.96% / 0.85%

The own checks on this layout passed (``make own-checks
BLOCK=lateen_dfe4``, clock split, gating slack, hold trace). The
``dsp_clk`` tree came out 12 ps later and 10 ps wider than on the first
layout, with its latest sink a gated CIC integrator of carrier 1 behind
eight fan-out cells and its earliest the power map's clock pin. Both stay
inside 420 and 80 ps, but with 13.7 and 5.7 ps to spare, so this block's
tree is the next limit after the port holds. The DRC deck ran on 68 of the
die's 338 windows.
