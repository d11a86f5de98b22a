Lateen-DFE release 1.2
======================

Release 1.2 removes most of the hold repair of release 1.1. The RTL,
constraints and synthesized netlist (``2e3cb316``) are those of release
1.1, the RTL stays frozen at ``af8f297``, and the locked testbench passes
unchanged. Only the layout flow changed.

What changed
------------

- Scan order: the chains are ordered again right after the tree is built,
  before the SRAM clock hookup and any hold repair. Flops of one leaf net
  stay together, and the next leaf group is the nearest one no more than
  2 ps later at FF than the latest group left. Only SI pins move. Each
  chain keeps its flops, port buffers and last flop (specification, Scan
  order). Links into a later leaf fell from 4,471 to 586.
- Two chain files: the placement order goes with the placed netlist and
  the final order with the final netlist. The scan shift simulation runs
  both pairs, and the released chain view follows the final order.
- Hold margins: each repair has its own margin, the worst loss that its
  wire model showed against the extracted layout: 19.2 ps at the tree
  stage, 10.7 ps at the route stage and 0.6 ps for an ECO (specification,
  Hold margins). The router's own padding of ends that already meet the
  margin is turned off.
- Checks: ``make hold-trace`` classes every hold buffer by its final loads,
  by the modes that need it and by clock branch. ``make hold-loss`` gives
  the loss of each wire model by class. The own checks hold the final
  layout to at most 2,088 hold buffers.
- Review: rows H1 to H5 of the design review notes.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1 (run 013)
     - Release 1.2 (run 017)
   * - placement / tree / route stage
     - 13 / 6,070 / 594
     - 13 / 1,150 / 1
   * - final netlist
     - 6,677
     - 1,164
   * - driving SI only
     - 5,472
     - 448
   * - driving SI and other logic
     - 339
     - 448L
   * - driving D pins only
     - 579
     - 421
   * - driving other logic
     - 258
     - 264
   * - driving SRAM inputs
     - 29
     - 18
   * - needed by a sign-off mode at FF
     - 1,148
     - 436
   * - only for the margin
     - 5,527
     - 728

The release 1.2 counts come from ``make hold-trace`` on run 017's layout,
at FF with the extracted SPEF. A buffer is counted in the first matching row
by its final loads. In both releases no chain that a mode needs joins two
flops of one leaf net or one gate, and in ``shift`` 96 buffers (release
1.1: 120) sit on crossings between two trees on ``scan_clk``.

Figures
-------

Run 017 signed off the layout (final DEF ``a580b0899af0``) with SIGNOFF
PASS, the final netlist was proved equal to the RTL, and every own check
passed. Release 1.1 against release 1.2:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or target
     - Release 1.1
     - Release 1.2
   * - Hold buffers, final netlist
     - at most 2,088
     - 6,677
     - 1,164
   * - Cell power at TT on the workload, SRAMs excluded
     - at most 21.49 mW
     - 21.49 mW
     - 21.29 mW
   * - Clock / sequential / combinational power
     -
     - 4.37 / 9.03 / 8.10 mW
     - 4.38 / 9.05 / 7.85 mW
   * - Placed cell area
     - at most 11,920.1 um2
     - 11,920.1 um2 (77,357 cells)
     - 11,457.8 um2 (71,483 cells)
   * - Setup WNS at SS, every mode (TNS)
     - ≥ 0
     - +33.7 ps (0)
     - +35.6 ps (0)
   * - Hold WNS at SS / FF / TT, ``func`` and ``capture`` (TNS)
     - ≥ 0
     - +42.9 / +16.1 / +29.4 ps (0)
     - +41.6 / +13.7 / +26.5 ps (0)
   * - Hold WNS at SS / FF / TT, ``shift`` (TNS)
     - ≥ 0
     - +39.4 / +13.5 / +22.2 ps (0)
     - +35.2 / +13.1 / +20.0 ps (0)
   * - Clock-gating slack, setup SS / hold FF
     - ≥ 0
     - +142.2 / +82.6 ps
     - +142.1 / +83.0 ps
   * - Insertion ``dsp_clk`` / ``conv_clk`` at SS, gate pins included
     - no later than 369.3 / 359.5 ps
     - 369.3 / 359.5 ps
     - 367.3 / 358.6 ps
   * - Skew ``dsp_clk`` / ``conv_clk`` at SS
     - ≤ 80 ps
     - 65.6 / 17.1 ps
     - 65.0 / 17.2 ps
   * - Scan chains, lengths
     - 5 dsp, 2 conv, 1 mgmt
     - 2,061 to 2,062 / 1,494 to 1,495 / 1,100
     - the same
   * - SLVT share
     - ≤ 28%
     - 0.9%
     - 1.2%
   * - Static IR drop VDD / VSS
     - ≤ 3%
     - 0.93% / 0.87%
     - 0.93% / 0.87%
   * - Wire length
     -
     - 333.9 mm
     - 342.6 mm
   * - DRC draws of the sign-off deck
     - clean
     - one (run 013)
     - three, seeds 1 to 3, each 58 of 288 windows (run 017)

Each hold figure is the sign-off command's, on its own extraction. The
router's timer on the flow's SPEF (``release/reports/timing.txt``) reads
+13.8 ps in ``func`` and +11.9 ps in ``shift`` at FF. On release 1.1 it
read +9.8 ps for ``test_si[2]`` in ``shift`` where sign-off read +13.5 ps:
2.7 ps of that came from the extraction and 1.0 ps from the timer and its
port-delay reading (run 017, Timers).

Release 1.2 is commit ``4e4f1e3``. The release run, run 018, rebuilt it
from a clean checkout to the same netlist and layout, confirmed every
digest, and gave SIGNOFF PASS with the release bars (30 checks passed;
``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to judge),
with the final netlist proved equal to the RTL and the own checks passing.
To build it, check out ``4e4f1e3`` and run ``make signoff``.

Still open
----------

- Hold buffers for the margin alone: 728 of the 1,164 are needed by no
  sign-off mode at FF. The tree-stage margin of 19.2 ps is set by one port
  end of release 1.1 (``test_si[2]``), and the reordered layout lost at most
  11.7 ps from that model.
- The ``shift`` crossings between trees keep 96 buffers. Moving the trees'
  relative insertion at FF for them was not tried.
- The wire length grew 2.6%, and its cause was not traced.
- The DRC draws' overlap was not worked out.
- Release 1.1's limitations stand: the insertion margin at SS (now 52.7 ps
  on ``dsp_clk`` and 61.4 ps on ``conv_clk``), the ungated HB3 lines and
  management packet buffer, the half-band tap sum standing twice, and
  release 1.0's typical-only SRAM views, one-word rx FIFO margin after a
  dsp reset, coefficient load latency and partial derates in the Liberty
  views.

Listed misses
-------------

No test of the locked bench fails, and nothing stands in the pending
lists. The two surviving mutants are release 1.0's: the unreachable
saturation branch of the decimator and the rx overflow event.
