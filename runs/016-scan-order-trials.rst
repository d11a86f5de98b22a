Run 016: scan order and hold margins, judged at the tree stage
==============================================================

Run 015 put most of release 1.1's hold buffers on scan links between flops
of different leaves, padded to the flow's 20 ps margin. We ordered the
chains again on the built tree and then set each repair's margin from the
loss of its wire model. Every trial reused the placement of release 1.1
(same synthesized netlist ``2e3cb316``) and ran the tree, route and final
stages with 8 threads, about two minutes a trial.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Hold buffers tree / route
     - Hold at FF after extraction
     - Result
   * - release 1.1
     - 
     - 6,070 / 594
     - +13.5 ps at sign-off
     - 
   * - A
     - chains ordered again, scan output moved to the new last flop,
       margin 20 ps
     - 1,229 / 308
     - +16.4 ps
     - chain 6 shifted out inverted
   * - B
     - as A, last flop kept in place
     - 1,228 / 345
     - 
     - scan shift passed on both netlists
   * - C
     - as B, margins 19.2 ps (tree) and 10.7 ps (route)
     - 1,156 / 328
     - 
     - the router padded 465 ends that met the margin
   * - D
     - as C, only ends that miss the margin repaired (commit ``bec6b75``)
     - 1,150 / 1
     - +11.9 ps
     - 1,164 hold buffers in the final netlist, with placement's 13

Trial A failed the scan shift check on chain 6 alone, with all 300 bits
wrong. Placement's setup repair had joined ``test_so[6]`` to the functional
output ``conv_out_i[14]`` behind the synthesized inverter after
``u_tx_back.out_i[14]``, and the reorder moved the port's repeaters off
that inverter, so the chain came out inverted. Every chain now keeps its
last flop, and only SI pins move.

The reorder log of trial D, per chain (links across leaves, links into a
later leaf and the worst step in arrival, link wire)::

   scan: chain 0 reordered, links across leaves 1268 -> 169, into a later leaf 644 -> 84 (worst 17.2 -> 16.5 ps), link wire 6214 -> 4815 um
   scan: chain 2 reordered, links across leaves 1233 -> 211, into a later leaf 620 -> 101 (worst 20.3 -> 13.6 ps), link wire 5202 -> 5427 um
   scan: chain 5 reordered, links across leaves 836 -> 90, into a later leaf 410 -> 44 (worst 7.5 -> 2.1 ps), link wire 3150 -> 3084 um
   scan: 32 repeaters that fed only old links removed

Over the 8 chains the links across leaves fell from 8,896 to 1,201 and
those into a later leaf from 4,471 to 586. The link wire fell from 36.0 to
34.4 mm. The worst step left is the one link per chain into the kept last
flop (up to 16.5 ps).

Margins
-------

``make hold-loss`` times the final layout's netlist at FF under the
placement estimate, under global routes drawn again without the detailed
wires, and under the extracted SPEF. Counting only the ends whose figure in
the repair's model is under 30 ps:

.. list-table::
   :header-rows: 1

   * - Layout
     - Placement model, worst loss
     - Global-route model, worst loss
   * - release 1.1
     - 19.2 ps (port, ``test_si[2]``)
     - 10.1 ps (port, ``test_si[3]``)
   * - trial A
     - 10.4 ps (data, ``u_mgmt.u_sync_ack.stage[1]/D``)
     - 7.3 ps (SI link)
   * - trial D
     - 11.7 ps (SRAM, ``u_engine.g_coef[0].u_coef.u_macro/wd_in[27]``)
     - 9.3 ps (crossing, ``u_dsp_regs.data[2]/D``)

The tree stage's margin is the worst placement loss, 19.2 ps. The route
stage's is the worst global-route loss, 10.1 ps, plus 0.6 ps by which the
router's extracted slack overstated sign-off's in ``func`` at FF on release
1.1 (+16.7 against +16.1 ps), so 10.7 ps. An ECO on the extracted layout
takes that 0.6 ps. Trial D's own losses stay inside both margins.

With the lower route margin the router still padded 465 ends that met it
(trial C, 328 buffers), by its own rule for coupling and variation. The
margins already hold the loss measured against the extracted layout, so
that padding is turned off (trial D).

Judged at the tree stage of trial D: 948 ends missed hold on placement
parasitics before repair, and the worst setup slack was +25.5 ps at SS. At
global route the worst setup slack was +21.2 ps on ``dsp_clk`` and the
worst hold +11.9 ps. Cell area over the core (macros included) fell from
16,490 to 16,079 um2 at the tree stage.

Not checked here: the sign-off command's own timing, which run 017 gives.
The trials' flow logs are not kept.
