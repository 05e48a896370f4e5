// Codebooks and core registers

module codebook_regs #(
  parameter int NUM_CODEBOOKS = galax_harq_pkg::NUM_CODEBOOKS
) (
  input  logic                          clk,
  input  logic                          rst_core,
  input  logic                          scan_en,

  // ring command
  input  logic                          cmd_valid,
  input  logic                          cmd_write,
  input  logic [15:0]                   cmd_addr,
  input  logic [23:0]                   cmd_wdata,
  output logic                          cmd_done,
  output logic [31:0]                   cmd_rdata,
  input  logic [191:0]                  stage_points,

  // table access through the header unit
  output logic                          tbl_req_valid,
  output logic                          tbl_req_write,
  output logic [6:0]                    tbl_req_index,
  output logic [23:0]                   tbl_req_wdata,
  input  logic                          tbl_req_done,
  input  logic [31:0]                   tbl_req_rdata,

  // codebook use
  input  logic                          ref_inc_valid,
  input  logic [2:0]                    ref_inc_cb,
  input  logic                          ref_dec_valid,
  input  logic [2:0]                    ref_dec_cb,
  input  logic [7:0]                    inflight_cb,
  output logic [7:0]                    cb_hold,
  input  logic [15:0]                   err_set,

  output logic [NUM_CODEBOOKS*192-1:0]  codebooks,
  output logic [NUM_CODEBOOKS*6-1:0]    thresholds
);

  import galax_harq_pkg::*;

  localparam int REFCOUNT_BITS = 7;
  localparam logic [REFCOUNT_BITS-1:0] REFCOUNT_MAX = '1;
  localparam int SETTLE_CYCLES = 2;

  // Decode the register address
  logic is_error;
  logic is_table;
  logic is_commit;
  logic is_codebook;
  logic is_threshold;
  logic is_refcount;

  assign is_error = (cmd_addr == 16'h0001);
  assign is_table = (cmd_addr[15:7] == 9'h002);
  assign is_commit = (cmd_addr == 16'h0280);
  assign is_codebook = (cmd_addr[15:7] == 9'h006);
  assign is_threshold = (cmd_addr[15:3] == 13'h0070);
  assign is_refcount = (cmd_addr[15:3] == 13'h0072);

  logic [2:0] register_cb;
  logic [2:0] commit_request_cb;
  logic       register_cb_present;

  assign register_cb = is_codebook ? cmd_addr[6:4] : cmd_addr[2:0];
  assign register_cb_present = (32'(register_cb) < NUM_CODEBOOKS);
  assign commit_request_cb = cmd_wdata[2:0];

  // Reference counts
  logic [NUM_CODEBOOKS-1:0][REFCOUNT_BITS-1:0] refcount;

  for (genvar c = 0; c < NUM_CODEBOOKS; c++) begin : g_refcount
    logic increment;
    logic decrement;

    assign increment = ref_inc_valid && (ref_inc_cb == 3'(c));
    assign decrement = ref_dec_valid && (ref_dec_cb == 3'(c));

    // Saturate both ways so that a stray pulse never wraps the count
    always_ff @(posedge clk) begin
      if (rst_core)
        refcount[c] <= '0;
      else if (increment && !decrement && refcount[c] != REFCOUNT_MAX)
        refcount[c] <= refcount[c] + 1'b1;
      else if (decrement && !increment && refcount[c] != '0)
        refcount[c] <= refcount[c] - 1'b1;
    end

    assert property (@(posedge clk) disable iff (rst_core !== 1'b0) 32'(refcount[c]) <= IDS);
  end

  // Command sequence
  typedef enum logic [1:0] {
    IDLE,
    TABLE_ACCESS,
    SETTLE,
    DRAIN
  } state_t;

  state_t     state;
  logic [1:0] settle_count;
  logic [2:0] commit_cb;
  logic       command_new;
  logic       table_pending;
  logic       commit_free;
  logic       commit_now;
  logic       commit_refused;
  logic       refuse_at_start;
  logic       simple_done;
  logic       register_write;

  assign command_new = cmd_valid && !cmd_done && (state == IDLE);
  assign register_write = command_new && cmd_write;

  // Count a codebook as used if a header selects it in this very cycle
  logic [7:0] codebook_free;

  always_comb begin
    codebook_free = 8'd0;
    for (int c = 0; c < NUM_CODEBOOKS; c++)
      codebook_free[c] = (refcount[c] == '0) && !(ref_inc_valid && ref_inc_cb == 3'(c));
  end

  assign refuse_at_start = command_new && cmd_write && is_commit && !codebook_free[commit_request_cb];
  assign simple_done = command_new && !is_table && !(is_commit && cmd_write && !refuse_at_start);

  assign commit_free = codebook_free[commit_cb];
  assign commit_now = (state == DRAIN) && cmd_valid && !inflight_cb[commit_cb] && commit_free;
  assign commit_refused = refuse_at_start || ((state == DRAIN) && cmd_valid && !inflight_cb[commit_cb] && !commit_free);

  always_ff @(posedge clk) begin
    if (rst_core) begin
      state <= IDLE;
      table_pending <= 1'b0;
      cb_hold <= 8'd0;
      cmd_done <= 1'b0;
    end else begin
      cmd_done <= 1'b0;
      case (state)
        IDLE: begin
          if (command_new && is_table) begin
            state <= TABLE_ACCESS;
            table_pending <= 1'b1;
          end else if (command_new && is_commit && cmd_write && !refuse_at_start) begin
            state <= SETTLE;
            commit_cb <= commit_request_cb;
            cb_hold[commit_request_cb] <= 1'b1;
            settle_count <= 2'(SETTLE_CYCLES - 1);
          end else if (simple_done) begin
            cmd_done <= 1'b1;
          end
        end

        TABLE_ACCESS: begin
          if (!cmd_valid) begin
            state <= IDLE;
            table_pending <= 1'b0;
          end else if (tbl_req_done) begin
            state <= IDLE;
            table_pending <= 1'b0;
            cmd_done <= 1'b1;
          end
        end

        // Give the header pipeline time to act on cb_hold before sampling inflight_cb
        SETTLE: begin
          if (!cmd_valid) begin
            state <= IDLE;
            cb_hold <= 8'd0;
          end else if (settle_count == 2'd0) begin
            state <= DRAIN;
          end else begin
            settle_count <= settle_count - 2'd1;
          end
        end

        // Commit or refuse once no word in flight uses the codebook
        default: begin
          if (!cmd_valid || !inflight_cb[commit_cb]) begin
            state <= IDLE;
            cb_hold <= 8'd0;
            cmd_done <= cmd_valid;
          end
        end
      endcase
    end
  end

  // Table access
  assign tbl_req_valid = table_pending && cmd_valid;
  assign tbl_req_write = cmd_write;
  assign tbl_req_index = cmd_addr[6:0];
  assign tbl_req_wdata = cmd_wdata;

  // Codebook flops, loaded only by a commit
  for (genvar c = 0; c < NUM_CODEBOOKS; c++) begin : g_codebook
    logic         copy;
    logic         codebook_clock;
    logic [191:0] points;

    assign copy = commit_now && (commit_cb == 3'(c));

    clock_gate u_gate (
      .clk        (clk),
      .enable     (copy),
      .test_enable(scan_en),
      .gated_clk  (codebook_clock)
    );

    always_ff @(posedge codebook_clock) begin
      points <= stage_points;
    end

    assign codebooks[c*192 +: 192] = points;
  end

  // Thresholds
  assign thresholds[5:0] = 6'd0;

  for (genvar c = 1; c < NUM_CODEBOOKS; c++) begin : g_threshold
    logic [5:0] level;

    always_ff @(posedge clk) begin
      if (register_write && is_threshold && cmd_addr[2:0] == 3'(c))
        level <= cmd_wdata[5:0];
    end

    assign thresholds[c*6 +: 6] = level;
  end

  // ERROR register, where a new error wins over a clear in the same cycle
  logic [ERROR_BITS-1:0] error;
  logic [ERROR_BITS-1:0] error_set;
  logic [ERROR_BITS-1:0] error_clear;

  always_comb begin
    error_set = err_set[ERROR_BITS-1:0];
    error_set[ERR_CB_REFUSED] = error_set[ERR_CB_REFUSED] || commit_refused;
  end

  assign error_clear = (register_write && is_error) ? cmd_wdata[ERROR_BITS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst_core)
      error <= '0;
    else
      error <= (error & ~error_clear) | error_set;
  end

  // Read data
  logic [11:0]              point_read;
  logic [5:0]               threshold_read;
  logic [REFCOUNT_BITS-1:0] refcount_read;
  logic [31:0]              read_value;

  always_comb begin
    point_read = 12'd0;
    threshold_read = 6'd0;
    refcount_read = '0;
    for (int c = 0; c < NUM_CODEBOOKS; c++) begin
      if (register_cb == 3'(c)) begin
        point_read = codebooks[(c*16 + 32'(cmd_addr[3:0]))*12 +: 12];
        threshold_read = thresholds[c*6 +: 6];
        refcount_read = refcount[c];
      end
    end
  end

  always_comb begin
    read_value = 32'd0;
    if (is_error)
      read_value = 32'(error);
    else if (is_codebook && register_cb_present)
      read_value = 32'(point_read);
    else if (is_threshold && register_cb_present)
      read_value = 32'(threshold_read);
    else if (is_refcount && register_cb_present)
      read_value = 32'(refcount_read);
  end

  always_ff @(posedge clk) begin
    if (state == TABLE_ACCESS && tbl_req_done)
      cmd_rdata <= tbl_req_rdata;
    else if (simple_done)
      cmd_rdata <= read_value;
  end

  // Ignore the error bits that the register does not define
  logic unused_error_bits;

  assign unused_error_bits = ^err_set[15:ERROR_BITS];

  // Check that one codebook at most is held
  assert property (@(posedge clk) disable iff (rst_core !== 1'b0) (cb_hold & (cb_hold - 8'd1)) == 8'd0);

endmodule
