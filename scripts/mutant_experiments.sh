#!/usr/bin/env bash
# Usage: scripts/mutant_experiments.sh [unit] [assertion] [check] [draws] [wide] [reset]
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$root/build/mutants
patches=$root/tests/cases/mutants
groups=${*:-unit assertion check draws wide}
failed=0

fail() {
  echo "mutants: FAIL: $1"
  exit 1
}

if [ -z "${KIT_CELL_MODELS:-}" ] || [ ! -d "$KIT_CELL_MODELS" ]; then
  fail "KIT_CELL_MODELS is not set or not a folder, so the kit's cell models are unknown"
fi
mkdir -p "$work"

# $1 function of tools/sim.mk, $2 its arguments
sim_command() {
  make --no-print-directory -s -f "$root/tools/sim.mk" \
    --eval "print-command: ; @echo \$(call $1,$2)" print-command 2> /dev/null || true
}

# design and bench sources, the bench's defines, and the bench runs as sign-off makes them
# $1 design file
load_design() {
  local file=$1
  json() {
    python3 -c "import json; design = json.load(open('$file')); print($1)"
  }
  read -r -a design_files <<< "$(json '" ".join(design["files"])')"
  read -r -a bench_files <<< "$(json '" ".join(design["bench"]["files"])')"
  read -r -a bench_defines <<< "$(json '" ".join("+define+%s=%s" % item for item in (design["bench"].get("defines") or {}).items())')"
  bench_top=$(json 'design["bench"]["top"]')
  period_ns=$(json 'design["clocks"][0]["period_ns"]')
  mapfile -t plusargs < <(json '"\n".join(design["bench"]["plusargs"])')
  if [ "${#design_files[@]}" = 0 ] || [ "${#bench_files[@]}" = 0 ] || [ "${#plusargs[@]}" = 0 ]; then
    fail "$file gives no design files, bench files or bench runs"
  fi

  # a name for each run, with its seed where a test runs more than once
  run_names=()
  local args test seed
  for args in "${plusargs[@]}"; do
    test=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$args")
    seed=$(sed -n 's/.*+seed=\([^ ]*\).*/\1/p' <<< "$args")
    if [ "$(printf '%s\n' "${plusargs[@]}" | grep -c -E -- "\+test=$test( |$)")" -gt 1 ]; then
      run_names+=("$test seed $seed")
    else
      run_names+=("$test")
    fi
  done
  runs=${#plusargs[@]}
}
load_design design.json

join() {
  local text=$1
  shift
  local item
  for item in "$@"; do
    text="$text, $item"
  done
  echo "$text"
}

# $1 folder, then patches: a copy of the RTL and the bench with each patch applied
copy_sources() {
  local folder=$1
  shift
  rm -rf "$folder"
  mkdir -p "$folder/src"
  cp -r rtl tb sim "$folder/src/"
  local patch
  for patch in "$@"; do
    patch --batch --forward --fuzz=0 -p1 -d "$folder/src" < "$patches/$patch" > "$folder/patch.log" 2>&1 \
      || { cat "$folder/patch.log"; fail "$patch does not apply to the sources"; }
  done
}

# control unit test
# $1 name, $2 what was changed, then patches; the design is the copy without patches
unit_experiment() {
  local name=$1
  local change=$2
  shift 2
  local folder=$work/unit_$name
  local log=$folder/unit.log
  copy_sources "$folder" "$@"
  local status=0
  tests/unit/control_units.sh --short --rtl "$folder/src/rtl" --work "$folder" > "$log" 2>&1 || status=$?
  # the test ends with its count of errors, or at the first design assertion that fails
  local held total first stop=""
  total=$(sed -n 's/^\(PASS\|FAIL\): \([0-9]*\) errors, rows.*/\2/p' "$log" | head -n 1)
  if [ -z "$total" ]; then
    stop=$(sed -n 's/.*Assertion failed in [^:]*\.\([A-Za-z_0-9]*\):.*/\1/p' "$log" | head -n 1)
    total=$(grep -c '^ERROR cycle' "$log" || true)
  fi
  if grep -q 'does not build' "$log" || { [ -z "$stop" ] && ! grep -q '^\(PASS\|FAIL\): [0-9]* errors, rows' "$log"; }; then
    tail -n 20 "$log"
    fail "control unit test, $change: the test did not run to its end"
  fi
  held=$(grep -c 'flags a head that was popped' "$log" || true)
  first=$(grep -m 1 'flags a head that was popped' "$log" | sed -n 's/^ERROR cycle \([0-9]*\): lane \([0-9]*\) .*/cycle \1 on lane \2/p' || true)
  local ending=""
  if [ -n "$stop" ]; then
    ending=", then the design's assertion $stop stops the run"
  fi
  if [ "$#" = 0 ]; then
    if [ "$status" = 0 ]; then
      echo "mutants: control unit test, $change: passes"
    else
      echo "mutants: FAIL: control unit test, $change: fails with $total errors$ending, where it must pass"
      failed=1
    fi
  elif [ "$status" != 0 ] && [ "$held" -gt 0 ]; then
    local share="$held of them"
    if [ "$held" = "$total" ]; then
      share="all"
    fi
    echo "mutants: control unit test, $change: fails with $total errors, $share from head_loaded_held, first at $first$ending"
  elif [ "$status" != 0 ]; then
    echo "mutants: FAIL: control unit test, $change: fails with $total errors$ending, none from head_loaded_held"
    failed=1
  else
    echo "mutants: FAIL: control unit test, $change: passes, so the mutant survives"
    failed=1
  fi
}

# top-level bench
# $1 folder, $2 assertions (on or off): builds the copy in the folder and runs every run of design.json
bench_runs() {
  local folder=$1
  local assertions=$2
  local files=()
  local name
  for name in "$KIT_CELL_MODELS"/asap7sc7p5t_*.v; do
    files+=("$name")
  done
  for name in "${design_files[@]}" "${bench_files[@]}"; do
    files+=("$folder/src/$name")
  done
  files+=("${bench_defines[@]}")
  local build
  build=$(sim_command sim_bench_build "$folder/obj,$bench_top,${files[*]},$assertions")
  [ -n "$build" ] || fail "no simulator command: tools/sim.mk does not give sim_bench_build"
  $build > "$folder/build.log" 2>&1 || { tail -n 20 "$folder/build.log"; fail "the bench does not build in $folder"; }
  [ -x "$folder/obj/bench" ] || fail "the bench build left no executable in $folder/obj"
  local index command
  for index in $(seq 0 $((runs - 1))); do
    command=$(sim_command sim_bench_run "$folder/obj,${plusargs[$index]} +period_ns=$period_ns")
    [ -n "$command" ] || fail "no simulator command: tools/sim.mk does not give sim_bench_run"
    echo "$command" > "$folder/run_$index.log.cmd"
    local status=0
    timeout 300 $command > "$folder/run_$index.log" 2>&1 || status=$?
    echo "$status" > "$folder/run_$index.status"
  done
}

# $1 folder: the runs again past every failed check, into rerun_N.log, for a case that comes after
# the first failure of a run
bench_reruns() {
  local folder=$1
  local index command
  for index in $(seq 0 $((runs - 1))); do
    command=$(sim_command sim_bench_run_all "$folder/obj,${plusargs[$index]} +period_ns=$period_ns")
    [ -n "$command" ] || fail "no simulator command: tools/sim.mk does not give sim_bench_run_all"
    echo "$command" > "$folder/rerun_$index.log.cmd"
    local status=0
    timeout 300 $command > "$folder/rerun_$index.log" 2>&1 || status=$?
    echo "$status" > "$folder/rerun_$index.status"
  done
}

# $1 folder, $2 index, $3 log name (run if not given): pass, fail or time-out, as sign-off judges a run
run_result() {
  local log=$1/${3:-run}_$2.log
  local status
  status=$(cat "$1/${3:-run}_$2.status")
  if [ "$status" = 124 ]; then
    echo time-out
  elif [ "$status" = 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    echo pass
  else
    echo fail
  fi
}

# $1 title, $2 folder, $3 what the folder holds (the design if not given): every run must pass
bench_design() {
  local passed=0
  local others=()
  local index
  for index in $(seq 0 $((runs - 1))); do
    if [ "$(run_result "$2" "$index")" = pass ]; then
      passed=$((passed + 1))
    else
      others+=("${run_names[$index]}")
    fi
  done
  if [ "$passed" = "$runs" ]; then
    echo "mutants: $1, ${3:-design}: passes all $runs runs"
  else
    echo "mutants: FAIL: $1, ${3:-design}: fails in $((runs - passed)) of $runs runs ($(join "${others[@]}")), where every run must pass"
    failed=1
  fi
}

# $1 title, $2 what was changed, $3 folder, $4 the text by which the check under test names its failure,
# $5 log name (run if not given)
bench_mutant() {
  local caught=0
  local other=0
  local survived=()
  local first=""
  local logs=${5:-run}
  local index result line
  for index in $(seq 0 $((runs - 1))); do
    result=$(run_result "$3" "$index" "$logs")
    line=$(grep -m 1 -- "$4" "$3/${logs}_$index.log" || true)
    if [ "$result" != pass ] && [ -n "$line" ]; then
      caught=$((caught + 1))
      if [ -z "$first" ]; then
        first="${run_names[$index]}: $(sed -E 's/^BENCH FAIL //; s/, time [^)]*\)/)/; s/^\[([0-9]+)\] %Error: .*Assertion failed in [^:]*\.([A-Za-z_0-9]+):.*/\2 fails at \1 ps/' <<< "$line")"
      fi
    elif [ "$result" != pass ]; then
      other=$((other + 1))
      survived+=("${run_names[$index]} ($result without $4)")
    else
      survived+=("${run_names[$index]}")
    fi
  done
  local rest=""
  if [ "${#survived[@]}" != 0 ]; then
    rest=", not in $(join "${survived[@]}")"
  fi
  if [ "$caught" -gt 0 ]; then
    echo "mutants: $1, $2: fails in $caught of $runs runs$rest, first in $first"
  else
    echo "mutants: FAIL: $1, $2: no run fails on it ($other fail otherwise), so the mutant survives"
    failed=1
  fi
}

# $1 folder holding src/tests/formal, $2 proof, $3 what was changed, $4 pass or fail as the
# outcome that the proof must give
prove() {
  local folder=$1
  local name=$2
  local change=$3
  local want=$4
  local log=$folder/proof.log
  local status=0
  (cd "$folder/src/tests/formal" && timeout 900 sby -f -d "$folder/proof" "$name.sby") > "$log" 2>&1 || status=$?
  local result
  if [ "$status" = 0 ] && grep -q 'DONE (PASS, rc=0)' "$log"; then
    result=pass
  elif grep -q 'DONE (FAIL, rc=2)' "$log" && grep -q 'failed assertion' "$log"; then
    result=fail
  else
    tail -n 20 "$log"
    fail "proof $name, $change: the prover did not end with a proof or a counterexample (exit $status)"
  fi
  local first
  first=$(grep -m 1 'failed assertion' "$log" | sed -n 's/.* at \([^ ]*\) step \([0-9]*\).*/\1 at step \2/p') || true
  if [ "$result" = "$want" ] && [ "$result" = pass ]; then
    echo "mutants: proof $name, $change: holds"
  elif [ "$result" = "$want" ]; then
    echo "mutants: proof $name, $change: fails as it must, first at $first"
  elif [ "$result" = pass ]; then
    echo "mutants: FAIL: proof $name, $change: holds, where it must fail"
    failed=1
  else
    echo "mutants: FAIL: proof $name, $change: fails at $first, where it must hold"
    failed=1
  fi
}

# formal proof of tests/formal/$1.sby on a copy of the RTL
# $1 proof, $2 what was changed, $3 pass or fail, then patches of the copy
proof_experiment() {
  local name=$1
  local change=$2
  local want=$3
  shift 3
  local folder=$work/proof_${name}_${want}
  copy_sources "$folder" "$@"
  mkdir -p "$folder/src/tests"
  cp -r tests/formal "$folder/src/tests/"
  prove "$folder" "$name" "$change" "$want"
}

# a unit of the design against a patched copy of it, renamed UNIT_copy, in proof UNIT_equal
# $1 unit, $2 what was changed, $3 pass or fail, then patches of the copy
equal_experiment() {
  local unit=$1
  local change=$2
  local want=$3
  shift 3
  local folder=$work/proof_${unit}_equal_${want}
  copy_sources "$folder"
  copy_sources "$folder/copy" "$@"
  mkdir -p "$folder/src/tests"
  cp -r tests/formal "$folder/src/tests/"
  sed "s/^module $unit /module ${unit}_copy /" "$folder/copy/src/rtl/$unit.sv" \
    > "$folder/src/tests/formal/${unit}_copy.sv"
  grep -q "^module ${unit}_copy " "$folder/src/tests/formal/${unit}_copy.sv" \
    || fail "proof ${unit}_equal, $change: no $unit module in the copy to rename"
  prove "$folder" "${unit}_equal" "$change" "$want"
}

for group in $groups; do
  case $group in
    reset)
      # the reset tests of the bench as committed, against resets that act a cycle early or not at all
      copy_sources "$work/reset_design"
      bench_runs "$work/reset_design" on
      bench_design "reset tests" "$work/reset_design"
      copy_sources "$work/reset_sync_short" reset_sync_short.patch
      bench_runs "$work/reset_sync_short" on
      bench_mutant "reset tests" "both synchronizers one stage short" "$work/reset_sync_short" 'pin falls: RESULTS'
      copy_sources "$work/control_reset_early" control_reset_early.patch
      bench_runs "$work/control_reset_early" on
      bench_mutant "reset tests" "control distribution register bypassed" "$work/control_reset_early" 'pin falls: RESULTS'
      copy_sources "$work/core_reset_early" core_reset_early.patch
      bench_runs "$work/core_reset_early" on
      bench_mutant "reset tests" "core distribution registers bypassed" "$work/core_reset_early" 'pin falls: RESULTS'
      # both pins in a register access, which each run reaches only past its earlier failures
      bench_reruns "$work/reset_sync_short"
      bench_mutant "both resets in an access" "both synchronizers one stage short" "$work/reset_sync_short" \
        'BENCH FAIL both reset pins falling at cycle' rerun
      bench_reruns "$work/control_reset_early"
      bench_mutant "both resets in an access" "control distribution register bypassed" "$work/control_reset_early" \
        'BENCH FAIL both reset pins falling at cycle' rerun
      bench_reruns "$work/core_reset_early"
      bench_mutant "both resets in an access" "core distribution registers bypassed" "$work/core_reset_early" \
        'BENCH FAIL both reset pins falling at cycle' rerun
      copy_sources "$work/irq_ungated" irq_ungated.patch
      bench_runs "$work/irq_ungated" on
      bench_mutant "reset tests" "csr_irq not gated by the control reset" "$work/irq_ungated" 'control domain in reset since edge'
      copy_sources "$work/result_valid_ungated" result_valid_ungated.patch
      bench_runs "$work/result_valid_ungated" on
      bench_mutant "reset tests" "res_valid not gated by the core reset" "$work/result_valid_ungated" 'core in reset since edge'
      ;;
    unit)
      unit_experiment design "design"
      unit_experiment lane_pop_43 "lane_pop[43] held at 0" lane_pop_43.patch
      unit_experiment lane_pop_all "every lane_pop held at 0" lane_pop_all.patch

      # slot 2's complete flag at its row start, which no output can see
      proof_experiment slot_start design pass
      proof_experiment slot_start "slot_busy without the row started last cycle" fail slot_busy_without_start.patch
      equal_experiment slot_table "slot 2's complete flag taken from the later branches at its row start" pass slot_start_2.patch
      equal_experiment slot_table "slot 2's complete flag set at its row start" fail slot_start_2_set.patch

      # column 2's last step flag held, which no output can see while the freeze bits stay equal
      equal_experiment mac_array "last5 of column 2 held" pass column_2_last5.patch
      equal_experiment mac_array "last5 of column 0 held" fail column_0_last5.patch
      copy_sources "$work/bench_slot_start_2" slot_start_2.patch
      bench_runs "$work/bench_slot_start_2" off
      bench_design "bench runs" "$work/bench_slot_start_2" "slot 2's complete flag taken from the later branches at its row start"
      ;;
    assertion)
      # the design's own assertions, with the bench as committed
      copy_sources "$work/assertion_design"
      bench_runs "$work/assertion_design" on
      bench_design counted_loaded "$work/assertion_design"
      copy_sources "$work/assertion_lane_pop_all" lane_pop_all.patch
      bench_runs "$work/assertion_lane_pop_all" on
      bench_mutant counted_loaded "every lane_pop held at 0" "$work/assertion_lane_pop_all" 'counted_loaded'
      copy_sources "$work/assertion_column_2_last5" column_2_last5.patch
      bench_runs "$work/assertion_column_2_last5" on
      bench_mutant columns_agree "last5 of column 2 held" "$work/assertion_column_2_last5" 'columns_agree'
      copy_sources "$work/assertion_freeze_from_occupancy" freeze_from_occupancy.patch
      bench_runs "$work/assertion_freeze_from_occupancy" on
      bench_mutant ready_to_thawed_array "freeze request taken from the drain's occupancy, a stage after the ready" \
        "$work/assertion_freeze_from_occupancy" 'ready_to_thawed_array'
      ;;
    check)
      # the bench copy's check, built without the design's assertions, as the mutation check simulates
      copy_sources "$work/check_design" bench_head_loaded.patch
      bench_runs "$work/check_design" off
      bench_design "bench check of head_loaded_q" "$work/check_design"
      copy_sources "$work/check_lane_pop_all" lane_pop_all.patch bench_head_loaded.patch
      bench_runs "$work/check_lane_pop_all" off
      bench_mutant "bench check of head_loaded_q" "every lane_pop held at 0" "$work/check_lane_pop_all" 'head_loaded_q: lane'
      copy_sources "$work/check_lane_pop_43" lane_pop_43.patch bench_head_loaded.patch
      bench_runs "$work/check_lane_pop_43" off
      bench_mutant "bench check of head_loaded_q" "lane_pop[43] held at 0" "$work/check_lane_pop_43" 'head_loaded_q: lane'
      ;;
    draws)
      # survivors of sign-off's draws, against the committed bench without the design's assertions
      copy_sources "$work/draws_design"
      bench_runs "$work/draws_design" off
      bench_design "bench runs" "$work/draws_design"
      while read -r patch change; do
        copy_sources "$work/draws_${patch%.patch}" "$patch"
        bench_runs "$work/draws_${patch%.patch}" off
        bench_mutant "bench runs" "$change" "$work/draws_${patch%.patch}" 'BENCH FAIL'
      done <<'LIST'
