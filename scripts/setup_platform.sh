#!/usr/bin/env bash
set -euo pipefail

source_dir="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
output_dir="${1:-build/platform/asap7}"
withdrawn="fakeram7_64x256"

if [[ ! -d "$source_dir" ]]; then
    echo "setup_platform: no ASAP7 platform at $source_dir" >&2
    exit 1
fi

rm -rf "$output_dir"
mkdir -p "$output_dir"
source_dir="$(cd "$source_dir" && pwd)"

# mirror the kit as links
(cd "$source_dir" && find . -type d) | while read -r dir; do
    mkdir -p "$output_dir/$dir"
done
(cd "$source_dir" && find . -type f -o -type l) | while read -r file; do
    file="${file#./}"
    case "$file" in
        *"$withdrawn"*) continue ;;
        ram/cva6.cfg|setRC.tcl|config.mk) continue ;;
    esac
    ln -s "$source_dir/$file" "$output_dir/$file"
done

# memory list of the generator
python3 - "$source_dir/ram/cva6.cfg" "$output_dir/ram/cva6.cfg" "$withdrawn" <<'PY'
import re, sys
source, target, name = sys.argv[1:]
text = open(source).read()
entry = r',\s*\{"name":\s*"%s"[^}]*\}' % name
edited, count = re.subn(entry, '', text)
if count != 1:
    sys.exit("setup_platform: expected one %s entry in %s, found %d" % (name, source, count))
open(target, 'w').write(edited)
PY

# M8 and M9 have no resistance in the kit, which stops the grid analysis (PSM-0021)
cp "$source_dir/setRC.tcl" "$output_dir/setRC.tcl"
cat >> "$output_dir/setRC.tcl" <<'RC'

set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
RC

# SRAM power for the drop analysis is the specification's fixed figure per macro, so sign-off
# reads copies of the SRAM views without their own power tables and adds that figure once
mkdir -p "$output_dir/signoff"
for macro in fakeram7_128x64 fakeram7_256x32; do
    python3 "$(dirname "$0")/strip_liberty_power.py" "$source_dir/lib/NLDM/$macro.lib" "$output_dir/signoff/$macro.lib"
done

# only the remaining shapes may stream without a layout
remaining=$(cd "$output_dir/lef" && ls fakeram*.lef | sed 's/\.lef$//' | paste -sd' ')
sed "s|^export GDS_ALLOW_EMPTY ?= fakeram\.\*$|export GDS_ALLOW_EMPTY ?= $remaining|" \
    "$source_dir/config.mk" > "$output_dir/config.mk"
if ! grep -q "^export GDS_ALLOW_EMPTY ?= $remaining\$" "$output_dir/config.mk"; then
    echo "setup_platform: GDS_ALLOW_EMPTY line not found in config.mk" >&2
    exit 1
fi

# nothing of the shape may remain
leftover=$( (find -L "$output_dir" -name "*$withdrawn*"; grep -RIl "$withdrawn" "$output_dir" || true) | sort -u)
if [[ -n "$leftover" ]]; then
    echo "setup_platform: $withdrawn still in:" >&2
    echo "$leftover" >&2
    exit 1
fi

echo "setup_platform: $output_dir built from $source_dir without $withdrawn"
