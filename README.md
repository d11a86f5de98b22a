# Lateen-DFE

Lateen-DFE is the band-selective filter core of a cellular repeater ASIC, one
instance per band. It takes downlink 16-bit I/Q samples from the converter
at 491.52 MSPS, selects up to three carriers, filters each with its own
64-tap channel filter and returns their sum to the converter at the same
rate. A band scanner measures power across the band, and a management unit
exchanges configuration and status packets over 32-bit AXI4-Stream. The
block is one flat level, `lateen_dfe`, on ASAP7 at a `dsp_clk` of
1,105.92 MHz, and from release 1.5 also at 1,228.80 MHz. At three carriers it holds six SRAMs: two delay lines, three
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

The current release is 1.4.1, commit `04f5b6e`. It is a fix in
metal alone on the base layers of release 1.4, in both blocks: `STATUS[3]`
is now `REQUEST_ERROR`, set when a response header goes out with
`BAD_REQUEST` or `BAD_ADDRESS`, and `ID[15:8]` reads 1 (interface notes,
Registers). Every cell of release 1.4 keeps its master and place; only
wires and vias differ. Release 1.4's RTL, model, bench and flow scripts
are unchanged, so make rebuilds its layouts byte for byte, and the change
stands in `eco/`: diffs of the RTL, model and bench that make applies to
copies, and the metal patch of each block, built from 17 and 16 spare
cells (specification, Functional fix in metal). Runs 038 and 039 rebuilt
the release from a clean checkout: the 1.4 final DEFs `5ead9536149f` and
`3e10daf89d0d` before the edits, and the ECO layouts `9d1bd2ad458b` and
`837f92b9044f` after them, each with every committed digest. Both ECO configurations gave
**SIGNOFF PASS** with the release bars (31 passed each), with `frozen`,
`equiv` and `rtl` at revision 1, and so did `lateen_dfe`'s own
configuration on release 1.4's layout. The project's own checks passed on
all four layouts, the ECO netlists proved equal to the revision-1 netlists
(`make eco-cec`).

To build release 1.4.1, check out `04f5b6e` and run `make signoff`
for `lateen_dfe`, or `make signoff BLOCK=lateen_dfe4`. It builds release
1.4's layout, checks it against the 1.4 digest, applies the block's metal
patch, and signs off both configurations, the ECO's
(`signoff/lateen_dfe_eco.toml`) and the block's own on the 1.4 layout.
The 1.4.1 hand-off then stands in `build/eco/request_error/views` (or
`build/lateen_dfe4/eco/request_error/views`), and `sha256sum -c
release/eco/views/lateen_dfe.sha256` (or
`release/lateen_dfe4/eco/views/lateen_dfe4.sha256`) shows that it is the
released one. Release 1.4 (`5a7b5d8`) stays buildable at its own commit.
After `04f5b6e`, main added the records of runs 036 to 039, the
DRC window lists of both ECO layouts and the release notes, up to
`052543e`; the released layouts are unchanged by it. The previous releases are 1.4 (`5a7b5d8`, spares and the metal
revision), 1.3 (`0e909b5`, the four-carrier block), 1.2 (`4e4f1e3`, scan
order and hold margins), 1.1 (`af8f297`, clock gating) and 1.0.1
(`77d019d`). What changed from 1.4 stands in `doc/release-1.4.1.rst`. At
`052543e` the ECO layouts are drawn in
`doc/eco/layout.png` and `doc/lateen_dfe4/eco/layout.png` (the fix's
wires are too short to see at that scale), and their sign-off excerpts,
edit summaries and DRC window lists stand in `release/eco/reports` and
`release/lateen_dfe4/eco/reports`.

Main now works towards release 1.5. `REQUEST_ERROR` is in the RTL, the
model and the bench, and `ID[15:8]`, the die revision, reads 2 by default
(interface notes, Registers). `lateen_dfe` gains a faster speed grade:
one layout closed at a `dsp_clk` of 1,228.80 MHz (813.80 ps) and signed off
twice, by `signoff/lateen_dfe_1229.toml` at 813.80 ps and by
`signoff/lateen_dfe.toml` at 904.22 ps (constraints notes, Speed grades).
`lateen_dfe4` keeps the one grade of 904.22 ps. There is no layout of the
new RTL yet, so `release/` still holds release 1.4's views and reports. The
functional ECO of 1.4.1 (the diffs in `eco/`, its targets, configurations,
design descriptions, views, reports and pictures) is no longer on main.

