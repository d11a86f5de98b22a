Run 029: release 1.3 of lateen_dfe4, rebuilt from a clean checkout
==================================================================

In the clone of run 028 (commit ``0e909b5``, beside the locked limits), the
four-carrier layout was built beside the three-carrier one with ``make
final views BLOCK=lateen_dfe4 THREADS=4``, and after run 028 ``make signoff
BLOCK=lateen_dfe4 THREADS=7 SIGNOFF_ARGS="--release -j 7"`` ran in
43 minutes::

   PASS  rebuilt      9 of 9 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        18 of 18 items passed, 618 s
   PASS  gatesim      24 of 24 items passed, 2103 s
   PASS  drc          3 of 3 items passed, 2116 s
   PASS  mutants      2 of 2 items passed, 2360 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lateen_dfe4: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF came out as ``d2d6ef11db21``, the layout built on main from
the same commit, and ``sha256sum -c
release/lateen_dfe4/views/lateen_dfe4.sha256`` passed 5 of 5. The final
netlist was proved equal to the RTL (EQUIVALENT, exit 0), and every own
check passed: the floorplan check, the clock check at every corner, the
scan shift through all 8 chains on the final and the placed netlist
(17,289 scan flops), the SLVT share, the utilization, the controllers at
gate level and the four-state reset. ``goals`` holds the locked die area.
The clone's working tree was unchanged after the run.
The release reports were written on main from this run's sign-off folder
and the same layout built there, at ``0d604bd``, so their commit line names
that commit and their layout line this run's final DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021 / 022 (first pass)
     - Run 027
     - Run 029 (release 1.3)
   * - Setup WNS / TNS at SS
     - +22.5 ps / 0
     - +25.3 ps / 0
     - +23.7 ps / 0
   * - Worst hold at SS, every mode
     - +40.3 ps
     - +34.0 ps
     - +34.2 ps
   * - Worst hold at FF, ``func`` and ``capture``
     - +11.4 ps
     - +2.3 ps (``u_coef0`` ``wd_in[2]``)
     - +8.1 ps (``u_coef0`` ``wd_in[0]``)
   * - Worst hold at FF, ``shift``
     - +2.2 ps (``test_si[1]``)
     - +2.3 ps (``u_coef0`` ``wd_in[2]``)
     - +6.4 ps (``test_si[1]``)
   * - Hold margins, tree / route / ECO
     - 19.2 / 11.8 / 8.8 ps
     - 13.0 / 12.2 / 3.1 ps
     - 13.0 / 14.4 / 3.8 ps
   * - ``dsp_clk`` insertion / skew at SS
     - 406.3 / 74.3 ps
     - 388.3 / 55.1 ps
     - 388.0 / 57.6 ps
   * - ``conv_clk`` insertion / skew at SS
     - 382.3 / 18.6 ps
     - 380.6 / 18.6 ps
     - 381.8 / 18.3 ps
   * - SRAM clock pins ahead of the registers at SS
     - 32.1 to 43.6 ps
     - 36.1 to 42.0 ps
     - 39.5 to 43.7 ps
   * - Clock-gating slack, setup SS / hold FF
     - +124.8 / +71.8 ps
     - +123.1 / +72.2 ps
     - +126.9 / +71.8 ps
   * - Hold buffers (placement, tree, route), only for a margin
     - 1,744 (11, 1,733, 0), not counted
     - 889 (11, 716, 162), 432
     - 1,018 (11, 705, 302), 556
   * - Placed cells, cell area
     - 86,809, 13,901.1 um2
     - 86,587, 13,896.4 um2
     - 86,065, 13,852.7 um2
   * - Cell power at TT, four-carrier workload
     - 26.40 mW
     - 26.39 mW
     - 26.39 mW (5.63, 11.07, 9.69)
   * - Drop VDD / VSS
     - 0.96% / 0.85%
     - 0.96% / 0.85%
     - 0.96% / 0.85%
   * - SLVT share
     - 2.0%
     - 1.6%
     - 2.0% (1,701 of 86,065)
   * - Wire length
     - 430,396 um
     - 431,080 um
     - 430,024 um
   * - Coverage; mutants, all / control
     - 97.6% / 95.0%; 28 of 30 / 16 of 20
     - 97.6% / 95.0%; 29 of 30 / 17 of 20
     - 97.6% / 95.0%; 29 of 30 / 17 of 20

The SRAM leads, the gating slack and the hold buffer classes come from
``make clock-split``, ``make gating-slack`` and ``make hold-trace`` on the
same layout built on main.

Hold loss on the released layout
--------------------------------

``make hold-loss BLOCK=lateen_dfe4 HOLD_LOSS_SIGNOFF=`` this run::

   class          placement: ends  worst  global route: ends  worst     extracted: ends  worst  worst sign-off
   port                        33    5.0                  34   10.6                  36    2.8             6.4
   sram                       268    8.7                 270   14.6                 275    4.0             8.1
   crossing                    94    8.4                 122    2.8                 107    2.0            13.9
   si_link                  10582   10.5               10747    9.8               10722    2.5            10.0
   data                      1104   11.2                1236    7.0                1146    3.6            12.9

The tree margin (13.0 ps) holds. The route margin (14.4 ps) is passed by
0.2 ps on a coefficient SRAM write input (``u_coef0`` ``wd_in[31]``), and
the ECO's model loses 4.0 ps against 3.8 ps; no ECO round ran. The worst
end of the block is again ``test_si[1]`` in ``shift``, at +6.4 ps: its
global routes read 17.0 ps, above the route margin, and it lost 10.6 ps
from there, within the margin. The scan input ports' loss no longer sets
any margin, but their slack still moves with the layout.

DRC
---

Three draws of windows each found no violation on this layout: the default
draw of this run and ``--seed 2`` and ``--seed 3`` on the same layout built
on main (1,013 and 1,100 s), each on 68 of the die's 338 windows.
