// One sweep context: the scope of a cancel-all, its walk over the four lanes and its window cover.
module kse_sweep_context
  import kse_pkg::*;
(
  input  logic       core_clk,
  input  logic       protocol_reset,
  input  logic       core_reset,
  input  logic       scan_en,

  input  logic       load_next,
  input  logic       load,
  input  scope_t     load_scope,
  input  logic [5:0] load_covered,
  input  logic [1:0] window_pops,
  input  logic       release_context,

  input  logic [3:0] lane_grant,
  input  order_key_t lane_key [4],
  output logic [3:0] lane_match,
  output logic [3:0] lane_need,

  output logic       busy,
  output logic       sweeping_next,
  output logic       context_end,
  output logic [5:0] slot
);

  typedef enum logic [1:0] {
    FREE,
    SWEEPING,
    ENDED
  } state_t;

  state_t state;
  logic   sweeping;
  state_t state_next;
  logic   walk_done;
  logic [5:0] covered;

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      FREE: begin
        if (load) begin
          state_next = SWEEPING;
        end
      end
      SWEEPING: begin
        if (walk_done && covered == 6'd0) begin
          state_next = ENDED;
        end
      end
      default: begin
        if (release_context) begin
          state_next = FREE;
        end
      end
    endcase
  end

  // After an os_clk reset alone a busy context walks again from the start, and ends with SWEEP_DONE.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state <= FREE;
    end else if (protocol_reset) begin
      state <= state == FREE ? FREE : SWEEPING;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      context_end <= 1'b0;
    end else begin
      context_end <= state == SWEEPING && state_next == ENDED;
    end
  end

  assign busy = state != FREE;
  assign sweeping = state == SWEEPING;
  assign sweeping_next = state_next == SWEEPING;

  // SCOPE COPIES
  // Each lane matches against its own registered copy, which keeps the group mask fan-out local.
  logic   scope_enable;
  logic   scope_clock;
  scope_t lane_scope [4];

  always_ff @(posedge core_clk) begin
    scope_enable <= protocol_reset || load_next;
  end

  kse_clock_gate u_scope_gate (
    .clock       (core_clk),
    .enable      (scope_enable),
    .test_enable (scan_en),
    .gated_clock (scope_clock)
  );

  always_ff @(posedge scope_clock) begin
    if (load) begin
      for (int b = 0; b < 4; b++) begin
        lane_scope[b] <= load_scope;
      end
      slot <= load_scope.slot;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_match[b] = sweeping && scope_covers(lane_scope[b], lane_key[b]);
    end
  end

  // WALK
  // A lane's walk counts its reads from the first read after the start. The end waits one
  // cycle after the last count, so the last read has left the match stage when the end is
  // reported and its CANCEL is already counted by the lane queue.
  logic       walk_enable;
  logic       walk_clock;
  logic [8:0] lane_reads [4];
  logic       drain;
  logic       walk_read_all;

  always_ff @(posedge core_clk) begin
    walk_enable <= protocol_reset || load_next || state_next == SWEEPING;
  end

  kse_clock_gate u_walk_gate (
    .clock       (core_clk),
    .enable      (walk_enable),
    .test_enable (scan_en),
    .gated_clock (walk_clock)
  );

  assign walk_read_all = lane_reads[0][8] && lane_reads[1][8] && lane_reads[2][8] && lane_reads[3][8];
  assign walk_done = drain;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_need[b] = sweeping && !lane_reads[b][8];
    end
  end

  always_ff @(posedge walk_clock) begin
    if (protocol_reset || load) begin
      for (int b = 0; b < 4; b++) begin
        lane_reads[b] <= '0;
      end
      drain <= 1'b0;
      covered <= protocol_reset ? 6'd0 : load_covered;
    end else if (sweeping) begin
      for (int b = 0; b < 4; b++) begin
        if (lane_grant[b] && lane_need[b]) begin
          lane_reads[b] <= lane_reads[b] + 9'd1;
        end
      end
      if (walk_read_all) begin
        drain <= 1'b1;
      end
      covered <= covered > {4'd0, window_pops} ? covered - {4'd0, window_pops} : 6'd0;
    end
  end

endmodule
