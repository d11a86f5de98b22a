# Lateen-DFE

Lateen-DFE is the band-selective filter core of a cellular repeater ASIC, one
instance per band. It takes downlink 16-bit I/Q samples from the converter
at 491.52 MSPS, selects up to three carriers, filters each with its own
64-tap channel filter and returns their sum to the converter at the same
rate. A band scanner measures power across the band, and a management unit
exchanges configuration and status packets over 32-bit AXI4-Stream. The
block is one flat level, `lateen_dfe`, on ASAP7, in two speed grades on one
layout: a `dsp_clk` of 1,228.80 MHz and of 1,105.92 MHz. At three carriers it holds six SRAMs: two delay lines, three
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

The current release is 1.6, commit `d51e4a0`. It mends three functional
faults of release 1.5, each seen at the ports on a legal input at both
grades and at three, four and five carriers, and a fourth of the same
kind that the design review found (design review, Functional repairs):

- A write of `NCO_FCW` clears the tracking correction at the edge that
  loads the new word, so the first arrival stepped with the new word is
  stepped with a correction of zero. In release 1.5 about one write in
  nine left `conv_out` 1 LSB off the specified value.
- A `COEF_LOAD` is accepted once its preset's fade has ended and the
  flipped bit is in the master copy, wherever the fade's end event meets
  the `CROSSFADE`'s answer. In release 1.5 it could stay refused until a
  management reset or a further fade.
- A dsp reset alone sets no `TX_UNDERFLOW`.
- The read-back of `ACTIVE_HALF` after a management reset takes the bit
  of a fade that ends while the read waits for its answer.

`ID[15:8]` reads 3 on the release 1.6 base layers (interface notes,
Registers). Both blocks were laid out again from the repaired RTL on the
1.5 outlines and pin maps, with the same flow, and each closed at its
grade with no ECO. The bench has a test for each of the first three
faults, which fails on the 1.5 RTL and passes on 1.6 at both grades and
at four carriers. The floorplan check holds the starting utilization to
half a point of 54%, as the specification (Outline) says, and refuses a
bad copy at 54.6% (`make targets-check-bad`); the layouts read 54.1% and
54.0%.

The release was rebuilt from a clean checkout, and every committed digest
came out the same (final DEFs `bc8f28add0bc` and `a4ad814745d5`). With the release
bars, `lateen_dfe_1229`, `lateen_dfe` and `lateen_dfe4` each gave
**SIGNOFF PASS** (run 046), against the figures that run 045 recorded on
main. The project's own checks passed on both layouts (run 045). Nothing
fails, so the pending list is empty: neither `tb/pending` nor
`signoff/pending` exists.

To build release 1.6, check out `d51e4a0` and run `make signoff` for
`lateen_dfe` (both grades), or `make signoff BLOCK=lateen_dfe4`. The
hand-off then stands in `build/views` (or `build/lateen_dfe4/views`), and
`sha256sum -c release/views/lateen_dfe.sha256` (or
`release/lateen_dfe4/views/lateen_dfe4.sha256`) shows that it is the
released one. Release 1.5 (`51a4f47`) stays buildable at its own commit.
The previous releases are 1.5 (`51a4f47`, the 1,228.80 MHz grade), 1.4.1
(`04f5b6e`, `REQUEST_ERROR` in metal; its functional ECO stands at that
commit), 1.4 (`5a7b5d8`, spares and the metal revision), 1.3 (`0e909b5`,
the four-carrier block), 1.2 (`4e4f1e3`, scan order and hold margins), 1.1
(`af8f297`, clock gating) and 1.0.1 (`77d019d`). What changed from 1.5
stands in `doc/release-1.6.rst`. Since `d51e4a0`, main has added the
records of runs 045 and 046, the release notes, the pictures, the
sign-off excerpts and reports of the released layouts, the bench test of
the read repair (`readback_fade`, run `capture_readback_fade`), the case
file check in CI, the interface notes' refusal rules for `ACTIVE_HALF`
and `COEF_LOAD` as the design keeps them (design review, rows D2 and D3,
closed) and this README; the released layouts are unchanged by it.

