#!/usr/bin/env bash
# Usage: tests/unit/control_units.sh [--short] [--rtl DIR] [--work DIR] [ROWS [STRESS [AGE_LIMIT [SEED]]]]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)

short=0
rtl=$root/rtl
build=$root/build/control
while [ $# -gt 0 ]; do
  case $1 in
    --short) short=1; shift ;;
    --rtl) rtl=$(cd "$2" && pwd); shift 2 ;;
    --work) build=$2; shift 2 ;;
    *) break ;;
  esac
done
threads=${SIM_THREADS:-4}

# the row count is the design's own parameter
design_rows=$(sed -n 's/^ *parameter int ROWS = \([0-9][0-9]*\).*$/\1/p' "$rtl/gemm_slice.sv")
if [ -z "$design_rows" ]; then
  echo "FAIL: no ROWS parameter found in $rtl/gemm_slice.sv"
  exit 1
fi

rows=${1:-$design_rows}
age=${3:-8}
seed=${4:-1}
if [ -n "${2:-}" ]; then
  stresses=$2
elif [ "$short" = 1 ]; then
  stresses=0
else
  stresses="0 1"
fi

# the short form runs the directed cases and a small workload
if [ "$short" = 1 ]; then
  tokens=120
else
  tokens=400
fi

cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
failed=0

# $1 name, $2 build folder, then the simulator's arguments
run() {
  local name=$1
  local work=$2
  shift 2
  local status=0
  "$@" > "$work/$name.raw" 2>&1 || status=$?
  grep -v '^-' "$work/$name.raw" | tee "$work/$name.out"
  if [ "$status" != 0 ] || ! grep -q '^PASS' "$work/$name.out"; then
    echo "FAIL: $name (exit $status)"
    failed=1
  fi
}

# the simulator's Verilator interface, as the tools' make include names it
verilate=$(make --no-print-directory -s -f "$root/tools/sim.mk" --eval 'print-command: ; @echo $(sim_verilate)' print-command 2> /dev/null || true)
if [ -z "$verilate" ]; then
  echo "FAIL: tools/sim.mk gives no sim_verilate"
  exit 1
fi

for stress in $stresses; do
  work=$build/unit_r${rows}_s${stress}_a${age}_t${tokens}
  mkdir -p "$work"
  $verilate --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND \
    -GROWS="$rows" -GSTRESS="$stress" -GAGE_LIMIT="$age" -GTOKENS_TOTAL="$tokens" \
    --top-module control_tb -j "$threads" --Mdir "$work/control" -o control_tb \
    "$rtl/rt_ingress.sv" "$rtl/slot_table.sv" "$rtl/token_queues.sv" \
    "$rtl/group_arbiter.sv" "$root/tests/unit/control_tb.sv" > "$work/control.log" 2>&1 \
    || { tail -n 30 "$work/control.log"; echo "FAIL: control_tb does not build"; exit 1; }
  run control "$work" "$work/control/control_tb" +verilator+seed+"$seed"
done

work=$build/csr
mkdir -p "$work"
$verilate --binary --timing --assert -Wno-fatal -Wno-TIMESCALEMOD \
  --top-module csr_axil_tb -j "$threads" --Mdir "$work/csr" -o csr_axil_tb \
  "$rtl/reset_sync.sv" "$rtl/csr_axil.sv" "$root/tests/unit/csr_axil_tb.sv" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$work/csr.log" 2>&1 \
  || { tail -n 30 "$work/csr.log"; echo "FAIL: csr_axil_tb does not build"; exit 1; }
run csr "$work" "$work/csr/csr_axil_tb"

exit "$failed"
