Lateen-DFE release 1.3
======================

Release 1.3 adds the four-carrier block ``lateen_dfe4`` beside
``lateen_dfe``. Both blocks keep the RTL frozen at ``af8f297`` and the
constraints of release 1.2, and ``lateen_dfe`` keeps its synthesized netlist
(``2e3cb316``). The layout flow changed in how it reads the constraints
and in its hold margins, so ``lateen_dfe`` was laid out again and signed
off beside the new block.

What changed
------------

- Flow files: each block has its own setup, floorplan, clock and ECO files
  (specification, Flow files). The floorplan stage places each SRAM by
  instance from the block's list of sites.
- Constraints on each wire model: every repair and report reads the SDC
  once its wire model is in place. The port delays count from a reference
  register that the SDC picks from the arrivals as they stand, and read
  before any parasitics it was picked on a tree without wires, which made
  the first four-carrier layout's scan input ends read 5.9 to 8.0 ps high
  at FF (design review C1, run 024).
- Hold margins, set per block from the losses read that way against
  sign-off and raised where the next layout lost more: 15.2, 10.0 and
  3.3 ps (tree, route, ECO) for ``lateen_dfe``, where release 1.2 had
  19.2, 10.7 and 0.6 ps, and 13.0, 14.4 and 3.8 ps for ``lateen_dfe4``
  (specification, Hold margins).
- SRAM clock feeds of ``lateen_dfe4``: a BUFx8 beside the feeding tree
  buffer drives the way to each SRAM's own clock buffer, and follows it
  when the SRAM is hooked one level up. The first layout with it took 18 ps
  off the ``dsp_clk`` insertion (design review C2, runs 025 and 027).
- Bench: the ``conv_held`` run compares a case whose HB3 sum lands on its
  rounding boundary, and releases the conversion reset alone twice, after
  frames of either parity. It catches two of the four-carrier block's six
  surviving mutants and runs at both carrier counts.
- Checks: ``make clock-split`` splits the latest and earliest sinks into
  controller, trunk, each tree level, gate and leaf, and ``make
  hold-loss`` reads the constraints on each model. The view read-back
  refuses a fast timing model that does not run faster than the typical
  and slow ones.
- Hand-off views, digests and reports of ``lateen_dfe4`` under its own
  release folder, with its section in the integration notes.

Figures
-------

Run 026 signed off the new ``lateen_dfe`` layout (final DEF
``f0b79e20f081``) and run 027 the closed ``lateen_dfe4`` layout (final DEF
``218451adadc8``). Both final netlists were proved equal to the RTL and
every own check passed. Bench, coverage and mutant figures were recorded at
``0e31625`` with the new bench.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or target
     - ``lateen_dfe`` 1.2 (run 017)
     - ``lateen_dfe`` 1.3 (run 026)
     - ``lateen_dfe4`` first pass (run 021)
     - ``lateen_dfe4`` 1.3 (run 027)
   * - Setup WNS at SS, every mode (TNS)
     - ≥ 0
     - +35.6 ps (0)
     - +36.6 ps (0)
     - +22.5 ps (0)
     - +25.3 ps (0)
   * - Hold WNS at SS / FF, ``func`` and ``capture``
     - ≥ 0
     - +41.6 / +13.7 ps
     - +27.2 / +7.2 ps
     - +42.4 / +11.4 ps
     - +34.0 / +2.3 ps
   * - Hold WNS at SS / FF, ``shift``
     - ≥ 0
     - +35.2 / +13.1 ps
     - +21.7 / +7.6 ps
     - +40.3 / +2.2 ps
     - +34.0 / +2.3 ps
   * - Clock-gating slack, setup SS / hold FF
     - ≥ 0
     - +142.1 / +83.0 ps
     - +138.1 / +83.7 ps
     - +124.8 / +71.8 ps
     - +123.1 / +72.2 ps
   * - Insertion ``dsp_clk`` / ``conv_clk`` at SS
     - ≤ 420 ps (``lateen_dfe4`` aim 390)
     - 367.3 / 358.6 ps
     - 367.4 / 359.1 ps
     - 406.3 / 382.3 ps
     - 388.3 / 380.6 ps
   * - Skew ``dsp_clk`` / ``conv_clk`` at SS
     - ≤ 80 ps (``lateen_dfe4`` aim 70)
     - 65.0 / 17.2 ps
     - 64.7 / 17.3 ps
     - 74.3 / 18.6 ps
     - 55.1 / 18.6 ps
   * - SRAM clock pins ahead of the registers at SS
     - 30 to 50 ps
     - 41.3 to 48.4 ps
     - 41.4 to 48.1 ps
     - 32.1 to 43.6 ps
     - 36.1 to 42.0 ps
   * - Hold buffers (placement, tree, route)
     -
     - 1,164 (13, 1,150, 1)
     - 572 (13, 537, 22)
     - 1,744 (11, 1,733, 0)
     - 889 (11, 716, 162)
   * - Hold buffers that serve only a margin
     -
     - 728
     - 228
     - not counted
     - 432
   * - Cell power at TT on the block's workload (clock, sequential, combinational)
     -
     - 21.29 mW (4.38, 9.05, 7.85)
     - 21.26 mW (4.38, 9.05, 7.82)
     - 26.40 mW (5.61, 11.07, 9.72)
     - 26.39 mW (5.63, 11.07, 9.69)
   * - Static IR drop VDD / VSS
     - ≤ 3%
     - 0.93% / 0.87%
     - 0.93% / 0.87%
     - 0.96% / 0.85%
     - 0.96% / 0.85%
   * - SLVT share
     - ≤ 28%
     - 1.2%
     - 1.2%
     - 2.0%
     - 1.6%
   * - Placed cells, cell area
     -
     - 71,483, 11,457.8 um2
     - 70,891, 11,414.1 um2
     - 86,809, 13,901.1 um2
     - 86,587, 13,896.4 um2
   * - Die area
     - 29,000 / 32,205 um2
     - 27,586.7 um2
     - 27,586.7 um2
     - 32,204.9 um2
     - 32,204.9 um2
   * - Wire length
     -
     - 342,552 um
     - 342,293 um
     - 430,396 um
     - 431,080 um
   * - Global-route overflow
     - 0
     - 0
     - 0
     - 0
     - 0
   * - DRC, LVS
     - clean
     - 0 in three draws, pass
     - DRC_THREE
     - 0 in one draw, pass
     - 0 in three draws of 68 of 338 windows, pass
   * - Coverage, lines / branches
     - ≥ 90%
     - 97.6% / 95.2%
     - 97.6% / 95.2%
     - 97.6% / 95.0%
     - 97.6% / 95.0%
   * - Mutants, all / control
     - 26 of 30 / 14 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 28 of 30 / 16 of 20 (run 022)
     - 29 of 30 / 17 of 20