The figures below are `lateen_dfe`'s at release 1.6 at both grades, from
runs 045 (recorded on main at `5c378e0`, same layout) and 046 (the release
rebuild of `d51e4a0`), which gave the same figures on the same layout.
A row that names a check ran on that layout built on main.

| Target | Limit | 1,228.80 MHz (`lateen_dfe_1229`) | 1,105.92 MHz (`lateen_dfe`) | Run |
|---|---|---|---|---|
| Throughput, output samples per `conv_clk` cycle | 1 | 1 (also at ±500 ppm on `dsp_clk`) | 1 (also at ±500 ppm) | 046 (`d51e4a0`), bench at revision 3 |
| Setup slack at SS 0.63 V 100 C, OCV 5%, every mode | ≥ 0 | +17.8 ps (func, capture, the tracking product), +669.4 ps (shift); TNS 0 | +105.5 ps, +757.1 ps; TNS 0 | 046 (`d51e4a0`) |
| Hold slack at SS, FF and TT, every mode | ≥ 0 | +8.4 ps (FF, a coefficient SRAM write input) | the same | 046 (`d51e4a0`) |
| Cell power on the workload at TT, SRAMs excluded | 24.5 mW at 1,228.80 MHz, 22.8 mW at 1,105.92 MHz (15% and 7% over release 1.4.1's 21.27) | 22.53 mW (clock 4.81, sequential 9.56, combinational 8.16), +5.9% | 21.65 mW (4.49, 9.08, 8.09), +1.8% | 046 (`d51e4a0`) |
| Leakage at TT | reported apart | 0.82 mW | 0.82 mW | 046 (`d51e4a0`) |
| SLVT / LVT share | SLVT ≤ 28% of cells; LVT free | 2.0% (1,435 of 72,249) / 32.4% (23,382); the repairs take no SLVT | the same layout | own check, `make targets-check` in run 045, main's build at `5c378e0` |
| Clock-gating slack at the gate enables | ≥ 0 | +110.5 ps setup at SS (the `NCO_FCW` write decode into a correction gate), +83.4 ps hold at FF | +198.2 ps, +83.4 ps | `make gating-slack-grades` in run 045, main's build at `5c378e0` |
| Insertion `dsp_clk` / `conv_clk`, SS, gate pins included | ≤ 420 ps | 386.1 / 368.8 ps (1.5: 373.3 / 380.0) | the same tree | own check, `make clock-check` in run 045, main's build at `5c378e0` |
| Skew `dsp_clk` / `conv_clk`, SS, registers and SRAM pins | ≤ 80 ps | 68.5 / 18.2 ps | the same | own check in run 045, main's build at `5c378e0` |
| SRAM clock pins ahead of the registers, SS | 30 to 50 ps | 37.3 to 44.4 ps | the same | `make clock-split` in run 045, main's build at `5c378e0` |
| Clock controllers at gate level | two full pulses, clean return | pass, zero-delay and with the routed delays at SS and FF | pass with the routed delays at SS and FF | own check, `make controller-timed` in run 045, main's build at `5c378e0` |
| Hold buffers in the final netlist | at most 2,088 (release 1.0) | 966: placement 8, tree 924, route 34 (1.5: 1,086) | the same | `make hold-trace` in run 045, main's build at `5c378e0` |
| Placed cells, cell area | no more than release 1.1's 11,920.1 um2 | 72,249 cells (1,058 of them spares), 11,649.9 um2 | the same | 046 (`d51e4a0`) |
| Starting utilization, outline | 54% ±0.5, the 1.4 core and pins | 54.1%; core 228.42 x 114.21 um, die 232.74 x 118.53 um (27,586.7 um2); LEF equal to 1.4's | the same | `make targets-check`, `make pin-map-check` in run 045, main's build at `5c378e0` |
| Spare cells | groups within about 20 um of every cell, about 1.5% of the cell area | 46 groups of 23 cells, 161.0 um2 (1.40% of the other cells), every cell within 16.3 um of a group's centre (22.7 um along the axes) | the same | `make spare-check` in run 045, main's build at `5c378e0` |
| Die revision | `ID[15:8]`, from 8 live tie pairs | 3, every pair present and reaching the read register | the same | `make rev-check-final` in run 045, main's build at `5c378e0` |
| Port budgets: converter 814 ps, management 2.0 ns, test 5 ns | met | met in every mode and corner, from the mean clock arrival | met | 046 (`d51e4a0`) |
| Static IR drop per rail | ≤ 3% | 0.96% (6.75 mV) VDD, 0.91% VSS, at the workload's 81.2 mW | 0.93%, 0.87% at 78.3 mW | 046 (`d51e4a0`) |
| Wire length, routing layers | M1 to M7 | 348,463 um, M2 to M7 (M8 and M9 power only) | the same | 046 (`d51e4a0`) |
| DRC, LVS, router violations | clean | 0 in the draw of 58 of 288 windows, pass, 0 | the same | 046 (`d51e4a0`) |
| Final netlist against the RTL, scan held off | equivalent | equivalent (sign-off's `equiv` and `rtl`, `make equiv-final`) | the same netlist | 046 (`d51e4a0`) |
| Coverage, lines / branches | ≥ 90% | 97.6% / 95.3% | 97.6% / 95.2% | 046 (`d51e4a0`) |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 19 of 20 | 046 (`d51e4a0`) |
| Scan shift, four-state reset | all 8 chains; no unknown control output | pass on the final and the placed netlist; pass | the same | own checks in run 045, main's build at `5c378e0` |
| Size | about 72,000 cells | 64,660 cells synthesized at 813.80 ps (1.5: 64,382) | the same netlist | 046 (`d51e4a0`) |
| Bench time, RTL simulation | under 40 s for all runs | 11.8 s (14.5 s on main with `readback_fade`) | 11.6 s (12.8 s on main) | 046 (`d51e4a0`); on main, run 045's bench check at `dc15503` |

Each hold figure is the sign-off command's, on its own extraction. The
router's timer on the flow's SPEF reads a few ps lower
(`release/reports/timing.txt`), and run 017 says where the difference
comes from. Hold does not depend on the grade, since no path of the block
is a multicycle or half-cycle path, so both configurations read the same
hold on the same layout.

The sign-off command reports these checks as not applicable:

- `frozen`: each layout is rebuilt from the netlist every time.
- `antenna`: the ASAP7 kit has no antenna rules.
- `levels`: the block has no hardened block inside it, only SRAMs.
- `faults`: the configurations list no planted fault of their own.
- `record`: a run with `--record` writes the figures instead of comparing
  them (run 045). The release run 046 compared them.

`lock` is not applicable in a clone that has no locked limits beside it,
as in CI. It passed in run 046 and in the whole trial run of run 045.

`lateen_dfe_1229` lists the block's crossings in its own configuration,
because its locked limits hold none.

The clock controllers' pulses with the routed delays are drawn from the
gate-level simulation of the final netlist at the 813.80 ps grade (`make
controller-timed`, which also runs 904.22 ps), and the measured widths, periods, gaps and returns stand in its log excerpts:

| Controller | SS | FF |
|---|---|---|
| A, `dsp_clk` | [waveform](doc/controller/controller_a_SS.png) | [waveform](doc/controller/controller_a_FF.png) |
| B, `conv_clk` | [waveform](doc/controller/controller_b_SS.png) | [waveform](doc/controller/controller_b_FF.png) |
| M, `mgmt_clk` | [waveform](doc/controller/controller_m_SS.png) | [waveform](doc/controller/controller_m_FF.png) |
| Log excerpt | [SS](doc/controller/controller_timed_SS.txt) | [FF](doc/controller/controller_timed_FF.txt) |

## Four-carrier block

`lateen_dfe4` is the same RTL at four carriers, built and signed off as a
block of its own beside `lateen_dfe` (specification, Four-carrier block),
at the one grade of 1,105.92 MHz. Its top module has the ports of
`lateen_dfe` and holds one instance, `u_dfe`, of it with `NUM_CARRIERS` =
4. Seven SRAMs stand in the three-carrier floorplan on a larger outline: a
core of 247.32 x 123.66 um and a die of 251.64 x 127.98 um (32,204.9 um2,
the locked die goal being at most 32,205 um2), at 54.0% starting
utilization on the 1.6 netlist, with the pins of its 1.4 LEF. Its hand-off
views, digests and reports stand in `release/lateen_dfe4`.

![lateen_dfe4 layout](doc/lateen_dfe4/layout.png)

The pictures of this layout stand in `doc/lateen_dfe4`: the layout, both
clock trees and the global-route congestion map. Each block is chosen by
`BLOCK` on make's command line (`make signoff BLOCK=lateen_dfe4`), and
builds in its own folder under `build/`.

| Figure | `lateen_dfe4` 1.6 (runs 045 at `5c378e0`, 046 at `d51e4a0`) | `lateen_dfe4` 1.5 (run 044, `51a4f47`) |
|---|---|---|
| `ID` | `0x4C440304` | `0x4C440204` |
| Synthesized cells / registers | 78,702 / 17,310 | 78,927 / 17,314 |
| Placed cells / cell area, utilization | 88,129 / 14,114.2 um2, 62.5% | 88,373 / 14,109.3 um2, 62.5% |
| Setup WNS / TNS at SS, every functional mode | +23.8 ps / 0 | +26.3 ps / 0 |
| Worst hold, every mode, SS / FF | +32.7 / +6.1 ps (`shift`, `test_si[5]` into the rx front) | +24.8 / +8.7 ps |
| Cell power on the four-carrier workload at TT, leakage | 26.58 mW (clock 5.83, sequential 11.13, combinational 9.63), 0.95 mW | 26.26 mW, 0.96 mW |
| Static drop VDD / VSS | 0.96% / 0.85% | 0.96% / 0.85% |
| Insertion / skew at SS, `dsp_clk` and `conv_clk` (own check) | 391.7 / 59.7 ps and 390.2 / 15.7 ps | 387.7 / 63.1 ps and 379.1 / 24.7 ps |
| SRAM clock pins ahead of the registers, SS (`make clock-split`) | 36.0 to 43.4 ps | 29.3 to 46.5 ps |
| Clock-gating slack, setup SS / hold FF (`make gating-slack`) | +142.5 / +75.2 ps | +157.8 / +86.5 ps |
| SLVT / LVT share (own check) | 1.5% / 27.5% | 1.9% / 28.4% |
| Hold buffers (`make hold-trace`) | 1,389: placement 9, tree 1,280, route 100 | 1,271 |
| Spares | 51 groups of 25 cells, every cell within 17.1 um of a group | 51 groups, 1.43%, 17.1 um |
| Wire length | 439,877 um | 434,378 um |
| Routing layers, DRC, LVS | M2 to M7, 0 in the draw of 68 of 338 windows, pass | M2 to M7, 0 in the draw of 68 of 338 windows, pass |
| Scan shift through all 8 chains, four-state reset | pass, pass | pass, pass |
| Throughput, samples per `conv_clk` cycle | 1 on four carriers | 1 |
| Coverage, lines / branches, limit 90% | 97.6% / 95.2% | 97.6% / 95.0% |
| Mutants, all / control, limits 26 of 30 / 14 of 20 | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 |

The 1.6 figures come from runs 045 and 046, which judged the same layout,
or from the check named, which ran on that layout built on main.

## Open

- The bench allows twelve runs, and all twelve were taken, so the new tests
  `fcw_write`, `fade_commit` and `tx_underflow` cannot have runs of their
  own. Each runs after an existing test in one run
  (`conv_held_fcw_write`, `adjacent_fade_commit`,
  `presets_tx_underflow`, and on main `capture_readback_fade`), which
  leaves the existing test as it was; a
  thirteenth run fails the sign-off command's `design` check ("13 runs (at
  most 12)").
- The read repair of release 1.6 (design review, row P4) has its bench
  test, `readback_fade` (run `capture_readback_fade`), on main only, after
  the release commit. It fails on the RTL before the repair in 3 to 5 of
  its 16 rounds at both grades and at four carriers, through a window of
  about 1.5 to 2 ns of reset timing, and a shift of a few ns in the RTL's
  latencies could move the window out of its sweep. The review's own
  sequence, which needs carrier 0's end to come after the answer of two
  earlier ends, does not fail at three carriers by itself.
- `fcw_write` steps its writes through every `dsp_clk` cycle of an arrival
  from the bench's own clock edges; which cycle a write lands in cannot be
  seen at the ports, and the test caught the 1.5 fault in one write of
  each sweep. `fade_commit` caught it in 1 to 4 loads of 60 to 140, so a
  shift of timing could narrow that margin. `tx_underflow` shortens the
  waits of the fault report (a pause of 300 ns, settle times of 128
  `conv_clk` cycles), set from simulation probes as well as from the
  specification.
- `make equiv-release` compares the clock-gated units with release 1.0.1's
  RTL. `lateen_mgmt` (since 1.5), `lateen_dsp_regs` and `lateen_tx_back`
  (since 1.6) differ in function from it, so it cannot pass for them, and
  it was not run on 1.6.
- The tree allowance (+35 ps of placed WNS) rests on release 1.4's one
  layout, built at the slower grade, and was measured after the tree
  stage's own repair. `make path-classes` takes a database whose largest
  register clock net has more than 200 sinks for a placed one, classes
  paths by register names, and counts the scan inputs and clock-gate
  enables of the `dsp_clk` group under "others".
- The floorplan check follows a scan link through at most 8 buffers. On a
  trial placement of the 1.5 RTL without the pin map, one link of chain 5
  ran through 11 repair buffers and the check took the chain for broken;
  it passes on both released layouts.
- The Liberty views of `lateen_dfe` are written at the 1,228.80 MHz grade
  and serve both. Their `dsp_clk` minimum period holds that grade's setup
  uncertainty, 2.72 ps less than the slower grade's (integration notes,
  Views).
