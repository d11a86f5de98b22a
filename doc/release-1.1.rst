Lateen-DFE release 1.1
======================

Release 1.1 recovers power by clock gating. 193 block clock gates now
clock 9,024 of the 14,419 registers, so the banks that load once per
122.88 MSPS sample or once per frame see a clock edge only when they load.
The function, ports, schedules and latency are those of release 1.0, and the
locked testbench passes unchanged and bit-exact on every run. The RTL is
frozen again at the release commit.

What changed
------------

- RTL: gates behind the existing clock-gate wrapper on the CIC filters,
  mixers, NCOs, tracking loops and filter store of each carrier, the
  engine's sample, lane and coefficient port words, the band scanner, the
  arrival and carrier sum words, each word of both FIFOs on its write side,
  the dsp registers, the rx front and tx back delay lines and the
  management unit's master copy. Each enable is the bank's load condition
  OR its unit's reset, and D keeps its reset term. The specification
  (Clock gating) lists the banks, the test enable in shift and capture, and
  the clock-gating budget.
- Verification: ``make equiv-release`` proves each gated unit, with
  ``test_se`` at 0, equivalent to release 1.0.1's RTL (11 of 11 units), and
  ``make gating-test`` resets a gated CIC decimator between strobes with
  arrivals 8 cycles apart and refuses a copy without the reset term.
- Flow: the small trees behind the gates are built before the main trees,
  so gated and free registers are balanced. The clock check holds skew over
  register and SRAM pins, holds gate pins to the insertion limit, and
  reports the slew over every pin of the tree. ``make gating-slack``
  reports the clock-gating slack.
- Review: findings G1 to G9 of the review of the change stand in the
  design review notes, each closed.

Figures
-------

Run 013 signed off the layout (final DEF ``5cb8f0b4d9e4``) with SIGNOFF
PASS, the final netlist was proved equal to the RTL, and every own check
passed. Release 1.0 against release 1.1:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit or target
     - Release 1.0
     - Release 1.1
   * - Cell power at TT on the workload, SRAMs excluded
     - at most 26.5 mW
     - 33.12 mW
     - 21.49 mW
   * - Clock / sequential / combinational power
     -
     - 6.99 / 17.74 / 8.38 mW
     - 4.37 / 9.03 / 8.10 mW
   * - Synthesized cells
     - at most 71,849
     - 71,849
     - 64,668
   * - Setup slack at SS, every mode
     - ≥ 0
     - +24.8 ps
     - +33.7 ps
   * - Hold slack at FF, every mode
     - ≥ 0
     - +16.4 ps
     - +13.5 ps
   * - Clock-gating slack, setup SS / hold FF
     - ≥ 0
     -
     - +142.2 / +82.6 ps
   * - Insertion ``dsp_clk`` / ``conv_clk`` at SS
     - ≤ 420 ps
     - 317.1 / 334.1 ps
     - 369.3 / 359.5 ps
   * - Skew ``dsp_clk`` / ``conv_clk`` at SS
     - ≤ 80 ps
     - 54.1 / 10.5 ps
     - 65.6 / 17.1 ps
   * - Static IR drop VDD / VSS
     - ≤ 3%
     - 0.89% / 0.84%
     - 0.93% / 0.87%
   * - Die
     - ≤ 29,000 um2
     - 28,999.6 um2
     - 27,586.7 um2
   * - Coverage, lines / branches
     - ≥ 90%
     - 97.4% / 95.0%
     - 97.6% / 95.2%
   * - Mutants, all / control
     - 26 of 30 / 14 of 20
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

Release 1.1 is commit ``af8f297``. The release run, run 014, rebuilt it
from a clean checkout to the same netlist and layout, confirmed every
digest, and gave SIGNOFF PASS with the release bars (30 checks passed;
``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to judge),
with the final netlist proved equal to the RTL and the own checks passing.
To build it, check out ``af8f297`` and run ``make signoff``.

Listed misses
-------------

No test of the locked bench fails, and nothing stands in the pending
lists. The two surviving mutants are release 1.0's: the unreachable
saturation branch of the decimator and the rx overflow event.

Known limitations
-----------------

- The hold buffers grew from 2,088 to 6,664, because paths between
  differently gated banks see more clock skew at FF. Their cause was not
  traced further, and no lower hold margin was tried.
- The tree is later: the ``dsp_clk`` insertion margin is 50.7 ps and the
  ``conv_clk`` margin 60.5 ps at SS, against 102.9 and 85.9 ps in release
  1.0.
- The half-band tap sum still stands twice, in the rx front and the tx
  back, since folding it was left out of this change.
- The HB3 lines of the tx back (432 flops) and the management packet
  buffer (512 flops) stay ungated, because their load conditions are deep.
- Release 1.0's limitations stand: typical-only SRAM views (power, IR drop
  and SRAM paths are estimates), the one-word rx FIFO margin after a dsp
  reset, the coefficient load latency, the partial derates in the Liberty
  views, and the DRC deck's sample of windows.
