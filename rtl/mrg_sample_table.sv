// ============================================================================
// mrg_sample_table.sv : sample key store and sample counter
// ============================================================================

module mrg_sample_table (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // sample beats, fields 0 to 3 from the most significant word
  input  logic         sample_valid,
  input  logic [127:0] sample_key,
  input  logic         count_clear,
  output logic [8:0]   count,

  // splitter reads
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic         read_grant,
  output logic [127:0] read_data
);

  logic         key_clock;
  logic [127:0] key_q;
  logic         key_valid_q;
  logic         write;
  logic [7:0]   address;
  logic [63:0]  fields01_data;
  logic [63:0]  fields23_data;

  // ==========================================================================
  // Sample register
  // ==========================================================================

  mrg_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key_q <= sample_key;
  end

  // The valid flag has no reset, like the input registers. The synchronized
  // reset first acts on the write below.
  always_ff @(posedge clk) begin
    key_valid_q <= sample_valid;
  end

  // ==========================================================================
  // Counter and memory port
  // ==========================================================================

  assign write = key_valid_q & reset_n & ~count[8];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 9'd0;
    end
    else if (count_clear) begin
      count <= 9'd0;
    end
    else if (write) begin
      count <= count + 9'd1;
    end
  end

  // Sample writes take no ready, so they win the port and the splitter waits.
  assign read_grant = read_enable & ~write;
  assign address    = write ? count[7:0] : read_address;

  mrg_sram_256x64 u_sram_fields01 (
    .clk          (clk),
    .chip_enable  (write | read_enable),
    .write_enable (write),
    .address      (address),
    .write_data   (key_q[127:64]),
    .read_data    (fields01_data)
  );

  mrg_sram_256x64 u_sram_fields23 (
    .clk          (clk),
    .chip_enable  (write | read_enable),
    .write_enable (write),
    .address      (address),
    .write_data   (key_q[63:0]),
    .read_data    (fields23_data)
  );

  assign read_data = {fields01_data, fields23_data};

endmodule