- A clear of `STATUS[3]` and a new error cannot meet in one cycle at the
  ports, so the bench checks a clear followed by an error. The model has
  no management reset.
- The metal ECO stage holds its own Tcl copy of the free-or-used rules of
  `scripts/spares.py`, which agree on the bad cases but are not tested
  against each other, and it routes every touched net again in full.
- Every cell lies within 16.3 um (`lateen_dfe`) and 17.1 um
  (`lateen_dfe4`) of a spare group's centre in a straight line, but up to
  22.7 and 24.1 um along the axes. The spare area is 1.40% and 1.43% of the
  other cells' area, a little under the planned 1.5%, with 46 and 51 groups
  against the planned 40 and 48.
- The DRC deck of the sign-off command runs on a sample of the die's
  windows, 58 of 288 on `lateen_dfe` and 68 of 338 on `lateen_dfe4` in each
  run; how far the draws of the runs overlap was not worked out.
- `make hold-loss` classes an end by the router's worst path to it at
  FF, so an end whose worst path starts at a port there only when that
  path is also the router's worst counts as a port. The worst hold from a
  port is therefore read from sign-off's own paths. It was not run on the
  1.5 or 1.6 layouts; the hold margins of release 1.4 stand.
- Three mutants of `lateen_dfe4` survive in the control set and one in
  the full set: a saturation constant of the decimator that cannot be
  reached, carrier 2's coefficient SRAM enable held on (its extra reads
  are never used, and the bench may not look inside the design),
  `out_tlast` while `out_tvalid` is low (left undefined by the stream), and
  the preset command register loaded by other requests.
