// Refused allocation testbench

`timescale 1ns/1ps

module refusal_tb;

  // ring registers and commands
  localparam logic [15:0] STATUS_ADDRESS = 16'h0000;
  localparam logic [15:0] ERROR_ADDRESS = 16'h0001;
  localparam logic [15:0] TABLE_ADDRESS = 16'h0100;
  localparam logic [15:0] LENGTH_ADDRESS = 16'h0140;
  localparam logic [15:0] STAGE_ADDRESS = 16'h0200;
  localparam logic [15:0] COMMIT_ADDRESS = 16'h0280;
  localparam logic [15:0] CODEBOOK_ADDRESS = 16'h0300;
  localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0380;
  localparam logic [15:0] REFCOUNT_ADDRESS = 16'h0390;
  localparam logic [7:0]  WRITE = 8'h01;
  localparam logic [7:0]  READ = 8'h02;
  localparam logic [7:0]  COLLECT = 8'h03;
  localparam logic [9:0]  ALLOC_REFUSED = 10'h040;

  // Refused allocations: base 2047 with 249 or 2 stripes, base 2046 with 4, base 1793 with 256
  localparam logic [23:0] REFUSED [4] = '{24'h87C7FF, 24'h800FFF, 24'h801FFE, 24'h87FF01};
  localparam string REFUSED_TEXT [4] = '{"base 2047, 249 stripes", "base 2047, 2 stripes", "base 2046, 4 stripes",
                                         "base 1793, 256 stripes"};

  // Entries: 0 to 7 one stripe at base id, 8 two stripes at base 8, 9 freed at base 2040, 40 never allocated
  localparam int OTHER_STORED = 2;
  localparam int OTHER_EMPTY = 7;
  localparam int FREED = 9;
  localparam int NEVER_ALLOCATED = 40;

  // Codebook 0: the even lane from the first list, the odd lane from the second
  localparam int POINT_EVEN [4] = '{-26, -10, 5, 22};
  localparam int POINT_ODD [4] = '{-23, -7, 9, 27};

  localparam realtime RING_PERIOD = 4.0;
  localparam realtime SENSOR_PERIOD = 10.0;
  localparam int CREDITS = 8;
  localparam int CREDIT_EDGES = 7;
  localparam int RING_POLLS = 40;
  localparam int EGRESS_WAIT_CYCLES = 2000;
  localparam realtime TIME_LIMIT_NS = 2.0e6;

  typedef logic [7:0] frame_t [$];

  typedef struct {
    logic        sop;
    logic        eop;
    logic [5:0]  id;
    logic [95:0] llr;
    int          block;
    int          word;
  } egress_word_t;

  typedef struct {
    logic        sop;
    logic [63:0] header;
    logic [95:0] llr;
  } ingress_beat_t;

  typedef ingress_beat_t beat_list_t [$];

  logic        clk = 1'b0;
  logic        clk_ring = 1'b0;
  logic        clk_sns = 1'b0;
  logic        rst_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        rst_sns_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [95:0] in_llr = '0;
  logic        in_sop = 1'b0;
  logic [63:0] in_hdr = '0;
  logic        out_credit = 1'b0;
  logic [7:0]  ring_in = '0;
  logic        ring_in_valid = 1'b0;

  wire         in_ready;
  wire         out_valid;
  wire [95:0]  out_llr;
  wire         out_sop;
  wire         out_eop;
  wire [5:0]   out_id;
  wire         out_active;
  wire [7:0]   ring_out;
  wire         ring_out_valid;
  wire         sns_alarm;
  wire [17:0]  scan_out;

  galax_harq dut (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .clk_sns        (clk_sns),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .rst_sns_n      (rst_sns_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_llr         (in_llr),
    .in_sop         (in_sop),
    .in_hdr         (in_hdr),
    .out_valid      (out_valid),
    .out_llr        (out_llr),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_id         (out_id),
    .out_active     (out_active),
    .out_credit     (out_credit),
    .ring_in        (ring_in),
    .ring_in_valid  (ring_in_valid),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .sns_alarm      (sns_alarm),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (18'd0),
    .scan_out       (scan_out)
  );

  // Run bookkeeping
  int offset = -1;
  int offsets = 40;
  int misses = 0;
  int offset_misses = 0;
  int failed_offsets = 0;
  string failed_list = "";

  function automatic string where_text();
    return (offset < 0) ? "setup" : $sformatf("offset %0d", offset);
  endfunction

  function automatic void miss(string message);
    misses++;
    offset_misses++;
    $error("refusal check: %s: %s", where_text(), message);
  endfunction

  function automatic void expect_word(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected)
      miss($sformatf("%s read 0x%08h, expected 0x%08h", what, seen, expected));
  endfunction

  // Clocks at the sign-off periods; clk keeps its period to the picosecond over many cycles
  real clk_period = 0.8889;

  initial begin
    realtime next_edge;
    next_edge = 0.0;
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      next_edge += clk_period / 2.0;
      #(next_edge - $realtime) clk = ~clk;
    end
  end

  initial begin
    #1.7;
    forever #(RING_PERIOD / 2.0) clk_ring = ~clk_ring;
  end

  initial begin
    #3.3;
    forever #(SENSOR_PERIOD / 2.0) clk_sns = ~clk_sns;
  end

  // Codebook 0 and the compression rule
  function automatic int point_even(int index);
    return POINT_EVEN[index % 4];
  endfunction

  function automatic int point_odd(int index);
    return POINT_ODD[index / 4];
  endfunction

  function automatic logic [11:0] point_bits(int index);
    logic [5:0] even = point_even(index);
    logic [5:0] odd = point_odd(index);
    return {odd, even};
  endfunction

  function automatic int distance(int first, int second);
    return (first > second) ? first - second : second - first;
  endfunction

  function automatic logic [31:0] compress_word(logic [95:0] llr);
    logic [31:0] indices;
    for (int pair = 0; pair < 8; pair++) begin
      int even = $signed(llr[12*pair +: 6]);
      int odd = $signed(llr[12*pair+6 +: 6]);
      int best = 0;
      int best_distance = 1 << 20;
      for (int index = 0; index < 16; index++) begin
        int total = distance(even, point_even(index)) + distance(odd, point_odd(index));
        if (total < best_distance) begin
          best = index;
          best_distance = total;
        end
      end
      indices[4*pair +: 4] = best[3:0];
    end
    return indices;
  endfunction

  function automatic int saturate(int sum);
    return (sum > 31) ? 31 : (sum < -31) ? -31 : sum;
  endfunction

  // Table model; entry NEVER_ALLOCATED keeps the word read from the block
  int          entry_base [64];
  int          entry_stripes [64];
  bit          entry_allocated [64];
  bit          entry_stored [64];
  int          entry_halves [64];
  int          entry_length [64];
  bit          entry_known [64];
  logic [31:0] stored_word [64][$];

  function automatic logic [31:0] table_read_value(int id);
    logic [31:0] value = '0;
    value[10:0] = entry_base[id];
    value[18:11] = entry_stripes[id] - 1;
    value[21:19] = 3'd0;
    value[27:22] = entry_halves[id];
    value[28] = entry_allocated[id];
    value[29] = entry_stored[id];
    return value;
  endfunction

  function automatic void model_allocate(int id, logic [23:0] data);
    if (data[23]) begin
      if (int'(data[10:0]) + int'(data[18:11]) + 1 > 2048)
        return;
      entry_base[id] = data[10:0];
      entry_stripes[id] = int'(data[18:11]) + 1;
      entry_allocated[id] = 1'b1;
      entry_stored[id] = 1'b0;
      entry_halves[id] = 0;
      entry_length[id] = 0;
    end else begin
      entry_allocated[id] = 1'b0;
      entry_stored[id] = 1'b0;
      entry_length[id] = 0;
    end
    entry_known[id] = 1'b1;
  endfunction

  function automatic int stored_entries();
    int count = 0;
    for (int id = 0; id < 64; id++)
      if (entry_allocated[id] && entry_stored[id])
        count++;
    return count;
  endfunction

  // Egress: the decoder returns each credit so that the block's input register takes it at edge t + 7, where t is the
  // edge that launched the beat, the latest that keeps full rate. A beat seen at an edge was launched one edge before.
  int unsigned  core_edge = 0;
  bit           core_up = 1'b0;
  bit           credit_due [64];
  int           startup_credits = 0;
  int           credits_held = 0;
  egress_word_t expected_egress [$];
  int           egress_words = 0;

  function automatic string egress_text(logic sop, logic eop, logic [5:0] id, logic [95:0] llr);
    return $sformatf("sop %0b eop %0b id %0d llr %024h", sop, eop, id, llr);
  endfunction

  function automatic void take_egress();
    egress_words++;
    if (credits_held <= 0)
      miss($sformatf("egress word sent without a credit (%s)", egress_text(out_sop, out_eop, out_id, out_llr)));
    else
      credits_held--;
    credit_due[(core_edge - 1 + CREDIT_EDGES) % 64] = 1'b1;

    if (expected_egress.size() == 0) begin
      miss($sformatf("extra egress word %s", egress_text(out_sop, out_eop, out_id, out_llr)));
    end else begin
      egress_word_t expected = expected_egress.pop_front();
      if ({out_sop, out_eop, out_id, out_llr} !== {expected.sop, expected.eop, expected.id, expected.llr})
        miss($sformatf("codeblock %0d word %0d: egress %s, expected %s", expected.block, expected.word,
                       egress_text(out_sop, out_eop, out_id, out_llr),
                       egress_text(expected.sop, expected.eop, expected.id, expected.llr)));
    end
  endfunction

  always @(posedge clk) begin
    core_edge++;
    if (core_up) begin
      if (out_valid === 1'b1)
        take_egress();
      else if (out_valid !== 1'b0)
        miss("out_valid unknown");
      if (out_credit === 1'b1 && credits_held < CREDITS)
        credits_held++;
      if (out_active !== 1'b1)
        miss("out_active fell");
    end else if (out_active === 1'b1 && rst_n === 1'b1) begin
      core_up = 1'b1;
      startup_credits = CREDITS;
    end
  end

  // Drive credits between edges
  always @(negedge clk) begin
    bit give;
    give = credit_due[(core_edge + 1) % 64];
    credit_due[(core_edge + 1) % 64] = 1'b0;
    if (!give && startup_credits > 0) begin
      give = 1'b1;
      startup_credits--;
    end
    out_credit <= give;
  end

  // Ingress: hold in_valid high through a stream and count the edges that refuse a beat
  int stall_edges = 0;

  task automatic drive_stream(beat_list_t beats);
    int index = 0;
    @(negedge clk);
    while (index < beats.size()) begin
      in_valid <= 1'b1;
      in_sop <= beats[index].sop;
      in_hdr <= beats[index].header;
      in_llr <= beats[index].llr;
      @(posedge clk);
      if (in_ready === 1'b1)
        index++;
      else
        stall_edges++;
      @(negedge clk);
    end
    in_valid <= 1'b0;
    in_sop <= 1'b0;
    in_hdr <= '0;
    in_llr <= '0;
  endtask

  task automatic wait_egress_drained();
    int cycles = 0;
    while (expected_egress.size() > 0 && cycles < EGRESS_WAIT_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    if (expected_egress.size() > 0) begin
      miss($sformatf("%0d egress words missing %0d cycles after the stream, next codeblock %0d word %0d",
                     expected_egress.size(), cycles, expected_egress[0].block, expected_egress[0].word));
      expected_egress.delete();
    end

    // Let a late extra word show
    repeat (32) @(posedge clk);
  endtask

  // Ring: frames leave ring_out one cycle after they enter
  frame_t      ring_current;
  frame_t      ring_last;
  int unsigned ring_frames = 0;
  int          read_sequence = 0;

  always @(posedge clk_ring) begin
    if (ring_out_valid === 1'b1) begin
      ring_current.push_back(ring_out);
    end else if (ring_current.size() > 0) begin
      ring_last = ring_current;
      ring_current = {};
      ring_frames++;
    end
  end

  function automatic string frame_text(frame_t frame);
    string text = "";
    foreach (frame[i])
      text = {text, $sformatf("%s%02h", (i > 0) ? " " : "", frame[i])};
    return text;
  endfunction

  // A COLLECT comes back with bytes 4 to 9 replaced, every other frame as sent
  function automatic bit passed_on(frame_t sent, frame_t seen);
    if (seen.size() != sent.size() || seen[0] !== 8'hFF)
      return 1'b0;
    for (int index = 1; index < sent.size(); index++)
      if (seen[index] !== sent[index] && !(sent[1] == COLLECT && index >= 4))
        return 1'b0;
    return 1'b1;
  endfunction

  // Send one frame and take it back from ring_out, taken at hop 0 and so passed on with count 0xFF
  task automatic ring_frame(frame_t sent, output frame_t seen);
    int unsigned frames_before = ring_frames;
    int waited = 0;
    foreach (sent[i]) begin
      @(negedge clk_ring);
      ring_in <= sent[i];
      ring_in_valid <= 1'b1;
    end
    @(negedge clk_ring);
    ring_in <= '0;
    ring_in_valid <= 1'b0;

    while (ring_frames == frames_before && waited < 64) begin
      @(posedge clk_ring);
      waited++;
    end
    seen = ring_last;
    if (ring_frames == frames_before) begin
      miss($sformatf("frame %s not passed on", frame_text(sent)));
      seen = {};
    end else if (!passed_on(sent, seen)) begin
      miss($sformatf("frame %s passed on as %s", frame_text(sent), frame_text(seen)));
    end
  endtask

  task automatic collect(output logic [7:0] status0, output logic [7:0] status1, output logic [31:0] result);
    frame_t seen;
    ring_frame('{8'h00, COLLECT, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, seen);
    if (seen.size() == 10) begin
      status0 = seen[4];
      status1 = seen[5];
      result = {seen[6], seen[7], seen[8], seen[9]};
    end else begin
      status0 = 'x;
      status1 = 'x;
      result = 'x;
    end
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    frame_t      seen;
    logic [7:0]  status0;
    logic [7:0]  status1;
    logic [31:0] result;
    ring_frame('{8'h00, READ, address[15:8], address[7:0]}, seen);
    read_sequence = (read_sequence + 1) % 8;
    for (int poll = 0; poll < RING_POLLS; poll++) begin
      repeat (4) @(posedge clk_ring);
      collect(status0, status1, result);
      if (status1[0] === 1'b1 && status1[3:1] === read_sequence[2:0]) begin
        value = result;
        return;
      end
    end
    miss($sformatf("no result of the read of 0x%04h after %0d COLLECT frames", address, RING_POLLS));
    value = 'x;
  endtask

  // Wait until the queue is empty and no codebook commit is pending
  task automatic wait_queue_empty();
    logic [7:0]  status0;
    logic [7:0]  status1;
    logic [31:0] result;
    for (int poll = 0; poll < RING_POLLS; poll++) begin
      collect(status0, status1, result);
      if (status0[2:0] === 3'd0 && status0[7] === 1'b0)
        return;
      repeat (4) @(posedge clk_ring);
    end
    miss($sformatf("queue not empty after %0d COLLECT frames", RING_POLLS));
  endtask

  function automatic frame_t write_frame(logic [15:0] address, logic [31:0] value, int bytes);
    frame_t frame = '{8'h00, WRITE, address[15:8], address[7:0]};
    for (int index = bytes - 1; index >= 0; index--)
      frame.push_back(value[8*index +: 8]);
    return frame;
  endfunction

  task automatic write_register(logic [15:0] address, logic [31:0] value, int bytes, bit core);
    frame_t seen;
    ring_frame(write_frame(address, value, bytes), seen);
    if (core)
      wait_queue_empty();
  endtask

  task automatic write_table(int id, logic [23:0] data);
    write_register(TABLE_ADDRESS + id, data, 3, 1'b1);
    model_allocate(id, data);
  endtask

  task automatic check_register(string what, logic [15:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    expect_word(what, value, expected);
  endtask

  // Stream of codeblocks of one ID, with its expected egress and table entry
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic beat_list_t make_stream(int id, int length, int blocks, bit combining);
    beat_list_t beats;
    int words = (length + 15) / 16;
    for (int block = 0; block < blocks; block++) begin
      bit new_data = !combining || !entry_stored[id];
      int magnitude = random_next() % 8;
      int sum;
      int halves;
      logic [63:0] header;

      // Select the codebook; thresholds of 63 keep every entry on codebook 0 while halves stay below 63
      if (!new_data && entry_halves[id] >= 48)
        magnitude = 0;
      sum = new_data ? magnitude : 4 * entry_halves[id] + magnitude;
      halves = (sum + 2) >> 2;
      header = {31'd0, magnitude[7:0], length[15:0], new_data, block[1:0], id[5:0]};

      for (int word = 0; word < words; word++) begin
        ingress_beat_t beat;
        egress_word_t  out;
        logic [95:0]   sums;
        logic [95:0]   llr;
        logic [31:0]   old = new_data ? 32'd0 : stored_word[id][word];

        for (int lane = 0; lane < 16; lane++) begin
          int value;
          llr[6*lane +: 6] = random_next();
          value = $signed(llr[6*lane +: 6]);
          if (16 * word + lane >= length)
            value = 0;
          else if (!new_data)
            value += (lane % 2 == 0) ? point_even(old[4*(lane/2) +: 4]) : point_odd(old[4*(lane/2) +: 4]);
          value = saturate(value);
          sums[6*lane +: 6] = value;
        end
        if (stored_word[id].size() <= word)
          stored_word[id].push_back('0);
        stored_word[id][word] = compress_word(sums);

        beat.sop = (word == 0);
        beat.header = (word == 0) ? header : 64'd0;
        beat.llr = llr;
        beats.push_back(beat);
        out.sop = (word == 0);
        out.eop = (word == words - 1);
        out.id = id;
        out.llr = sums;
        out.block = block;
        out.word = word;
        expected_egress.push_back(out);
      end

      entry_halves[id] = halves;
      entry_stored[id] = 1'b1;
      entry_length[id] = length;
    end
    return beats;
  endfunction

  // Start up: every reset held 150 ns with its clock running; assertions wait until every domain is in reset
  initial begin
    $assertoff;
    void'($value$plusargs("offsets=%d", offsets));
    galax_harq_tb_pkg::test_name = "refusal";
    #60.0;
    $asserton;
    #90.0;
    rst_sns_n = 1'b1;
    #1.3;
    rst_ring_n = 1'b1;
    #0.8;
    rst_n = 1'b1;
  end

  initial begin
    #TIME_LIMIT_NS;
    $error("refusal check: %s: time limit of %0.0f ns reached", where_text(), TIME_LIMIT_NS);
    $display("refusal check: FAIL, time limit reached at %s", where_text());
    $finish;
  end

  // Setup and the offset sweep
  initial begin
    logic [7:0]  status0;
    logic [7:0]  status1;
    logic [31:0] result;
    logic [31:0] value;
    beat_list_t  beats;

    for (int id = 0; id < 64; id++)
      entry_known[id] = (id != NEVER_ALLOCATED);

    // Wait for the core and the ring node
    wait (rst_n === 1'b1 && rst_ring_n === 1'b1);
    fork
      begin
        wait (core_up);
        wait (startup_credits == 0);
      end
      begin
        #2000.0;
        miss("out_active not high 2 us after the resets");
      end
    join_any
    disable fork;
    galax_harq_tb_pkg::core_resetting = 1'b0;
    repeat (8) @(posedge clk_ring);
    $display("refusal check: setup, core up at %0.1f ns", $realtime);

    // Clear the sticky bits and load codebook 0, thresholds and table entries
    collect(status0, status1, result);
    read_sequence = status1[3:1];
    write_register(STATUS_ADDRESS, 32'h68, 1, 1'b0);
    write_register(ERROR_ADDRESS, 32'h3FF, 2, 1'b1);
    for (int index = 0; index < 16; index++)
      write_register(STAGE_ADDRESS + index, point_bits(index), 2, 1'b0);
    write_register(COMMIT_ADDRESS, 32'd0, 1, 1'b1);
    for (int codebook = 1; codebook < 8; codebook++)
      write_register(THRESHOLD_ADDRESS + codebook, 32'd63, 1, 1'b1);
    for (int id = 0; id < 8; id++)
      write_table(id, 24'h800000 + id);
    write_table(8, 24'h800808);
    write_table(FREED, 24'h8007F8);
    write_table(FREED, 24'h000000);

    // Read the setup back
    check_register("ERROR", ERROR_ADDRESS, 32'd0);
    for (int index = 0; index < 16; index++)
      check_register($sformatf("CODEBOOK[0][%0d]", index), CODEBOOK_ADDRESS + index, point_bits(index));
    for (int codebook = 1; codebook < 8; codebook++)
      check_register($sformatf("THRESHOLD[%0d]", codebook), THRESHOLD_ADDRESS + codebook, 32'd63);
    for (int id = 0; id <= FREED; id++)
      check_register($sformatf("TABLE[%0d]", id), TABLE_ADDRESS + id, table_read_value(id));

    // Store one codeblock in the other entry
    beats = make_stream(OTHER_STORED, 256, 1, 1'b0);
    drive_stream(beats);
    wait_egress_drained();
    check_register($sformatf("TABLE[%0d]", OTHER_STORED), TABLE_ADDRESS + OTHER_STORED,
                   table_read_value(OTHER_STORED));
    check_register($sformatf("LENGTH[%0d]", OTHER_STORED), LENGTH_ADDRESS + OTHER_STORED, 32'd256);
    check_register("REFCOUNT[0]", REFCOUNT_ADDRESS, stored_entries());
    check_register("ERROR", ERROR_ADDRESS, 32'd0);
    if (misses > 0)
      $display("refusal check: setup failed with %0d misses", misses);

    for (offset = 0; offset < offsets; offset++) begin
      automatic int stream_id = (offset % 5 == 4) ? 8 : 5;
      automatic int length = (stream_id == 8) ? 300 : 256;
      automatic int words = (length + 15) / 16;
      automatic bit combining = (offset / 4) % 2;
      automatic int form = offset % 4;
      int          refused_id;
      string       refused_kind;
      int          blocks;
      logic [31:0] table_before;
      frame_t      seen;

      case (offset % 3)
        0: begin
          refused_id = stream_id;
          refused_kind = "the streaming entry";
        end
        1: begin
          refused_id = ((offset / 3) % 2) ? OTHER_EMPTY : OTHER_STORED;
          refused_kind = entry_stored[refused_id] ? "an entry with a stored codeblock" : "an allocated entry";
        end
        default: begin
          refused_id = ((offset / 3) % 2) ? NEVER_ALLOCATED : FREED;
          refused_kind = entry_known[refused_id] ? "a freed entry" : "an entry never allocated";
        end
      endcase

      // Stream for 24 clk_ring cycles past the frame's start, so that about three codeblocks follow the refusal
      blocks = int'($ceil((offset + 24) * RING_PERIOD / clk_period / words));
      if (blocks < 4)
        blocks = 4;
      random_state = 32'h9e37_79b9 * (offset + 1) + 32'h2545_f491;
      offset_misses = 0;
      stall_edges = 0;
      $write("refusal check: offset %0d: %0d %s codeblocks of ID %0d, %0d LLRs; ", offset, blocks,
             combining ? "combining" : "new_data", stream_id, length);
      $display("TABLE[%0d] = 0x%06h (%s, %s), frame %0d clk_ring cycles after the stream starts", refused_id,
               REFUSED[form], REFUSED_TEXT[form], refused_kind, offset);

      // Read the refused entry ahead of the stream
      read_register(TABLE_ADDRESS + refused_id, table_before);
      if (entry_known[refused_id])
        expect_word($sformatf("TABLE[%0d] before the stream", refused_id), table_before, table_read_value(refused_id));
      else if (table_before[29:28] !== 2'b00)
        miss($sformatf("TABLE[%0d] before the stream read 0x%08h, expected an entry never allocated", refused_id,
                       table_before));

      // Stream, and send the refused allocation the given number of clk_ring cycles later
      beats = make_stream(stream_id, length, blocks, combining);
      @(posedge clk_ring);
      fork
        drive_stream(beats);
        begin
          repeat (offset) @(posedge clk_ring);
          ring_frame(write_frame(TABLE_ADDRESS + refused_id, REFUSED[form], 3), seen);
        end
      join
      wait_egress_drained();
      wait_queue_empty();
      if (stall_edges > 0)
        miss($sformatf("in_ready low at %0d edges of the stream, expected a beat accepted at every edge", stall_edges));

      // Check that the refusal is reported and changes no entry. The word of an entry never allocated is undefined,
      // but the four-state compare with the word read before still fails any write to it.
      check_register("ERROR", ERROR_ADDRESS, ALLOC_REFUSED);
      if (entry_known[refused_id])
        check_register($sformatf("TABLE[%0d]", refused_id), TABLE_ADDRESS + refused_id, table_read_value(refused_id));
      else
        check_register($sformatf("TABLE[%0d]", refused_id), TABLE_ADDRESS + refused_id, table_before);
      check_register($sformatf("LENGTH[%0d]", refused_id), LENGTH_ADDRESS + refused_id,
                     entry_stored[refused_id] ? entry_length[refused_id] : 0);
      if (refused_id != stream_id) begin
        check_register($sformatf("TABLE[%0d]", stream_id), TABLE_ADDRESS + stream_id, table_read_value(stream_id));
        check_register($sformatf("LENGTH[%0d]", stream_id), LENGTH_ADDRESS + stream_id, length);
      end
      check_register("REFCOUNT[0]", REFCOUNT_ADDRESS, stored_entries());
      collect(status0, status1, result);
      if (status0[6:5] !== 2'b00 || status0[3] !== 1'b0)
        miss($sformatf("STATUS0 0x%02h, expected OVERFLOW, CORE_RESET and FRAME_ERROR clear", status0));

      // Clear ALLOC_REFUSED for the next offset
      write_register(ERROR_ADDRESS, ALLOC_REFUSED, 2, 1'b1);
      check_register("ERROR after the clear", ERROR_ADDRESS, 32'd0);

      if (offset_misses > 0) begin
        failed_offsets++;
        failed_list = {failed_list, (failed_list.len() > 0) ? " " : "", $sformatf("%0d", offset)};
        $display("refusal check: offset %0d FAIL, %0d misses", offset, offset_misses);
      end else begin
        $display("refusal check: offset %0d passed, %0d words in and out", offset, blocks * words);
      end
    end

    // Summary
    if (galax_harq_tb_pkg::failures > 0)
      $error("refusal check: %0d failures reported by the memory models", galax_harq_tb_pkg::failures);
    if (misses == 0 && galax_harq_tb_pkg::failures == 0)
      $display("refusal check: PASS, %0d offsets, %0d egress words", offsets, egress_words);
    else
      $display("refusal check: FAIL, %0d of %0d offsets failed (%s), %0d misses, %0d model failures", failed_offsets,
               offsets, (failed_list.len() > 0) ? failed_list : "none", misses, galax_harq_tb_pkg::failures);
    $finish;
  end

endmodule
