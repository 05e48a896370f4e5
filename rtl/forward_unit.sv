// Write forwarding

module forward_unit
  import galax_harq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // word at the read-data stage
  input  logic                 read_valid,
  input  logic [3:0]           read_bank,
  input  logic [ROW_BITS-1:0]  read_row,
  input  logic [DATA_BITS-1:0] read_data,

  // index register
  input  logic                 index_valid,
  input  logic [3:0]           index_bank,
  input  logic [ROW_BITS-1:0]  index_row,
  input  logic [DATA_BITS-1:0] index_data,

  output logic                 forwarded,
  output logic [DATA_BITS-1:0] word
);

  // Four writes after the index register cover every write that a bank has
  // not performed when a read of the same word reaches this stage.
  localparam int HISTORY = 4;

  logic [HISTORY-1:0]  history_valid;
  logic [3:0]          history_bank [HISTORY];
  logic [ROW_BITS-1:0] history_row [HISTORY];
  logic [DATA_BITS-1:0] history_data [HISTORY];

  logic [HISTORY:0]    hit;
  logic [DATA_BITS-1:0] candidate [HISTORY+1];
  logic [DATA_BITS-1:0] selected;
  logic                word_clk;

  // shift the write history
  always_ff @(posedge clk) begin
    if (rst) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[HISTORY-2:0], index_valid};
    end
  end

  for (genvar k = 0; k < HISTORY; k++) begin : g_history
    logic history_clk;
    logic history_enable;

    if (k == 0) begin : g_first
      assign history_enable = index_valid;
    end else begin : g_next
      assign history_enable = history_valid[k-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (history_enable),
      .test_enable (scan_en),
      .gated_clk   (history_clk)
    );

    logic [3:0]           bank;
    logic [ROW_BITS-1:0]  row;
    logic [DATA_BITS-1:0] data;

    always_ff @(posedge history_clk) begin
      if (k == 0) begin
        bank <= index_bank;
        row <= index_row;
        data <= index_data;
      end else begin
        bank <= history_bank[k-1];
        row <= history_row[k-1];
        data <= history_data[k-1];
      end
    end

    assign history_bank[k] = bank;
    assign history_row[k] = row;
    assign history_data[k] = data;
  end

  // compare the address, youngest write first
  assign hit[0] = index_valid && index_bank == read_bank && index_row == read_row;
  assign candidate[0] = index_data;

  for (genvar k = 0; k < HISTORY; k++) begin : g_compare
    assign hit[k+1] = history_valid[k] && history_bank[k] == read_bank && history_row[k] == read_row;
    assign candidate[k+1] = history_data[k];
  end

  assign forwarded = hit != '0;

  always_comb begin
    selected = read_data;
    for (int k = HISTORY; k >= 0; k--) begin
      if (hit[k]) begin
        selected = candidate[k];
      end
    end
  end

  // register the read-data stage
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= selected;
  end

endmodule
