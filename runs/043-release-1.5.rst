Run 043: release 1.5 of both blocks, rebuilt from a clean checkout
==================================================================

A clean clone of main at ``fd581eb`` built both layouts and their views
(``make final views`` for each block, three threads). Every digest came
out as committed: ``sha256sum -c release/views/lateen_dfe.sha256`` and
``release/lateen_dfe4/views/lateen_dfe4.sha256`` passed for the netlist,
GDS, gzipped GDS, SPEF and final DEF (``262c1566dbb1`` and
``785a1ca23198``). Once runs 041 and 042 had recorded their figures on
main, the clone was pulled and each configuration was signed off with the
release bars: ``lateen_dfe_1229`` and ``lateen_dfe`` at ``f0860c2`` and
``lateen_dfe4`` at ``51a4f47``, which differ only in the run files, all
three side by side (``signoff run signoff/NAME.toml --release -j 5``)::

   SIGNOFF PASS lateen_dfe_1229: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lateen_dfe: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS lateen_dfe4: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure of the three reports equals the one that runs 041 and 042
recorded on main, but for the bench's own simulation time (13.1, 15.4 and
16.4 s against 12.9, 10.7 and 15.1 s, on busier cores), and ``record``
passed 18 of 18 items in each. Run 044 is ``lateen_dfe4``'s part of this
record.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup WNS at SS
     - Hold WNS at FF
     - Cell power at TT
     - Time
   * - ``lateen_dfe_1229``
     - +33.9 ps
     - +11.5 ps
     - 22.59 mW
     - 57 min
   * - ``lateen_dfe``
     - +121.6 ps
     - +11.5 ps
     - 21.72 mW
     - 57 min
   * - ``lateen_dfe4``
     - +26.3 ps
     - +8.7 ps
     - 26.26 mW
     - 66 min

In the clone, ``make own-checks`` passed for both blocks, and ``make pin-map-check`` found ``lateen_dfe``'s LEF
equal to the map. The other own checks of runs 041 and 042 (clock split,
gating slack at both grades, hold trace, ``equiv-final``, metal ECO
refusals) ran on main's build of the same layouts and were not run again
in the clone.
