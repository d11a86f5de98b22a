Lateen-DFE release 1.4
======================

Release 1.4 is commit ``5a7b5d8``. It makes both blocks ready for a
fix in metal alone: the base layers now hold spare cells and a metal
revision, and a scripted stage makes a metal-only ECO on a released layout.
The function, the ports, the schedules and every target of the
specification are those of release 1.3. The one RTL change is the metal
revision (design review, row E1), and the constraints are unchanged.

What changed
------------

- Metal revision: ``ID[15:8]``, zero before, is the metal revision. Each
  bit comes from a TIEHI and TIELO pair in the management unit, joined to
  one of the two, and a metal edit moves the bit by joining the other.
  The revision is 0, so ``ID`` still reads ``0x4C440003`` and
  ``0x4C440004``. Synthesis and the layout keep the 16 cells and 8 nets
  (``make rev-check``, ``rev-check-placed`` in CI, ``rev-check-final``),
  and placement sets the open cell of each pair beside its joined one. The
  bench compares ``ID[15:8]`` with the define ``METAL_REV`` (interface
  notes, Registers).
- Spare cells: 46 groups in ``lateen_dfe`` and 51 in ``lateen_dfe4`` on a
  grid of about 23 um, placed at the end of the tree stage, fixed and
  dont_touch, with every input on the group's own tie cell and every
  output open (specification, Spare cells). The mix comes from each
  block's placed netlist and stands in its ECO file. ``make spare-check``
  holds every spare free or used, and the checks that leave spares out
  take the free ones from one definition (design review, S2).
- Metal-only ECO: ``make metal-eco ECO_PATCH=P`` applies a patch of pin
  moves to a released final DEF, routes only the touched nets again and
  writes a new final DEF, netlist, SPEF and GDS. It refuses a patch that
  takes a cell that is not a free spare, or clocks a spare flop from
  another branch than its register's, before it edits (specification,
  Metal-only ECO). Each block has a sign-off configuration for such an ECO
  with a frozen check against the released layout.
- Outlines: both cores of release 1.3 stand as numbers in the floorplan
  files.
- Chain ends: the ``dsp`` chains start and end beside the test pins. The
  worst hold of ``lateen_dfe4``, at ``test_si[1]``, rose from +6.4 to
  +24.0 ps at FF.
- Hold margins stand above the largest loss seen on release 1.3's and the
  trial layouts (16.5, 13.0 and 5.5 ps for ``lateen_dfe``; 16.5, 16.0 and
  5.0 ps for ``lateen_dfe4``), and no loss passes its margin on the
  released layouts.

Figures
-------

