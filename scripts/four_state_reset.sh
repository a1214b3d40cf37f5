#!/usr/bin/env bash
# Four-state Icarus simulation of a netlist: no control output may be unknown after reset.
# Usage: scripts/four_state_reset.sh NETLIST.v [WORK_FOLDER]
set -euo pipefail
netlist=$1
work=${2:-build/four_state}
mkdir -p "$work"

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
primitives=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=()
for macro in 256x32 256x64 512x64 256x16; do
  models+=("$srams/RM_IHPSG13_1P_${macro}_c2_bm_bist.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

iverilog -g2012 -DFUNCTIONAL -o "$work/reset.vvp" -s wdb_reset_tb \
  tests/four_state/wdb_reset_tb.sv "$primitives" "$cells" "${models[@]}" "$netlist" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "FOUR-STATE FAIL: the netlist does not build"; exit 1; }
vvp -n "$work/reset.vvp" | tee "$work/run.log"
grep -q '^FOUR-STATE PASS$' "$work/run.log"
