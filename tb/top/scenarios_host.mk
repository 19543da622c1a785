SIM_SCENARIOS_HOST := host_protocol host_registers host_requests_meet host_reset_access host_arms host_arms_all \
  host_engine_reset_records host_timer_moderation host_trace
SIM_LONG_SCENARIOS_HOST :=