The figures below are `lateen_dfe`'s at release 1.4.1, from run 038, the
release rebuild of `04f5b6e` from a clean checkout. Runs 036 and 037
signed off the same ECO layouts on main and recorded their figures. The
targets named here that main no longer has (`make eco-cec`) ran at
`04f5b6e`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, output samples per `conv_clk` cycle | 1 | 1 (also at ±500 ppm on `dsp_clk`) | 038 (`04f5b6e`), bench at revision 1 |
| Hold buffers in the final netlist | at most 2,088 (release 1.0) | 1,081: placement 1, tree 1,067, route 13; 363 only for a margin (release 1.3: 784); the ECO adds none | 032 (`5a7b5d8`), own check, `make hold-trace` |
| Cell power on the workload at TT, SRAMs excluded | at most 26.5 mW, no more than release 1.1's 21.49, and at most 2% over release 1.3's 21.27 | 21.27 mW (clock 4.41, sequential 9.09, combinational 7.77; release 1.4: 21.26) | 038 (`04f5b6e`) |
| Placed cell area | no more than release 1.1's 11,920.1 um2 | 11,548.5 um2 (71,390 cells, 1,058 of them spares, 17 in use since 1.4.1) | 038 (`04f5b6e`) |
| Spare cells | groups within about 20 um of every cell, about 1.5% of the cell area | 46 groups of 23 cells, 161.0 um2 (1.41%), every cell within 16.1 um of a group's centre (22.8 um along the axes); 1,041 free after the ECO | 032 (`5a7b5d8`) and 038 (`04f5b6e`), own check, `make spare-check` |
| Metal revision | `ID[15:8]`, from 8 live tie pairs | 1, bit 0 moved to its tie-high cell by one metal edit, every pair present and reaching the read register | 038 (`04f5b6e`), own checks |
| Setup slack at SS 0.63 V 100 C, OCV 5%, every mode | ≥ 0 | +28.4 ps (func, capture), +753.5 ps (shift) | 038 (`04f5b6e`) |
| Hold slack at SS, FF and TT, every mode | ≥ 0 | +11.1 ps (FF, every mode); scan inputs +14.8 ps; the ECO's own endpoints +31.4 ps | 038 (`04f5b6e`) |
| Clock-gating slack at the gate enables | ≥ 0 | +121.0 ps setup at SS, +82.6 ps hold at FF | `make gating-slack` on the ECO layout of run 038, built on main |
| Insertion `dsp_clk` / `conv_clk`, SS, gate pins included | ≤ 420 ps | 374.3 / 381.7 ps (release 1.3: 367.4 / 358.5) | 038 (`04f5b6e`), own check |
| Skew `dsp_clk` / `conv_clk`, SS, registers and SRAM pins | ≤ 80 ps | 60.9 / 11.6 ps | 038 (`04f5b6e`), own check |
| SRAM clock pins ahead of the registers, SS | 30 to 50 ps | 32.5 to 43.0 ps | `make clock-split` on run 032's layout, built on main at `5a7b5d8` |
| Port budgets: converter 814 ps, management 2.0 ns, test 5 ns | met | met in every mode and corner, from the mean clock arrival | 038 (`04f5b6e`) |
| SLVT share | ≤ 28% of cells | 0.9% (629 of 71,390) | 032 (`5a7b5d8`), own check |
| Starting utilization | 54% | 53.5% | 032 (`5a7b5d8`) |
| Outline | 2:1, die ≤ 29,000 um2 | core 228.42 x 114.21 um, die 232.74 x 118.53 um (27,586.7 um2), as in release 1.3 | 038 (`04f5b6e`) |
| Static IR drop per rail | ≤ 3% | 0.93% (6.50 mV) VDD, 0.87% VSS, at the workload's 78.0 mW | 038 (`04f5b6e`) |
| Signal routing layers | M1 to M7 | M2 to M7, M8 and M9 power only | 038 (`04f5b6e`) |
| DRC, LVS, router violations | clean | 0 in every draw, which together checked all 9 windows of 10 um that hold a rerouted net (`release/eco/reports/drc_windows.txt`), pass, 0 | 038 (`04f5b6e`) |
| Final netlist against the RTL, scan held off | equivalent | equivalent at revision 1 (sign-off's `equiv` and `rtl`; `make eco-cec` against the revision-1 netlist), and release 1.4's netlist against its RTL | 038 (`04f5b6e`), `make eco-cec`, `make equiv-final` |
| Gated units against release 1.0.1's RTL, `test_se` low | equivalent | 11 of 11 units equivalent | `make equiv-release` at `6bb78c4` (RTL of `af8f297`) |
| Coverage, lines / branches | ≥ 90% | 97.6% / 95.2% | 038 (`04f5b6e`) |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 038 (`04f5b6e`) |
| Clock controllers at gate level | two full pulses, clean return | pass, zero-delay and with the routed delays at SS and FF | 032 (`5a7b5d8`), own check |
| Scan shift | all 8 chains, on the final and the placed netlist | pass, on the ECO netlist too (chain 7: 1,102 flops) | 038 (`04f5b6e`), own check |
| Four-state reset | no unknown control output | pass (RTL and netlist) | 032 (`5a7b5d8`), own check |
| Size | about 72,000 cells, at most 71,849 in release 1.1 | 63,234 cells synthesized at 3 carriers and revision 1 | 038 (`04f5b6e`) |

Each hold figure is the sign-off command's, on its own extraction. The
router's timer on the flow's SPEF reads a few ps lower
(`release/reports/timing.txt`), and run 017 says where the difference
comes from.

The sign-off command reports these checks as not applicable:

- `frozen`, in the block's own configuration: that layout is rebuilt from
  the netlist every time. The ECO configurations judge it against release
  1.4's final DEF and pass it (base layers, ports, pins, pin order and
  outline unchanged).
