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

The current release is 1.3, commit `0e909b5`. It holds two blocks:
`lateen_dfe` at three carriers and `lateen_dfe4` at four. Both keep the RTL
frozen at `af8f297` and the constraints of release 1.2, and `lateen_dfe`
keeps its synthesized netlist (`2e3cb316`). Each layout repair now reads
the constraints once its wire model is in place, so that the scan ports'
reference register is picked as sign-off picks it, and the hold margins
were set again per block from the losses measured against sign-off
(specification, Hold margins). `lateen_dfe` was therefore laid out again
(final DEF `1d67b2549712`, 784 hold buffers against 1,164), and
`lateen_dfe4` was closed with SRAM feed buffers on its `dsp_clk` tree
(final DEF `d2d6ef11db21`). Runs 028 and 029 rebuilt `0e909b5` from a
clean checkout to those layouts, confirmed every digest, and each gave
**SIGNOFF PASS** with the release bars (30 passed, 4 not applicable), with
the final netlist proved equal to the RTL and the project's own checks
passing.

To build release 1.3, check out `0e909b5` and run `make signoff` for
`lateen_dfe`, or `make signoff BLOCK=lateen_dfe4` for the four-carrier
block. The netlist, GDS and SPEF then stand in `build/views` (or
`build/lateen_dfe4/views`), and `sha256sum -c
release/views/lateen_dfe.sha256` (or
`release/lateen_dfe4/views/lateen_dfe4.sha256`), run from the project's
root, shows that they are the released ones. Since `0e909b5`, main has
added the release runs' records, the release reports, pictures and
documents, and mended the congestion picture's script, which at
`0e909b5` refuses both blocks' congestion maps because its global route no
longer matched the route stage's. The clock check and the clock split now
share one clock-arrival script, and the layout setup lost a procedure used
once; both blocks rebuild to the released final DEFs and the clock checks'
outputs are unchanged. The previous releases
are 1.2 (`4e4f1e3`, scan order and hold margins), 1.1 (`af8f297`, clock
gating) and 1.0.1 (`77d019d`). What changed from 1.2, with both blocks'
figures side by side, stands in `doc/release-1.3.rst`.

The figures below are `lateen_dfe`'s, from run 028, the release rebuild of
`0e909b5` from a clean checkout. Runs 026 and 027 were the first pass of
each block on the new flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, output samples per `conv_clk` cycle | 1 | 1 (also at ±500 ppm on `dsp_clk`) | 028 (`0e909b5`), bench |
| Hold buffers in the final netlist | at most 2,088 (release 1.0) | 784: placement 13, tree 763, route 8; 421 only for a margin (release 1.2: 1,164) | 028 (`0e909b5`), own check, `make hold-trace` |
| Cell power on the workload at TT, SRAMs excluded | at most 26.5 mW, and no more than release 1.1's 21.49 | 21.26 mW (clock 4.38, sequential 9.05, combinational 7.83) | 028 (`0e909b5`) |
| Placed cell area | no more than release 1.1's 11,920.1 um2 | 11,430.3 um2 (71,103 cells) | 028 (`0e909b5`) |
| Setup slack at SS 0.63 V 100 C, OCV 5%, every mode | ≥ 0 | +36.5 ps (func, capture), +758.3 ps (shift) | 028 (`0e909b5`) |
| Hold slack at SS, FF and TT, every mode | ≥ 0 | +7.3 ps (FF, shift), +8.7 ps (FF, func and capture) | 028 (`0e909b5`) |
| Clock-gating slack at the gate enables | ≥ 0 | +142.3 ps setup at SS, +83.6 ps hold at FF | `make gating-slack` on run 028's layout, built on main at `0e909b5` |
| Insertion `dsp_clk` / `conv_clk`, SS, gate pins included | ≤ 420 ps, and no later than release 1.1's 369.3 / 359.5 ps | 367.4 / 358.5 ps | 028 (`0e909b5`), own check |
| Skew `dsp_clk` / `conv_clk`, SS, registers and SRAM pins | ≤ 80 ps | 64.9 / 17.1 ps | 028 (`0e909b5`), own check |
| SRAM clock pins ahead of the registers, SS | 30 to 50 ps | 41.1 to 48.2 ps | `make clock-split` on run 028's layout, built on main at `0e909b5` |
| Port budgets: converter 814 ps, management 2.0 ns, test 5 ns | met | met in every mode and corner, from the mean clock arrival | 028 (`0e909b5`) |
| SLVT share | ≤ 28% of cells | 1.2% (875 of 71,103) | 028 (`0e909b5`), own check |
| Starting utilization | 54% | 54.0% | 028 (`0e909b5`) |
| Outline | 2:1, die ≤ 29,000 um2 | core 228.42 x 114.21 um, die 232.74 x 118.53 um (27,586.7 um2) | 028 (`0e909b5`) |
| Static IR drop per rail | ≤ 3% | 0.93% (6.49 mV) VDD, 0.87% VSS, at the workload's 78.0 mW | 028 (`0e909b5`) |
| Signal routing layers | M1 to M7 | M2 to M7, M8 and M9 power only | 028 (`0e909b5`) |
| DRC, LVS, router violations | clean | 0 in three draws of 58 of 288 windows, pass, 0 | 028 (`0e909b5`) |
| Final netlist against the RTL, scan held off | equivalent | equivalent | 028 (`0e909b5`), `make equiv-final` |
| Gated units against release 1.0.1's RTL, `test_se` low | equivalent | 11 of 11 units equivalent | `make equiv-release` at `6bb78c4` (RTL of `af8f297`) |
| Coverage, lines / branches | ≥ 90% | 97.6% / 95.2% | 028 (`0e909b5`) |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 028 (`0e909b5`) |
| Clock controllers at gate level | two full pulses, clean return | pass, zero-delay and with the routed delays at SS and FF | 028 (`0e909b5`), own check |
| Scan shift | all 8 chains, on the final and the placed netlist | pass | 028 (`0e909b5`), own check |
| Four-state reset | no unknown control output | pass (RTL and netlist) | 028 (`0e909b5`), own check |
| Size | about 72,000 cells, at most 71,849 in release 1.1 | 64,668 cells synthesized at 3 carriers | 028 (`0e909b5`) |

