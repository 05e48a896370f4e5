// Hsiao (39,32) decoder

module secded_dec
  import galax_harq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [CODE_BITS-1:0] code,
  input  logic                 code_valid,
  output logic [DATA_BITS-1:0] data,
  output logic                 corrected,
  output logic                 uncorrectable
);

  // Data bit j takes the j-th seven-bit column of weight three, in ascending order.
  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] COLUMN = {
    7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
    7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
    7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
    7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7
  };

  logic [CHECK_BITS-1:0] syndrome;
  logic [DATA_BITS-1:0]  flip;
  logic                  check_bit_error;
  logic                  single;
  logic                  multiple;

  // recompute the check bits
  always_comb begin
    syndrome = code[CODE_BITS-1:DATA_BITS];
    for (int j = 0; j < DATA_BITS; j++) begin
      syndrome = syndrome ^ (COLUMN[j] & {CHECK_BITS{code[j]}});
    end
  end

  // locate a single data bit
  for (genvar j = 0; j < DATA_BITS; j++) begin : g_flip
    assign flip[j] = syndrome == COLUMN[j];
  end

  assign data = code[DATA_BITS-1:0] ^ flip;

  // classify the syndrome
  assign check_bit_error = syndrome != '0 && (syndrome & (syndrome - 1'b1)) == '0;
  assign single = (|flip) || check_bit_error;
  assign multiple = syndrome != '0 && !single;

  // report words that are used
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      corrected <= code_valid && single;
      uncorrectable <= code_valid && multiple;
    end
  end

endmodule
