# Lateen-DFE

Lateen-DFE is the band-selective filter core of a cellular repeater ASIC, one
instance per band. It takes downlink 16-bit I/Q samples from the converter
at 491.52 MSPS, selects up to three carriers, filters each with its own
64-tap channel filter and returns their sum to the converter at the same
rate. A band scanner measures power across the band, and a management unit
exchanges configuration and status packets over 32-bit AXI4-Stream. The
block is one flat level, `lateen_dfe`, on ASAP7 at a `dsp_clk` of
1,105.92 MHz. At three carriers it holds six SRAMs: two delay lines, three
coefficient SRAMs and the power map. The statement of work's seven SRAMs
are the count at four carriers, which the derivative `lateen_dfe4` builds
beside it (Four-carrier block, below).

![Final layout](doc/layout.png)

The picture shows the six SRAMs by instance name over the signal routes on
M4 to M7. The two functional clock trees are drawn over the floorplan
below. Each trunk runs from its controller in the south-west corner east
along the south strip and then north to the root of its tree, and the
`conv_clk` tree fans out in the east strip. All pictures in `doc/`, with
the global-route congestion map `doc/congestion.png`, are generated from
the final layout by `make pictures`.

| `dsp_clk` | `conv_clk` |
|---|---|
| ![dsp_clk tree](doc/clock_dsp.png) | ![conv_clk tree](doc/clock_conv.png) |

## Status

The current release is 1.2, commit `4e4f1e3`. Its RTL, constraints and
synthesized netlist are those of release 1.1, and the RTL stays frozen at
`af8f297`. The scan chains are ordered again on the built clock tree, and
each hold repair has its own margin, derived from the loss of its wire
model (specification, Scan order and Hold margins). The hold buffers fell
from 6,677 to 1,164. Run 017 gave **SIGNOFF PASS** on its layout (final
DEF `a580b0899af0`, 29 checks passed, 5 not applicable), with the final
netlist proved equal to the RTL and the project's own checks passing. Run
018 rebuilt `4e4f1e3` from a clean checkout to the same netlist and
layout, confirmed every digest and gave **SIGNOFF PASS** with the release
bars (30 passed, 4 not applicable).

To build release 1.2, check out `4e4f1e3` and run `make signoff`. The
netlist, GDS and SPEF then stand in `build/views`, and `sha256sum -c
release/views/lateen_dfe.sha256`, run from the project's root, shows that
they are the released ones. Since `4e4f1e3`, main has added the records
of the release run, one global-route setup for the route stage, the hold
margin measurement and the congestion picture, and the four-carrier block
`lateen_dfe4` through its first full pass. The shared scripts and checks
now read each block's top module and instance prefix from its setup, and
the bench takes the carrier count from a define. Run 023 rebuilt
`lateen_dfe` from a clean checkout of `b3c7cca` to the released netlist
(`2e3cb316`) and layout (final DEF `a580b0899af0`), with all five digests
confirmed, and gave **SIGNOFF PASS** with the release bars (30 passed,
4 not applicable), the final netlist equivalent and the own checks
passing. The previous releases are 1.1 (`af8f297`, clock
gating) and 1.0.1 (`77d019d`).

