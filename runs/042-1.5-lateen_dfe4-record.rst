Run 042: lateen_dfe4 on the 1.5 RTL, signed off and recorded on main
=====================================================================

Commit ``fd581eb`` builds ``lateen_dfe4`` from the 1.5 RTL at its one
grade, 1,105.92 MHz, with its own flow files, its 1.4 outline and the pin
map of its 1.4 LEF. ``make final BLOCK=lateen_dfe4`` and ``make
release-views BLOCK=lateen_dfe4`` built the layout and its views, and
``signoff run signoff/lateen_dfe4.toml --record -j 5`` signed it off beside
both grades of ``lateen_dfe`` (run 041)::

   SIGNOFF PASS lateen_dfe4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The starting utilization reads 54.0% on the 1.4 core (247.32 x 123.66 um)
with the new netlist's 11,648.8 um2 of cells, so the outline stays, and
``make pin-map-check`` finds the LEF equal to release 1.4's in size and
every pin. Run 040's build of the same netlist with the pin placer's pins
held +13.5 ps of setup by the flow's own timer, this one +21.5 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 (run 039)
     - 1.5 (run 042)
   * - Synthesized cells / registers
     - 78,792 / 17,314
     - 78,927 / 17,314
   * - Placed cells, cell area, utilization
     - 88,529, 14,139.3 um2, 62.5%
     - 88,373, 14,109.3 um2, 62.5%
   * - Setup WNS at SS, every functional mode / ``shift``, TNS
     - +16.8 ps, 0
     - +26.3 / +755.8 ps, 0
   * - Hold WNS at SS / FF, every mode
     - +35.3 / +9.4 ps
     - +24.8 / +8.7 ps (``shift``, a management request into the dsp registers)
   * - Cell power at TT on the four-carrier workload (clock, sequential, combinational), leakage
     - 26.51 mW
     - 26.26 mW (5.48, 11.16, 9.62), 0.96 mW
   * - Static drop VDD / VSS
     - 0.96 / 0.85%
     - 0.96 / 0.85%
   * - Wire length, vias
     - 434,556 um
     - 434,378 um, 826,520
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - Coverage, lines / branches
     - 97.6 / 95.0%
     - 97.6 / 95.0%
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - Bench, RTL simulation
     - 18 of 18
     - 18 of 18, 15.1 s

The project's own checks on the same layout, built on main at the same
commit:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Insertion / skew at SS, ``dsp_clk`` and ``conv_clk``
     - 387.7 / 63.1 ps and 379.1 / 24.7 ps, limits 420 / 80
   * - SRAM clock pins ahead of the mean register arrival, SS
     - 29.3 to 46.5 ps, aim 30 to 50: coefficient SRAM 3 is 0.7 ps short
   * - Clock-gating slack, setup at SS / hold at FF
     - +157.8 / +86.5 ps
   * - Vt shares
     - SLVT 1,722 of 88,373 cells (1.9%), LVT 25,058 (28.4%)
   * - Hold buffers
     - 1,271: tree 1,157, route 108, the rest at placement; limit 2,088
   * - Controllers at gate level with routed delays
     - pass at SS and FF, at 904.22 ps
   * - Scan shift, four-state reset, spares, revision
     - pass; pass; 51 groups, 1.43%, every cell within 17.1 um of a group; revision 2
   * - Final netlist against the RTL, ``test_se`` low
     - equivalent
   * - Refused bad patches of the metal ECO stage
     - 20 of 20

Coefficient SRAM 3's clock pin leads the mean register arrival by
29.3 ps at SS, 0.7 ps under the aim of 30 ps that the tree stage sizes
its buffer for. Hold into that SRAM and every other met at sign-off, and
the pin was not moved in this release.
