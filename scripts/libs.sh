#!/bin/bash
# Liberty files of one corner, one a line: scripts/libs.sh slow|typ|fast
# flow/config.mk names them once (SLOW_LIB_FILES, TYP_LIB_FILES, FAST_LIB_FILES); the flow reads
# them from there, and the views and the own timing and power scripts read them through this.
set -o pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
fail() { echo "libs FAIL: $*" >&2; exit 1; }
case "$1" in
  slow) var=SLOW_LIB_FILES ;;
  typ) var=TYP_LIB_FILES ;;
  fast) var=FAST_LIB_FILES ;;
  *) fail "no corner '$1' (slow, typ or fast)" ;;
esac
[ -n "$FLOW_HOME" ] || fail "FLOW_HOME is not set"
# The flow's makefile is read from an empty folder, so that nothing beside it takes part.
empty=$(mktemp -d) || fail "no temporary folder"
line=$(cd "$empty" && make -s --no-print-directory -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$root/flow/config.mk" "print-$var" 2>&1)
status=$?
rmdir "$empty"
[ $status -eq 0 ] || fail "the flow's makefile did not print $var: $line"
files=${line#"$var: "}
[ "$files" != "$line" ] && [ -n "${files// /}" ] || fail "unexpected output for $var: $line"
for file in $files; do
  [ -s "$file" ] || fail "$file of $var is missing or empty"
  echo "$file"
done
