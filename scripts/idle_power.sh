#!/bin/bash
# Idle against busy standard-cell power: scripts/idle_power.sh <placed or routed database.odb>
set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=${IDLE_POWER_WORK:-$root/build/checks/idle_power}
database=$(realpath "$1") || { echo "idle_power FAIL: no database given"; exit 1; }
mkdir -p "$work"
fail() { echo "idle_power FAIL: $*"; exit 1; }

# Netlist and models
# Instances and internal nets get plain names in a copy of the database, because OpenSTA's
# SAIF reader stops at the flat names' slashes and brackets.
cat > "$work/netlist.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
source $root/scripts/clock_classes.tcl
write_clock_classes \$block $work/classes.txt
foreach inst [\$block getInsts] { \$inst rename power_cell_[\$inst getId] }
foreach net [\$block getNets] { if {[llength [\$net getBTerms]] == 0} { \$net rename power_net_[\$net getId] } }
write_db $work/renamed.odb
write_verilog $work/netlist.v
TCL
openroad -exit -no_init "$work/netlist.tcl" > "$work/netlist.log" 2>&1 || fail "no netlist from $database"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams=$kit/sg13g2_sram/verilog
# The cell models come from the standard-cell Liberty file that the flow and sign-off read
# (the whole list is read first: cut short by head, libs.sh could end on a closed pipe)
typ_libs=$("$root/scripts/libs.sh" typ) || fail "no Liberty files from the flow's configuration"
cells_lib=${typ_libs%%$'\n'*}
yosys -q -p "read_liberty -ignore_miss_func $cells_lib; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "yosys could not write the cell models"

# Workload on the netlist in Verilator, with SAIF output
# The bench's pixel-buffer read probes are bound here, so the routed netlist must also keep every
# read enable low while no group runs, in the workload and its idle window.
rm -rf "$work/obj"
verilator --binary --timing --trace-saif -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DPIXEL_READ_PROBES \
  --top-module idle_power_window -Mdir "$work/obj" "$work/cells.v" "$root/scripts/clock_gate_model.v" \
  $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.v $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  "$work/netlist.v" "$root/tb/asd_tb.sv" "$root/scripts/idle_power_window.sv" > "$work/build.log" 2>&1 \
  || { grep '%Error' "$work/build.log" | head -5; fail "Verilator build failed, see $work/build.log"; }

# Once for the windows, then once for each window's activity
cd "$root"
timeout 1800 "$work/obj/Vidle_power_window" +test=workload +period_ns=8.51 > "$work/workload.log" 2>&1
grep -q '^BENCH PASS' "$work/workload.log" || fail "the workload does not pass on the netlist, see $work/workload.log"
grep -q 'no pixel-buffer read probes bound' "$work/workload.log" && fail "the pixel-buffer read probes are not bound"
figure() { awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/workload.log"; }
for window in busy idle; do
  from=$(figure ${window}_start_ns)
  to=$(figure ${window}_end_ns)
  [ -n "$from" ] && [ -n "$to" ] || fail "the workload printed no $window window"
  timeout 1800 "$work/obj/Vidle_power_window" +test=workload +period_ns=8.51 +window_from_ns=$from +window_to_ns=$to \
    +window_file=$work/$window.saif > "$work/$window.log" 2>&1
  grep -q "^WINDOW $from $to" "$work/$window.log" || fail "no $window activity, see $work/$window.log"

  # Verilator gives the whole run as DURATION, but counts TC and T1 in the window only
  grep -q '^(TIMESCALE 1ps)' "$work/$window.saif" || fail "$window.saif is not in picoseconds"
  sed -i "s/^(DURATION [0-9]*)/(DURATION $(( (to - from) * 1000 )))/" "$work/$window.saif"

  # The probes' package is a second scope at the top, which OpenSTA's SAIF reader refuses
  python3 - "$work/$window.saif" <<'PYTHON' || fail "could not take the probe package out of $window.saif"
import sys
path = sys.argv[1]
text = open(path).read()
start = text.find("(INSTANCE pixel_read_probes")
if start < 0:
    sys.exit("no probe package scope in the SAIF")
depth = 0
for end in range(start, len(text)):
    depth += {"(": 1, ")": -1}.get(text[end], 0)
    if depth == 0:
        break
open(path, "w").write(text[:start] + text[end + 1:])
PYTHON
  echo "idle_power: $window window $from to $to ns"
done

# Power at each corner
# The slow corner binds; typical and fast are recorded. Each corner runs in a session of its own.
verdict=""
for corner in slow typ fast; do
  CHECK_ODB=$work/renamed.odb CHECK_SAIF_DIR=$work CHECK_CORNER=$corner CHECK_CLASSES=$work/classes.txt \
    openroad -exit -no_init -threads 4 "$root/scripts/idle_power.tcl" > "$work/power_$corner.log" 2>&1
  grep '^idle_power' "$work/power_$corner.log"
  ratio=$(awk '$1 == "idle_power" && $2 == "ratio" { print $3 }' "$work/power_$corner.log")
  [ -n "$ratio" ] || fail "no ratio at the $corner corner, see $work/power_$corner.log"
  if [ $corner = slow ]; then
    verdict=$(awk -v ratio="$ratio" 'BEGIN { print (ratio <= 15.0) ? "PASS" : "FAIL" }')
    slow_ratio=$ratio
  fi
done
echo "idle_power $verdict: idle standard-cell power is $slow_ratio% of the workload's at the slow corner, target at most 15%"
[ "$verdict" = PASS ]
