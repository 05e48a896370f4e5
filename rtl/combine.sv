// Saturating combine

module combine
  import galax_harq_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     valid,
  input  logic [WORD_LLR_BITS-1:0] new_llr,
  input  logic [WORD_LLR_BITS-1:0] old_llr,
  input  logic [3:0]               last_lane,
  output logic [WORD_LLR_BITS-1:0] sum
);

  logic [WORD_LLR_BITS-1:0] lane_sum;
  logic [LANES-1:0]         keep;
  logic                     sum_clk;

  // mask lanes past the length
  assign keep = {LANES{1'b1}} >> (4'd15 - last_lane);

  // add and clip to +-31
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic signed [6:0] total;

    assign total = $signed({new_llr[6*i+5], new_llr[6*i +: 6]}) + $signed({old_llr[6*i+5], old_llr[6*i +: 6]});

    always_comb begin
      if (!keep[i]) begin
        lane_sum[6*i +: 6] = 6'd0;
      end else if (total > 7'sd31) begin
        lane_sum[6*i +: 6] = 6'd31;
      end else if (total < -7'sd31) begin
        lane_sum[6*i +: 6] = 6'(-31);
      end else begin
        lane_sum[6*i +: 6] = total[5:0];
      end
    end
  end

  // register the sum
  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= lane_sum;
  end

endmodule
