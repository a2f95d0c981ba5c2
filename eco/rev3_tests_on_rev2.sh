#!/usr/bin/env bash
# Usage: eco/rev3_tests_on_rev2.sh [OLD_RTL_DIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$root/build/rev3/tests_on_rev2
rev3=$root/build/rev3/src
old_rtl=${1:-$root/build/rev2/src/rtl}
failed=0

fail() {
  echo "rev3-tests-on-rev2: FAIL: $1"
  exit 1
}

[ -f "$rev3/applied" ] || fail "no revision 3 sources under $rev3 (make rev3-sources)"
[ -f "$old_rtl/csr_axil.sv" ] || fail "no RTL in $old_rtl"
if [ -z "${KIT_CELL_MODELS:-}" ] || [ ! -d "$KIT_CELL_MODELS" ]; then
  fail "KIT_CELL_MODELS is not set or not a folder, so the kit's cell models are unknown"
fi

# $1 function of tools/sim.mk, $2 its arguments
sim_command() {
  make --no-print-directory -s -f "$root/tools/sim.mk" \
    --eval "print-command: ; @echo \$(call $1,$2)" print-command 2> /dev/null || true
}

json() {
  python3 -c "import json; design = json.load(open('eco/design_rev3.json')); print($1)"
}
read -r -a design_files <<< "$(json '" ".join(design["files"])')"
read -r -a bench_files <<< "$(json '" ".join(design["bench"]["files"])')"
bench_top=$(json 'design["bench"]["top"]')
period_ns=$(json 'design["clocks"][0]["period_ns"]')
csr_run=$(json '[run for run in design["bench"]["plusargs"] if run.split()[0] == "+test=csr"][0]')
[ -n "$csr_run" ] || fail "eco/design_rev3.json has no csr run"

# $1 name, $2 RTL folder: the revision 3 bench on that RTL, and its csr run
csr_run_on() {
  local folder=$work/$1
  local files=()
  local name
  rm -rf "$folder"
  mkdir -p "$folder"
  for name in "$KIT_CELL_MODELS"/asap7sc7p5t_*.v; do
    files+=("$name")
  done
  for name in "${design_files[@]}"; do
    files+=("$2/$(basename "$name")")
  done
  for name in "${bench_files[@]}"; do
    files+=("$root/$name")
  done
  local build run
  build=$(sim_command sim_bench_build "$folder/obj,$bench_top,${files[*]},on")
  [ -n "$build" ] || fail "tools/sim.mk gives no sim_bench_build"
  $build > "$folder/build.log" 2>&1 || { tail -n 20 "$folder/build.log"; fail "the bench does not build on $1"; }
  [ -x "$folder/obj/bench" ] || fail "the bench build left no executable for $1"
  run=$(sim_command sim_bench_run_all "$folder/obj,$csr_run +period_ns=$period_ns")
  [ -n "$run" ] || fail "tools/sim.mk gives no sim_bench_run_all"
  local status=0
  timeout 300 $run > "$folder/csr.log" 2>&1 || status=$?
  [ "$status" != 124 ] || fail "the csr run timed out on $1"
  grep -q 'BENCH PASS\|BENCH FAIL' "$folder/csr.log" || { tail -n 20 "$folder/csr.log"; fail "the csr run on $1 ended without a verdict"; }
}

# $1 name, then the messages by which the tests under study report their failure
expect_failures() {
  local log=$work/$1/csr.log
  shift
  if [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
    echo "rev3-tests-on-rev2: FAIL: the csr run passes on $(basename "$(dirname "$log")")"
    failed=1
  fi
  local message line
  for message in "$@"; do
    line=$(grep -F "BENCH FAIL" "$log" | grep -m 1 -F -- "$message" || true)
    if [ -n "$line" ]; then
      echo "rev3-tests-on-rev2: $(basename "$(dirname "$log")"): ${line%% (run *}"
    else
      echo "rev3-tests-on-rev2: FAIL: $(basename "$(dirname "$log")"): no failure \"$message\""
      failed=1
    fi
  done
}

# $1 name, $2 text to take out of the clear's decode: a copy of revision 3's RTL without it
variant() {
  local folder=$work/$1.rtl
  rm -rf "$folder"
  cp -r "$rev3/rtl" "$folder"
  python3 - "$folder/csr_axil.sv" "$2" << 'EOF'
import sys
path, term = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")
hits = [i for i, line in enumerate(lines) if line.lstrip().startswith("assign stalls_clear") and term in line]
if len(hits) != 1:
    sys.exit(f"the clear's decode holds no '{term}'")
lines[hits[0]] = lines[hits[0]].replace(term, "", 1)
open(path, "w").write("\n".join(lines))
EOF
}

# a copy of revision 3's RTL whose clear also reaches RESULTS, as a clear hung on the reset net that
# the counts share with RESULTS would
variant_results() {
  local folder=$work/results.rtl
  rm -rf "$folder"
  cp -r "$rev3/rtl" "$folder"
  python3 - "$folder/csr_axil.sv" << 'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
old = "if (rst || ctl_rst) begin\n      result_count <= '0;"
if text.count(old) != 1:
    sys.exit("the result count's reset is not where it was")
open(path, "w").write(text.replace(old, "if (rst || ctl_rst || stalls_clear) begin\n      result_count <= '0;"))
EOF
}

# the clear and the ID on revision 2's RTL
csr_run_on rev2 "$old_rtl"
expect_failures rev2 "ID: 0x000 read" "STALLS after a clear while FROZEN was saturated" \
  "after a clear mid-count" "control cycles after its clear up to edge" "after back-to-back clears" "STALLS after a clear in the cycle of a count"

# the writes that must not clear, each on revision 3 without the term that it covers
variant no_data " & write_data[0]"
csr_run_on no_data "$work/no_data.rtl"
expect_failures no_data "STALLS after a write with csr_wdata[0] at 0"

variant no_strobe " & write_strobe"
csr_run_on no_strobe "$work/no_strobe.rtl"
expect_failures no_strobe "STALLS after a write of 1 with csr_wstrb[0] at 0"

variant no_word " & (write_word == STALLS_WORD)"
csr_run_on no_word "$work/no_word.rtl"
expect_failures no_word "STALLS after writes of 1 to other words"

variant_results
csr_run_on results "$work/results.rtl"
expect_failures results "RESULTS after 10 tokens"

# every test passes on revision 3
csr_run_on rev3 "$rev3/rtl"
if [ "$(grep -v '^- ' "$work/rev3/csr.log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/rev3/csr.log"; then
  echo "rev3-tests-on-rev2: rev3: the csr run passes"
else
  echo "rev3-tests-on-rev2: FAIL: the csr run fails on revision 3"
  failed=1
fi

# the unit test on revision 2's control block
unit_status=0
SIM_MK=$root/tools/sim.mk "$rev3/tests/unit/control_units.sh" --short --rtl "$old_rtl" --work "$work/unit" > "$work/unit.log" 2>&1 || unit_status=$?
if [ "$unit_status" != 0 ] && grep -q 'ERROR .*read 018' "$work/unit.log" && grep -q 'ERROR .*read 000' "$work/unit.log"; then
  echo "rev3-tests-on-rev2: unit test on rev2: $(grep -c '^ERROR' "$work/unit.log") errors, first $(grep -m 1 'ERROR .*read 018' "$work/unit.log")"
else
  echo "rev3-tests-on-rev2: FAIL: the unit test does not fail on revision 2 at ID and STALLS"
  failed=1
fi

exit "$failed"
