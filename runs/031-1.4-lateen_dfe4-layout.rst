Run 031: lateen_dfe4 laid out with the metal revision, the spares and the new chain ends
=====================================================================================

The four-carrier layout takes the same changes as run 030. This run is its
first whole sign-off, on main at ``8faf883`` with the figures recorded
(``signoff run signoff/lateen_dfe4.toml --record -j 5``, beside run 030)::

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  structure    6 of 6 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 558 s
   PASS  slack        63 of 63 items passed, 1380 s
   PASS  power        5 of 5 items passed, 2248 s
   SIGNOFF PASS lateen_dfe4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The first build with the revision lost two TIELO cells at placement, and
the placement repair joined bits 1 to 3 and 7 onto the nets of bits 0 and 4
(``make rev-check-final`` refused both). The dont_touch flags and the pair
placement of run 030 mended it, and the pairs now stand at most 0.32 um
apart.

Scan inputs and hold loss
-------------------------

The worst hold of release 1.3 was ``test_si[1]`` at +6.4 ps, whose first
flop stood 129 um from the pin. Each ``dsp`` chain now starts 17 to 24 um
from its scan input and ends 12 to 15 um from its scan output (``make
scan-ends``). Hold at FF in ``shift`` from each scan input, by sign-off:

.. list-table::
   :header-rows: 1

   * - Input
     - 1.3 (run 029): first flop, hold
     - This run: first flop, hold
   * - ``test_si[0]``
     - 41.3 um, +16.8 ps
     - 24.3 um, +24.7 ps
   * - ``test_si[1]``
     - 129.3 um, +6.4 ps
     - 16.9 um, +24.0 ps
   * - ``test_si[2]``
     - 198.6 um, +25.5 ps
     - 18.2 um, +23.6 ps
   * - ``test_si[3]``
     - 213.0 um, +31.8 ps
     - 17.2 um, +24.3 ps
   * - ``test_si[4]``
     - 257.0 um, +45.9 ps
     - 18.0 um, +24.1 ps
   * - ``test_si[5]`` (``conv``)
     - 333.8 um, +53.1 ps
     - 264.0 um, +40.0 ps
   * - ``test_si[6]`` (``conv``)
     - 344.7 um, +52.3 ps
     - 308.9 um, +47.0 ps
   * - ``test_si[7]`` (``mgmt``)
     - 345.1 um, +111.5 ps
     - 195.9 um, +83.4 ps

``make hold-loss BLOCK=lateen_dfe4 HOLD_LOSS_SIGNOFF=build/lateen_dfe4/...``
on this run's folder::

   class          placement: ends  worst  global route: ends  worst     extracted: ends  worst  worst sign-off
   port                        38    3.5                  38   -0.6                  38    1.5            18.9
   sram                       275   13.4                 276    8.3                 303    3.5             9.4
   crossing                   109    4.9                 102    7.1                 111    3.4            14.4
   si_link                  10507   14.4               10686   13.4               10693    3.1            11.7
   data                      1227    7.8                1294    5.9                1202    3.3            12.7

The scan ports now lose 3.5 ps from the placement estimate (21.8 ps on run
022's layout). Every loss stays under its margin: 14.4 against 16.5, 13.4
against 16.0 and 3.5 against 5.0 ps. On the two trial layouts before this
one the placement model had lost 14.7 ps (an SI link) against the 1.3
margin of 13.0 ps and the extracted model 4.0 ps against 3.8 ps, which set
the new margins.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 029 (release 1.3)
     - This run
   * - Setup WNS at SS
     - +23.7 ps
     - +16.8 ps
   * - Worst hold at SS / FF, every mode
     - +34.2 / +6.4 ps
     - +35.3 / +9.4 ps
   * - Synthesized cells
     - 78,494
     - 78,617
   * - Placed cells, cell area
     - 86,065, 13,852.7 um2
     - 88,529, 14,139.3 um2
   * - Spare groups, cells, area
     - none
     - 51, 1,275, 199.3 um2 (1.43% of the other cells)
   * - Largest distance from a cell to a group's centre
     -
     - 17.0 um (24.0 um along the axes)
   * - Hold buffers (placement, tree, route), margin only
     - 1,018 (11, 705, 302), 556
     - 1,387 (5, 1,262, 120), 893
   * - Cell power at TT on the workload
     - 26.39 mW
     - 26.51 mW (+0.45%)
   * - Static IR drop VDD / VSS
     - 0.96% / 0.85%
     - 0.96% / 0.85%
   * - Wire length
     - 430,024 um
     - 434,303 um
   * - Coverage; mutants, all / control
     - 97.6% / 95.0%; 29 of 30 / 17 of 20
     - 97.6% / 95.0%; 29 of 30 / 17 of 20

Setup lost 6.9 ps against release 1.3, on a multiplier path of coefficient
lane 2 (``product_high[0]`` to ``product[34]``), and stays met. With the
raised margins the hold buffers rose by 369 and those that serve only a
margin by 337, and the cell power by 0.12 mW, within the 2% that the plan
allows. The four mutants
that survive are those of release 1.3. The global route ends 16 tracks
over the adjusted capacity on 16 edges, none short of real tracks (2 on 2
edges in release 1.3). Not run here: the own checks, which ran in run 033 on the
same layout.
