Lateen-DFE release 1.5
======================

Release 1.5 is commit ``51a4f47``. It adds a faster speed grade of
``lateen_dfe``, with ``dsp_clk`` at 1,228.80 MHz (813.80 ps), on the same
layout as the 1,105.92 MHz grade, and builds both blocks again on an RTL
that holds release 1.4.1's ``REQUEST_ERROR``. The grades share the top
module, its GDS and LEF cell, the outline and the pin map of release 1.4,
so either drops into the same place in the chip. ``conv_clk``,
``mgmt_clk``, ``scan_clk``, the modes, the ports, the port budgets and
every other target stay.

How it was built
----------------

- Release 1.4.1's RTL, model and bench diffs were applied to the sources,
  and the bench then equalled the locked one byte for byte. ``ID[15:8]``
  became the die revision over base-layer and metal changes: 0 is the
  1.4 base, 1 is release 1.4.1, and the 1.5 base reads 2 from its tie
  pairs. Software tests for a revision of at least 1 before it relies on
  ``STATUS[3]`` (interface notes, Registers). The functional ECO of 1.4.1,
  its targets and configurations left main; they build at ``04f5b6e``.
- The ``dsp_clk`` period and its setup uncertainty come from one file per
  grade (``constraints/grade_1229.sdc``, ``constraints/grade_1106.sdc``).
  ``signoff/lateen_dfe_1229.toml`` and ``signoff/lateen_dfe.toml`` judge
  the one layout at 813.80 and 904.22 ps, each with its bench runs and
  SDC views (``release/views/lateen_dfe_1229_*.sdc`` and
  ``lateen_dfe_1106_*.sdc``). The layout is built and closed at 813.80 ps.
- The rolled-in RTL met 813.80 ps at its first placement: +18.4 ps of
  placed WNS at SS with ideal clocks, within the +35 ps tree allowance
  measured on release 1.4's layout, and +11.0 ps after the tree stage (run
  040). No pipeline stage was added, so the schedule of release 1.4
  stands, and the MAC and NCO phase accumulators, which stay one cycle,
  are not the limit (+50.0 and +40.4 ps after the tree on the released
  layout). The repairs take LVT and never SLVT, and synthesis's own SLVT
  cells are 1.2% of the layout.
- The pin placer moved 148 of 162 pins on the new netlist (run 040), so
  each block now places its signal pins from a map of its release 1.4
  LEF (``flow/BLOCK/pins.tcl``, written by ``scripts/pin_map.py``), and
  ``make pin-map-check`` holds the LEF view to it. The starting
  utilization reads 54.0% on both 1.4 cores, so the outlines stay.
- ``lateen_dfe4`` was built from the same RTL at 1,105.92 MHz with its own
  flow files and its 1.4 outline and pins.

Path classes
------------

Setup at SS on the released ``lateen_dfe`` layout with the flow's
constraints at 813.80 ps (``make path-classes``, run 041), worst slack
and the number of endpoints below +30 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks
     - After the tree stage
   * - tracking product
     - +17.6 ps, 9
     - +26.5 ps, 2
   * - blend scale
     - +22.4 ps, 3
     - +32.1 ps, 0
   * - lanes' partial products
     - +27.1 ps, 1
     - +26.0 ps, 3
   * - SRAM read
     - none below +60 ps
     - none below +60 ps
   * - NCO phase accumulator
     - +49.5 ps, 0
     - +40.4 ps, 0
   * - MAC accumulator
     - +54.8 ps, 0
     - +50.0 ps, 0
   * - others (mixers, carrier sum, integrators)
     - +29.1 ps, 1
     - +18.4 ps, 5

At sign-off the worst setup path of both grades is the mixer of
``g_carrier[1]`` (+33.9 ps at 813.80 ps), and the worst hold is an SRAM
write input of coefficient SRAM 0 (+11.5 ps at FF).

Figures
-------