- `antenna`: the ASAP7 kit has no antenna rules.
- `levels`: the block has no hardened block inside it, only SRAMs.
- `faults`: the configuration lists no planted fault of its own.
- `record`: a run with `--record` writes the figures instead of comparing
  them (runs 036 and 037 for the ECO configurations). The release runs 038
  and 039 compared them, within tolerance for each configuration.

`lock` is not applicable in a clone that has no locked limits beside it,
as in CI. It passed in runs 030 to 039.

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

At release 1.4.1 both blocks carry the same metal fix. Every figure of
the table below it stays as in release 1.4, except these:

| Figure | `lateen_dfe` 1.4.1 (run 038) | `lateen_dfe4` 1.4.1 (run 039) |
|---|---|---|
| `ID` | `0x4C440103` | `0x4C440104` |
| Synthesized cells / registers, revision 1 | 63,234 / 14,421 | 78,792 / 17,314 |
| Spares taken (groups), pin moves | 17 (42, 43), 62 | 16 (47, 38), 61 |
| Frozen: cells added, removed, resized, moved; nets rerouted | 0, 1, 0, 0; 39 | 0, 1, 0, 0; 38 |
| Worst setup at SS / hold at FF of the ECO's own endpoints | +1,274.3 / +31.4 ps | +1,268.9 / +27.4 ps |
| `mgmt_clk` sinks (release 1.4) | 1,104 (1,102) | 1,194 (1,192) |
| Chain 7 length (release 1.4) | 1,102 (1,100) | 1,192 (1,190) |
| Cell power on the workload at TT | 21.27 mW | 26.51 mW |
| Wire length | 341,923 um | 434,556 um |
| DRC windows holding a rerouted net, checked | 9 of 9, in 5 draws | 11 of 11, in 6 draws |

