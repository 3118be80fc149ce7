#!/bin/bash
# Scan shift simulation in Verilator: scripts/scan_shift.sh <database.odb or netlist.v> [scan_chains.txt]
# Chain lengths come from the flow's report, by default reports/scan_chains.txt of the database's run.
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/scan_shift
design=$(realpath "$1") || { echo "scan_shift FAIL: no design given"; exit 1; }
report=${2:-$(dirname "$design")/../reports/scan_chains.txt}
mkdir -p "$work"

# Netlist
if [[ $design == *.odb ]]; then
  echo "read_db $design; write_verilog $work/netlist.v" > "$work/netlist.tcl"
  openroad -exit -no_init "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || { echo "scan_shift FAIL: no netlist from $design"; exit 1; }
  netlist=$work/netlist.v
else
  netlist=$design
fi

# Chain lengths
plusargs=$(awk '/^chain [0-9]+ clock/ { printf "+length%d=%d ", $2, $6 }' "$report") || { echo "scan_shift FAIL: cannot read $report"; exit 1; }
[ "$(wc -w <<< "$plusargs")" -eq 8 ] || { echo "scan_shift FAIL: $report does not list eight chains"; exit 1; }

# Cell functions from Liberty, the clock gate's own model, the kit's SRAM models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams=$kit/sg13g2_sram/verilog
yosys -q -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || { echo "scan_shift FAIL: yosys could not write the cell models"; exit 1; }
rm -rf "$work/obj"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module scan_shift_tb -Mdir "$work/obj" \
    "$work/cells.v" "$root/scripts/clock_gate_model.v" $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
    $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
    "$netlist" "$root/scripts/scan_shift_tb.sv" > "$work/build.log" 2>&1; then
  grep '%Error' "$work/build.log" | head -5
  echo "scan_shift FAIL: Verilator build failed, see $work/build.log"
  exit 1
fi

timeout 600 "$work/obj/Vscan_shift_tb" $plusargs > "$work/run.log" 2>&1
grep '^scan_shift' "$work/run.log"
echo "scan_shift: lengths from $report"
grep -q '^scan_shift PASS' "$work/run.log" || { grep -q '^scan_shift FAIL' "$work/run.log" || echo "scan_shift FAIL: no verdict, see $work/run.log"; exit 1; }
