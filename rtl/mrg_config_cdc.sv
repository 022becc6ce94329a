// ============================================================================
// mrg_config_cdc.sv : ring and core register transfer crossing
// ============================================================================

module mrg_config_cdc (
  // ring domain
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_core_reset_n,
  input  logic        ring_request_valid,
  input  logic [1:0]  ring_request_operation,
  input  logic [6:0]  ring_request_address,
  input  logic [31:0] ring_request_data,
  output logic        ring_response_valid,
  output logic [31:0] ring_response_data,

  // core domain
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        core_ring_reset_n,
  output logic        core_request_valid,
  output logic [1:0]  core_request_operation,
  output logic [6:0]  core_request_address,
  output logic [31:0] core_request_data,
  input  logic        core_response_valid,
  input  logic [31:0] core_response_data
);

  logic        request_toggle;
  logic [1:0]  request_operation_held;
  logic [6:0]  request_address_held;
  logic [31:0] request_data_held;
  logic        request_toggle_sync;
  logic        request_seen;
  logic        request_change;

  logic        response_toggle;
  logic [31:0] response_data_held;
  logic        response_toggle_sync;
  logic        response_seen;
  logic        response_change;

  // ==========================================================================
  // Ring to core
  // ==========================================================================

  // A reset clears the held operation together with the toggle, so a toggle
  // change that the core cannot mask arrives as operation 0, which does nothing.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      request_toggle         <= 1'b0;
      request_operation_held <= 2'd0;
      request_address_held   <= 7'd0;
      request_data_held      <= 32'd0;
    end
    else if (ring_request_valid) begin
      request_toggle         <= ~request_toggle;
      request_operation_held <= ring_request_operation;
      request_address_held   <= ring_request_address;
      request_data_held      <= ring_request_data;
    end
  end

  mrg_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_toggle_sync)
  );

  // The last-seen copy follows the synchronized toggle in every cycle. Only
  // a change outside both resets is a transfer.
  assign request_change = (request_toggle_sync ^ request_seen) & core_reset_n & core_ring_reset_n;

  always_ff @(posedge clk) begin
    request_seen <= request_toggle_sync;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      core_request_valid     <= 1'b0;
      core_request_operation <= 2'd0;
      core_request_address   <= 7'd0;
      core_request_data      <= 32'd0;
    end
    else begin
      core_request_valid <= request_change;
      if (request_change) begin
        core_request_operation <= request_operation_held;
        core_request_address   <= request_address_held;
        core_request_data      <= request_data_held;
      end
    end
  end

  // ==========================================================================
  // Core to ring
  // ==========================================================================

  // The held word has no reset: it changes only with a response, whose toggle
  // change the ring captures it on. A core reset that the ring side cannot see
  // yet therefore leaves it steady; the toggle is cleared, and the ring's copy
  // of the core reset, taken from the pin, masks that change.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      response_toggle <= 1'b0;
    end
    else if (core_response_valid) begin
      response_toggle <= ~response_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset_n & core_response_valid) begin
      response_data_held <= core_response_data;
    end
  end

  mrg_sync #(
    .WIDTH (1)
  ) u_response_sync (
    .clk      (ring_clk),
    .async_in (response_toggle),
    .sync_out (response_toggle_sync)
  );

  assign response_change = (response_toggle_sync ^ response_seen) & ring_reset_n & ring_core_reset_n;

  always_ff @(posedge ring_clk) begin
    response_seen <= response_toggle_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_response_valid <= 1'b0;
      ring_response_data  <= 32'd0;
    end
    else begin
      ring_response_valid <= response_change;
      if (response_change) begin
        ring_response_data <= response_data_held;
      end
    end
  end

endmodule
