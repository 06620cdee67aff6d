// Sweep contexts, their start against the window, and the match stage of the four lanes.
module kse_sweep
  import kse_pkg::*;
#(
  parameter int SWEEP_CONTEXTS = 8
) (
  input  logic                      core_clk,
  input  logic                      protocol_reset,
  input  logic                      core_reset,
  input  logic                      scan_en,

  input  logic                      sweep_request_valid,
  input  scope_t                    sweep_request_scope,
  output logic                      sweep_request_ready,

  output logic                      check_start,
  output scope_t                    check_scope,
  output logic                      commit_pending,
  output logic                      commit,
  output logic [5:0]                commit_slot,
  input  logic [5:0]                window_occupancy,
  input  logic [5:0]                new_mark_count,
  input  logic [5:0]                due_count,
  input  logic [1:0]                window_pops,
  input  logic [6:0]                due_reserved,
  input  logic [4:0]                lane_queue_free,

  output logic                      sweep_active_next,
  output logic [3:0]                lane_want,
  input  logic [3:0]                lane_grant,
  input  logic [3:0]                lane_in_flight,
  input  logic [3:0]                lane_entry_valid,
  input  logic [9:0]                lane_index [4],
  input  order_key_t                lane_key [4],
  output logic [3:0]                lane_cancel,
  output cancel_entry_t             lane_cancel_entry [4],

  output logic [SWEEP_CONTEXTS-1:0] context_end,
  output logic [5:0]                context_slot [SWEEP_CONTEXTS],
  input  logic [SWEEP_CONTEXTS-1:0] context_release
);

  // START SEQUENCE
  // The window is checked in the first cycle, the new marks are counted in the second and the
  // start commits in the third if the due store can hold every due CANCEL. Orders that retire
  // before the commit enter the shadow unmarked, ahead of the context's first lane read.
  // The compiler keeps its registers over os_rst_n alone, so no start commits in a protocol
  // reset cycle, in which the contexts would not load it.
  typedef enum logic [1:0] {
    IDLE,
    COUNT,
    COMMIT
  } start_t;

  start_t                    start_state;
  scope_t                    start_scope;
  logic [SWEEP_CONTEXTS-1:0] start_context;
  logic [5:0]                start_covered;
  logic [5:0]                covered_now;
  logic [SWEEP_CONTEXTS-1:0] context_busy;
  logic [SWEEP_CONTEXTS-1:0] free_pick;
  logic                      request_same;
  logic [7:0]                due_total;

  always_comb begin
    free_pick = '0;
    for (int c = SWEEP_CONTEXTS - 1; c >= 0; c--) begin
      if (!context_busy[c]) begin
        free_pick = '0;
        free_pick[c] = 1'b1;
      end
    end
  end

  assign check_start = start_state == IDLE && sweep_request_valid && !(&context_busy);
  assign check_scope = sweep_request_scope;
  assign request_same = sweep_request_valid && sweep_request_scope.slot == start_scope.slot;
  assign covered_now = start_covered > {4'd0, window_pops} ? start_covered - {4'd0, window_pops} : 6'd0;
  assign due_total = {2'd0, due_count} + {1'b0, due_reserved} + {2'd0, new_mark_count};
  assign commit_pending = start_state == COUNT && request_same;
  assign commit = !protocol_reset && start_state == COMMIT && request_same && due_total <= 8'(DUE_STORE_ENTRIES);
  assign commit_slot = start_scope.slot;
  assign sweep_request_ready = commit;

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      start_state <= IDLE;
    end else begin
      case (start_state)
        IDLE: begin
          if (check_start) begin
            start_state <= COUNT;
          end
        end
        COUNT: begin
          start_state <= request_same ? COMMIT : IDLE;
        end
        default: begin
          start_state <= IDLE;
        end
      endcase
    end
    if (check_start) begin
      start_covered <= window_occupancy;
    end else begin
      start_covered <= covered_now;
    end
  end

  // START SCOPE
  logic scope_clock;

  kse_clock_gate u_scope_gate (
    .clock       (core_clk),
    .enable      (check_start),
    .test_enable (scan_en),
    .gated_clock (scope_clock)
  );

  always_ff @(posedge scope_clock) begin
    if (check_start) begin
      start_scope <= sweep_request_scope;
      start_context <= free_pick;
    end
  end

  // CONTEXTS
  logic [SWEEP_CONTEXTS-1:0] context_sweeping_next;
  logic [3:0]                context_match [SWEEP_CONTEXTS];
  logic [3:0]                context_need [SWEEP_CONTEXTS];

  for (genvar c = 0; c < SWEEP_CONTEXTS; c++) begin : g_context
    kse_sweep_context u_context (
      .core_clk        (core_clk),
      .protocol_reset  (protocol_reset),
      .core_reset      (core_reset),
      .scan_en         (scan_en),
      .load_next       (commit_pending && start_context[c]),
      .load            (commit && start_context[c]),
      .load_scope      (start_scope),
      .load_covered    (covered_now),
      .window_pops     (window_pops),
      .release_context (context_release[c]),
      .lane_grant      (lane_grant),
      .lane_key        (lane_key),
      .lane_match      (context_match[c]),
      .lane_need       (context_need[c]),
      .busy            (context_busy[c]),
      .sweeping_next   (context_sweeping_next[c]),
      .context_end     (context_end[c]),
      .slot            (context_slot[c])
    );
  end

  assign sweep_active_next = |context_sweeping_next;

  // LANE ROOM
  // The room flag is registered, so it leaves space for the reads in flight now, the reads
  // that may issue in the next two cycles and the CANCELs leaving the match stage.
  logic       lane_room;
  logic [3:0] lane_need_any;
  logic [3:0] candidates;

  always_comb begin
    lane_need_any = '0;
    for (int c = 0; c < SWEEP_CONTEXTS; c++) begin
      lane_need_any = lane_need_any | context_need[c];
    end
    candidates = '0;
    for (int b = 0; b < 4; b++) begin
      candidates = candidates + {3'd0, lane_in_flight[b]} + {3'd0, lane_cancel[b]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      lane_room <= 1'b0;
    end else begin
      lane_room <= {1'b0, lane_queue_free} >= {2'd0, candidates} + 6'd8;
    end
  end

  assign lane_want = lane_need_any & {4{lane_room}};

  // MATCH STAGE
  // Each lane queues one CANCEL for all the contexts that match, with the lowest matching slot.
  logic [SWEEP_CONTEXTS-1:0] lane_hits [4];
  logic [SWEEP_CONTEXTS-1:0] lane_winner [4];
  logic [SWEEP_CONTEXTS-1:0] slot_below [SWEEP_CONTEXTS];

  always_comb begin
    for (int i = 0; i < SWEEP_CONTEXTS; i++) begin
      for (int j = 0; j < SWEEP_CONTEXTS; j++) begin
        slot_below[i][j] = context_slot[j] < context_slot[i];
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < SWEEP_CONTEXTS; c++) begin
        lane_hits[b][c] = context_match[c][b];
      end
      lane_cancel_entry[b].slot = '0;
      for (int c = 0; c < SWEEP_CONTEXTS; c++) begin
        lane_winner[b][c] = lane_hits[b][c] && (lane_hits[b] & slot_below[c]) == '0;
        if (lane_winner[b][c]) begin
          lane_cancel_entry[b].slot = lane_cancel_entry[b].slot | context_slot[c];
        end
      end
      lane_cancel[b] = lane_entry_valid[b] && |lane_hits[b];
      lane_cancel_entry[b].index = lane_index[b];
      lane_cancel_entry[b].handle = lane_key[b].handle;
    end
  end

endmodule
