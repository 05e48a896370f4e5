// Ingress buffer and framing

module ingress
  import galax_harq_pkg::*;
#(
  parameter int BEAT_DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     port_enable,

  // dematcher port
  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [WORD_LLR_BITS-1:0] in_llr,
  input  logic                     in_sop,
  input  logic [63:0]              in_hdr,

  // header to the lookup
  output logic                     header_offer,
  output logic [ID_BITS-1:0]       header_id,
  output logic                     header_new_data,
  output logic [15:0]              header_length,
  output logic [7:0]               header_magnitude,
  output logic                     header_reserved,
  input  logic                     header_accept,
  input  logic                     hold,

  // beat FIFO head
  output logic                     beat_valid,
  output logic                     beat_first,
  output logic [WORD_LLR_BITS-1:0] beat_llr,
  input  logic                     beat_pop
);

  localparam int HEADER_BITS = 8 + 16 + 1 + ID_BITS;
  localparam int ENTRY_BITS = 3 + HEADER_BITS + WORD_LLR_BITS;
  localparam int COUNT_BITS = $clog2(BEAT_DEPTH + 1);

  logic                     ready;
  logic                     accept;
  logic [ENTRY_BITS-1:0]    head;
  logic [1:0]               buffered;
  logic                     head_valid;
  logic                     head_sop;
  logic [WORD_LLR_BITS-1:0] head_llr;
  logic                     head_pop;

  logic [11:0]              remaining;
  logic                     open;
  logic                     pad;
  logic                     room;
  logic                     empty_header;
  logic [11:0]              last_word;

  logic [11:0]              port_remaining;
  logic [11:0]              port_remaining_next;
  logic [11:0]              in_last_word;

  logic                     push;
  logic                     push_first;
  logic [WORD_LLR_BITS-1:0] push_llr;
  logic [COUNT_BITS-1:0]    beat_count;
  logic [WORD_LLR_BITS:0]   beat_head;

  // The raw reset port closes the port at once, two cycles before the
  // synchronized reset reaches the ready register.
  assign in_ready = ready && port_enable;

  // take beats into the skid buffer
  assign accept = in_valid && in_ready;

  data_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (2)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (accept),
    .push_data ({in_sop, |in_hdr[63:33], in_hdr[24:9] == 16'd0, in_hdr[32:8], in_hdr[5:0], in_llr}),
    .pop       (head_pop),
    .head_data (head),
    .count     (buffered)
  );

  assign head_valid = buffered != 2'd0;
  assign head_sop = head[ENTRY_BITS-1];
  assign header_reserved = head[ENTRY_BITS-2];
  assign empty_header = head[ENTRY_BITS-3];
  assign {header_magnitude, header_length, header_new_data, header_id} = head[WORD_LLR_BITS +: HEADER_BITS];
  assign head_llr = head[WORD_LLR_BITS-1:0];

  // frame the codeblock
  assign open = remaining != 12'd0;
  assign room = beat_count < COUNT_BITS'(BEAT_DEPTH);
  assign last_word = header_length[15:4] - 12'(header_length[3:0] == 4'd0);

  // An early start of codeblock is held at the head while the open codeblock
  // is filled up with zero words.
  assign pad = head_valid && head_sop && open;
  assign header_offer = head_valid && head_sop && !open && (room || empty_header);

  always_comb begin
    push = 1'b0;
    push_first = 1'b0;
    push_llr = head_llr;
    head_pop = 1'b0;
    if (pad) begin
      push = room;
      push_llr = '0;
    end else if (header_offer && header_accept) begin
      push = !empty_header;
      push_first = 1'b1;
      head_pop = 1'b1;
    end else if (head_valid && !head_sop && open) begin
      push = room;
      head_pop = room;
    end else if (head_valid && !head_sop) begin
      head_pop = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining <= '0;
    end else if (header_offer && header_accept) begin
      remaining <= empty_header ? 12'd0 : last_word;
    end else if (push) begin
      remaining <= remaining - 12'd1;
    end
  end

  // count beats owed at the port
  assign in_last_word = in_hdr[24:13] - 12'(in_hdr[12:9] == 4'd0);

  always_comb begin
    port_remaining_next = port_remaining;
    if (accept && in_sop) begin
      port_remaining_next = in_hdr[24:9] == 16'd0 ? 12'd0 : in_last_word;
    end else if (accept && port_remaining != 12'd0) begin
      port_remaining_next = port_remaining - 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_remaining <= '0;
    end else begin
      port_remaining <= port_remaining_next;
    end
  end

  // Register the ready flag. A ring hold closes the port only between
  // codeblocks, because the header that the ring command waits for may need
  // the rest of the open codeblock before it can leave the lookup.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= (head_pop || !(buffered == 2'd2 || (buffered == 2'd1 && accept))) && !pad
               && !(hold && port_remaining_next == 12'd0);
    end
  end

  // queue beats for issue
  data_fifo #(
    .WIDTH (WORD_LLR_BITS + 1),
    .DEPTH (BEAT_DEPTH)
  ) u_beats (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_first, push_llr}),
    .pop       (beat_pop),
    .head_data (beat_head),
    .count     (beat_count)
  );

  assign beat_valid = beat_count != '0;

  // unused redundancy version
  logic unused_version;

  assign unused_version = ^in_hdr[7:6];
  assign beat_first = beat_head[WORD_LLR_BITS];
  assign beat_llr = beat_head[WORD_LLR_BITS-1:0];

endmodule
