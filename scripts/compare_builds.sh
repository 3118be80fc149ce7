#!/bin/bash
# Stage-by-stage comparison of two builds of one commit: scripts/compare_builds.sh BUILD_A BUILD_B
# BUILD_A and BUILD_B are two build folders (what build/ links to). For each revision and each
# stage's database, a canonical dump (DEF and Verilog netlist written by OpenROAD) is compared,
# then the stage's SDC and routing guides, the hand-off views and the GDS. A database file itself
# may differ in bytes at equal content (the pin-access data stored at global routing is ordered
# by thread), so the dumps decide. Any difference or missing file fails.
set -o pipefail
[ $# -eq 2 ] || { echo "usage: $0 BUILD_A BUILD_B"; exit 2; }
a=$(realpath "$1") && b=$(realpath "$2") || { echo "compare_builds FAIL: no such folder"; exit 1; }
work=$(mktemp -d /tmp/compare_builds.XXXXXX)
jobs=${COMPARE_JOBS:-4}
cpus=${COMPARE_CPUS:-0-3}

stages_base="1_synth 2_floorplan 3_place 4_cts 5_1_grt 5_3_route_before_repair 5_route 6_final"
stages_eco="5_route 6_final"

# Dumps, four sessions at a time
cat > "$work/dump.tcl" <<'TCL'
read_db $::env(DUMP_ODB)
write_def $::env(DUMP_OUT).def
write_verilog $::env(DUMP_OUT).v
TCL
for side in a b; do
  root=$([ $side = a ] && echo "$a" || echo "$b")
  for rev in base eco; do
    stages=$([ $rev = base ] && echo "$stages_base" || echo "$stages_eco")
    for stage in $stages; do
      echo "$root/asd_top-$rev/results/$stage.odb $work/$side.$rev.$stage"
    done
  done
done > "$work/list.txt"
xargs -P "$jobs" -L 1 sh -c 'if [ -s "$0" ]; then
    DUMP_ODB=$0 DUMP_OUT=$1 taskset -c '"$cpus"' openroad -exit -no_init -threads 1 '"$work"'/dump.tcl \
      > $1.log 2>&1 || echo failed > $1.failed
  else echo missing > $1.failed; fi' < "$work/list.txt"

# Canonical copies of files that carry the time they were written: the GDS's library and
# structure dates are zeroed, and the SPEF's *DATE line is dropped.
canonical() {  # file, copy
  case "$1" in
    *.gds) python3 - "$1" "$2" <<'PYTHON' ;;
import sys
data = bytearray(open(sys.argv[1], "rb").read())
at = 0
while at + 4 <= len(data):
    length = int.from_bytes(data[at:at + 2], "big")
    if length < 4:
        sys.exit(f"GDS record of length {length} at byte {at}")
    if data[at + 2:at + 4] in (b"\x01\x02", b"\x05\x02"):  # BGNLIB, BGNSTR: two dates
        data[at + 4:at + length] = bytes(length - 4)
    at += length
if at != len(data):
    sys.exit("GDS ends inside a record")
open(sys.argv[2], "wb").write(data)
PYTHON
    *.spef) grep -v '^\*DATE' "$1" > "$2" ;;
    *) cp "$1" "$2" ;;
  esac
}

failed=0
same() {  # label, file A, file B
  case "$2" in
    *.gds|*.spef)
      if [ -s "$2" ] && [ -s "$3" ]; then
        canonical "$2" "$work/canonical.a" && canonical "$3" "$work/canonical.b" \
          || { printf '%-44s UNREAD  %s\n' "$1" "$2 $3"; failed=1; return; }
        set -- "$1 (dates out)" "$work/canonical.a" "$work/canonical.b"
      fi ;;
  esac
  if [ ! -s "$2" ] || [ ! -s "$3" ]; then
    printf '%-44s MISSING %s\n' "$1" "$([ -s "$2" ] || echo "$2") $([ -s "$3" ] || echo "$3")"; failed=1
  elif cmp -s "$2" "$3"; then
    printf '%-44s same    %s\n' "$1" "$(sha256sum < "$2" | cut -c1-16)"
  else
    first=$(cmp "$2" "$3" 2>&1 | head -1)
    lines=$(diff "$2" "$3" 2>/dev/null | grep -c '^[<>]')
    printf '%-44s DIFFERS %s lines, %s\n' "$1" "$lines" "${first##* }"; failed=1
  fi
}
for rev in base eco; do
  stages=$([ $rev = base ] && echo "$stages_base" || echo "$stages_eco")
  for stage in $stages; do
    for side in a b; do
      [ -e "$work/$side.$rev.$stage.failed" ] && { echo "$rev $stage: no dump of build $side ($(cat "$work/$side.$rev.$stage.failed"))"; failed=1; }
    done
    same "$rev $stage DEF" "$work/a.$rev.$stage.def" "$work/b.$rev.$stage.def"
    same "$rev $stage netlist" "$work/a.$rev.$stage.v" "$work/b.$rev.$stage.v"
    [ -e "$a/asd_top-$rev/results/$stage.sdc" ] && \
      same "$rev $stage SDC" "$a/asd_top-$rev/results/$stage.sdc" "$b/asd_top-$rev/results/$stage.sdc"
  done
  [ $rev = base ] && same "base route.guide" "$a/asd_top-base/results/route.guide" "$b/asd_top-base/results/route.guide"
  same "$rev GDS" "$a/asd_top-$rev/results/6_final.gds" "$b/asd_top-$rev/results/6_final.gds"
  same "$rev closed GDS" "$a/asd_top-$rev/close/results/6_final.gds" "$b/asd_top-$rev/close/results/6_final.gds"
  # Hand-off views: every file that the views step writes, logs aside (the model check writes
  # its reports into subfolders there later, which are left out)
  list=$( (cd "$a/views/asd_top-$rev" 2>/dev/null && find . -maxdepth 1 -type f ! -name '*.log' ; \
           cd "$b/views/asd_top-$rev" 2>/dev/null && find . -maxdepth 1 -type f ! -name '*.log') | sort -u)
  [ -n "$list" ] || { echo "$rev views: none in either build"; failed=1; }
  for file in $list; do
    same "$rev view ${file#./}" "$a/views/asd_top-$rev/$file" "$b/views/asd_top-$rev/$file"
  done
done
rm -rf "$work"
if [ $failed = 0 ]; then echo "compare_builds PASS: $a and $b are identical at every stage"; else
  echo "compare_builds FAIL: $a and $b differ or lack a file"; fi
exit $failed
