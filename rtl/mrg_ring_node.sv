// ============================================================================
// mrg_ring_node.sv : ring frame parser, forwarding and responses
// ============================================================================

module mrg_ring_node (
  input  logic        ring_clk,
  input  logic        reset_n,
  input  logic        core_reset_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // core register access
  output logic        request_valid,
  output logic [1:0]  request_operation,
  output logic [6:0]  request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [31:0] response_data
);

  localparam logic [7:0] OPERATION_WRITE    = 8'h01;
  localparam logic [7:0] OPERATION_READ     = 8'h02;
  localparam logic [7:0] OPERATION_RESPONSE = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h80;
  localparam logic [3:0] RESPONSE_TIMEOUT   = 4'd15;
  localparam logic [4:0] QUEUE_DEPTH        = 5'd16;

  typedef enum logic [2:0] {
    RESPONSE_IDLE,
    RESPONSE_WAIT,
    RESPONSE_READY,
    RESPONSE_QUEUED,
    RESPONSE_SEND
  } response_state_t;

  logic            stage1_valid;
  logic [7:0]      stage1_data;
  logic            stage2_valid;
  logic [7:0]      stage2_data;

  logic [2:0]      byte_index;
  logic            frame_start;
  logic            frame_request;
  logic            consume_start;
  logic            forward_start;
  logic            forward_active;
  logic            consume_active;
  logic            forward_valid;
  logic [7:0]      forward_byte;

  logic            command_valid;
  logic [7:0]      command_operation;
  logic [7:0]      command_address;
  logic [31:0]     command_data;
  logic            command_core;
  logic            command_read;
  logic            command_write;

  response_state_t response_state;
  logic            response_busy;
  logic [7:0]      response_address;
  logic [31:0]     response_word;
  logic [3:0]      response_timer;
  logic [2:0]      send_index;
  logic [7:0]      send_byte;
  logic            frame_dropped;
  logic            drop;
  logic            clear_dropped;
  logic [31:0]     ring_status;

  logic [8:0]      queue [16];
  logic [3:0]      write_pointer;
  logic [3:0]      read_pointer;
  logic [4:0]      queue_count;
  logic            marker_push;
  logic            byte_push;
  logic            bypass;
  logic            pop;
  logic            sending;
  logic [8:0]      head;

  // ==========================================================================
  // Input stages
  // ==========================================================================

  // Two stages without reset hold a byte that arrives in the first cycle after
  // a ring reset until the synchronized reset has ended.
  always_ff @(posedge ring_clk) begin
    stage1_valid <= ring_in_valid;
    stage1_data  <= ring_in_data;
    stage2_valid <= stage1_valid;
    stage2_data  <= stage1_data;
  end

  // ==========================================================================
  // Frame parser
  // ==========================================================================

  // Byte 0 is decided when byte 1, the operation, is one stage behind it.
  assign frame_start   = stage2_valid & (byte_index == 3'd0);
  assign frame_request = (stage1_data == OPERATION_WRITE) | (stage1_data == OPERATION_READ);
  assign consume_start = frame_start & stage1_valid & frame_request & (stage2_data == 8'd0);
  assign forward_start = frame_start & stage1_valid & ~consume_start;

  assign forward_valid = forward_start | (forward_active & stage2_valid);
  assign forward_byte  = (forward_start & frame_request) ? stage2_data - 8'd1 : stage2_data;

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      byte_index     <= 3'd0;
      forward_active <= 1'b0;
      consume_active <= 1'b0;
    end
    else if (!stage2_valid) begin
      byte_index     <= 3'd0;
      forward_active <= 1'b0;
      consume_active <= 1'b0;
    end
    else if (byte_index == 3'd6) begin
      byte_index     <= 3'd0;
      forward_active <= 1'b0;
      consume_active <= 1'b0;
    end
    else begin
      byte_index <= byte_index + 3'd1;
      if (frame_start) begin
        forward_active <= forward_start;
        consume_active <= consume_start;
      end
    end
  end

  // ==========================================================================
  // Consumed frames
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      command_valid     <= 1'b0;
      command_operation <= 8'd0;
      command_address   <= 8'd0;
      command_data      <= 32'd0;
    end
    else begin
      command_valid <= consume_active & stage2_valid & (byte_index == 3'd6);
      if (consume_active & stage2_valid) begin
        case (byte_index)
          3'd1:    command_operation <= stage2_data;
          3'd2:    command_address   <= stage2_data;
          default: command_data      <= {command_data[23:0], stage2_data};
        endcase
      end
    end
  end

  assign command_core  = ~command_address[7];
  assign command_read  = (command_operation == OPERATION_READ);
  assign command_write = (command_operation == OPERATION_WRITE);
  assign response_busy = (response_state != RESPONSE_IDLE);

  // A core frame is dropped during a core reset, or when an earlier read still
  // owns the crossing or the response.
  always_comb begin
    request_valid = 1'b0;
    drop          = 1'b0;
    clear_dropped = 1'b0;
    if (command_valid) begin
      if (command_core) begin
        if (!core_reset_n) begin
          drop = 1'b1;
        end
        else if (command_read & response_busy) begin
          drop = 1'b1;
        end
        else if (command_write & (response_state == RESPONSE_WAIT)) begin
          drop = 1'b1;
        end
        else begin
          request_valid = 1'b1;
        end
      end
      else if (command_write) begin
        clear_dropped = (command_address == ADDRESS_STATUS) & command_data[0];
      end
      else if (response_busy) begin
        drop = 1'b1;
      end
    end
    if ((response_state == RESPONSE_WAIT) & ~response_valid & (~core_reset_n | (response_timer == RESPONSE_TIMEOUT))) begin
      drop = 1'b1;
    end
  end

  assign request_operation = command_operation[1:0];
  assign request_address   = command_address[6:0];
  assign request_data      = command_data;

  // ==========================================================================
  // Ring status
  // ==========================================================================

  assign ring_status = {30'd0, ~core_reset_n, frame_dropped};

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      frame_dropped <= 1'b0;
    end
    else if (drop) begin
      frame_dropped <= 1'b1;
    end
    else if (clear_dropped) begin
      frame_dropped <= 1'b0;
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      response_state   <= RESPONSE_IDLE;
      response_address <= 8'd0;
      response_word    <= 32'd0;
      response_timer   <= 4'd0;
      send_index       <= 3'd0;
    end
    else begin
      case (response_state)

        RESPONSE_IDLE: begin
          if (command_valid & command_read) begin
            response_address <= command_address;
            response_timer   <= 4'd0;
            if (command_core & core_reset_n) begin
              response_state <= RESPONSE_WAIT;
            end
            else begin
              response_word  <= (command_address == ADDRESS_STATUS) ? ring_status : 32'd0;
              response_state <= RESPONSE_READY;
            end
          end
        end

        // A read lost to a core reset is answered with 0 after the timeout.
        RESPONSE_WAIT: begin
          response_timer <= response_timer + 4'd1;
          if (response_valid) begin
            response_word  <= response_data;
            response_state <= RESPONSE_READY;
          end
          else if (!core_reset_n | (response_timer == RESPONSE_TIMEOUT)) begin
            response_word  <= 32'd0;
            response_state <= RESPONSE_READY;
          end
        end

        RESPONSE_READY: begin
          if (marker_push) begin
            response_state <= RESPONSE_QUEUED;
          end
        end

        RESPONSE_QUEUED: begin
          if (pop & head[8]) begin
            send_index     <= 3'd1;
            response_state <= RESPONSE_SEND;
          end
        end

        RESPONSE_SEND: begin
          send_index <= send_index + 3'd1;
          if (send_index == 3'd6) begin
            response_state <= RESPONSE_IDLE;
          end
        end

        default: begin
          response_state <= RESPONSE_IDLE;
        end

      endcase
    end
  end

  always_comb begin
    case (send_index)
      3'd0:    send_byte = 8'h00;
      3'd1:    send_byte = OPERATION_RESPONSE;
      3'd2:    send_byte = response_address;
      3'd3:    send_byte = response_word[31:24];
      3'd4:    send_byte = response_word[23:16];
      3'd5:    send_byte = response_word[15:8];
      default: send_byte = response_word[7:0];
    endcase
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  // A response enters the queue as one marker entry, and only between two
  // forwarded frames, so frames never interleave on the output.
  assign sending     = (response_state == RESPONSE_SEND);
  assign head        = queue[read_pointer];
  assign pop         = ~sending & (queue_count != 5'd0);
  assign marker_push = (response_state == RESPONSE_READY) & ~forward_active & (queue_count < QUEUE_DEPTH - 5'd1);
  assign bypass      = forward_valid & ~sending & (queue_count == 5'd0) & ~marker_push;
  assign byte_push   = forward_valid & ~bypass & ((queue_count + 5'(marker_push)) < QUEUE_DEPTH);

  always_ff @(posedge ring_clk) begin
    if (marker_push) begin
      queue[write_pointer] <= 9'h100;
    end
    if (byte_push) begin
      queue[write_pointer + 4'(marker_push)] <= {1'b0, forward_byte};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      write_pointer  <= 4'd0;
      read_pointer   <= 4'd0;
      queue_count    <= 5'd0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end
    else begin
      write_pointer <= write_pointer + 4'(marker_push) + 4'(byte_push);
      read_pointer  <= read_pointer + 4'(pop);
      queue_count   <= queue_count + 5'(marker_push) + 5'(byte_push) - 5'(pop);

      if (sending) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= send_byte;
      end
      else if (pop) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= head[8] ? 8'h00 : head[7:0];
      end
      else if (bypass) begin
        ring_out_valid <= 1'b1;
        ring_out_data  <= forward_byte;
      end
      else begin
        ring_out_valid <= 1'b0;
      end
    end
  end

endmodule
