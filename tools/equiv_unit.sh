#!/bin/bash
set -uo pipefail

work=$1
unit=$2
threads=$3
budget=$4
shift 4

# UNIT
# A unit is a module name, with the parameters of its instance after a colon (NUM_CARRIERS=3 or
# WIDTH=36,DEPTH=16), and after a second colon those that only the gated RTL has (WORD_GATES=1).
module=${unit%%:*}
parameters=-
new_parameters=-
if [[ $unit == *:* ]]; then
    rest=${unit#*:}
    parameters=${rest%%:*}
    new_parameters=$parameters
    if [[ $rest == *:* ]]; then
        new_parameters=$parameters,${rest#*:}
    fi
fi
[ -n "$parameters" ] || parameters=-
new_parameters=${new_parameters#,}
[ -n "$new_parameters" ] || new_parameters=-

# SOURCES
# The release files come first, then the new ones, parted by "--".
release_files=()
while [ $# -gt 0 ] && [ "$1" != -- ]; do
    release_files+=("$1")
    shift
done
shift
new_files=("$@")

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# copies one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/release" "$work/new"
mkdir -p "$work/in"
start=$(date +%s)

verdict() {
    printf '%-22s %-28s %5d s\n' "$module" "$1" $(($(date +%s) - start))
    exit "$2"
}

# NETLISTS
# Both sides are synthesized alone with the same script, so their sums and products come out alike.
synth_script=$(dirname "$0")/synth_unit.tcl
gatesyn "$synth_script" "$work/release" "$module" "$parameters" "$threads" "${release_files[@]}" \
    > "$work/synth_release.log" 2>&1 || verdict "release synthesis failed" 5
gatesyn "$synth_script" "$work/new" "$module" "$new_parameters" "$threads" "${new_files[@]}" \
    > "$work/synth_new.log" 2>&1 || verdict "synthesis failed" 5
for side in release new; do
    cp "$work/$side/$module.v" "$work/in/$side.v"
    cp -r "$work/$side/stages" "$work/in/${side}_stages"
done

# TEST ENABLE
# A copy of the new netlist turns test_se into a wire held at 0, the functional state in which the gated
# unit must act as the release did. A release unit that already had the port (unused there) is tied alike.
tie_test_enable() {
    python3 - "$1" "$2" "$3" <<'PY'
import re, sys
source, target, required = sys.argv[1], sys.argv[2], sys.argv[3] == "required"
text = open(source).read()
head, body = text.split(";", 1)
head, count = re.subn(r"\s*,\s*test_se\b", "", head, count=1)
body, declared = re.subn(r"\n(\s*)input test_se;", r"\n\1wire test_se;\n\1assign test_se = 1'b0;", body, count=1)
if count != declared or (required and count != 1):
    sys.exit("no test_se input in " + source)
open(target, "w").write(head + ";" + body)
PY
}
tie_test_enable "$work/in/new.v" "$work/in/new_tied.v" required || verdict "no test_se input" 5
tie_test_enable "$work/in/release.v" "$work/in/release_tied.v" optional || verdict "release test_se unreadable" 5

# CLOCKS
# Clock inputs are named clk or end in _clk.
clocks=$(grep -oE '^\s*input\s+(\w+_)?clk;' "$work/in/new.v" | sed -E 's/^\s*input\s+//; s/;//' | sed "s/.*/'&'/" | paste -sd, -)
[ -n "$clocks" ] || verdict "no clock input" 5

# REFERENCES
source "$(dirname "$0")/equiv_libraries.sh"

flags_of() {
    [ "$1" = - ] && return
    IFS=, read -ra pairs <<< "$1"
    for pair in "${pairs[@]}"; do
        printf -- '-G\n%s\n' "$pair"
    done
}
mapfile -t parameter_flags < <(flags_of "$parameters")
mapfile -t new_parameter_flags < <(flags_of "$new_parameters")
gatesyn ref --top "$module" "${parameter_flags[@]}" "${lib_flags[@]}" --threads "$threads" \
    --findings "$work/in/release_rtl.findings" -o "$work/in/release_rtl.v" "${release_files[@]}" \
    > "$work/ref_release.log" 2>&1 || verdict "release reference failed" 4
gatesyn ref --top "$module" "${new_parameter_flags[@]}" "${lib_flags[@]}" --threads "$threads" \
    --findings "$work/in/new_rtl.findings" -o "$work/in/new_rtl.v" "${new_files[@]}" \
    > "$work/ref_new.log" 2>&1 || verdict "reference failed" 4

# JOBS
# $1 job name, $2 golden, $3 candidate, $4 seconds, then further lines.
write_job() {
    local name=$1 golden=$2 candidate=$3 seconds=$4
    shift 4
    {
        echo "input_paths:"
        echo "  - [$golden]"
        echo "  - [$candidate]"
        echo "verilog_design1_top: '$module'"
        echo "verilog_design2_top: '$module'"
        echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
        echo "mode: replace"
        echo "golden_x: free"
        echo "clock: [$clocks]"
        echo "control_rule: off"
        printf '%s\n' "$@"
        echo "threads: $threads"
        echo "budget_wall_s: $seconds"
        echo "report_json: '$name.json'"
        echo "log_file: '$name.log'"
    } > "$work/$name.yaml"
}

# The outer limit only catches a checker that overruns its own budget.
run_job() {
    timeout $(($2 + 300)) eqcheck --config "$1.yaml" > "$1.out" 2>&1
}

cd "$work"

# EACH SIDE AGAINST ITS RTL
# The stages of each synthesis guide the checker through the constant-coefficient sums, which it does not
# decide unaided within the budget.
for side in release new; do
    seconds=$((budget / 4))
    write_job equiv_$side "'in/${side}_rtl.v', 'in/${side}_rtl.v.boxes'" "'in/$side.v', 'in/${side}_rtl.v.boxes'" \
        $seconds "coarse_cells: true" "hints: ['in/${side}_stages']"
    run_job equiv_$side $seconds
    status=$?
    case $status in
        0) ;;
        2|124) verdict "$side netlist: no answer" 2 ;;
        *) verdict "$side netlist: exit $status" 6 ;;
    esac
done

# RELEASE NETLIST TO GATED NETLIST
# Registers are free and the clock gates read as enables, so each gated bank is compared with its release
# register through the gate's enable.
seconds=$((budget - ($(date +%s) - start)))
write_job equiv_gated "'in/release_tied.v'" "'in/new_tied.v'" $seconds "clock_gates: as_enables"
run_job equiv_gated $seconds
status=$?
case $status in
    0) verdict EQUIVALENT 0 ;;
    1) verdict NOT-EQUIVALENT 1 ;;
    2|124) verdict "no answer" 2 ;;
    3|4) verdict "input refused" "$status" ;;
    *) verdict "checker failed" "$status" ;;
esac