The figures below come from run 017, at commit `5af4bba`, and run 018 at
`4e4f1e3` gave the same. Release 1.1's
figures stand in `doc/release-1.1.rst`, and the two are set side by side
in `doc/release-1.2.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, output samples per `conv_clk` cycle | 1 | 1 (also at ±500 ppm on `dsp_clk`) | 017 (`5af4bba`), bench |
| Hold buffers in the final netlist | at most 2,088 (release 1.0) | 1,164 (release 1.1: 6,677) | 017 (`5af4bba`), own check |
| Cell power on the workload at TT, SRAMs excluded | at most 26.5 mW, and no more than release 1.1's 21.49 | 21.29 mW (clock 4.38, sequential 9.05, combinational 7.85) | 017 (`5af4bba`) |
| Placed cell area | no more than release 1.1's 11,920.1 um2 | 11,457.8 um2 (71,483 cells) | 017 (`5af4bba`) |
| Setup slack at SS 0.63 V 100 C, OCV 5%, every mode | ≥ 0 | +35.6 ps (func, capture), +758.3 ps (shift) | 017 (`5af4bba`) |
| Hold slack at SS, FF and TT, every mode | ≥ 0 | +13.1 ps (FF, shift), +13.7 ps (FF, func and capture) | 017 (`5af4bba`) |
| Clock-gating slack at the gate enables | ≥ 0 | +142.1 ps setup at SS, +83.0 ps hold at FF | 017 (`5af4bba`), `make gating-slack` |
| Insertion `dsp_clk` / `conv_clk`, SS, gate pins included | ≤ 420 ps, and no later than release 1.1's 369.3 / 359.5 ps | 367.3 / 358.6 ps | 017 (`5af4bba`), own check |
| Skew `dsp_clk` / `conv_clk`, SS, registers and SRAM pins | ≤ 80 ps | 65.0 / 17.2 ps | 017 (`5af4bba`), own check |
| SRAM clock pins ahead of the registers, SS | 30 to 50 ps | 41.3 to 48.4 ps | 017 (`5af4bba`), `make clock-split` |
| Port budgets: converter 814 ps, management 2.0 ns, test 5 ns | met | met in every mode and corner, from the mean clock arrival | 017 (`5af4bba`) |
| SLVT share | ≤ 28% of cells | 1.2% (875 of 71,483) | 017 (`5af4bba`), own check |
| Starting utilization | 54% | 54.0% | 017 (`5af4bba`) |
| Outline | 2:1, die ≤ 29,000 um2 | core 228.42 x 114.21 um, die 232.74 x 118.53 um (27,586.7 um2) | 017 (`5af4bba`) |
| Static IR drop per rail | ≤ 3% | 0.93% (6.49 mV) VDD, 0.87% VSS, at the workload's 78.0 mW | 017 (`5af4bba`) |
| Signal routing layers | M1 to M7 | M2 to M7, M8 and M9 power only | 017 (`5af4bba`) |
| DRC, LVS, router violations | clean | 0 in three draws of 58 windows each, pass, 0 | 017 (`5af4bba`) |
| Final netlist against the RTL, scan held off | equivalent | equivalent | 017 (`5af4bba`), `make equiv-final` |
| Gated units against release 1.0.1's RTL, `test_se` low | equivalent | 11 of 11 units equivalent | `make equiv-release` at `6bb78c4` (RTL of `af8f297`) |
| Coverage, lines / branches | ≥ 90% | 97.6% / 95.2% | 017 (`5af4bba`) |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 017 (`5af4bba`) |
| Clock controllers at gate level | two full pulses, clean return | pass, zero-delay and with the routed delays at SS and FF | 017 (`5af4bba`), own check |
| Scan shift | all 8 chains, on the final and the placed netlist | pass | 017 (`5af4bba`), own check |
| Four-state reset | no unknown control output | pass (RTL and netlist) | 017 (`5af4bba`), own check |
| Size | about 72,000 cells, at most 71,849 in release 1.1 | 64,668 cells synthesized at 3 carriers | 017 (`5af4bba`) |

Each hold figure is the sign-off command's, on its own extraction. The
router's timer on the flow's SPEF reads a few ps lower
(`release/reports/timing.txt`: +11.9 ps in shift and +13.8 ps in func at
FF), and run 017 says where the difference comes from.

The sign-off command reports five checks as not applicable:

- `frozen`: the layout is rebuilt from the netlist every time, so no part
  of it is frozen against a start database.
- `antenna`: the ASAP7 kit has no antenna rules.
- `levels`: the block has no hardened block inside it, only SRAMs.
- `faults`: the configuration lists no planted fault of its own.
- `record`: a run with `--record` writes the figures instead of comparing
  them (run 017). Run 018 compared them, 18 of 18 within tolerance.

`lock` is not applicable in a clone that has no locked limits beside it,
as in CI. It passed in run 017.

The clock controllers' pulses with the routed delays are drawn from the
gate-level simulation of the final netlist (`make controller-timed`), and
the measured widths, periods, gaps and returns stand in its log excerpts:

| Controller | SS | FF |
|---|---|---|
| A, `dsp_clk` | [waveform](doc/controller/controller_a_SS.png) | [waveform](doc/controller/controller_a_FF.png) |
| B, `conv_clk` | [waveform](doc/controller/controller_b_SS.png) | [waveform](doc/controller/controller_b_FF.png) |
| M, `mgmt_clk` | [waveform](doc/controller/controller_m_SS.png) | [waveform](doc/controller/controller_m_FF.png) |
| Log excerpt | [SS](doc/controller/controller_timed_SS.txt) | [FF](doc/controller/controller_timed_FF.txt) |

## Four-carrier block

`lateen_dfe4` is the same frozen RTL at four carriers, built and signed off
as a block of its own beside `lateen_dfe` (specification, Four-carrier
block). Its top module has the ports of `lateen_dfe` and holds one
instance, `u_dfe`, of it with `NUM_CARRIERS` = 4. Seven SRAMs stand in
the three-carrier floorplan on a larger outline: a core of
247.32 x 123.66 um and a die of 251.64 x 127.98 um (32,204.9 um2) at 54%
starting utilization (run 019). That die area is to join the locked limits
as the block's die goal. The block is not released yet. Its first full pass, on final DEF `945599156921`, is runs 020 to 022
at commits `e00c5fd` to `b3c7cca`, and its own checks passed on that
layout. Run 022 gave **SIGNOFF PASS** on it (28 passed, 6 not
applicable) and recorded its figures.

![lateen_dfe4 layout](doc/lateen_dfe4/layout.png)

The pictures of this layout stand in `doc/lateen_dfe4`: the layout, both
clock trees and the global-route congestion map. Each block is chosen by
`BLOCK` on make's command line (`make signoff BLOCK=lateen_dfe4`), and
builds in its own folder under `build/`.

| Figure | `lateen_dfe` release 1.2 (run 017, `5af4bba`) | `lateen_dfe4` (run, commit) |
|---|---|---|
| Synthesized cells / registers | 64,668 / 14,419 | 78,494 / 17,312 (019, `e00c5fd`) |
| Placed cells / cell area | 71,483 / 11,457.8 um2 | 86,809 / 13,901.1 um2 (021, `5ffcf94`) |
| Setup WNS / TNS at SS, every mode | +35.6 ps / 0 | +22.5 ps / 0 (021) |
| Worst hold, `func` and `capture`, SS / FF | +41.6 / +13.7 ps | +42.4 / +11.4 ps (021) |
| Worst hold, `shift`, SS / FF | +35.2 / +13.1 ps | +40.3 / +2.2 ps (021) |
| Clock-gating slack, setup SS / hold FF | +142.1 / +83.0 ps | +124.8 / +71.8 ps (021, `make gating-slack`) |
| Port budgets, every mode and corner | met | met (021) |
| Insertion `dsp_clk` / `conv_clk` at SS, limit 420 ps | 367.3 / 358.6 ps | 406.3 / 382.3 ps (021, own check) |
| Skew `dsp_clk` / `conv_clk` at SS, limit 80 ps | 65.0 / 17.2 ps | 74.3 / 18.6 ps (021, own check) |
| SRAM clock pins ahead of the registers, SS | 41.3 to 48.4 ps | 32.1 to 43.6 ps (021, `make clock-split`) |
| Hold buffers: placement, tree, route | 1,164: 13, 1,150, 1 | 1,744: 11, 1,733, 0 (021, `make hold-trace`) |
| Hold buffers by final load: SRAM, SI only, SI and logic, D only, other logic | 18, 448, 13, 421, 264 | 48, 636, 17, 776, 267 (021) |
| Cell power on the workload at TT | 21.29 mW | 26.40 mW on four carriers (022) |
| Static drop VDD / VSS, limit 3% | 0.93% / 0.87% | 0.96% / 0.85% (022) |
| SLVT share, limit 28% | 1.2% | 2.0% (021, own check) |
| Wire length | 342,552 um | 430,396 um (021) |
| Global route overflow | 0 (1 edge over its adjusted capacity, with free tracks) | 0 (6 edges over their adjusted capacity, with free tracks) (021) |
| Routing layers, DRC, LVS | M2 to M7, 0, pass | M2 to M7, 0, pass (021) |
| Scan shift through all 8 chains | pass | pass, dsp chains of 2,622 flops (021, own check) |
| Throughput, samples per `conv_clk` cycle | 1 | 1 on four carriers (021) |
| Coverage, lines / branches, limit 90% | 97.6% / 95.2% | 97.6% / 95.0% (022) |
| Mutants, all / control, limits 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 28 of 30 / 16 of 20 (022) |

The scan input ports hold the worst hold at FF in `shift` (+1.9 ps on the
first layout, +2.2 ps on this one). Their input delay counts from a
register near the mean clock arrival, which the flow's repair sessions,
with both corners loaded, read about 4 ps apart from sign-off's sessions
of one corner, so the repair sees them above its margin (runs 020 and 021).
The `dsp_clk` tree leaves 13.7 ps of insertion and 5.7 ps of skew to the
limits. Both are the first items of its closure.

## Open

- `lateen_dfe4` is not signed off yet, and its die goal is not yet among
  the locked limits. Its scan input ports hold only +2.2 ps of hold at FF
  in `shift`, its `dsp_clk` tree only 13.7 ps of insertion and 5.7 ps of
  skew (run 021), and six four-carrier mutants survive with their reasons
  in run 022. Measured again on that layout, each hold repair lost a
  little more than its margin (27.7 ps from placement against 19.2 ps,
  12.2 against 11.8 and 9.0 against 8.8), the first on a scan input port;
  the margins were not raised again for this pass. Its floorplan, tree and ECO run the shared scripts with the
  values of its own setup.
- Of the 1,164 hold buffers, 728 are needed by no sign-off mode at FF and
  only reach a repair margin. The tree stage's margin of 19.2 ps is set by
  one port end of release 1.1 (`test_si[2]`), while the reordered layout
  lost at most 11.7 ps from that wire model (run 017).
- In shift, 96 hold buffers sit on crossings between two trees on
  `scan_clk` (management requests into the dsp registers, FIFO words and
  pointers). Moving the trees' relative insertion at FF for them was not
  tried.
- The wire length grew 2.6% from release 1.1, and its cause was not traced.
- The gated tree is later than release 1.0's: the insertion margin at SS is
  52.7 ps on `dsp_clk` and 61.4 ps on `conv_clk` (102.9 and 85.9 ps in
  release 1.0).
- The HB3 lines of the tx back (432 flops) and the management packet
  buffer (512 flops) stay ungated, because their load conditions are deep.
- The block is 44% over the planned 50,000 cells at three carriers in
  release 1.0 (29% in release 1.1). Each carrier costs far more than the
  plan's 8,500 cells, mostly registers of the 28-bit CIC states. The
  specification's size is corrected to about 72,000 cells, and its
  sign-off size limit (at most 1.5 times 100,000) holds.
- The SRAMs have a typical timing view only, so paths through them, their
  power and the IR drop are estimates.
- Two mutants survive, as in release 1.0. One is in a saturation branch
  that cannot be reached. The other is in the overflow event, which it
  changes only when the rx FIFO is exactly full. The overflow event cannot
  be caught within the specification's clock limits, because the dsp side
  stops reading only during the 64-cycle clear after a dsp reset (57.9 ns
  with `dsp_clk` 500 ppm slow) and the conv side writes only once its
  two-stage synchronizer has seen that reset end, so at most 7 words of
  8.14 ns each reach the 8-word rx FIFO before the first read, and outside
  the clear the 33-cycle frames read 4 words in 29.9 ns against 32.6 ns of
  writes.
- After a dsp reset the rx FIFO fills to at most 7 of its 8 words before
  the engine reads again, so the margin is one word. Bench run `r1_slow`
  releases the reset at 32 phases across one write period of the FIFO with
  `dsp_clk` 500 ppm slow, and every restart came back bit-exact and within
  the latency bound (run 013).
- A coefficient load takes up to 70 `dsp_clk` cycles when frames start 33
  to 35 cycles apart (40 cycles when they are 36 apart).
- The half-band tap sum and its rounding stand in `lateen_halfband_sum`
  and again, split into pipeline stages, in the rx front (HB2) and tx back
  (HB3). Folding them was left out of the clock gating change.
- The Liberty views carry the block's derates only in part, have no arc
  from `mgmt_rst_n` to `mgmt_in_tready`, and time the functional mode only.
  The integration notes say how a top should use them.
- The DRC deck of the sign-off command runs on a sample of the die's
  windows. Three draws of 58 of the 288 windows passed on this layout (run
  017), as three did on release 1.0 (runs 005 and 007). How far the draws
  overlap was not worked out.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking, and
  the four-carrier block.
- `doc/interface.rst`: ports, packets, registers and the outcome of
  colliding requests.
- `doc/constraints.rst`: how the timing constraints are arranged, and each
  exception of every mode with what shows it safe.
- `doc/design_review.rst`: faults found in the plan, their fixes and what
  covers them.
- `doc/integration.rst`: views, clocks, resets, pins, power and test for
  the top level, and the known limitations.
- `doc/release-1.0.rst`: what release 1.0 contains and its figures.
- `doc/release-1.0.1.rst`: what release 1.0.1 changed.
- `doc/release-1.1.rst`: the clock gating of release 1.1, with release 1.0
  and 1.1 side by side.
- `doc/release-1.2.rst`: the scan order and hold repair of release 1.2,
  with release 1.1 and 1.2 side by side.
- `release/`: the text hand-off views of the released layout, the SHA-256
  of its netlist, GDS, SPEF and final DEF, and short reports on its
  timing, clocks, power, IR drop, DRC and LVS.
- `doc/lateen_dfe4/`: the pictures of the four-carrier block's layout.
- `runs/`: the table of runs and a record of each run that decided
  something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence
  tools, their versions, and which runs each step.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the gated decimator unit test (`make gating-test`) and, for each
block, the sign-off command's lock, design, bench, coverage and mutant
checks, the layout flow through placement, equivalence of the placed
netlist with the RTL, the sign-off command's early checks on the placed
design, and the floorplan check. The two blocks run side by side.
`.ci/run` passed in a fresh clone with an empty HOME at `3afc3ec` (11 of
11 steps in 12 minutes 57 seconds).

Every target takes the block from `BLOCK` (`lateen_dfe` unless given), so
`make signoff BLOCK=lateen_dfe4` builds and signs off the four-carrier
block in `build/lateen_dfe4`.

`make signoff` rebuilds the block from RTL to GDS, writes the hand-off
views, and runs the sign-off command, the equivalence of the final netlist
with the RTL (`make equiv-final`) and the project's own checks (`make
own-checks`): the gated decimator unit test, gate-level simulation of the
clock controllers, without and
with the routed delays, a four-state reset check, a scan shift through
every chain on the final netlist with the final chain order and on the
placed netlist with the placement order, clock insertion and skew at every
corner, the hold buffer count, the Vt share and floorplan targets, and the
flattened mode SDCs against their sources. `make release-views` and `make
release-reports` renew `release/`, and `make pictures` the pictures in
`doc/`.

`make hold-trace` classes every hold buffer of the final layout by its
final loads, by the sign-off modes that need it at FF and by the clock
branches of its worst paths, and counts the buffers of each stage. `make
hold-loss` times the final netlist at FF under the placement estimate, the
global routes and the extracted SPEF, and gives the slack that each wire
model loses by class, from which the hold margins are set. With
`HOLD_LOSS_SIGNOFF` naming a sign-off run on the same layout, it also gives
each model's loss to sign-off's own hold slacks. `make hold-endpoint`
times the worst hold path into given pins at FF in one mode, in a session
of that corner alone. Each of the first two has a `-bad` twin that must be
refused.

`make equiv-release` checks every unit that has gained clock gates since
release 1.0.1 (`77d019d`) against the RTL of that release, with `test_se`
held low, one unit at a time. It prints one line for each unit and passes
only when every unit is proved equivalent. The units are listed in
`EQUIV_UNITS` in the Makefile, one a line, with the parameters of their
instance. `make equiv-release-bad` leaves the frequency word write out of
the tracking loop's correction gate and must be refused. The steps behind
it are described in `tools/README.rst`.

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS signs the block off), OpenROAD and OpenSTA, KLayout, Verilator,
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and the team's
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. `.ci/run` installs the rest.
