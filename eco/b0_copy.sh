#!/usr/bin/env bash
# B0 copy of the design
set -euo pipefail
cd "$(dirname "$0")/.."

copy=build/b0

# copy the frozen sources
echo "b0: copying rtl/ and tb/ to $copy"
mkdir -p "$copy"
rm -rf "$copy/rtl" "$copy/tb"
cp -r rtl tb "$copy/"

# apply the ECO patches
# No fuzz is allowed, so a patch that no longer matches the frozen RTL stops the copy.
for patch_file in eco/b0_*.patch; do
  echo "b0: applying $patch_file"
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$copy" < "$patch_file"
done

# write the design description
# Files move to the copy, each bench run takes its B0 case where the rule changes it, and
# the cases of B0 alone are added.
echo "b0: writing $copy/design.json"
python3 - "$copy" <<'EOF'
import glob
import json
import os
import sys

copy = sys.argv[1]
with open("design.json") as handle:
    design = json.load(handle)

design["files"] = [os.path.join(copy, name) for name in design["files"]]
design["bench"]["files"] = [os.path.join(copy, name) for name in design["bench"]["files"]]

plusargs = []
for entry in design["bench"]["plusargs"]:
    test, _, rest = entry.partition(" ")
    name = test.split("=", 1)[1]
    if os.path.exists(f"tests/cases/b0_{name}.stim"):
        entry = f"+test=b0_{name} {rest}".strip()
    plusargs.append(entry)
    print(f"b0: bench run {entry}")
for stim in sorted(glob.glob("tests/cases/b0_*.stim")):
    entry = "+test=" + os.path.basename(stim)[:-len(".stim")]
    if entry not in plusargs:
        plusargs.append(entry)
        print(f"b0: bench run {entry}")
design["bench"]["plusargs"] = plusargs

with open(os.path.join(copy, "design.json"), "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
EOF

echo "b0: copy ready in $copy"
