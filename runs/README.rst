Runs
====

Each row is one run of the flow or of the sign-off command. Setup slack is
the worst at SS, hold the worst at SS and FF, over every mode, in ps.
Overflow is that of global routing, DRC the count of markers that sign-off
judges. Area is the cell area inside the core. A record of each run that
decided something stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - 001
     - ``ab94471``
     - synthesis at N = 3, 4, 5
     - -226 (N = 3)
     - -35,414
     - not timed
     -
     -
     - 14,692 (N = 3)
   * - 002
     - ``f2056cc``
     - GDS, whole sign-off
     - +24.6
     - 0
     - +9.5
     - 0
     - 0
     - 11,913
   * - 003
     - ``98fdbc1``
     - GDS, whole sign-off
     - +18.6
     - 0
     - +5.7
     - 0
     - 0
     - 11,999
   * - 004
     - ``8f805cc``
     - clean rebuild, GDS, whole sign-off
     - +18.6
     - 0
     - +5.7
     - 0
     - 0
     - 11,999
   * - 005
     - ``0ecf72f``
     - GDS, whole sign-off
     - +24.8
     - 0
     - +16.4
     - 0
     - 0
     - 12,055
   * - 006
     - ``b4f40af``
     - release, clean rebuild, GDS, whole sign-off
     - +24.8
     - 0
     - +16.4
     - 0
     - 0
     - 12,055
   * - 007
     - ``30b7737``
     - DRC alone, two more window draws
     -
     -
     -
     -
     - 0
     -
   * - 008
     - ``77d019d``
     - release 1.0.1, clean rebuild, GDS, whole sign-off
     - +24.8
     - 0
     - +16.4
     - 0
     - 0
     - 12,055
   * - 009
     - ``52d6da8``
     - breakdown of release 1.0, no layout
     -
     -
     -
     -
     -
     -
   * - 010
     - ``a923e12``
     - trial netlist with 814 gates, clock tree
     -
     -
     -
     -
     -
     -
   * - 011
     - ``ddeb699``
     - gated layout, GDS, whole sign-off (rtl failed)
     - +31.0
     - 0
     - +6.9
     - 0
     - 0
     - 11,897
   * - 012
     - ``00c9ab3``
     - gated layout, whole sign-off stopped after crossings failed
     -
     -
     -
     - 0
     -
     - 11,920
   * - 013
     - ``7c59cb8``
     - gated layout, GDS, whole sign-off (SIGNOFF PASS)
     - +33.7
     - 0
     - +13.5
     - 0
     - 0
     - 11,920
   * - 014
     - ``af8f297``
     - release 1.1, clean rebuild, GDS, whole sign-off
     - +33.7
     - 0
     - +13.5
     - 0
     - 0
     - 11,920
   * - 015
     - ``a0252ba``
     - hold trace of the release 1.0 and 1.1 layouts
     -
     -
     - +13.5 (1.1)
     -
     -
     - 11,920 (1.1)
   * - 016
     - ``bec6b75``
     - reordered chains and new margins, tree stage to GDS, four trials
     - +30.7 (router)
     - 0
     - +11.9 (router)
     - 0
     -
     -
   * - 017
     - ``5af4bba``
     - reordered layout, GDS, whole sign-off (SIGNOFF PASS), two more DRC draws
     - +35.6
     - 0
     - +13.1
     - 0
     - 0
     - 11,458
   * - 018
     - ``4e4f1e3``
     - release 1.2, clean rebuild, GDS, whole sign-off
     - +35.6
     - 0
     - +13.1
     - 0
     - 0
     - 11,458
   * - 019
     - ``e00c5fd``
     - ``lateen_dfe4`` synthesis, count and outline
     - -126.2 (synthesis)
     - -19,069
     - not timed
     -
     -
     -
   * - 020
     - ``e00c5fd``
     - ``lateen_dfe4`` first layout, GDS, sign-off without the bench checks
     - +15.4
     - 0
     - +1.9
     - 0
     - 0
     - 13,979
   * - 021
     - ``5ffcf94``
     - ``lateen_dfe4`` with its own setup, GDS, whole sign-off
     - +22.5
     - 0
     - +2.2
     - 0
     - 0
     - 13,901
   * - 022
     - ``b3c7cca``
     - ``lateen_dfe4`` layout of run 021, whole sign-off (SIGNOFF PASS), figures recorded
     - +22.5
     - 0
     - +2.2
     - 0
     - 0
     - 13,901
   * - 023
     - ``b3c7cca``
     - ``lateen_dfe`` clean rebuild, GDS, whole sign-off with the release bars
     - +35.6
     - 0
     - +13.1
     - 0
     - 0
     - 11,458
   * - 024
     - ``d913310``
     - both blocks rebuilt byte for byte with per-block flow files; hold loss read with the constraints on each model
     - not timed
     -
     -
     -
     -
     -
   * - 025
     - ``101109b``
     - ``lateen_dfe4`` with SRAM feed buffers, three trials, GDS, sign-off timing only
     - +28.2
     - 0
     - +5.6
     - 0
     - not run
     - not recorded
   * - 026
     - ``50b1a92``
     - ``lateen_dfe`` laid out again, GDS, whole sign-off, figures recorded
     - +36.6
     - 0
     - +7.2
     - 0
     - 0
     - 11,414
   * - 027
     - ``101109b``
     - ``lateen_dfe4`` closed, GDS, whole sign-off (SIGNOFF PASS), figures recorded
     - +25.3
     - 0
     - +2.3
     - 0
     - 0
     - 13,896
   * - 028
     - ``0e909b5``
     - ``lateen_dfe`` release 1.3, clean rebuild, GDS, whole sign-off with the release bars
     - +36.5
     - 0
     - +7.3
     - 0
     - 0
     - 11,430
   * - 029
     - ``0e909b5``
     - ``lateen_dfe4`` release 1.3, clean rebuild, GDS, whole sign-off with the release bars
     - +23.7
     - 0
     - +6.4
     - 0
     - 0
     - 13,853
   * - 030
     - ``8faf883``
     - ``lateen_dfe`` release 1.4 layout, whole sign-off on main, recorded
     - +28.4
     - 0
     - +11.1
     - 0
     - 0
     - 11,548
   * - 031
     - ``8faf883``
     - ``lateen_dfe4`` release 1.4 layout, whole sign-off on main, recorded
     - +16.8
     - 0
     - +9.4
     - 0
     - 0
     - 14,139
   * - 032
     - ``5a7b5d8``
     - ``lateen_dfe`` release 1.4, clean rebuild, GDS, whole sign-off with the release bars
     - +28.4
     - 0
     - +11.1
     - 0
     - 0
     - 11,548
   * - 033
     - ``5a7b5d8``
     - ``lateen_dfe4`` release 1.4, clean rebuild, GDS, whole sign-off with the release bars
     - +16.8
     - 0
     - +9.4
     - 0
     - 0
     - 14,139
   * - 034
     - ``476d42d``
     - ``lateen_dfe`` trial metal-only ECO, whole sign-off of its configuration
     - +28.4
     - 0
     - +11.1
     - 0
     - 0
     - 11,548
   * - 035
     - ``476d42d``
     - ``lateen_dfe4`` trial metal-only ECO, whole sign-off of its configuration
     - +16.8
     - 0
     - +9.4
     - 0
     - 0
     - 14,139
   * - 036
     - ``3b57d31``
     - ``lateen_dfe`` 1.4.1 ECO at revision 1, whole sign-off on main, recorded
     - +28.4
     - 0
     - +11.1
     - 0
     - 0
     - 11,548
   * - 037
     - ``3b57d31``
     - ``lateen_dfe4`` 1.4.1 ECO at revision 1, whole sign-off on main, recorded
     - +16.8
     - 0
     - +9.4
     - 0
     - 0
     - 14,139

   * - 038
     - ``04f5b6e``
     - ``lateen_dfe`` release 1.4.1, clean rebuild of both layouts, ECO and block configurations with the release bars
     - +28.4
     - 0
     - +11.1
     - 0
     - 0
     - 11,548
   * - 039
     - ``04f5b6e``
     - ``lateen_dfe4`` release 1.4.1, clean rebuild of both layouts, ECO configuration with the release bars
     - +16.8
     - 0
     - +9.4
     - 0
     - 0
     - 14,139

   * - 040
     - ``cef8f21``
     - release 1.5's first full pass: ``lateen_dfe`` at 813.80 ps, both grades' whole sign-off (``rebuilt`` and ``record`` not yet possible, ``crossings`` of the 1,228.80 MHz grade); ``lateen_dfe4`` stopped after 20 checks
     - +19.0 (813.80 ps), +106.7 (904.22 ps)
     - 0
     - +11.2
     - 0
     - 0
     - 11,770
   * - 041
     - ``fd581eb``
     - ``lateen_dfe`` 1.5 with the 1.4 pin map, both grades' whole sign-off on main, recorded
     - +33.9 (813.80 ps), +121.6 (904.22 ps)
     - 0
     - +11.5
     - 0
     - 0
     - 11,862
   * - 042
     - ``fd581eb``
     - ``lateen_dfe4`` 1.5, whole sign-off on main, recorded
     - +26.3
     - 0
     - +8.7
     - 0
     - 0
     - 14,109
   * - 043
     - ``51a4f47``
     - ``lateen_dfe`` release 1.5, clean rebuild, both grades with the release bars
     - +33.9 (813.80 ps), +121.6 (904.22 ps)
     - 0
     - +11.5
     - 0
     - 0
     - 11,862
   * - 044
     - ``51a4f47``
     - ``lateen_dfe4`` release 1.5, clean rebuild, with the release bars
     - +26.3
     - 0
     - +8.7
     - 0
     - 0
     - 14,109

