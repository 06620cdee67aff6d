// Asynchronous FIFO that carries event words from os_clk into core_clk.
module kse_event_cdc (
  input  logic        os_clk,
  input  logic        os_side_reset,
  input  logic        core_clk,
  input  logic        protocol_reset,
  input  logic        scan_en,

  input  logic [63:0] event_data,
  input  logic        event_valid,
  output logic        event_ready,

  output logic        read_valid,
  output logic [63:0] read_data,
  input  logic        read_enable,

  output logic        restart_busy
);

  // Either reset reaches both sides. The write side leaves its flush only after the read side's
  // flag has fallen, so event_ready stays low while the read side is in reset. The read side
  // leaves once protocol_reset has fallen and its seen flags are set. They are cleared in the
  // cycle it leaves and set again from the write side's flag, which is still high then, so from
  // the second reset on the read side leaves as soon as protocol_reset falls. Only the minimum
  // reset length then keeps it from sampling a write pointer from before the write side's flush.
  // Each reset must keep its side's flag high for two cycles of the far clock.

  // WRITE SIDE
  logic        read_in_reset;
  logic [3:0]  read_gray;
  logic        write_in_reset;
  logic        write_flushing;
  logic        write_seen_read_reset;
  logic        read_reset_at_write;
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_at_write;
  logic [3:0]  read_binary_at_write;
  logic        input_valid;
  logic [63:0] input_data;
  logic        input_clock;
  logic [7:0]  entry_enable;
  logic [7:0][63:0] memory;  // the entries' words, for the read side
  logic        accept;
  logic        write_leave_flush;
  logic [3:0]  write_binary_next;
  logic [3:0]  used_next;

  kse_sync #(.WIDTH(1)) u_read_reset_sync (
    .clock    (os_clk),
    .data_in  (read_in_reset),
    .data_out (read_reset_at_write)
  );

  kse_sync #(.WIDTH(4)) u_read_pointer_sync (
    .clock    (os_clk),
    .data_in  (read_gray),
    .data_out (read_gray_at_write)
  );

  assign read_binary_at_write[3] = read_gray_at_write[3];
  assign read_binary_at_write[2] = ^read_gray_at_write[3:2];
  assign read_binary_at_write[1] = ^read_gray_at_write[3:1];
  assign read_binary_at_write[0] = ^read_gray_at_write[3:0];

  assign accept = event_valid && event_ready;
  assign write_leave_flush = !os_side_reset && write_seen_read_reset && !read_reset_at_write;
  assign write_binary_next = write_binary + {3'd0, input_valid};
  assign used_next = write_binary_next - read_binary_at_write + {3'd0, accept};

  always_ff @(posedge os_clk) begin
    write_in_reset <= os_side_reset;
    write_flushing <= os_side_reset || (write_flushing && !write_leave_flush);
    if (write_flushing && write_leave_flush) begin
      write_seen_read_reset <= 1'b0;
    end else begin
      write_seen_read_reset <= write_seen_read_reset || read_reset_at_write;
    end
  end

  always_ff @(posedge os_clk) begin
    if (os_side_reset || write_flushing) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      input_valid <= 1'b0;
      event_ready <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
      input_valid <= accept;
      event_ready <= used_next < 4'd8;
    end
  end

  // The input register's gate takes the port's handshake directly. Its leaf clock comes late
  // enough for the 640 ps input delay.
  kse_clock_gate u_input_gate (
    .clock        (os_clk),
    .enable       (accept),
    .test_enable  (scan_en),
    .gated_clock  (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (accept) begin
      input_data <= event_data;
    end
  end

  // MEMORY
  // Each entry has its own gate. Its enable register selects the entry that the word accepted
  // now will be written to in the next cycle.
  always_ff @(posedge os_clk) begin
    for (int e = 0; e < 8; e++) begin
      entry_enable[e] <= os_side_reset || (accept && write_binary_next[2:0] == 3'(e));
    end
  end

  // The words are registers of their own, not a memory array, since each has its own clock.
  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clock;
    logic [63:0] word;

    kse_clock_gate u_gate (
      .clock        (os_clk),
      .enable       (entry_enable[e]),
      .test_enable  (scan_en),
      .gated_clock  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (input_valid && write_binary[2:0] == 3'(e)) begin
        word <= input_data;
      end
    end

    assign memory[e] = word;
  end

  // READ SIDE
  logic       read_flushing;
  logic       read_seen_write_reset;
  logic       read_seen_settled;
  logic       write_reset_at_read;
  logic [3:0] read_binary;
  logic [3:0] write_gray_at_read;
  logic       read_leave_flush;
  logic [3:0] read_binary_next;

  kse_sync #(.WIDTH(1)) u_write_reset_sync (
    .clock    (core_clk),
    .data_in  (write_in_reset),
    .data_out (write_reset_at_read)
  );

  kse_sync #(.WIDTH(4)) u_write_pointer_sync (
    .clock    (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_at_read)
  );

  assign read_leave_flush = !protocol_reset && read_seen_settled;
  assign read_valid = !read_flushing && read_gray != write_gray_at_read;
  assign read_data = memory[read_binary[2:0]];
  assign read_binary_next = read_binary + {3'd0, read_enable && read_valid};
  assign restart_busy = read_flushing;

  always_ff @(posedge core_clk) begin
    read_in_reset <= protocol_reset;
    read_flushing <= protocol_reset || (read_flushing && !read_leave_flush);
    if (read_flushing && read_leave_flush) begin
      read_seen_write_reset <= 1'b0;
      read_seen_settled <= 1'b0;
    end else begin
      read_seen_write_reset <= read_seen_write_reset || write_reset_at_read;
      read_seen_settled <= read_seen_write_reset;
    end
  end

  always_ff @(posedge core_clk) begin
    if (protocol_reset || read_flushing) begin
      read_binary <= 4'd0;
      read_gray <= 4'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
