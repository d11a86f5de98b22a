Tree allowance on release 1.4's layout
======================================

The 1,228.80 MHz grade is closed in a loop on placed layouts, so we need
to know how much setup slack the tree stage takes from a placed endpoint.
We measured it on release 1.4's ``lateen_dfe``, which was built at
904.22 ps: its placed database (ideal clocks) against its post-tree
database (propagated clocks), both under the placement estimate at SS and
the flow SDC, endpoint by endpoint. The databases are those of the release
1.4 rebuild, copied unchanged into the build folder (``2_place.odb``
``4a7cf04e2bd3``, ``3_cts.odb`` ``c3af0aa905e6``). Each run took 7 s
(placed) and 14 to 16 s (post-tree) at ``THREADS=4``, for each database
``DB`` and grade ``G``::

   make path-classes DSP_GRADE=G PATH_CLASSES_ODB=build/release_1.4/DB.odb PATH_CLASSES_DIR=build/tree_allowance
   make path-classes-change DSP_GRADE=G PATH_CLASSES_DIR=build/tree_allowance

The figures match the stages' own reports. At 904.22 ps the placed
``dsp_clk`` WNS is +36.9 ps, ``conv_clk`` +129.8 and ``mgmt_clk``
+1,152.7 ps, as in the placement log, and the post-tree WNS is +20.0 ps
against the tree stage's ``worst slack max 19.98``. ``make
path-classes-bad`` on the same placed database refused a missing
database, constraints without ``dsp_clk``, the corner ``typical`` and the
placed paths with the NCO phase registers renamed, each with exit status 1.

Classes at 813.80 ps
--------------------

