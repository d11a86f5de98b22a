Run 045: release 1.6 layouts of both blocks, recorded on main
==============================================================

The repaired RTL (``fa41a85``) was laid out for both blocks on main with
the flow of release 1.5 (``make final``, 6 threads, 2 minutes 17 s and 2
minutes 12 s), and ``make views`` and ``make release-views`` wrote the
views committed at ``5c378e0``. Sign-off then recorded the figures with
the checks that give them (``signoff run signoff/NAME.toml --record
--only design,bench,size,placement,routing,power,slack,constrained,exceptions,sdc,crossings -j 4``,
the three configurations side by side)::

   SIGNOFF PARTIAL lateen_dfe_1229 (not signed off): 11 passed; not applicable: record
   SIGNOFF PARTIAL lateen_dfe (not signed off): 11 passed; not applicable: record
   SIGNOFF PARTIAL lateen_dfe4 (not signed off): 11 passed; not applicable: record

Before the read repair, a whole sign-off of ``lateen_dfe_1229`` ran on the
layout of the first three repairs (``bb5bacd``, the bench without the new
tests): 29 checks passed, ``rebuilt`` failed because the views were not
yet built, and ``record`` passed against release 1.5's figures (setup
+19.4 ps, hold +9.2 ps). ``gatesim`` took 44 and ``mutants`` 49 minutes
on 4 threads; mutants caught 29 of 30 and 19 of 20.

Timing
------

The worst setup path at SS is the tracking product of carrier 0 at both
grades (``last_q`` to ``product_low``), as in release 1.5. The new decode
of the ``NCO_FCW`` write into the correction gates is the worst clock-gate
enable at SS, with room to spare::

   gating func    SS  setup    110.5 ps  u_dsp_regs.state[1]$_SDFFE_PP0P_/QN -> g_carrier[0].u_path.u_tracking.u_corr_gate.u_icg/ENA
   gating func    FF  hold      83.4 ps  g_carrier[2].u_path.u_mixer.sum_slot[1]$_DFF_P_/QN -> g_carrier[2].u_path.u_mixer.u_partial_gate.u_icg/ENA

``make path-classes`` on the placed database at 813.80 ps: tracking
product +16.0 ps, blend scale +22.4, partial products +28.6, NCO phase
+36.0, others +25.0 (scanner mixer), no SRAM read or MAC path below +60.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lateen_dfe_1229`` 1.5 / 1.6
     - ``lateen_dfe`` 1.5 / 1.6
     - ``lateen_dfe4`` 1.5 / 1.6
   * - Setup WNS at SS
     - +33.9 / +17.8 ps
     - +121.6 / +105.5 ps
     - +26.3 / +23.8 ps
   * - Hold WNS at FF
     - +11.5 / +8.4 ps
     - +11.5 / +8.4 ps
     - +8.7 / +6.1 ps
   * - Cell power at TT
     - 22.59 / 22.53 mW
     - 21.72 / 21.65 mW
     - 26.26 / 26.58 mW
   * - Synthesized cells
     - 64,382 / 64,660
     - the same
     - 78,927 / 78,702
   * - Cell area
     - 11,862.4 / 11,649.9 um2
     - the same
     - 14,109.3 / 14,114.2 um2
   * - Wire length
     - 350,872 / 348,463 um
     - the same
     - 434,378 / 439,877 um

Own checks and reports
----------------------

On main's build of these layouts, ``make own-checks`` passed for both
blocks, with the floorplan check at the new bound of half a point
(start utilization 0.5412 and 0.5397 against 0.540). ``make
targets-check-bad`` refused a copy of ``lateen_dfe``'s floorplan at
0.5460 on its start utilization line. ``make equiv-final`` found both
final netlists equivalent to the RTL, ``make metal-eco-bad`` refused every
bad patch on both new layouts (the digest case against the new release
digests), and ``make rev-check-final`` read revision 3. ``make
clock-split``, ``make gating-slack-grades`` (``make gating-slack`` for
``lateen_dfe4``), ``make hold-trace``, ``make path-classes`` and ``make
pictures`` ran on the same layouts. ``make hold-loss`` was not run.

- Insertion and skew at SS: ``dsp_clk`` 386.1 / 68.5 ps and ``conv_clk``
  368.8 / 18.2 ps (``lateen_dfe``); 391.7 / 59.7 ps and 390.2 / 15.7 ps
  (``lateen_dfe4``).
- SRAM clock pins 37.3 to 44.4 ps ahead of the mean register arrival at SS
  (``lateen_dfe``), 36.0 to 43.4 ps (``lateen_dfe4``).
- Hold buffers 966 (placement 8, tree 924, route 34) and 1,389 (9, 1,280,
  100).
- SLVT 1,435 of 72,249 cells (2.0%) and 1,317 of 88,129 (1.5%).
- Every ``dsp`` chain of ``lateen_dfe4`` starts within 16.6 um of its scan
  input (``make scan-ends``).

Bench
-----

With the new tests in their runs, ``signoff --only design,bench`` passed
18 of 18 at both grades and on ``lateen_dfe4``, in 12.3, 13.2 and 15.9 s of
RTL simulation. With the read repair's test in run
``capture_readback_fade`` (the design descriptions and bench of
``dc15503``, unchanged since), the same check passed 18 of 18 again for all
three, in 12.8 s (``lateen_dfe``), 14.5 s (``lateen_dfe_1229``) and 20.0 s
(``lateen_dfe4``). The new tests on the 1.5 RTL (``bda0903``), in builds of
the bench outside sign-off:

.. list-table::
   :header-rows: 1

   * - Test
     - 1.5 RTL, 904.22 / 813.80 ps / four carriers
     - 1.6 RTL
   * - ``fcw_write``
     - fails: one write of 9 / one of 10 / one of 9 matches no landing
     - passes
   * - ``fade_commit``
     - fails: 1 of 60 / 2 of 60 / 4 of 140 standby loads refused
     - passes, none refused
   * - ``tx_underflow``
     - fails: 8 / 6 / 7 of 16 rounds set ``TX_UNDERFLOW`` after the reset
     - passes

Not run here: gate-level simulation, coverage and mutants with the new
tests, which run 046 ran.
