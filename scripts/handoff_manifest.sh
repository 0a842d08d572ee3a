#!/usr/bin/env bash
# usage: scripts/handoff_manifest.sh HANDOFF_DIR RUN PARTITION_VIEWS_DIR
# Writes HANDOFF_DIR/manifest.txt and checks that the partition's handed-off LEF and Liberty are the files
# in PARTITION_VIEWS_DIR, from which the top was built and signed off. The handed-off Liberty carries pin
# limits that the views do not, and is compared without those lines.
set -euo pipefail

handoff=$1
run=$2
views=$3

for file in tsa_band.lef tsa_band_slow.lib tsa_band_typical.lib tsa_band_fast.lib; do
    if [[ ! -f $handoff/tsa_band/$file || ! -f $views/$file ]]; then
        echo "HANDOFF FAIL: $file missing in $handoff/tsa_band or $views"
        exit 1
    fi
    if ! grep -vE '^\s*(max_transition|max_capacitance) : [0-9.]+;$' "$handoff/tsa_band/$file" | cmp -s - "$views/$file"; then
        echo "HANDOFF FAIL: $handoff/tsa_band/$file differs from $views/$file, the view the top was built on"
        exit 1
    fi
done

commit=$(git rev-parse HEAD 2>/dev/null || echo unknown)
if [[ -n $(git status --porcelain --untracked-files=no 2>/dev/null) ]]; then
    commit="$commit with local changes"
fi

{
    echo "run $run"
    echo "commit $commit"
    echo "written $(date -u +%Y-%m-%dT%H:%M:%SZ)"
    echo
    (cd "$handoff" && find . -type f ! -name manifest.txt -printf '%P\n' | sort | xargs sha256sum)
} > "$handoff/manifest.txt"
echo "HANDOFF PASS: $(grep -c '  ' "$handoff/manifest.txt") files in $handoff/manifest.txt, partition views the same as in $views"
