#!/usr/bin/env bash
# Sequential equivalence of an RTL module and one mutant of it
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

name=${1:?usage: tests/equiv/run.sh MUTANT}
out=${EQUIV_OUT:-build/equiv}/$name

verdict() {
  echo "EQUIV $1 $name"
  [ "$1" = PASS ]
}
trap 'verdict FAIL' ERR

# Each mutant has a patch of one RTL file and a bound check that compares
# the mutated expression with the RTL's. A module whose checks need
# invariants keeps them in MODULE_invariants.sv, and a check may add
# invariants of its own that only its mutant needs. A property check of
# the RTL itself has no patch, and both copies are then the RTL.
patch=tests/equiv/$name.patch
check=tests/equiv/$name.sv
file=""
if [ -f "$patch" ]; then
  file=$(sed -n 's#^+++ b/\(rtl/[a-z0-9_]*\.sv\)$#\1#p' "$patch")
fi

# The proof runs on the module that the check is bound into. That is
# usually the patched module, but it may be a parent of it, when the
# mutant's module needs limits on its inputs that only the parent gives.
module=$(sed -n 's/^bind \([a-z0-9_]*\) .*/\1/p' "$check" | head -n 1)
if [ -z "$module" ]; then
  module=$(basename "$file" .sv)
fi
for f in "$check" "tests/equiv/${module}_miter.sv"; do
  if [ ! -f "$f" ]; then
    echo "missing $f"
    false
  fi
done

rm -rf "$out"
mkdir -p "$out/gold" "$out/mutant"
cp -r rtl "$out/gold/"
cp -r rtl "$out/mutant/"

# An offset or fuzz means that the RTL has moved under the patch, so it
# fails like a rejected hunk.
if [ -f "$patch" ]; then
  if ! patch -d "$out/mutant" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < "$patch" > "$out/patch.log" 2>&1 \
      || grep -qiE 'offset|fuzz|fail|reject|reversed|malformed' "$out/patch.log"; then
    cat "$out/patch.log"
    false
  fi
fi

# Elaboration
# Each copy is elaborated alone, since both define the same module names.
# The RTL's own assertions are left out, and the gold copy carries the
# invariants and the mutant check (the patched copy, for a property check). Register arrays are mapped to flops, so
# that both copies start from zeros like every other register. The stripe
# and tile macros use the proof's own model of the kit macro, whose words
# stay an array for the induction and start from zeros too.
#
# A property check (bound as u_property_check) is carried by the patched
# copy alone, which is the RTL itself, a reader fed other data while its
# valid is low, or for a bad input a module that breaks the property. Both
# jobs prove it there.
carrier=gold
if grep -q 'u_property_check' "$check"; then
  carrier=mutant
fi
for copy in gold mutant; do
  extra=""
  kept="select -assert-none t:\$check"
  if [ "$copy" = "$carrier" ]; then
    extra=$check
    if [ -f "tests/equiv/${module}_invariants.sv" ]; then
      extra="tests/equiv/${module}_invariants.sv $extra"
    fi
    kept="select -assert-min 1 t:\$check c:u_mutant_check.* c:u_property_check.* %u %i"
  fi
  rtl=$(ls "$out/$copy"/rtl/*.sv | grep -v '/rmsc_pkg.sv$' | tr '\n' ' ')
  TMPDIR=/tmp yosys -q -l "$out/$copy.log" -p "
    read_slang $out/$copy/rtl/rmsc_pkg.sv $rtl tests/equiv/icg_model.v tests/equiv/fakeram_256x64.sv $extra --top $module
    hierarchy -top $module
    proc
    memory_collect
    memory_map t:\$mem_v2 c:*.u_macro.word %d
    flatten
    chformal -remove t:\$check c:u_invariants.* c:u_mutant_check.* c:u_property_check.* %u %u %d
    $kept
    opt_clean
    rename $module ${module}_$copy
    write_rtlil $out/$copy.il
  "
done

# A proof whose bounded search cannot go the usual depth names its own
# number of solver steps in NAME.steps.
steps=${EQUIV_PORT_STEPS:-24}
if [ -f "tests/equiv/$name.steps" ]; then
  steps=$(cat "tests/equiv/$name.steps")
fi

# A proof that compares some outputs only while their valid is high names
# the miter's defines for that, one a line, in NAME.defines.
defines=""
if [ -f "tests/equiv/$name.defines" ]; then
  defines=$(sed 's/^/-D/' "tests/equiv/$name.defines" | tr '\n' ' ')
fi

# Two jobs: a bounded search of the miter for a difference at the ports,
# which finds a mutant that changes them early, and the unbounded proof by
# induction that the mutated expression never differs from the RTL's, or
# that a property check holds. The search leaves out both copies' own
# checks, whose variable part-selects the AIG flow cannot take. The
# sums in the pixel input are 16 bits at most, so Yices is safe here.
# The bounded search runs on ABC, since Yices took minutes a step on the
# two stripe buffers' macro arrays.
cat > "$out/equiv.sby" <<SBY
[tasks]
ports
proof

[options]
ports: mode bmc
ports: depth $steps
proof: mode prove
proof: depth 8
multiclock on

[engines]
ports: abc bmc3
proof: smtbmc yices

[script]
read_rtlil gold.il
read_rtlil mutant.il
ports: read_verilog -formal -sv $defines${module}_miter.sv
proof: read_verilog -formal -sv -DSINGLE $defines${module}_miter.sv
prep -top ${module}_miter
ports: chformal -remove ${module}_gold ${module}_mutant
select -assert-min 1 t:\$check t:\$assert %u
setundef -zero -init

[files]
$root/$out/gold.il
$root/$out/mutant.il
$root/tests/equiv/${module}_miter.sv
SBY

# A job that is undecided or times out fails.
for task in ports proof; do
  status=0
  (cd "$out" && timeout "${EQUIV_SECONDS:-600}" sby -f equiv.sby "$task" > "$task.log" 2>&1) || status=$?
  grep -h 'summary:\|DONE' "$out/$task.log" | tail -n 4
  if [ "$status" -ne 0 ] || ! grep -q 'DONE (PASS' "$out/$task.log"; then
    verdict FAIL
    exit 1
  fi
done
verdict PASS
