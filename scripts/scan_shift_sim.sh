#!/usr/bin/env bash
set -uo pipefail

if (( $# < 2 )); then
    echo "usage: scan_shift_sim.sh WORK_DIR PARTITION_NETLIST [TOP_NETLIST]" >&2
    exit 2
fi
work=$1
netlists=("${@:2}")
top=tsa_band
(( $# == 3 )) && top=tsa_top
platform=${PLATFORM_DIR:-build/platform/asap7}
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: FAIL $top, $1"
    exit 2
}

for tool in openroad verilator; do
    command -v $tool >/dev/null || fail "no $tool"
done
for netlist in "${netlists[@]}"; do
    [[ -s $netlist ]] || fail "$netlist is missing or empty"
done
kit=$platform/verilog/stdcell
models=(tb/tsa_sequential_cells.sv "$kit"/empty.v)
for group in AO INVBUF OA SIMPLE; do
    models+=("$kit"/asap7sc7p5t_${group}_RVT_TT_201020.v)
done
for model in "${models[@]}"; do
    [[ -s $model ]] || fail "no cell model $model"
done
rm -rf "$work"
mkdir -p "$work/cells"

# expected length and polarity of each chain, from the netlist
started=$SECONDS
if ! VT_LIST="LVT RVT SLVT" MACROS="fakeram7_128x64 fakeram7_256x32" PLATFORM_DIR=$platform \
        NETLISTS="${netlists[*]}" TOP=$top OUT=$work/chains.txt \
        timeout 600 openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift_sim.tcl > "$work/trace.log" 2>&1; then
    grep -E "scan trace|Error" "$work/trace.log" | tail -5
    fail "the chains could not be traced (log $work/trace.log)"
fi
grep "^scan trace" "$work/trace.log"
trace_time=$((SECONDS - started))

# the kit ships Verilog for RVT only; the other flavours differ by name alone
for model in "${models[@]}"; do
    for vt in L SL R; do
        sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/$vt.$(basename "$model")"
    done
done

# build
started=$SECONDS
chains=$(grep -c . "$work/chains.txt")
if ! timeout 3600 verilator --binary --timing -j 4 --top-module tsa_scan_shift_tb -GCHAINS="$chains" -DDUT="$top" \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique -Mdir "$work/obj" \
        tb/tsa_scan_shift_tb.sv sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv "$work"/cells/* "${netlists[@]}" \
        > "$work/build.log" 2>&1; then
    grep "%Error" "$work/build.log" | head -5
    fail "Verilator could not build the simulation (log $work/build.log)"
fi
build_time=$((SECONDS - started))

# shift, from random flop states
started=$SECONDS
expected=$(awk '{printf " +flops%d=%d +invert%d=%d", $1, $2, $1, $3}' "$work/chains.txt")
timeout 600 "$work/obj/Vtsa_scan_shift_tb" +verilator+seed+7 +verilator+rand+reset+2 $expected > "$work/shift.log" 2>&1
status=$?
run_time=$((SECONDS - started))
grep "^scan_shift" "$work/shift.log"
times="trace $trace_time s, build $build_time s, shift $run_time s"

flops=$(awk '{total += $2} END {print total}' "$work/chains.txt")
if (( status != 0 )) || ! grep -q "^scan_shift: shifted" "$work/shift.log"; then
    grep -q "^scan_shift: FAIL" "$work/shift.log" || fail "the simulation did not finish (exit $status, log $work/shift.log)"
    failed=$(grep -m1 "^scan_shift: FAIL" "$work/shift.log")
    echo "scan_shift: FAIL $top, ${failed#scan_shift: FAIL } of $flops flops do not shift ($times)"
    exit 1
fi
echo "scan_shift: PASS $top, $chains chains, $flops flops, each shifted with its length and polarity ($times)"