Endpoints of ``dsp_clk`` below +60 ps, with their worst slack (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - Placed: failing, below +60, worst
     - Post-tree: failing, below +60, worst
   * - Tracking product
     - 90, 140, -50.8
     - 117, 151, -65.8
   * - Blend scale
     - 31, 40, -47.6
     - 36, 42, -60.9
   * - Partial products
     - 109, 227, -40.8
     - 181, 256, -67.7
   * - SRAM read
     - 0, 0
     - 0, 0
   * - NCO phase
     - 5, 21, -30.2
     - 20, 40, -57.0
   * - MAC accumulator
     - 0, 33, +3.9
     - 22, 72, -30.5
   * - Others
     - 238, 882, -50.2
     - 594, 1,432, -66.5
   * - All
     - 473, 1,343, -50.8
     - 970, 1,993, -67.7

Most of the others end in the carrier mixers (197 placed), the CIC
integrators of the interpolators (115) and decimators (103), and the
scanner's mixer (65). The worst placed path of the tracking product runs
from ``g_carrier[1].u_path.u_tracking.stage[0]`` to ``product_low[17]``
through 22 cells. The worst MAC accumulator path starts at the sequencer's
``first_pipe[5]``, not at the product. No path that ends at a class's
register came from an unexpected start.

Loss from placed to post-tree slack
-----------------------------------

Loss is placed slack minus post-tree slack over the endpoints below +60 ps
placed, with percentiles by nearest rank (ps):

.. list-table::
   :header-rows: 1

   * - Class
     - 813.80 ps: ends, median, p90, p95, worst
     - 904.22 ps: ends, median, p90, p95, worst
   * - Tracking product
     - 140, 18.1, 42.9, 51.0, 84.0
     - 45, 9.8, 17.6, 19.4, 26.5
   * - Blend scale
     - 40, 18.7, 42.3, 43.0, 56.4
     - 9, 2.1, 31.1, 31.1, 31.1
   * - Partial products
     - 227, 18.7, 53.1, 59.9, 85.3
     - 30, 7.1, 17.2, 19.4, 20.6
   * - NCO phase
     - 21, 54.2, 81.8, 85.3, 87.1
     - 1, 21.9
   * - MAC accumulator
     - 33, 40.6, 55.9, 57.9, 67.7
     - none
   * - Others
     - 882, 30.4, 55.6, 63.3, 108.7
     - 72, 9.7, 20.1, 24.0, 30.0
   * - All
     - 1,343, 28.1, 54.9, 62.2, 108.7
     - 157, 9.4, 19.1, 22.6, 31.1

The loss of an endpoint does not depend on the period. Between the two
grades every endpoint's slack moves by exactly 87.70 ps in both databases
(90.42 ps of period less 2.72 ps of uncertainty), so each loss agrees to
0.02 ps. The tables differ because they hold different endpoints. At
904.22 ps the set holds the endpoints that the 1.4 tree stage had to
keep. At 813.80 ps most of the set had 60 to 150 ps to spare at the build
grade, and the tree stage spent it. By placed slack at 813.80 ps, with the
same slack at 904.22 ps 87.7 ps higher:

.. list-table::
   :header-rows: 1

   * - Placed slack
     - Ends
     - Median
     - p95
     - Worst
   * - below -30
     - 131
     - 8.6
     - 20.1
     - 29.6
   * - -30 to 0
     - 342
     - 23.3
     - 43.0
     - 60.2
   * - 0 to +30
     - 371
     - 33.7
     - 60.4
     - 85.3
   * - +30 to +60
     - 499
     - 34.3
     - 77.4
     - 108.7

The tree stage's repair explains that spending. It found 38 endpoints
failing after the tree at 904.22 ps and sized every cell for slack and
area together::

   [INFO RSZ-0094] Found 38 endpoints with setup violations.
   [INFO RSZ-0051] Resized 38665 instances: 4815 up, 0 up match, 2856 down, 30994 VT
   [INFO RSZ-9903] Rebuilt 1280 cones of logic; ...

The largest loss, 108.7 ps at
``g_carrier[2].u_path.u_decimator.g_integrator[1].stage_i[27]``, is
mostly logic. Its data path from ``first_i[0]`` grew from 706.6 to
795.7 ps, as the adder was rebuilt into a chain of MAJ cells. Another
24.4 ps is skew, as the launch clock arrives 361.3 ps after the edge
behind the decimator's integrator gate and the capture clock 312.9 ps
behind ``g_integrator[1]``'s own gate (24.0 ps of pessimism removed).
The setup time fell by 5.0 ps.

Allowance
---------

We would end the RTL loop at a placed WNS of +35 ps at SS. In a build at
813.80 ps the tree stage works on the endpoints that are critical at that
grade, as the 1.4 tree stage did at 904.22 ps, so the 904.22 ps set is the
one to go by. Its worst loss is 31.1 ps (``u_blend.scaled2[9]``, +58.6 to
+27.5 ps), its p95 22.6 ps. We round the worst up to 35 ps, because the
sample is a single layout, and its placed slacks start at +36.9 ps, so it
holds no endpoint that was near zero when placed. Release
1.4 went from +36.9 ps placed to +20.0 ps after the tree, and signed off
at +28.4 ps.

Not checked
-----------

- Only one layout, built at the other grade. On it 1,343 endpoints lie
  below +60 ps at 813.80 ps against 157 at 904.22 ps. Whether the tree
  stage's repair holds that many to its 1.4 losses is not known until a
  layout placed at 813.80 ps reaches the tree.
- The loss is net of the tree stage's repair, which at 904.22 ps had only
  38 endpoints to mend. The loss before repair was not measured.
- Only setup at SS in the flow SDC, which leaves ``test_mode`` and
  ``test_se`` free. The sign-off modes, FF and hold were not looked at.
- The route stage and sign-off extraction, which moved release 1.4 from
  +20.0 to +28.4 ps, are outside this allowance.
- No SRAM read path came within 60 ps, so that class has no sample. The
  SRAM clock pins, set 30 to 50 ps early by the tree stage, are ideal in
  the placed timing.
- ``lateen_dfe4`` was not measured, and no layout of this branch was built.
