#!/usr/bin/env bash
# Spare checks against faults made one at a time on a database with spares
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

export SPARES_ODB=${SPARES_ODB:-${BUILD:-build/rmsc}/4_2_scan_chains.odb}
out=${SPARES_OUT:-${BUILD:-build/rmsc}/spares}
mkdir -p "$out"

if [ ! -f "$SPARES_ODB" ]; then
  echo "spares: no database $SPARES_ODB"
  exit 1
fi

# Each fault is read into a fresh session, so that no fault masks another.
failed=0
for fault in none open_input driven_output placed deleted halo; do
  if FAULT=$fault openroad -no_init -no_splash -exit -threads "${NUM_CORES:-4}" tests/spares/faults.tcl \
      > "$out/$fault.log" 2>&1; then
    tail -n 1 "$out/$fault.log"
  else
    grep -E '^(MISS|fault|faults:|Error)' "$out/$fault.log" || tail -n 5 "$out/$fault.log"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "spares: the checks did not report every fault as expected"
  exit 1
fi
echo "spares: every fault reported, none on the database as read"
