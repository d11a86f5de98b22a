Run 037: the 1.4.1 ECO of lateen_dfe4, signed off and recorded on main
=======================================================================

The same as run 036 for the four-carrier block, at commit ``3b57d31``:
release 1.4's final DEF ``3e10daf89d0d`` rebuilt on main, the patch
``eco/lateen_dfe4.patch`` applied and the ECO's views written, then
``signoff run signoff/lateen_dfe4_eco.toml --record -j 5``. A first start
of this run was killed by the kernel for memory after six minutes, with
four sign-offs and four DRC draws on the machine at once; we started it
again alone with the other sign-offs, and it took 73 minutes::

   PASS  rebuilt      10 of 10 items passed, 1 s
   PASS  frozen       5 of 5 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 950 s
   PASS  slack        63 of 63 items passed, 1851 s
   PASS  rtl          7 of 7 items passed, 2347 s
   PASS  bench        18 of 18 items passed, 2592 s
   PASS  gatesim      24 of 24 items passed, 3681 s
   PASS  drc          3 of 3 items passed, 3924 s
   PASS  mutants      2 of 2 items passed, 4399 s
   SIGNOFF PASS lateen_dfe4-eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check kept base layers, ports, pins, pin order and outline with
0 changes and counted 0 cells added, resized or moved, 1 removed and 38
nets rerouted. As in run 036, its report does not name the removed cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 033)
     - ECO at revision 1 (run 037)
   * - Synthesized cells / registers
     - 78,617 / 17,312
     - 78,792 / 17,314
   * - Placed cells / cell area
     - 88,529 / 14,139.3 um2
     - 88,529 / 14,139.3 um2
   * - Setup WNS at SS, every mode
     - +16.8 ps
     - +16.8 ps
   * - Hold WNS at SS / FF, every mode
     - +35.3 / +9.4 ps
     - +35.3 / +9.4 ps
   * - Cell power on the workload at TT
     - 26.51 mW
     - 26.51 mW (clock 5.55, sequential 11.20, combinational 9.76)
   * - Static drop VDD / VSS
     - 0.96% / 0.85%
     - 0.96% / 0.85%
   * - Wire length
     - 434,303 um
     - 434,556 um
   * - Coverage, lines / branches
     - 97.6% / 95.0%
     - 97.6% / 95.0%
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
   * - DRC on 68 of 338 windows, LVS
     - 0, pass
     - 0, pass

The ECO's own endpoints, from the run's timing tables:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS, ``func``
     - Hold at FF, ``func`` / ``shift``
   * - ``request_error_pulse`` (``spare_g47_flop0/D``)
     - +1,532.5 ps
     - +69.3 / +71.5 ps
   * - ``status_bits[3]`` (``spare_g47_flop1/D``)
     - +3,502.9 ps
     - +29.4 / +29.4 ps
   * - read word bit 3 (``buffer[483]/D``, ``req_data[3]/D``)
     - +1,313.2, +1,374.2 ps
     - +36.7, +61.9 ps in both modes
   * - revision bit (``buffer[488]/D``)
     - +1,268.9 ps
     - +50.3 / +50.3 ps
   * - links into and out of the spare flops (``SI``)
     - over 3.6 ns
     - +27.4 to +49.0 ps in both modes
