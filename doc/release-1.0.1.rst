Lateen-DFE release 1.0.1
========================

Release 1.0.1 repackages release 1.0. Its layout is release 1.0's (final
DEF ``9be0d655ef22``), built from the same RTL, constraints and flow, and
nothing in them has changed.

What changed
------------

- The final netlist and the compressed GDS are no longer kept in
  ``release/views/``. They were 14 MB and 15.8 MB of built files, which a
  checkout can rebuild exactly.
- ``make release-views`` now writes ``release/views/lateen_dfe.sha256``,
  the SHA-256 of the GDS as built and compressed, the final netlist, the
  SPEF and the final DEF. The sign-off command compares that file with the
  one that ``make signoff`` rebuilds, so the netlist and the GDS are still
  judged.
- The text views stay as they were: the LEF, the Liberty at SS, FF and TT,
  the flat SDC of each mode and the scan chain description.

Getting the netlist and GDS
---------------------------

Check out the release commit and run ``make signoff`` (or ``make final
views``). The views land in ``build/views``, and
``sha256sum -c release/views/lateen_dfe.sha256`` from the project's root
shows that they are the released ones.

Release run
-----------

Run 008 rebuilt commit ``77d019d`` from a clean checkout with
``make signoff`` and the release bars. The synthesized netlist and every
digested view came out identical to release 1.0's, and the sign-off command
gave SIGNOFF PASS (30 checks passed; ``frozen``, ``antenna``, ``levels`` and
``faults`` had nothing to judge). Every figure of release 1.0 stands, and
the listed misses and known limitations of release 1.0 are unchanged.
