Run 011: first gated layout and whole sign-off
==============================================

The first layout of the gated RTL (commit ``6a2968a``, 193 block clock
gates) went through the flow with the two-call clock tree of run 010, and
``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` ran on it at commit
``ddeb699`` (documents only since ``6a2968a``), after ``make
release-views`` had renewed the text views. The sign-off command failed
one check, and one own check failed.

Lines from the report::

   PASS  slack        63 of 63 items passed, 706 s
   PASS  power        5 of 5 items passed, 1184 s
   PASS  clocks       21 of 21 items passed, 1224 s
   SIGNOFF FAIL lateen_dfe (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, levels, faults, record

The ``rtl`` check could not read the RTL: "these cells are in no Liberty
file and no [[macro]]: $mem_v2". The CIC stages, the filter store entries
and the FIFO words were still unpacked arrays whose elements are now
written on different gated clocks, and the sign-off reader infers such an
array as one memory with write ports on several clocks, which it then
leaves unmapped. The same cell kept the mutant prover from trying any
survivor ("Cannot find the model for subcircuit $mem_v2"). The fix makes
each stage, entry and word a register of its own and the arrays wires from
them (commit ``b4654be``). The bench stayed bit-exact.

The timed controller check failed at SS on one setup miss of controller
A's functional gate at 414 ps into the simulation, before the first
functional edge had settled from the X start. No pulse was wrong (two
pulses of 460.5 and 460.7 ps, one period apart). The check now leaves out
the first ``scan_clk`` period (commit ``8ffa312``).

Figures of the gated layout against release 1.0 (run 008), from the
sign-off report:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Run 011
   * - Synthesized cells
     - 71,849
     - 64,668
   * - Registers / block clock gates
     - 14,419 / 0
     - 14,419 / 193
   * - Cell area, placed
     - 12,054.9 um2
     - 11,897.1 um2
   * - Die
     - 28,999.6 um2
     - 27,586.7 um2
   * - Cell power at TT on the workload
     - 33.12 mW
     - 21.62 mW
   * - Clock / sequential / combinational
     - 6.99 / 17.74 / 8.38 mW
     - 4.47 / 9.01 / 8.13 mW
   * - Setup slack, SS
     - +24.8 ps
     - +31.0 ps
   * - Hold slack, FF (shift)
     - +16.4 ps
     - +6.9 ps
   * - Insertion ``dsp_clk`` / ``conv_clk``, SS (own check)
     - 317.1 / 334.1 ps
     - 380.0 / 361.2 ps
   * - Skew ``dsp_clk`` / ``conv_clk``, SS (own check)
     - 54.1 / 10.5 ps
     - 70.4 / 15.8 ps
   * - IR drop, VDD
     - 0.89%
     - 0.93%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 26 of 30 / 17 of 20

The die is smaller because the floorplan sizes the core from the
netlist's cell area at 54%. The SRAMs' 56.7 mW is unchanged and excluded
above. The mutant figure is under release 1.0's, partly because the
prover could not run (see above). Coverage was 97.6% of lines and 95.2% of
branches.
