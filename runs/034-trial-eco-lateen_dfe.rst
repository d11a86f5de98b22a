Run 034: trial metal-only ECO on lateen_dfe's 1.4 layout
========================================================

The trial shows that a fix can be made on the released layout in metal
alone, and is not released. On main at ``476d42d`` (the stage as made
stricter after the release, on the layout of runs 030 and 032, final DEF
``5ead9536149f``) we wrote the patch with ``make trial-patch``, applied it
with ``make metal-eco ECO_PATCH=build/eco/trial.patch
ECO_DIR=build/eco/trial METAL_REV=1``, and ran the whole sign-off of the
ECO configuration (``signoff run signoff/lateen_dfe_eco.toml -D
eco=build/eco/trial --record -j 3``) against the RTL and synthesized
netlist at revision 1, with the released final DEF as the frozen start.

The patch
---------

Fifteen edits, two spares of group 42, 5 um from the register:

- ID bit 8: the TIELO of pair 0 leaves ``u_mgmt.metal_revision[0]`` and
  its TIEHI joins it, so ``ID`` reads ``0x4C440103``.
- Gate: the OAI22 that feeds ``u_mgmt.store_count[3]`` is rebuilt from
  ``spare_g42_oai0``, which takes its four inputs and its output net. The
  old gate keeps its inputs, and its output is left open.
- Register: ``spare_g42_flop0`` stands for ``u_mgmt.store_count[3]``. It
  takes the register's D and its own leaf clock net
  (``clknet_leaf_13__015060_``, behind the register's clock gate), drives
  the register's functional load and the rebuilt gate's feedback input on
  a new net, and takes the register's chain slot (its SI and SE nets, and
  the successor's SI). The old register keeps its pins and is retired: its
  output reaches only the old gate, whose output is open.

::

   metal eco: 15 edits, 2 spares taken
   metal eco: 12 nets touched, 1 new (eco_trial_u_mgmt_store_count_3_DFFE_PP_), 1 emptied (_020057_)
   metal eco: 8 chains traced from test_so to test_si, 1 slots taken by spares (spare_g42_flop0 for u_mgmt.store_count\[3\]$_DFFE_PP_ in chain 7)
   metal eco: wires of 10 nets torn up
   metal eco: no router violations over the layout, no wiring faults
   DEF COMPARE PASS
   SPARE CHECK PASS
   REV CHECK PASS
   ECO CHECKS PASS

The router drew only the touched nets again, on M1 to M5; one of them
left M6. Every cell, its place and the fill stayed, and no other net's
wires changed (``scripts/def_compare.py``):

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before, after
     - Layers after
   * - ``u_mgmt.metal_revision[0]``
     - 0.20, 0.16 um
     - M1, M2
   * - ``_051156_`` (gate output to the spare flop's D)
     - 0.20, 4.85 um
     - M1 to M4
   * - ``_051126_``, ``_051127_``, ``_039929_`` (gate inputs)
     - 16.97, 2.99, 5.81 um; 17.81, 4.69, 5.85 um
     - M1 to M5, M1 to M4, M1 to M4
   * - ``clknet_leaf_13__015060_`` (the register's leaf clock)
     - 27.95, 27.40 um
     - M1 to M4
   * - the new register net
     - 5.40 um
     - M1 to M4
   * - ``_000338_``, ``net1808`` (chain SI and SE)
     - 3.35, 30.51 um; 4.11, 33.19 um
     - M1 to M4
   * - ``_013716_`` (the retired register's output)
     - 2.72, 0.72 um
     - M1 to M3
   * - ``spare_g42_tie_net``
     - 19.80, 17.80 um
     - M1 to M4

Sign-off
--------

A first sign-off of the trial, with an earlier patch that left the spare
flop outside every scan chain, was stopped after about 30 minutes, when the
patch changed to take the register's chain slot (the chain view refused
that netlist). Its frozen, structure, LVS, crossings and macros checks had
passed. The run below is on the patch above.

The whole sign-off of the ECO configuration passed (80 minutes, beside
other runs), bench and gate-level simulation at revision 1 included::

   PASS  frozen       5 of 5 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 1406 s
   PASS  slack        63 of 63 items passed, 1826 s
   PASS  bench        18 of 18 items passed, 2392 s
   PASS  rtl          7 of 7 items passed, 3953 s
   PASS  gatesim      24 of 24 items passed, 4112 s
   PASS  drc          3 of 3 items passed, 4285 s
   SIGNOFF PASS lateen_dfe-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change in the base layers, ports, pin shapes, pin
order or outline, and counts 11 nets rerouted, no cell added, resized or
moved, and one cell removed. Both netlists list the same instances, so we
take the removed cell to be the old OAI22, whose output is now open; the
frozen check does not name it. ``equiv`` proved the ECO netlist against
the synthesized netlist at revision 1, and ``rtl`` against the RTL at
revision 1 (955 of 44,063 points on random cycles, as on the released
layout). ``record`` wrote the trial's figures as ``lateen_dfe-eco`` in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 032)
     - This trial
   * - Setup WNS at SS / hold WNS at FF, every mode
     - +28.4 / +11.1 ps
     - +28.4 / +11.1 ps
   * - Power on the workload at TT, SRAMs included
     - 77.96 mW
     - 77.96 mW
   * - Wire length
     - 341,698 um
     - 341,710 um
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

The clock check ran again on the ECO layout in every mode and corner
(``make clock-check FLOW_DIR=build/eco/trial``): ``mgmt_clk`` has one sink
more (1,103), and every insertion and skew is as on the released layout
(``dsp_clk`` 374.3 / 60.9 ps, ``conv_clk`` 381.7 / 11.6 ps at SS). Hold at
FF is met in every mode at +11.1 ps, the released figure, and the ends
around the patch hold +25.2 ps or more.

Not proved by the project's own equivalence: ``make equiv-final
METAL_REV=1 FLOW_DIR=build/eco/trial`` ended undecided (exit 2) after
16 minutes, having found no partner for the spare flop, and a second try in
the checker's settled mode ended the same after about 18 minutes. The
sign-off command's ``equiv`` and ``rtl`` checks compared the ECO netlist
with the revision-1 netlist and RTL and passed. The scan shift simulation
was not run on the ECO netlist; the spare flop's place in chain 7 rests on
the stage's chain trace and the chain view check.
