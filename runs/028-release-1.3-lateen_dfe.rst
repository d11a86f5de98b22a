Run 028: release 1.3 of lateen_dfe, rebuilt from a clean checkout
=================================================================

Commit ``0e909b5`` holds the margins raised after runs 026 and 027 and the
mends of the review. We cloned it beside the locked limits
(``/work/rel13``, with ``build`` on a cache disk), built both blocks'
layouts side by side with ``make final views THREADS=4`` (6 minutes), and
ran ``make signoff THREADS=7 SIGNOFF_ARGS="--release -j 7"`` for
``lateen_dfe`` (35 minutes) while CI ran on the other cores::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        18 of 18 items passed, 1050 s
   PASS  drc          3 of 3 items passed, 1666 s
   PASS  gatesim      24 of 24 items passed, 1732 s
   PASS  mutants      2 of 2 items passed, 1956 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lateen_dfe: 30 passed; not applicable: frozen, antenna, levels, faults

Before the clone's sign-off, the parasitics and slack checks ran on both
layouts as built on main at the same commit (``signoff run ... --only
parasitics,slack -j 3``, about 10 minutes each, side by side): both passed,
``lateen_dfe`` with +36.5 ps of setup and +7.3 ps of hold, ``lateen_dfe4``
with +23.7 and +6.4 ps. Two DRC draws (seeds 2 and 3) that had started on
run 026's layout were stopped after 5 minutes, when the raised margins
replaced that layout, and were run again on this one.

The final DEF came out as ``1d67b2549712``, the layout built on main from
the same commit, and ``sha256sum -c release/views/lateen_dfe.sha256``
passed 5 of 5 (GDS, compressed GDS, netlist, SPEF and final DEF). The final
netlist was proved equal to the RTL (EQUIVALENT, exit 0), every own check
passed, and ``gatesim`` ran the new ``conv_held`` checks on the synthesized
and final netlists. The clone's working tree was unchanged after the run.
The release reports were written on main from this run's sign-off folder
and the same layout built there, at ``f85b3f6``, so their commit line names
that commit and their layout line this run's final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 017)
     - Run 026
     - Run 028 (release 1.3)
   * - Setup WNS at SS
     - +35.6 ps
     - +36.6 ps
     - +36.5 ps
   * - Worst hold at FF, ``func`` and ``capture`` / ``shift``
     - +13.7 / +13.1 ps
     - +7.2 / +7.6 ps
     - +8.7 / +7.3 ps
   * - Worst hold from a port at FF
     - not taken
     - +7.2 ps (``mgmt_in_tdata[8]``)
     - +12.0 ps (``mgmt_in_tdata[8]``), scan inputs +17.8 ps
   * - Hold margins, tree / route / ECO
     - 19.2 / 10.7 / 0.6 ps
     - 11.7 / 10.0 / 3.3 ps
     - 15.2 / 10.0 / 3.3 ps
   * - Hold buffers (placement, tree, route), only for a margin
     - 1,164 (13, 1,150, 1), 728
     - 572 (13, 537, 22), 228
     - 784 (13, 763, 8), 421
   * - Placed cells, cell area
     - 71,483, 11,457.8 um2
     - 70,891, 11,414.1 um2
     - 71,103, 11,430.3 um2
   * - Cell power at TT (clock, sequential, combinational)
     - 21.29 mW (4.38, 9.05, 7.85)
     - 21.26 mW (4.38, 9.05, 7.82)
     - 21.26 mW (4.38, 9.05, 7.83)
   * - ``dsp_clk`` / ``conv_clk`` insertion and skew at SS
     - 367.3 / 358.6, 65.0 / 17.2 ps
     - 367.4 / 359.1, 64.7 / 17.3 ps
     - 367.4 / 358.5, 64.9 / 17.1 ps
   * - SRAM clock pins ahead of the registers at SS
     - 41.3 to 48.4 ps
     - 41.4 to 48.1 ps
     - 41.1 to 48.2 ps
   * - Clock-gating slack, setup SS / hold FF
     - +142.1 / +83.0 ps
     - +138.1 / +83.7 ps
     - +142.3 / +83.6 ps
   * - Drop VDD / VSS
     - 0.93% / 0.87%
     - 0.93% / 0.87%
     - 0.93% / 0.87%
   * - Wire length
     - 342,552 um
     - 342,293 um
     - 342,336 um
   * - Coverage, lines / branches; mutants, all / control
     - 97.6% / 95.2%; 29 of 30 / 19 of 20
     - the same
     - the same

The clock-gating slack, the SRAM leads and the hold buffer classes come from
``make gating-slack``, ``make clock-split`` and ``make hold-trace`` on the
same layout built on main.

Hold loss on the released layout
--------------------------------

``make hold-loss HOLD_LOSS_SIGNOFF=`` this run::

   class          placement: ends  worst  global route: ends  worst     extracted: ends  worst  worst sign-off
   port                        34    0.2                  36    7.2                  36    1.3            17.4
   sram                       221   11.5                 272    8.6                 223    3.6            10.7
   crossing                   138    9.9                 144    7.6                 143    2.4             7.3
   si_link                   8824   15.2                9039    8.4                8997    2.3             8.7
   data                      1076    8.3                1201    7.2                1115    2.7            12.0

The tree margin (15.2 ps) and the route margin (10.0 ps) hold. The ECO's
model loses 3.6 ps on a delay-line write input against 3.3 ps; no ECO round
ran.

DRC
---

Three draws of windows each found no violation on this layout: the default
draw of this run and ``signoff run signoff/lateen_dfe.toml --only drc
--seed N -j 3`` with seeds 2 and 3 on the same layout built on main (931
and 928 s). Each ran the deck on 58 of the die's 288 windows. How far the
draws overlap was not worked out.
