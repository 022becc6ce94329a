// ============================================================================
// mrg_splitter.sv : splitter keys and regions by binary search
// ============================================================================

module mrg_splitter (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // job
  input  logic                 start,
  input  logic [1:0]           key_fields_minus1,
  input  logic [7:0]           a_samples_minus1,
  input  logic [7:0]           b_samples_minus1,
  input  logic [3:0]           a_stride_log2,
  input  logic [3:0]           b_stride_log2,
  output logic                 done,

  // sample tables
  output logic                 a_read_enable,
  output logic                 b_read_enable,
  output logic [7:0]           read_address,
  input  logic                 a_read_grant,
  input  logic                 b_read_grant,
  input  logic [127:0]         a_read_data,
  input  logic [127:0]         b_read_data,

  // results, region entry 2p+x is {to_end, last, first}
  output logic [7:0][16:0]     region,
  output logic [2:0][127:0]    splitter_key
);

  typedef enum logic [3:0] {
    IDLE,
    TOTAL,
    TARGET,
    OUTER,
    INNER,
    WEIGH,
    MIN_A,
    MIN_B,
    STORE,
    LOWER,
    READ,
    CAPTURE,
    COMPARE,
    DECIDE,
    FINISH
  } state_t;

  typedef enum logic [2:0] {
    LOAD_PROBE,
    INNER_PROBE,
    MIN_LOAD,
    MIN_PROBE,
    LOWER_PROBE
  } purpose_t;

  state_t          state;
  purpose_t        purpose;

  logic [1:0]      split_index;
  logic            side;
  logic            read_side;
  logic [7:0]      read_index;
  logic [8:0]      count_a;
  logic [8:0]      count_b;
  logic [8:0]      count_side;
  logic [8:0]      count_other;
  logic [3:0]      stride_side;
  logic [3:0]      stride_other;

  logic [8:0]      low;
  logic [8:0]      high;
  logic [9:0]      middle_sum;
  logic [7:0]      middle;
  logic [8:0]      inner_low;
  logic [8:0]      inner_high;
  logic [9:0]      inner_sum;
  logic [7:0]      inner_middle;
  logic [7:0]      outer_index;
  logic [8:0]      candidate_a;
  logic [8:0]      candidate_b;
  logic            have_key;

  logic [24:0]     total_weight;
  logic [26:0]     scaled_weight;
  logic [24:0]     target;
  logic [24:0]     weight;
  logic [8:0]      outer_count;

  logic            row_clock;
  logic            probe_clock;
  logic [127:0]    row_q;
  logic [127:0]    probe_key;
  logic [127:0]    field_mask;
  logic [3:0]      field_less;
  logic [3:0]      field_equal;
  logic            row_less;
  logic            row_equal;
  logic            row_greater;
  logic            load_probe;
  logic [7:0]      lower_first;
  logic [7:0]      lower_last;
  logic            lower_to_end;
  logic            lower_done;
  logic [2:0]      first_entry;
  logic [2:0]      last_entry;
  logic [16:0]     region_q [8];

  // ==========================================================================
  // Job values
  // ==========================================================================

  assign count_a      = {1'b0, a_samples_minus1} + 9'd1;
  assign count_b      = {1'b0, b_samples_minus1} + 9'd1;
  assign count_side   = side ? count_b : count_a;
  assign count_other  = side ? count_a : count_b;
  assign stride_side  = side ? b_stride_log2 : a_stride_log2;
  assign stride_other = side ? a_stride_log2 : b_stride_log2;

  assign middle_sum   = {1'b0, low} + {1'b0, high};
  assign middle       = middle_sum[8:1];
  assign inner_sum    = {1'b0, inner_low} + {1'b0, inner_high};
  assign inner_middle = inner_sum[8:1];
  assign outer_count  = {1'b0, outer_index} + 9'd1;

  always_comb begin
    case (split_index)
      2'd1:    scaled_weight = {2'b00, total_weight};
      2'd2:    scaled_weight = {1'b0, total_weight, 1'b0};
      default: scaled_weight = {2'b00, total_weight} + {1'b0, total_weight, 1'b0};
    endcase
  end

  assign field_mask[127:96] = 32'hFFFF_FFFF;

  for (genvar field = 1; field < 4; field++) begin : gen_mask
    assign field_mask[127-32*field -: 32] = {32{key_fields_minus1 >= 2'(field)}};
  end

  // ==========================================================================
  // Table reads
  // ==========================================================================

  assign a_read_enable = (state == READ) & ~read_side;
  assign b_read_enable = (state == READ) & read_side;
  assign read_address  = read_index;

  mrg_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (state == CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_q <= read_side ? b_read_data : a_read_data;
  end

  // ==========================================================================
  // Field compare
  // ==========================================================================

  // Unused fields compare equal, so the combine below needs no field count.
  always_ff @(posedge clk) begin
    if (state == COMPARE) begin
      for (int field = 0; field < 4; field++) begin
        field_less[field]  <= (row_q[127-32*field -: 32] < probe_key[127-32*field -: 32]) & field_mask[127-32*field];
        field_equal[field] <= (row_q[127-32*field -: 32] == probe_key[127-32*field -: 32]) | ~field_mask[127-32*field];
      end
    end
  end

  assign row_less    = field_less[0]
                     | (field_equal[0] & field_less[1])
                     | (field_equal[0] & field_equal[1] & field_less[2])
                     | (field_equal[0] & field_equal[1] & field_equal[2] & field_less[3]);
  assign row_equal   = &field_equal;
  assign row_greater = ~row_less & ~row_equal;

  // ==========================================================================
  // Probe key
  // ==========================================================================

  assign load_probe = (state == DECIDE)
                    & ((purpose == LOAD_PROBE)
                     | (purpose == MIN_LOAD)
                     | ((purpose == MIN_PROBE) & (~have_key | row_less)));

  mrg_clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (load_probe),
    .test_enable (scan_en),
    .gated_clk   (probe_clock)
  );

  always_ff @(posedge probe_clock) begin
    probe_key <= row_q & field_mask;
  end

  // ==========================================================================
  // Splitter keys
  // ==========================================================================

  for (genvar index = 0; index < 3; index++) begin : gen_key
    logic         key_clock;
    logic [127:0] key_q;

    mrg_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (~reset_n | ((state == STORE) & (split_index == 2'(index + 1)))),
      .test_enable (scan_en),
      .gated_clk   (key_clock)
    );

    always_ff @(posedge key_clock) begin
      if (!reset_n) begin
        key_q <= '0;
      end
      else begin
        key_q <= probe_key;
      end
    end

    assign splitter_key[index] = key_q;
  end

  // ==========================================================================
  // Search sequence
  // ==========================================================================

  // Sample index lower_first is the last sample below the key, lower_last the
  // first at or above it, clamped to the table with the to-end flag.
  assign lower_first  = (low == 9'd0) ? 8'd0 : 8'(low - 9'd1);
  assign lower_to_end = (low >= count_side);
  assign lower_last   = lower_to_end ? 8'(count_side - 9'd1) : low[7:0];

  assign lower_done   = (state == LOWER) & (low >= high);
  assign first_entry  = {split_index, side};
  assign last_entry   = {split_index - 2'd1, side};

  // engine 0 starts at sample 0 and engine 3 runs to the end
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        region_q[entry] <= 17'd0;
      end
    end
    else if ((state == IDLE) & start) begin
      for (int entry = 0; entry < 6; entry++) begin
        region_q[entry] <= 17'd0;
      end
      region_q[6] <= {1'b1, 8'(count_a - 9'd1), 8'd0};
      region_q[7] <= {1'b1, 8'(count_b - 9'd1), 8'd0};
    end
    else if (lower_done) begin
      region_q[first_entry][7:0] <= lower_first;
      region_q[last_entry][16:8] <= {lower_to_end, lower_last};
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : gen_region
    assign region[entry] = region_q[entry];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      purpose      <= LOAD_PROBE;
      split_index  <= 2'd1;
      side         <= 1'b0;
      read_side    <= 1'b0;
      read_index   <= 8'd0;
      low          <= 9'd0;
      high         <= 9'd0;
      inner_low    <= 9'd0;
      inner_high   <= 9'd0;
      outer_index  <= 8'd0;
      candidate_a  <= 9'd0;
      candidate_b  <= 9'd0;
      have_key     <= 1'b0;
      total_weight <= 25'd0;
      target       <= 25'd0;
      weight       <= 25'd0;
      done         <= 1'b0;
    end
    else begin
      done <= 1'b0;

      case (state)

        IDLE: begin
          if (start) begin
            split_index <= 2'd1;
            state       <= TOTAL;
          end
        end

        TOTAL: begin
          total_weight <= (25'(count_a) << a_stride_log2) + (25'(count_b) << b_stride_log2);
          state        <= TARGET;
        end

        TARGET: begin
          target <= scaled_weight[26:2];
          side   <= 1'b0;
          low    <= 9'd0;
          high   <= count_a;
          state  <= OUTER;
        end

        // Smallest index whose weighted rank reaches the target. The rank counts
        // the probe's own side only up to the probe, which is low inside a run
        // of equal keys, but the first index to reach the target has the same
        // key as the smallest key that does.
        OUTER: begin
          if (low < high) begin
            outer_index <= middle;
            read_index  <= middle;
            read_side   <= side;
            purpose     <= LOAD_PROBE;
            state       <= READ;
          end
          else if (!side) begin
            candidate_a <= low;
            side        <= 1'b1;
            low         <= 9'd0;
            high        <= count_b;
          end
          else begin
            candidate_b <= low;
            state       <= MIN_A;
          end
        end

        // samples of the other side at or below the probe key
        INNER: begin
          if (inner_low < inner_high) begin
            read_index <= inner_middle;
            read_side  <= ~side;
            purpose    <= INNER_PROBE;
            state      <= READ;
          end
          else begin
            weight <= (25'(outer_count) << stride_side) + (25'(inner_low) << stride_other);
            state  <= WEIGH;
          end
        end

        WEIGH: begin
          if (weight >= target) begin
            high <= {1'b0, outer_index};
          end
          else begin
            low <= outer_count;
          end
          state <= OUTER;
        end

        // smaller of the two candidates
        MIN_A: begin
          have_key <= 1'b0;
          if (candidate_a < count_a) begin
            read_index <= candidate_a[7:0];
            read_side  <= 1'b0;
            purpose    <= MIN_LOAD;
            state      <= READ;
          end
          else begin
            state <= MIN_B;
          end
        end

        MIN_B: begin
          if (candidate_b < count_b) begin
            read_index <= candidate_b[7:0];
            read_side  <= 1'b1;
            purpose    <= MIN_PROBE;
            state      <= READ;
          end
          else begin
            state <= STORE;
          end
        end

        STORE: begin
          side  <= 1'b0;
          low   <= 9'd0;
          high  <= count_a;
          state <= LOWER;
        end

        // first sample at or above the splitter key
        LOWER: begin
          if (low < high) begin
            read_index <= middle;
            read_side  <= side;
            purpose    <= LOWER_PROBE;
            state      <= READ;
          end
          else begin
            if (!side) begin
              side <= 1'b1;
              low  <= 9'd0;
              high <= count_b;
            end
            else if (split_index == 2'd3) begin
              state <= FINISH;
            end
            else begin
              split_index <= split_index + 2'd1;
              state       <= TARGET;
            end
          end
        end

        READ: begin
          if (read_side ? b_read_grant : a_read_grant) begin
            state <= CAPTURE;
          end
        end

        CAPTURE: begin
          state <= COMPARE;
        end

        COMPARE: begin
          state <= DECIDE;
        end

        DECIDE: begin
          case (purpose)
            LOAD_PROBE: begin
              inner_low  <= 9'd0;
              inner_high <= count_other;
              state      <= INNER;
            end
            INNER_PROBE: begin
              if (row_greater) begin
                inner_high <= {1'b0, read_index};
              end
              else begin
                inner_low <= {1'b0, read_index} + 9'd1;
              end
              state <= INNER;
            end
            MIN_LOAD: begin
              have_key <= 1'b1;
              state    <= MIN_B;
            end
            MIN_PROBE: begin
              state <= STORE;
            end
            default: begin
              if (row_less) begin
                low <= {1'b0, read_index} + 9'd1;
              end
              else begin
                high <= {1'b0, read_index};
              end
              state <= LOWER;
            end
          endcase
        end

        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

endmodule