Runs 041 and 042 signed off the layouts on main and recorded their
figures, and runs 043 and 044 rebuilt the release from a clean checkout
and signed off all three configurations with the release bars. The own
checks ran on the same layouts built on main.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or target
     - ``lateen_dfe`` 1.4.1 (run 038)
     - ``lateen_dfe_1229`` 1.5
     - ``lateen_dfe`` 1.5
     - ``lateen_dfe4`` 1.4.1 (run 039)
     - ``lateen_dfe4`` 1.5
   * - ``dsp_clk``
     -
     - 904.22 ps
     - 813.80 ps
     - 904.22 ps
     - 904.22 ps
     - 904.22 ps
   * - Synthesized cells / registers
     -
     - 63,234 / 14,421
     - 64,382 / 14,421
     - the same netlist
     - 78,792 / 17,314
     - 78,927 / 17,314
   * - Placed cells, cell area
     -
     - 71,390, 11,548.5 um2
     - 74,975, 11,862.4 um2
     - the same layout
     - 88,529, 14,139.3 um2
     - 88,373, 14,109.3 um2
   * - Starting utilization
     - 54% ±0.5
     - 53.5%
     - 54.0%
     - the same
     - 54.0%
     - 54.0%
   * - Setup WNS / TNS at SS, ``func`` and ``capture``
     - ≥ 0
     - +28.4 ps / 0
     - +33.9 ps / 0
     - +121.6 ps / 0
     - +16.8 ps / 0
     - +26.3 ps / 0
   * - Hold WNS at SS / FF, every mode
     - ≥ 0
     - +34.3 / +11.1 ps
     - +35.3 / +11.5 ps
     - +35.3 / +11.5 ps
     - +35.3 / +9.4 ps
     - +24.8 / +8.7 ps
   * - Insertion / skew at SS, ``dsp_clk``
     - ≤ 420 / 80 ps
     - 374.3 / 60.9 ps
     - 373.3 / 66.1 ps
     - the same tree
     - 396.1 / 66.5 ps
     - 387.7 / 63.1 ps
   * - Insertion / skew at SS, ``conv_clk``
     - ≤ 420 / 80 ps
     - 381.7 / 11.6 ps
     - 380.0 / 15.8 ps
     - the same tree
     - 381.5 / 21.0 ps
     - 379.1 / 24.7 ps
   * - SRAM clock pins ahead of the registers, SS
     - 30 to 50 ps
     - 32.5 to 43.0 ps
     - 38.1 to 43.1 ps
     - the same
     - 40.3 to 47.1 ps
     - 29.3 to 46.5 ps
   * - Clock-gating slack, setup SS / hold FF
     - ≥ 0
     - +121.0 / +82.6 ps
     - +121.6 / +75.3 ps
     - +209.3 / +75.3 ps
     - +154.5 / +73.9 ps
     - +157.8 / +86.5 ps
   * - SLVT / LVT share
     - SLVT ≤ 28%
     - 0.9% / not counted
     - 1.2% / 30.2%
     - the same
     - 1.7% / not counted
     - 1.9% / 28.4%
   * - Cell power on the workload at TT (clock, sequential, combinational)
     - 24.5 mW at 1,228.80, 22.8 mW at 1,105.92 MHz
     - 21.27 mW
     - 22.59 mW (4.68, 9.52, 8.38)
     - 21.72 mW (4.37, 9.04, 8.31)
     - 26.51 mW
     - 26.26 mW (5.48, 11.16, 9.62)
   * - Leakage at TT
     - reported apart
     -
     - 0.82 mW
     - 0.82 mW
     -
     - 0.96 mW
   * - Hold buffers
     - ≤ 2,088
     - 1,081
     - 1,086
     - the same
     - 1,387
     - 1,271
   * - Wire length
     -
     - 341,923 um
     - 350,872 um
     - the same
     - 434,556 um
     - 434,378 um
   * - Static drop VDD / VSS
     - ≤ 3%
     - 0.93 / 0.87%
     - 0.96 / 0.91%
     - 0.93 / 0.87%
     - 0.96 / 0.85%
     - 0.96 / 0.85%
   * - DRC, LVS
     - clean
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
     - 0, pass
   * - Coverage, lines / branches
     - ≥ 90%
     - 97.6 / 95.2%
     - 97.6 / 95.3%
     - 97.6 / 95.2%
     - 97.6 / 95.0%
     - 97.6 / 95.0%
   * - Mutants, all / control
     - 26 of 30 / 14 of 20
     - 29 / 19
     - 29 / 19
     - 29 / 19
     - 29 / 17
     - 29 / 17
   * - Bench time, RTL simulation
     - under 40 s
     -
     - 12.9 s
     - 10.7 s
     -
     - 15.1 s

The ``conv_clk`` tree of ``lateen_dfe`` keeps the level of one load under
its root that release 1.4 had (380.0 ps at SS). The same netlist with the
pin placer's pins gave 366.0 ps and no such level (run 040), so it comes
from how the tree builder clusters the east strip's sinks. It stays in
this release, 40 ps under the limit with 15.8 ps of skew; a clustering
setting of its own was not tried.

What is open
------------

- ``lateen_dfe4``'s coefficient SRAM 3 takes its clock 29.3 ps ahead of
  the registers at SS, 0.7 ps short of the tree stage's aim of 30 ps. Its
  hold met at sign-off.
- ``lateen_dfe4``'s chain 3 starts 102.1 um from ``test_si[3]``.
- The tree allowance rests on one layout of release 1.4.
- The Liberty views are written at the faster grade and serve both; their
  ``dsp_clk`` minimum period differs from the slower grade's by 2.72 ps.
- The open items of release 1.4.1 that this release did not close stand in
  the README.
