Run 033: release 1.4 of lateen_dfe4, rebuilt from a clean checkout
==================================================================

The same clone of ``5a7b5d8`` as run 032, with ``make signoff
BLOCK=lateen_dfe4 THREADS=6 SIGNOFF_ARGS="--release -j 6"`` beside it
(65 minutes in all, on cores shared with run 032 and the trial ECO)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 382 s
   PASS  bench        18 of 18 items passed, 1137 s
   PASS  rtl          7 of 7 items passed, 1612 s
   PASS  drc          3 of 3 items passed, 2920 s
   PASS  gatesim      24 of 24 items passed, 2945 s
   PASS  mutants      2 of 2 items passed, 3236 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lateen_dfe4: 30 passed; not applicable: frozen, antenna, levels, faults

The final DEF came out as ``3e10daf89d0d``, the layout of run 031 built on
main, and ``sha256sum -c release/lateen_dfe4/views/lateen_dfe4.sha256``
passed 5 of 5. The final netlist was proved equal to the RTL (EQUIVALENT,
exit 0), and every own check passed::

   func     SS  conv_clk    2991     360.5     381.5    21.0 ok
   func     SS  dsp_clk    13120     329.6     396.1    66.5 ok
   PASS  SLVT share               1461 of 88529 cells (1.7%, limit 28%), LVT 25854, RVT 61214
   hold buffers: 1387 of 188820 cells, limit 2088 (BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R)
   PASS  start utilization        0.540 against 0.54, core 247.32 x 123.66 um
   SCAN SHIFT PASS, 8 chains, 300 bits each
   SPARE CHECK PASS
   metal revision 0 (0x00) in build/lateen_dfe4/flow/5_final.v

``dsp_clk`` reads 396.1 ps of insertion at SS, 8.1 ps more than release
1.3 and over the 390 ps aim of that release, under the 420 ps limit, with
66.5 ps of skew (aim 70 ps). The SRAM clock pins lead the registers by
40.3 to 47.1 ps (``make clock-split`` on main). The release reports were
written on main from this run's sign-off folder, and name ``74f4c04``, the
commit they were written at. A first writing had named a commit that was
then amended, and was replaced.

DRC
---

Three draws of windows each found no violation: the default draw of this
run, and ``--seed 2`` and ``--seed 3`` on the same layout built on main
(1,265 and 1,312 s), each on 68 of the die's 338 windows.

The figures beside release 1.3 stand in run 031 and in the release notes.
