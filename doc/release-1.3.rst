Lateen-DFE release 1.3
======================

Release 1.3 is commit ``0e909b5``. It adds the four-carrier block
``lateen_dfe4`` beside ``lateen_dfe``. Both blocks keep the RTL frozen at ``af8f297`` and the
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

Runs 028 and 029 rebuilt ``0e909b5`` from a clean checkout: ``lateen_dfe``
to final DEF ``1d67b2549712`` and ``lateen_dfe4`` to ``d2d6ef11db21``. Each
confirmed its five digests and gave SIGNOFF PASS with the release bars (30
checks passed; ``frozen``, ``antenna``, ``levels`` and ``faults`` had
nothing to judge), with the final netlist proved equal to the RTL and the
own checks passing. The gating slack, SRAM leads and hold buffer classes
come from ``make gating-slack``, ``make clock-split`` and ``make
hold-trace`` on the same layouts built on main.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or target
     - ``lateen_dfe`` 1.2 (run 017)
     - ``lateen_dfe`` 1.3 (run 028)
     - ``lateen_dfe4`` first pass (runs 021, 022)
     - ``lateen_dfe4`` 1.3 (run 029)
   * - Setup WNS at SS, every mode (TNS)
     - ≥ 0
     - +35.6 ps (0)
     - +36.5 ps (0)
     - +22.5 ps (0)
     - +23.7 ps (0)
   * - Hold WNS at SS / FF, ``func`` and ``capture``
     - ≥ 0
     - +41.6 / +13.7 ps
     - +28.4 / +8.7 ps
     - +42.4 / +11.4 ps
     - +34.2 / +8.1 ps
   * - Hold WNS at SS / FF, ``shift``
     - ≥ 0
     - +35.2 / +13.1 ps
     - +21.3 / +7.3 ps
     - +40.3 / +2.2 ps
     - +34.2 / +6.4 ps
   * - Hold margins, tree / route / ECO
     -
     - 19.2 / 10.7 / 0.6 ps
     - 15.2 / 10.0 / 3.3 ps
     - 19.2 / 11.8 / 8.8 ps
     - 13.0 / 14.4 / 3.8 ps
   * - Clock-gating slack, setup SS / hold FF
     - ≥ 0
     - +142.1 / +83.0 ps
     - +142.3 / +83.6 ps
     - +124.8 / +71.8 ps
     - +126.9 / +71.8 ps
   * - Insertion ``dsp_clk`` / ``conv_clk`` at SS
     - ≤ 420 ps (``lateen_dfe4`` aim 390)
     - 367.3 / 358.6 ps
     - 367.4 / 358.5 ps
     - 406.3 / 382.3 ps
     - 388.0 / 381.8 ps
   * - Skew ``dsp_clk`` / ``conv_clk`` at SS
     - ≤ 80 ps (``lateen_dfe4`` aim 70)
     - 65.0 / 17.2 ps
     - 64.9 / 17.1 ps
     - 74.3 / 18.6 ps
     - 57.6 / 18.3 ps
   * - SRAM clock pins ahead of the registers at SS
     - 30 to 50 ps
     - 41.3 to 48.4 ps
     - 41.1 to 48.2 ps
     - 32.1 to 43.6 ps
     - 39.5 to 43.7 ps
   * - Hold buffers (placement, tree, route)
     -
     - 1,164 (13, 1,150, 1)
     - 784 (13, 763, 8)
     - 1,744 (11, 1,733, 0)
     - 1,018 (11, 705, 302)
   * - Hold buffers that serve only a margin
     -
     - 728
     - 421
     - not counted
     - 556
   * - Cell power at TT on the block's workload (clock, sequential, combinational)
     -
     - 21.29 mW (4.38, 9.05, 7.85)
     - 21.26 mW (4.38, 9.05, 7.83)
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
     - 2.0%
   * - Placed cells, cell area
     -
     - 71,483, 11,457.8 um2
     - 71,103, 11,430.3 um2
     - 86,809, 13,901.1 um2
     - 86,065, 13,852.7 um2
   * - Die area
     - 29,000 / 32,205 um2
     - 27,586.7 um2
     - 27,586.7 um2
     - 32,204.9 um2
     - 32,204.9 um2
   * - Wire length
     -
     - 342,552 um
     - 342,336 um
     - 430,396 um
     - 430,024 um
   * - Global-route overflow
     - 0
     - 0
     - 0
     - 0
     - 0
   * - DRC, LVS
     - clean
     - 0 in three draws of 58 windows, pass
     - 0 in three draws of 58 windows, pass
     - 0 in one draw, pass
     - 0 in three draws of 68 windows, pass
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
     - 28 of 30 / 16 of 20
     - 29 of 30 / 17 of 20