- In shift, hold buffers sit on crossings between two trees on
  `scan_clk` (management requests into the dsp registers, FIFO words and
  pointers). Moving the trees' relative insertion at FF for them was not
  tried. `lateen_dfe4`'s worst hold, +6.1 ps at FF in shift, runs from
  `test_si[5]` into the rx front.
- The wire length grew from release 1.1 (348,463 um at 1.6), and its
  cause was not traced.
- The HB3 lines of the tx back (432 flops) and the management packet
  buffer (512 flops) stay ungated, because their load conditions are deep.
- The block is well over the planned 50,000 cells at three carriers.
  Each carrier costs far more than the plan's 8,500 cells, mostly
  registers of the 28-bit CIC states. The specification's size is
  corrected to about 72,000 cells, and its sign-off size limit holds.
- The SRAMs have a typical timing view only, so paths through them, their
  power and the IR drop are estimates.
- Two mutants of `lateen_dfe` survive, as in release 1.0. One is in a saturation branch
  that cannot be reached. The other is in the overflow event, which it
  changes only when the rx FIFO is exactly full. The overflow event cannot
  be caught within the specification's clock limits, because the dsp side
  stops reading only during the 64-cycle clear after a dsp reset (57.9 ns
  with `dsp_clk` 500 ppm slow at 1,105.92 MHz) and the conv side writes
  only once its two-stage synchronizer has seen that reset end, so at most
  7 words of 8.14 ns each reach the 8-word rx FIFO before the first read.
