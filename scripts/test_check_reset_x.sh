#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

design=design.json
bad=build/own/bad
while [ $# -gt 0 ]; do
  case $1 in
    --design) design=$2; shift 2 ;;
    --bad) bad=$2; shift 2 ;;
    *) echo "FAIL unknown argument $1"; exit 1 ;;
  esac
done

# the reset block as the design description names it, for the swap below
if ! reset_file=$(python3 -c 'import json, sys; print(next(name for name in json.load(open(sys.argv[1]))["files"] if name.endswith("rtl/sbr_reset.sv")))' "$design"); then
  echo "FAIL $design names no rtl/sbr_reset.sv"
  exit 1
fi

# each bad input must fail the check, with the expected message
cases=(
  "no_reset|FAIL cycle [0-9]+: north_valid is unknown|+no_reset"
  "unknown_ring_valid|FAIL cycle [0-9]+: east_ring_valid is unknown|+unknown_ring_valid"
  "unreset_recombiner|FAIL cycle [0-9]+: north_valid is|--swap $reset_file=tests/own/sbr_reset_open.sv --define OPEN_COPY=3"
  "missing_design|FAIL $bad/reset_x_missing_design.json gives no file list|--design $bad/reset_x_missing_design.json"
)
passed=0
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name expected arguments <<< "$entry"
  output=$(scripts/check_reset_x.sh --build "$bad/reset_x_$name" --design "$design" $arguments 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -qE "$expected" <<< "$output"; then
    echo "$name: the check fails as it must"
    passed=$((passed + 1))
  else
    echo "$name: the check did not report '$expected'"
    echo "$output"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
