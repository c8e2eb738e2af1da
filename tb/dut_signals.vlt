`verilator_config

// WATCHED NETS
public_flat_rd -module "adapter_top" -var "clk_core"
public_flat_rd -module "adapter_top" -var "rst_*"
public_flat_rd -module "adapter_top" -var "port_core_reset"
public_flat_rd -module "adapter_top" -var "bw_valid"
public_flat_rd -module "adapter_top" -var "rd_req_valid"
public_flat_rd -module "adapter_top" -var "rx_bulk_valid"
public_flat_rd -module "adapter_top" -var "rx_prio_valid"

// FORCED PLL STATE
public_flat_rw -module "clock_reset" -var "lock_*"
public_flat_rw -module "EHXPLLL" -var "stable_edges"

// PROFILE COUNTERS
public_flat_rd -module "adapter_top" -var "bw_ready"
public_flat_rd -module "adapter_top" -var "bw_valid"
public_flat_rd -module "adapter_top" -var "bw_verdict_ready"
public_flat_rd -module "adapter_top" -var "bw_verdict_valid"
public_flat_rd -module "adapter_top" -var "chunk_alloc_ready"
public_flat_rd -module "adapter_top" -var "chunk_alloc_valid"
public_flat_rd -module "adapter_top" -var "chunk_data_ready"
public_flat_rd -module "adapter_top" -var "chunk_data_valid"
public_flat_rd -module "adapter_top" -var "chunk_read_ready"
public_flat_rd -module "adapter_top" -var "chunk_read_valid"
public_flat_rd -module "adapter_top" -var "cmd_rx_ready"
public_flat_rd -module "adapter_top" -var "cmd_rx_valid"
public_flat_rd -module "adapter_top" -var "cmd_verdict_ready"
public_flat_rd -module "adapter_top" -var "cmd_verdict_valid"
public_flat_rd -module "adapter_top" -var "control_ready"
public_flat_rd -module "adapter_top" -var "control_valid"
public_flat_rd -module "adapter_top" -var "ctx_open_ready"
public_flat_rd -module "adapter_top" -var "ctx_open_valid"
public_flat_rd -module "adapter_top" -var "ctx_req_ready"
public_flat_rd -module "adapter_top" -var "ctx_req_valid"
public_flat_rd -module "adapter_top" -var "ctx_rsp_ready"
public_flat_rd -module "adapter_top" -var "ctx_rsp_valid"
public_flat_rd -module "adapter_top" -var "desc_ready"
public_flat_rd -module "adapter_top" -var "desc_valid"
public_flat_rd -module "adapter_top" -var "event_ready"
public_flat_rd -module "adapter_top" -var "event_valid"
public_flat_rd -module "adapter_top" -var "index_read_ready"
public_flat_rd -module "adapter_top" -var "index_read_valid"
public_flat_rd -module "adapter_top" -var "lane_fill_ready"
public_flat_rd -module "adapter_top" -var "lane_fill_valid"
public_flat_rd -module "adapter_top" -var "list_write_ready"
public_flat_rd -module "adapter_top" -var "list_write_valid"
public_flat_rd -module "adapter_top" -var "map_ready"
public_flat_rd -module "adapter_top" -var "map_valid"
public_flat_rd -module "adapter_top" -var "next_ready"
public_flat_rd -module "adapter_top" -var "next_valid"
public_flat_rd -module "adapter_top" -var "rc_ready"
public_flat_rd -module "adapter_top" -var "rc_valid"
public_flat_rd -module "adapter_top" -var "rd_req_ready"
public_flat_rd -module "adapter_top" -var "rd_req_valid"
public_flat_rd -module "adapter_top" -var "read_start_ready"
public_flat_rd -module "adapter_top" -var "read_start_valid"
public_flat_rd -module "adapter_top" -var "rx_bulk_ready"
public_flat_rd -module "adapter_top" -var "rx_bulk_valid"
public_flat_rd -module "adapter_top" -var "rx_prio_ready"
public_flat_rd -module "adapter_top" -var "rx_prio_valid"
public_flat_rd -module "adapter_top" -var "rx_verdict_ready"
public_flat_rd -module "adapter_top" -var "rx_verdict_valid"
public_flat_rd -module "adapter_top" -var "seg_ready"
public_flat_rd -module "adapter_top" -var "seg_valid"
public_flat_rd -module "adapter_top" -var "slot_rd_ready"
public_flat_rd -module "adapter_top" -var "slot_rd_valid"
public_flat_rd -module "adapter_top" -var "status_ready"
public_flat_rd -module "adapter_top" -var "status_valid"
public_flat_rd -module "adapter_top" -var "tk_begin_ready"
public_flat_rd -module "adapter_top" -var "tk_begin_valid"
public_flat_rd -module "adapter_top" -var "tk_seg_ready"
public_flat_rd -module "adapter_top" -var "tk_seg_valid"
public_flat_rd -module "adapter_top" -var "tk_verdict_ready"
public_flat_rd -module "adapter_top" -var "tk_verdict_valid"
public_flat_rd -module "adapter_top" -var "tracker_open_ready"
public_flat_rd -module "adapter_top" -var "tracker_open_valid"
public_flat_rd -module "adapter_top" -var "tx_bulk_ready"
public_flat_rd -module "adapter_top" -var "tx_bulk_valid"
public_flat_rd -module "adapter_top" -var "tx_prio_ready"
public_flat_rd -module "adapter_top" -var "tx_prio_valid"
public_flat_rd -module "chunk_reader" -var "state"
public_flat_rd -module "command_unit" -var "close_state"
public_flat_rd -module "command_unit" -var "end_state"
public_flat_rd -module "command_unit" -var "open_state"
public_flat_rd -module "command_unit" -var "send_state"
public_flat_rd -module "context_pipeline" -var "miss"
public_flat_rd -module "context_unit" -var "request_ready"
public_flat_rd -module "context_unit" -var "request_valid"
public_flat_rd -module "port_streams" -var "data_push"
public_flat_rd -module "port_streams" -var "data_room"
public_flat_rd -module "port_streams" -var "header_push"
public_flat_rd -module "port_streams" -var "header_room"
public_flat_rd -module "port_streams" -var "verdict_push"
public_flat_rd -module "port_streams" -var "verdict_room"
public_flat_rd -module "read_stream" -var "sched_state"
public_flat_rd -module "read_stream" -var "send_state"
public_flat_rd -module "walker_lane" -var "m_state"
public_flat_rd -module "walker_lane" -var "park"
public_flat_rd -module "walker_lane" -var "state"
public_flat_rd -module "write_stream" -var "cut_state"
public_flat_rd -module "write_stream" -var "front_state"
public_flat_rd -module "write_tracker" -var "state"

// PROBED NETS
public_flat_rd -module "adapter_top" -var "rd_done_valid"
public_flat_rd -module "adapter_top" -var "rd_done_timeout"
public_flat_rd -module "adapter_top" -var "rd_done_entry"
public_flat_rd -module "backend_unit" -var "request_take"
public_flat_rd -module "backend_unit" -var "request_valid"
public_flat_rd -module "backend_unit" -var "request_header"
public_flat_rd -module "write_stream" -var "decision_valid"
public_flat_rd -module "adapter_top" -var "tracker_abort_valid"
public_flat_rd -module "adapter_top" -var "tracker_abort_ready"
public_flat_rd -module "adapter_top" -var "tracker_abort_ctx"
public_flat_rd -module "adapter_top" -var "tracker_open_ctx"
public_flat_rd -module "adapter_top" -var "event_ctx"
public_flat_rd -module "adapter_top" -var "event_fail"
