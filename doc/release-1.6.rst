Lateen-DFE release 1.6
======================

Release 1.6 is commit ``d51e4a0``. It mends three functional faults of
release 1.5 and one of the same kind that the design review found, and
lays both blocks out again on the repaired RTL. The ports, the modes, the
grades, the outlines, the pin maps and every target stay. ``ID[15:8]``
reads 3, the release 1.6 base layers (interface notes, Registers).

What changed
------------

- ``NCO_FCW``: the clear of the tracking correction is decoded from the
  write and takes effect at the edge that loads the new word, so the first
  arrival stepped with the new word is stepped with a correction of zero
  (specification, Carrier path).
- ``COEF_LOAD`` after a fade: the answer to a ``CROSSFADE`` says whether
  its own fade has already ended, and the management unit then leaves no
  fade pending. An end event that reaches the management unit while an
  answer is between arrival and commit waits one or two ``mgmt_clk``
  cycles, so the commit comes first. A load of the preset is accepted once
  the flipped bit is in the master copy, wherever the end meets the answer.
- ``TX_UNDERFLOW``: the tx back takes the FIFO restart apart from the conv
  reset. A restart clears HB3, HB4 and the read cadence, and the underflow
  toggle keeps its state, so a dsp reset alone sets no ``TX_UNDERFLOW``.
- Read answers: the dsp side takes a ``READ``'s word as the answer leaves,
  so the read-back of ``ACTIVE_HALF`` after a management reset holds every
  fade end that reached the master copy ahead of it.
- The bench gains ``fcw_write``, ``fade_commit`` and ``tx_underflow``.
  Each fails on the 1.5 RTL and passes on 1.6 at both grades and at four
  carriers. The bench allows twelve runs and all are taken, so each new
  test runs after an existing test in one run (``conv_held_fcw_write``,
  ``adjacent_fade_commit``, ``presets_tx_underflow``). The model takes
  ``NCO_FCW`` writes at given arrivals, and ``make cases-check`` writes
  every case file again from the model and compares it with the committed
  one.
- The floorplan check holds the starting utilization to half a point of
  54% (``make targets-check``), and ``make targets-check-bad`` shows a copy
  of the floorplan at 54.6% refused.
- The interface notes, the specification and the integration notes close
  the gaps that a reading against the design found: trigger widths, the
  tail of a cut response, ignored bits, reset and bad-address outcomes,
  ``STATUS``, ``FADE_STATE`` and ``ACTIVE_MAP`` rules, the fade windows of
  the tracking limit, the scanner's disable and ``dwell`` rules, and the
  reset hand-over bounds.

How it was built
----------------

- ``make final`` built each block from the repaired RTL with the flow of
  release 1.5 (2 minutes each on 6 threads), and ``make views`` and ``make
  release-views`` wrote its views. No ECO was needed.
- Run 045 recorded the figures on main, ran the own checks and the other
  layout reports, and run 046 rebuilt both layouts in a clean clone of
  ``d51e4a0`` and signed off all three configurations with the release
  bars.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lateen_dfe`` 1.6
     - ``lateen_dfe`` 1.5
     - ``lateen_dfe4`` 1.6
     - ``lateen_dfe4`` 1.5
   * - Setup WNS at SS (813.80 / 904.22 ps)
     - +17.8 / +105.5 ps
     - +33.9 / +121.6 ps
     - +23.8 ps
     - +26.3 ps
   * - Hold WNS at FF
     - +8.4 ps
     - +11.5 ps
     - +6.1 ps (shift)
     - +8.7 ps (shift)
   * - Cell power at TT (1,228.80 / 1,105.92 MHz)
     - 22.53 / 21.65 mW
     - 22.59 / 21.72 mW
     - 26.58 mW
     - 26.26 mW
   * - Synthesized cells
     - 64,660
     - 64,382
     - 78,702
     - 78,927
   * - Cell area, starting utilization
     - 11,649.9 um2, 54.1%
     - 11,862.4 um2, 54.0%
     - 14,114.2 um2, 54.0%
     - 14,109.3 um2, 54.0%
   * - Hold buffers
     - 966
     - 1,086
     - 1,389
     - 1,271
   * - Insertion ``dsp_clk`` / ``conv_clk`` at SS
     - 386.1 / 368.8 ps
     - 373.3 / 380.0 ps
     - 391.7 / 390.2 ps
     - 387.7 / 379.1 ps
   * - SRAM clock lead at SS
     - 37.3 to 44.4 ps
     - 38.1 to 43.1 ps
     - 36.0 to 43.4 ps
     - 29.3 to 46.5 ps
   * - Clock-gating setup at SS (1,228.80 MHz)
     - +110.5 ps
     - +121.6 ps
     - +142.5 ps (1,105.92 MHz)
     - +157.8 ps
   * - Wire length
     - 348,463 um
     - 350,872 um
     - 439,877 um
     - 434,378 um

The worst setup path of ``lateen_dfe`` is the tracking product of carrier
0 at both grades, and the new decode of the ``NCO_FCW`` write is the worst
clock-gate enable at +110.5 ps. The figures are those of runs 045 and
046, on the same layouts.

What is open
------------

The open items stand in the README (Open). Those that this release adds:

- The new tests share runs with existing tests, since the bench allows
  twelve runs.
- The read repair's bench test, ``readback_fade``, stands on main after
  the release commit, in run ``capture_readback_fade``.
