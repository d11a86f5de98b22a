Run 026: lateen_dfe laid out again and signed off
=================================================

Reading the constraints after each wire model and the margins of run 024
change the layout of ``lateen_dfe``. Its RTL, constraints and synthesized
netlist (``2e3cb316``) are release 1.2's. ``make signoff THREADS=7
SIGNOFF_ARGS="--record -j 7"`` at commit ``50b1a92`` rebuilt the layout
(final DEF ``f0b79e20f081``) and ran the whole sign-off in 41 minutes::

   FAIL  rebuilt      2 of 9 items passed, 0 s
   PASS  slack        63 of 63 items passed, 724 s
   PASS  clocks       21 of 21 items passed, 1515 s
   PASS  drc          3 of 3 items passed, 1886 s
   PASS  gatesim      24 of 24 items passed, 1966 s
   SIGNOFF FAIL lateen_dfe (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

``rebuilt`` compared release 1.2's committed views with the new layout's.
After ``make release-views`` it passed 9 of 9 (``--only rebuilt``). The
final netlist was proved equal to the RTL (EQUIVALENT, exit 0) and every
own check passed. The scripts of commit ``101109b``, which add the SRAM
feed buffers of ``lateen_dfe4`` behind a setting that ``lateen_dfe``
leaves empty, rebuilt the same final DEF. The bench, coverage and mutant
figures were recorded again at ``0e31625``, after the bench gained its new
checks (``--only lock,design,bench,coverage,mutants --record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 017)
     - Run 026
   * - Setup WNS at SS
     - +35.6 ps
     - +36.6 ps
   * - Worst hold at FF, ``func`` and ``capture`` / ``shift``
     - +13.7 / +13.1 ps
     - +7.2 / +7.6 ps (``mgmt_in_tdata[8]``, a management port)
   * - Hold buffers (placement, tree, route)
     - 1,164 (13, 1,150, 1)
     - 572 (13, 537, 22)
   * - Hold buffers that serve only a margin
     - 728
     - 228
   * - Placed cells, cell area
     - 71,483, 11,457.8 um2
     - 70,891, 11,414.1 um2
   * - Cell power at TT (clock, sequential, combinational)
     - 21.29 mW (4.38, 9.05, 7.85)
     - 21.26 mW (4.38, 9.05, 7.82)
   * - ``dsp_clk`` / ``conv_clk`` insertion and skew at SS
     - 367.3 / 358.6 ps, 65.0 / 17.2 ps
     - 367.4 / 359.1 ps, 64.7 / 17.3 ps
   * - SRAM clock pins ahead of the registers at SS
     - 41.3 to 48.4 ps
     - 41.4 to 48.1 ps
   * - Clock-gating slack, setup SS / hold FF
     - +142.1 / +83.0 ps
     - +138.1 / +83.7 ps
   * - Drop VDD / VSS
     - 0.93% / 0.87%
     - 0.93% / 0.87%
   * - Wire length
     - 342,552 um
     - 342,293 um

Hold loss on this layout
------------------------

``make hold-loss HOLD_LOSS_SIGNOFF=`` this run, worst loss to sign-off at
FF (ps)::

   class          placement: ends  worst  global route: ends  worst     extracted: ends  worst  worst sign-off
   port                        34    0.1                  34    2.0                  36    1.3            12.6
   sram                       221   11.9                 278    6.4                 227    2.8             9.3
   crossing                   138    9.5                 144    8.2                 143    2.3             7.8
   si_link                   8826   15.2                9043    8.2                8988    2.3             7.6
   data                      1076    9.8                1222    6.5                1106    3.3             7.2

The route and ECO margins (10.0 and 3.3 ps) hold. The tree margin of
11.7 ps is passed by one scan link, 15.2 ps, whose end the route repair
then padded on its global routes, which lose at most 8.2 ps. The margin
was not raised: the tree and route repairs work in series, and sign-off
met hold at +7.2 ps.
