// East port queue with the verdict merge and the window push.
module kse_egress
  import kse_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         protocol_reset,

  // L3 AND L4
  input  logic         l3_valid,
  input  logic [255:0] l4_data,
  input  logic         l4_valid,
  input  logic         l4_new,
  input  logic [7:0]   l4_verdict,

  // EAST PORT
  output logic [255:0] egress_data,
  output logic [7:0]   egress_verdict,
  output logic         egress_valid,
  input  logic         egress_ready,
  output logic         egress_taken,

  // WINDOW
  output logic         window_push,
  output logic [ORDER_KEY_BITS-1:0] window_push_entry,
  output logic         credit_return
);

  localparam int FIFO_ENTRIES = EGRESS_ENTRIES - 1;
  localparam int ENTRY_BITS = 256 + 8;

  // VERDICT MERGE
  logic [7:0]            incoming_verdict;
  logic [ENTRY_BITS-1:0] incoming_entry;

  assign incoming_verdict = l4_new ? l4_verdict : 8'd0;
  assign incoming_entry = {incoming_verdict, l4_data};

  // QUEUE CONTROL
  // The egress register is the queue head, and the entries behind it fill
  // only while the east side holds egress_ready low.
  logic [2:0] fifo_count;
  logic [2:0] fifo_write_pointer;
  logic [2:0] fifo_read_pointer;
  logic       pop;
  logic       head_free;
  logic       fifo_empty;
  logic       head_from_fifo;
  logic       head_from_input;
  logic       fifo_write;
  logic [2:0] fifo_count_next;

  assign pop = egress_valid & egress_ready;
  assign head_free = ~egress_valid | pop;
  assign fifo_empty = (fifo_count == 3'd0);
  assign head_from_fifo = head_free & ~fifo_empty;
  assign head_from_input = head_free & fifo_empty & l4_valid;
  assign fifo_write = l4_valid & ~head_from_input;
  assign fifo_count_next = fifo_count + {2'd0, fifo_write} - {2'd0, head_from_fifo};

  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      fifo_count <= '0;
      fifo_write_pointer <= '0;
      fifo_read_pointer <= '0;
      egress_valid <= 1'b0;
      egress_taken <= 1'b0;
    end else begin
      fifo_count <= fifo_count_next;
      if (fifo_write) begin
        fifo_write_pointer <= (fifo_write_pointer == 3'(FIFO_ENTRIES - 1)) ? 3'd0 : fifo_write_pointer + 3'd1;
      end
      if (head_from_fifo) begin
        fifo_read_pointer <= (fifo_read_pointer == 3'(FIFO_ENTRIES - 1)) ? 3'd0 : fifo_read_pointer + 3'd1;
      end
      egress_valid <= head_from_fifo | head_from_input | (egress_valid & ~pop);
      egress_taken <= pop;
    end
  end

  // GROUP ENABLES
  logic fifo_enable;
  logic head_enable;
  logic fifo_clock;
  logic head_clock;

  always_ff @(posedge core_clk) begin
    fifo_enable <= protocol_reset | l3_valid;
    head_enable <= protocol_reset | l3_valid | (fifo_count_next != 3'd0);
  end

  kse_clock_gate u_fifo_gate (
    .clock       (core_clk),
    .enable      (fifo_enable),
    .test_enable (scan_en),
    .gated_clock (fifo_clock)
  );

  kse_clock_gate u_head_gate (
    .clock       (core_clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  // QUEUE ENTRIES
  logic [ENTRY_BITS-1:0] fifo_entry [FIFO_ENTRIES];
  logic [ENTRY_BITS-1:0] fifo_choice [8];
  logic [ENTRY_BITS-1:0] fifo_head;

  always_ff @(posedge fifo_clock) begin
    if (fifo_write) begin
      fifo_entry[fifo_write_pointer] <= incoming_entry;
    end
  end

  // The pointers never reach 7, and that code reads zeros rather than past the end.
  always_comb begin
    for (int i = 0; i < FIFO_ENTRIES; i++) begin
      fifo_choice[i] = fifo_entry[i];
    end
    fifo_choice[7] = '0;
  end

  assign fifo_head = fifo_choice[fifo_read_pointer];

  // EGRESS REGISTER
  // The data choice leaves out egress_ready, which arrives late and only enables the load.
  always_ff @(posedge head_clock) begin
    if (protocol_reset) begin
      egress_data <= '0;
      egress_verdict <= '0;
    end else if (head_from_fifo || head_from_input) begin
      {egress_verdict, egress_data} <= fifo_empty ? incoming_entry : fifo_head;
    end
  end

  // WINDOW PUSH
  always_ff @(posedge core_clk) begin
    if (protocol_reset) begin
      window_push <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      window_push <= l4_valid & l4_new & ~l4_verdict[7];
      credit_return <= l4_valid & l4_new & l4_verdict[7];
    end
  end

  always_ff @(posedge fifo_clock) begin
    window_push_entry <= l4_data[ORDER_KEY_BITS-1:0];
  end

endmodule
