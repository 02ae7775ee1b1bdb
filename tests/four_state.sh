#!/usr/bin/env bash
# usage: tests/four_state.sh [--netlist FILE] [--design-root DIR] [--work DIR] [--seed N] [--bench FILE]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/checks/four_state"
netlist=""
design_root="$root"
seed=1
bench="$root/tests/four_state_tb.sv"
simulate="${SIMULATE:-$root/tools/simulate.sh}"

while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$(realpath "$2"); shift 2 ;;
    --design-root) design_root=$(realpath "$2"); shift 2 ;;
    --work) work=$(realpath -m "$2"); shift 2 ;;
    --seed) seed="$2"; shift 2 ;;
    --bench) bench=$(realpath "$2"); shift 2 ;;
    *) echo "unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "four-state: FAIL, $1"
  exit "${2:-1}"
}

[ -x "$simulate" ] || fail "no simulator hook at $simulate" 2
[ -f "$bench" ] || fail "no bench $bench" 2
mkdir -p "$work"
macros=("$root/sim/fakeram7_256x256.sv" "$root/sim/fakeregfile_64x64.sv")

if [ -z "$netlist" ]; then
  name=rtl
  # the file list of the design root where it has one (a patched copy), else the project's
  listed="$root"
  [ -f "$design_root/design.json" ] && listed="$design_root"
  mapfile -t design < <(cd "$listed" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read the file list of design.json" 2
  [ ${#design[@]} -gt 0 ] || fail "design.json lists no files" 2
  sources=("${design[@]/#/$design_root/}" "$root/sim/kit_cells.sv" "${macros[@]}" "$bench")
  options=()
else
  name=netlist
  [ -f "$netlist" ] || fail "no netlist $netlist" 2
  cells="${FLOW_HOME:-/nonexistent}/platforms/asap7/verilog/stdcell"
  models=("$cells"/asap7sc7p5t_*_RVT_TT_*.v "$cells/empty.v")
  [ -f "${models[0]}" ] || fail "no cell models in $cells" 2

  # the kit models only the regular threshold cells, so the low and super-low ones are made from them by
  # name, without a second copy of the shared primitives
  flavours="$work/cells"
  mkdir -p "$flavours"
  for model in "${models[@]}"; do
    for flavour in L SL; do
      sed -e '/^\s*primitive\b/,/^\s*endprimitive\b/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" \
        > "$flavours/$(basename "$model" .v)_$flavour.v"
    done
  done
  sources=("${models[@]}" "$flavours"/*.v "$netlist" "${macros[@]}" "$bench")
  options=(--netlist)
fi

log="$work/$name.log"
"$simulate" "$work/$name" four_state_tb "$seed" "${options[@]}" "${sources[@]}" > "$log" 2>&1
status=$?
line=$(grep -E "^(PASS|FAIL) four_state_tb" "$log" | tail -1)
if [ $status -eq 0 ] && [[ "$line" == PASS* ]]; then
  echo "four-state $name: $line"
  exit 0
fi
grep -m 20 -iE "error|unknown at" "$log"
fail "$name run exited $status with ${line:-no result line}, see $log"
