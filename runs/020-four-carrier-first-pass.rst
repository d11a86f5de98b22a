Run 020: first layout of lateen_dfe4
====================================

The four-carrier netlist of run 019 went through the whole flow with the
three-carrier settings at commit ``e00c5fd`` (``make final
BLOCK=lateen_dfe4 THREADS=8``, 2 minutes 20 seconds from netlist to GDS).
Only the instance prefix ``u_dfe.`` was new to the scripts. The same
commit rebuilt the three-carrier layout byte for byte (final DEF
``a580b0899af0``).

Placement timing at SS, with scan flops, clock gates, OCV and the 3%
uncertainty, met every clock before the tree was built::

   dsp_clk   WNS     31.5 ps  TNS        0.0 ps  failing endpoints 0
   conv_clk  WNS    119.5 ps  TNS        0.0 ps  failing endpoints 0

The worst ``dsp_clk`` paths were the mixer product of carrier 2 (+31.5 ps),
a lane product of lane 1, the interpolator of carrier 3 and the tracking
loop of carrier 3, all under 40 ps. No path runs through an SRAM: the
delay-line and coefficient reads kept 586 and 595 ps.

Sign-off
--------

``signoff run signoff/lateen_dfe4.toml --only logic,layout,decks,timing -j 6``
on final DEF ``5f601dfdee4d``, 28 minutes. The bench was still the
three-carrier one, so the checks that need it were left out::

   PASS  slack        63 of 63 items passed, 534 s
   ERROR power        0 of 1 items passed, 566 s
           error run: the workload test=workload fails on the final netlist: it is not in the bench
   ERROR ir           0 of 1 items passed, 566 s
   PASS  drc          3 of 3 items passed, 1302 s
   PASS  clocks       21 of 21 items passed, 1684 s
   SIGNOFF FAIL lateen_dfe4 (not signed off): 19 passed; failed: power, ir; not applicable: frozen, antenna;
     not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, goals, faults, record

Power and drop failed only because the workload could not run on the
four-carrier netlist. Every other check that ran passed: timing in all
three modes at SS, FF and TT, the clocks, electrical rules, crossings,
equivalence with the synthesized netlist and the RTL, placement, grid,
routing, DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lateen_dfe`` release 1.2 (run 017)
     - ``lateen_dfe4`` (run 020)
   * - Placed cells / cell area
     - 71,483 / 11,457.8 um2
     - 87,744 / 13,979.1 um2
   * - Utilization after routing
     - 61.6%
     - 62.0%
   * - Setup WNS at SS (``func``, ``capture``), TNS
     - +35.6 ps, 0
     - +15.4 ps, 0
   * - Worst hold at FF, ``shift`` / ``func``
     - +13.1 / +13.7 ps
     - +1.9 / +12.6 ps
   * - Hold buffers (placement, tree, route)
     - 1,164 (13, 1,150, 1)
     - 1,735 (8, 1,698, 29)
   * - Wire length
     - 342,552 um
     - 433,777 um
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

The own checks on this layout (``make own-checks BLOCK=lateen_dfe4``)
passed: the controllers at gate level with and without the routed delays,
the four-state reset, the scan shift through all 8 chains on the final
and the placed netlist, the clock check at every corner, SLVT 1.7%, and
the flattened mode SDCs. At SS ``dsp_clk`` reached its registers and SRAMs
between 329.7 and 394.5 ps (skew 64.7 ps) and ``conv_clk`` between 362.6
and 387.5 ps (24.9 ps). The seven SRAMs were clocked 33.1 to 44.4 ps ahead
of the mean register arrival.

Hold margins
------------

``make hold-loss BLOCK=lateen_dfe4 HOLD_LOSS_SIGNOFF=...`` measured each
repair's wire model against the router's extraction and, per endpoint,
against sign-off's own hold slack at FF::

   class          placement: ends  worst  global route: ends  worst     extracted: ends  worst  worst sign-off
   port                        33    5.9                  35   11.8                  38    8.8             1.9
   sram                       232   12.9                 272   10.9                 268    3.4            12.7
   crossing                    92    3.4                  90    6.2                  79    1.8            19.2
   si_link                  10365   10.7               10581    9.0               10529    2.7            12.6
   data                      1073    6.3                1081    8.3                1053    4.3            15.9

The tree stage's 19.2 ps covered the worst loss from placement to
sign-off (12.9 ps, a delay-line write input). The route stage's 10.7 ps did
not cover the scan input ports: ``test_si[1]`` into
``u_dfe.u_engine.sample_word[33]`` lost 11.8 ps from global routes to
sign-off and ended at +1.9 ps, and ``test_si[0]`` lost 8.8 ps from the
router's extraction alone, against the ECO margin of 0.6 ps. By the rule
of the specification both margins rise for this block, to 11.8 and 8.8 ps
(run 021).

The ports lose most because their input delay counts from a reference
register near the mean clock arrival, and the port ends sit on late leaves.
A router session at FF alone, with the ``shift`` constraints and the
flow's SPEF (``make hold-endpoint``), read the two ends at +4.4 and +16.0 ps, against +8.7 and
+20.3 ps in the flow's sessions, which hold both corners, and +1.9 and
+11.5 ps at sign-off. So about 4.3 ps on each end comes from reading the
reference with both corners loaded, and 2.5 and 4.5 ps from the router's
extraction and timing against sign-off's.
