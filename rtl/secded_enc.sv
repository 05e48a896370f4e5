// Hsiao (39,32) encoder

module secded_enc
  import galax_harq_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  output logic [CODE_BITS-1:0] code
);

  // Data bit j takes the j-th seven-bit column of weight three, in ascending order.
  localparam logic [DATA_BITS-1:0][CHECK_BITS-1:0] COLUMN = {
    7'd98, 7'd97, 7'd88, 7'd84, 7'd82, 7'd81, 7'd76, 7'd74,
    7'd73, 7'd70, 7'd69, 7'd67, 7'd56, 7'd52, 7'd50, 7'd49,
    7'd44, 7'd42, 7'd41, 7'd38, 7'd37, 7'd35, 7'd28, 7'd26,
    7'd25, 7'd22, 7'd21, 7'd19, 7'd14, 7'd13, 7'd11, 7'd7
  };

  logic [CHECK_BITS-1:0] check;

  // form the check bits
  always_comb begin
    check = '0;
    for (int j = 0; j < DATA_BITS; j++) begin
      check = check ^ (COLUMN[j] & {CHECK_BITS{data[j]}});
    end
  end

  assign code = {check, data};

endmodule