Each hold figure is the sign-off command's, on its own extraction. The
router's timer on the flow's SPEF reads a few ps lower
(`release/reports/timing.txt`), and run 017 says where the difference
comes from.

The sign-off command reports five checks as not applicable:

- `frozen`: the layout is rebuilt from the netlist every time, so no part
  of it is frozen against a start database.
- `antenna`: the ASAP7 kit has no antenna rules.
- `levels`: the block has no hardened block inside it, only SRAMs.
- `faults`: the configuration lists no planted fault of its own.
- `record`: a run with `--record` writes the figures instead of comparing
  them (runs 026 and 027). Runs 028 and 029 compared them, 18 of 18
  within tolerance for each block.

`lock` is not applicable in a clone that has no locked limits beside it,
as in CI. It passed in runs 026 to 029.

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
247.32 x 123.66 um and a die of 251.64 x 127.98 um (32,204.9 um2, the
locked die goal being at most 32,205 um2) at 54% starting utilization (run
019). Its hand-off views, digests and reports stand in `release/lateen_dfe4`.

![lateen_dfe4 layout](doc/lateen_dfe4/layout.png)

The pictures of this layout stand in `doc/lateen_dfe4`: the layout, both
clock trees and the global-route congestion map. Each block is chosen by
`BLOCK` on make's command line (`make signoff BLOCK=lateen_dfe4`), and
builds in its own folder under `build/`.

