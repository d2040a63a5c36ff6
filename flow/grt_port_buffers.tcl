# ============================================================================
# grt_port_buffers.tcl : port buffers again after the global route repair
# ============================================================================
# The repair on global-route parasitics can take out a port buffer as well:
# in the layout of 08f3147 m_axis_tready met a nor2b_2 that the repair had
# rebuilt from its buffer and load. The inputs get their buffers back, their
# nets are routed incrementally and the guides are written again.
global_route -start_incremental
set restore_suffix grt_pin_buffer
source $::env(FLOW_DIR)/port_restore.tcl
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_port_buffers.rpt
write_guides $::env(RESULTS_DIR)/route.guide
