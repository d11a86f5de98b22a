#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:?usage: coverage_run.sh BUILD_DIR [TEST] [THREADS] [DESIGN_JSON]}")
test=${2:-workload}
threads=${3:-4}
design=$(realpath "${4:-$root/design.json}")
mkdir -p "$out/run"

# DESIGN DESCRIPTION
# The bench runs as sign-off runs it: the description's RTL and bench macros, at the period of its first
# clock (dsp_clk), which the grade sets.
description() {
  python3 - "$design" "$root" "$1" <<'EOF'
import glob, json, os, sys
design, root, item = json.load(open(sys.argv[1])), sys.argv[2], sys.argv[3]
if item == "period":
    print(design["clocks"][0]["period_ns"])
elif item == "defines":
    print(" ".join(f"-D{name}={value}" for name, value in design["bench"].get("defines", {}).items()))
elif item == "files":
    files = [name for pattern in design["files"] for name in sorted(glob.glob(os.path.join(root, pattern)))]
    if not files:
        sys.exit(f"{sys.argv[1]}: no RTL file")
    print(" ".join(files))
EOF
}
period=$(description period)
defines=$(description defines)
rtl=$(description files)

# KIT CELLS
# The kit's own models of the gate and the OR need timing-check delayed signals, which Verilator leaves
# undriven. The tie cells of the metal revision are given here too, so that no kit file is read.
cat > "$out/cells.sv" <<'EOF'
/* verilator coverage_off */
module ICGx2_ASAP7_75t_R(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
module OR2x2_ASAP7_75t_R(output wire Y, input wire A, input wire B);
  assign Y = A | B;
endmodule
module TIEHIx1_ASAP7_75t_R(output wire H);
  assign H = 1'b1;
endmodule
module TIELOx1_ASAP7_75t_R(output wire L);
  assign L = 1'b0;
endmodule
/* verilator coverage_on */
EOF

# BUILD
# Every module is inlined, because a module kept apart shares one set of counters over its instances.
cd "$root"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --exe --build -j "$threads" --prefix Vbench \
  --top-module lateen_dfe_tb -o bench --x-initial unique --x-assign unique \
  --coverage-line --inline-mult -1 --Mdir "$out/obj" -I"$root/tb" -I"$root/rtl" \
  $defines "$root/scripts/coverage_main.cpp" "$out/cells.sv" "$root"/models/fakeram7_*.sv \
  $rtl "$root/tb/lateen_dfe_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# RUN
cd "$out/run"
ln -sfn "$root/tests" tests
rm -f coverage.dat
echo "period $period ns from $design"
"$out/obj/bench" +verilator+seed+1 +test="$test" +period_ns="$period" > run.log 2>&1
grep -q "BENCH PASS" run.log || { tail -20 run.log; exit 1; }
grep -E "^(test|BENCH) " run.log