Records:

- ``001-carrier-count.rst``: cell counts at three carrier counts, and the
  choice of three.
- ``002-first-signoff.rst``: the first layout and whole sign-off, and the
  six checks that failed.
- ``003-signoff.rst``: the layout after those fixes and its whole sign-off.
- ``004-clean-rebuild.rst``: ``make signoff`` from a clean checkout, which
  rebuilt the same layout and passed.
- ``005-closing.rst``: the coefficient sites released, the clock trunks
  rebuilt, the worst paths, and the whole sign-off of that layout.
- ``006-release.rst``: release 1.0, rebuilt from a clean checkout and
  signed off with the release bars.
- ``007-drc-draws.rst``: the DRC check on two more draws of windows.
- ``008-release-1.0.1.rst``: release 1.0.1, rebuilt from a clean checkout,
  its digests confirmed and signed off with the release bars.
- ``009-gating-breakdown.rst``: registers, enable banks and their load
  rates on the workload per unit, their share of the clock power, and the
  saving expected from one clock gate per bank.
- ``010-gated-tree-trial.rst``: how the tree builder treats clock gates,
  and the two-call tree that balances gated registers.
- ``011-first-gated-signoff.rst``: the first gated layout, its power and
  clock figures, and the RTL reader's failure on arrays written on several
  clocks.
