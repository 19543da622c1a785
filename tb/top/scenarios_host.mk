SIM_SCENARIOS_HOST := host_protocol host_registers host_requests_meet host_reset_access host_arms host_arms_all \
  host_engine_reset_records host_timer_moderation host_trace host_trace_kinds host_trace_triggers host_trace_lost \
  host_trace_wrap_read host_trace_time
SIM_LONG_SCENARIOS_HOST :=
