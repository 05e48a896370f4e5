// Word issue and hazard interlock

module issue_ctrl
  import galax_harq_pkg::*;
#(
  parameter int EGRESS_DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // beat FIFO head
  input  logic                     beat_valid,
  input  logic                     beat_first,
  input  logic [WORD_LLR_BITS-1:0] beat_llr,
  output logic                     beat_pop,

  // codeblock at the head of the header queue
  input  logic                     block_valid,
  input  logic                     block_drop,
  input  logic [ID_BITS-1:0]       block_id,
  input  logic [ROW_BITS-1:0]      block_base,
  input  logic [11:0]              block_last_word,
  input  logic [3:0]               block_last_lane,
  input  logic                     block_new_data,
  input  logic [2:0]               block_old_codebook,
  input  logic [2:0]               block_new_codebook,
  output logic                     block_pop,

  // egress credits
  input  logic                     credit_counted,

  // bank pins, straight from the issue register
  output logic [BANKS-1:0]         read_select,
  output logic [ROW_BITS-1:0]      read_row,

  // read side of the loop
  output logic                     stage2_read,
  output logic                     stage3_read,
  output logic [3:0]               stage3_bank,
  output logic [ROW_BITS-1:0]      stage3_row,
  output logic                     stage3_load_codebook,
  output logic [2:0]               stage3_old_codebook,

  // combine, compress and egress
  output logic                     stage4_valid,
  output logic                     stage4_read,
  output logic [3:0]               stage4_last_lane,
  output logic [WORD_LLR_BITS-1:0] stage4_llr,
  output logic                     stage4_load_codebook,
  output logic [2:0]               stage4_new_codebook,
  output logic                     stage5_valid,
  output logic                     stage5_sop,
  output logic                     stage5_eop,
  output logic [ID_BITS-1:0]       stage5_id,
  output logic                     stage6_valid,

  // write side of the loop
  output logic                     stage7_valid,
  output logic [3:0]               stage7_bank,
  output logic [ROW_BITS-1:0]      stage7_row,

  output logic [7:0]               codebook_use
);

  localparam int ALLOWANCE_BITS = $clog2(EGRESS_DEPTH + DECODER_CREDITS + 1);
  localparam logic [3:0] USE_CYCLES = 4'd10;

  // position in the head codeblock
  logic                started;
  logic [3:0]          word_bank;
  logic [ROW_BITS-1:0] word_row;
  logic [11:0]         words_left;

  logic [3:0]          next_bank;
  logic [ROW_BITS-1:0] next_row;
  logic [11:0]         next_left;
  logic                last_word;
  logic                reads;

  // loop pipeline by cycle
  logic [8:0]                   stage_valid;
  logic [8:0][3:0]              stage_bank;
  logic [7:0][ROW_BITS-1:0]     stage_row;
  logic [4:0]                   stage_read;
  logic [5:0]                   stage_sop;
  logic [5:0]                   stage_eop;
  logic [5:0][ID_BITS-1:0]      stage_id;
  logic [4:0][3:0]              stage_last_lane;
  logic [3:0][2:0]              stage_old_codebook;
  logic [4:0][2:0]              stage_new_codebook;
  logic [WORD_LLR_BITS-1:0]     stage_llr [5];

  logic [ALLOWANCE_BITS-1:0] allowance;
  logic [3:0]          use_count [8];

  logic                same_address;
  logic                write_due;
  logic                write_follows;
  logic                write_waited;
  logic                stall;
  logic                issue_word;
  logic                drop_word;
  logic                advance;

  // select the next word
  assign next_bank = started ? word_bank : 4'd0;
  assign next_row = started ? word_row : block_base;
  assign next_left = started ? words_left : block_last_word;
  assign last_word = next_left == 12'd0;
  assign reads = !block_new_data;

  // check recent issues of the word
  always_comb begin
    same_address = 1'b0;
    for (int n = 0; n < 3; n++) begin
      if (stage_valid[n] && stage_bank[n] == next_bank && stage_row[n] == next_row) begin
        same_address = 1'b1;
      end
    end
  end

  // check bank writes at the read
  assign write_due = stage_valid[7] && stage_bank[7] == next_bank;
  assign write_follows = stage_valid[6] && stage_bank[6] == next_bank;
  assign write_waited = stage_valid[8] && stage_bank[8] == next_bank
                        && stage_valid[0] && stage_read[0] && stage_bank[0] == next_bank;

  // A read may push one write back by a cycle, but never a write that has
  // already waited, and never one that another write to the bank follows.
  assign stall = reads && (same_address || write_waited || (write_due && write_follows));

  // issue, stall or drop
  assign issue_word = block_valid && !block_drop && beat_valid && allowance != '0 && !stall;
  assign drop_word = block_valid && block_drop && beat_valid;
  assign advance = issue_word || drop_word;
  assign beat_pop = advance;
  assign block_pop = advance && last_word;

  // step through the codeblock
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (advance) begin
      started <= !last_word;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      word_bank <= next_bank + 4'd1;
      word_row <= next_row + ROW_BITS'(next_bank == 4'd15);
      words_left <= next_left - 12'd1;
    end
  end

  // count egress room
  always_ff @(posedge clk) begin
    if (rst) begin
      allowance <= ALLOWANCE_BITS'(EGRESS_DEPTH);
    end else if (credit_counted && !issue_word) begin
      allowance <= allowance + 1'b1;
    end else if (issue_word && !credit_counted) begin
      allowance <= allowance - 1'b1;
    end
  end

  // load the issue register
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
      stage_valid <= '0;
    end else begin
      read_select <= '0;
      if (issue_word && reads) begin
        read_select[next_bank] <= 1'b1;
      end
      stage_valid <= {stage_valid[7:0], issue_word};
    end
  end

  assign read_row = stage_row[0];

  // shift the control fields
  always_ff @(posedge clk) begin
    stage_bank[0] <= next_bank;
    stage_row[0] <= next_row;
    stage_read[0] <= reads;
    stage_sop[0] <= !started;
    stage_eop[0] <= last_word;
    stage_id[0] <= block_id;
    stage_last_lane[0] <= last_word ? block_last_lane : 4'd15;
    stage_old_codebook[0] <= block_old_codebook;
    stage_new_codebook[0] <= block_new_codebook;
    for (int n = 1; n < 9; n++) begin
      stage_bank[n] <= stage_bank[n-1];
    end
    for (int n = 1; n < 8; n++) begin
      stage_row[n] <= stage_row[n-1];
    end
    for (int n = 1; n < 5; n++) begin
      stage_read[n] <= stage_read[n-1];
      stage_last_lane[n] <= stage_last_lane[n-1];
      stage_new_codebook[n] <= stage_new_codebook[n-1];
    end
    for (int n = 1; n < 6; n++) begin
      stage_sop[n] <= stage_sop[n-1];
      stage_eop[n] <= stage_eop[n-1];
      stage_id[n] <= stage_id[n-1];
    end
    for (int n = 1; n < 4; n++) begin
      stage_old_codebook[n] <= stage_old_codebook[n-1];
    end
  end

  // delay the input LLRs
  for (genvar n = 0; n < 5; n++) begin : g_llr
    logic llr_clk;
    logic llr_enable;

    if (n == 0) begin : g_first
      assign llr_enable = issue_word;
    end else begin : g_next
      assign llr_enable = stage_valid[n-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (llr_enable),
      .test_enable (scan_en),
      .gated_clk   (llr_clk)
    );

    logic [WORD_LLR_BITS-1:0] llr;

    always_ff @(posedge llr_clk) begin
      if (n == 0) begin
        llr <= beat_llr;
      end else begin
        llr <= stage_llr[n-1];
      end
    end

    assign stage_llr[n] = llr;
  end

  // Mark a codebook in use for ten cycles after the last word that needs it,
  // which covers that word's write-back even after a one-cycle wait.
  for (genvar c = 0; c < 8; c++) begin : g_use
    logic used;

    assign used = issue_word && (block_new_codebook == 3'(c) || (reads && block_old_codebook == 3'(c)));

    always_ff @(posedge clk) begin
      if (rst) begin
        use_count[c] <= '0;
      end else if (used) begin
        use_count[c] <= USE_CYCLES;
      end else if (use_count[c] != '0) begin
        use_count[c] <= use_count[c] - 4'd1;
      end
    end

    assign codebook_use[c] = use_count[c] != '0;
  end

  // stage outputs
  assign stage2_read = stage_valid[2] && stage_read[2];
  assign stage3_read = stage_valid[3] && stage_read[3];
  assign stage3_bank = stage_bank[3];
  assign stage3_row = stage_row[3];
  assign stage3_load_codebook = stage_valid[3] && stage_read[3] && stage_sop[3];
  assign stage3_old_codebook = stage_old_codebook[3];
  assign stage4_valid = stage_valid[4];
  assign stage4_read = stage_read[4];
  assign stage4_last_lane = stage_last_lane[4];
  assign stage4_llr = stage_llr[4];
  assign stage4_load_codebook = stage_valid[4] && stage_sop[4];
  assign stage4_new_codebook = stage_new_codebook[4];
  assign stage5_valid = stage_valid[5];
  assign stage5_sop = stage_sop[5];
  assign stage5_eop = stage_eop[5];
  assign stage5_id = stage_id[5];
  assign stage6_valid = stage_valid[6];
  assign stage7_valid = stage_valid[7];
  assign stage7_bank = stage_bank[7];
  assign stage7_row = stage_row[7];

  // check framing against the header queue
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !advance || beat_first == !started);

  // check read spacing
  for (genvar n = 1; n < 4; n++) begin : g_spacing
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
      !(stage_valid[0] && stage_read[0] && stage_valid[n]
        && stage_bank[n] == stage_bank[0] && stage_row[n] == stage_row[0]));
  end

  // check the egress room count
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    allowance <= ALLOWANCE_BITS'(EGRESS_DEPTH + DECODER_CREDITS));

endmodule