- ``013-gated-signoff.rst``: runs 012 and 013, the gated layout signed off,
  with release 1.0 against release 1.1.
- ``014-release-1.1.rst``: release 1.1, rebuilt from a clean checkout and
  signed off with the release bars.
- ``015-hold-trace.rst``: the hold buffers of releases 1.0 and 1.1 by
  final load, by the modes that need them, by clock branch and by stage.
- ``016-scan-order-trials.rst``: the chains ordered again on the built
  tree and the hold margins set by wire model, judged at the tree stage.
- ``017-reordered-signoff.rst``: the reordered layout signed off, the
  margins measured again, the two timers compared, three DRC draws, and
  release 1.1 against release 1.2.
- ``018-release-1.2.rst``: release 1.2, rebuilt from a clean checkout,
  its digests confirmed and signed off with the release bars.
- ``019-four-carrier-count.rst``: the four-carrier netlist counted by
  class against release 1.2, and its outline.
- ``020-four-carrier-first-pass.rst``: the first layout of ``lateen_dfe4``,
  its sign-off without the bench checks and its hold margin loss.
- ``021-four-carrier-signoff.rst``: the layout with the block's own setup
  and its whole sign-off.
- ``022-four-carrier-pass.rst``: the same layout signed off with the
  four-carrier bench's added tests, and the mutants that survive.
- ``023-three-carrier-rebuild.rst``: ``lateen_dfe`` rebuilt from a clean
  checkout after the shared scripts changed, to the released netlist and
  layout, and signed off with the release bars.
