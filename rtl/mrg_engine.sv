// ============================================================================
// mrg_engine.sv : merge engine partition top
// ============================================================================

module mrg_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         a_wr_valid,
  input  logic [127:0] a_wr_data,
  input  logic [1:0]   a_wr_elem_valid,
  input  logic         a_wr_last,
  output logic         a_wr_credit,

  input  logic         b_wr_valid,
  input  logic [127:0] b_wr_data,
  input  logic [1:0]   b_wr_elem_valid,
  input  logic         b_wr_last,
  output logic         b_wr_credit,

  input  logic         cfg_valid,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  output logic [1:0]   status,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [3:0]   out_elem_valid,
  output logic         out_last,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int KEY_ROWS   = 14;
  localparam int VALUE_ROWS = 6;

  // Chains are stitched in the flow
  assign scan_out = 4'd0;

  // ==========================================================================
  // Reset and configuration
  // ==========================================================================

  logic        reset_n;
  logic        config_valid;
  logic [4:0]  config_address;
  logic [31:0] config_data;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    if (!reset_n) begin
      config_valid <= 1'b0;
    end
    else begin
      config_valid <= cfg_valid;
    end
    config_address <= cfg_addr;
    config_data    <= cfg_data;
  end

  logic       busy;
  logic       job_start;
  logic       job_done;
  logic       setting_write;
  logic [7:0] table_write;
  logic [7:0] bound_write;
  logic [1:0] default_write;

  // Settings hold for the whole job, so writes while busy are dropped
  assign setting_write = config_valid & ~busy;

  always_comb begin
    for (int word = 0; word < 8; word++) begin
      table_write[word] = setting_write & (config_address == 5'(word));
      bound_write[word] = setting_write & (config_address == 5'(16 + word));
    end
    default_write[0] = setting_write & (config_address == 5'h09);
    default_write[1] = setting_write & (config_address == 5'h0A);
  end

  // --------------------------------------------------------------------------
  // Control register
  // --------------------------------------------------------------------------

  logic       b_first;
  logic [2:0] operation;
  logic [1:0] k_minus_1;
  logic       lower_open;
  logic       upper_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_first    <= 1'b0;
      operation  <= 3'd0;
      k_minus_1  <= 2'd0;
      lower_open <= 1'b1;
      upper_open <= 1'b1;
    end
    else if (setting_write & (config_address == 5'h08)) begin
      b_first    <= config_data[0];
      operation  <= config_data[3:1];
      k_minus_1  <= config_data[5:4];
      lower_open <= config_data[6];
      upper_open <= config_data[7];
    end
  end

  // --------------------------------------------------------------------------
  // Job control
  // --------------------------------------------------------------------------

  logic start_write;
  logic busy_next;

  assign start_write = setting_write & (config_address == 5'h1F);
  assign busy_next   = start_write | (busy & ~job_done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy      <= 1'b0;
      job_start <= 1'b0;
      status    <= 2'b00;
    end
    else begin
      busy      <= busy_next;
      job_start <= start_write;
      status    <= {job_done, busy_next};
    end
  end

  // ==========================================================================
  // Write stage and stream buffers
  // ==========================================================================

  logic              stall;
  logic [1:0]        write_force;
  logic [1:0]        write_wanted;
  logic [1:0]        write_enable;
  logic [1:0][7:0]   write_address;
  logic [1:0][127:0] key_write_data;
  logic [1:0][127:0] value_write_data;
  logic [1:0]        boundary_valid;
  logic [1:0][8:0]   boundary_start;
  logic [1:0][2:0]   boundary_count;
  logic [1:0][8:0]   boundary_end;
  logic [1:0]        boundary_pop;
  logic [1:0][2:0]   boundary_pop_rows;
  logic [1:0]        key_read;
  logic [1:0][7:0]   key_read_address;
  logic [1:0][127:0] key_read_data;
  logic [1:0]        value_read;
  logic [1:0][7:0]   value_read_address;
  logic [1:0][127:0] value_read_data;
  logic [1:0]        value_capture;
  logic [1:0]        row_taken;
  logic [1:0][3:0]   value_fill;
  logic [1:0]        port_credit;
  logic [2:0]        row_retire;

  mrg_write_stage u_write_stage (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .k_minus_1          (k_minus_1),
    .port_valid         ({b_wr_valid, a_wr_valid}),
    .port_data          ({b_wr_data, a_wr_data}),
    .port_element_valid ({b_wr_elem_valid, a_wr_elem_valid}),
    .port_last          ({b_wr_last, a_wr_last}),
    .port_credit        (port_credit),
    .key_read           (key_read),
    .value_read         (value_read),
    .row_taken          (row_taken),
    .write_force        (write_force),
    .write_wanted       (write_wanted),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .key_write_data     (key_write_data),
    .value_write_data   (value_write_data),
    .boundary_valid     (boundary_valid),
    .boundary_start     (boundary_start),
    .boundary_count     (boundary_count),
    .boundary_end       (boundary_end),
    .boundary_pop       (boundary_pop),
    .boundary_pop_rows  (boundary_pop_rows)
  );

  assign a_wr_credit = port_credit[0];
  assign b_wr_credit = port_credit[1];

  mrg_stream_buffer u_a_keys (
    .clk           (clk),
    .read_enable   (key_read[0]),
    .read_address  (key_read_address[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (key_write_data[0]),
    .read_data     (key_read_data[0])
  );

  mrg_stream_buffer u_b_keys (
    .clk           (clk),
    .read_enable   (key_read[1]),
    .read_address  (key_read_address[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (key_write_data[1]),
    .read_data     (key_read_data[1])
  );

  mrg_stream_buffer u_a_values (
    .clk           (clk),
    .read_enable   (value_read[0]),
    .read_address  (value_read_address[0]),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (value_write_data[0]),
    .read_data     (value_read_data[0])
  );

  mrg_stream_buffer u_b_values (
    .clk           (clk),
    .read_enable   (value_read[1]),
    .read_address  (value_read_address[1]),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (value_write_data[1]),
    .read_data     (value_read_data[1])
  );

  // ==========================================================================
  // Window
  // ==========================================================================

  logic                   loaded_valid;
  logic [LANES-1:0][31:0] loaded_keys;
  logic [LANES-1:0]       loaded_slot_valid;
  logic                   loaded_side;
  logic [1:0]             loaded_pass;
  logic                   loaded_last_pass;
  logic                   loaded_first_step;
  logic                   loaded_final_step;
  logic                   direct_valid;
  logic [1:0]             direct_pass;
  logic [LANES-1:0][31:0] direct_keys;
  logic [LANES-1:0]       direct_slot_valid;

  mrg_window #(
    .LANES      (LANES),
    .KEY_ROWS   (KEY_ROWS),
    .VALUE_ROWS (VALUE_ROWS)
  ) u_window (
    .clk                (clk),
    .reset_n            (reset_n),
    .stall              (stall),
    .job_start          (job_start),
    .k_minus_1          (k_minus_1),
    .b_first            (b_first),
    .scan_en            (scan_en),
    .write_wanted       (write_wanted),
    .write_force        (write_force),
    .boundary_valid     (boundary_valid),
    .boundary_start     (boundary_start),
    .boundary_count     (boundary_count),
    .boundary_end       (boundary_end),
    .boundary_pop       (boundary_pop),
    .boundary_pop_rows  (boundary_pop_rows),
    .key_read           (key_read),
    .key_read_address   (key_read_address),
    .key_read_data      (key_read_data),
    .value_read         (value_read),
    .value_read_address (value_read_address),
    .value_capture      (value_capture),
    .row_taken          (row_taken),
    .value_fill         (value_fill),
    .row_retire         (row_retire),
    .loaded_valid       (loaded_valid),
    .loaded_keys        (loaded_keys),
    .loaded_slot_valid  (loaded_slot_valid),
    .loaded_side        (loaded_side),
    .loaded_pass        (loaded_pass),
    .loaded_last_pass   (loaded_last_pass),
    .loaded_first_step  (loaded_first_step),
    .loaded_final_step  (loaded_final_step),
    .direct_valid       (direct_valid),
    .direct_pass        (direct_pass),
    .direct_keys        (direct_keys),
    .direct_slot_valid  (direct_slot_valid)
  );

  // ==========================================================================
  // Carry and bitonic network
  // ==========================================================================

  logic                   token_valid;
  logic                   token_next_valid;
  logic                   token_next_side;
  logic                   token_next_equal;
  logic                   token_next_final;
  logic                   emit_valid;
  logic [1:0]             emit_pass;
  logic                   emit_last_pass;
  logic                   emit_first_step;
  logic                   emit_final_step;
  logic [LANES-1:0][31:0] emit_field;
  logic [LANES-1:0][1:0]  emit_class;
  logic [LANES-1:0]       emit_side;

  mrg_bitonic #(
    .LANES (LANES)
  ) u_bitonic (
    .clk               (clk),
    .reset_n           (reset_n),
    .stall             (stall),
    .job_start         (job_start),
    .k_minus_1         (k_minus_1),
    .b_first           (b_first),
    .scan_en           (scan_en),
    .loaded_valid      (loaded_valid),
    .loaded_keys       (loaded_keys),
    .loaded_slot_valid (loaded_slot_valid),
    .loaded_side       (loaded_side),
    .loaded_pass       (loaded_pass),
    .loaded_last_pass  (loaded_last_pass),
    .loaded_first_step (loaded_first_step),
    .loaded_final_step (loaded_final_step),
    .direct_valid      (direct_valid),
    .direct_pass       (direct_pass),
    .direct_keys       (direct_keys),
    .direct_slot_valid (direct_slot_valid),
    .token_valid       (token_valid),
    .token_next_valid  (token_next_valid),
    .token_next_side   (token_next_side),
    .token_next_equal  (token_next_equal),
    .token_next_final  (token_next_final),
    .emit_valid        (emit_valid),
    .emit_pass         (emit_pass),
    .emit_last_pass    (emit_last_pass),
    .emit_first_step   (emit_first_step),
    .emit_final_step   (emit_final_step),
    .emit_field        (emit_field),
    .emit_class        (emit_class),
    .emit_side         (emit_side)
  );

  // ==========================================================================
  // Pattern match
  // ==========================================================================

  logic                   group_valid;
  logic                   group_last;
  logic                   group_final;
  logic [LANES-1:0]       event_valid;
  logic [LANES-1:0]       event_side;
  logic [LANES-1:0][1:0]  command_a;
  logic [LANES-1:0][1:0]  command_b;
  logic [LANES-1:0]       produce;

  mrg_match #(
    .LANES (LANES)
  ) u_match (
    .clk              (clk),
    .reset_n          (reset_n),
    .stall            (stall),
    .job_start        (job_start),
    .k_minus_1        (k_minus_1),
    .scan_en          (scan_en),
    .table_write      (table_write),
    .table_data       (config_data),
    .emit_valid       (emit_valid),
    .emit_pass        (emit_pass),
    .emit_last_pass   (emit_last_pass),
    .emit_first_step  (emit_first_step),
    .emit_final_step  (emit_final_step),
    .emit_field       (emit_field),
    .emit_class       (emit_class),
    .emit_side        (emit_side),
    .token_valid      (token_valid),
    .token_next_valid (token_next_valid),
    .token_next_side  (token_next_side),
    .token_next_equal (token_next_equal),
    .token_next_final (token_next_final),
    .group_valid      (group_valid),
    .group_last       (group_last),
    .group_final      (group_final),
    .event_valid      (event_valid),
    .event_side       (event_side),
    .command_a        (command_a),
    .command_b        (command_b),
    .produce          (produce)
  );

  // ==========================================================================
  // Permute
  // ==========================================================================

  logic [LANES-1:0][31:0] operand_a;
  logic [LANES-1:0][31:0] operand_b;
  logic [LANES-1:0]       a_present;
  logic                   result_valid;
  logic                   result_last;
  logic                   result_final;
  logic [LANES-1:0]       result_produce;

  mrg_permute #(
    .LANES      (LANES),
    .VALUE_ROWS (VALUE_ROWS)
  ) u_permute (
    .clk             (clk),
    .reset_n         (reset_n),
    .stall           (stall),
    .job_start       (job_start),
    .scan_en         (scan_en),
    .default_write   (default_write),
    .default_data    (config_data),
    .value_capture   (value_capture),
    .value_read_data (value_read_data),
    .value_fill      (value_fill),
    .group_valid     (group_valid),
    .group_last      (group_last),
    .group_final     (group_final),
    .event_valid     (event_valid),
    .event_side      (event_side),
    .command_a       (command_a),
    .command_b       (command_b),
    .produce         (produce),
    .operand_a       (operand_a),
    .operand_b       (operand_b),
    .a_present       (a_present),
    .result_valid    (result_valid),
    .result_last     (result_last),
    .result_final    (result_final),
    .result_produce  (result_produce)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0][31:0] lane_result;

  for (genvar index = 0; index < LANES; index++) begin : lane

    mrg_lane u_lane (
      .clk       (clk),
      .advance   (~stall),
      .operation (operation),
      .operand_a (operand_a[index]),
      .operand_b (operand_b[index]),
      .a_present (a_present[index]),
      .result    (lane_result[index])
    );

  end

  // ==========================================================================
  // Compaction and output
  // ==========================================================================

  mrg_compact #(
    .LANES    (LANES),
    .KEY_ROWS (KEY_ROWS)
  ) u_compact (
    .clk            (clk),
    .reset_n        (reset_n),
    .job_start      (job_start),
    .k_minus_1      (k_minus_1),
    .lower_open     (lower_open),
    .upper_open     (upper_open),
    .scan_en        (scan_en),
    .stall          (stall),
    .bound_write    (bound_write),
    .bound_data     (config_data),
    .emit_valid     (emit_valid),
    .emit_pass      (emit_pass),
    .emit_field     (emit_field),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_final   (result_final),
    .result_produce (result_produce),
    .lane_result    (lane_result),
    .row_retire     (row_retire),
    .job_done       (job_done),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_elem_valid (out_elem_valid),
    .out_last       (out_last)
  );

endmodule
