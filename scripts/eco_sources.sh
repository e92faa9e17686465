#!/usr/bin/env bash
# Copies the released RTL, testbench and design description into build/eco/src and applies the
# engineering change's patches of eco/ to the copy, in the order that eco/series lists. The released
# files stay as they are. Fails if a patch does not apply exactly (no fuzz). Then writes
# build/eco/design.json, the patched design description with its RTL and bench paths pointing into
# the copy, for the change's sign-off configuration.
set -o pipefail
out=${1:-build/eco/src}
fail() { echo "eco_sources: $*"; echo "eco_sources: FAIL"; exit 1; }
[ -s eco/series ] || fail "eco/series is missing"
rm -rf "$out" || fail "cannot clear $out"
mkdir -p "$out" || fail "cannot make $out"
cp -r rtl tb design.json "$out"/ || fail "cannot copy rtl/, tb/ and design.json"
while read -r name; do
  case "$name" in ''|'#'*) continue ;; esac
  [ -s "eco/$name" ] || fail "eco/$name is missing"
  patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$out" < "eco/$name" > "$out/$name.log" 2>&1 \
    || { cat "$out/$name.log"; fail "eco/$name does not apply"; }
  echo "eco_sources: applied eco/$name"
done < eco/series
# The patched design description, with paths into the copy
python3 - "$out" <<'PY' || fail "cannot write the patched design description"
import json, os, sys
out = sys.argv[1]
design = json.load(open(os.path.join(out, "design.json")))
def moved(path):
    return os.path.join(out, path) if path.startswith(("rtl/", "tb/")) else path
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
for path in design["files"] + design["bench"]["files"]:
    if not os.path.isfile(path):
        sys.exit(f"eco_sources: {path} is missing")
target = os.path.join(os.path.dirname(out.rstrip("/")), "design.json")
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_sources: wrote {target}")
PY
# A list of the patched files and their checksums, which is the stage's output
( cd "$out" && find rtl tb design.json -type f | sort | xargs sha256sum ) > "$out/MANIFEST" || fail "cannot list the sources"
echo "eco_sources: PASS, $(wc -l < "$out/MANIFEST") files in $out"
