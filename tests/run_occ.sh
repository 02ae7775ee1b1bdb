#!/usr/bin/env bash
# usage: tests/run_occ.sh [--controller FILE] [--seeds "1 2 3"] [--work DIR] [--expect-error PATTERN] [+requests=N] [+sweeps=N] [+wait_points=N] [+reset_requests=N]
# with --expect-error every run must fail with an ERROR line that matches PATTERN (grep -E)
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/occ"
controller="$root/rtl/clock_controller.sv"
seeds="1 2 3"
simulate="${SIMULATE:-$root/tools/simulate.sh}"
expect=""
plusargs=()

while [ $# -gt 0 ]; do
  case "$1" in
    --controller) controller=$(realpath "$2"); shift 2 ;;
    --seeds) seeds="$2"; shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --expect-error) expect="$2"; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "unknown argument $1" >&2; exit 2 ;;
  esac
done

sources=(-y "$root/rtl" +libext+.sv "$controller" "$root/sim/kit_cells.sv" "$root/tests/occ_tb.sv")
failed=0
mkdir -p "$work"

# a run passes only with exit code 0 and the bench's own PASS line
# a bad controller is caught only by a failed run that reports the error of its own fault
report() {
  local name=$1 status=$2 log=$3 line caught
  line=$(grep -E "^(PASS|FAIL) occ_tb" "$log" | tail -1)
  if [ -n "$expect" ]; then
    caught=$(grep -m 1 -E "ERROR .*($expect)" "$log")
    if [ "$status" -ne 0 ] && [[ "$line" == FAIL* ]] && [ -n "$caught" ]; then
      echo "$name: failed as expected, $caught"
    else
      echo "$name: did not fail with an error matching \"$expect\" (exit $status) ${line:-no result line}, see $log"
      grep -m 5 "ERROR" "$log"
      failed=1
    fi
  elif [ "$status" -eq 0 ] && [[ "$line" == PASS* ]]; then
    echo "$name: $line"
  else
    echo "$name: FAIL (exit $status) ${line:-no result line}, see $log"
    grep -m 10 "ERROR" "$log"
    failed=1
  fi
}

# two-state run
if verilator --binary --timing --threads 2 --timescale 1ps/1fs -Wno-fatal -Wno-ZERODLY \
    --top-module occ_tb --Mdir "$work/verilator" "${sources[@]}" > "$work/verilator_build.log" 2>&1; then
  for seed in $seeds; do
    log="$work/verilator_seed$seed.log"
    "$work/verilator/Vocc_tb" "+seed=$seed" "${plusargs[@]}" > "$log" 2>&1
    report "verilator seed $seed" $? "$log"
  done
else
  echo "verilator build: FAIL, see $work/verilator_build.log"
  failed=1
fi

# four-state run through the simulator's hook
seed=${seeds%% *}
log="$work/four_state_seed$seed.log"
if [ -x "$simulate" ]; then
  "$simulate" "$work/four_state" occ_tb "$seed" "${sources[@]}" "+seed=$seed" "${plusargs[@]}" > "$log" 2>&1
  report "four-state seed $seed" $? "$log"
else
  echo "four-state seed $seed: FAIL, no simulator hook at $simulate"
  failed=1
fi

if [ -n "$expect" ]; then
  if [ $failed -eq 0 ]; then
    echo "occ-sim caught $(basename "$controller")"
  else
    echo "occ-sim FAIL: $(basename "$controller") not caught by its own error"
  fi
elif [ $failed -eq 0 ]; then
  echo "occ-sim PASS"
else
  echo "occ-sim FAIL"
fi
exit $failed