- After a dsp reset the rx FIFO fills to at most 7 of its 8 words before
  the engine reads again, so the margin is one word. Bench run `r1_slow`
  releases the reset at 32 phases across one write period of the FIFO with
  `dsp_clk` 500 ppm slow, and every restart came back bit-exact and within
  the latency bound (run 013, and at both grades in runs 041 and 043).
- A coefficient load takes up to 70 `dsp_clk` cycles when frames start 33
  to 35 cycles apart (40 cycles when they are 36 apart).
- The half-band tap sum and its rounding stand in `lateen_halfband_sum`
  and again, split into pipeline stages, in the rx front (HB2) and tx back
  (HB3). Folding them was left out of the clock gating change.
- The Liberty views carry the block's derates only in part, have no arc
  from `mgmt_rst_n` to `mgmt_in_tready`, and time the functional mode only.
  The integration notes say how a top should use them.

## Documents

- `doc/plan.rst`: the specification, with the floorplan and clocking, the
  four-carrier block and the speed grades.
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
- `doc/release-1.4.rst`: spare cells, the metal revision and the
  metal-only ECO of release 1.4, with both blocks beside release 1.3 and
  the trial ECO.
- `doc/release-1.4.1.rst`: `STATUS[3]` `REQUEST_ERROR` built in metal
  alone on both blocks, with both ECO layouts beside release 1.4.
