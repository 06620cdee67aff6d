// Mass-cancel and kill-switch scope evaluator for one group of member sessions.
module kse
  import kse_pkg::*;
#(
  parameter int SWEEP_CONTEXTS = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         os_clk,
  input  logic         os_rst_n,

  input  logic [255:0] ingress_data,
  input  logic         ingress_valid,
  output logic         ingress_ready,

  output logic [255:0] egress_data,
  output logic [7:0]   egress_verdict,
  output logic         egress_valid,
  input  logic         egress_ready,

  output logic [63:0]  cancel_data,
  output logic         cancel_valid,
  input  logic         cancel_credit,

  input  logic [63:0]  event_data,
  input  logic         event_valid,
  output logic         event_ready,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset_core;
  logic os_reset_core;
  logic core_reset_os;
  logic os_reset_os;
  logic protocol_reset;
  logic core_reset;
  logic os_side_reset;

  kse_reset_sync u_core_reset_core (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset_core)
  );

  kse_reset_sync u_os_reset_core (
    .clock   (core_clk),
    .reset_n (os_rst_n),
    .reset   (os_reset_core)
  );

  kse_reset_sync u_core_reset_os (
    .clock   (os_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset_os)
  );

  kse_reset_sync u_os_reset_os (
    .clock   (os_clk),
    .reset_n (os_rst_n),
    .reset   (os_reset_os)
  );

  always_ff @(posedge core_clk) begin
    protocol_reset <= core_reset_core | os_reset_core;
    core_reset <= core_reset_core;
  end

  always_ff @(posedge os_clk) begin
    os_side_reset <= os_reset_os | core_reset_os;
  end

  // FRONT END NETS
  logic [255:0] l0_data;
  logic         l0_new_valid;
  logic         l0_forward_valid;
  logic         l0_install_valid;
  logic         l0_release_valid;
  logic         l0_config_valid;
  logic         l0_new_enable;
  logic         l0_forward_enable;
  logic         l0_install_enable;

  logic         compile_available;
  logic         compile_available_next_one;
  logic         compile_available_next_two;
  logic [SLOTS-1:0] slot_active;
  logic [SLOTS-1:0] slot_compiling;
  logic [SLOTS-1:0] slot_kind;
  logic [SLOTS-1:0] slot_side_buy;
  logic [SLOTS-1:0] slot_side_sell;
  scope_t [COMPILE_REGISTERS-1:0] compile_scope;
  logic   [COMPILE_REGISTERS-1:0] compile_busy;

  logic         table_write_enable;
  logic [6:0]   table_write_row;
  logic [63:0]  table_write_mask;
  logic [63:0]  firm_write_data;
  logic [63:0]  trader_low_write_data;
  logic [63:0]  trader_high_write_data;
  logic [63:0]  group_write_data;

  logic         l3_valid;
  logic [255:0] l4_data;
  logic         l4_valid;
  logic         l4_new;
  logic [7:0]   l4_verdict;
  logic         egress_taken;

  // BOUNDARY NETS
  logic                      window_push;
  logic [ORDER_KEY_BITS-1:0] window_push_entry;
  logic                      credit_return;
  logic [1:0]                window_pops;
  logic                      sweep_request_valid;
  scope_t                    sweep_request_scope;
  logic                      sweep_request_ready;
  logic                      sweep_done_valid;
  logic [5:0]                sweep_done_slot;
  logic                      status_event_valid;
  logic [3:0]                status_event_reason;
  logic [5:0]                status_event_slot;
  logic                      status_clear;
  logic                      restart_busy;

  // BACK END NETS
  logic          read_valid;
  logic [63:0]   read_data;
  logic          read_enable;
  logic [5:0]    window_count;
  order_key_t    head_key [3];
  logic [2:0]    head_due;
  logic [5:0]    head_due_slot [3];
  logic [1:0]    pop_count;
  logic [3:0]    bank_reserved;
  logic          records_pending;
  logic [2:0]    record_apply;
  event_record_t record [3];
  logic [2:0]    record_mark;
  order_key_t    record_key [3];
  logic          shadow_error;
  logic [2:0]    due_cancel_valid;
  cancel_entry_t due_cancel [3];
  logic          protocol_error;

  logic          check_start;
  scope_t        check_scope;
  logic          commit_pending;
  logic          commit;
  logic [5:0]    commit_slot;
  logic [5:0]    window_occupancy;
  logic [5:0]    new_mark_count;
  logic [5:0]    due_count;

  logic          sweep_active_next;
  logic [3:0]    lane_want;
  logic [3:0]    lane_grant;
  logic [3:0]    lane_in_flight;
  logic [3:0]    lane_entry_valid;
  logic [9:0]    lane_index [4];
  order_key_t    lane_key [4];
  logic [3:0]    lane_cancel;
  cancel_entry_t lane_cancel_entry [4];

  logic [6:0]    due_reserved;
  logic [4:0]    lane_queue_free;
  logic [SWEEP_CONTEXTS-1:0] context_end;
  logic [5:0]                context_slot [SWEEP_CONTEXTS];
  logic [SWEEP_CONTEXTS-1:0] context_release;

  // FRONT END
  kse_ingress u_ingress (
    .core_clk                   (core_clk),
    .scan_en                    (scan_en),
    .protocol_reset             (protocol_reset),
    .ingress_data               (ingress_data),
    .ingress_valid              (ingress_valid),
    .ingress_ready              (ingress_ready),
    .restart_busy               (restart_busy),
    .credit_return              (credit_return),
    .window_pops                (window_pops),
    .egress_taken               (egress_taken),
    .compile_available          (compile_available),
    .compile_available_next_one (compile_available_next_one),
    .compile_available_next_two (compile_available_next_two),
    .l0_data                    (l0_data),
    .l0_new_valid               (l0_new_valid),
    .l0_forward_valid           (l0_forward_valid),
    .l0_install_valid           (l0_install_valid),
    .l0_release_valid           (l0_release_valid),
    .l0_config_valid            (l0_config_valid),
    .l0_new_enable              (l0_new_enable),
    .l0_forward_enable          (l0_forward_enable),
    .l0_install_enable          (l0_install_enable)
  );

  kse_compiler u_compiler (
    .core_clk                   (core_clk),
    .scan_en                    (scan_en),
    .protocol_reset             (protocol_reset),
    .core_reset                 (core_reset),
    .l0_data                    (l0_data),
    .l0_install_valid           (l0_install_valid),
    .l0_install_enable          (l0_install_enable),
    .l0_release_valid           (l0_release_valid),
    .l0_config_valid            (l0_config_valid),
    .compile_available          (compile_available),
    .compile_available_next_one (compile_available_next_one),
    .compile_available_next_two (compile_available_next_two),
    .slot_active                (slot_active),
    .slot_compiling             (slot_compiling),
    .slot_kind                  (slot_kind),
    .slot_side_buy              (slot_side_buy),
    .slot_side_sell             (slot_side_sell),
    .compile_scope              (compile_scope),
    .compile_busy               (compile_busy),
    .table_write_enable         (table_write_enable),
    .table_write_row            (table_write_row),
    .table_write_mask           (table_write_mask),
    .firm_write_data            (firm_write_data),
    .trader_low_write_data      (trader_low_write_data),
    .trader_high_write_data     (trader_high_write_data),
    .group_write_data           (group_write_data),
    .status_event_valid         (status_event_valid),
    .status_event_reason        (status_event_reason),
    .status_event_slot          (status_event_slot),
    .status_clear               (status_clear),
    .sweep_request_valid        (sweep_request_valid),
    .sweep_request_scope        (sweep_request_scope),
    .sweep_request_ready        (sweep_request_ready),
    .sweep_done_valid           (sweep_done_valid),
    .sweep_done_slot            (sweep_done_slot)
  );

  kse_lookup u_lookup (
    .core_clk               (core_clk),
    .scan_en                (scan_en),
    .protocol_reset         (protocol_reset),
    .l0_data                (l0_data),
    .l0_new_valid           (l0_new_valid),
    .l0_new_enable          (l0_new_enable),
    .slot_active            (slot_active),
    .slot_compiling         (slot_compiling),
    .slot_kind              (slot_kind),
    .slot_side_buy          (slot_side_buy),
    .slot_side_sell         (slot_side_sell),
    .compile_scope          (compile_scope),
    .compile_busy           (compile_busy),
    .table_write_enable     (table_write_enable),
    .table_write_row        (table_write_row),
    .table_write_mask       (table_write_mask),
    .firm_write_data        (firm_write_data),
    .trader_low_write_data  (trader_low_write_data),
    .trader_high_write_data (trader_high_write_data),
    .group_write_data       (group_write_data),
    .l4_verdict             (l4_verdict)
  );

  kse_descriptor_pipe u_descriptor_pipe (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .protocol_reset    (protocol_reset),
    .l0_data           (l0_data),
    .l0_forward_valid  (l0_forward_valid),
    .l0_forward_enable (l0_forward_enable),
    .l0_new_valid      (l0_new_valid),
    .l3_valid          (l3_valid),
    .l4_data           (l4_data),
    .l4_valid          (l4_valid),
    .l4_new            (l4_new)
  );

  kse_egress u_egress (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .protocol_reset    (protocol_reset),
    .l3_valid          (l3_valid),
    .l4_data           (l4_data),
    .l4_valid          (l4_valid),
    .l4_new            (l4_new),
    .l4_verdict        (l4_verdict),
    .egress_data       (egress_data),
    .egress_verdict    (egress_verdict),
    .egress_valid      (egress_valid),
    .egress_ready      (egress_ready),
    .egress_taken      (egress_taken),
    .window_push       (window_push),
    .window_push_entry (window_push_entry),
    .credit_return     (credit_return)
  );

  // EVENTS AND WINDOW
  kse_event_cdc u_event_cdc (
    .os_clk         (os_clk),
    .os_side_reset  (os_side_reset),
    .core_clk       (core_clk),
    .protocol_reset (protocol_reset),
    .scan_en        (scan_en),
    .event_data     (event_data),
    .event_valid    (event_valid),
    .event_ready    (event_ready),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_enable    (read_enable),
    .restart_busy   (restart_busy)
  );

  kse_events u_events (
    .core_clk         (core_clk),
    .protocol_reset   (protocol_reset),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_enable      (read_enable),
    .window_count     (window_count),
    .head_key         (head_key),
    .head_due         (head_due),
    .head_due_slot    (head_due_slot),
    .pop_count        (pop_count),
    .window_pops      (window_pops),
    .bank_reserved    (bank_reserved),
    .records_pending  (records_pending),
    .record_apply     (record_apply),
    .record           (record),
    .record_mark      (record_mark),
    .record_key       (record_key),
    .shadow_error     (shadow_error),
    .due_cancel_valid (due_cancel_valid),
    .due_cancel       (due_cancel),
    .protocol_error   (protocol_error)
  );

  kse_window u_window (
    .core_clk          (core_clk),
    .protocol_reset    (protocol_reset),
    .scan_en           (scan_en),
    .window_push       (window_push),
    .window_push_entry (window_push_entry),
    .pop_count         (pop_count),
    .records_pending   (records_pending),
    .window_count      (window_count),
    .head_key          (head_key),
    .head_due          (head_due),
    .head_due_slot     (head_due_slot),
    .check_start       (check_start),
    .check_scope       (check_scope),
    .commit_pending    (commit_pending),
    .commit            (commit),
    .commit_slot       (commit_slot),
    .window_occupancy  (window_occupancy),
    .new_mark_count    (new_mark_count),
    .due_count         (due_count)
  );

  // SHADOW AND SWEEP
  kse_shadow u_shadow (
    .core_clk          (core_clk),
    .protocol_reset    (protocol_reset),
    .scan_en           (scan_en),
    .records_pending   (records_pending),
    .record_apply      (record_apply),
    .record            (record),
    .record_mark       (record_mark),
    .record_key        (record_key),
    .bank_reserved     (bank_reserved),
    .shadow_error      (shadow_error),
    .sweep_active_next (sweep_active_next),
    .lane_want         (lane_want),
    .lane_grant        (lane_grant),
    .lane_in_flight    (lane_in_flight),
    .lane_entry_valid  (lane_entry_valid),
    .lane_index        (lane_index),
    .lane_key          (lane_key),
    .lane_cancel       (lane_cancel)
  );

  kse_sweep #(
    .SWEEP_CONTEXTS (SWEEP_CONTEXTS)
  ) u_sweep (
    .core_clk            (core_clk),
    .protocol_reset      (protocol_reset),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .sweep_request_valid (sweep_request_valid),
    .sweep_request_scope (sweep_request_scope),
    .sweep_request_ready (sweep_request_ready),
    .check_start         (check_start),
    .check_scope         (check_scope),
    .commit_pending      (commit_pending),
    .commit              (commit),
    .commit_slot         (commit_slot),
    .window_occupancy    (window_occupancy),
    .new_mark_count      (new_mark_count),
    .due_count           (due_count),
    .window_pops         (window_pops),
    .due_reserved        (due_reserved),
    .lane_queue_free     (lane_queue_free),
    .sweep_active_next   (sweep_active_next),
    .lane_want           (lane_want),
    .lane_grant          (lane_grant),
    .lane_in_flight      (lane_in_flight),
    .lane_entry_valid    (lane_entry_valid),
    .lane_index          (lane_index),
    .lane_key            (lane_key),
    .lane_cancel         (lane_cancel),
    .lane_cancel_entry   (lane_cancel_entry),
    .context_end         (context_end),
    .context_slot        (context_slot),
    .context_release     (context_release)
  );

  // CANCEL PORT
  kse_cancel_queue #(
    .SWEEP_CONTEXTS (SWEEP_CONTEXTS)
  ) u_cancel_queue (
    .core_clk            (core_clk),
    .protocol_reset      (protocol_reset),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .lane_cancel         (lane_cancel),
    .lane_cancel_entry   (lane_cancel_entry),
    .lane_queue_free     (lane_queue_free),
    .due_cancel_valid    (due_cancel_valid),
    .due_cancel          (due_cancel),
    .due_reserved        (due_reserved),
    .protocol_error      (protocol_error),
    .status_event_valid  (status_event_valid),
    .status_event_reason (status_event_reason),
    .status_event_slot   (status_event_slot),
    .status_clear        (status_clear),
    .context_end         (context_end),
    .context_slot        (context_slot),
    .context_release     (context_release),
    .cancel_credit       (cancel_credit),
    .cancel_data         (cancel_data),
    .cancel_valid        (cancel_valid),
    .sweep_done_valid    (sweep_done_valid),
    .sweep_done_slot     (sweep_done_slot)
  );

  // SCAN
  // The chains are stitched on the placed database, which drives scan_out from the last flop of each chain.
  assign scan_out = '0;

endmodule
