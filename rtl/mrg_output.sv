// ============================================================================
// mrg_output.sv : east port valid merge and ready fan-out
// ============================================================================

module mrg_output (
  // engine outputs
  input  logic [3:0]        engine_out_valid,
  output logic [3:0]        engine_out_ready,
  input  logic [3:0][255:0] engine_out_data,
  input  logic [3:0][3:0]   engine_out_elem_valid,
  input  logic [3:0]        engine_out_last,

  // east port
  output logic              out_valid,
  input  logic              out_ready,
  output logic [1023:0]     out_data,
  output logic [15:0]       out_elem_valid,
  output logic [3:0]        out_last
);

  assign out_valid = |engine_out_valid;

  // An idle engine may start a beat only while the bus is idle or moving, so
  // a stalled beat never changes under the consumer.
  assign engine_out_ready = {4{out_ready | ~out_valid}};

  assign out_data       = engine_out_data;
  assign out_elem_valid = engine_out_elem_valid;
  assign out_last       = engine_out_last;

endmodule
