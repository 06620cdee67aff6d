// Mask table wrapper around one 128x64 two-port register file, with a clock gate on each port.
module kse_mask_ram (
  input  logic        clock,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clock;
  logic write_clock;

  // PORT CLOCKS
  kse_clock_gate u_read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  kse_clock_gate u_write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
