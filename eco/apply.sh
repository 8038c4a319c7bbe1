#!/usr/bin/env bash
# Builds the source tree of release 1.3 (FRAME_START) in folder OUT, the frozen sources with the patches of eco/
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: eco/apply.sh OUT" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)
case "$root/" in
  "$out"/*)
    echo "eco/apply.sh: OUT ($out) holds the project itself" >&2
    exit 2
    ;;
esac

# Frozen sources
cd "$root"
rm -rf "$out/rtl" "$out/tb" "$out/model" "$out/tests" "$out/doc" "$out/design.json"
mkdir -p "$out/tests" "$out/doc"
cp -R rtl tb model "$out/"
cp -R tests/cases "$out/tests/"
cp doc/spec.rst "$out/doc/"
cp design.json "$out/"
find "$out" -name __pycache__ -prune -exec rm -rf {} +

# Patches
# An offset or fuzz means that the frozen tree has moved under a patch, so
# it stops the build like a rejected hunk does.
cd "$out"
for name in rtl model bench cases; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$root/eco/$name.patch" > "$out/$name.patch.log" 2>&1 \
      || grep -qiE 'offset|fuzz|fail|reject|reversed|malformed' "$out/$name.patch.log"; then
    cat "$out/$name.patch.log" >&2
    echo "eco/apply.sh: eco/$name.patch does not apply cleanly" >&2
    exit 1
  fi
done
rm -f "$out"/*.patch.log

# design.json
# signoff reads every path in design.json from the project's root, where
# the bench also runs, so the copied sources get the prefix of OUT. Each
# run reads its cases from OUT and keeps its name.
python3 - "$root" "$out" <<'PYTHON'
import json
import os
import sys

root, out = sys.argv[1:]
prefix = os.path.relpath(out, root)
if prefix.startswith(".."):
    prefix = out
copied = ("rtl/", "tb/", "model/", "tests/cases", "doc/spec.rst")


def moved(value):
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, str) and value.startswith(copied):
        return os.path.join(prefix, value)
    return value


path = os.path.join(out, "design.json")
with open(path) as stream:
    design = json.load(stream)

for key in ("files", "inc", "spec", "model"):
    if key in design:
        design[key] = moved(design[key])
bench = design["bench"]
for key in ("files", "inc", "data"):
    if key in bench:
        bench[key] = moved(bench[key])

cases = os.path.join(prefix, "tests", "cases")
runs = {}
for entry in bench["plusargs"]:
    name = ",".join(word.lstrip("+") for word in entry.split())
    runs[name] = f"{entry} +cases={cases}"
bench["plusargs"] = runs

with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
PYTHON

echo "eco/apply.sh: release 1.3 sources in $out"
