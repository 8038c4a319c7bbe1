#!/usr/bin/env bash
# Writes eco/cases.patch, the case files that the patched model makes, against the locked cases
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Locked cases, and a patched copy
mkdir -p "$scratch/a/tests" "$scratch/b/tests"
cp -R "$root/tests/cases" "$scratch/a/tests/"
cd "$root"
cp -R rtl tb model "$scratch/b/"
cp -R tests/cases "$scratch/b/tests/"

cd "$scratch/b"
for name in rtl model bench; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$root/eco/$name.patch" > "$scratch/$name.log" 2>&1 \
      || grep -qiE 'offset|fuzz|fail|reject|reversed|malformed' "$scratch/$name.log"; then
    cat "$scratch/$name.log" >&2
    echo "eco/make_cases_patch.sh: eco/$name.patch does not apply cleanly" >&2
    exit 1
  fi
done

# Cases from the patched model
if ! python3 tests/cases/generate.py > "$scratch/generate.log" 2>&1; then
  cat "$scratch/generate.log" >&2
  exit 1
fi
tail -n 1 "$scratch/generate.log"

python3 - tests/cases/README.rst <<'PYTHON'
import sys
from pathlib import Path

path = Path(sys.argv[1])
text = path.read_text()
edits = [
    ("""final.hex          model/rmsc_model.py          final ratio, STATUS bits TAG_ERROR and
                                                 READ_ERROR (bits 0 and 1), frame count
""",
     """final.hex          model/rmsc_model.py          final ratio, STATUS bits TAG_ERROR,
                                                 READ_ERROR and FRAME_START (bits 0, 1
                                                 and 3), frame count
"""),
    ("""The model can be run on one case alone,""",
     """In the tree of release 1.3, which ``eco/apply.sh`` builds, the expected
files are those of the patched model, with FRAME_START in ``final.hex``.
They come from ``eco/cases.patch``, which ``eco/make_cases_patch.sh`` writes
by running ``generate.py`` on a patched copy, so the script is run again
instead of editing the patch.

The model can be run on one case alone,"""),
]
for old, new in edits:
    if text.count(old) != 1:
        sys.exit(f"README.rst no longer holds: {old.splitlines()[0]}")
    text = text.replace(old, new)
path.write_text(text)
PYTHON

# Patch, one file at a time for stable headers
cd "$scratch"
{
  echo "Written by eco/make_cases_patch.sh from the patched model; run it again instead of editing this file."
  find a/tests/cases b/tests/cases -type f -printf '%P\n' | sort -u | while read -r name; do
    file="tests/cases/$name"
    if [ ! -e "a/$file" ]; then
      diff -u --label /dev/null --label "b/$file" /dev/null "b/$file" || [ $? -eq 1 ]
    elif [ ! -e "b/$file" ]; then
      diff -u --label "a/$file" --label /dev/null "a/$file" /dev/null || [ $? -eq 1 ]
    else
      diff -u --label "a/$file" --label "b/$file" "a/$file" "b/$file" || [ $? -eq 1 ]
    fi
  done
} > "$root/eco/cases.patch"

echo "eco/make_cases_patch.sh: $(grep -c '^+++ ' "$root/eco/cases.patch") files in eco/cases.patch"
