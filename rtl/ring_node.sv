// Control ring node

module ring_node (
  input  logic        clk_ring,
  input  logic        rst_ring,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,

  // COLLECT contents
  input  logic [7:0]  status0,
  input  logic [7:0]  status1,
  input  logic [31:0] read_data,
  output logic        collect_hold,

  // frame taken by this node
  output logic        frame_end,
  output logic        frame_write,
  output logic        frame_read,
  output logic        frame_collect,
  output logic [3:0]  frame_bytes,
  output logic [15:0] frame_address,
  output logic [23:0] frame_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;
  localparam logic [7:0] COMMAND_COLLECT = 8'h03;
  localparam logic [3:0] BYTES_COUNTED = 4'd10;

  logic       skip;
  logic       accept;
  logic       forward_valid;
  logic       in_frame;
  logic       taken;
  logic [3:0] byte_count;
  logic [3:0] byte_index;
  logic       replace;
  logic [7:0] replacement;
  logic [7:0] byte_out;

  // Skip the rest of a frame cut by a reset, so the next node never sees its tail as a frame
  always_ff @(posedge clk_ring) begin
    if (rst_ring)
      skip <= 1'b1;
    else if (!ring_in_valid)
      skip <= 1'b0;
  end

  assign accept = ring_in_valid && !skip;
  assign byte_index = in_frame ? byte_count : 4'd0;

  // Count frame bytes
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      in_frame <= 1'b0;
      byte_count <= 4'd0;
    end else begin
      in_frame <= accept;
      if (accept && byte_index != BYTES_COUNTED)
        byte_count <= byte_index + 4'd1;
    end
  end

  assign frame_bytes = byte_count;

  // Take the frame at hop 0 and decode its command
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      taken <= 1'b0;
      frame_write <= 1'b0;
      frame_read <= 1'b0;
      frame_collect <= 1'b0;
    end else if (accept && byte_index == 4'd0) begin
      taken <= (ring_in == 8'd0);
      frame_write <= 1'b0;
      frame_read <= 1'b0;
      frame_collect <= 1'b0;
    end else if (accept && byte_index == 4'd1) begin
      frame_write <= (ring_in == COMMAND_WRITE);
      frame_read <= (ring_in == COMMAND_READ);
      frame_collect <= (ring_in == COMMAND_COLLECT);
    end
  end

  // Capture the address and the first three data bytes
  always_ff @(posedge clk_ring) begin
    if (accept) begin
      case (byte_index)
        4'd2: frame_address[15:8] <= ring_in;
        4'd3: frame_address[7:0] <= ring_in;
        4'd4: frame_data[23:16] <= ring_in;
        4'd5: frame_data[15:8] <= ring_in;
        4'd6: frame_data[7:0] <= ring_in;
        default: ;
      endcase
    end
  end

  // Signal the end of a taken frame
  always_ff @(posedge clk_ring) begin
    if (rst_ring)
      frame_end <= 1'b0;
    else
      frame_end <= in_frame && !ring_in_valid && taken;
  end

  // Select the COLLECT byte
  assign replace = taken && frame_collect && byte_index >= 4'd4 && byte_index <= 4'd9;

  always_comb begin
    case (byte_index)
      4'd4: replacement = status0;
      4'd5: replacement = status1;
      4'd6: replacement = read_data[31:24];
      4'd7: replacement = read_data[23:16];
      4'd8: replacement = read_data[15:8];
      default: replacement = read_data[7:0];
    endcase
  end

  // Hold the read register from STATUS1 to the last byte, so one COLLECT never mixes two results
  assign collect_hold = taken && frame_collect && byte_index >= 4'd5 && byte_index <= 4'd9;

  // Decrement the hop count and forward every byte
  always_comb begin
    if (byte_index == 4'd0)
      byte_out = ring_in - 8'd1;
    else if (replace)
      byte_out = replacement;
    else
      byte_out = ring_in;
  end

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      ring_out <= 8'd0;
      forward_valid <= 1'b0;
    end else begin
      ring_out <= byte_out;
      forward_valid <= accept;
    end
  end

  // Drop the valid in the first cycle of a reset too, not one cycle late
  assign ring_out_valid = forward_valid && !rst_ring;

endmodule
