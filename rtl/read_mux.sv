// Bank read selection

module read_mux
  import galax_harq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [BANKS-1:0]           slot_valid,
  input  logic [BANKS*CODE_BITS-1:0] slot_data,
  input  logic                       capture,
  output logic [CODE_BITS-1:0]       word
);

  logic [CODE_BITS-1:0] selected;
  logic                 word_clk;

  // select the answering slot
  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected = selected | (slot_data[b*CODE_BITS +: CODE_BITS] & {CODE_BITS{slot_valid[b]}});
    end
  end

  // register the central read word
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= selected;
  end

  // check one answering slot
  assert property (@(posedge clk) disable iff (rst !== 1'b0) (slot_valid & (slot_valid - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !capture || slot_valid != '0);

endmodule
