Run 013: gated layout signed off
================================

After run 011 the gated stages, entries and words became registers of
their own (commit ``b4654be``), and the layout was rebuilt from that RTL.
Run 012, a whole sign-off on it at commit ``00c9ab3``, was stopped at 12 minutes
once ``crossings`` had failed 3 of 12 items: the FIFO words' new names no
longer matched the qualified crossing entry, and the check listed them as
``u_rx_fifo.g_gated.g_word[*].stored`` and ``u_tx_fifo.g_gated.g_word[*].stored``
in its drafts. The entry now names them so (commit ``7c59cb8``), and a
separate ``--only crossings`` run passed 12 of 12 before run 013 ended.

Run 013 is ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 8"`` at
commit ``7c59cb8`` on the same layout (final DEF ``5cb8f0b4d9e4``), 30
minutes::

   PASS  rtl          7 of 7 items passed, 1222 s
   PASS  crossings    12 of 12 items passed, 273 s
   PASS  power        5 of 5 items passed, 1100 s
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS lateen_dfe: 29 passed; not applicable: frozen, antenna, levels, faults, record

The final netlist was proved equal to the RTL (EQUIVALENT, exit 0), and
every own check passed: the gated decimator unit test, the controllers on
all five zero-delay netlists and with the routed delays at SS and FF, the
four-state reset on the RTL and the synthesized netlist, the scan shift
through all 8 chains, the clock check at every corner, the floorplan
targets and the flattened mode SDCs. ``make equiv-release`` proved all 11
gated units equal to release 1.0.1's RTL with ``test_se`` held at 0, and
refused the bad copy with a dropped frequency-word write.

With the RTL readable, the mutant prover ran again: 29 of 30 and 19 of 20
caught, with 3 set aside by rule (idle RAM pins or reads) and 3 proved
equivalent, against 26 of 30 and 17 of 20 in run 011. The two survivors are
release 1.0's: the unreachable saturation branch of the decimator and the
rx overflow event.

Release 1.0 (run 008) against release 1.1 (run 013):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Run 013
   * - Synthesized cells
     - 71,849
     - 64,668
   * - Registers / block clock gates
     - 14,419 / 0
     - 14,419 / 193
   * - Cell area placed / utilization
     - 12,054.9 um2 / 60.7%
     - 11,920.1 um2 / 63.4%
   * - Die
     - 28,999.6 um2
     - 27,586.7 um2
   * - Cell power at TT on the workload
     - 33.12 mW
     - 21.49 mW
   * - Clock / sequential / combinational / leakage
     - 6.99 / 17.74 / 8.38 / 0.81 mW
     - 4.37 / 9.03 / 8.10 / 0.81 mW
   * - Setup WNS at SS, TNS
     - +24.8 ps, 0
     - +33.7 ps, 0
   * - Worst hold
     - +16.4 ps (FF)
     - +13.5 ps (FF, shift)
   * - Clock-gating slack, setup SS / hold FF
     - none
     - +142.2 / +82.6 ps
   * - Insertion ``dsp_clk`` / ``conv_clk``, SS
     - 317.1 / 334.1 ps
     - 369.3 / 359.5 ps
   * - Skew ``dsp_clk`` / ``conv_clk``, SS
     - 54.1 / 10.5 ps
     - 65.6 / 17.1 ps
   * - Hold buffers (tree stage and routing stage)
     - 1,858 + 230
     - 6,070 + 594
   * - Global route overflow
     - 0
     - 0
   * - IR drop VDD / VSS
     - 0.89% / 0.84%
     - 0.93% / 0.87%
   * - Coverage lines / branches
     - 97.4% / 95.0%
     - 97.6% / 95.2%

Synthesized cells by class, release 1.0 against release 1.1 (both netlists
at three carriers, counted by cell name):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1
     - Change
   * - Flip-flops
     - 14,419
     - 14,419
     - 0
   * - Clock gates (ICG)
     - 6
     - 199
     - +193
   * - AO and OA complex gates
     - 23,482
     - 16,419
     - -7,063
   * - of which AO32 / OAI22
     - 9,437 / 2,545
     - 3,630 / 995
     - -5,807 / -1,550
   * - NAND, NOR, AND, OR
     - 9,050
     - 12,916
     - +3,866
   * - XOR, XNOR and adders
     - 8,265
     - 8,009
     - -256
   * - Inverters and buffers
     - 16,625
     - 12,704
     - -3,921
   * - Total
     - 71,849
     - 64,668
     - -7,181

The hold multiplexers (AO32 and OAI22 in front of D) left with the gates.
Part of the logic was then mapped to plain gates, and the enable nets lost
most of their buffers.

Cell power fell by 35%, against the 20% that the job asked (at most
26.5 mW). The sequential group halved, as run 009 foresaw, and the clock
group lost 2.6 mW in the leaf nets behind the gates. Combinational power
fell by only 0.28 mW, because the hold multiplexers that left were replaced
in part by hold buffers.

The hold buffers more than tripled, from 2,088 to 6,664. We have not
traced where the new hold ends lie. The likely cause is that paths between
two gated banks, and between a gated bank and free registers, now have
launch and capture clocks that come through different gates and small
trees, with up to 39 ps of skew at FF against the flow's 20 ps hold margin.
Setup gained 8.9 ps. The tree is later overall (insertion up by 52 ps on
``dsp_clk``, still 50.7 ps under the limit). Not tried: a lower hold margin,
or useful skew between the gated stages, either of which could win back
part of the buffers.
