Run 040: first full pass of release 1.5 at 813.80 ps
=====================================================

Commit ``cef8f21`` holds release 1.4.1's fix in the RTL, model and bench,
the revision at 2, and the two grade files of the constraints. On main,
``make final`` built ``lateen_dfe`` at the 1,228.80 MHz grade
(``DSP_GRADE=1229``) and ``lateen_dfe4`` at 1,105.92 MHz, and both
configurations of ``lateen_dfe`` were signed off on the one layout,
``signoff run signoff/lateen_dfe_1229.toml -j 5`` and ``signoff run
signoff/lateen_dfe.toml -j 5``, side by side with the four-carrier run
(72 minutes each). No view of the new layout was committed yet, so
``rebuilt`` and ``record`` failed in both, as expected::

   SIGNOFF FAIL lateen_dfe_1229 (not signed off): 27 passed; failed: crossings, rebuilt, record
   SIGNOFF FAIL lateen_dfe (not signed off): 28 passed; failed: rebuilt, record

RTL loop
--------

The rolled-in RTL met 813.80 ps at the first placement, so no RTL change
was made. ``make path-classes`` on the placed and post-tree databases at
SS, with the flow's constraints at 813.80 ps:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed, ideal clocks: worst / below +30 / below +60
     - After the tree: worst / below +30 / below +60
   * - tracking product
     - +18.4 / 7 / 95
     - +22.3 / 10 / 103
   * - blend scale
     - +26.4 / 1 / 20
     - +38.0 / 0 / 21
   * - partial products
     - +35.0 / 0 / 87
     - +20.2 / 14 / 164
   * - SRAM read
     - none below +60
     - none below +60
   * - NCO phase
     - +48.1 / 0 / 2
     - +44.7 / 0 / 9
   * - MAC accumulator
     - none below +60
     - +52.1 / 0 / 4
   * - others (mixers, sums, integrators)
     - +36.2 / 0 / 176
     - +11.0 / 11 / 328

No endpoint failed at either stage. The worst placed endpoint is the
tracking product (``g_carrier[1]``'s ``product_high[25]``, 20 levels),
and after the tree the scanner's mixer (``u_scanner.u_mixer.sum[34]``).
The placed WNS of +18.4 ps is within the tree allowance of +35 ps, and
the post-tree WNS of +11.0 ps is above zero, so the loop ended with no
stage added. The two one-cycle loops are not the limit: the NCO phase
holds +44.7 ps and the MAC accumulator +52.1 ps after the tree.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4.1 (run 038, 904.22 ps)
     - ``lateen_dfe_1229`` (813.80 ps)
     - ``lateen_dfe`` (904.22 ps)
   * - Setup WNS at SS, ``func`` and ``capture``
     - +28.4 ps
     - +19.0 ps (``u_mixer.product_high[25]`` of ``g_carrier[2]``)
     - +106.7 ps
   * - Hold WNS at SS / FF, every mode
     - +34.3 / +11.1 ps
     - +33.9 / +11.2 ps
     - +33.9 / +11.2 ps
   * - Cell power on the workload at TT (clock, sequential, combinational)
     - 21.27 mW
     - 22.71 mW (4.86, 9.52, 8.34)
     - 21.82 mW (4.53, 9.03, 8.26)
   * - Leakage at TT
     - 
     - 0.82 mW
     - 0.82 mW
   * - Placed cells, cell area
     - 71,390, 11,548.5 um2
     - 73,570, 11,770.1 um2
     - the same
   * - Wire length, DRC, LVS
     - 341,923 um, 0, pass
     - 344,487 um, 0, pass
     - the same
   * - Static drop VDD / VSS
     - 0.93 / 0.87%
     - 0.97 / 0.91%
     - 0.93 / 0.87%
   * - Coverage, mutants
     - 97.6 / 95.2%, 29 of 30, 19 of 20
     - 97.6 / 95.3%, 29 of 30, 19 of 20
     - 97.6 / 95.2%, 29 of 30, 19 of 20
   * - Bench, RTL simulation
     - 
     - 18 of 18, 10.8 s
     - 18 of 18, 12.2 s

Synthesis gave 64,388 cells and 14,421 registers at 813.80 ps (63,234 at
904.22 ps in release 1.4.1), and the starting utilization read 54.0% on
the 1.4 core. SLVT took 740 of 73,570 cells (1.0%), LVT 23,324 (31.7%);
the layout's repairs take no SLVT. Hold buffers: 943 (``make
hold-trace``). The project's clock check at SS: ``dsp_clk`` 386.0 ps of
insertion and 67.7 ps of skew, ``conv_clk`` 366.0 and 17.9 ps; the SRAM
clock pins 39.7 to 41.9 ps ahead of the registers; clock-gating slack
+110.7 ps setup at SS and +64.9 ps hold at FF.

``lateen_dfe4`` at 904.22 ps held +13.5 ps of setup and +12.9 ps of hold
at FF by the flow's own timer after extraction. Its sign-off had passed
20 checks, slack, power and routing among them, when its layout was built
again with the pin map below, and it was stopped there.

What the run showed
-------------------

- ``lateen_dfe_1229`` failed ``crossings`` because no list of the block's
  crossings existed, so all 1,214 were counted as unlisted. The grade's
  locked limits have held no ``[[crossing]]`` entry since they were copied
  in ``623b4bd``, and the configuration of ``cef8f21`` listed none. The
  list that ``de78094`` puts into the configuration is the fix, and
  ``crossings`` passed with it (``--only crossings``).
- The pin placer moved 148 of the 162 pins of ``lateen_dfe`` and 145 of
  ``lateen_dfe4`` on the new netlists, so the footprint kept its size but
  not its pin map. Both blocks now place their pins from release 1.4's
  LEF (``scripts/pin_map.py``, ``make pin-map-check``), and the layouts
  were built again (run 041).
- ``rebuilt`` and ``record`` wait for the views of the final layout.
