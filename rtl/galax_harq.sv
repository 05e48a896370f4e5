// Galax-HARQ slice

module galax_harq
  import galax_harq_pkg::*;
(
  input  logic        clk,
  input  logic        clk_ring,
  input  logic        clk_sns,
  input  logic        rst_n,
  input  logic        rst_ring_n,
  input  logic        rst_sns_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [95:0] in_llr,
  input  logic        in_sop,
  input  logic [63:0] in_hdr,
  output logic        out_valid,
  output logic [95:0] out_llr,
  output logic        out_sop,
  output logic        out_eop,
  output logic [5:0]  out_id,
  output logic        out_active,
  input  logic        out_credit,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out,
  output logic        ring_out_valid,
  output logic        sns_alarm,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  localparam int BEAT_DEPTH = 6;
  localparam int EGRESS_DEPTH = 8;

  // resets
  logic rst_core;
  logic rst_ring;
  logic rst_sns;

  // ingress to header and issue
  logic                     header_offer;
  logic [ID_BITS-1:0]       header_id;
  logic                     header_new_data;
  logic [15:0]              header_length;
  logic [7:0]               header_magnitude;
  logic                     header_reserved;
  logic                     header_accept;
  logic                     hold;
  logic                     beat_valid;
  logic                     beat_first;
  logic [WORD_LLR_BITS-1:0] beat_llr;
  logic                     beat_pop;

  // codeblock queue
  logic                     block_valid;
  logic                     block_drop;
  logic [ID_BITS-1:0]       block_id;
  logic [ROW_BITS-1:0]      block_base;
  logic [11:0]              block_last_word;
  logic [3:0]               block_last_lane;
  logic                     block_new_data;
  logic [2:0]               block_old_codebook;
  logic [2:0]               block_new_codebook;
  logic                     block_pop;

  // table macro
  logic                     table_ce;
  logic                     table_we;
  logic [ID_BITS-1:0]       table_addr;
  logic [TABLE_BITS-1:0]    table_wdata;
  logic [TABLE_BITS-1:0]    table_rdata;

  // loop
  logic [BANKS-1:0]         read_select;
  logic [ROW_BITS-1:0]      read_row;
  logic [BANKS-1:0]         write_select;
  logic [CODE_BITS-1:0]     write_code;
  logic [BANKS-1:0]         bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_row;
  logic [BANKS-1:0]         slot_valid;
  logic [BANKS*CODE_BITS-1:0] slot_data;
  logic [CODE_BITS-1:0]     read_word;
  logic [DATA_BITS-1:0]     corrected_word;
  logic [DATA_BITS-1:0]     stored_word;
  logic [WORD_LLR_BITS-1:0] old_llr;
  logic [WORD_LLR_BITS-1:0] sum;
  logic [DATA_BITS-1:0]     index;
  logic                     forwarded;
  logic                     ecc_corrected;
  logic                     ecc_uncorrectable;

  logic                     stage2_read;
  logic                     stage3_read;
  logic [3:0]               stage3_bank;
  logic [ROW_BITS-1:0]      stage3_row;
  logic                     stage3_load_codebook;
  logic [2:0]               stage3_old_codebook;
  logic                     stage4_valid;
  logic                     stage4_read;
  logic [3:0]               stage4_last_lane;
  logic [WORD_LLR_BITS-1:0] stage4_llr;
  logic                     stage4_load_codebook;
  logic [2:0]               stage4_new_codebook;
  logic                     stage5_valid;
  logic                     stage5_sop;
  logic                     stage5_eop;
  logic [ID_BITS-1:0]       stage5_id;
  logic                     stage6_valid;
  logic                     stage7_valid;
  logic [3:0]               stage7_bank;
  logic [ROW_BITS-1:0]      stage7_row;

  logic                     credit_counted;

  // control
  logic                     cmd_valid;
  logic                     cmd_write;
  logic [15:0]              cmd_addr;
  logic [23:0]              cmd_wdata;
  logic                     cmd_done;
  logic [31:0]              cmd_rdata;
  logic [191:0]             stage_points;
  logic                     tbl_req_valid;
  logic                     tbl_req_write;
  logic [6:0]               tbl_req_index;
  logic [23:0]              tbl_req_wdata;
  logic                     tbl_req_done;
  logic [31:0]              tbl_req_rdata;
  logic                     ref_inc_valid;
  logic [2:0]               ref_inc_cb;
  logic                     ref_dec_valid;
  logic [2:0]               ref_dec_cb;
  logic [7:0]               header_codebook_use;
  logic [7:0]               issue_codebook_use;
  logic [7:0]               cb_hold;
  logic [6:0]               header_errors;
  logic [15:0]              err_set;
  logic [NUM_CODEBOOKS*CODEBOOK_BITS-1:0] codebooks;
  logic [NUM_CODEBOOKS*6-1:0] thresholds;

  logic                     sns_req_valid;
  logic [1:0]               sns_req_sel;
  logic                     sns_req_done;
  logic [11:0]              sns_result;
  logic                     pvt_start;
  logic [1:0]               pvt_sel;
  logic [11:0]              pvt_result;
  logic                     pvt_valid;
  logic                     pvt_alarm;
  logic                     ring_valid;
  logic                     alarm;

  // synchronize the resets
  reset_sync u_rst_core (
    .clk         (clk),
    .rst_n_async (rst_n),
    .scan_mode   (scan_mode),
    .rst         (rst_core)
  );

  reset_sync u_rst_ring (
    .clk         (clk_ring),
    .rst_n_async (rst_ring_n),
    .scan_mode   (scan_mode),
    .rst         (rst_ring)
  );

  reset_sync u_rst_sns (
    .clk         (clk_sns),
    .rst_n_async (rst_sns_n),
    .scan_mode   (scan_mode),
    .rst         (rst_sns)
  );

  // ingress
  ingress #(
    .BEAT_DEPTH (BEAT_DEPTH)
  ) u_ingress (
    .clk             (clk),
    .rst             (rst_core),
    .scan_en         (scan_en),
    .port_enable     (!rst_core),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_llr          (in_llr),
    .in_sop          (in_sop),
    .in_hdr          (in_hdr),
    .header_offer     (header_offer),
    .header_id        (header_id),
    .header_new_data  (header_new_data),
    .header_length    (header_length),
    .header_magnitude (header_magnitude),
    .header_reserved  (header_reserved),
    .header_accept   (header_accept),
    .hold            (hold),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_llr        (beat_llr),
    .beat_pop        (beat_pop)
  );

  // header lookup and codebook select
  header_unit #(
    .NUM_CODEBOOKS (NUM_CODEBOOKS)
  ) u_header (
    .clk                (clk),
    .rst                (rst_core),
    .scan_en            (scan_en),
    .header_offer       (header_offer),
    .header_id          (header_id),
    .header_new_data    (header_new_data),
    .header_length      (header_length),
    .header_magnitude   (header_magnitude),
    .header_reserved    (header_reserved),
    .header_accept      (header_accept),
    .hold               (hold),
    .block_valid        (block_valid),
    .block_drop         (block_drop),
    .block_id           (block_id),
    .block_base         (block_base),
    .block_last_word    (block_last_word),
    .block_last_lane    (block_last_lane),
    .block_new_data     (block_new_data),
    .block_old_codebook (block_old_codebook),
    .block_new_codebook (block_new_codebook),
    .block_pop          (block_pop),
    .table_ce           (table_ce),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .tbl_req_valid      (tbl_req_valid),
    .tbl_req_write      (tbl_req_write),
    .tbl_req_index      (tbl_req_index),
    .tbl_req_wdata      (tbl_req_wdata),
    .tbl_req_done       (tbl_req_done),
    .tbl_req_rdata      (tbl_req_rdata),
    .ref_inc_valid      (ref_inc_valid),
    .ref_inc_cb         (ref_inc_cb),
    .ref_dec_valid      (ref_dec_valid),
    .ref_dec_cb         (ref_dec_cb),
    .cb_hold            (cb_hold),
    .thresholds         (thresholds),
    .codebook_use       (header_codebook_use),
    .error_set          (header_errors)
  );

  table_sram u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // word issue
  issue_ctrl #(
    .EGRESS_DEPTH (EGRESS_DEPTH)
  ) u_issue (
    .clk                  (clk),
    .rst                  (rst_core),
    .scan_en              (scan_en),
    .beat_valid           (beat_valid),
    .beat_first           (beat_first),
    .beat_llr             (beat_llr),
    .beat_pop             (beat_pop),
    .block_valid          (block_valid),
    .block_drop           (block_drop),
    .block_id             (block_id),
    .block_base           (block_base),
    .block_last_word      (block_last_word),
    .block_last_lane      (block_last_lane),
    .block_new_data       (block_new_data),
    .block_old_codebook   (block_old_codebook),
    .block_new_codebook   (block_new_codebook),
    .block_pop            (block_pop),
    .credit_counted       (credit_counted),
    .read_select          (read_select),
    .read_row             (read_row),
    .stage2_read          (stage2_read),
    .stage3_read          (stage3_read),
    .stage3_bank          (stage3_bank),
    .stage3_row           (stage3_row),
    .stage3_load_codebook (stage3_load_codebook),
    .stage3_old_codebook  (stage3_old_codebook),
    .stage4_valid         (stage4_valid),
    .stage4_read          (stage4_read),
    .stage4_last_lane     (stage4_last_lane),
    .stage4_llr           (stage4_llr),
    .stage4_load_codebook (stage4_load_codebook),
    .stage4_new_codebook  (stage4_new_codebook),
    .stage5_valid         (stage5_valid),
    .stage5_sop           (stage5_sop),
    .stage5_eop           (stage5_eop),
    .stage5_id            (stage5_id),
    .stage6_valid         (stage6_valid),
    .stage7_valid         (stage7_valid),
    .stage7_bank          (stage7_bank),
    .stage7_row           (stage7_row),
    .codebook_use         (issue_codebook_use)
  );

  // encode and broadcast the write
  secded_enc u_secded_enc (
    .data (index),
    .code (write_code)
  );

  always_comb begin
    write_select = '0;
    write_select[stage7_bank] = stage7_valid;
  end

  // banks
  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    logic                 bank_ce;
    logic                 bank_we;
    logic [ROW_BITS-1:0]  bank_addr;
    logic [CODE_BITS-1:0] bank_wdata;
    logic [CODE_BITS-1:0] bank_rdata;

    bank_slot u_slot (
      .clk          (clk),
      .rst          (rst_core),
      .scan_en      (scan_en),
      .read_select  (read_select[i]),
      .read_row     (read_row),
      .write_select (write_select[i]),
      .write_row    (stage7_row),
      .write_data   (write_code),
      .bank_ce      (bank_ce),
      .bank_we      (bank_we),
      .bank_addr    (bank_addr),
      .bank_wdata   (bank_wdata),
      .bank_rdata   (bank_rdata),
      .read_valid   (slot_valid[i]),
      .read_data    (slot_data[i*CODE_BITS +: CODE_BITS])
    );

    bank_sram u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata)
    );

    assign bank_write[i] = bank_ce && bank_we;
    assign bank_row[i] = bank_addr;
  end

  // read side of the loop
  read_mux u_read_mux (
    .clk        (clk),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_data  (slot_data),
    .capture    (stage2_read),
    .word       (read_word)
  );

  secded_dec u_secded_dec (
    .clk           (clk),
    .rst           (rst_core),
    .code          (read_word),
    .code_valid    (stage3_read && !forwarded),
    .data          (corrected_word),
    .corrected     (ecc_corrected),
    .uncorrectable (ecc_uncorrectable)
  );

  forward_unit u_forward (
    .clk         (clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .read_valid  (stage3_read),
    .read_bank   (stage3_bank),
    .read_row    (stage3_row),
    .read_data   (corrected_word),
    .index_valid (stage7_valid),
    .index_bank  (stage7_bank),
    .index_row   (stage7_row),
    .index_data  (index),
    .forwarded   (forwarded),
    .word        (stored_word)
  );

  decompress #(
    .NUM_CODEBOOKS (NUM_CODEBOOKS)
  ) u_decompress (
    .clk           (clk),
    .scan_en       (scan_en),
    .codebooks     (codebooks),
    .load          (stage3_load_codebook),
    .load_codebook (stage3_old_codebook),
    .word          (stored_word),
    .word_read     (stage4_read),
    .llr           (old_llr)
  );

  combine u_combine (
    .clk       (clk),
    .scan_en   (scan_en),
    .valid     (stage4_valid),
    .new_llr   (stage4_llr),
    .old_llr   (old_llr),
    .last_lane (stage4_last_lane),
    .sum       (sum)
  );

  compress #(
    .NUM_CODEBOOKS (NUM_CODEBOOKS)
  ) u_compress (
    .clk            (clk),
    .scan_en        (scan_en),
    .codebooks      (codebooks),
    .load           (stage4_load_codebook),
    .load_codebook  (stage4_new_codebook),
    .sum_valid      (stage5_valid),
    .sum            (sum),
    .distance_valid (stage6_valid),
    .index          (index)
  );

  // egress
  egress #(
    .DEPTH (EGRESS_DEPTH)
  ) u_egress (
    .clk            (clk),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .port_enable    (!rst_core),
    .push           (stage5_valid),
    .push_llr       (sum),
    .push_sop       (stage5_sop),
    .push_eop       (stage5_eop),
    .push_id        (stage5_id),
    .out_valid      (out_valid),
    .out_llr        (out_llr),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_id         (out_id),
    .out_active     (out_active),
    .out_credit     (out_credit),
    .credit_counted (credit_counted)
  );

  // codebooks, core registers and the ring
  always_comb begin
    err_set = '0;
    err_set[ERR_ALLOC_REFUSED:0] = header_errors;
    err_set[ERR_ECC_CORRECTED] = ecc_corrected;
    err_set[ERR_ECC_UNCORRECTABLE] = ecc_uncorrectable;
  end

  codebook_regs #(
    .NUM_CODEBOOKS (NUM_CODEBOOKS)
  ) u_codebook (
    .clk           (clk),
    .rst_core      (rst_core),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_write     (cmd_write),
    .cmd_addr      (cmd_addr),
    .cmd_wdata     (cmd_wdata),
    .cmd_done      (cmd_done),
    .cmd_rdata     (cmd_rdata),
    .stage_points  (stage_points),
    .tbl_req_valid (tbl_req_valid),
    .tbl_req_write (tbl_req_write),
    .tbl_req_index (tbl_req_index),
    .tbl_req_wdata (tbl_req_wdata),
    .tbl_req_done  (tbl_req_done),
    .tbl_req_rdata (tbl_req_rdata),
    .ref_inc_valid (ref_inc_valid),
    .ref_inc_cb    (ref_inc_cb),
    .ref_dec_valid (ref_dec_valid),
    .ref_dec_cb    (ref_dec_cb),
    .inflight_cb   (header_codebook_use | issue_codebook_use),
    .cb_hold       (cb_hold),
    .err_set       (err_set),
    .codebooks     (codebooks),
    .thresholds    (thresholds)
  );

  ring_regs u_ring (
    .clk_ring       (clk_ring),
    .rst_ring       (rst_ring),
    .clk            (clk),
    .rst_core       (rst_core),
    .clk_sns        (clk_sns),
    .rst_sns        (rst_sns),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_valid),
    .cmd_valid      (cmd_valid),
    .cmd_write      (cmd_write),
    .cmd_addr       (cmd_addr),
    .cmd_wdata      (cmd_wdata),
    .cmd_done       (cmd_done),
    .cmd_rdata      (cmd_rdata),
    .stage_points   (stage_points),
    .sns_req_valid  (sns_req_valid),
    .sns_req_sel    (sns_req_sel),
    .sns_req_done   (sns_req_done),
    .sns_result     (sns_result)
  );

  // sensor
  sensor_ctrl u_sensor_ctrl (
    .clk_sns    (clk_sns),
    .rst_sns    (rst_sns),
    .req_valid  (sns_req_valid),
    .req_sel    (sns_req_sel),
    .req_done   (sns_req_done),
    .result     (sns_result),
    .pvt_start  (pvt_start),
    .pvt_sel    (pvt_sel),
    .pvt_result (pvt_result),
    .pvt_valid  (pvt_valid),
    .pvt_alarm  (pvt_alarm),
    .alarm      (alarm)
  );

  pvt_sensor u_sensor (
    .clk    (clk_sns),
    .start  (pvt_start),
    .sel    (pvt_sel),
    .result (pvt_result),
    .valid  (pvt_valid),
    .alarm  (pvt_alarm)
  );

  // close the ports in reset
  assign ring_out_valid = ring_valid && !rst_ring;
  assign sns_alarm = alarm && !rst_sns;

  // Tie the scan outputs low until the chains are stitched after placement.
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in[SCAN_CHAINS-1:0];

  // check the ten-cycle loop bound
  for (genvar i = 0; i < BANKS; i++) begin : g_loop_check
    assert property (@(posedge clk) disable iff (rst_core !== 1'b0)
      !$past(read_select[i], 9)
      || ($past(bank_write[i]) && $past(bank_row[i]) == $past(read_row, 9))
      || (bank_write[i] && bank_row[i] == $past(read_row, 9)));
  end

endmodule