| Figure | `lateen_dfe` 1.4 (run 032, `5a7b5d8`) | `lateen_dfe4` 1.4 (run 033, `5a7b5d8`) | `lateen_dfe4` 1.3 (run 029, `0e909b5`) |
|---|---|---|---|
| Synthesized cells / registers | 63,191 / 14,419 | 78,617 / 17,312 | 78,494 / 17,312 |
| Placed cells / cell area | 71,390 / 11,548.5 um2 | 88,529 / 14,139.3 um2 | 86,065 / 13,852.7 um2 |
| Spare groups, cells, area | 46, 1,058, 161.0 um2 (1.41%) | 51, 1,275, 199.3 um2 (1.43%) | none |
| Largest distance from a cell to a group's centre | 16.1 um (22.8 um along the axes) | 17.0 um (24.0 um along the axes) | |
| Setup WNS / TNS at SS, every mode | +28.4 ps / 0 | +16.8 ps / 0 | +23.7 ps / 0 |
| Worst hold, every mode, SS / FF | +34.3 / +11.1 ps | +35.3 / +9.4 ps (a coefficient SRAM write input) | +34.2 / +6.4 ps (`test_si[1]`) |
| Worst hold from a scan input at FF | +14.8 ps (`test_si[0]`) | +23.6 ps (`test_si[2]`) | +6.4 ps (`test_si[1]`) |
| Hold margins, tree / route / ECO | 16.5 / 13.0 / 5.5 ps | 16.5 / 16.0 / 5.0 ps | 13.0 / 14.4 / 3.8 ps |
| Worst loss, placement / global route / extracted | 10.0 / 11.5 / 3.9 ps | 14.4 / 13.4 / 3.5 ps | 11.2 / 14.6 / 4.0 ps |
| Clock-gating slack, setup SS / hold FF | +121.0 / +82.6 ps | +154.5 / +73.9 ps (`make gating-slack`) | +126.9 / +71.8 ps |
| Port budgets, every mode and corner | met | met | met |
| Insertion `dsp_clk` / `conv_clk` at SS, limit 420 ps | 374.3 / 381.7 ps | 396.1 / 381.5 ps (own check) | 388.0 / 381.8 ps |
| Skew `dsp_clk` / `conv_clk` at SS, limit 80 ps | 60.9 / 11.6 ps | 66.5 / 21.0 ps (own check) | 57.6 / 18.3 ps |
| SRAM clock pins ahead of the registers, SS | 32.5 to 43.0 ps | 40.3 to 47.1 ps (`make clock-split`) | 39.5 to 43.7 ps |
| Hold buffers: placement, tree, route | 1,081: 1, 1,067, 13 | 1,387: 5, 1,262, 120 (`make hold-trace`) | 1,018: 11, 705, 302 |
| Hold buffers that serve only a margin | 363 | 893 | 556 |
| Cell power on the workload at TT | 21.26 mW | 26.51 mW on four carriers (+0.45%) | 26.39 mW |
| Static drop VDD / VSS, limit 3% | 0.93% / 0.87% | 0.96% / 0.85% | 0.96% / 0.85% |
| SLVT share, limit 28% | 0.9% | 1.7% (own check) | 2.0% |
| Starting / placed utilization | 53.5% / 62.0% | 54.0% / 62.5% | 53.9% / 61.6% |
| Wire length | 341,698 um | 434,303 um | 430,024 um |
| Global route overflow | 0 (1 edge over its adjusted capacity, with free tracks) | 0 (16 edges over their adjusted capacity, with free tracks) | 0 (2 edges) |
| Routing layers, DRC, LVS | M2 to M7, 0 in three draws of 58 of 288 windows, pass | M2 to M7, 0 in three draws of 68 of 338 windows, pass | M2 to M7, 0 in three draws of 68 of 338 windows, pass |
| Scan shift through all 8 chains | pass | pass, 17,289 scan flops (own check) | pass |
| Throughput, samples per `conv_clk` cycle | 1 | 1 on four carriers | 1 |
| Coverage, lines / branches, limit 90% | 97.6% / 95.2% | 97.6% / 95.0% | 97.6% / 95.0% |
| Mutants, all / control, limits 26 of 30 / 14 of 20 | 29 of 30 / 19 of 20 | 29 of 30 / 17 of 20 | 29 of 30 / 17 of 20 |

