Run 027: lateen_dfe4 closed
===========================

``make signoff BLOCK=lateen_dfe4 THREADS=7 SIGNOFF_ARGS="--record -j 7"``
at commit ``101109b`` with the views of ``make release-views`` in place
rebuilt the four-carrier layout with the constraints read on each wire
model (run 024), its margins of 13.0, 12.2 and 3.1 ps and the SRAM feed
buffers of run 025 (final DEF ``218451adadc8``), and ran the whole
sign-off in 43 minutes::

   PASS  rebuilt      9 of 9 items passed, 0 s
   PASS  slack        63 of 63 items passed, 1343 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lateen_dfe4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The final netlist was proved equal to the RTL (EQUIVALENT, exit 0), and
every own check passed, among them the floorplan check, the clock check
at every corner, the scan shift through all 8 chains on the final and the
placed netlist, the SLVT share and the utilization. ``goals`` holds the
locked die area (32,204.9 um2 against at most 32,205). The bench, coverage
and mutant figures were recorded again at ``0e31625`` after the bench's
new checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021 / 022
     - Run 027
   * - Setup WNS / TNS at SS
     - +22.5 ps / 0
     - +25.3 ps / 0
   * - Worst hold at SS, every mode
     - +42.4 (``func``, ``capture``), +40.3 ps (``shift``)
     - +34.0 ps
   * - Worst hold at FF, every mode
     - +11.4 (``func``, ``capture``), +2.2 ps (``shift``, ``test_si[1]``)
     - +2.3 ps (a coefficient SRAM write input, ``u_coef0`` ``wd_in[2]``)
   * - Worst hold from a scan input port at FF
     - +2.2 ps (``test_si[1]``)
     - +11.4 ps (``test_si[0]``; ``test_si[1]`` +18.2 ps)
   * - ``dsp_clk`` insertion / skew at SS
     - 406.3 / 74.3 ps
     - 388.3 / 55.1 ps
   * - ``conv_clk`` insertion / skew at SS
     - 382.3 / 18.6 ps
     - 380.6 / 18.6 ps
   * - SRAM clock pins ahead of the registers at SS
     - 32.1 to 43.6 ps
     - 36.1 to 42.0 ps
   * - Clock-gating slack, setup SS / hold FF
     - +124.8 / +71.8 ps
     - +123.1 / +72.2 ps
   * - Hold buffers (placement, tree, route)
     - 1,744 (11, 1,733, 0)
     - 889 (11, 716, 162)
   * - Hold buffers that serve only a margin
     - not counted
     - 432
   * - Placed cells, cell area
     - 86,809, 13,901.1 um2
     - 86,587, 13,896.4 um2
   * - Cell power at TT, four-carrier workload
     - 26.40 mW (5.61, 11.07, 9.72)
     - 26.39 mW (5.63, 11.07, 9.69)
   * - Drop VDD / VSS
     - 0.96% / 0.85%
     - 0.96% / 0.85%
   * - SLVT share
     - 2.0%
     - 1.6% (1,409 of 86,587)
   * - Wire length, global route
     - 430,396 um, 6 edges over adjusted capacity with free tracks
     - 431,080 um, 15 edges over adjusted capacity with free tracks

Hold loss on this layout
------------------------

``make hold-loss BLOCK=lateen_dfe4 HOLD_LOSS_SIGNOFF=`` this run, worst loss
to sign-off at FF (ps)::

   class          placement: ends  worst  global route: ends  worst     extracted: ends  worst  worst sign-off
   port                        33    8.3                  34    2.8                  36    3.3            11.4
   sram                       269    8.8                 261   14.4                 294    3.8             2.3
   crossing                   108    5.9                 121    8.1                 114    2.8            13.2
   si_link                  10590   11.4               10747    9.3               10711    3.0            10.6
   data                      1131    7.0                1251    7.7                1161    3.1            12.4

The scan input ports no longer set any margin: they lose 8.3, 2.8 and
3.3 ps. The tree margin (13.0 ps) holds. The route margin (12.2 ps) is
passed by one coefficient SRAM write input (``u_coef0`` ``wd_in[3]``,
14.4 ps), and the block's worst hold, +2.3 ps, stands on that SRAM's write
inputs. Run 022's layout had put the worst SRAM end at 12.2 ps, so these
ends move by about 2 ps from one layout to the next. The margin was not
raised for this release, and the thin SRAM write inputs stay open. The
ECO margin (3.1 ps) is passed by 0.7 ps, but no ECO round runs on this
layout.

DRC
---

Three draws of windows each found no violation: the default draw of the
whole sign-off and ``signoff run signoff/lateen_dfe4.toml --only drc
--seed N -j 3`` with seeds 2 and 3 (1,064 and 1,137 s). Each ran the deck
on 68 of the die's 338 windows. How far the draws overlap was not worked
out.
