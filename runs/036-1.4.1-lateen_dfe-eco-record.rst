Run 036: the 1.4.1 ECO of lateen_dfe, signed off and recorded on main
======================================================================

Commit ``3b57d31`` holds the ECO sources in ``eco/``, the extended stage and
the ECO's committed views. On main, ``make eco-layout`` rebuilt release
1.4's layout (final DEF ``5ead9536149f``, the release digest) and applied
``eco/lateen_dfe.patch``, and ``make eco-views`` wrote the views that the
ECO configuration compares. The sign-off of the ECO configuration then ran
with ``--record``, so that the release run can compare its figures with
this one (``signoff run signoff/lateen_dfe_eco.toml --record -j 4``, 76
minutes on cores shared with three other runs)::

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 477 s
   PASS  slack        63 of 63 items passed, 1588 s
   PASS  equiv        6 of 6 items passed, 1923 s
   PASS  bench        18 of 18 items passed, 3312 s
   PASS  rtl          7 of 7 items passed, 3855 s
   PASS  gatesim      24 of 24 items passed, 4090 s
   PASS  drc          3 of 3 items passed, 4217 s
   PASS  mutants      2 of 2 items passed, 4540 s
   SIGNOFF PASS lateen_dfe-eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check kept base layers, ports, pins, pin order and outline with
0 changes, and counted 0 cells added, resized or moved, 1 removed and 39
nets rerouted. Its report does not name the removed cell. The check's own
cell lists of the start and the final layout hold the same 157,732
instances, so we could not tell which cell it counts, and we do not guess.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 032)
     - ECO at revision 1 (run 036)
   * - Synthesized cells / registers
     - 63,191 / 14,419
     - 63,234 / 14,421
   * - Placed cells / cell area
     - 71,390 / 11,548.5 um2
     - 71,390 / 11,548.5 um2
   * - Setup WNS at SS, every mode
     - +28.4 ps
     - +28.4 ps
   * - Hold WNS at SS / FF, every mode
     - +34.3 / +11.1 ps
     - +34.3 / +11.1 ps
   * - Cell power on the workload at TT
     - 21.26 mW
     - 21.27 mW (clock 4.41, sequential 9.09, combinational 7.77)
   * - Static drop VDD / VSS
     - 0.93% / 0.87%
     - 0.93% / 0.87%
   * - Wire length, vias
     - 341,698 um, 667,548
     - 341,923 um, 667,673
   * - Coverage, lines / branches
     - 97.6% / 95.2%
     - 97.6% / 95.2%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - DRC on 58 of 288 windows, LVS
     - 0, pass
     - 0, pass

The worst paths are those of release 1.4, none of them in the management
unit. The ECO's own endpoints, from the run's timing tables:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, ``func``
     - Hold at FF, ``func`` / ``shift``
   * - ``request_error_pulse`` (``spare_g43_flop0/D``)
     - +1,547.8 ps
     - +63.9 / +67.9 ps
   * - ``status_bits[3]`` (``spare_g42_flop0/D``)
     - +3,477.9 ps
     - +40.6 / +40.6 ps
   * - read word bit 3 (``buffer[483]/D``)
     - +1,304.6 ps
     - +46.7 / +61.7 ps
   * - revision bit (``buffer[488]/D``)
     - +1,274.3 ps
     - +48.4 / +51.6 ps
   * - links into and out of the spare flops (``SI``)
     - over 3.7 ns
     - +31.4 to +40.5 ps in both modes
