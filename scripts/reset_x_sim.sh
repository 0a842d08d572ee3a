#!/usr/bin/env bash
set -uo pipefail

# -r swaps one RTL file for another, for the check's own test
replaced=
if [[ ${1:-} == -r ]]; then
    replaced=$2
    shift 2
fi
if (( $# != 1 && $# != 3 )); then
    echo "usage: reset_x_sim.sh [-r RTL_FILE=REPLACEMENT] WORK_DIR [PARTITION_NETLIST TOP_NETLIST]" >&2
    exit 2
fi
work=$1
platform=${PLATFORM_DIR:-build/platform/asap7}
cd "$(dirname "$0")/.."

fail() {
    echo "reset_x: FAIL $design, $1"
    exit 2
}

# the RTL of the top, or the two netlists with the kit's cell models
if (( $# == 1 )); then
    design=RTL
    sources=($(python3 -c 'import json; print(" ".join(json.load(open("designs/tsa_top.json"))["files"]))')) \
        || fail "designs/tsa_top.json cannot be read"
    models=(tb/tsa_sequential_cells.sv)
    if [[ -n $replaced ]]; then
        [[ " ${sources[*]} " == *" ${replaced%%=*} "* ]] || fail "${replaced%%=*} is not an RTL file of the top"
        for index in "${!sources[@]}"; do
            [[ ${sources[$index]} == "${replaced%%=*}" ]] && sources[$index]=${replaced#*=}
        done
        design="RTL with ${replaced#*=}"
    fi
else
    design=netlist
    sources=("$2" "$3")
    kit=$platform/verilog/stdcell
    models=(tb/tsa_sequential_cells.sv "$kit"/empty.v)
    for group in AO INVBUF OA SIMPLE; do
        models+=("$kit"/asap7sc7p5t_${group}_RVT_TT_201020.v)
    done
fi
command -v iverilog >/dev/null || fail "no iverilog"
for file in "${sources[@]}" "${models[@]}" sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv; do
    [[ -s $file ]] || fail "$file is missing or empty"
done
rm -rf "$work"
mkdir -p "$work/cells"

# the kit's Verilog is RVT only; the other flavours differ by name alone
for model in "${models[@]}"; do
    for vt in L SL R; do
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/$vt.$(basename "$model")"
    done
done

started=$SECONDS
if ! timeout 600 iverilog -g2012 -gsupported-assertions -o "$work/reset_x.vvp" -s tsa_reset_x_tb tb/tsa_reset_x_tb.sv \
        sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv "$work"/cells/* "${sources[@]}" > "$work/build.log" 2>&1; then
    head -5 "$work/build.log"
    fail "Icarus could not build the simulation (log $work/build.log)"
fi
build_time=$((SECONDS - started))

started=$SECONDS
timeout 3600 vvp -n "$work/reset_x.vvp" > "$work/reset_x.log" 2>&1
status=$?
run_time=$((SECONDS - started))
grep "^reset_x" "$work/reset_x.log"
times="build $build_time s, simulation $run_time s"

# an assertion of the RTL that fires fails the check too
if grep -q "^ERROR:" "$work/reset_x.log"; then
    grep -m5 "^ERROR:" "$work/reset_x.log"
    echo "reset_x: FAIL $design, $(grep -c "^ERROR:" "$work/reset_x.log") assertion errors ($times)"
    exit 1
fi

summary=$(grep "^reset_x: [0-9]* cycles checked" "$work/reset_x.log")
if (( status != 0 )) || [[ -z $summary ]]; then
    grep -q "^reset_x: FAIL" "$work/reset_x.log" || fail "the simulation did not finish (exit $status, log $work/reset_x.log)"
    echo "reset_x: FAIL $design, control outputs unknown or high in reset ($times)"
    exit 1
fi
echo "reset_x: PASS $design, no control output unknown after reset, ${summary#reset_x: } ($times)"
