#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/own/reset_x
design=design.json
swaps=()
defines=()
plusargs=()
while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    --swap) swaps+=("$2"); shift 2 ;;
    --define) defines+=("-D$2"); shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "FAIL unknown argument $1"; exit 1 ;;
  esac
done
mkdir -p "$build"

# the design's files in the order of its description, with any file swapped for a bad copy
if ! sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design"); then
  echo "FAIL $design gives no file list"
  exit 1
fi
for swap in "${swaps[@]}"; do
  original=${swap%%=*}
  replacement=${swap#*=}
  if ! grep -qw -- "$original" <<< "$sources"; then
    echo "FAIL $original is not a design file"
    exit 1
  fi
  sources=$(sed "s|\\b$original\\b|$replacement|" <<< "$sources")
done

if ! iverilog -g2012 "${defines[@]}" -o "$build/reset_x.vvp" -s reset_x_tb $sources models/*.sv \
    tests/own/ICGx1_ASAP7_75t_L.v tests/own/TIEHIx1_ASAP7_75t_L.v tests/own/TIELOx1_ASAP7_75t_L.v \
    tests/own/reset_x_tb.sv > "$build/build.log" 2>&1; then
  head -20 "$build/build.log"
  echo "FAIL the four-state testbench does not build"
  exit 1
fi

# several seeds, each with its own random traffic and a second reset at its own edge
failed=0
for seed in 1 2 3 4; do
  log=$build/seed_$seed.log
  timeout 300 vvp -n "$build/reset_x.vvp" +seed=$seed +cycles=400 +second_reset=$((100 + 37 * seed)) \
      "${plusargs[@]}" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^check_reset_x:' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [[ $verdict != "check_reset_x: pass"* ]] || grep -q '^FAIL' "$log"; then
    failed=$((failed + 1))
    grep -m 10 '^FAIL' "$log"
    echo "seed $seed: ${verdict:-no verdict, exit $status}"
  else
    echo "seed $seed: ${verdict#check_reset_x: }"
    grep '^cycles with each control output high' "$log"
  fi
done
if [ $failed -gt 0 ]; then
  echo "check_reset_x: $failed of 4 runs failed"
  exit 1
fi
echo "check_reset_x: pass"