| Figure | `lateen_dfe` 1.3 (run 028, `0e909b5`) | `lateen_dfe4` 1.3 (run 029, `0e909b5`) | `lateen_dfe4` first pass (run 021 / 022, `5ffcf94` / `b3c7cca`) |
|---|---|---|---|
| Synthesized cells / registers | 64,668 / 14,419 | 78,494 / 17,312 (run 019, `e00c5fd`) | the same |
| Placed cells / cell area | 71,103 / 11,430.3 um2 | 86,065 / 13,852.7 um2 | 86,809 / 13,901.1 um2 |
| Setup WNS / TNS at SS, every mode | +36.5 ps / 0 | +23.7 ps / 0 | +22.5 ps / 0 |
| Worst hold, `func` and `capture`, SS / FF | +28.4 / +8.7 ps | +34.2 / +8.1 ps (a coefficient SRAM write input) | +42.4 / +11.4 ps |
| Worst hold, `shift`, SS / FF | +21.3 / +7.3 ps | +34.2 / +6.4 ps (`test_si[1]`) | +40.3 / +2.2 ps (`test_si[1]`) |
| Worst hold from a port at FF, sign-off's paths | +12.0 ps (`mgmt_in_tdata[8]`), scan inputs +17.8 ps | +6.4 ps (`test_si[1]`), functional ports +14.0 ps | +2.2 ps (`test_si[1]`) |
| Hold margins, tree / route / ECO | 15.2 / 10.0 / 3.3 ps | 13.0 / 14.4 / 3.8 ps | 19.2 / 11.8 / 8.8 ps |
| Clock-gating slack, setup SS / hold FF | +142.3 / +83.6 ps | +126.9 / +71.8 ps (`make gating-slack`) | +124.8 / +71.8 ps |
| Port budgets, every mode and corner | met | met | met |
| Insertion `dsp_clk` / `conv_clk` at SS, limit 420 ps | 367.4 / 358.5 ps | 388.0 / 381.8 ps (own check) | 406.3 / 382.3 ps |
| Skew `dsp_clk` / `conv_clk` at SS, limit 80 ps | 64.9 / 17.1 ps | 57.6 / 18.3 ps (own check) | 74.3 / 18.6 ps |
| SRAM clock pins ahead of the registers, SS | 41.1 to 48.2 ps | 39.5 to 43.7 ps (`make clock-split`) | 32.1 to 43.6 ps |
| Hold buffers: placement, tree, route | 784: 13, 763, 8 | 1,018: 11, 705, 302 (`make hold-trace`) | 1,744: 11, 1,733, 0 |
| Hold buffers by final load: SRAM, SI only, SI and logic, D only, other logic | 16, 241, 0, 304, 223 | 18, 256, 2, 572, 170 | 48, 636, 17, 776, 267 |
| Hold buffers that serve only a margin | 421 | 556 | not counted |
| Cell power on the workload at TT | 21.26 mW | 26.39 mW on four carriers | 26.40 mW |
| Static drop VDD / VSS, limit 3% | 0.93% / 0.87% | 0.96% / 0.85% | 0.96% / 0.85% |
| SLVT share, limit 28% | 1.2% | 2.0% (own check) | 2.0% |
| Wire length | 342,336 um | 430,024 um | 430,396 um |
| Global route overflow | 0 (1 edge over its adjusted capacity, with free tracks) | 0 (1 edge over its adjusted capacity, with free tracks) | 0 (6 edges) |
| Routing layers, DRC, LVS | M2 to M7, 0 in three draws of 58 of 288 windows, pass | M2 to M7, 0 in three draws of 68 of 338 windows, pass | M2 to M7, 0, pass |
| Scan shift through all 8 chains | pass | pass, 17,289 scan flops (own check) | pass |
| Throughput, samples per `conv_clk` cycle | 1 | 1 on four carriers | 1 |
| Coverage, lines / branches, limit 90% | 97.6% / 95.2% | 97.6% / 95.0% | 97.6% / 95.0% |
| Mutants, all / control, limits 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 17 of 20 | 28 of 30 / 16 of 20 |

Each column's figures come from its run unless the row names a check
(`make gating-slack`, `make clock-split`, `make hold-trace`), which ran on
the same layout built on main at the same commit. With the constraints
read after each wire model, the flow's repairs see the scan input ports as
sign-off does: on the released layout `test_si[1]` read 17.0 ps on the
route repair's global routes, above its margin, and lost 10.6 ps from there
to sign-off's +6.4 ps (run 029). The `dsp_clk` insertion fell by 18 ps
once the SRAM feed wires came off the leaf net of carrier 1's decimator
gates (runs 025 and 029).

## Open

- The hold margins follow the last measured layout, and each new layout
  moves the worst ends by a few ps. On the released layouts the route
  margin of `lateen_dfe4` is passed by 0.2 ps on a coefficient SRAM write
  input (14.6 ps against 14.4) and the ECO model's loss passes the ECO
  margin by 0.2 ps (`lateen_dfe4`) and 0.3 ps (`lateen_dfe`); hold is met
  with +6.4 ps and +7.3 ps at FF (runs 028 and 029). No ECO round runs on
  either layout.
- `lateen_dfe4`'s worst hold is again a scan input end, `test_si[1]` in
  `shift` at +6.4 ps, on a first flop 130 um from its pin. Its loss no
  longer sets a margin, but its slack still moves with the layout by
  several ps.
- `make hold-loss` classes an end by the router's worst path to it at
  FF, so an end whose worst path starts at a port there only when that
  path is also the router's worst counts as a port. The worst hold from a
  port is therefore read from sign-off's own paths.
- `lateen_dfe4`'s `dsp_clk` tree keeps one more level than release 1.2's,
  about 24 ps of its insertion, because the root of the larger core drives
  two buffers that fan out to seven branches; no tree setting was tried
  for it (run 025).
