# the FIFO chip's outputs at the two ends of their window, 1.0 and 7.0 ns after usb_clk
SIM_SCENARIOS_HOST_FIFO := host_protocol_fifo_early host_protocol_fifo_late host_trace_fifo_early \
  host_trace_fifo_late

SIM_SCENARIOS_HOST := host_protocol host_registers host_requests_meet host_reset_access host_arms host_arms_all \
  host_engine_reset_records host_timer_moderation host_trace host_trace_kinds host_trace_triggers host_trace_lost \
  host_trace_wrap_read host_trace_time host_trace_consumer host_trace_trigger_lost host_trace_lost_saturation \
  host_trace_bridge_reset $(SIM_SCENARIOS_HOST_FIFO)
SIM_LONG_SCENARIOS_HOST :=
