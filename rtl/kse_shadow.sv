// Shadow of resting orders: bank arbitration, lane reads and the valid and cancel-sent flops.
module kse_shadow
  import kse_pkg::*;
(
  input  logic          core_clk,
  input  logic          protocol_reset,
  input  logic          scan_en,

  input  logic          records_pending,
  input  logic [2:0]    record_apply,
  input  event_record_t record [3],
  input  logic [2:0]    record_mark,
  input  order_key_t    record_key [3],
  output logic [3:0]    bank_reserved,
  output logic          shadow_error,

  input  logic          sweep_active_next,
  input  logic [3:0]    lane_want,
  output logic [3:0]    lane_grant,
  output logic [3:0]    lane_in_flight,
  output logic [3:0]    lane_entry_valid,
  output logic [9:0]    lane_index [4],
  output order_key_t    lane_key [4],
  input  logic [3:0]    lane_cancel
);

  localparam int INDEXES = SHADOW_BANKS * SHADOW_ROWS;

  // COMMAND STAGE
  logic          command_clock;
  logic [2:0]    command_apply;
  event_record_t command [3];
  logic [2:0]    command_mark;
  logic [3:0]    write_valid;
  logic [7:0]    write_row [4];
  order_key_t    write_key [4];

  kse_clock_gate u_command_gate (
    .clock       (core_clk),
    .enable      (records_pending),
    .test_enable (scan_en),
    .gated_clock (command_clock)
  );

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      command_apply <= '0;
      write_valid <= '0;
    end else begin
      command_apply <= record_apply;
      for (int b = 0; b < 4; b++) begin
        write_valid[b] <= 1'b0;
        for (int k = 0; k < 3; k++) begin
          if (record_apply[k] && record[k].kind == RECORD_REST && record[k].index[1:0] == 2'(b)) begin
            write_valid[b] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge command_clock) begin
    command <= record;
    command_mark <= record_mark;
    for (int k = 0; k < 3; k++) begin
      if (record_apply[k] && record[k].kind == RECORD_REST) begin
        write_row[record[k].index[1:0]] <= record[k].index[9:2];
        write_key[record[k].index[1:0]] <= record_key[k];
      end
    end
  end

  // BANK ARBITRATION
  // A write takes its bank before the lane read, and a lane that loses reserves the bank for
  // the next cycle, so every lane reads at least every other cycle.
  logic [7:0]  row_pointer [4];
  logic [3:0]  chip_enable;
  logic [7:0]  address [4];
  logic [63:0] write_data [4];
  logic [63:0] read_data [4];

  assign lane_grant = lane_want & ~write_valid;
  assign bank_reserved = lane_want & write_valid;
  assign chip_enable = lane_grant | write_valid;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      address[b] = write_valid[b] ? write_row[b] : row_pointer[b];
      write_data[b] = {{(64 - ORDER_KEY_BITS){1'b0}}, write_key[b]};
    end
  end

  kse_shadow_ram u_ram (
    .clock        (core_clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (write_valid),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // VALID AND CANCEL-SENT FLOPS
  logic               state_enable;
  logic               state_clock;
  logic [INDEXES-1:0] entry_valid;
  logic [INDEXES-1:0] entry_sent;
  logic [3:0]         stage1_valid;
  logic [3:0]         stage1_candidate;
  logic [7:0]         stage1_row [4];
  logic [3:0]         stage2_candidate;
  logic [7:0]         stage2_row [4];
  logic [3:0]         stage2_candidate_next;

  always_ff @(posedge core_clk) begin
    state_enable <= protocol_reset || |record_apply || |stage2_candidate_next;
  end

  kse_clock_gate u_state_gate (
    .clock       (core_clk),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  // Commands apply in record order, and a REST overrides a lane's cancel-sent set of the same index.
  for (genvar i = 0; i < INDEXES; i++) begin : g_entry
    always_ff @(posedge state_clock) begin
      if (protocol_reset) begin
        entry_valid[i] <= 1'b0;
        entry_sent[i] <= 1'b0;
      end else begin
        if (lane_cancel[i % 4] && lane_entry_valid[i % 4] && stage2_row[i % 4] == 8'(i / 4)) begin
          entry_sent[i] <= 1'b1;
        end
        for (int k = 0; k < 3; k++) begin
          if (command_apply[k] && command[k].index == 10'(i)) begin
            if (command[k].kind == RECORD_REST) begin
              entry_valid[i] <= 1'b1;
              entry_sent[i] <= command_mark[k];
            end else begin
              entry_valid[i] <= 1'b0;
            end
          end
        end
      end
    end
  end

  // PROTOCOL CHECKS
  logic [2:0] prior_valid;
  logic [2:0] command_error;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      prior_valid[k] = entry_valid[command[k].index];
      for (int j = 0; j < k; j++) begin
        if (command_apply[j] && command[j].index == command[k].index) begin
          prior_valid[k] = command[j].kind == RECORD_REST;
        end
      end
      command_error[k] = command_apply[k] && (prior_valid[k] == (command[k].kind == RECORD_REST));
    end
  end

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      shadow_error <= 1'b0;
    end else begin
      shadow_error <= |command_error;
    end
  end

  // LANE READ PIPELINE
  // Valid and cancel-sent are sampled at issue, and a command to the same index while the read
  // is in flight drops it, so the flops always describe the data that the read returns.
  logic       read_enable;
  logic       read_clock;
  logic [3:0] issue_kill;
  logic [3:0] stage1_kill;
  logic [3:0] stage2_kill;

  always_ff @(posedge core_clk) begin
    read_enable <= protocol_reset || sweep_active_next || |lane_grant;
  end

  kse_clock_gate u_read_gate (
    .clock       (core_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issue_kill[b] = 1'b0;
      stage1_kill[b] = 1'b0;
      stage2_kill[b] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (command_apply[k] && command[k].index == {row_pointer[b], 2'(b)}) begin
          issue_kill[b] = 1'b1;
        end
        if (command_apply[k] && command[k].index == {stage1_row[b], 2'(b)}) begin
          stage1_kill[b] = 1'b1;
        end
        if (command_apply[k] && command[k].index == {stage2_row[b], 2'(b)}) begin
          stage2_kill[b] = 1'b1;
        end
      end
      stage2_candidate_next[b] = stage1_valid[b] && stage1_candidate[b] && !stage1_kill[b];
    end
  end

  always_ff @(posedge read_clock) begin
    for (int b = 0; b < 4; b++) begin
      if (protocol_reset) begin
        row_pointer[b] <= '0;
      end else if (lane_grant[b]) begin
        row_pointer[b] <= row_pointer[b] + 8'd1;
      end
      if (lane_grant[b]) begin
        stage1_row[b] <= row_pointer[b];
        stage1_candidate[b] <= entry_valid[{row_pointer[b], 2'(b)}]
                            && !entry_sent[{row_pointer[b], 2'(b)}]
                            && !issue_kill[b];
      end
      if (stage1_valid[b]) begin
        stage2_row[b] <= stage1_row[b];
        lane_key[b] <= read_data[b][ORDER_KEY_BITS-1:0];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      stage1_valid <= '0;
      stage2_candidate <= '0;
    end else begin
      stage1_valid <= lane_grant;
      stage2_candidate <= stage2_candidate_next;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_entry_valid[b] = stage2_candidate[b] && !stage2_kill[b];
      lane_in_flight[b] = stage1_valid[b] && stage1_candidate[b];
      lane_index[b] = {stage2_row[b], 2'(b)};
    end
  end

endmodule
