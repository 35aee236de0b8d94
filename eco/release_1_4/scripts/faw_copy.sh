#!/bin/bash
# Patched copy of release 1.4

# Copy rtl/ and tb/ to the build folder, apply the ECO's patches there and write the copy's design file
# The committed rtl/ and tb/ stay release 1.3's, so make rebuilds release 1.3 from them.
set -euo pipefail
copy=${1:-build/faw}

echo "faw_copy: copying rtl/ and tb/ to $copy"
rm -rf "$copy/rtl" "$copy/tb"
mkdir -p "$copy"
cp -r rtl tb "$copy/"

for patch_file in eco/dcc_faw_rtl.patch eco/dcc_faw_tb.patch; do
  if [ ! -f "$patch_file" ]; then
    echo "faw_copy: missing $patch_file" >&2
    exit 1
  fi
  echo "faw_copy: applying $patch_file"
  patch --no-backup-if-mismatch --forward --batch -d "$copy" -p1 < "$patch_file"
done

# point the copy's design file at the patched sources
python3 - "$copy" > "$copy/design.json.new" <<'PYTHON'
import json
import sys

copy = sys.argv[1]
design = json.load(open("design.json"))

def moved(path):
    for folder in ("rtl/", "tb/"):
        if path.startswith(folder):
            return f"{copy}/{path}"
    return path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
for name in design["files"] + design["bench"]["files"] + [design["model"]]:
    open(name).close()
json.dump(design, sys.stdout, indent=2)
print()
PYTHON
mv "$copy/design.json.new" "$copy/design.json"
echo "faw_copy: wrote $copy/design.json"
