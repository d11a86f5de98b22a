#!/bin/bash
set -euo pipefail

work=$1
netlist=$2
stages=$3
top=$4
carriers=$5
metal_rev=$6
threads=$7
shift 7

# INPUTS
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# copies one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

source "$(dirname "$0")/equiv_libraries.sh"

# SCAN
# A netlist with stitched chains is compared in functional shift-off state. The chain outputs are
# dropped from both sides, because the RTL ties them low.
remove_ports=()
constants=""
if grep -q 'SDFH' "$work/in/netlist.v"; then
    remove_ports=(--remove-port test_so)
    constants="constants: {test_se: 0}"
    python3 - "$work/in/netlist.v" <<'PY'
import re, sys
path = sys.argv[1]
text = open(path).read()
head, body = text.split(";", 1)
head = re.sub(r"\s*,\s*test_so\b|\btest_so\s*,\s*", "", head, count=1)
body = re.sub(r"\boutput(\s+\[7:0\]\s+test_so\s*;)", r"wire\1", body, count=1)
open(path, "w").write(head + ";" + body)
PY
fi

# REFERENCE
parameters=()
if [ "$carriers" != default ]; then
    parameters=(-G NUM_CARRIERS=$carriers)
fi
if [ "$metal_rev" != default ]; then
    parameters+=(-D LATEEN_METAL_REV=$metal_rev)
fi
gatesyn ref --top $top "${parameters[@]}" "${lib_flags[@]}" "${remove_ports[@]}" \
    --threads $threads --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@"

# LAYOUT CELLS
# Taps and fillers have no function and no Liberty.
physical=$(grep -oE '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' "$work/in/netlist.v" | sort -u | sed "s/^ *//; s/.*/'&'/" | paste -sd, - || true)

# JOB
cd "$work"
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['dsp_clk', 'conv_clk', 'mgmt_clk', 'scan_clk']"
    echo "control_rule: off"
    [ -n "$constants" ] && echo "$constants"
    [ -n "$physical" ] && echo "ignored_cells: [$physical]"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 1800"
    echo "report_json: 'equiv.json'"
    echo "log_file: 'equiv.log'"
} > equiv.yaml
exec eqcheck --config equiv.yaml
