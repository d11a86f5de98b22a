Run 035: trial metal-only ECO on lateen_dfe4's 1.4 layout
=========================================================

The same trial as run 034, on the four-carrier layout of runs 031 and 033
(final DEF ``3e10daf89d0d``), on main at ``476d42d``: ``make
BLOCK=lateen_dfe4 trial-patch``, ``make BLOCK=lateen_dfe4 metal-eco
ECO_PATCH=build/lateen_dfe4/eco/trial.patch
ECO_DIR=build/lateen_dfe4/eco/trial METAL_REV=1``, and the whole sign-off
of ``signoff/lateen_dfe4_eco.toml`` (``-D
eco=build/lateen_dfe4/eco/trial --record -j 4``).

The patch
---------

Fifteen edits and two spares of group 46, 14.1 um from the register: ID
bit 8 moves from pair 0's TIELO to its TIEHI (``ID`` reads
``0x4C440104``), the OAI22 before ``u_dfe.u_mgmt.store_count[4]`` is
rebuilt from ``spare_g46_oai0``, and ``spare_g46_flop0`` stands for the
register on its own leaf clock net (``clknet_leaf_10__017985_``) and takes
its slot in chain 7. The old register is retired as in run 034::

   metal eco: build/lateen_dfe4/flow/5_final.def is the final DEF of release/lateen_dfe4/views/lateen_dfe4.sha256 (3e10daf89d0d)
   metal eco: 15 edits, 2 spares taken
   metal eco: 12 nets touched, 1 new (eco_trial_u_dfe_u_mgmt_store_count_4_DFFE_PP_), 1 emptied (_022919_)
   metal eco: 8 chains traced from test_so to test_si, 1 slots taken by spares (spare_g46_flop0 for u_dfe.u_mgmt.store_count\[4\]$_DFFE_PP_ in chain 7)
   metal eco: wires of 10 nets torn up
   metal eco: no router violations over the layout, no wiring faults
   DEF COMPARE PASS
   SPARE CHECK PASS
   REV CHECK PASS

The touched nets were drawn again on M1 to M5. The leaf clock net grew from
28.2 to 38.4 um and took M5, the chain's SE net (``net10802``) left M6,
and the new register net is 8.7 um long on M1 to M4. No other net's wires
and no cell changed.

Sign-off
--------

The whole sign-off of the ECO configuration passed (79 minutes), bench and
gate-level simulation at revision 1 included::

   PASS  frozen       5 of 5 items passed, 294 s
   PASS  slack        63 of 63 items passed, 1330 s
   PASS  equiv        6 of 6 items passed, 2061 s
   PASS  bench        18 of 18 items passed, 2485 s
   PASS  clocks       21 of 21 items passed, 2730 s
   PASS  rtl          7 of 7 items passed, 3735 s
   PASS  gatesim      24 of 24 items passed, 3992 s
   PASS  drc          3 of 3 items passed, 4308 s
   PASS  mutants      2 of 2 items passed, 4734 s
   SIGNOFF PASS lateen_dfe4-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` found no change in the base layers, ports, pin shapes, pin
order or outline, and counts 11 nets rerouted and one cell removed, as in
run 034. ``rtl`` rests 1,164 of 52,786 points on random cycles (1,160 on
the released layout). ``record`` wrote the trial's figures as
``lateen_dfe4-eco``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 033)
     - This trial
   * - Setup WNS at SS / hold WNS at FF, every mode
     - +16.8 / +9.4 ps
     - +16.8 / +9.4 ps
   * - Power on the workload at TT, SRAMs included
     - 91.33 mW
     - 91.34 mW
   * - Wire length
     - 434,303 um
     - 434,350 um
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20

The clock check ran again on the ECO layout in every mode and corner:
``mgmt_clk`` has 1,193 sinks, and every insertion and skew is as released
(``dsp_clk`` 396.1 / 66.5 ps, ``conv_clk`` 381.5 / 21.0 ps at SS). The
project's own equivalence was not run on this trial, after it ended
undecided on run 034's; the scan shift simulation was not run on the ECO
netlist.