Runs 032 and 033 rebuilt ``5a7b5d8`` from a clean checkout:
``lateen_dfe`` to final DEF ``5ead9536149f`` and ``lateen_dfe4`` to
``3e10daf89d0d``. Each confirmed its five digests and gave SIGNOFF PASS
with the release bars, with the final netlist proved equal to the RTL and
the own checks passing. The hold buffers, gating slack and SRAM leads come
from ``make hold-trace``, ``make gating-slack`` and ``make clock-split`` on
the same layouts built on main.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or target
     - ``lateen_dfe`` 1.3 (run 028)
     - ``lateen_dfe`` 1.4 (run 032)
     - ``lateen_dfe4`` 1.3 (run 029)
     - ``lateen_dfe4`` 1.4 (run 033)
   * - Spare groups, cells, area
     - about 1.5% of the cell area
     - none
     - 46, 1,058, 161.0 um2 (1.41%)
     - none
     - 51, 1,275, 199.3 um2 (1.43%)
   * - Largest distance from a cell to a group's centre
     - about 20 um
     -
     - 16.1 um (22.8 um along the axes)
     -
     - 17.0 um (24.0 um along the axes)
   * - Synthesized cells
     -
     - 64,668
     - 63,191
     - 78,494
     - 78,617
   * - Placed cells, cell area
     -
     - 71,103, 11,430.3 um2
     - 71,390, 11,548.5 um2
     - 86,065, 13,852.7 um2
     - 88,529, 14,139.3 um2
   * - Starting / placed utilization
     - 54%
     - 54.0% / 61.5%
     - 53.5% / 62.0%
     - 53.9% / 61.6%
     - 54.0% / 62.5%
   * - Die area
     - 29,000 / 32,205 um2
     - 27,586.7 um2
     - 27,586.7 um2
     - 32,204.9 um2
     - 32,204.9 um2
   * - Setup WNS at SS, every mode (TNS)
     - ≥ 0
     - +36.5 ps (0)
     - +28.4 ps (0)
     - +23.7 ps (0)
     - +16.8 ps (0)
   * - Hold WNS at SS / FF, ``func`` and ``capture``
     - ≥ 0
     - +28.4 / +8.7 ps
     - +34.3 / +11.1 ps
     - +34.2 / +8.1 ps
     - +35.3 / +9.4 ps
   * - Hold WNS at SS / FF, ``shift``
     - ≥ 0
     - +21.3 / +7.3 ps
     - +34.3 / +11.1 ps
     - +34.2 / +6.4 ps
     - +35.3 / +9.4 ps
   * - Worst hold at FF from a scan input
     - ≥ 0
     - +17.8 ps (``test_si[0]``)
     - +14.8 ps (``test_si[0]``)
     - +6.4 ps (``test_si[1]``)
     - +23.6 ps (``test_si[2]``)
   * - Hold margins, tree / route / ECO
     -
     - 15.2 / 10.0 / 3.3 ps
     - 16.5 / 13.0 / 5.5 ps
     - 13.0 / 14.4 / 3.8 ps
     - 16.5 / 16.0 / 5.0 ps
   * - Worst loss, placement / global route / extracted
     - under the margin
     - 15.2 / 8.6 / 3.6 ps
     - 10.0 / 11.5 / 3.9 ps
     - 11.2 / 14.6 / 4.0 ps
     - 14.4 / 13.4 / 3.5 ps
   * - Clock-gating slack, setup SS / hold FF
     - ≥ 0
     - +142.3 / +83.6 ps
     - +121.0 / +82.6 ps
     - +126.9 / +71.8 ps
     - +154.5 / +73.9 ps
   * - Insertion ``dsp_clk`` / ``conv_clk`` at SS
     - ≤ 420 ps (``lateen_dfe4`` aim 390)
     - 367.4 / 358.5 ps
     - 374.3 / 381.7 ps
     - 388.0 / 381.8 ps
     - 396.1 / 381.5 ps
   * - Skew ``dsp_clk`` / ``conv_clk`` at SS
     - ≤ 80 ps (``lateen_dfe4`` aim 70)
     - 64.9 / 17.1 ps
     - 60.9 / 11.6 ps
     - 57.6 / 18.3 ps
     - 66.5 / 21.0 ps
   * - SRAM clock pins ahead of the registers at SS
     - 30 to 50 ps
     - 41.1 to 48.2 ps
     - 32.5 to 43.0 ps
     - 39.5 to 43.7 ps
     - 40.3 to 47.1 ps
   * - Hold buffers (placement, tree, route)
     -
     - 784 (13, 763, 8)
     - 1,081 (1, 1,067, 13)
     - 1,018 (11, 705, 302)
     - 1,387 (5, 1,262, 120)
   * - Hold buffers that serve only a margin
     -
     - 421
     - 363
     - 556
     - 893
   * - Cell power at TT on the block's workload (clock, sequential, combinational)
     - at most 2% over 1.3
     - 21.27 mW (4.38, 9.05, 7.83)
     - 21.26 mW (4.41, 9.09, 7.77)
     - 26.39 mW (5.63, 11.07, 9.69)
     - 26.51 mW (5.55, 11.20, 9.76)
   * - Static IR drop VDD / VSS
     - ≤ 3%
     - 0.93% / 0.87%
     - 0.93% / 0.87%
     - 0.96% / 0.85%
     - 0.96% / 0.85%
   * - SLVT share
     - ≤ 28%
     - 1.2%
     - 0.9%
     - 2.0%
     - 1.7%
   * - Wire length
     -
     - 342,336 um
     - 341,698 um
     - 430,024 um
     - 434,303 um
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
     - 0 in three draws of 68 windows, pass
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
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20

