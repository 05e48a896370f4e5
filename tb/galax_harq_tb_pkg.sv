// Galax-HARQ bench package

`timescale 1ns/1ps

package galax_harq_tb_pkg;

  localparam int CODEBOOKS = galax_harq_pkg::NUM_CODEBOOKS;

  // ERROR register bits
  localparam int LENGTH_ZERO = 0;
  localparam int RESERVED = 1;
  localparam int UNALLOCATED = 2;
  localparam int OVER_ALLOCATION = 3;
  localparam int NO_STORED_DATA = 4;
  localparam int LENGTH_MISMATCH = 5;
  localparam int ALLOC_REFUSED = 6;
  localparam int CB_REFUSED = 7;
  localparam int ECC_CORRECTED = 8;
  localparam int ECC_UNCORRECTABLE = 9;

  // ring registers
  localparam logic [15:0] STATUS_ADDRESS = 16'h0000;
  localparam logic [15:0] ERROR_ADDRESS = 16'h0001;
  localparam logic [15:0] TABLE_ADDRESS = 16'h0100;
  localparam logic [15:0] LENGTH_ADDRESS = 16'h0140;
  localparam logic [15:0] STAGE_ADDRESS = 16'h0200;
  localparam logic [15:0] COMMIT_ADDRESS = 16'h0280;
  localparam logic [15:0] CODEBOOK_ADDRESS = 16'h0300;
  localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0380;
  localparam logic [15:0] REFCOUNT_ADDRESS = 16'h0390;
  localparam logic [15:0] SENSOR_ADDRESS = 16'h0400;

  // ring commands
  localparam logic [7:0] WRITE = 8'h01;
  localparam logic [7:0] READ = 8'h02;
  localparam logic [7:0] COLLECT = 8'h03;

  typedef struct packed {
    logic [7:0]  idle;
    logic        sop;
    logic [63:0] header;
    logic [95:0] llr;
  } ingress_beat_t;

  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [5:0]  id;
    logic [95:0] llr;
  } egress_beat_t;

  typedef ingress_beat_t beat_list_t [$];
  typedef egress_beat_t egress_list_t [$];

  // run bookkeeping
  int unsigned failures = 0;
  int unsigned checks = 0;
  int unsigned core_cycle = 0;
  string test_name = "";

  // bank read faults
  bit          flip_enable = 0;
  bit          flip_stale_only = 0;
  logic [10:0] flip_row = '0;
  logic [38:0] flip_mask = '0;
  int unsigned flips_done = 0;
  int unsigned stale_flips = 0;
  bit          core_resetting = 1'b1;
  int unsigned bank_models = 0;

  // sensor behaviour
  logic [11:0] sensor_result [4];
  bit          sensor_alarm = 0;
  int          sensor_latency = 8;
  int unsigned sensor_starts = 0;

  // Hsiao columns
  logic [6:0] hsiao_columns [32];

  int unsigned random_state = 32'h2545_f491;

  function automatic void fail(string message);
    failures++;
    if (failures <= 80)
      $display("BENCH FAIL %s cycle %0d (%0.1f ns): %s", test_name, core_cycle, $realtime, message);
    else if (failures == 81)
      $display("BENCH FAIL %s: further failures are not printed", test_name);
  endfunction

  function automatic void expect_value(string what, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected)
      fail($sformatf("%s expected %0h seen %0h", what, expected, seen));
  endfunction

  function automatic void note(string message);
    $display("%10.1f ns  %s: %s", $realtime, test_name, message);
  endfunction

  // Seed with a fixed mix so that seeds 1, 2, 3 give unrelated sequences.
  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h2545_f491;
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Hsiao (39,32) code
  function automatic void reference_init();
    int count = 0;
    for (int s = 0; s < 4; s++)
      sensor_result[s] = '0;
    for (int value = 0; value < 128 && count < 32; value++) begin
      logic [6:0] column = value[6:0];
      if ($countones(column) == 3) begin
        hsiao_columns[count] = column;
        count++;
      end
    end
  endfunction

  function automatic logic [6:0] hsiao_check(logic [31:0] data);
    logic [6:0] check = '0;
    for (int j = 0; j < 32; j++)
      if (data[j])
        check ^= hsiao_columns[j];
    return check;
  endfunction

  function automatic logic [38:0] hsiao_encode(logic [31:0] data);
    return {hsiao_check(data), data};
  endfunction

  // Return 0 for a clean word, 1 for a corrected one, 2 for an uncorrectable one.
  function automatic int hsiao_decode(input logic [38:0] word, output logic [31:0] data);
    logic [6:0] syndrome = word[38:32] ^ hsiao_check(word[31:0]);
    data = word[31:0];
    if (syndrome == 0)
      return 0;
    for (int j = 0; j < 32; j++)
      if (syndrome == hsiao_columns[j]) begin
        data[j] = ~data[j];
        return 1;
      end
    if ($countones(syndrome) == 1)
      return 1;
    return 2;
  endfunction

  // LLR arithmetic
  function automatic int llr_value(logic [5:0] llr);
    return $signed(llr);
  endfunction

  function automatic logic [5:0] saturate_sum(int first, int second);
    int sum = first + second;
    if (sum > 31)
      sum = 31;
    if (sum < -31)
      sum = -31;
    return sum[5:0];
  endfunction

  function automatic int distance(int first, int second);
    return (first > second) ? first - second : second - first;
  endfunction

  // Codebooks are packed with point i in bits 12i+11:12i.
  function automatic logic [3:0] nearest_point(logic [191:0] codebook, int even, int odd);
    int best = 0;
    int best_distance = 1 << 20;
    for (int i = 0; i < 16; i++) begin
      int point_even = llr_value(codebook[12*i +: 6]);
      int point_odd = llr_value(codebook[12*i+6 +: 6]);
      int total = distance(even, point_even) + distance(odd, point_odd);
      if (total < best_distance) begin
        best = i;
        best_distance = total;
      end
    end
    return best[3:0];
  endfunction

  function automatic logic [31:0] compress_word(logic [191:0] codebook, logic [95:0] llr);
    logic [31:0] data;
    for (int p = 0; p < 8; p++)
      data[4*p +: 4] = nearest_point(codebook, llr_value(llr[12*p +: 6]), llr_value(llr[12*p+6 +: 6]));
    return data;
  endfunction

  function automatic logic [95:0] decompress_word(logic [191:0] codebook, logic [31:0] data);
    logic [95:0] llr;
    for (int p = 0; p < 8; p++)
      llr[12*p +: 12] = codebook[12*data[4*p +: 4] +: 12];
    return llr;
  endfunction

  // Pick the codebook of a header and return the rounded magnitude in halves.
  function automatic int codebook_select(input int stored_halves, input int incoming_eighths,
                                         input bit new_data, input logic [47:0] thresholds,
                                         output int rounded);
    int sum = new_data ? incoming_eighths : 4 * stored_halves + incoming_eighths;
    int chosen = 0;
    rounded = (sum + 2) >> 2;
    if (rounded > 63)
      rounded = 63;
    for (int c = 1; c < CODEBOOKS; c++)
      if (rounded >= int'(thresholds[6*c +: 6]))
        chosen = c;
    return chosen;
  endfunction

  function automatic logic [63:0] make_header(int id, int rv, bit new_data, int length, int magnitude);
    return {31'b0, magnitude[7:0], length[15:0], new_data, rv[1:0], id[5:0]};
  endfunction

  function automatic int words_of(int length);
    return (length + 15) / 16;
  endfunction

endpackage
