// ============================================================================
// tolima_mrg.sv : Tolima-MRG top level
// ============================================================================

module tolima_mrg (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  // west port, side A
  input  logic          a_in_valid,
  output logic [3:0]    a_in_ready,
  input  logic [511:0]  a_in_data,
  input  logic [7:0]    a_in_elem_valid,
  input  logic [3:0]    a_in_last,
  input  logic          a_in_sample,

  // west port, side B
  input  logic          b_in_valid,
  output logic [3:0]    b_in_ready,
  input  logic [511:0]  b_in_data,
  input  logic [7:0]    b_in_elem_valid,
  input  logic [3:0]    b_in_last,
  input  logic          b_in_sample,

  // east port
  output logic          out_valid,
  input  logic          out_ready,
  output logic [1023:0] out_data,
  output logic [15:0]   out_elem_valid,
  output logic [3:0]    out_last,

  // ring
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,

  // scan
  input  logic          scan_en,
  input  logic [18:0]   scan_in,
  output logic [18:0]   scan_out
);

  // resets
  logic                 core_reset_n;
  logic                 ring_reset_n;
  logic                 ring_core_reset_n;
  logic                 core_ring_reset_n;

  // input units and engine write ports
  logic [3:0]           a_sample_valid;
  logic [3:0]           b_sample_valid;
  logic [3:0][127:0]    a_slot_data;
  logic [3:0][127:0]    b_slot_data;
  logic [3:0]           engine_reset_n;
  logic [3:0]           engine_start;
  logic [3:0]           a_wr_valid;
  logic [3:0][127:0]    a_wr_data;
  logic [3:0][1:0]      a_wr_elem_valid;
  logic [3:0]           a_wr_last;
  logic [3:0]           a_wr_credit;
  logic [3:0]           b_wr_valid;
  logic [3:0][127:0]    b_wr_data;
  logic [3:0][1:0]      b_wr_elem_valid;
  logic [3:0]           b_wr_last;
  logic [3:0]           b_wr_credit;

  // sample tables and splitter
  logic [127:0]         a_sample_key;
  logic [127:0]         b_sample_key;
  logic [8:0]           a_sample_count;
  logic [8:0]           b_sample_count;
  logic                 sample_count_clear;
  logic                 a_read_enable;
  logic                 b_read_enable;
  logic [7:0]           read_address;
  logic                 a_read_grant;
  logic                 b_read_grant;
  logic [127:0]         a_read_data;
  logic [127:0]         b_read_data;
  logic                 splitter_start;
  logic                 splitter_done;
  logic [1:0]           key_fields_minus1;
  logic [7:0]           a_samples_minus1;
  logic [7:0]           b_samples_minus1;
  logic [3:0]           a_stride_log2;
  logic [3:0]           b_stride_log2;
  logic [7:0][16:0]     region;
  logic [2:0][127:0]    splitter_key;

  // register access
  logic                 ring_request_valid;
  logic [1:0]           ring_request_operation;
  logic [6:0]           ring_request_address;
  logic [31:0]          ring_request_data;
  logic                 ring_response_valid;
  logic [31:0]          ring_response_data;
  logic                 core_request_valid;
  logic [1:0]           core_request_operation;
  logic [6:0]           core_request_address;
  logic [31:0]          core_request_data;
  logic                 core_response_valid;
  logic [31:0]          core_response_data;

  // engine configuration and outputs
  logic [3:0]           cfg_valid;
  logic [4:0]           cfg_address;
  logic [31:0]          cfg_data;
  logic [3:0][1:0]      engine_status;
  logic [3:0]           engine_out_valid;
  logic [3:0]           engine_out_ready;
  logic [3:0][255:0]    engine_out_data;
  logic [3:0][3:0]      engine_out_elem_valid;
  logic [3:0]           engine_out_last;
  logic [3:0][3:0]      engine_scan_out;

  // ==========================================================================
  // Resets
  // ==========================================================================

  mrg_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  mrg_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  mrg_reset_sync u_core_reset_ring_sync (
    .clk         (ring_clk),
    .reset_in_n  (rst_n),
    .reset_out_n (ring_core_reset_n)
  );

  mrg_reset_sync u_ring_reset_core_sync (
    .clk         (clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (core_ring_reset_n)
  );

  // ==========================================================================
  // West port
  // ==========================================================================

  mrg_input u_input_0 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .job_start         (engine_start[0]),
    .key_fields_minus1 (key_fields_minus1),
    .a_in_valid        (a_in_valid),
    .a_in_data         (a_in_data[127:0]),
    .a_in_elem_valid   (a_in_elem_valid[1:0]),
    .a_in_last         (a_in_last[0]),
    .a_in_sample       (a_in_sample),
    .a_in_ready        (a_in_ready[0]),
    .b_in_valid        (b_in_valid),
    .b_in_data         (b_in_data[127:0]),
    .b_in_elem_valid   (b_in_elem_valid[1:0]),
    .b_in_last         (b_in_last[0]),
    .b_in_sample       (b_in_sample),
    .b_in_ready        (b_in_ready[0]),
    .a_sample_valid    (a_sample_valid[0]),
    .a_slot_data       (a_slot_data[0]),
    .b_sample_valid    (b_sample_valid[0]),
    .b_slot_data       (b_slot_data[0]),
    .engine_reset_n    (engine_reset_n[0]),
    .a_wr_valid        (a_wr_valid[0]),
    .a_wr_data         (a_wr_data[0]),
    .a_wr_elem_valid   (a_wr_elem_valid[0]),
    .a_wr_last         (a_wr_last[0]),
    .a_wr_credit       (a_wr_credit[0]),
    .b_wr_valid        (b_wr_valid[0]),
    .b_wr_data         (b_wr_data[0]),
    .b_wr_elem_valid   (b_wr_elem_valid[0]),
    .b_wr_last         (b_wr_last[0]),
    .b_wr_credit       (b_wr_credit[0])
  );

  mrg_input u_input_1 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .job_start         (engine_start[1]),
    .key_fields_minus1 (key_fields_minus1),
    .a_in_valid        (a_in_valid),
    .a_in_data         (a_in_data[255:128]),
    .a_in_elem_valid   (a_in_elem_valid[3:2]),
    .a_in_last         (a_in_last[1]),
    .a_in_sample       (a_in_sample),
    .a_in_ready        (a_in_ready[1]),
    .b_in_valid        (b_in_valid),
    .b_in_data         (b_in_data[255:128]),
    .b_in_elem_valid   (b_in_elem_valid[3:2]),
    .b_in_last         (b_in_last[1]),
    .b_in_sample       (b_in_sample),
    .b_in_ready        (b_in_ready[1]),
    .a_sample_valid    (a_sample_valid[1]),
    .a_slot_data       (a_slot_data[1]),
    .b_sample_valid    (b_sample_valid[1]),
    .b_slot_data       (b_slot_data[1]),
    .engine_reset_n    (engine_reset_n[1]),
    .a_wr_valid        (a_wr_valid[1]),
    .a_wr_data         (a_wr_data[1]),
    .a_wr_elem_valid   (a_wr_elem_valid[1]),
    .a_wr_last         (a_wr_last[1]),
    .a_wr_credit       (a_wr_credit[1]),
    .b_wr_valid        (b_wr_valid[1]),
    .b_wr_data         (b_wr_data[1]),
    .b_wr_elem_valid   (b_wr_elem_valid[1]),
    .b_wr_last         (b_wr_last[1]),
    .b_wr_credit       (b_wr_credit[1])
  );

  mrg_input u_input_2 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .job_start         (engine_start[2]),
    .key_fields_minus1 (key_fields_minus1),
    .a_in_valid        (a_in_valid),
    .a_in_data         (a_in_data[383:256]),
    .a_in_elem_valid   (a_in_elem_valid[5:4]),
    .a_in_last         (a_in_last[2]),
    .a_in_sample       (a_in_sample),
    .a_in_ready        (a_in_ready[2]),
    .b_in_valid        (b_in_valid),
    .b_in_data         (b_in_data[383:256]),
    .b_in_elem_valid   (b_in_elem_valid[5:4]),
    .b_in_last         (b_in_last[2]),
    .b_in_sample       (b_in_sample),
    .b_in_ready        (b_in_ready[2]),
    .a_sample_valid    (a_sample_valid[2]),
    .a_slot_data       (a_slot_data[2]),
    .b_sample_valid    (b_sample_valid[2]),
    .b_slot_data       (b_slot_data[2]),
    .engine_reset_n    (engine_reset_n[2]),
    .a_wr_valid        (a_wr_valid[2]),
    .a_wr_data         (a_wr_data[2]),
    .a_wr_elem_valid   (a_wr_elem_valid[2]),
    .a_wr_last         (a_wr_last[2]),
    .a_wr_credit       (a_wr_credit[2]),
    .b_wr_valid        (b_wr_valid[2]),
    .b_wr_data         (b_wr_data[2]),
    .b_wr_elem_valid   (b_wr_elem_valid[2]),
    .b_wr_last         (b_wr_last[2]),
    .b_wr_credit       (b_wr_credit[2])
  );

  mrg_input u_input_3 (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .job_start         (engine_start[3]),
    .key_fields_minus1 (key_fields_minus1),
    .a_in_valid        (a_in_valid),
    .a_in_data         (a_in_data[511:384]),
    .a_in_elem_valid   (a_in_elem_valid[7:6]),
    .a_in_last         (a_in_last[3]),
    .a_in_sample       (a_in_sample),
    .a_in_ready        (a_in_ready[3]),
    .b_in_valid        (b_in_valid),
    .b_in_data         (b_in_data[511:384]),
    .b_in_elem_valid   (b_in_elem_valid[7:6]),
    .b_in_last         (b_in_last[3]),
    .b_in_sample       (b_in_sample),
    .b_in_ready        (b_in_ready[3]),
    .a_sample_valid    (a_sample_valid[3]),
    .a_slot_data       (a_slot_data[3]),
    .b_sample_valid    (b_sample_valid[3]),
    .b_slot_data       (b_slot_data[3]),
    .engine_reset_n    (engine_reset_n[3]),
    .a_wr_valid        (a_wr_valid[3]),
    .a_wr_data         (a_wr_data[3]),
    .a_wr_elem_valid   (a_wr_elem_valid[3]),
    .a_wr_last         (a_wr_last[3]),
    .a_wr_credit       (a_wr_credit[3]),
    .b_wr_valid        (b_wr_valid[3]),
    .b_wr_data         (b_wr_data[3]),
    .b_wr_elem_valid   (b_wr_elem_valid[3]),
    .b_wr_last         (b_wr_last[3]),
    .b_wr_credit       (b_wr_credit[3])
  );

  // ==========================================================================
  // Sample tables and splitter
  // ==========================================================================

  // sample field f sits in the key half of slot f
  assign a_sample_key = {a_slot_data[0][63:32], a_slot_data[0][127:96], a_slot_data[1][63:32], a_slot_data[1][127:96]};
  assign b_sample_key = {b_slot_data[0][63:32], b_slot_data[0][127:96], b_slot_data[1][63:32], b_slot_data[1][127:96]};

  mrg_sample_table u_sample_a (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .sample_valid (a_sample_valid[0]),
    .sample_key   (a_sample_key),
    .count_clear  (sample_count_clear),
    .count        (a_sample_count),
    .read_enable  (a_read_enable),
    .read_address (read_address),
    .read_grant   (a_read_grant),
    .read_data    (a_read_data)
  );

  mrg_sample_table u_sample_b (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .sample_valid (b_sample_valid[0]),
    .sample_key   (b_sample_key),
    .count_clear  (sample_count_clear),
    .count        (b_sample_count),
    .read_enable  (b_read_enable),
    .read_address (read_address),
    .read_grant   (b_read_grant),
    .read_data    (b_read_data)
  );

  mrg_splitter u_splitter (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .start             (splitter_start),
    .key_fields_minus1 (key_fields_minus1),
    .a_samples_minus1  (a_samples_minus1),
    .b_samples_minus1  (b_samples_minus1),
    .a_stride_log2     (a_stride_log2),
    .b_stride_log2     (b_stride_log2),
    .done              (splitter_done),
    .a_read_enable     (a_read_enable),
    .b_read_enable     (b_read_enable),
    .read_address      (read_address),
    .a_read_grant      (a_read_grant),
    .b_read_grant      (b_read_grant),
    .a_read_data       (a_read_data),
    .b_read_data       (b_read_data),
    .region            (region),
    .splitter_key      (splitter_key)
  );

  // ==========================================================================
  // Registers and jobs
  // ==========================================================================

  mrg_dispatch u_dispatch (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .request_valid      (core_request_valid),
    .request_operation  (core_request_operation),
    .request_address    (core_request_address),
    .request_data       (core_request_data),
    .response_valid     (core_response_valid),
    .response_data      (core_response_data),
    .cfg_valid          (cfg_valid),
    .cfg_address        (cfg_address),
    .cfg_data           (cfg_data),
    .engine_status      (engine_status),
    .engine_start       (engine_start),
    .a_sample_count     (a_sample_count),
    .b_sample_count     (b_sample_count),
    .sample_count_clear (sample_count_clear),
    .splitter_start     (splitter_start),
    .splitter_done      (splitter_done),
    .key_fields_minus1  (key_fields_minus1),
    .a_samples_minus1   (a_samples_minus1),
    .b_samples_minus1   (b_samples_minus1),
    .a_stride_log2      (a_stride_log2),
    .b_stride_log2      (b_stride_log2),
    .region             (region),
    .splitter_key       (splitter_key)
  );

  // ==========================================================================
  // Ring
  // ==========================================================================

  mrg_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .reset_n           (ring_reset_n),
    .core_reset_n      (ring_core_reset_n),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .request_valid     (ring_request_valid),
    .request_operation (ring_request_operation),
    .request_address   (ring_request_address),
    .request_data      (ring_request_data),
    .response_valid    (ring_response_valid),
    .response_data     (ring_response_data)
  );

  mrg_config_cdc u_config_cdc (
    .ring_clk               (ring_clk),
    .ring_reset_n           (ring_reset_n),
    .ring_core_reset_n      (ring_core_reset_n),
    .ring_request_valid     (ring_request_valid),
    .ring_request_operation (ring_request_operation),
    .ring_request_address   (ring_request_address),
    .ring_request_data      (ring_request_data),
    .ring_response_valid    (ring_response_valid),
    .ring_response_data     (ring_response_data),
    .clk                    (clk),
    .core_reset_n           (core_reset_n),
    .core_ring_reset_n      (core_ring_reset_n),
    .core_request_valid     (core_request_valid),
    .core_request_operation (core_request_operation),
    .core_request_address   (core_request_address),
    .core_request_data      (core_request_data),
    .core_response_valid    (core_response_valid),
    .core_response_data     (core_response_data)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  mrg_engine u_engine_0 (
    .clk             (clk),
    .rst_n           (engine_reset_n[0]),
    .a_wr_valid      (a_wr_valid[0]),
    .a_wr_data       (a_wr_data[0]),
    .a_wr_elem_valid (a_wr_elem_valid[0]),
    .a_wr_last       (a_wr_last[0]),
    .a_wr_credit     (a_wr_credit[0]),
    .b_wr_valid      (b_wr_valid[0]),
    .b_wr_data       (b_wr_data[0]),
    .b_wr_elem_valid (b_wr_elem_valid[0]),
    .b_wr_last       (b_wr_last[0]),
    .b_wr_credit     (b_wr_credit[0]),
    .cfg_valid       (cfg_valid[0]),
    .cfg_addr        (cfg_address),
    .cfg_data        (cfg_data),
    .status          (engine_status[0]),
    .out_valid       (engine_out_valid[0]),
    .out_ready       (engine_out_ready[0]),
    .out_data        (engine_out_data[0]),
    .out_elem_valid  (engine_out_elem_valid[0]),
    .out_last        (engine_out_last[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (engine_scan_out[0])
  );

  mrg_engine u_engine_1 (
    .clk             (clk),
    .rst_n           (engine_reset_n[1]),
    .a_wr_valid      (a_wr_valid[1]),
    .a_wr_data       (a_wr_data[1]),
    .a_wr_elem_valid (a_wr_elem_valid[1]),
    .a_wr_last       (a_wr_last[1]),
    .a_wr_credit     (a_wr_credit[1]),
    .b_wr_valid      (b_wr_valid[1]),
    .b_wr_data       (b_wr_data[1]),
    .b_wr_elem_valid (b_wr_elem_valid[1]),
    .b_wr_last       (b_wr_last[1]),
    .b_wr_credit     (b_wr_credit[1]),
    .cfg_valid       (cfg_valid[1]),
    .cfg_addr        (cfg_address),
    .cfg_data        (cfg_data),
    .status          (engine_status[1]),
    .out_valid       (engine_out_valid[1]),
    .out_ready       (engine_out_ready[1]),
    .out_data        (engine_out_data[1]),
    .out_elem_valid  (engine_out_elem_valid[1]),
    .out_last        (engine_out_last[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (engine_scan_out[1])
  );

  mrg_engine u_engine_2 (
    .clk             (clk),
    .rst_n           (engine_reset_n[2]),
    .a_wr_valid      (a_wr_valid[2]),
    .a_wr_data       (a_wr_data[2]),
    .a_wr_elem_valid (a_wr_elem_valid[2]),
    .a_wr_last       (a_wr_last[2]),
    .a_wr_credit     (a_wr_credit[2]),
    .b_wr_valid      (b_wr_valid[2]),
    .b_wr_data       (b_wr_data[2]),
    .b_wr_elem_valid (b_wr_elem_valid[2]),
    .b_wr_last       (b_wr_last[2]),
    .b_wr_credit     (b_wr_credit[2]),
    .cfg_valid       (cfg_valid[2]),
    .cfg_addr        (cfg_address),
    .cfg_data        (cfg_data),
    .status          (engine_status[2]),
    .out_valid       (engine_out_valid[2]),
    .out_ready       (engine_out_ready[2]),
    .out_data        (engine_out_data[2]),
    .out_elem_valid  (engine_out_elem_valid[2]),
    .out_last        (engine_out_last[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (engine_scan_out[2])
  );

  mrg_engine u_engine_3 (
    .clk             (clk),
    .rst_n           (engine_reset_n[3]),
    .a_wr_valid      (a_wr_valid[3]),
    .a_wr_data       (a_wr_data[3]),
    .a_wr_elem_valid (a_wr_elem_valid[3]),
    .a_wr_last       (a_wr_last[3]),
    .a_wr_credit     (a_wr_credit[3]),
    .b_wr_valid      (b_wr_valid[3]),
    .b_wr_data       (b_wr_data[3]),
    .b_wr_elem_valid (b_wr_elem_valid[3]),
    .b_wr_last       (b_wr_last[3]),
    .b_wr_credit     (b_wr_credit[3]),
    .cfg_valid       (cfg_valid[3]),
    .cfg_addr        (cfg_address),
    .cfg_data        (cfg_data),
    .status          (engine_status[3]),
    .out_valid       (engine_out_valid[3]),
    .out_ready       (engine_out_ready[3]),
    .out_data        (engine_out_data[3]),
    .out_elem_valid  (engine_out_elem_valid[3]),
    .out_last        (engine_out_last[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (engine_scan_out[3])
  );

  // ==========================================================================
  // East port
  // ==========================================================================

  mrg_output u_output (
    .engine_out_valid      (engine_out_valid),
    .engine_out_ready      (engine_out_ready),
    .engine_out_data       (engine_out_data),
    .engine_out_elem_valid (engine_out_elem_valid),
    .engine_out_last       (engine_out_last),
    .out_valid             (out_valid),
    .out_ready             (out_ready),
    .out_data              (out_data),
    .out_elem_valid        (out_elem_valid),
    .out_last              (out_last)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The top's own chains, bits 16 to 18, are stitched in the flow.
  assign scan_out = {3'b000, engine_scan_out[3], engine_scan_out[2], engine_scan_out[1], engine_scan_out[0]};

endmodule
