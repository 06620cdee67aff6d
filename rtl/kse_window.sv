// Window of accepted orders that have not yet rested or left, retired at its head.
module kse_window
  import kse_pkg::*;
(
  input  logic             core_clk,
  input  logic             protocol_reset,
  input  logic             scan_en,

  input  logic             window_push,
  input  order_key_t       window_push_entry,

  input  logic [1:0]       pop_count,
  input  logic             records_pending,
  output logic [5:0]       window_count,
  output order_key_t       head_key [3],
  output logic [2:0]       head_due,
  output logic [5:0]       head_due_slot [3],

  input  logic             check_start,
  input  scope_t           check_scope,
  input  logic             commit_pending,
  input  logic             commit,
  input  logic [5:0]       commit_slot,
  output logic [5:0]       window_occupancy,
  output logic [5:0]       new_mark_count,
  output logic [5:0]       due_count
);

  localparam int ENTRIES = WINDOW_ENTRIES;

  // PUSH STAGE
  // Pushes wait one cycle here so that the array's clock enable is known a cycle ahead.
  logic       staging_valid;
  order_key_t staging_entry;

  logic staging_clock;

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= window_push;
    end
  end

  kse_clock_gate u_staging_gate (
    .clock       (core_clk),
    .enable      (window_push),
    .test_enable (scan_en),
    .gated_clock (staging_clock)
  );

  always_ff @(posedge staging_clock) begin
    if (window_push) begin
      staging_entry <= window_push_entry;
    end
  end

  // POINTERS
  logic [4:0]         head;
  logic [4:0]         tail;
  logic [5:0]         count;
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] pop_mask;

  always_comb begin
    pop_mask = '0;
    for (int k = 0; k < 3; k++) begin
      if (k < int'(pop_count)) begin
        pop_mask[head + 5'(k)] = 1'b1;
      end
    end
  end

  // Occupancy and check flags change only on a push, a pop or a window check. A pop needs a
  // pending event record, so the registered pending flag stands for it in the enable.
  logic track_enable;
  logic track_clock;

  assign track_enable = protocol_reset || staging_valid || records_pending || check_start;

  kse_clock_gate u_track_gate (
    .clock       (core_clk),
    .enable      (track_enable),
    .test_enable (scan_en),
    .gated_clock (track_clock)
  );

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + {3'd0, pop_count};
      tail <= tail + {4'd0, staging_valid};
      count <= count + {5'd0, staging_valid} - {4'd0, pop_count};
    end
  end

  always_ff @(posedge track_clock) begin
    if (protocol_reset) begin
      occupied <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (staging_valid && tail == 5'(i)) begin
          occupied[i] <= 1'b1;
        end else if (pop_mask[i]) begin
          occupied[i] <= 1'b0;
        end
      end
    end
  end

  assign window_count = count;
  assign window_occupancy = count + {5'd0, staging_valid};

  // ENTRY ARRAY
  logic       array_enable;
  logic       array_clock;
  order_key_t entry_key [ENTRIES];
  logic [ENTRIES-1:0] entry_due;
  logic [5:0] entry_due_slot [ENTRIES];
  logic [ENTRIES-1:0] check_match;
  logic [ENTRIES-1:0] new_mark;

  always_ff @(posedge core_clk) begin
    array_enable <= protocol_reset || window_push || commit_pending;
  end

  kse_clock_gate u_array_gate (
    .clock       (core_clk),
    .enable      (array_enable),
    .test_enable (scan_en),
    .gated_clock (array_clock)
  );

  assign new_mark = check_match & occupied & ~entry_due;

  always_ff @(posedge array_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (protocol_reset) begin
        entry_due[i] <= 1'b0;
      end else if (staging_valid && tail == 5'(i)) begin
        entry_key[i] <= staging_entry;
        entry_due[i] <= 1'b0;
      end else if (commit && new_mark[i]) begin
        entry_due[i] <= 1'b1;
        entry_due_slot[i] <= commit_slot;
      end
    end
  end

  // HEAD ENTRIES
  // An entry popped in the commit cycle carries the new mark.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      head_key[k] = entry_key[head + 5'(k)];
      head_due[k] = entry_due[head + 5'(k)] || (commit && new_mark[head + 5'(k)]);
      head_due_slot[k] = entry_due[head + 5'(k)] ? entry_due_slot[head + 5'(k)] : commit_slot;
    end
  end

  // WINDOW CHECK
  // The staged entry is checked with the array and lands in the tail slot at the same edge.
  always_ff @(posedge track_clock) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (check_start) begin
        if (staging_valid && tail == 5'(i)) begin
          check_match[i] <= scope_covers(check_scope, staging_entry);
        end else begin
          check_match[i] <= scope_covers(check_scope, entry_key[i]);
        end
      end else if (staging_valid && tail == 5'(i)) begin
        check_match[i] <= 1'b0;
      end
    end
  end

  // MARK COUNTS
  logic [5:0] new_mark_sum;
  logic [5:0] due_sum;

  always_comb begin
    new_mark_sum = '0;
    due_sum = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      new_mark_sum = new_mark_sum + {5'd0, new_mark[i]};
      due_sum = due_sum + {5'd0, entry_due[i] && occupied[i]};
    end
  end

  always_ff @(posedge core_clk) begin
    new_mark_count <= new_mark_sum;
    due_count <= due_sum;
  end

endmodule
