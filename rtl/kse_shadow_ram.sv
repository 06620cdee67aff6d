// The four shadow banks, one 256x64 single-port macro each, clocked only when accessed.
module kse_shadow_ram (
  input  logic        clock,
  input  logic        scan_en,
  input  logic [3:0]  chip_enable,
  input  logic [3:0]  write_enable,
  input  logic [7:0]  address [4],
  input  logic [63:0] write_data [4],
  output logic [63:0] read_data [4]
);

  logic [3:0] bank_clock;

  // BANK CLOCKS
  for (genvar b = 0; b < 4; b++) begin : g_bank_gate
    kse_clock_gate u_gate (
      .clock       (clock),
      .enable      (chip_enable[b]),
      .test_enable (scan_en),
      .gated_clock (bank_clock[b])
    );
  end

  fakeram_256x64 u_shadow_bank0 (
    .clk     (bank_clock[0]),
    .ce_in   (chip_enable[0]),
    .we_in   (write_enable[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[0]),
    .rd_out  (read_data[0])
  );

  fakeram_256x64 u_shadow_bank1 (
    .clk     (bank_clock[1]),
    .ce_in   (chip_enable[1]),
    .we_in   (write_enable[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[1]),
    .rd_out  (read_data[1])
  );

  fakeram_256x64 u_shadow_bank2 (
    .clk     (bank_clock[2]),
    .ce_in   (chip_enable[2]),
    .we_in   (write_enable[2]),
    .addr_in (address[2]),
    .wd_in   (write_data[2]),
    .rd_out  (read_data[2])
  );

  fakeram_256x64 u_shadow_bank3 (
    .clk     (bank_clock[3]),
    .ce_in   (chip_enable[3]),
    .we_in   (write_enable[3]),
    .addr_in (address[3]),
    .wd_in   (write_data[3]),
    .rd_out  (read_data[3])
  );

endmodule
