Run 046: release 1.6 of both blocks, rebuilt from a clean checkout
==================================================================

A clean clone of main at ``d51e4a0`` built both layouts and their views
(``make final views`` for each block, five threads each, side by side).
Every digest came out as committed: ``sha256sum -c
release/views/lateen_dfe.sha256`` and
``release/lateen_dfe4/views/lateen_dfe4.sha256`` passed for the netlist,
GDS, gzipped GDS, SPEF and final DEF (``bc8f28add0bc`` and
``a4ad814745d5``). The three configurations were then signed off with the
release bars in the clone, side by side (``signoff run signoff/NAME.toml
--release -j 4``), against the figures that run 045 recorded::

   SIGNOFF PASS lateen_dfe_1229: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lateen_dfe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lateen_dfe4: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` passed in each, every figure within 2% of run 045's, and
``rebuilt`` found every committed view equal to the one built. The bench
of this commit holds ``fcw_write``, ``fade_commit`` and ``tx_underflow``;
``readback_fade`` came to main after it and is not in this run.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup WNS at SS
     - Hold WNS at FF
     - Cell power at TT
     - Coverage, lines / branches
     - Mutants, all / control
     - Time
   * - ``lateen_dfe_1229``
     - +17.8 ps
     - +8.4 ps
     - 22.53 mW
     - 97.6% / 95.3%
     - 29 of 30 / 19 of 20
     - 65 min
   * - ``lateen_dfe``
     - +105.5 ps
     - +8.4 ps
     - 21.65 mW
     - 97.6% / 95.2%
     - 29 of 30 / 19 of 20
     - 65 min
   * - ``lateen_dfe4``
     - +23.8 ps
     - +6.1 ps
     - 26.58 mW
     - 97.6% / 95.2%
     - 29 of 30 / 17 of 20
     - 76 min

Gate-level simulation passed every run, the new ones included, on the
synthesized and the final netlist from three random starts and from all
ones (24 of 24 items; 50 minutes for ``lateen_dfe_1229`` and 62 for
``lateen_dfe4``). The surviving mutants are those of release 1.5: on
``lateen_dfe`` the decimator's saturation branch that cannot be reached
and the overflow event, on ``lateen_dfe4`` that branch's constant, carrier
2's coefficient SRAM enable held on, ``out_tlast`` while ``out_tvalid`` is
low and the preset command register (README, Open). The DRC deck ran on 58 of 288 windows of
``lateen_dfe`` and 68 of 338 of ``lateen_dfe4`` with no violation; static
drop 0.96% (VDD) and 0.91% (VSS) at 1,228.80 MHz, 0.96% and 0.85% on
``lateen_dfe4``.

Not run in the clone: the project's own checks, which ran on main's build
of the same layouts (run 045).
