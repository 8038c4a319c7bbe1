#!/usr/bin/env bash
# Four-state reset simulation of the top with Icarus Verilog
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${XPROP_OUT:-build/xprop}
mkdir -p "$out"

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7

# XPROP_RTL points at another copy of rtl/, for example a patched one.
rtl_dir=${XPROP_RTL:-rtl}
rtl=$(ls "$rtl_dir"/*.sv | grep -v '/rmsc_pkg.sv$' | tr '\n' ' ')

# Icarus reads only part of the SystemVerilog in rtl/, so Yosys elaborates
# the top into plain Verilog first. Only proc runs, so every flop and mux
# stays as written. An unknown select then spreads where an RTL if statement
# would have taken its else branch, which makes the check stricter.
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_liberty -lib $platform/lib/NLDM/fakeram_256x64.lib
  read_liberty -lib $platform/lib/NLDM/fakeram7_256x32.lib
  read_slang $rtl_dir/rmsc_pkg.sv $rtl --top rmsc
  hierarchy -top rmsc
  proc
  chformal -remove
  opt_clean
  write_verilog -noattr $out/rmsc_elaborated.v
"

iverilog -g2012 -s xprop_tb -o "$out/xprop.vvp" \
  "$out/rmsc_elaborated.v" tb/models/*.sv \
  "$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/xprop/xprop_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

timeout 300 vvp -n "$out/xprop.vvp" > "$out/xprop.log" 2>&1 || true
cat "$out/xprop.log"
grep -q '^XPROP PASS' "$out/xprop.log"
