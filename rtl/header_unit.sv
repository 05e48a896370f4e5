// Header lookup and codebook select

module header_unit
#(
  parameter int NUM_CODEBOOKS = galax_harq_pkg::NUM_CODEBOOKS
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // header from ingress
  input  logic                       header_offer,
  input  logic [5:0]                 header_id,
  input  logic                       header_new_data,
  input  logic [15:0]                header_length,
  input  logic [7:0]                 header_magnitude,
  input  logic                       header_reserved,
  output logic                       header_accept,
  output logic                       hold,

  // codeblock queue to issue
  output logic                       block_valid,
  output logic                       block_drop,
  output logic [5:0]                 block_id,
  output logic [10:0]                block_base,
  output logic [11:0]                block_last_word,
  output logic [3:0]                 block_last_lane,
  output logic                       block_new_data,
  output logic [2:0]                 block_old_codebook,
  output logic [2:0]                 block_new_codebook,
  input  logic                       block_pop,

  // table macro
  output logic                       table_ce,
  output logic                       table_we,
  output logic [5:0]                 table_addr,
  output logic [27:0]                table_wdata,
  input  logic [27:0]                table_rdata,

  // table commands from the ring
  input  logic                       tbl_req_valid,
  input  logic                       tbl_req_write,
  input  logic [6:0]                 tbl_req_index,
  input  logic [23:0]                tbl_req_wdata,
  output logic                       tbl_req_done,
  output logic [31:0]                tbl_req_rdata,

  // codebook references
  output logic                       ref_inc_valid,
  output logic [2:0]                 ref_inc_cb,
  output logic                       ref_dec_valid,
  output logic [2:0]                 ref_dec_cb,
  input  logic [7:0]                 cb_hold,
  input  logic [NUM_CODEBOOKS*6-1:0] thresholds,
  output logic [7:0]                 codebook_use,

  output logic [6:0]                 error_set
);

  import galax_harq_pkg::*;

  localparam int SELECT_DEPTH = 2;
  localparam int BLOCK_DEPTH = 2;
  localparam int ROW_ENTRY_BITS = 16 + 6 + 3;
  localparam logic [6:0] LAST_WAIT = 7'd63;
  localparam logic [1:0] RING_IDLE = 2'd0;
  localparam logic [1:0] RING_READ = 2'd1;
  localparam logic [1:0] RING_GAP = 2'd2;

  typedef struct packed {
    logic [ID_BITS-1:0]  id;
    logic                ok;
    logic [5:0]          error;
    logic                beats;
    logic                new_data;
    logic [5:0]          magnitude;
    logic [2:0]          new_codebook;
    logic [2:0]          old_codebook;
    logic                old_stored;
    logic [ROW_BITS-1:0] base;
    logic [7:0]          stripes;
    logic [11:0]         last_word;
    logic [3:0]          last_lane;
    logic [15:0]         length;
  } select_entry_t;

  typedef struct packed {
    logic                drop;
    logic [ID_BITS-1:0]  id;
    logic [ROW_BITS-1:0] base;
    logic [11:0]         last_word;
    logic [3:0]          last_lane;
    logic                new_data;
    logic [2:0]          old_codebook;
    logic [2:0]          new_codebook;
  } block_entry_t;

  // header fields
  logic [15:0]         offer_length_minus_one;

  // per-ID state
  logic [IDS-1:0]            allocated;
  logic [IDS-1:0]            stored;
  logic [ROW_ENTRY_BITS-1:0] id_row [IDS];
  logic [ID_BITS-1:0]        lookup_index;
  logic [ROW_ENTRY_BITS-1:0] found_row;
  logic                      found_allocated;
  logic                      found_stored;
  logic [IDS-1:0]            row_enable;
  logic [ROW_ENTRY_BITS-1:0] row_data;

  // lookup stage
  logic                lookup_valid;
  logic [ID_BITS-1:0]  lookup_id;
  logic                lookup_new_data;
  logic                lookup_reserved;
  logic                lookup_empty;
  logic [15:0]         lookup_length;
  logic [6:0]          lookup_rounded;
  logic [7:0]          lookup_need;
  logic [11:0]         lookup_last_word;
  logic [3:0]          lookup_last_lane;
  logic                lookup_clk;

  logic                resolved_stored;
  logic [15:0]         resolved_length;
  logic [5:0]          resolved_magnitude;
  logic [2:0]          resolved_codebook;
  logic signed [7:0]   margin [NUM_CODEBOOKS];

  // check stage
  logic                check_valid;
  logic [ID_BITS-1:0]  check_id;
  logic                check_new_data;
  logic                check_reserved;
  logic                check_empty;
  logic                check_allocated;
  logic                check_stored;
  logic [15:0]         check_length;
  logic [15:0]         check_stored_length;
  logic [5:0]          check_stored_magnitude;
  logic [2:0]          check_codebook;
  logic [6:0]          check_rounded;
  logic [7:0]          check_need;
  logic [11:0]         check_last_word;
  logic [3:0]          check_last_lane;
  logic [ROW_BITS-1:0] check_base;
  logic [7:0]          check_stripes;
  logic signed [7:0]   check_margin [NUM_CODEBOOKS];

  logic [5:0]          check_error;
  logic [5:0]          old_magnitude;
  logic [6:0]          magnitude_sum;
  logic [5:0]          new_magnitude;
  logic [2:0]          new_codebook;
  select_entry_t       checked;

  // select queue, oldest first
  logic [SELECT_DEPTH-1:0] select_valid;
  select_entry_t           select_entry [SELECT_DEPTH];
  select_entry_t           select_head;
  logic                    block_room;
  logic                    fire;
  logic                    refuse;
  logic                    depart;
  logic [2:0]              occupancy;

  // codeblock queue
  logic [BLOCK_DEPTH-1:0]  queue_valid;
  block_entry_t            queue_entry [BLOCK_DEPTH];
  block_entry_t            fired;
  logic                    queue_push;

  // ring command
  logic [ID_BITS-1:0]  ring_id;
  logic                ring_length;
  logic                ring_allocate;
  logic [11:0]         ring_end;
  logic                ring_refused;
  logic                ring_in_window;
  logic                ring_free_cycle;
  logic [1:0]          ring_phase;
  logic [6:0]          ring_wait;
  logic                ring_length_access;
  logic                ring_table_read;
  logic                ring_table_write;
  logic                ring_refuse;
  logic                ring_execute;
  logic                ring_decrement;

  assign offer_length_minus_one = header_length - 16'd1;

  // admit a header
  assign occupancy = 3'(lookup_valid) + 3'(check_valid) + 3'(select_valid[0]) + 3'(select_valid[1]);
  assign header_accept = header_offer && !hold && !fire && occupancy < 3'd2
                         && !(lookup_valid && lookup_id == header_id);

  // load the lookup stage
  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= header_accept;
    end
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (header_accept),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_id <= header_id;
    lookup_new_data <= header_new_data;
    lookup_reserved <= header_reserved;
    lookup_empty <= header_length == 16'd0;
    lookup_length <= header_length;
    lookup_rounded <= {1'b0, header_magnitude[7:2]} + 7'(header_magnitude[1]);
    lookup_need <= offer_length_minus_one[15:8];
    lookup_last_word <= offer_length_minus_one[15:4];
    lookup_last_lane <= offer_length_minus_one[3:0];
  end

  // Share the per-ID read port with ring commands while the lookup stage is empty.
  assign lookup_index = lookup_valid ? lookup_id : ring_id;
  assign found_row = id_row[lookup_index];
  assign found_allocated = allocated[lookup_index];
  assign found_stored = stored[lookup_index];

  // forward unwritten headers
  always_comb begin
    resolved_stored = found_stored;
    resolved_length = found_row[24:9];
    resolved_magnitude = found_row[8:3];
    resolved_codebook = found_row[2:0];
    for (int k = 0; k < SELECT_DEPTH; k++) begin
      if (select_valid[k] && select_entry[k].ok && select_entry[k].id == lookup_id) begin
        resolved_stored = 1'b1;
        resolved_length = select_entry[k].length;
        resolved_magnitude = select_entry[k].magnitude;
        resolved_codebook = select_entry[k].new_codebook;
      end
    end
  end

  // Compare the stored magnitude against THRESHOLD[c] minus the rounded header
  // magnitude, so the check stage needs no adder in front of the compares.
  for (genvar c = 0; c < NUM_CODEBOOKS; c++) begin : g_margin
    if (c == 0) begin : g_none
      assign margin[c] = 8'sd0;
    end else begin : g_threshold
      assign margin[c] = $signed({2'b00, thresholds[6*c +: 6]}) - $signed({1'b0, lookup_rounded});
    end
  end

  // load the check stage
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    check_id <= lookup_id;
    check_new_data <= lookup_new_data;
    check_reserved <= lookup_reserved;
    check_empty <= lookup_empty;
    check_allocated <= found_allocated;
    check_stored <= resolved_stored;
    check_length <= lookup_length;
    check_stored_length <= resolved_length;
    check_stored_magnitude <= resolved_magnitude;
    check_codebook <= resolved_codebook;
    check_rounded <= lookup_rounded;
    check_need <= lookup_need;
    check_last_word <= lookup_last_word;
    check_last_lane <= lookup_last_lane;
    check_base <= table_rdata[10:0];
    check_stripes <= table_rdata[18:11];
    check_margin <= margin;
  end

  // check the header in order
  always_comb begin
    check_error = '0;
    if (check_empty) begin
      check_error[ERR_LENGTH_ZERO] = 1'b1;
    end else if (check_reserved) begin
      check_error[ERR_RESERVED] = 1'b1;
    end else if (!check_allocated) begin
      check_error[ERR_UNALLOCATED] = 1'b1;
    end else if (check_need > check_stripes) begin
      check_error[ERR_OVER_ALLOCATION] = 1'b1;
    end else if (!check_new_data && !check_stored) begin
      check_error[ERR_NO_STORED_DATA] = 1'b1;
    end else if (!check_new_data && check_stored_length != check_length) begin
      check_error[ERR_LENGTH_MISMATCH] = 1'b1;
    end
  end

  // round and pick the codebook
  assign old_magnitude = check_new_data ? 6'd0 : check_stored_magnitude;
  assign magnitude_sum = {1'b0, old_magnitude} + check_rounded;
  assign new_magnitude = magnitude_sum > 7'd63 ? 6'd63 : magnitude_sum[5:0];

  always_comb begin
    new_codebook = '0;
    for (int c = 1; c < NUM_CODEBOOKS; c++) begin
      if ($signed({2'b00, old_magnitude}) >= check_margin[c]) begin
        new_codebook = 3'(c);
      end
    end
  end

  always_comb begin
    checked.id = check_id;
    checked.ok = check_error == '0;
    checked.error = check_error;
    checked.beats = !check_empty;
    checked.new_data = check_new_data;
    checked.magnitude = new_magnitude;
    checked.new_codebook = new_codebook;
    checked.old_codebook = check_codebook;
    checked.old_stored = check_stored;
    checked.base = check_base;
    checked.stripes = check_stripes;
    checked.last_word = check_last_word;
    checked.last_lane = check_last_lane;
    checked.length = check_length;
  end

  // fire or refuse the head
  assign select_head = select_entry[0];
  assign block_room = !queue_valid[BLOCK_DEPTH-1];
  assign fire = select_valid[0] && select_head.ok && !cb_hold[select_head.new_codebook] && block_room;
  assign refuse = select_valid[0] && !select_head.ok && (block_room || !select_head.beats);
  assign depart = fire || refuse;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= '0;
    end else if (depart) begin
      select_valid <= {check_valid && select_valid[1], select_valid[1] || check_valid};
    end else if (check_valid) begin
      select_valid <= {select_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (depart) begin
      if (select_valid[1]) begin
        select_entry[0] <= select_entry[1];
        select_entry[1] <= checked;
      end else begin
        select_entry[0] <= checked;
      end
    end else if (check_valid) begin
      if (select_valid[0]) begin
        select_entry[1] <= checked;
      end else begin
        select_entry[0] <= checked;
      end
    end
  end

  // count references at the select
  assign ref_inc_valid = fire && !(select_head.old_stored && select_head.old_codebook == select_head.new_codebook);
  assign ref_inc_cb = select_head.new_codebook;
  assign ref_dec_valid = (fire && select_head.old_stored && select_head.old_codebook != select_head.new_codebook)
                         || ring_decrement;
  assign ref_dec_cb = fire ? select_head.old_codebook : found_row[2:0];

  // queue the codeblock for issue
  assign queue_push = fire || (refuse && select_head.beats);

  always_comb begin
    fired.drop = !select_head.ok;
    fired.id = select_head.id;
    fired.base = select_head.base;
    fired.last_word = select_head.last_word;
    fired.last_lane = select_head.last_lane;
    fired.new_data = select_head.new_data;
    fired.old_codebook = select_head.old_codebook;
    fired.new_codebook = select_head.new_codebook;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (block_pop) begin
      queue_valid <= {queue_push && queue_valid[1], queue_valid[1] || queue_push};
    end else if (queue_push) begin
      queue_valid <= {queue_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (block_pop) begin
      if (queue_valid[1]) begin
        queue_entry[0] <= queue_entry[1];
        queue_entry[1] <= fired;
      end else begin
        queue_entry[0] <= fired;
      end
    end else if (queue_push) begin
      if (queue_valid[0]) begin
        queue_entry[1] <= fired;
      end else begin
        queue_entry[0] <= fired;
      end
    end
  end

  assign block_valid = queue_valid[0];
  assign block_drop = queue_entry[0].drop;
  assign block_id = queue_entry[0].id;
  assign block_base = queue_entry[0].base;
  assign block_last_word = queue_entry[0].last_word;
  assign block_last_lane = queue_entry[0].last_lane;
  assign block_new_data = queue_entry[0].new_data;
  assign block_old_codebook = queue_entry[0].old_codebook;
  assign block_new_codebook = queue_entry[0].new_codebook;

  // mark queued codebooks in use
  always_comb begin
    codebook_use = '0;
    for (int k = 0; k < BLOCK_DEPTH; k++) begin
      if (queue_valid[k] && !queue_entry[k].drop) begin
        codebook_use[queue_entry[k].new_codebook] = 1'b1;
        if (!queue_entry[k].new_data) begin
          codebook_use[queue_entry[k].old_codebook] = 1'b1;
        end
      end
    end
  end

  // decode the ring command
  assign ring_id = tbl_req_index[5:0];
  assign ring_length = tbl_req_index[6];
  assign ring_allocate = tbl_req_wdata[23];
  assign ring_end = 12'(tbl_req_wdata[10:0]) + 12'(tbl_req_wdata[18:11]);
  assign ring_refused = ring_allocate && ring_end >= 12'(ROWS);

  always_comb begin
    ring_in_window = (lookup_valid && lookup_id == ring_id) || (check_valid && check_id == ring_id);
    for (int k = 0; k < SELECT_DEPTH; k++) begin
      if (select_valid[k] && select_entry[k].id == ring_id) begin
        ring_in_window = 1'b1;
      end
    end
  end

  // Ring commands take the table in cycles that no header uses. A write also
  // waits until no header of its ID is between table read and table write.
  assign ring_free_cycle = !fire && !header_accept && !lookup_valid;
  assign ring_length_access = tbl_req_valid && ring_phase == RING_IDLE && ring_length && !lookup_valid;
  assign ring_table_read = tbl_req_valid && ring_phase == RING_IDLE && !ring_length && !tbl_req_write
                           && ring_free_cycle;
  assign ring_refuse = tbl_req_valid && ring_phase == RING_IDLE && !ring_length && tbl_req_write && ring_refused;
  assign ring_table_write = tbl_req_valid && ring_phase == RING_IDLE && !ring_length && tbl_req_write
                            && !ring_refused && ring_free_cycle && !ring_in_window;
  assign ring_execute = ring_length_access || ring_table_read || ring_refuse || ring_table_write;
  assign ring_decrement = ring_table_write && found_stored;

  // The gap after the done pulse gives the requester a cycle to drop
  // tbl_req_valid, so a command is never carried out twice.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_phase <= RING_IDLE;
      ring_wait <= '0;
      hold <= 1'b0;
      tbl_req_done <= 1'b0;
    end else begin
      tbl_req_done <= 1'b0;
      case (ring_phase)
        RING_IDLE: begin
          if (ring_table_read) begin
            ring_phase <= RING_READ;
          end else if (ring_execute) begin
            ring_phase <= RING_GAP;
            tbl_req_done <= 1'b1;
          end
        end
        RING_READ: begin
          ring_phase <= RING_GAP;
          tbl_req_done <= 1'b1;
        end
        default: begin
          ring_phase <= RING_IDLE;
        end
      endcase
      if (ring_phase == RING_IDLE && tbl_req_valid && !ring_execute) begin
        ring_wait <= ring_wait + 7'd1;
        hold <= hold || ring_wait == LAST_WAIT;
      end else begin
        ring_wait <= '0;
        hold <= 1'b0;
      end
    end
  end

  // return the read data
  always_ff @(posedge clk) begin
    if (ring_length_access) begin
      tbl_req_rdata <= {16'd0, found_stored ? found_row[24:9] : 16'd0};
    end else if (ring_table_read) begin
      tbl_req_rdata <= {2'b00, found_stored, found_allocated, 28'd0};
    end else if (ring_phase == RING_READ) begin
      tbl_req_rdata[TABLE_BITS-1:0] <= table_rdata;
    end
  end

  // drive the table port
  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = header_id;
    table_wdata = {select_head.magnitude, select_head.new_codebook, select_head.stripes, select_head.base};
    if (fire) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = select_head.id;
    end else if (header_accept) begin
      table_ce = 1'b1;
    end else if (ring_table_read) begin
      table_ce = 1'b1;
      table_addr = ring_id;
    end else if (ring_table_write && ring_allocate) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = ring_id;
      table_wdata = {6'd0, 3'd0, tbl_req_wdata[18:0]};
    end
  end

  // update the per-ID flags
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      stored <= '0;
    end else begin
      if (fire) begin
        stored[select_head.id] <= 1'b1;
      end
      if (ring_table_write) begin
        allocated[ring_id] <= ring_allocate;
        stored[ring_id] <= 1'b0;
      end
    end
  end

  // write the per-ID rows
  assign row_data = fire ? {select_head.length, select_head.magnitude, select_head.new_codebook} : '0;

  for (genvar i = 0; i < IDS; i++) begin : g_id
    logic row_clk;

    assign row_enable[i] = (fire && select_head.id == ID_BITS'(i))
                           || (ring_table_write && ring_allocate && ring_id == ID_BITS'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable[i]),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [ROW_ENTRY_BITS-1:0] row;

    always_ff @(posedge row_clk) begin
      row <= row_data;
    end

    assign id_row[i] = row;
  end

  // report refused headers and allocations
  always_ff @(posedge clk) begin
    if (rst) begin
      error_set <= '0;
    end else begin
      error_set[5:0] <= refuse ? select_head.error : 6'd0;
      error_set[ERR_ALLOC_REFUSED] <= ring_refuse;
    end
  end

  // unused header and command bits
  logic unused_bits;

  assign unused_bits = ^{tbl_req_wdata[22:19], thresholds[5:0], header_magnitude[0]};

  // check the queues
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(check_valid && !depart && select_valid[1]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(queue_push && !block_pop && queue_valid[1]));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(block_pop && !queue_valid[0]));

  // check table port sharing
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fire && ring_execute && !ring_length_access));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(header_accept && ring_execute && !ring_length_access));

endmodule