Each hold figure is the sign-off command's, on its own extraction. The
router's timer on the flow's SPEF (``timing.txt`` in each release folder)
reads within a few ps of it. Runs 026 and 027 were the first layouts of
each block on the new flow; their figures stand in their records.

Hold loss on the released layouts
---------------------------------

``make hold-loss`` with each block's release sign-off gives the worst loss
at FF from each repair's model to sign-off (runs 028 and 029):

.. list-table::
   :header-rows: 1

   * - Repair
     - ``lateen_dfe`` loss / margin
     - ``lateen_dfe4`` loss / margin
   * - Tree stage
     - 15.2 / 15.2 ps (a scan link)
     - 11.2 / 13.0 ps (a data input)
   * - Route stage
     - 8.6 / 10.0 ps (a coefficient SRAM write input)
     - 14.6 / 14.4 ps (a coefficient SRAM write input)
   * - ECO
     - 3.6 / 3.3 ps (a delay-line write input)
     - 4.0 / 3.8 ps (a coefficient SRAM write input)

The scan ports set no margin on either block. Three losses pass their
margins by 0.2 to 0.3 ps, each on the layout built with the margin that
the previous layout gave, and no ECO round runs on either layout.

Still open
----------

- The hold margins follow the last measured layout, and each new layout
  moves the worst ends by a few ps: three losses pass their margins by
  0.2 to 0.3 ps on the released layouts, where hold is met with +7.3 ps
  (``lateen_dfe``) and +6.4 ps (``lateen_dfe4``) at FF.
- ``lateen_dfe4``'s worst hold is a scan input end, ``test_si[1]`` in
  ``shift`` at +6.4 ps, on a first flop 130 um from its pin. Its loss sets
  no margin, but its slack moves with the layout.
- ``lateen_dfe4``'s ``dsp_clk`` tree keeps one more level than release
  1.2's (about 24 ps); the tree builder chooses it.
- Four mutants of ``lateen_dfe4`` survive: the decimator's saturation
  constant (unreachable), carrier 2's coefficient SRAM enable held on (its
  extra reads are never used, and the bench may not look inside the
  design), ``out_tlast`` while ``out_tvalid`` is low (undefined by the
  stream), and the preset command register loaded by other requests, which
  the prover left undecided.
- ``make hold-loss`` classes an end by the router's worst path to it, so
  the worst hold from a port is read from sign-off's own paths.
- The DRC draws' overlap was not worked out.
- At ``0e909b5`` ``make pictures`` refuses both congestion maps, because
  the picture's global route still read the constraints with the tree built
  before routing, as the route stage no longer does. The layouts and their
  sign-off are unaffected, and main mends the picture's script at
  ``83c8ca8``.
- Release 1.2's items stand: the ``shift`` crossings between trees keep
  their buffers, the ungated HB3 lines and management packet buffer, the
  half-band tap sum standing twice, typical-only SRAM views, the one-word
  rx FIFO margin after a dsp reset, coefficient load latency and partial
  derates in the Liberty views.

Listed misses
-------------

No test of the locked bench fails, and nothing stands in the pending
lists.