- `doc/release-1.5.rst`: the 1,228.80 MHz grade of `lateen_dfe` and both
  blocks rebuilt on the 1.5 RTL, beside release 1.4.1.
- `doc/release-1.6.rst`: the functional repairs, their bench tests and
  both blocks rebuilt on the 1.6 RTL, beside release 1.5.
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

It runs the gated decimator unit test (`make gating-test`), writes every
bench case file again from the model and compares it with the committed
one (`make cases-check`), and, for each
block, the sign-off command's bench at every grade of the block (`make
ci-bench`: lock, design, bench, coverage and mutants in the build grade's
configuration, design and bench in any other), the layout flow through
placement, equivalence of the placed netlist with the RTL, the sign-off
command's early checks on the placed design in each configuration, the
floorplan check, and the metal revision's tie pairs in the synthesized and
placed netlists at the RTL's own revision (`make rev-check`, `make
rev-check-placed`). The two blocks run side by side. `.ci/run` passed in a fresh clone with an empty HOME at `609f934`: 16 of 16
steps in 18.0 minutes, on cores shared with a release run of the
sign-off command.

Every target takes the block from `BLOCK` (`lateen_dfe` unless given), so
`make signoff BLOCK=lateen_dfe4` builds and signs off the four-carrier
block in `build/lateen_dfe4`. The layout flow's stage scripts and settings
are shared, and each block's own decisions stand in `flow/BLOCK/`: its
setup (top module and instance prefix), floorplan (outline, channels, SRAM
sites, fence, pin map), clock (trunk, tree, SRAM clock pins) and ECO (hold
margins) files (specification, Flow files).

`make signoff` rebuilds the block from RTL to GDS, writes the hand-off
views, and runs the sign-off command on every configuration of the block,
listed in `SIGNOFF_CONFIGS` of its `flow/BLOCK/block.mk`: for `lateen_dfe`
`signoff/lateen_dfe_1229.toml` and then `signoff/lateen_dfe.toml`, each
into `build/signoff/NAME`. Then come the equivalence of the final netlist
with the RTL (`make equiv-final`) and `make own-checks`. Every step runs
even when one before it fails, and `SIGNOFF_ARGS` goes to each sign-off
run. `make own-checks` holds the gated decimator unit test, gate-level
simulation of the clock controllers, without and with the routed delays
(the latter at each grade's `dsp_clk`), a four-state reset check, a scan shift through every chain on the final
netlist with the final chain order and on the placed netlist with the
placement order, clock insertion and skew at every corner, the hold buffer
count, the Vt share and floorplan targets, the flattened mode SDCs of
every grade against their sources, and the tie pairs of the metal revision
(`make rev-check-final`). `make release-views` and `make release-reports`
renew `release/`, and `make pictures` the pictures in `doc/`. The SDC
views of `lateen_dfe` are written once for each grade in `VIEW_GRADES`
(`lateen_dfe_1229_func.sdc`, `lateen_dfe_1106_func.sdc`), and `make
gating-slack-grades` gives the clock-gate enable slack at every grade.

`make rev-check` shows that each bit of the metal revision in `ID[15:8]`
comes from its own tie pair and reaches the register that captures the read
word in the synthesized netlist, and that it carries the RTL's own default
revision, the `LATEEN_METAL_REV` line of `rtl/lateen_dfe.sv` (3).
`METAL_REV=N` builds and checks the block at revision N in `build/revN`
(`build/lateen_dfe4/revN`), and the bench then expects N. The design
description `designs/lateen_dfe_1229.json` gives `lateen_dfe` at the
813.80 ps grade, for its sign-off configuration.

`make spare-check` holds every spare cell of the final layout free or
used, with each group's count and mix as in the block's ECO file, and
`make scan-ends` prints how far each chain's first and last flop lie from
its test pins. `make metal-eco ECO_PATCH=P` applies a metal-only patch to
the released layout and checks the result (specification, Metal-only ECO),
`make trial-patch` writes the trial patch of release 1.4, `make
metal-eco-bad` shows each of the stage's refusals on a bad patch, and
`make eco-link-hold ECO_PATCH=P` times hold into the chain links that the
patch inserts.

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

`make pin-map-check` holds the LEF view to the block's pin map,
`flow/BLOCK/pins.tcl`, which `scripts/pin_map.py` wrote from release
1.4's LEF, so that the die size and every signal pin stay those of 1.4
(`make pin-map-check-bad` must refuse a pin moved by one track).

`make path-classes` times the placed database (`PATH_CLASSES_ODB`, else
`2_place.odb`) at SS under the placement estimate and the flow SDC at
`DSP_GRADE`, with ideal clocks before the tree and propagated clocks after
it. It classes the worst setup path of every `dsp_clk` endpoint by its
start and end registers (tracking product, blend scale, partial products,
SRAM read, NCO phase, MAC accumulator and others), counts each class's
endpoints below 0, +10, +30 and +60 ps with its worst path, and writes an
endpoint table. `make path-classes-change` joins a placed and a post-tree
table of the same grade into each class's loss to the tree. `make
path-classes-bad` must see a missing database, constraints without
`dsp_clk`, an unknown corner and paths whose NCO phase registers were
renamed refused.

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