Each column's figures come from its run unless the row names a check
(`make gating-slack`, `make clock-split`, `make hold-trace`), which ran on
the same layout built on main at the same commit. The losses come from
`make hold-loss` with each run's sign-off folder. With the `dsp` chains
starting beside the test pins, the scan input ports of `lateen_dfe4` lose
3.5 ps from the placement estimate (21.8 ps before), and `test_si[1]` rose
from +6.4 to +24.0 ps at FF (runs 029 and 033).

## Open

- There is no layout of the release 1.5 RTL. The `[[rebuilt]]` entries of
  both `lateen_dfe` configurations name the SDC views by grade
  (`lateen_dfe_1229_*.sdc`, `lateen_dfe_1106_*.sdc`), which `make
  release-views` writes from the new layout, removing the views named by
  mode alone. Until then `release/views` holds release 1.4's views, and
  `rebuilt` cannot pass.
- The Liberty views of `lateen_dfe` are written at the 1,228.80 MHz grade
  and serve both. Their `dsp_clk` minimum period holds that grade's setup
  uncertainty, 2.72 ps less than the slower grade's (integration notes,
  Views).
- `make ci THREADS=4` on the 1.5 RTL gave 14 of 15 steps in 23.5 minutes.
  `check-floorplan` of `lateen_dfe` fails on its placed layout at
  813.80 ps: placement's repair put 11 repeaters on the chain 5 link from
  `u_rx_front.live` to `u_rx_fifo.g_gated.g_word[1].stored[15]`, and the
  check follows at most 8, so it reads the chain as ending there. Whether
  the link should stay off that tree or the check should follow further
  is not decided.
- `make release-reports` takes its sign-off excerpts from one run,
  `build/signoff/BLOCK` (for `lateen_dfe` the 904.22 ps configuration),
  and not yet from the 813.80 ps one.
- The whole sign-off of `lateen_dfe4`'s own configuration did not finish
  at 1.4.1: both starts were stopped to free memory for the ECO runs, after
  the kernel had ended sign-offs that ran four at once. Only its lock and
  view comparison ran (run 039, `rebuilt` 10 of 10). Its layout and digests
  are release 1.4's, signed off with the release bars in run 033.
- The metal ECO stage routes every touched net again in full, so a patch
  that adds one load to a large net moves that whole net's wires: in
  release 1.4.1 the two `mgmt_clk` leaf nets of each block, the
  management reset buffers (38 to 41 loads) and two scan enable nets.
  That widens the DRC windows to check (9 on `lateen_dfe`, 11 on
  `lateen_dfe4`) and changes the clock arrival of the leaves' other sinks
  slightly. Routing only the new branch was not tried.
- The spare groups hold two NAND2 cells each, and the fix's event decode
  needs four, so two OAI22 cells with each pair of inputs on one net stand
  in for the others. The read word of `lateen_dfe4` takes three cells of
  group 38, 18 to 24 um from the logic, because group 47 had no NOR2
  left.
- The stage takes a chain insertion only between two flops of the spare's
  own leaf net, which is stricter than the plan (it also allows a next
  flop whose leaf is no later at FF), because the stage has no timer.
- In release 1.4.1, the project's own equivalence of the ECO netlists was
  a combinational proof with the registers matched by name (`make eco-cec`); the
  sequential checker (`make equiv-final` at revision 1) was not run on
  them. Sign-off's `equiv` and `rtl` judged them too.
- A clear of `STATUS[3]` and a new error cannot meet in one cycle at the
  ports, so the bench checks a clear followed by an error. The model has
  no management reset, so its `REQUEST_ERROR` has none either.
- The metal ECO stage holds its own Tcl copy of the free-or-used rules of
  `scripts/spares.py`, which agree on both ECOs and the bad cases but are
  not tested against each other. The ECO's databases are read from DEF,
  so they no longer carry dont_touch on the spares, tie nets and revision
  cells, which matters only if a timing repair ever runs on them.
