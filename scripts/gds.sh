#!/bin/bash
# scripts/gds.sh BUILD: stream BUILD/iecc.def to BUILD/iecc.gds with the kit's cell and
# SRAM layouts merged in, through the flow's klayout technology and merge script, with the
# LEFs that the flow read (flow/platform.tcl).
# The technology file names its LEFs relative to the DEF's folder, so it is written there.
set -euo pipefail
build=$(realpath "$1")
lib=$PDK_ROOT/sky130A/libs.ref
srams="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8"
lefs="$lib/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $build/platform/sky130_fd_sc_hd.lef"
gds="$lib/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"
for macro in $srams; do
    lefs="$lefs $build/platform/$macro.lef"
    gds="$gds $lib/sky130_sram_macros/gds/$macro.gds"
done
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$FLOW_HOME/platforms/sky130hd/sky130hd.lyt" \
    --output "$build/klayout.lyt" --reference-dir "$build" --lef-files $lefs
rm -f "$build/iecc.gds"
klayout -zz -rd design_name=iecc -rd in_def="$build/iecc.def" -rd in_files="$gds" \
    -rd seal_file="" -rd out_file="$build/iecc.tmp.gds" -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/gds_merge.log"
if grep -q "ERROR" "$build/gds_merge.log"; then echo "FAIL: errors in the merge" >&2; exit 1; fi
klayout -b -r scripts/gds_fill_layers.py -rd gds="$build/iecc.tmp.gds" -rd def_file="$build/iecc.def" > "$build/gds_fill.log" 2>&1
cat "$build/gds_fill.log"
if grep -q "^FAIL" "$build/gds_fill.log" || [ "$(grep -c " fill: " "$build/gds_fill.log")" -ne 5 ]; then
    echo "FAIL: metal fill not moved to the kit's fill layers" >&2
    exit 1
fi
mv "$build/iecc.tmp.gds" "$build/iecc.gds"
echo "iecc.gds: $(stat -c %s "$build/iecc.gds") bytes"