- ``024-flow-files-and-port-reference.rst``: each block's own flow files,
  rebuilt byte for byte, and the port delays' reference register read
  before the wire model, with the hold losses read again and the margins.
- ``025-four-carrier-clock-tree.rst``: the ``dsp_clk`` tree of
  ``lateen_dfe4`` split by segment against release 1.2, where its extra
  39 ps come from, and three trials on the SRAM feeds.
- ``026-three-carrier-1.3-signoff.rst``: ``lateen_dfe`` laid out again on
  the new margins and signed off, with its hold loss measured again.
- ``027-four-carrier-closure.rst``: ``lateen_dfe4`` closed and signed off,
  with its hold loss, clock split and DRC draws.
- ``028-release-1.3-lateen_dfe.rst``: release 1.3 of ``lateen_dfe``,
  rebuilt from a clean checkout, its digests confirmed and signed off with
  the release bars, with its hold loss and DRC draws.
- ``029-release-1.3-lateen_dfe4.rst``: release 1.3 of ``lateen_dfe4``, the
  same for the four-carrier block.
- ``030-1.4-lateen_dfe-layout.rst``: ``lateen_dfe`` laid out with the metal
  revision, the spares, the new chain ends and margins, signed off and
  recorded, with its hold loss and scan inputs beside release 1.3.
- ``031-1.4-lateen_dfe4-layout.rst``: the same for ``lateen_dfe4``.
- ``032-release-1.4-lateen_dfe.rst``: release 1.4 of ``lateen_dfe``,
  rebuilt from a clean checkout, its digests confirmed and signed off with
  the release bars, with its DRC draws.
- ``033-release-1.4-lateen_dfe4.rst``: release 1.4 of ``lateen_dfe4``, the
  same for the four-carrier block.
- ``034-trial-eco-lateen_dfe.rst``: the trial metal-only ECO on
  ``lateen_dfe``'s 1.4 layout (revision 0 to 1, a register and a gate
  rebuilt from spares) and its whole sign-off.
- ``035-trial-eco-lateen_dfe4.rst``: the same on ``lateen_dfe4``.
- ``036-1.4.1-lateen_dfe-eco-record.rst``: the 1.4.1 ECO of
  ``lateen_dfe`` at revision 1, signed off on main and recorded, with the
  ECO's own endpoints.
- ``037-1.4.1-lateen_dfe4-eco-record.rst``: the same for ``lateen_dfe4``.
- ``038-release-1.4.1-lateen_dfe.rst``: release 1.4.1 of ``lateen_dfe``,
  rebuilt from a clean checkout (release 1.4's layout, then the ECO on
  it), both configurations signed off with the release bars, and the DRC
  windows of the rerouted nets.
- ``039-release-1.4.1-lateen_dfe4.rst``: the same for ``lateen_dfe4``,
  whose own configuration ran only its lock and view comparison.
- ``040-1.5-first-pass.rst``: the first full pass of release 1.5 at
  813.80 ps, the RTL loop that ended with no stage, both grades signed off
  however dirty, and what it showed (the crossings listing, the pin map).
- ``041-1.5-lateen_dfe-record.rst``: ``lateen_dfe`` with the 1.4 pin map,
  both grades signed off and recorded on main, path classes and own checks.
- ``042-1.5-lateen_dfe4-record.rst``: the same for ``lateen_dfe4``.
- ``043-release-1.5.rst``: release 1.5 of both blocks rebuilt from a
  clean checkout, every digest checked, and all three configurations
  signed off with the release bars (runs 043 and 044).
- ``045-1.6-layouts-and-record.rst``: both blocks laid out from the
  repaired RTL of release 1.6, their figures recorded on main, the own
  checks and layout reports, and the new bench tests on the 1.5 RTL.
- ``046-release-1.6.rst``: release 1.6 of both blocks rebuilt from a clean
  checkout, every digest checked, and all three configurations signed off
  with the release bars.
- ``tree-allowance-1.4.rst``: the setup slack that release 1.4's tree
  stage took from each placed endpoint at SS, by path class at both
  grades, and the allowance for a placed layout at 1,228.80 MHz.