Each hold figure is the sign-off command's, on its own extraction. The
router's timer on the flow's SPEF (``timing.txt`` in each release folder)
reads within a few ps of it.

Hold loss on the released layouts
---------------------------------

``make hold-loss`` with each block's sign-off run gives the worst loss at
FF from each repair's model to sign-off (runs 026 and 027):

.. list-table::
   :header-rows: 1

   * - Repair
     - ``lateen_dfe`` loss / margin
     - ``lateen_dfe4`` loss / margin
   * - Tree stage
     - 15.2 / 11.7 ps (a scan link)
     - 11.4 / 13.0 ps (a scan link)
   * - Route stage
     - 8.2 / 10.0 ps (a scan link)
     - 14.4 / 12.2 ps (a coefficient SRAM write input)
   * - ECO
     - 3.3 / 3.3 ps (a data input)
     - 3.8 / 3.1 ps (the same SRAM input)

The scan ports set no margin on either block. Two losses pass their
margins, each on the layout built with it. The tree and route repairs work
in series, so the scan link of ``lateen_dfe`` was padded by the route repair,
and sign-off met hold with +7.2 ps. The SRAM write input of ``lateen_dfe4``
holds the block's worst hold, +2.3 ps at FF. No ECO round runs on either
layout.

Still open
----------

- ``lateen_dfe4``'s coefficient SRAM write inputs: +2.3 ps of hold at FF,
  with the route repair's loss there 2.2 ps past its margin. The worst SRAM
  end moved by about 2 ps between layouts, and the margin was not raised.
- ``lateen_dfe4``'s ``dsp_clk`` tree keeps one more level than release
  1.2's (about 24 ps); the tree builder chooses it.
- Four mutants of ``lateen_dfe4`` survive: the decimator's saturation
  constant (unreachable), carrier 2's coefficient SRAM enable held on (its
  extra reads are never used, and the bench may not look inside the
  design), ``out_tlast`` while ``out_tvalid`` is low (undefined by the
  stream), and the preset command register loaded by other requests, which
  the prover left undecided.
- ``lateen_dfe``'s tree-stage loss passed its margin on one scan link.
- The DRC draws' overlap was not worked out.
- Release 1.2's items stand: the ``shift`` crossings between trees keep
  their buffers, the ungated HB3 lines and management packet buffer, the
  half-band tap sum standing twice, typical-only SRAM views, the one-word
  rx FIFO margin after a dsp reset, coefficient load latency and partial
  derates in the Liberty views.

Listed misses
-------------

No test of the locked bench fails, and nothing stands in the pending
lists.
