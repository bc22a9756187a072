#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/xsim/four_state_reset

fail() {
  echo "four_state_reset: FAIL $*"
  exit 1
}

# TOOLS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not on PATH"
done

# SOURCES
# RTL files given as arguments replace the list in design.json, for a run on a modified copy.
if [ $# -gt 0 ]; then
  rtl=("$@")
else
  mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' "$root") \
    || fail "cannot read the file list of design.json"
fi
mapfile -t models < <(python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/models/" + m + ".sv" for m in json.load(open(sys.argv[1] + "/design.json"))["macros"]))' "$root") \
  || fail "cannot read the macro list of design.json"
bench=$root/tests/four_state_reset_tb.sv
[ ${#rtl[@]} -gt 0 ] && [ ${#models[@]} -gt 0 ] || fail "empty file list"
for file in "${rtl[@]}" "${models[@]}" "$bench"; do
  [ -f "$file" ] || fail "$file does not exist"
done

# BUILD
mkdir -p "$work"
rm -f "$work/four_state_reset.vvp" "$work/vvp.log"
iverilog -g2012 -s four_state_reset_tb -o "$work/four_state_reset.vvp" "${rtl[@]}" "${models[@]}" "$bench" \
  >"$work/iverilog.log" 2>&1 || fail "iverilog failed, see $work/iverilog.log"

# RUN
# FOUR_STATE_ID gives the ID of a revision other than the released ones, in hex
timeout 60 vvp -n "$work/four_state_reset.vvp" ${FOUR_STATE_ID:+"+id=$FOUR_STATE_ID"} >"$work/vvp.log" 2>&1
status=$?
grep '^four_state_reset:' "$work/vvp.log"
if grep -q '^four_state_reset: FAIL' "$work/vvp.log"; then
  exit 1
fi
[ $status -eq 0 ] || fail "vvp exited with status $status, see $work/vvp.log"
grep -qx 'four_state_reset: PASS' "$work/vvp.log" || fail "no verdict in $work/vvp.log"
