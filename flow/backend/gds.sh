#!/usr/bin/env bash
# Final GDS: cells merged onto the routed DEF, seal ring at the die edge, metal and active fill
set -euo pipefail

build=${1:?usage: gds.sh BUILD_FOLDER}
platform=${PLATFORM_DIR:?PLATFORM_DIR is not set}
flow_home=${FLOW_HOME:?FLOW_HOME is not set}
kit=$PDK_ROOT/ihp-sg13g2
here=$(cd "$(dirname "$0")" && pwd)
export PDK=ihp-sg13g2
export KLAYOUT_PATH=$kit/libs.tech/klayout

# Technology file
# KLayout finds the LEFs relative to the DEF's folder, so the .lyt is written beside the DEF.
python3 "$flow_home/util/generate_klayout_tech.py" \
    --template "$platform/sg13g2.lyt" \
    --output "$build/klayout.lyt" \
    --lef-files "$platform/lef/sg13g2_tech.lef" "$platform/lef/sg13g2_stdcell.lef" \
        "$platform/lef/sg13g2_io.lef" "$platform/lef/bondpad_70x70.lef" \
        "$platform/lef/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef" \
        "$platform/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
    --reference-dir "$build" \
    --map-files "$platform/sg13g2.map"

# Merge
cells="$platform/gds/sg13g2_stdcell.gds $platform/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds
       $platform/gds/RM_IHPSG13_1P_1024x32_c2_bm_bist.gds $platform/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds"
# The SRAM views hold empty placeholder cells of their bit-cell kit, which are allowed to stay empty.
GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
klayout -zz -rd design_name=dbf_chip \
    -rd in_def="$build/6_final.def" \
    -rd in_files="$cells" \
    -rd seal_file="" \
    -rd out_file="$build/6_1_merged.gds" \
    -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="" \
    -r "$flow_home/util/def2stream.py"

# Seal ring
# The PCell takes the die's height as its width argument, so the two are passed crossed and the result is checked.
units=$(awk '/^UNITS DISTANCE MICRONS/ {print $4}' "$build/6_final.def")
read -r die_width die_height < <(awk -v units="$units" '/^DIEAREA/ {print ($7 - $3) / units, ($8 - $4) / units}' "$build/6_final.def")
klayout -n sg13g2 -zz -r "$kit/libs.tech/klayout/tech/scripts/sealring.py" \
    -rd width="$die_height" -rd height="$die_width" \
    -rd input="$build/6_1_merged.gds" -rd output="$build/6_2_sealed.gds"
python3 - "$build/6_2_sealed.gds" "$die_width" "$die_height" <<'CHECK'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
seal = db.Region(layout.cell("dbf_chip").begin_shapes_rec(layout.layer(39, 4))).bbox().to_dtype(layout.dbu)
width, height = float(sys.argv[2]), float(sys.argv[3])
if abs(seal.width() - width) > 0.01 or abs(seal.height() - height) > 0.01:
    sys.exit(f"seal ring spans {seal.width()} x {seal.height()} um, the die {width} x {height} um")
print(f"seal ring {seal.width()} x {seal.height()} um")
CHECK

# Fill
# Activ and GatPoly are filled in tiles by our own script, because the kit's filler takes too
# long on them at this die size. The kit's filler then does Metal1 to TopMetal2, but keeps 1.5 to
# 2 um from every wire and leaves the rows' Metal2 to Metal4 under 25% in 800 um windows, so our
# own bars and squares fill between the signal wires there.
python3 "$here/active_fill.py" "$build/6_2_sealed.gds" "$build/6_3_active_fill.gds" dbf_chip
klayout -n sg13g2 -zz -r "$kit/libs.tech/klayout/tech/scripts/filler.py" \
    -rd output_file="$build/6_4_kit_fill.gds" -rd no_activ "$build/6_3_active_fill.gds"
python3 "$here/metal_fill.py" "$build/6_4_kit_fill.gds" "$build/6_final.gds" dbf_chip

echo "wrote $build/6_final.gds"
