// Codebook expansion

module decompress
#(
  parameter int NUM_CODEBOOKS = galax_harq_pkg::NUM_CODEBOOKS
) (
  input  logic                         clk,
  input  logic                         scan_en,

  // old codebook, selected ahead
  input  logic [NUM_CODEBOOKS*192-1:0] codebooks,
  input  logic                         load,
  input  logic [2:0]                   load_codebook,

  // stored indices at the read-data stage
  input  logic [31:0]                  word,
  input  logic                         word_read,

  output logic [95:0]                  llr
);

  import galax_harq_pkg::*;

  logic [CODEBOOK_BITS-1:0] selected;
  logic [CODEBOOK_BITS-1:0] points;
  logic                     points_clk;

  // select the old codebook
  always_comb begin
    selected = '0;
    for (int c = 0; c < NUM_CODEBOOKS; c++) begin
      selected = selected | (codebooks[c*CODEBOOK_BITS +: CODEBOOK_BITS] & {CODEBOOK_BITS{load_codebook == 3'(c)}});
    end
  end

  clock_gate u_points_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (points_clk)
  );

  always_ff @(posedge points_clk) begin
    points <= selected;
  end

  // look up each pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    assign llr[12*p +: 12] = word_read ? points[POINT_BITS*word[4*p +: 4] +: POINT_BITS] : '0;
  end

endmodule
