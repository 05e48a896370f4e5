// Codebook index search

module compress
#(
  parameter int NUM_CODEBOOKS = galax_harq_pkg::NUM_CODEBOOKS
) (
  input  logic                         clk,
  input  logic                         scan_en,

  // new codebook, selected ahead
  input  logic [NUM_CODEBOOKS*192-1:0] codebooks,
  input  logic                         load,
  input  logic [2:0]                   load_codebook,

  // sum register and pipeline valids
  input  logic                         sum_valid,
  input  logic [95:0]                  sum,
  input  logic                         distance_valid,

  output logic [31:0]                  index
);

  import galax_harq_pkg::*;

  localparam int DISTANCE_BITS = 7;
  localparam int GROUPS = 4;

  logic [CODEBOOK_BITS-1:0] selected;
  logic [CODEBOOK_BITS-1:0] points;
  logic [DISTANCE_BITS-1:0] distance [PAIRS][CODEBOOK_POINTS];
  logic [DATA_BITS-1:0]     nearest;
  logic                     points_clk;
  logic                     distance_clk;
  logic                     index_clk;

  // absolute difference of two LLRs
  function automatic logic [5:0] difference(input logic [5:0] x, input logic [5:0] y);
    logic [6:0] up;
    logic [5:0] down;
    up = {x[5], x} - {y[5], y};
    down = y - x;
    return up[6] ? down : up[5:0];
  endfunction

  // smallest of four, lower wins ties
  function automatic logic [3:0] smallest(input logic [DISTANCE_BITS-1:0] d0,
                                          input logic [DISTANCE_BITS-1:0] d1,
                                          input logic [DISTANCE_BITS-1:0] d2,
                                          input logic [DISTANCE_BITS-1:0] d3);
    logic le01, le02, le03, le12, le13, le23;
    le01 = d0 <= d1;
    le02 = d0 <= d2;
    le03 = d0 <= d3;
    le12 = d1 <= d2;
    le13 = d1 <= d3;
    le23 = d2 <= d3;
    return {!le03 && !le13 && !le23, !le02 && !le12 && le23, !le01 && le12 && le13, le01 && le02 && le03};
  endfunction

  // select the new codebook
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

  // measure every pair against every point
  clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    for (genvar i = 0; i < CODEBOOK_POINTS; i++) begin : g_point
      always_ff @(posedge distance_clk) begin
        distance[p][i] <= DISTANCE_BITS'(difference(sum[12*p +: 6], points[12*i +: 6]))
                        + DISTANCE_BITS'(difference(sum[12*p+6 +: 6], points[12*i+6 +: 6]));
      end
    end
  end

  // search two rounds of four
  for (genvar p = 0; p < PAIRS; p++) begin : g_search
    logic [3:0]               group_win [GROUPS];
    logic [DISTANCE_BITS-1:0] group_value [GROUPS];
    logic [1:0]               group_position [GROUPS];
    logic [3:0]               final_win;
    logic [1:0]               inner;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign group_win[g] = smallest(distance[p][4*g], distance[p][4*g+1], distance[p][4*g+2], distance[p][4*g+3]);
      assign group_position[g] = {group_win[g][3] | group_win[g][2], group_win[g][3] | group_win[g][1]};

      always_comb begin
        group_value[g] = '0;
        for (int i = 0; i < 4; i++) begin
          group_value[g] = group_value[g] | (distance[p][4*g+i] & {DISTANCE_BITS{group_win[g][i]}});
        end
      end
    end

    assign final_win = smallest(group_value[0], group_value[1], group_value[2], group_value[3]);

    always_comb begin
      inner = '0;
      for (int g = 0; g < GROUPS; g++) begin
        inner = inner | (group_position[g] & {2{final_win[g]}});
      end
    end

    assign nearest[4*p +: 4] = {final_win[3] | final_win[2], final_win[3] | final_win[1], inner};
  end

  // register the indices
  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (distance_valid),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    index <= nearest;
  end

endmodule
