Run 041: lateen_dfe at both grades, signed off and recorded on main
====================================================================

Commit ``fd581eb`` holds the pin map of release 1.4 and the committed
views of the layout it gives. On main, ``make final`` built the layout at
the 1,228.80 MHz grade, ``make release-views`` wrote its views (SDC views
for both grades), and both configurations were signed off with
``--record`` side by side with ``lateen_dfe4``'s (``signoff run
signoff/lateen_dfe_1229.toml --record -j 5`` and the same for
``signoff/lateen_dfe.toml``, 69 minutes each)::

   SIGNOFF PASS lateen_dfe_1229: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS lateen_dfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Layout
------

The pins now come from release 1.4's LEF, so the floorplan is that of
release 1.4 to the pin. The new layout met 813.80 ps with more margin than
run 040's (+27.2 against +12.6 ps at SS by the flow's own timer after
extraction), with the same netlist. ``make pin-map-check`` finds the LEF
view equal to release 1.4's in size and in every pin.

Setup at SS by path class (``make path-classes``, flow constraints at
813.80 ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks: worst / below +30 / below +60
     - After the tree: worst / below +30 / below +60
   * - tracking product
     - +17.6 / 9 / 96
     - +26.5 / 2 / 92
   * - blend scale
     - +22.4 / 3 / 23
     - +32.1 / 0 / 23
   * - partial products
     - +27.1 / 1 / 131
     - +26.0 / 3 / 145
   * - SRAM read
     - none below +60
     - none below +60
   * - NCO phase
     - +49.5 / 0 / 3
     - +40.4 / 0 / 8
   * - MAC accumulator
     - +54.8 / 0 / 2
     - +50.0 / 0 / 3
   * - others
     - +29.1 / 1 / 213
     - +18.4 / 5 / 318

At sign-off the worst setup path of both grades is the mixer of
``g_carrier[1]`` (``product_remix`` to ``sum[32]``), and the worst hold
at FF is an SRAM write input of coefficient SRAM 0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 (run 038)
     - ``lateen_dfe_1229``
     - ``lateen_dfe``
   * - Setup WNS at SS, ``func`` and ``capture`` / ``shift``, TNS
     - +28.4 / +753.5 ps, 0
     - +33.9 / +665.9 ps, 0
     - +121.6 / +753.6 ps, 0
   * - Hold WNS at SS / FF, every mode
     - +34.3 / +11.1 ps
     - +35.3 / +11.5 ps
     - +35.3 / +11.5 ps
   * - Cell power at TT on the workload (clock, sequential, combinational)
     - 21.27 mW
     - 22.59 mW (4.68, 9.52, 8.38), +6.2%, cap 24.5
     - 21.72 mW (4.37, 9.04, 8.31), +2.1%, cap 22.8
   * - Leakage at TT
     -
     - 0.82 mW
     - 0.82 mW
   * - Static drop VDD / VSS
     - 0.93 / 0.87%
     - 0.96 / 0.91%
     - 0.93 / 0.87%
   * - Synthesized cells / registers
     - 63,234 / 14,421
     - 64,382 / 14,421
     - the same netlist
   * - Placed cells, cell area, utilization
     - 71,390, 11,548.5 um2, 62.0%
     - 74,975, 11,862.4 um2, 63.2%
     - the same layout
   * - Wire length, vias
     - 341,923 um
     - 350,872 um, 690,364
     - the same layout
   * - DRC, LVS
     - 0, pass
     - 0, pass
     - 0, pass
   * - Coverage, lines / branches
     - 97.6 / 95.2%
     - 97.6 / 95.3%
     - 97.6 / 95.2%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Bench, RTL simulation
     - 18 of 18
     - 18 of 18, 12.9 s
     - 18 of 18, 10.7 s

The project's own checks on the same layout, built on main at the same
commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion / skew at SS, ``dsp_clk`` and ``conv_clk``, ``func`` and ``capture`` (``make clock-check``)
     - 373.3 / 66.1 ps and 380.0 / 15.8 ps, limits 420 / 80
   * - SRAM clock pins ahead of the mean register arrival, SS (``make clock-split``)
     - 38.1 to 43.1 ps, aim 30 to 50
   * - Clock-gating slack, setup at SS / hold at FF (``make gating-slack-grades``)
     - +121.6 / +75.3 ps at 813.80 ps, +209.3 / +75.3 ps at 904.22 ps
   * - Vt shares (``make targets-check``)
     - SLVT 925 of 74,975 cells (1.2%, limit 28%), LVT 22,672 (30.2%)
   * - Hold buffers (``make hold-trace``)
     - 1,086: placement 12, tree 995, route 79; limit 2,088
   * - Controllers at gate level with routed delays (``make controller-timed``)
     - pass at SS and FF, at 813.80 and 904.22 ps
   * - Scan shift, final and placed netlists; four-state reset
     - pass, 8 chains; pass
   * - Spares and revision (``make spare-check``, ``make rev-check-final``)
     - 46 groups, 1,058 cells, 1.38% of the cell area, every cell within 16.2 um of a group; revision 2
   * - Final netlist against the RTL, ``test_se`` low (``make equiv-final``)
     - equivalent
   * - Refused bad patches of the metal ECO stage (``make metal-eco-bad``)
     - 20 of 20

The ``conv_clk`` tree's latest sink reads 380.0 ps at SS: under the
trunk's root, one buffer of a single load (``clkbuf_2_2__f``) and then
four levels of the tree builder lead to an ungated half-band register
of the rx front. In run 040's layout, with the pins of the pin placer,
the same tree read 366.0 ps with no such buffer, so the level comes from
how the tree builder clusters the east strip's sinks, not from the
constraints. It stays in this release: the tree is 40 ps under the
limit, its skew is 15.8 ps, and ``conv_clk`` holds +146 ps of setup at SS
by the flow's timer. A clustering setting of its own for ``conv_clk`` was not tried.
