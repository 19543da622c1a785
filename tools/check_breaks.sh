#!/usr/bin/env bash
# usage: check_breaks.sh OUT_DIR [TABLE]
# Runs OUT_DIR/obj/Vtb_top once per row of TABLE (the rows below when none is given). A row
# is scenario|break|arguments|first|also. With break "-" the scenario must pass. Otherwise
# the run must end with its RESULT FAIL line, report the break as applied, and its first
# "FAIL <scenario>:" line must match the extended regular expression first; when also is
# given, another FAIL line of the scenario must match it. A pass, a time-out, a crash or
# another first message fails the row, and any failed row fails the script.
set -u
out=$1
table=${2:-}
mkdir -p "$out/logs"
rm -f "$out/logs/"*.row

rows() {
  if [ -n "$table" ]; then
    cat "$table"
    return
  fi
  cat <<'EOF'
consumer_reset_engine|-|||
consumer_reset_memory|-|||
consumer_reset_links|-|||
consumer_reset_bridge|-|||
rate_staging_burst|-|+scale=16 +timeout_us=200000||
host_trace_trigger_lost|-|||
host_trace_lost_saturation|-|||
host_trace_bridge_reset|-|||
consumer_reset_engine|engine_enable_lost||consumer enable taken with status 0, CONSUMER_CONTROL reads [0-9a-f]{8}|
consumer_reset_engine|engine_refusal_taken||consumer enable refused with status 1, CONSUMER_CONTROL reads [0-9a-f]{8}|
consumer_reset_engine|engine_status_garbled||consumer enable after the reset answered status -?[0-9]+|
consumer_reset_engine|engine_idle_at_reset||no consumer read in flight when the engine reset was asserted|
consumer_reset_engine|engine_completions_kept||CONSUMER_COMPLETIONS [0-9]+ after the engine reset|
consumer_reset_engine|engine_errors_kept||CONSUMER_ERRORS [0-9a-f]{8} after the engine reset|
consumer_reset_engine|engine_reset_unseen||engine reset never asserted|
consumer_reset_engine|engine_reset_suppressed||no consumer read in flight when the engine reset was asserted|engine reset never asserted
consumer_reset_memory|memory_status_refused||STATUS read after the memory reset answered status -?[0-9]+|
consumer_reset_memory|memory_ready_early||STATUS [0-9a-f]{8} reports an SDRAM ready straight after the memory reset|
consumer_reset_memory|memory_lock_lost||STATUS [0-9a-f]{8} lost a PLL lock over the memory reset|
consumer_reset_memory|memory_committed_cleared||committed count went back from [0-9]+ to [0-9]+|
consumer_reset_memory|memory_idle_at_reset||no consumer read in flight when the memory reset was asserted|
consumer_reset_memory|memory_reset_unseen||memory domain reset never asserted|
consumer_reset_memory|memory_reset_suppressed||STATUS [0-9a-f]{8} reports an SDRAM ready straight after the memory reset|memory domain reset never asserted
consumer_reset_memory|memory_restart_lost||consumer checked [0-9]+ of [0-9]+ completions after [0-9]+ us|the consumer never saw memory_restart
consumer_reset_links|links_status_refused||LANE_LOCK read after the link reset answered status -?[0-9]+|
consumer_reset_links|links_left_spills||right lanes lost lock in a left reset, [0-9a-f]{5}|
consumer_reset_links|links_right_spills||left lanes lost lock in a right reset, [0-9a-f]{5}|
consumer_reset_links|links_left_unreset||link 0 reset did not retrain the link|
consumer_reset_links|links_right_unreset||link 1 reset did not retrain the link|
consumer_reset_bridge|bridge_trace_dropped||only [0-9]+ trace entries captured in 5 us of traffic|
consumer_reset_bridge|bridge_control_misread||CONTROL [0-9a-f]{8} with the trace held in reset|
consumer_reset_bridge|bridge_trace_unreset||trace read in the trace reset returned [0-9]+ entries|
consumer_reset_bridge|bridge_words_lost||trace read after the trace reset malformed|
consumer_reset_bridge|bridge_trace_held||trace read 2 us after the trace reset returned -?[0-9]+ of 8 entries|
consumer_reset_bridge|bridge_status_refused||TRACE_STATUS read in the trace reset answered status -?[0-9]+|
consumer_reset_bridge|bridge_data_lost||CONSUMER_COMPLETIONS [0-9]+ after the bridge reset|
consumer_reset_bridge|bridge_control_kept||CONTROL [0-9a-f]{8} after the bridge reset|
consumer_reset_bridge|bridge_reset_unseen||bridge reset never asserted|
consumer_reset_bridge|bridge_reset_suppressed||CONTROL [0-9a-f]{8} after the bridge reset|bridge reset never asserted
rate_staging_burst|dispatch_slowed|+scale=16 +timeout_us=200000|burst 0 taken at [0-9.]+ M/s, below the 50 M/s engine rate|
host_trace_trigger_lost|trace_trigger_unfiltered||attempt 1: the last of [0-9]+ entries is [0-9a-f]{16}, no completion of cq 562|
host_trace_lost_saturation|trace_lost_wraps||TRACE_LOST past the top: 0076 reads [0-9a-f]{8} with status 0, expected ffffffff with status 0|
host_trace_bridge_reset|trace_bridge_writes_blocked||entries read in the first trace read after the bridge reset: entry 0 is [0-9a-f]{16}, expected [0-9a-f]{16}|
smoke|layouts_uniform||mini slots of layout 0 and 1: [0-9]+ and 0, expected both|
rate_runs_of_eight|layouts_uniform||layouts not mixed: [0-9]+ and 0 completions of layout 0 and 1 in the middle half|
secded_staging_data_double|-|||
secded_fifos_data_double|-|||
secded_context_single|-|||
secded_context_double|-|||
secded_deadline_single|-|||
secded_deadline_double|-|||
secded_order_single|-|||
secded_order_double|-|||
secded_staging_data_double|secded_poison_dropped||consumer checked [0-9]+ of [0-9]+ completions after 1500 us|
secded_fifos_data_double|secded_flush_taken||slice 1 has 64 free buffers with every run closed, expected 63|
secded_context_single|secded_bypassed_counted||[0-9]+ single-bit corrections, 1 flipped words read|
secded_context_double|secded_context_taken||slice 1 dropped 0 completions after the double error, expected 2|
secded_deadline_single|secded_deadline_uncounted||ECC_SINGLE 0 after the flip was put back, expected [0-9]+|
secded_deadline_double|secded_deadline_waited||consumer checked 0 of 3 completions after 40 us|
secded_order_single|secded_opening_uncounted||0 single-bit corrections, 1 flipped words read|
secded_order_double|secded_opening_taken||cq [0-9]+, opening [0-9]+: run [a-z]+, expected [a-z]+|
configure_all_twice|-|||
configure_each_state|-|||
configure_after_engine_reset|-|||
configure_all_twice|configure_entry_current||CONSUMER_DISCARDED [0-9]+, expected [0-9]+|[0-9]+ completions sent, [0-9]+ checked and [0-9]+ discarded
configure_each_state|configure_layout_flip||consumer checked [0-9]+ of [0-9]+ completions after [0-9]+ us|consumer counted [0-9]+ errors, first of kind 6 on cq 557
configure_after_engine_reset|configure_stale_epoch||consumer checked [0-9]+ of [0-9]+ completions after [0-9]+ us|cq 48: consumer checked [0-9]+ completions, [0-9]+ sent
EOF
}

