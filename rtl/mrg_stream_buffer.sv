// ============================================================================
// mrg_stream_buffer.sv : 256-row circular buffer in two macros
// ============================================================================

module mrg_stream_buffer (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic       chip_enable;
  logic       write_select;
  logic [7:0] address;

  // Reads take priority
  assign chip_enable  = read_enable | write_enable;
  assign write_select = write_enable & ~read_enable;
  assign address      = read_enable ? read_address : write_address;

  mrg_sram_256x64 u_sram_low (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_select),
    .address      (address),
    .write_data   (write_data[63:0]),
    .read_data    (read_data[63:0])
  );

  mrg_sram_256x64 u_sram_high (
    .clk          (clk),
    .chip_enable  (chip_enable),
    .write_enable (write_select),
    .address      (address),
    .write_data   (write_data[127:64]),
    .read_data    (read_data[127:64])
  );

endmodule
