#!/usr/bin/env bash
set -u
export PYTHONDONTWRITEBYTECODE=1

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

# metal revision 1 from the committed RTL, or ROW_REVISION=2 from the patched copy of make eco2-source
revision=${ROW_REVISION:-1}
design=design.json
build="$root/build/bench/row"
if [ "$revision" != 1 ]; then
  design=build/eco$revision/design.json
  build="$root/build/bench/row_revision_$revision"
  if [ ! -f "$design" ]; then
    echo "no $design for metal revision $revision"
    exit 1
  fi
fi
cases="$build/cases"
mkdir -p "$cases"

# every case by default, or the ones named on the command line
all=$(python3 -c 'import sys; sys.path.insert(0, "model"); import row_cases; print(*row_cases.ROW_CASES)') || exit 1
selected=${*:-$all}
for case in $selected; do
  if ! grep -qw -- "$case" <<< "$all"; then
    echo "no row case named $case (cases: $all)"
    exit 1
  fi
done

# known misses, one "case: reason" a line
pending="$root/tests/row/pending"
declare -A listed=()
if [ -f "$pending" ]; then
  while IFS= read -r entry; do
    [ -z "${entry// }" ] && continue
    name=${entry%%:*}
    if [ "$name" = "$entry" ] || ! grep -qw -- "$name" <<< "$all"; then
      echo "tests/row/pending: not a \"case: reason\" line of a row case: $entry"
      exit 1
    fi
    listed[$name]=${entry#*: }
  done < "$pending"
fi

# row cases are generated here, since they are too large to keep in the repository
for case in $selected; do
  rm -f "$cases/$case.hex" "$build/$case.model.log" "$build/$case.model.rc"
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  (
    python3 model/gen_cases.py --row "$cases" --revision "$revision" --only "$case" > "$build/$case.model.log" 2>&1
    echo $? > "$build/$case.model.rc"
  ) &
done
wait

# design files in the order that the design description gives, else every file of rtl/ at metal revision 1
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design" 2>/dev/null)
if [ -z "$sources" ]; then
  [ "$revision" = 1 ] || { echo "no design files in $design"; exit 1; }
  sources=$(ls rtl/*.sv)
fi
built=1
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --Mdir "$build/obj" \
    --top-module row_tb -GMETAL_REVISION="$revision" -o row_bench $sources models/*.sv tests/row/ICGx1_ASAP7_75t_L.sv \
    tests/row/TIEHIx1_ASAP7_75t_L.sv tests/row/TIELOx1_ASAP7_75t_L.sv tests/row/row_tb.sv \
    > "$build/build.log" 2>&1; then
  grep -m 5 '%Error' "$build/build.log"
  built=0
fi

# a case passes when both its model checks and its bench run pass
passed=0
failed=0
unlisted=0
stale=0
for case in $selected; do
  model_rc=$(cat "$build/$case.model.rc" 2>/dev/null || echo none)
  model=$(grep -E '^row .*FAIL|Error|Traceback' "$build/$case.model.log" 2>/dev/null | sed 's/^row [a-z_]*: //' | tr '\n' ' ')
  summary=$(grep -E "^row $case: [0-9]+ cycles" "$build/$case.model.log" 2>/dev/null | sed 's/^row [a-z_]*: //')
  bench="not run"
  log="$build/$case.log"
  rm -f "$log"
  if [ "$built" -eq 0 ]; then
    bench="the row testbench did not build"
  elif [ -s "$cases/$case.hex" ]; then
    "$build/obj/row_bench" +case="$cases/$case.hex" +period_ns=0.888 > "$log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q '%Error' "$log"; then
      bench="pass"
    else
      bench=$(grep -m 3 -E 'mismatch|BENCH FAIL|%Error' "$log" | tr '\n' ' ')
      bench=${bench:-"no verdict"}
    fi
  fi
  figures=$(grep -E '^(correlation|instance)' "$log" 2>/dev/null | tr '\n' ' ')
  if [ "$model_rc" = "0" ] && [ "$bench" = "pass" ]; then
    passed=$((passed + 1))
    echo "pass $case: $summary; $figures"
    if [ -n "${listed[$case]+set}" ]; then
      stale=$((stale + 1))
      echo "     $case passes but is listed in tests/row/pending, so the list is out of date"
    fi
  else
    failed=$((failed + 1))
    [ "$model_rc" = "0" ] && model="pass"
    echo "FAIL $case: model: ${model:-exit $model_rc}; bench: $bench; $summary; $figures"
    if [ -n "${listed[$case]+set}" ]; then
      echo "     known miss, listed in tests/row/pending: ${listed[$case]}"
    else
      unlisted=$((unlisted + 1))
    fi
  fi
done

# known misses alone give exit status 0, but a bench that does not build never does
echo "$passed passed, $failed failed"
[ "$built" -eq 1 ] && [ "$unlisted" -eq 0 ] && [ "$stale" -eq 0 ]
