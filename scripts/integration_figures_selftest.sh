#!/usr/bin/env bash
# usage: scripts/integration_figures_selftest.sh [BUILD_DIR]
# Runs the generator on copies of BUILD_DIR under /tmp, once whole and then with one input broken in each
# case, and expects it to refuse every broken copy with a message that names what is wrong.
set -euo pipefail

build=$(cd "${1:-build}" && pwd)
generator=$(cd "$(dirname "$0")" && pwd)/integration_figures.py
work=$(mktemp -d /tmp/integration_figures_selftest.XXXXXX)
trap 'rm -rf "$work"' EXIT

inputs=(handoff/manifest.txt signoff/tsa_top/report.json signoff/tsa_band/report.json tsa_top/final.def
    checks/scan-top.log checks/scan-band.log platform/asap7/lef)
for level in tsa_top tsa_band; do
    inputs+=("handoff/$level/$level.lef")
    for corner in slow typical fast; do
        inputs+=("handoff/$level/${level}_$corner.lib")
    done
    for mode in func shift; do
        for corner in slow typical fast; do
            inputs+=("handoff/$level/${level}_${mode}_$corner.sdc")
        done
    done
done

# links into the build, so that nothing in it can be written
mirror() {
    local copy=$work/$1
    for input in "${inputs[@]}"; do
        if [[ ! -e $build/$input ]]; then
            echo "integration_figures selftest: FAIL, $build has no $input to test with" >&2
            exit 1
        fi
        mkdir -p "$(dirname "$copy/$input")"
        ln -s "$build/$input" "$copy/$input"
    done
    echo "$copy"
}

# a private copy of one input, to be broken
detach() {
    local file=$1
    cp --remove-destination "$(readlink "$file")" "$file"
}

failed=0
expect_refusal() {
    local name=$1 copy=$2 text=$3
    local log=$work/$name.log
    echo "previous" > "$work/$name.rst"
    if python3 "$generator" "$copy" selftest -o "$work/$name.rst" > "$log" 2>&1; then
        echo "integration_figures selftest: FAIL, $name was accepted"
        failed=1
    elif ! grep -qF -- "$text" "$log"; then
        echo "integration_figures selftest: FAIL, $name was refused without naming \"$text\": $(cat "$log")"
        failed=1
    elif [[ $(cat "$work/$name.rst") != previous ]]; then
        echo "integration_figures selftest: FAIL, $name replaced the output file although it was refused"
        failed=1
    else
        echo "integration_figures selftest: $name refused as expected: $(cat "$log")"
    fi
}

# the whole copy must pass, or the refusals below prove nothing
copy=$(mirror whole)
if ! python3 "$generator" "$copy" selftest > "$work/whole.rst" 2> "$work/whole.log" \
    || ! grep -q '^\.\. end signoff$' "$work/whole.rst"; then
    echo "integration_figures selftest: FAIL, the unbroken copy of $build was refused: $(cat "$work/whole.log")"
    exit 1
fi
echo "integration_figures selftest: unbroken copy accepted"

copy=$(mirror missing_liberty)
rm "$copy/handoff/tsa_top/tsa_top_typical.lib"
expect_refusal missing_liberty "$copy" "tsa_top_typical.lib"

copy=$(mirror missing_figure)
detach "$copy/signoff/tsa_band/report.json"
python3 - "$copy/signoff/tsa_band/report.json" <<'EOF'
import json
import sys
report = json.load(open(sys.argv[1]))
del report["figures"]["clock_arrival_core_clk_func_FF_ns"]
json.dump(report, open(sys.argv[1], "w"))
EOF
expect_refusal missing_figure "$copy" "figure clock_arrival_core_clk_func_FF_ns"

copy=$(mirror failed_scan)
detach "$copy/checks/scan-top.log"
sed -i '/^scan_shift: PASS/d' "$copy/checks/scan-top.log"
expect_refusal failed_scan "$copy" "PASS line of tsa_top"

copy=$(mirror changed_view)
detach "$copy/handoff/tsa_band/tsa_band.lef"
sed -i 's/^  SIZE .*/  SIZE 1.0 BY 1.0 ;/' "$copy/handoff/tsa_band/tsa_band.lef"
expect_refusal changed_view "$copy" "tsa_band.lef differs from its digest"

copy=$(mirror missing_reserve)
detach "$copy/tsa_top/final.def"
sed -i '/^BLOCKAGES/,/^END BLOCKAGES/d' "$copy/tsa_top/final.def"
expect_refusal missing_reserve "$copy" "M7 obstructions"

if [[ $failed != 0 ]]; then
    echo "integration_figures selftest: FAIL"
    exit 1
fi
echo "integration_figures selftest: PASS, every broken copy refused"