The cell power is the workload's total less the SRAMs' own views. Each
hold figure is the sign-off command's, on its own extraction.

Trial ECO
---------

On each 1.4 layout a trial ECO, not released, moved the metal revision
from 0 to 1 and rebuilt one management register and the OAI22 before it
from a nearby spare group, with the function otherwise unchanged. Each
patch has 15 edits and takes two spares. The spare flop stands for the
register, takes its own leaf clock net behind the register's clock gate,
and takes its chain slot. The stage routed 12 nets again (10 of them torn
up) on M1 to M5 with no router violation, and every cell, its place and
the fill stayed (runs 034 and 035).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lateen_dfe`` trial (run 034)
     - ``lateen_dfe4`` trial (run 035)
   * - Register, gate, spare group
     - ``store_count[3]``, OAI22, group 42 (5.0 um away)
     - ``store_count[4]``, OAI22, group 46 (14.1 um away)
   * - Sign-off of the ECO configuration
     - SIGNOFF PASS, 29 passed, at revision 1
     - SIGNOFF PASS, 29 passed, at revision 1
   * - Frozen: cells added, removed, resized, moved; nets rerouted
     - 0, 1 (the old gate, output open), 0, 0; 11
     - 0, 1 (the old gate, output open), 0, 0; 11
   * - Setup WNS at SS / hold at FF, every mode
     - +28.4 / +11.1 ps, as released
     - +16.8 / +9.4 ps, as released
   * - Insertion and skew at SS
     - as released; ``mgmt_clk`` has 1,103 sinks
     - as released; ``mgmt_clk`` has 1,193 sinks

After the release commit main made the stage stricter, and the trials ran
on that stage: the spare flop of a rebuilt register takes its chain slot,
the stage checks its start against the release digest, classifies every
taken spare and checks the clock rule again after the edits, refuses an
edit to a cell that drives a clock net unless the patch names it, and
``make metal-eco`` runs the spare, revision and chain checks on its
result. The project's own equivalence check of the trial netlist ended
undecided, and the trial's equivalence rests on the sign-off command's
checks (What is open).

What is open
------------

- The project's own equivalence of the trial netlist with the RTL at
  revision 1 ended undecided twice on ``lateen_dfe`` (16 and 18 minutes),
  with no partner found for the spare flop. The sign-off command's
  ``equiv`` and ``rtl`` checks passed on both trials.
- The chain ends are picked on the quick placement, and the timing-driven
  placement drew one end flop of ``lateen_dfe`` 77 um from its pin.
  The first stages of the FIFO pointer synchronizers are not matched by
  the rule that keeps a synchronizer's first stage from closing a chain,
  which does not matter while they lie about 204 um from the test pins.
- ``conv_clk`` of ``lateen_dfe`` has one tree level more than in release
  1.3 (381.7 against 358.5 ps), and ``dsp_clk`` of ``lateen_dfe4`` reads
  396.1 ps against the 390 ps aim of release 1.3. Both are within the
  420 ps limit, and neither cause was traced.
- Every cell lies within 16.1 and 17.0 um of a spare group's centre in a
  straight line, and up to 22.8 and 24.0 um along the axes. The spares
  take 1.41% and 1.43% of the cell area in 46 and 51 groups, against the
  plan's 1.5% and about 40 and 48 groups.
- The ECO stage keeps its own copy of the free-or-used rules, and the ECO
  sign-off's frozen start is a path in the build folder, which only
  ``make metal-eco`` checks against the release digest.
- The open items of release 1.3 that this release did not close stand in
  the README.
