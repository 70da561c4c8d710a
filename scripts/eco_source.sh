#!/bin/bash
# scripts/eco_source.sh FOLDER PATCH...: the design's RTL, testbench, unit tests and models
# copied into FOLDER/src with the ECO's patches applied, and FOLDER/design.json naming the
# copies. Every patch must apply exactly.
set -euo pipefail
folder=$1
shift
source=$folder/src
rm -rf "$source"
mkdir -p "$source"
cp -r rtl tb tests model design.json "$source"/
for patch in "$@"; do
    patch -d "$source" -p1 --no-backup-if-mismatch --fuzz=0 --quiet < "$patch"
    echo "applied $patch"
done
python3 - "$source" "$folder/design.json" <<'PY'
import json
import sys

source, output = sys.argv[1], sys.argv[2]
design = json.load(open(source + '/design.json'))
design['files'] = [source + '/' + name for name in design['files']]
design['bench']['files'] = [source + '/' + name for name in design['bench']['files']]
json.dump(design, open(output, 'w'), indent=2)
PY
