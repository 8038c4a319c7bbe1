#!/usr/bin/env bash
# Scan shift simulation of the final netlist with Verilator
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BUILD:-build/rmsc}
netlist=${SCAN_NETLIST:-$build/6_final.v}
out=${SCAN_OUT:-$build/scan_shift}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

# Chain lengths as stitched, or as an ECO left them
chain_log=${CHAIN_LOG:-$build/scan_stitch.log}
lengths=$(sed -n 's/^scan chain \([0-9]*\) clock [a-z_]* registers \([0-9]*\)$/+length\1=\2/p' "$chain_log")
if [ "$(echo "$lengths" | wc -w)" -ne 16 ]; then
  echo "scan_shift: expected 16 chain lengths in $chain_log" >&2
  exit 1
fi

# Cell models
# Yosys builds each cell from its Liberty function. It leaves out the
# integrated clock gates, which have only a state table, so their model is
# written here: a latch open while the clock is low, ANDed with the clock.
libs=""
for vt in RVT LVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    zcat -f "$platform/lib/NLDM/asap7sc7p5t_$group" > "$out/$group.lib"
    libs="$libs read_liberty -ignore_miss_func $out/$group.lib;"
  done
done
yosys -q -l "$out/cells.log" -p "$libs delete ICG*; write_verilog -noattr $out/cells.v"

gates=$(grep -o 'ICGx[0-9a-z]*_ASAP7_75t_[A-Z]*' "$netlist" | sort -u)
: > "$out/clock_gates.v"
for gate in $gates; do
  cat >> "$out/clock_gates.v" <<EOF
module $gate (output GCLK, input CLK, input ENA, input SE);
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
EOF
done

# Build and run
verilator --binary --timing -j "${NUM_CORES:-8}" -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -Mdir "$out/obj" \
  "$out/cells.v" "$out/clock_gates.v" tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
  "$netlist" scripts/scan_shift_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 30 "$out/build.log"; exit 1; }

# shellcheck disable=SC2086
"$out/obj/Vscan_shift_tb" $lengths | tee "$out/run.log"
grep -q '^scan_shift PASS' "$out/run.log"