- Four mutants of `lateen_dfe4` survive: a saturation constant of the
  decimator that cannot be reached, carrier 2's coefficient SRAM enable
  held on (its extra reads are never used, and the bench may not look
  inside the design), `out_tlast` while `out_tvalid` is low (left undefined
  by the stream), and the preset command register loaded by other
  requests, which the prover left undecided.
- In shift, 96 hold buffers sit on crossings between two trees on
  `scan_clk` (management requests into the dsp registers, FIFO words and
  pointers). Moving the trees' relative insertion at FF for them was not
  tried.
- The wire length grew 2.6% from release 1.1, and its cause was not traced.
- The gated tree is later than release 1.0's: the insertion margin of
  `lateen_dfe` at SS is 52.6 ps on `dsp_clk` and 60.9 ps on `conv_clk`
  (102.9 and 85.9 ps in release 1.0).
- The HB3 lines of the tx back (432 flops) and the management packet
  buffer (512 flops) stay ungated, because their load conditions are deep.
- The block is 44% over the planned 50,000 cells at three carriers in
  release 1.0 (29% in release 1.1). Each carrier costs far more than the
  plan's 8,500 cells, mostly registers of the 28-bit CIC states. The
  specification's size is corrected to about 72,000 cells, and its
  sign-off size limit (at most 1.5 times 100,000) holds.
- The SRAMs have a typical timing view only, so paths through them, their
  power and the IR drop are estimates.
- Two mutants of `lateen_dfe` survive, as in release 1.0. One is in a saturation branch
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
  windows. Three draws passed on each released layout, 58 of 288 windows on `lateen_dfe` (run 028) and 68 of 338 on `lateen_dfe4` (run 029). How far the draws overlap was not
  worked out.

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
- `doc/release-1.3.rst`: the four-carrier block and the constraints read
  on each wire model, with both blocks beside release 1.2 and the first
  four-carrier pass.
- `release/`: the text hand-off views of the released `lateen_dfe`
  layout, the SHA-256 of its netlist, GDS, SPEF and final DEF, and short
  reports on its timing, clocks, power, IR drop, DRC and LVS;
  `release/lateen_dfe4/` holds the same for the four-carrier block.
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
`.ci/run` passed in a fresh clone with an empty HOME at `0e909b5`, the
release commit (11 of 11 steps in 13 minutes 56 seconds), at `823f3e9`
(11 of 11 in 14 minutes 6 seconds), and at `480954b` (11 of 11 in
15 minutes 18 seconds); later commits change only the README.

Every target takes the block from `BLOCK` (`lateen_dfe` unless given), so
`make signoff BLOCK=lateen_dfe4` builds and signs off the four-carrier
block in `build/lateen_dfe4`. The layout flow's stage scripts and settings
are shared, and each block's own decisions stand in `flow/BLOCK/`: its
setup (top module and instance prefix), floorplan (outline, channels, SRAM
sites, fence, pins), clock (trunk, tree, SRAM clock pins) and ECO (hold
margins) files (specification, Flow files).

`make signoff` rebuilds the block from RTL to GDS, writes the hand-off
views, and runs the sign-off command, the equivalence of the final netlist
with the RTL (`make equiv-final`) and the project's own checks (`make
own-checks`): the gated decimator unit test, gate-level simulation of the
clock controllers, without and
with the routed delays, a four-state reset check, a scan shift through
every chain on the final netlist with the final chain order and on the
placed netlist with the placement order, clock insertion and skew at every
corner, the hold buffer count, the Vt share and floorplan targets, the
flattened mode SDCs against their sources, and the tie pairs of the metal
revision (`make rev-check-final`). `make release-views` and `make
release-reports` renew `release/`, and `make pictures` the pictures in
`doc/`.

`make rev-check` shows that each bit of the metal revision in `ID[15:8]`
comes from its own tie pair and reaches the register that captures the read
word in the synthesized netlist, and prints the revision it carries.
`METAL_REV=N` builds and checks the block at revision N in `build/revN`
(`build/lateen_dfe4/revN`), and the bench then expects N. The design
descriptions `designs/lateen_dfe_rev1.json` and
`designs/lateen_dfe4_rev1.json` give both blocks at revision 1.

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
refused. `make clock-split` splits the latest and the earliest sink of each
functional clock at every corner into the controller, the trunk, each
tree level, the block clock gate with the levels behind it, and the leaf,
and gives each SRAM clock pin's lead and feeding net. `make
clock-split-bad` must refuse a SPEF without the `dsp_clk` tree's nets.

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
