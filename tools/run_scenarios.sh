#!/usr/bin/env bash
# usage: run_scenarios.sh OUT_DIR SELFTEST_BINARY TIMEOUT "EXTRA_ARGS" SCENARIO...
# A scenario passes only with its own PASS line and a zero exit code, so a crash, an
# assertion stop or a time-out fails it. SIM_PARALLEL scenarios run at once; with
# SIM_FAIL_FAST set, no scenario starts after the first failure. A scenario written as
# name@early or name@late runs with the SDRAM read data at that end of its timing budget.
set -u
out=$1 selftest=$2 limit=$3 extra=$4
shift 4
mkdir -p "$out/logs"
rm -f "$out/logs/"*.result "$out/logs/.failed"

run_one() {
  local scenario=$1 log=$out/logs/$1.log start code seconds reason name=${1%@*} read_end=
  [ "$name" != "$scenario" ] && read_end=+sdram_read_end=${scenario#*@}
  if [ -n "${SIM_FAIL_FAST:-}" ] && [ -e "$out/logs/.failed" ]; then
    echo "SKIP $scenario (after a failure)" > "$out/logs/$scenario.result"
    return
  fi
  start=$(date +%s)
  if [ "$scenario" = selftest ]; then
    timeout "$limit" "$selftest" > "$log" 2>&1; code=$?
  else
    # the coverage file name takes the scenario name
    timeout "$limit" "$out/obj/Vtb_top" +scenario="$name" +seed="${SIM_SEED:-1}" $read_end \
      ${extra//@scenario@/$scenario} > "$log" 2>&1; code=$?
  fi
  seconds=$(( $(date +%s) - start ))
  if [ $code -eq 0 ] && grep -q "^RESULT $name PASS" "$log"; then
    echo "PASS $scenario ($seconds s) $(grep '^RESULT' "$log" | cut -d' ' -f4-)" > "$out/logs/$scenario.result"
  else
    reason=$(grep -m1 -E '^(FAIL|MISMATCH|ORDER|SDRAM VIOLATION|%Error|%Fatal)' "$log")
    [ $code -eq 124 ] && reason="time-out after $limit s"
    [ -z "$reason" ] && reason="exit code $code, no result line"
    echo "FAIL $scenario ($seconds s) $reason" > "$out/logs/$scenario.result"
    touch "$out/logs/.failed"
  fi
  cat "$out/logs/$scenario.result"
}
export -f run_one
export out selftest limit extra

printf '%s\n' "$@" | xargs -P "${SIM_PARALLEL:-1}" -I{} bash -c 'run_one "$@"' _ {}

passed=0 failed=0
for scenario in "$@"; do
  result=$(cat "$out/logs/$scenario.result" 2>/dev/null || echo "FAIL $scenario no result")
  case $result in
    PASS*) passed=$((passed + 1)) ;;
    SKIP*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
