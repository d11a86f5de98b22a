Run 015: where the hold buffers of releases 1.0 and 1.1 stand
============================================================

Release 1.1 was signed off with 6,664 hold buffers by the stage logs,
against 2,088 in release 1.0. We traced them with ``make hold-trace``
(commit ``a0252ba``), one session of the router's timer for each sign-off
mode and for the layout's merged constraints, at FF with the extracted
SPEF. Each buffer is followed through chained buffers to its final loads,
and a chain counts as needed by a mode when the worst hold slack at its
load, less the chain's own delay, is below zero in that mode's constraints.
The two layouts are release 1.0's (final DEF ``9be0d655``) and release
1.1's (``5cb8f0b4``), each rebuilt at its release commit. A session took 3
to 6 s.

By final load
-------------

.. list-table::
   :header-rows: 1

   * - Final loads
     - 1.0
     - 1.1
   * - SI only
     - 1,511
     - 5,472
   * - SI and other logic
     - 58
     - 339
   * - D pins only
     - 290
     - 579
   * - Other logic
     - 157
     - 258
   * - SRAM input pins
     - 77
     - 29
   * - Ports
     - 0
     - 0
   * - All
     - 2,093
     - 6,677

A buffer whose loads mix classes is counted once, in the first row that
matches in the order ports, SRAM, SI only, SI and logic, D only, logic.

By mode
-------

.. list-table::
   :header-rows: 1

   * - Needed by
     - 1.0
     - 1.1
   * - ``func`` (and ``capture``, the same set)
     - 166
     - 1,017
   * - ``shift``
     - 67
     - 944
   * - any sign-off mode
     - 225
     - 1,148
   * - the merged constraints only
     - 3
     - 2
   * - no mode: margin only
     - 1,865
     - 5,527

In release 1.1, 4,966 of the margin-only buffers sit on SI-only links. They
were put in because the link's bare slack lay between zero and the flow's
20 ps hold margin. The SDFH cell checks hold at SI whatever ``test_se``
is, so every link is timed in ``func`` as well as in ``shift``.

By clock branch
---------------

For the worst path to each needed load, with the clock skew at FF (capture
late latency less launch early latency, without pessimism removal), in
release 1.1:

.. list-table::
   :header-rows: 1

   * - Mode
     - Class
     - Buffers
     - Paths
     - Skew mean / largest / smallest (ps)
   * - ``func``
     - port
     - 204
     - 54
     - 
   * - ``func``
     - SRAM
     - 179
     - 83
     - 12.3 / 13.2 / 6.7
   * - ``func``
     - two gates
     - 290
     - 141
     - 38.3 / 45.9 / 34.3
   * - ``func``
     - gate against free register
     - 344
     - 168
     - 39.5 / 56.6 / 29.7
   * - ``shift``
     - two domains on ``scan_clk``
     - 120
     - 47
     - 48.1 / 63.4 / 40.2
   * - ``shift``
     - two gates
     - 290
     - 141
     - 41.4 / 48.9 / 37.4
   * - ``shift``
     - gate against free register
     - 344
     - 168
     - 42.6 / 59.7 / 32.8

No needed chain joins two flops of one leaf net or of one gate. Release 1.0
had no block gates: 8 buffers on free registers of different leaves (33 ps
mean skew), 53 on two domains in ``shift`` (49.1 ps) and 158 on ports.

By stage
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0
     - 1.1
   * - placement
     - 5
     - 13
   * - tree
     - 1,858
     - 6,070
   * - route
     - 230
     - 594
   * - final netlist
     - 2,093
     - 6,677

The stage counts are the repair's own lines (RSZ-0032) and equal the new
``hold*`` names in each stage's DEF. Runs 008 and 013 gave 2,088 and 6,664,
the tree and route stages alone. The 13 beyond 6,664 (and 1.0's 5 beyond
2,088) come from the placement stage, whose setup repair also mended 11 hold
ends near the SRAM inputs (worst -6.3 ps at
``u_engine.g_coef[1].u_coef.u_macro/addr_in[3]``).

Worst hold in shift at FF
-------------------------

::

   g_carrier[0].u_path.u_interpolator.g_comb[2].stage_i[9]$_SDFF_PP0_/SI  test_si[2]  9.77 ps  port
   g_carrier[0].u_path.u_tracking.product_high[16]$_DFF_P_/SI            test_si[3] 18.02 ps  port
   g_carrier[2].u_path.u_interpolator.g_integrator[2].stage_i[3]$_SDFF_PP0_/SI
                                 g_carrier[2].u_path.u_tracking.last_q[2]/QN  18.85 ps  two gates

Conclusion
----------

The cause is the scan order and the margin together. The chains were
stitched by position before the tree, so most links join flops on different
leaves, often behind different gates, and about 40 ps of skew at FF leaves
their bare slack short of the 20 ps margin. Nearly all of the growth from
1.0 to 1.1 is margin-only padding of such links. The fix (run 016) orders
the chains again on the built tree and sets each repair's margin from the
loss that its wire model shows.

Unchecked: "needed" is a first-order figure (the chain's delay taken off
the worst path's slack, within 1 ps of the pin arrivals for 95% of the
loads), and a buffer counts as needed when any chain through it is.
``make hold-trace-bad`` refuses a mode file with a line cut short.
