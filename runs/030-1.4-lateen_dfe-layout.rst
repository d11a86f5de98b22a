Run 030: lateen_dfe laid out with the metal revision, the spares and the new chain ends
====================================================================================

Release 1.4 changes the three-carrier layout in four ways: the metal
revision's 16 tie cells, spare groups at the end of the tree stage, chains
of the ``dsp`` domain that start and end beside the test pins, and hold
margins set above every loss seen so far. This run is the first whole
sign-off of that layout, on main at ``8faf883`` with the figures recorded
(``signoff run signoff/lateen_dfe.toml --record -j 5``, 45 minutes, beside
run 031)::

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  structure    6 of 6 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 220 s
   PASS  slack        63 of 63 items passed, 1726 s
   PASS  power        5 of 5 items passed, 2370 s
   SIGNOFF PASS lateen_dfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

Sign-off had nothing to say about the spares. ``structure`` found no
constant output, unread input or undriven net, and no register clock pin
without a clock, so no allow entry was needed.

How the layout got here
-----------------------

- The first build with the revision lost seven TIELO cells at placement:
  the repair took each TIELO with the inverter behind it for a TIEHI and
  removed both (RSZ-9912), and ``make rev-check-final`` failed on seven
  bits. The floorplan now marks the 16 cells and their 8 bit nets
  dont_touch. The open cell of each pair then drifted 98 to 101 um from its
  partner, having no net to pull it, so placement sets it beside the joined
  cell before legalizing. The pairs now stand at most 0.59 um apart, and the
  floorplan check refuses a pair more than 3 um apart (seen on a placed DEF
  with one TIEHI moved 50 um).
- Chain ends: the ``dsp`` chains' first flops moved from 45 to 233 um away
  from their scan inputs to 28 to 43 um (table below).
- The first layouts with the spares and the new chains lost 11.5 ps from
  the global-route model (a crossing) against a route margin of 10.0 ps,
  and 4.8 ps from the extracted model against 3.3 ps. The margins were set
  to 16.5, 13.0 and 5.5 ps, above the largest loss of release 1.3's layout
  and of these two.

Hold loss on this layout
------------------------

``make hold-loss HOLD_LOSS_SIGNOFF=build/signoff/lateen_dfe``::

   class          placement: ends  worst  global route: ends  worst     extracted: ends  worst  worst sign-off
   port                        39    5.9                  39    3.9                  41    3.5            14.8
   sram                       254   10.0                 240   11.5                 237    3.1            11.1
   crossing                    79    5.0                  94   11.1                 107    2.7            13.9
   si_link                   8881    8.8                9074    7.9                9011    3.9            12.6
   data                       901    6.3                 976    8.6                 940    2.1            14.7

Every loss stays under its margin (10.0 against 16.5, 11.5 against 13.0,
3.9 against 5.5 ps).

Scan inputs
-----------

Hold at FF in ``shift`` from each scan input, from sign-off's own timing,
and the first flop's distance from its pin (``make scan-ends``):

.. list-table::
   :header-rows: 1

   * - Input
     - 1.3 (run 028): first flop, hold
     - This run: first flop, hold
   * - ``test_si[0]``
     - 45.2 um, +17.8 ps
     - 43.2 um, +14.8 ps
   * - ``test_si[1]``
     - 213.5 um, +32.2 ps
     - 29.1 um, +19.9 ps
   * - ``test_si[2]``
     - 216.6 um, +20.7 ps
     - 28.3 um, +18.5 ps
   * - ``test_si[3]``
     - 197.0 um, +22.0 ps
     - 28.8 um, +19.1 ps
   * - ``test_si[4]``
     - 232.5 um, +41.2 ps
     - 28.0 um, +17.9 ps
   * - ``test_si[5]`` (``conv``)
     - 268.5 um, +37.4 ps
     - 285.1 um, +26.8 ps
   * - ``test_si[6]`` (``conv``)
     - 322.2 um, +58.4 ps
     - 283.8 um, +22.3 ps
   * - ``test_si[7]`` (``mgmt``)
     - 161.1 um, +34.9 ps
     - 168.2 um, +67.9 ps

Four ``dsp`` chains end 4 to 31 um from their ``test_so`` pins. The last
flop of chain 1, picked beside its pin at the stitch, was drawn 77 um away
by the timing-driven placement that follows, so that chain ends far from
its pin. Output hold and setup in ``shift`` are met at every corner in the
sign-off slack check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 028 (release 1.3)
     - This run
   * - Setup WNS at SS
     - +36.5 ps
     - +28.4 ps
   * - Worst hold at SS / FF, every mode
     - +21.3 / +7.3 ps
     - +34.3 / +11.1 ps
   * - Synthesized cells
     - 64,668
     - 63,191
   * - Placed cells, cell area
     - 71,103, 11,430.3 um2
     - 71,390, 11,548.5 um2
   * - Spare groups, cells, area
     - none
     - 46, 1,058, 161.0 um2 (1.41% of the other cells)
   * - Largest distance from a cell to a group's centre
     -
     - 16.1 um (22.8 um along the axes)
   * - Hold buffers (placement, tree, route), margin only
     - 784 (13, 763, 8), 421
     - 1,081 (1, 1,067, 13), 363
   * - Cell power at TT on the workload
     - 21.27 mW
     - 21.26 mW
   * - Static IR drop VDD / VSS
     - 0.93% / 0.87%
     - 0.93% / 0.87%
   * - Wire length
     - 342,336 um
     - 341,698 um
   * - Coverage; mutants, all / control
     - 97.6% / 95.2%; 29 of 30 / 19 of 20
     - 97.6% / 95.2%; 29 of 30 / 19 of 20

Synthesis of the RTL with the revision gave 1,477 cells fewer than release
1.3's netlist, which moves ``synth_cells`` past the record's 2%, so the
figures were recorded again. The hold buffers come from ``make
hold-trace`` on the same layout, and the spare figures from ``make
spare-check``. Not run here: the own checks, which ran in run 032 on the
same layout.
