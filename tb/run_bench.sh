#!/bin/sh
# Builds the testbench against the RTL of designs/wdb.json and runs its runs.
# Usage: tb/run_bench.sh [build] [run] [TEST ...]   (from the project root)
set -e

build=${WDB_TB_BUILD:-build/tb}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
period=8.695

mkdir -p "$build"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('designs/wdb.json'))['files']))")
plusargs=$(python3 -c "import json; print('\n'.join(json.load(open('designs/wdb.json'))['bench']['plusargs']))")

do_build=1
do_run=1
case "$1" in
  build) do_run=0; shift ;;
  run) do_build=0; shift ;;
esac

# The kit's SRAM and clock-gate models stand in for the macros and cells
if [ $do_build = 1 ]; then
  sram=$kit/sg13g2_sram/verilog
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD \
    -DFUNCTIONAL --top-module wdb_tb -Itb --Mdir "$build/obj" -o wdb_tb \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    $rtl tb/wdb_tb.sv > "$build/build.log" 2>&1 || { tail -n 20 "$build/build.log"; echo "build failed"; exit 1; }
fi

# Each run's last line is BENCH PASS or BENCH FAIL
if [ $do_run = 1 ]; then
  if [ $# -gt 0 ]; then
    plusargs=$(for test in "$@"; do echo "+test=$test"; done)
  fi
  total_start=$(date +%s.%N)
  echo "$plusargs" | while read -r args; do
    [ -n "$args" ] || continue
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/wdb_tb" $args +period_ns=$period > "$build/$name.log" 2>&1 || true
    end=$(date +%s.%N)
    printf '%-32s %-11s %6.2f s\n' "$name" "$(grep -v "^- " "$build/$name.log" | tail -n 1 | grep -o "BENCH [A-Z]*" || echo "no verdict")" \
      "$(echo "$end - $start" | bc)"
  done
  total_end=$(date +%s.%N)
  printf 'total %.2f s\n' "$(echo "$total_end - $total_start" | bc)"
fi
