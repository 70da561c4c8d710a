#!/bin/bash
# scripts/gds.sh BUILD: stream BUILD/final.def to BUILD/final.gds with the kit's cell and
# SRAM layouts merged in, through the flow's klayout technology and merge script.
# The technology file names its LEFs relative to the DEF's folder, so it is written there.
set -euo pipefail
build=$(realpath "$1")
lib=$PDK_ROOT/sky130A/libs.ref
srams="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_1kbyte_1rw1r_32x256_8"
lefs="$lib/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef $lib/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef"
gds="$lib/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds"
for macro in $srams; do
    lefs="$lefs $build/platform/$macro.lef"
    gds="$gds $lib/sky130_sram_macros/gds/$macro.gds"
done
python3 "$FLOW_HOME/util/generate_klayout_tech.py" --template "$FLOW_HOME/platforms/sky130hd/sky130hd.lyt" \
    --output "$build/klayout.lyt" --reference-dir "$build" --lef-files $lefs
rm -f "$build/final.gds"
klayout -zz -rd design_name=iecc -rd in_def="$build/final.def" -rd in_files="$gds" \
    -rd seal_file="" -rd out_file="$build/final.gds.tmp" -rd tech_file="$build/klayout.lyt" \
    -rd layer_map="" -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/gds_merge.log"
if grep -q "ERROR" "$build/gds_merge.log"; then echo "FAIL: errors in the merge" >&2; exit 1; fi
mv "$build/final.gds.tmp" "$build/final.gds"
echo "final.gds: $(stat -c %s "$build/final.gds") bytes"
