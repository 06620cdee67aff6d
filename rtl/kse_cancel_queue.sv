// Cancel port: lane queue, due store, STATUS and SWEEP_DONE words, sent against credits.
module kse_cancel_queue
  import kse_pkg::*;
#(
  parameter int SWEEP_CONTEXTS = 8
) (
  input  logic                      core_clk,
  input  logic                      protocol_reset,
  input  logic                      core_reset,
  input  logic                      scan_en,

  input  logic [3:0]                lane_cancel,
  input  cancel_entry_t             lane_cancel_entry [4],
  output logic [4:0]                lane_queue_free,
  input  logic [2:0]                due_cancel_valid,
  input  cancel_entry_t             due_cancel [3],
  output logic [6:0]                due_reserved,

  input  logic                      protocol_error,
  input  logic                      status_event_valid,
  input  logic [3:0]                status_event_reason,
  input  logic [5:0]                status_event_slot,
  input  logic                      status_clear,

  input  logic [SWEEP_CONTEXTS-1:0] context_end,
  input  logic [5:0]                context_slot [SWEEP_CONTEXTS],
  output logic [SWEEP_CONTEXTS-1:0] context_release,

  input  logic                      cancel_credit,
  output logic [63:0]               cancel_data,
  output logic                      cancel_valid,
  output logic                      sweep_done_valid,
  output logic [5:0]                sweep_done_slot
);

  localparam int LANE_ENTRIES = LANE_QUEUE_ENTRIES;
  localparam int DUE_ENTRIES = DUE_STORE_ENTRIES;

  // INPUT STAGE
  logic [3:0]    lane_input_valid;
  cancel_entry_t [3:0] lane_input;  // packed, since each lane has its own clock
  logic [2:0]    due_input_valid;
  cancel_entry_t [2:0] due_input;
  logic [2:0]    lane_input_count;
  logic [1:0]    due_input_count;

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      lane_input_valid <= '0;
      due_input_valid <= '0;
    end else begin
      lane_input_valid <= lane_cancel;
      due_input_valid <= due_cancel_valid;
    end
  end

  // Each input register has a leaf gate on its own valid. No earlier enable exists, so the gate
  // sits beside its register, where its clock comes late enough for the lane and event logic.
  for (genvar b = 0; b < 4; b++) begin : g_lane_input
    logic input_clock;

    kse_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (lane_cancel[b]),
      .test_enable (scan_en),
      .gated_clock (input_clock)
    );

    always_ff @(posedge input_clock) begin
      if (lane_cancel[b]) begin
        lane_input[b] <= lane_cancel_entry[b];
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_due_input
    logic input_clock;

    kse_clock_gate u_gate (
      .clock       (core_clk),
      .enable      (due_cancel_valid[k]),
      .test_enable (scan_en),
      .gated_clock (input_clock)
    );

    always_ff @(posedge input_clock) begin
      if (due_cancel_valid[k]) begin
        due_input[k] <= due_cancel[k];
      end
    end
  end

  always_comb begin
    lane_input_count = '0;
    for (int b = 0; b < 4; b++) begin
      lane_input_count = lane_input_count + {2'd0, lane_input_valid[b]};
    end
    due_input_count = '0;
    for (int k = 0; k < 3; k++) begin
      due_input_count = due_input_count + {1'b0, due_input_valid[k]};
    end
  end

  // OUTPUT CHOICE
  typedef enum logic [1:0] {
    SEND_STATUS,
    SEND_DUE,
    SEND_LANE,
    SEND_SWEEP_DONE
  } source_t;

  logic [4:0]                credits;
  logic                      credit_input;
  logic                      status_pending;
  logic [3:0]                status_reason;
  logic [5:0]                status_slot;
  logic [3:0]                sticky;
  logic [3:0]                lane_head;
  logic [3:0]                lane_tail;
  logic [4:0]                lane_count;
  logic [4:0]                due_head;
  logic [4:0]                due_tail;
  logic [5:0]                due_count;
  logic [SWEEP_CONTEXTS-1:0] done_pending;
  logic [SWEEP_CONTEXTS-1:0] done_ready;
  logic [SWEEP_CONTEXTS-1:0] done_pick;
  logic [4:0]                done_lane_left [SWEEP_CONTEXTS];
  logic [5:0]                done_due_left [SWEEP_CONTEXTS];
  logic [5:0]                done_slot [SWEEP_CONTEXTS];
  logic [5:0]                picked_slot;
  logic                      send;
  source_t                   source;
  logic                      lane_read;
  logic                      due_read;
  cancel_entry_t             lane_store [LANE_ENTRIES];
  cancel_entry_t             due_store [DUE_ENTRIES];

  always_comb begin
    for (int c = 0; c < SWEEP_CONTEXTS; c++) begin
      done_ready[c] = done_pending[c] && done_lane_left[c] == '0 && done_due_left[c] == '0;
    end
    picked_slot = '0;
    for (int c = 0; c < SWEEP_CONTEXTS; c++) begin
      done_pick[c] = done_ready[c];
      for (int j = 0; j < SWEEP_CONTEXTS; j++) begin
        if (done_ready[j] && done_slot[j] < done_slot[c]) begin
          done_pick[c] = 1'b0;
        end
      end
      if (done_pick[c]) begin
        picked_slot = picked_slot | done_slot[c];
      end
    end
  end

  // SWEEP_DONE goes last, so it can never pass a CANCEL that was queued before its context ended.
  // Nothing is sent in a protocol reset cycle, because the output register drops the word there
  // while a pending STATUS, which os_rst_n alone keeps, would count as taken.
  always_comb begin
    source = SEND_SWEEP_DONE;
    if (status_pending) begin
      source = SEND_STATUS;
    end else if (due_count != '0) begin
      source = SEND_DUE;
    end else if (lane_count != '0) begin
      source = SEND_LANE;
    end
    send = !protocol_reset && credits != '0 && (source != SEND_SWEEP_DONE || done_ready != '0);
  end

  assign lane_read = send && source == SEND_LANE;
  assign due_read = send && source == SEND_DUE;
  assign context_release = send && source == SEND_SWEEP_DONE ? done_pick : '0;

  // OUTPUT REGISTER
  logic output_clock;

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      cancel_valid <= 1'b0;
      sweep_done_valid <= 1'b0;
    end else begin
      cancel_valid <= send;
      sweep_done_valid <= send && source == SEND_SWEEP_DONE;
    end
  end

  kse_clock_gate u_output_gate (
    .clock       (core_clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clock (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (send) begin
      case (source)
        SEND_STATUS: begin
          cancel_data <= status_word(status_reason, status_slot, sticky);
        end
        SEND_DUE: begin
          cancel_data <= cancel_word(due_store[due_head].handle, due_store[due_head].index, due_store[due_head].slot);
        end
        SEND_LANE: begin
          cancel_data <= cancel_word(lane_store[lane_head].handle, lane_store[lane_head].index, lane_store[lane_head].slot);
        end
        default: begin
          cancel_data <= sweep_done_word(picked_slot);
        end
      endcase
      sweep_done_slot <= picked_slot;
    end
  end

  // CREDITS
  // A credit that would take the port's count above 31 is dropped. The port counted it a cycle
  // ago, before the words now on the port and the one before it, which this count has already
  // spent.
  logic sent_before;
  logic credit_add;

  assign credit_add = credit_input && (sent_before || {1'b0, credits} + {5'd0, cancel_valid} != 6'(MAX_CREDITS));

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      credit_input <= 1'b0;
      sent_before <= 1'b0;
      credits <= '0;
    end else begin
      credit_input <= cancel_credit;
      sent_before <= cancel_valid;
      credits <= credits + {4'd0, credit_add} - {4'd0, send};
    end
  end

  // LANE QUEUE
  logic       lane_enable;
  logic       lane_clock;
  logic [3:0] lane_position [4];

  always_ff @(posedge core_clk) begin
    lane_enable <= protocol_reset || |lane_cancel;
  end

  kse_clock_gate u_lane_gate (
    .clock       (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clock (lane_clock)
  );

  always_comb begin
    lane_position[0] = lane_tail;
    for (int b = 1; b < 4; b++) begin
      lane_position[b] = lane_position[b - 1] + {3'd0, lane_input_valid[b - 1]};
    end
  end

  always_ff @(posedge lane_clock) begin
    for (int b = 0; b < 4; b++) begin
      if (lane_input_valid[b]) begin
        lane_store[lane_position[b]] <= lane_input[b];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      lane_head <= '0;
      lane_tail <= '0;
      lane_count <= '0;
    end else begin
      lane_head <= lane_head + {3'd0, lane_read};
      lane_tail <= lane_tail + {1'b0, lane_input_count};
      lane_count <= lane_count + {2'd0, lane_input_count} - {4'd0, lane_read};
    end
  end

  assign lane_queue_free = 5'(LANE_ENTRIES) - lane_count - {2'd0, lane_input_count};

  // DUE STORE
  logic       due_enable;
  logic       due_clock;
  logic [4:0] due_position [3];

  always_ff @(posedge core_clk) begin
    due_enable <= protocol_reset || |due_cancel_valid;
  end

  kse_clock_gate u_due_gate (
    .clock       (core_clk),
    .enable      (due_enable),
    .test_enable (scan_en),
    .gated_clock (due_clock)
  );

  always_comb begin
    due_position[0] = due_tail;
    for (int k = 1; k < 3; k++) begin
      due_position[k] = due_position[k - 1] + {4'd0, due_input_valid[k - 1]};
    end
  end

  always_ff @(posedge due_clock) begin
    for (int k = 0; k < 3; k++) begin
      if (due_input_valid[k]) begin
        due_store[due_position[k]] <= due_input[k];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      due_head <= '0;
      due_tail <= '0;
      due_count <= '0;
    end else begin
      due_head <= due_head + {4'd0, due_read};
      due_tail <= due_tail + {3'd0, due_input_count};
      due_count <= due_count + {4'd0, due_input_count} - {5'd0, due_read};
    end
  end

  assign due_reserved = {1'b0, due_count} + {5'd0, due_input_count};

  // SWEEP_DONE ORDER
  // An ending context counts the CANCELs queued ahead of it in both queues, less the one that
  // leaves in its end cycle, and its SWEEP_DONE waits until both counts have drained.
  logic done_enable;
  logic done_clock;

  assign done_enable = protocol_reset || |context_end || |done_pending;

  kse_clock_gate u_done_gate (
    .clock       (core_clk),
    .enable      (done_enable),
    .test_enable (scan_en),
    .gated_clock (done_clock)
  );

  always_ff @(posedge done_clock) begin
    for (int c = 0; c < SWEEP_CONTEXTS; c++) begin
      if (protocol_reset) begin
        done_pending[c] <= 1'b0;
      end else if (context_end[c]) begin
        done_pending[c] <= 1'b1;
        done_slot[c] <= context_slot[c];
        done_lane_left[c] <= lane_count + {2'd0, lane_input_count} - {4'd0, lane_read};
        done_due_left[c] <= due_count + {4'd0, due_input_count} - {5'd0, due_read};
      end else begin
        if (context_release[c]) begin
          done_pending[c] <= 1'b0;
        end
        if (lane_read && done_lane_left[c] != '0) begin
          done_lane_left[c] <= done_lane_left[c] - 5'd1;
        end
        if (due_read && done_due_left[c] != '0) begin
          done_due_left[c] <= done_due_left[c] - 6'd1;
        end
      end
    end
  end

  // STATUS AND STICKY BITS
  // A STATUS event that finds one pending, or that meets another in the same cycle, is
  // recorded only as status_lost. A sticky bit set in the cycle of a status_clear stays set.
  logic status_taken;
  logic status_free;
  logic [3:0] sticky_set;

  assign status_taken = send && source == SEND_STATUS;
  assign status_free = !status_pending || status_taken;

  always_comb begin
    sticky_set = '0;
    sticky_set[0] = status_event_valid && status_event_reason == REASON_INSTALL_REFUSED;
    sticky_set[1] = status_event_valid && status_event_reason == REASON_RELEASE_REFUSED;
    sticky_set[2] = protocol_error;
    sticky_set[3] = (status_event_valid && protocol_error) || (!status_free && (status_event_valid || protocol_error));
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sticky <= '0;
      status_pending <= 1'b0;
    end else begin
      sticky <= (status_clear ? 4'd0 : sticky) | sticky_set;
      if (status_free && status_event_valid) begin
        status_pending <= 1'b1;
        status_reason <= status_event_reason;
        status_slot <= status_event_slot;
      end else if (status_free && protocol_error) begin
        status_pending <= 1'b1;
        status_reason <= REASON_PROTOCOL_ERROR;
        status_slot <= '0;
      end else if (status_taken) begin
        status_pending <= 1'b0;
      end
    end
  end

endmodule
