#!/bin/bash
# Four-state reset check in Icarus: scripts/reset_xcheck.sh [database.odb, netlist.v or RTL files], default the RTL
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/reset_xcheck
mkdir -p "$work"

if [ $# -eq 0 ]; then
  sources=$(cd "$root" && python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('design.json'))['files']))") || exit 1
elif [[ $1 == *.odb ]]; then
  echo "read_db $(realpath "$1"); write_verilog $work/netlist.v" > "$work/netlist.tcl"
  openroad -exit -no_init "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || { echo "reset_xcheck FAIL: no netlist from $1"; exit 1; }
  sources=$work/netlist.v
else
  sources="$*"
fi

# Kit models: standard cells for the clock gate and netlists, SRAMs with their arrays unknown at start
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$cells/sg13g2_stdcell.v $cells/sg13g2_udp.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v"

if ! iverilog -g2012 -DFUNCTIONAL -s reset_xcheck_tb -o "$work/sim" $models $sources \
    "$root/scripts/reset_xcheck_tb.sv" > "$work/build.log" 2>&1; then
  grep -i error "$work/build.log" | head -5
  echo "reset_xcheck FAIL: Icarus build failed, see $work/build.log"
  exit 1
fi
timeout 600 vvp -n "$work/sim" > "$work/run.log" 2>&1
grep '^reset_xcheck' "$work/run.log"
grep -q '^reset_xcheck PASS' "$work/run.log" || { grep -q '^reset_xcheck FAIL' "$work/run.log" || echo "reset_xcheck FAIL: no verdict, see $work/run.log"; exit 1; }
