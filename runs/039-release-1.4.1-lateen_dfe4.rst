Run 039: release 1.4.1 of lateen_dfe4, rebuilt from a clean checkout
====================================================================

The same as run 038, for the four-carrier block, in the same clone and at
the same time. ``make signoff BLOCK=lateen_dfe4`` built release 1.4's
layout in 31 minutes, and the stage found it to be the released one::

   metal eco: build/lateen_dfe4/flow/5_final.def is the final DEF of release/lateen_dfe4/views/lateen_dfe4.sha256 (3e10daf89d0d)
   metal eco: 61 edits, 16 spares taken
   metal eco: 8 chains traced from test_so to test_si, 0 slots taken by spares (),
     2 flops inserted (spare_g47_flop1 after u_dfe.u_mgmt.req_data\[18\]$_DFFE_PP_ in chain 7,
     spare_g47_flop0 after u_dfe.u_mgmt.out_tdata\[0\]$_SDFFE_PP0P_ in chain 7)
   metal eco: rerouted with no router violations

Every view of the ECO and of release 1.4 came out with its committed
digest, and every own check passed on both layouts, among them ``make
eco-cec`` (equivalent), the clock check, the scan shift through all 8
chains of the ECO netlist, the link hold and ``make equiv-final`` of
release 1.4's netlist (EQUIVALENT, exit 0). Both sign-offs stopped at the
start on ``--record`` with ``--release``, as in run 038. The ECO's figures
were recorded on main (run 037), and the two configurations ran again
from the clone at ``04f5b6e``.

The whole sign-off of the block configuration on release 1.4's layout did
not finish at 1.4.1. Its first start was stopped to free memory for the
record run, which the kernel had ended, and its second start was stopped
for the same reason to let the ``lateen_dfe`` ECO release run again. Its
layout, views and digests are those of release 1.4, which run 033 signed
off with the release bars. Only its lock and view comparison were run at
1.4.1 (``signoff run signoff/lateen_dfe4.toml --only lock,rebuilt``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      10 of 10 items passed, 1 s

ECO configuration, revision 1, 75 minutes::

   PASS  lock         1 of 1 items passed, 2 s
   PASS  rebuilt      10 of 10 items passed, 2 s
   PASS  frozen       5 of 5 items passed, 467 s
   PASS  slack        63 of 63 items passed, 1306 s
   PASS  equiv        6 of 6 items passed, 1578 s
   PASS  bench        18 of 18 items passed, 1731 s
   PASS  drc          3 of 3 items passed, 4102 s
   PASS  gatesim      24 of 24 items passed, 4114 s
   PASS  rtl          7 of 7 items passed, 4170 s
   PASS  mutants      2 of 2 items passed, 4489 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS lateen_dfe4-eco: 31 passed; not applicable: antenna, levels, faults

Own checks on the ECO layout
----------------------------

From the run's log::

   func     SS  conv_clk    2991     360.5     381.5    21.0 ok
   func     SS  dsp_clk    13120     329.6     396.1    66.5 ok
   func     SS  mgmt_clk    1194     278.4     295.9    17.6
   hold endpoint: shift spare_g47_flop0/SI FF 35.88 ps
   hold endpoint: shift spare_g47_flop1/SI FF 30.93 ps
   hold endpoint: shift u_dfe.u_mgmt.buffer[506]$_DFFE_PP_/SI FF 28.53 ps
   hold endpoint: shift u_dfe.u_mgmt.req_data[24]$_DFFE_PP_/SI FF 50.63 ps
   SCAN SHIFT PASS, 8 chains, 300 bits each
   ECO CEC PASS

DRC windows
-----------

Eleven windows of 10 um hold a rerouted net, more than on
``lateen_dfe`` because the patch adds a load to the management reset
buffer ``net2786`` (41 loads), which was routed again in full
(``release/lateen_dfe4/eco/reports/drc_windows.txt``). The default draw
checks three of them. Draws with seeds 41, 42, 44 and 50 on the same ECO
layout built on main (``signoff run signoff/lateen_dfe4_eco.toml --only
drc --seed N -j 2``, 1,712 to 2,083 s) checked seven more, and seed 57 (1,622 s) the last, ``c18r09``, which
holds only the net of the revision bit. Every draw found no violation. Seeds 43, 45 to 49 and 51 to 56
added no window and were stopped about two minutes in; they are not
counted.
