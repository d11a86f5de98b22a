#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:?usage: coverage_run.sh BUILD_DIR [TEST] [THREADS]}")
test=${2:-workload}
threads=${3:-4}
mkdir -p "$out/run"

# KIT CELLS
# The kit's own models of these two cells need timing-check delayed signals, which Verilator leaves undriven.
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
/* verilator coverage_on */
EOF

# BUILD
# Every module is inlined, because a module kept apart shares one set of counters over its instances.
cd "$root"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --exe --build -j "$threads" --prefix Vbench \
  --top-module lateen_dfe_tb -o bench --x-initial unique --x-assign unique \
  --coverage-line --inline-mult -1 --Mdir "$out/obj" -I"$root/tb" -I"$root/rtl" \
  "$root/scripts/coverage_main.cpp" "$out/cells.sv" "$root"/models/fakeram7_*.sv \
  "$root"/rtl/*.sv "$root/tb/lateen_dfe_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

# RUN
cd "$out/run"
ln -sfn "$root/tests" tests
rm -f coverage.dat
"$out/obj/bench" +verilator+seed+1 +test="$test" +period_ns=0.90422 > run.log 2>&1
grep -q "BENCH PASS" run.log || { tail -20 run.log; exit 1; }
grep -E "^(test|BENCH) " run.log
