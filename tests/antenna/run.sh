#!/bin/bash
# The GDS antenna check's own test: tests/antenna/run.sh OUTDIR
# Writes the cases of tests/antenna/cases.py and runs scripts/gds_antenna.py on each; every
# case must get the verdict in expect.txt, and a failing one must name the expected layer and
# pin. Exit status 1 on any difference.
set -uo pipefail
out=$(mkdir -p "$1" && realpath "$1")
kit=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd
klayout -b -r tests/antenna/cases.py -rd out="$out" || exit 1
status=0
while read -r name verdict layer pin; do
    klayout -b -r scripts/gds_antenna.py -rd gds="$out/$name.gds" -rd def_file="$out/$name.def" \
        -rd tech_lef="$kit/techlef/sky130_fd_sc_hd__nom.tlef" -rd lefs="$out/TCELL.lef" \
        -rd report="$out/$name.json" -rd threads=2 > "$out/$name.log" 2>&1
    got=$(grep -E "^(PASS|FAIL)" "$out/$name.log" | tail -n 1 | cut -d: -f1)
    if [ "$got" != "$verdict" ]; then
        echo "FAIL $name: $got, expected $verdict (log $out/$name.log)"; status=1; continue
    fi
    if [ "$verdict" = FAIL ] && ! grep -q "^$layer ratio .* pins $pin" "$out/$name.log"; then
        echo "FAIL $name: no $layer finding on $pin (log $out/$name.log)"; status=1; continue
    fi
    echo "PASS $name: $verdict$( [ "$verdict" = FAIL ] && echo " on $layer at $pin")"
done < "$out/expect.txt"
exit $status