run_row() {
  local scenario break arguments first also name log start code seconds verdict seen others
  IFS='|' read -r scenario break arguments first also <<< "$1"
  name=$scenario.$break
  [ "$break" = - ] && name=$scenario.clean
  log=$out/logs/$name.log
  start=$(date +%s)
  if [ "$break" = - ]; then
    timeout "${BREAKS_TIMEOUT:-1800}" "$out/obj/Vtb_top" +scenario="$scenario" +seed=1 $arguments > "$log" 2>&1
  else
    timeout "${BREAKS_TIMEOUT:-1800}" "$out/obj/Vtb_top" +scenario="$scenario" +seed=1 +break="$break" $arguments \
      > "$log" 2>&1
  fi
  code=$?
  seconds=$(( $(date +%s) - start ))
  seen=$(grep -m1 "^FAIL $scenario: " "$log" | cut -d' ' -f3-)
  others=$(( $(grep -c "^FAIL " "$log") - 1 ))
  if [ $code -eq 124 ]; then
    verdict="BAD time-out after ${BREAKS_TIMEOUT:-1800} s"
  elif grep -q -E '^%(Error|Fatal)' "$log" || ! grep -q "^RESULT $scenario " "$log"; then
    verdict="BAD crash, exit code $code, $(grep -m1 -E '^%(Error|Fatal)' "$log")"
  elif [ "$break" = - ]; then
    if [ $code -eq 0 ] && grep -q "^RESULT $scenario PASS" "$log"; then
      verdict="OK passes"
    else
      verdict="BAD fails without a break: $(grep -m1 '^FAIL ' "$log")"
    fi
  elif grep -q "^RESULT $scenario PASS" "$log"; then
    verdict="BAD passes"
  elif ! grep -q "^INFO break $break applied" "$log"; then
    verdict="BAD break never applied, first failure: $seen"
  elif ! grep -q -E "^FAIL $scenario: ($first)\$" <<< "FAIL $scenario: $seen"; then
    verdict="BAD fails first with another message: $seen"
  elif [ -n "$also" ] && ! grep -q -E "^FAIL $scenario: ($also)\$" "$log"; then
    verdict="BAD no failure matching: $also"
  else
    verdict="OK fails: $seen"
    [ $others -gt 0 ] && verdict="$verdict (and $others more FAIL lines)"
  fi
  echo "$verdict" > "$out/logs/$name.row"
  printf '%-3s %-22s %-25s %5d s  %s\n' "${verdict%% *}" "$scenario" "$break" "$seconds" "${verdict#* }"
}
export -f run_row
export out

test -x "$out/obj/Vtb_top" || { echo "no testbench at $out/obj/Vtb_top"; exit 1; }
rows | grep -v '^ *$' | tr '\n' '\0' | xargs -0 -P "${BREAKS_PARALLEL:-2}" -I{} bash -c 'run_row "$1"' _ {}

total=0 good=0
while IFS='|' read -r scenario break rest; do
  [ -z "$scenario" ] && continue
  name=$scenario.$break
  [ "$break" = - ] && name=$scenario.clean
  total=$((total + 1))
  grep -q '^OK' "$out/logs/$name.row" 2>/dev/null && good=$((good + 1))
done < <(rows)
echo "$good of $total rows behaved"
[ $total -gt 0 ] && [ $good -eq $total ]
