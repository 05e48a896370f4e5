// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 18;
  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 64;
  localparam int REPORTED_MISMATCHES = 4;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_sns = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire in_ready;
  wire out_valid;
  wire [95:0] out_llr;
  wire out_sop;
  wire out_eop;
  wire [5:0] out_id;
  wire out_active;
  wire [7:0] ring_out;
  wire ring_out_valid;
  wire sns_alarm;

  // Hold the functional inputs idle and the resets released
  galax_harq dut (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .clk_sns        (clk_sns),
    .rst_n          (1'b1),
    .rst_ring_n     (1'b1),
    .rst_sns_n      (1'b1),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_llr         (96'd0),
    .in_sop         (1'b0),
    .in_hdr         (64'd0),
    .out_valid      (out_valid),
    .out_llr        (out_llr),
    .out_sop        (out_sop),
    .out_eop        (out_eop),
    .out_id         (out_id),
    .out_active     (out_active),
    .out_credit     (1'b0),
    .ring_in        (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out       (ring_out),
    .ring_out_valid (ring_out_valid),
    .sns_alarm      (sns_alarm),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run every clock at the shift period, in phase
  always #(PERIOD_NS / 2) begin
    clk = ~clk;
    clk_ring = ~clk_ring;
    clk_sns = ~clk_sns;
  end

  int latency [CHAINS];
  bit invert [CHAINS];
  int pattern_length;
  int cycles;
  int mismatches [CHAINS];
  int checked [CHAINS];

  // Alternating bits, a walking one, a walking zero, then pseudo-random bits
  function automatic bit pattern_bit(int chain, int position);
    int alternating_end;
    int walking_end;
    int unsigned state;

    alternating_end = pattern_length / 2;
    walking_end = alternating_end + 64;
    if (position < alternating_end)
      return bit'((position + chain) % 2);
    if (position < alternating_end + 32)
      return position - alternating_end == chain;
    if (position < walking_end)
      return position - alternating_end - 32 != (chain * 7) % 32;
    state = 32'h9e37_79b9 * (chain + 1) + 32'h7f4a_7c15 * position;
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    return state[17];
  endfunction

  // Read the chain lengths that the runner derived from the stitched chains
  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain]))
        $fatal(1, "SCAN FAIL no latency given for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "SCAN FAIL no inversion given for chain %0d", chain);
      if (latency[chain] > longest)
        longest = latency[chain];
      mismatches[chain] = 0;
      checked[chain] = 0;
    end
    pattern_length = longest + MARGIN;
    cycles = pattern_length + longest + 2;
    $display("scan: %0d chains, longest %0d cycles, pattern of %0d bits, %0d shift cycles",
             CHAINS, longest, pattern_length, cycles);
  end

  // Drive after each rising edge and compare just before the next
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #2;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);

      #7;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        logic expected;
        position = cycle - latency[chain];
        if (position < 0 || position >= pattern_length)
          continue;
        expected = pattern_bit(chain, position) ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= REPORTED_MISMATCHES)
            $display("scan: chain %0d cycle %0d bit %0d expected %b seen %b",
                     chain, cycle, position, expected, scan_out[chain]);
        end
      end

      if (cycle % 200 == 199)
        $display("scan: cycle %0d of %0d", cycle + 1, cycles);
    end

    report();
  end

  // Summarize by chain
  task automatic report();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d latency %4d inverted %0d checked %4d mismatches %0d",
               chain, latency[chain], invert[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != pattern_length)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  endtask

endmodule
