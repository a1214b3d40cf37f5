#!/bin/sh
# Cells and capture-loop delay of the modules that the ECO changes, base against ECO,
# each module synthesized alone and timed at the slow corner with no wires.
# Usage: eco/estimate.sh BASE_RTL ECO_RTL OUT   (from the project root)
set -e

base=$1
eco=$2
out=$3
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
mkdir -p "$out"

# Synthesis, assertions dropped
for revision in base eco; do
  rtl=$base
  [ $revision = eco ] && rtl=$eco
  for module in wdb_envelope_compare wdb_capture_control wdb_register_file; do
    yosys -q -l "$out/$revision.$module.log" -p "read_liberty -lib $lib; \
      read_slang $rtl/wdb_clock_gate.sv $rtl/$module.sv --top $module; \
      synth -top $module -flatten; dfflibmap -liberty $lib; abc -liberty $lib; opt_clean -purge; \
      delete t:\$check; stat -liberty $lib; write_verilog -noattr $out/$revision.$module.v" > /dev/null
    cells=$(grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$' "$out/$revision.$module.log" | tail -n 1 | awk '{print $1}')
    [ -n "$cells" ] || { echo "ESTIMATE FAIL: no cell count for $revision $module"; exit 1; }
    echo "CELLS $revision $module $cells"
  done
done

# Loop delay: compare registers to the fail outputs, then fail inputs to the capture control's flops
for revision in base eco; do
  cat > "$out/$revision.sta.tcl" <<TCL
read_liberty $lib
proc arrival {module direction ports} {
  global out revision
  read_verilog $out/$revision.\$module.v
  link_design \$module
  create_clock -name core_clk -period 8.695 [get_ports core_clk]
  set inputs [delete_from_list [all_inputs] [get_ports core_clk]]
  set_input_delay 0 -clock core_clk \$inputs
  set_output_delay 0 -clock core_clk [all_outputs]
  set_load 0.01 [all_outputs]
  set_driving_cell -lib_cell sg13g2_buf_4 \$inputs
  set path [find_timing_paths -\$direction [get_ports \$ports] -path_delay max]
  return [format %.2f [get_property [lindex [get_property \$path points] end] arrival]]
}
set out $out
set revision $revision
set fail [expr {"$revision" == "base" ? "s3_fail" : "lane_fail*"}]
set compare [arrival wdb_envelope_compare to \$fail]
set control [arrival wdb_capture_control from \$fail]
puts "LOOP $revision compare \$compare control \$control total [format %.2f [expr {\$compare + \$control}]]"
TCL
  sta -no_init -exit "$out/$revision.sta.tcl" > "$out/$revision.sta.log" 2>&1 || true
  grep '^LOOP' "$out/$revision.sta.log" || { echo "ESTIMATE FAIL: no loop delay for $revision, see $out/$revision.sta.log"; exit 1; }
done
