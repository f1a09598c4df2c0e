#!/usr/bin/env bash
# Checks of every landing: model tests, sign-off of the function group,
# the bench of the 140 MHz grade, the flow through placement with its
# checks, early sign-off and the equivalence of the placed netlist with the
# RTL. A failing check whose key is listed in signoff/pending is reported
# as a listed miss.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
missed=0
summary=()

listed() {
  grep -q -E "^$1[[:space:]]" signoff/pending 2>/dev/null
}

run() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    summary+=("pass   $name ($((SECONDS - start)) s)")
  elif listed "$name"; then
    missed=$((missed + 1))
    summary+=("listed $name ($((SECONDS - start)) s; $(grep -E "^$name[[:space:]]" signoff/pending | sed -E 's/^[^[:space:]]+[[:space:]]+//'))")
  else
    failed=$((failed + 1))
    summary+=("FAIL   $name ($((SECONDS - start)) s)")
  fi
}

# sign-off of the function group runs beside the layout
mkdir -p build/ci
rm -f build/ci/function.seconds
{
  signoff run signoff/edca.toml --only lock,design,bench,coverage,mutants -j 4 \
    --out build/signoff/ci-function > build/ci/function.log 2>&1
  status=$?
  echo "$SECONDS" > build/ci/function.seconds
  exit $status
} &
function_pid=$!

# the 140 MHz grade's bench, on the same RTL at its own clocks
rm -f build/ci/bench140.seconds
{
  signoff run signoff/edca140.toml --only lock,design,bench -j 2 \
    --out build/signoff/ci-bench140 > build/ci/bench140.log 2>&1
  status=$?
  echo "$SECONDS" > build/ci/bench140.seconds
  exit $status
} &
bench140_pid=$!

run model python3 -m pytest -q tests/test_model.py
run placement make scan_stitch
run placed-check make check
run placed-check-cases make check-cases
run own-checks make check-cross-sampled check-clock-gating check-xcheck check-scan-shift
run own-check-cases make check-cases-own
run early make early
run equivalence make equivalence
run equivalence-cases make equivalence-cases

echo "== function sign-off"
if wait "$function_pid"; then
  passed=$((passed + 1))
  summary+=("pass   function sign-off (ended at $(cat build/ci/function.seconds) s)")
else
  failed=$((failed + 1))
  summary+=("FAIL   function sign-off (ended at $(cat build/ci/function.seconds 2>/dev/null || echo "?") s)")
fi
tail -20 build/ci/function.log

echo "== bench sign-off of the 140 MHz grade"
if wait "$bench140_pid"; then
  passed=$((passed + 1))
  summary+=("pass   bench sign-off, 140 MHz (ended at $(cat build/ci/bench140.seconds) s)")
else
  failed=$((failed + 1))
  summary+=("FAIL   bench sign-off, 140 MHz (ended at $(cat build/ci/bench140.seconds 2>/dev/null || echo "?") s)")
fi
tail -20 build/ci/bench140.log

echo
printf '%s\n' "${summary[@]}"
echo "listed misses: $missed"
echo "$passed passed, $failed failed, $SECONDS s in all"
[ "$failed" -eq 0 ]
