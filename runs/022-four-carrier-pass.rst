Run 022: lateen_dfe4 first pass signed off
==========================================

After run 021 the bench gained four-carrier tests for the mutants that had
survived (each carrier's fade meeting a preset change, a second crossfade
and an ACTIVE_HALF write, the conv output held at zero after a conv reset
alone, a management reset released ahead of the dsp reset, the management
output in capture, carrier 0 tracking with a wide step limit, and the
whole active map read back). The three-carrier runs stayed as they were.
Run 022 is ``signoff run signoff/lateen_dfe4.toml -j 8 --record`` at commit
``b3c7cca`` on the layout of run 021 (final DEF ``945599156921``), 32
minutes::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        63 of 63 items passed, 495 s
   PASS  coverage     3 of 3 items passed, 626 s
   PASS  bench        18 of 18 items passed, 868 s
   PASS  power        5 of 5 items passed, 1265 s
   PASS  ir           2 of 2 items passed, 1511 s
   PASS  drc          3 of 3 items passed, 1669 s
   PASS  gatesim      24 of 24 items passed, 1694 s
   PASS  mutants      2 of 2 items passed, 1909 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lateen_dfe4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures were written to ``runs/signoff.csv`` (commit ``e700ecf``), as
the baseline that later runs of the block are compared with.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Bench, 12 runs at four carriers
     - 15.5 s of simulation, 1 sample per ``conv_clk`` cycle
   * - Coverage, lines / branches
     - 97.6% / 95.0%
   * - Mutants, all / control
     - 28 of 30 / 16 of 20
   * - Cell power on the workload at TT
     - 26.40 mW (clock 5.61, sequential 11.07, combinational 9.72)
   * - Drop VDD / VSS
     - 0.96% / 0.85%

Six mutants survive, each for a reason that no bench run within the
specification can change:

- a saturation constant of carrier 0's decimator, which the CIC output
  never reaches, as at three carriers;
- bit 0 of the HB3 inner sum stuck at 1, which moves the output only on an
  exact rounding boundary that the data never hit;
- carrier 2's coefficient SRAM enable stuck at 1, whose extra idle reads
  return the word already read, which nothing takes;
- carrier 2's filter store slot 0 gate held open, because the next frame's
  output never overwrites the slot before it is read (``dsp_clk`` 40% fast
  did not catch it either);
- ``out_tlast`` while ``out_tvalid`` is low, which the stream leaves
  undefined;
- the preset command register loaded on writes and power-map reads, whose
  value no engine command then uses, which the prover could not decide in
  its time.

Hold margins measured again
---------------------------

``make hold-loss BLOCK=lateen_dfe4 HOLD_LOSS_SIGNOFF=...`` on this layout,
against run 022's sign-off timing::

   class          placement: ends  worst  global route: ends  worst     extracted: ends  worst  worst sign-off
   port                        34   27.7                  34    7.7                  34    9.0             2.2
   sram                       264   13.0                 278   12.2                 309    3.1            11.4
   crossing                   105    9.4                 125    4.2                 114    2.6            14.1
   si_link                  10366    9.9               10546   11.9               10514    2.6            12.2
   data                      1063    6.9                1191    8.3                1044    2.7            16.0

Each repair's worst loss is again a little over its margin: 27.7 ps from
placement against 19.2 ps (``test_si[1]`` into
``u_dfe.u_engine.g_coef[0].u_lane.g_part[0].preadd[11]``), 12.2 ps from
global routes against 11.8 ps (a coefficient SRAM write input) and 9.0 ps
from the router's extraction against 8.8 ps (``test_si[0]``). The port
ends move with the reference register that each session reads, not with
the wire model, so raising the margins once more would chase them. The
margins were left as they are for this pass, and the port ends are the
first item of the block's closure: repair them in a session of one corner,
as sign-off times them.

Not run here: the project's own checks on this layout ran after run 021
(all passed), and no DRC draw beyond the default 68 of 338 windows.
