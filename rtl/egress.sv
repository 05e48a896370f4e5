// Egress FIFO and credits

module egress
  import galax_harq_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     port_enable,

  // combined word from the sum register
  input  logic                     push,
  input  logic [WORD_LLR_BITS-1:0] push_llr,
  input  logic                     push_sop,
  input  logic                     push_eop,
  input  logic [ID_BITS-1:0]       push_id,

  // decoder port
  output logic                     out_valid,
  output logic [WORD_LLR_BITS-1:0] out_llr,
  output logic                     out_sop,
  output logic                     out_eop,
  output logic [ID_BITS-1:0]       out_id,
  output logic                     out_active,
  input  logic                     out_credit,

  output logic                     credit_counted
);

  localparam int ENTRY_BITS = WORD_LLR_BITS + 2 + ID_BITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int CREDIT_BITS = $clog2(DECODER_CREDITS + 1);

  logic [ENTRY_BITS-1:0]  head;
  logic [COUNT_BITS-1:0]  waiting;
  logic                   credit_in;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;
  logic                   full;
  logic                   valid;
  logic                   active;
  logic                   llr_clk;

  // queue combined words
  data_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (DEPTH)
  ) u_words (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (push),
    .push_data ({push_sop, push_eop, push_id, push_llr}),
    .pop       (send),
    .head_data (head),
    .count     (waiting)
  );

  // register the credit input
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= out_credit;
    end
  end

  // The credit in the input register pays for a beat in the same cycle, which
  // keeps the decoder loop at eight cycles.
  assign send = waiting != '0 && (credits != '0 || credit_in);
  assign full = credits == CREDIT_BITS'(DECODER_CREDITS);
  assign credit_counted = credit_in && !(full && !send);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
    end else if (credit_counted && !send) begin
      credits <= credits + 1'b1;
    end else if (send && !credit_counted) begin
      credits <= credits - 1'b1;
    end
  end

  // load the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      out_sop <= 1'b0;
      out_eop <= 1'b0;
      out_id <= '0;
      active <= 1'b0;
    end else begin
      valid <= send;
      active <= 1'b1;
      if (send) begin
        out_sop <= head[ENTRY_BITS-1];
        out_eop <= head[ENTRY_BITS-2];
        out_id <= head[WORD_LLR_BITS +: ID_BITS];
      end
    end
  end

  // The raw reset port closes the port at once, two cycles before the
  // synchronized reset reaches the output register.
  assign out_valid = valid && port_enable;
  assign out_active = active && port_enable;

  clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    out_llr <= head[WORD_LLR_BITS-1:0];
  end

endmodule