- The margins now stand above every loss seen, and no loss passes them on
  the released layouts (runs 030 to 033). They cost hold buffers: 1,081
  against 784 in `lateen_dfe` and 1,387 against 1,018 in `lateen_dfe4`,
  for a cell power within 0.5% of release 1.3.
- The chain ends are picked on the quick placement before the
  timing-driven one, which can draw an end flop away: chain 1 of
  `lateen_dfe` ends 77 um from `test_so[1]`, and the `dsp` chains of
  `lateen_dfe` start 28 to 43 um from their inputs. Nothing checks the end
  distance. The rule that keeps a synchronizer's first stage from closing a
  chain matches names with `sync` in them, and so misses the first stages
  of the FIFO pointer synchronizers (about 204 um from the test pins, so no
  chain can end there today).
- The `conv_clk` tree of `lateen_dfe` has one more level above its clock
  gates than in release 1.3 (a buffer of one load under the root), so every
  sink is about 25 ps later: 381.7 ps at SS against 358.5 ps, and `dsp_clk`
  374.3 against 367.4 ps. Both stay under the 420 ps limit, but later than
  release 1.1's 369.3 / 359.5 ps, which release 1.2 aimed to keep. In
  `lateen_dfe4` `dsp_clk` reads 396.1 ps, over the 390 ps aim of release 1.3
  (the limit is 420 ps), with one tree level more than release 1.2's.
  Neither cause was traced further.
- Every cell lies within 16.1 um (`lateen_dfe`) and 17.0 um
  (`lateen_dfe4`) of a spare group's centre in a straight line, but up to
  22.8 and 24.0 um along the axes. The spare area is 1.41% and 1.43% of the
  cell area, a little under the planned 1.5%, with 46 and 51 groups
  against the planned 40 and 48.
- The DRC deck of the sign-off command runs on a sample of the die's
  windows. Three draws passed on each layout of release 1.4, 58 of 288
  windows on `lateen_dfe` (run 032) and 68 of 338 on `lateen_dfe4` (run
  033); how far those draws overlap was not worked out. For the 1.4.1 ECO
  only the windows that hold a rerouted net were followed, draw by draw
  (`make drc-windows`): all 9 such windows on `lateen_dfe` and all
  11 on `lateen_dfe4` were checked, each draw with no violation.
- `make hold-loss` classes an end by the router's worst path to it at
  FF, so an end whose worst path starts at a port there only when that
  path is also the router's worst counts as a port. The worst hold from a
  port is therefore read from sign-off's own paths.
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
- `doc/release-1.4.rst`: spare cells, the metal revision and the
  metal-only ECO of release 1.4, with both blocks beside release 1.3 and
  the trial ECO.
- `doc/release-1.4.1.rst`: `STATUS[3]` `REQUEST_ERROR` built in metal
  alone on both blocks, with both ECO layouts beside release 1.4.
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
block, the sign-off command's bench at every grade of the block (`make
ci-bench`: lock, design, bench, coverage and mutants in the build grade's
configuration, design and bench in any other), the layout flow through
placement, equivalence of the placed netlist with the RTL, the sign-off
command's early checks on the placed design in each configuration, the
floorplan check, and the metal revision's tie pairs in the synthesized and
placed netlists at the RTL's own revision (`make rev-check`, `make
rev-check-placed`). The two blocks run side by side. `.ci/run` passed in a fresh clone with
an empty HOME at `289acc6`, after the release 1.4.1 commit: 17 of 17 steps in
25 minutes, on cores shared with two sign-off runs (15 minutes alone in
release 1.4).

Every target takes the block from `BLOCK` (`lateen_dfe` unless given), so
`make signoff BLOCK=lateen_dfe4` builds and signs off the four-carrier
block in `build/lateen_dfe4`. The layout flow's stage scripts and settings
are shared, and each block's own decisions stand in `flow/BLOCK/`: its
setup (top module and instance prefix), floorplan (outline, channels, SRAM
sites, fence, pins), clock (trunk, tree, SRAM clock pins) and ECO (hold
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
revision, the `LATEEN_METAL_REV` line of `rtl/lateen_dfe.sv` (2).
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
