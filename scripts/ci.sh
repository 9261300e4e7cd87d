#!/usr/bin/env bash
# every step runs, and the run fails if any step failed
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
export PYTHONDONTWRITEBYTECODE=1

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
    echo "pass $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 30 "build/ci/$name.log"
    echo "FAIL $name"
  fi
}

# committed cases equal what their generator writes, for metal revision 1 and, in their own folder, 2
cases_current() {
  rm -rf build/ci/cases
  python3 model/gen_cases.py --out build/ci/cases \
    && python3 model/gen_cases.py --revision 2 --out build/ci/cases/revision_2 \
    && diff -r -q tests/cases build/ci/cases
}

step cases cases_current
step model bash -c "cd model && python3 check_model.py"
step function signoff run signoff/tonbridge_sbr.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-function -j 8
step function-revision-2 bash -c "make eco2-source && signoff run signoff/tonbridge_sbr_revision_2.toml \
  --only lock,design,bench --out build/signoff/ci-function-revision-2 -j 8"
# speed grade 1250, whose bench runs at its own 0.8 ns
step function-1250 bash -c "make build/grade_1250/design.json && signoff run signoff/tonbridge_sbr_1250.toml \
  --only lock,design,bench --out build/signoff/ci-function-1250 -j 8"
step row tests/row/run.sh
step flow make ci-flow
step reset-x make check-reset-x test-check-reset-x
step scan make check-scan test-check-scan
step early signoff run signoff/tonbridge_sbr.toml --early build/flow/5_place.odb --out build/signoff/ci-early
step flow-1250 make grade-place
step early-1250 signoff run signoff/tonbridge_sbr_1250.toml --early build/grade_1250/flow/5_place.odb \
  --out build/signoff/ci-early-1250

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
