#!/usr/bin/env bash
# Run-time copy of the ORFS ihp-sg13g2 platform with the two SRAM sizes of this chip added.
set -euo pipefail

dest=${1:?usage: make_platform.sh DEST}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
macros="RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist"

rm -rf "$dest.tmp"
mkdir -p "$(dirname "$dest")"
cp -rL "$FLOW_HOME/platforms/ihp-sg13g2" "$dest.tmp"

for macro in $macros; do
    cp "$kit/lef/$macro.lef" "$kit/gds/$macro.gds" "$kit/verilog/$macro.v" \
        --target-directory="$dest.tmp/lef"
    mv "$dest.tmp/lef/$macro.gds" "$dest.tmp/gds/"
    mv "$dest.tmp/lef/$macro.v" "$dest.tmp/verilog/"
    for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C; do
        cp "$kit/lib/${macro}_$corner.lib" "$dest.tmp/lib/"
    done
done

# The RTL instantiates sg13g2_slgcp_1 in its clock-gate wrapper, so it must stay usable.
sed -i '/^sg13g2_slgcp_1 \\$/d' "$dest.tmp/config.mk"
grep -q 'sg13g2_slgcp_1' "$dest.tmp/config.mk" && { echo "sg13g2_slgcp_1 still in DONT_USE_CELLS" >&2; exit 1; }

rm -rf "$dest"
mv "$dest.tmp" "$dest"
