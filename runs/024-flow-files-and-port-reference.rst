Run 024: per-block flow files and the port reference
=====================================================

Flow files
----------

Each block's floorplan, clock and ECO values moved out of the shared
settings and the tree script into ``flow/BLOCK/floorplan.tcl``,
``clock.tcl`` and ``eco.tcl`` (commit ``5e13e7b``), and the floorplan
stage now places the SRAMs by instance from the block's list of sites.
Both blocks were rebuilt with ``make final`` at 8 and 4 threads:

- ``lateen_dfe``: the synthesized netlist (``2e3cb316``), the floorplan,
  placed, tree, routed and final DEF, both chain files and the final
  netlist were byte for byte those of release 1.2. ``make views`` gave the
  release's LEF, Liberty and SDC files, and every output folder of ``make
  own-checks`` compared equal to release 1.2's but two synthesis logs of
  the controller check, which differ in their CPU time and memory lines.
- ``lateen_dfe4``: every stage's DEF and the final netlist were byte for
  byte the signed-off layout ``945599156921`` of run 022.

The floorplan stage refused a list without the third coefficient SRAM (no
site for ``u_engine.g_coef[2].u_coef.u_macro``) and a list that names an
SRAM missing from the netlist.

Port reference
--------------

The port delays count from ``at_mean_arrival``, a reference register near
the mean clock arrival that the SDC picks when it is read. Run 022 had
traced the thin port holds of ``lateen_dfe4`` to sessions with both corners
loaded. Timing ``test_si[1]`` into
``u_dfe.u_engine.g_coef[0].u_lane.g_part[0].preadd[11]`` on that layout
with the flow's SPEF read before the SDC gave -0.91 ps at FF both with
both corners loaded and with FF alone, on the same reference register
(``product_high[23]``, 200.79 ps). A reference chosen for each corner apart
gave the same figure as the plain one, so the corners loaded do not
matter. What matters is when the SDC is read: before any parasitics the
register is picked on a tree without wires. The route stage read the SDC
before global routing, the ECO before the SPEF, and ``make hold-loss``
once before all three models. The tree stage read it after the placement
estimates of its SRAM hookup, which is close to its repair's model. Each
now reads it after its own model (commit ``d913310``).

How far the early reading was off shows in the hold loss tables of the
same layout before and after the change: every ``test_si`` and ``test_se``
end moved by 5.9, 8.0 and 6.4 ps under the placement, global-route and
extracted models, the ``mgmt_out`` ends by 3.6, 1.6 and 6.7 ps and the
``conv_out`` ends by about 1.5 ps, each reading high before. On release
1.2's layout of ``lateen_dfe`` the early reading was 0.5 ps low instead,
so the error follows the register that happens to be picked, and its sign
is not fixed.

Hold loss with the constraints on each model
--------------------------------------------

``make hold-loss`` with the corrected script, on the two signed-off layouts
and their sign-off runs (worst loss to sign-off at FF, ps):

.. list-table::
   :header-rows: 1

   * - Layout
     - Class
     - Placement
     - Global route
     - Extracted
   * - ``lateen_dfe`` 1.2 (``a580b0899af0``)
     - port
     - 0.7
     - 7.3
     - 2.5
   * -
     - worst of all
     - 11.7 (SRAM)
     - 10.0 (SI link)
     - 3.3 (data)
   * - ``lateen_dfe4`` (``945599156921``)
     - port
     - 21.8 (27.7 before)
     - -0.1 (7.7 before)
     - 2.7 (9.0 before)
   * -
     - worst of other classes
     - 13.0 (SRAM)
     - 12.2 (SRAM)
     - 3.1 (SRAM)

The scan input ports of ``lateen_dfe4`` still lose 21.8 ps from the
placement estimate (``test_si[1]``, whose first flop lies 130 um from its
pin), but its global routes read them within 0.1 ps of sign-off. The tree
margin follows the other classes and leaves those ends to the route repair.
The margins became 11.7, 10.0 and 3.3 ps for ``lateen_dfe`` and 13.0, 12.2
and 3.1 ps for ``lateen_dfe4`` (commit ``50b1a92``).

Rebuilt with them, ``lateen_dfe`` has 572 hold buffers against 1,164 and
``lateen_dfe4`` 1,005 against 1,744. Sign-off's parasitics, slack, clocks
and electrical checks on the new ``lateen_dfe`` layout passed, with hold at
FF of +7.2 ps (``func`` and ``capture``, ``mgmt_in_tdata[8]``) and +7.6 ps
(``shift``), and setup at SS of +36.6 ps.