head_valid_49.patch head_valid[49] held at 1 in the term of head_loaded_q
slot_loaded_20.patch loaded of slot 20 kept when the slot frees
restart_take.patch take held at 1 in the restart term of discard
entry_25_2_pass.patch pass bit 0 of entry 2 of lane 25 held at 0
pick_row_1_2_6.patch row 2 at position 6 of buffer 1 not picked
slot_busy_inverted.patch slot compare of the started row inverted in slot_busy
urgent_candidate_0.patch candidate[0] held at 1 in urgent
flight_buffer_1.patch flight_buffer[1] inverted at the register output
LIST
      ;;
    wide)
      # the wide-bank derivative under its own design file, without the design's assertions, and
      # the runs again past every failed check, so that each case under study shows its failure
      load_design design_wide.json
      copy_sources "$work/wide_design"
      bench_runs "$work/wide_design" off
      bench_design "wide bench runs" "$work/wide_design" "wide-bank derivative"
      while IFS='|' read -r patch text change; do
        copy_sources "$work/wide_${patch%.patch}" "$patch"
        bench_runs "$work/wide_${patch%.patch}" off
        bench_reruns "$work/wide_${patch%.patch}"
        bench_mutant "wide bench runs" "$change" "$work/wide_${patch%.patch}" "BENCH FAIL $text" rerun
      done <<'LIST'
fetch_frozen_early.patch|first reads at gap|fetch registers of act_gather_wide held from the request register
cut_drops_held_beat.patch|row cut after|held even beat of act_ingress_wide not written at a cut
phase_a_early_k2.patch|skid case at offset|early_k[2] held at 0 in phase A of act_gather_wide
LIST
      load_design design.json
      ;;
    *)
      fail "unknown group $group (unit, assertion, check, draws, wide or reset)"
      ;;
  esac
done

if [ "$failed" = 0 ]; then
  echo "mutants: PASS"
else
  echo "mutants: FAIL"
fi
exit "$failed"
