// The four shadow banks, one 256x64 single-port macro each.
module kse_shadow_ram (
  input  logic        clock,
  input  logic [3:0]  chip_enable,
  input  logic [3:0]  write_enable,
  input  logic [7:0]  address [4],
  input  logic [63:0] write_data [4],
  output logic [63:0] read_data [4]
);

  fakeram_256x64 u_shadow_bank0 (
    .clk     (clock),
    .ce_in   (chip_enable[0]),
    .we_in   (write_enable[0]),
    .addr_in (address[0]),
    .wd_in   (write_data[0]),
    .rd_out  (read_data[0])
  );

  fakeram_256x64 u_shadow_bank1 (
    .clk     (clock),
    .ce_in   (chip_enable[1]),
    .we_in   (write_enable[1]),
    .addr_in (address[1]),
    .wd_in   (write_data[1]),
    .rd_out  (read_data[1])
  );

  fakeram_256x64 u_shadow_bank2 (
    .clk     (clock),
    .ce_in   (chip_enable[2]),
    .we_in   (write_enable[2]),
    .addr_in (address[2]),
    .wd_in   (write_data[2]),
    .rd_out  (read_data[2])
  );

  fakeram_256x64 u_shadow_bank3 (
    .clk     (clock),
    .ce_in   (chip_enable[3]),
    .we_in   (write_enable[3]),
    .addr_in (address[3]),
    .wd_in   (write_data[3]),
    .rd_out  (read_data[3])
  );

endmodule
