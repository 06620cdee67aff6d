// Applies event records in order: window pops, shadow commands and due cancels.
module kse_events
  import kse_pkg::*;
(
  input  logic                core_clk,
  input  logic                protocol_reset,
  input  logic                scan_en,

  input  logic                read_valid,
  input  logic [63:0]         read_data,
  output logic                read_enable,

  input  logic [5:0]          window_count,
  input  order_key_t          head_key [3],
  input  logic [2:0]          head_due,
  input  logic [5:0]          head_due_slot [3],
  output logic [1:0]          pop_count,
  output logic [1:0]          window_pops,

  input  logic [3:0]          bank_reserved,
  output logic                records_pending,
  output logic [2:0]          record_apply,
  output event_record_t       record [3],
  output logic [2:0]          record_mark,
  output order_key_t          record_key [3],
  input  logic                shadow_error,

  output logic [2:0]          due_cancel_valid,
  output cancel_entry_t       due_cancel [3],
  output logic                protocol_error
);

  // CURRENT WORD
  logic [62:0]   word;
  logic [2:0]    pending;
  event_record_t word_record [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      word_record[k] = word[k * RECORD_BITS +: RECORD_BITS];
    end
  end

  // RECORD ORDER
  // A record goes only when every earlier pending record of the word goes in the same cycle.
  logic [2:0] go;
  logic       earlier_clear [3];
  logic [2:0] is_rest;
  logic [2:0] takes_entry;
  logic [1:0] entries_before [3];
  order_key_t head_at [3];
  logic [2:0] due_at;
  logic [5:0] due_slot_at [3];
  logic [3:0] banks_written [4];
  logic [2:0] has_entry;
  logic [2:0] check_error;
  logic [2:0] empty_error;

  always_comb begin
    banks_written[0] = '0;
    entries_before[0] = '0;
    earlier_clear[0] = 1'b1;
    for (int k = 0; k < 3; k++) begin
      is_rest[k] = word_record[k].kind == RECORD_REST;
      takes_entry[k] = word_record[k].kind == RECORD_REST || word_record[k].kind == RECORD_DONE;
      has_entry[k] = window_count > {4'd0, entries_before[k]};
      go[k] = pending[k] && earlier_clear[k];

      // Record k meets window entry entries_before[k], which is never above k.
      head_at[k] = head_key[0];
      due_at[k] = head_due[0];
      due_slot_at[k] = head_due_slot[0];
      for (int j = 1; j < 3; j++) begin
        if (entries_before[k] == 2'(j)) begin
          head_at[k] = head_key[j];
          due_at[k] = head_due[j];
          due_slot_at[k] = head_due_slot[j];
        end
      end

      if (is_rest[k] && has_entry[k]) begin
        if (bank_reserved[word_record[k].index[1:0]] || banks_written[k][word_record[k].index[1:0]]) begin
          go[k] = 1'b0;
        end
      end
      banks_written[k + 1] = banks_written[k];
      if (go[k] && is_rest[k] && has_entry[k]) begin
        banks_written[k + 1][word_record[k].index[1:0]] = 1'b1;
      end
      if (k < 2) begin
        earlier_clear[k + 1] = earlier_clear[k] && (go[k] || !pending[k]);
        entries_before[k + 1] = entries_before[k] + {1'b0, go[k] && takes_entry[k] && has_entry[k]};
      end
      empty_error[k] = go[k] && takes_entry[k] && !has_entry[k];
      check_error[k] = go[k] && takes_entry[k] && has_entry[k]
                    && head_at[k].handle[8:0] != word_record[k].check;
    end
  end

  assign pop_count = entries_before[2] + {1'b0, go[2] && takes_entry[2] && has_entry[2]};

  // SHADOW COMMANDS
  // A REST with an empty window has no key to write and is dropped.
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      record[k] = word_record[k];
      record_apply[k] = go[k] && (word_record[k].kind == RECORD_GONE || (is_rest[k] && has_entry[k]));
      record_key[k] = head_at[k];
      record_mark[k] = due_at[k];
      due_cancel_valid[k] = go[k] && is_rest[k] && has_entry[k] && due_at[k];
      due_cancel[k].slot = due_slot_at[k];
      due_cancel[k].index = word_record[k].index;
      due_cancel[k].handle = head_at[k].handle;
    end
  end

  // WORD LOAD
  logic word_finished;

  assign word_finished = (go | ~pending) == 3'b111;
  assign read_enable = read_valid && word_finished;

  logic [2:0] pending_next;

  always_comb begin
    pending_next = pending & ~go;
    if (read_enable) begin
      for (int k = 0; k < 3; k++) begin
        pending_next[k] = read_data[k * RECORD_BITS + 19 +: 2] != RECORD_NONE;
      end
    end
  end

  // The shadow's command registers are clocked only while a word has records left.
  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      pending <= '0;
      records_pending <= 1'b1;
    end else begin
      pending <= pending_next;
      records_pending <= |pending_next;
    end
  end

  // A word loads only when the FIFO holds one, so its gate follows the FIFO's read valid.
  logic word_clock;

  kse_clock_gate u_word_gate (
    .clock       (core_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clock (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (read_enable) begin
      word <= read_data[62:0];
    end
  end

  // REPORTS
  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      window_pops <= '0;
      protocol_error <= 1'b0;
    end else begin
      window_pops <= pop_count;
      protocol_error <= |check_error || |empty_error || shadow_error;
    end
  end

endmodule
