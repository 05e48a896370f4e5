// Reset four-state testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime RESET_NS = 100.0;
  localparam realtime SETTLE_NS = 0.05;
  localparam int FIRST_EDGE = 4;
  localparam int CORE_CYCLES = 400;
  localparam int RING_CYCLES = 300;
  localparam int SENSOR_CYCLES = 200;
  localparam int REPORTED_UNKNOWNS = 4;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_sns = 1'b0;
  logic rst_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic rst_sns_n = 1'b1;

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
  wire [17:0] scan_out;

  // Keep every other input idle
  galax_harq dut (
    .clk            (clk),
    .clk_ring       (clk_ring),
    .clk_sns        (clk_sns),
    .rst_n          (rst_n),
    .rst_ring_n     (rst_ring_n),
    .rst_sns_n      (rst_sns_n),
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (18'd0),
    .scan_out       (scan_out)
  );

  int unsigned seed = 1;
  realtime ring_phase;
  realtime sensor_phase;
  realtime release_time;
  int unknowns [3];
  int samples [3];
  bit judged [3];

  // Start the slow clocks at phases that the seed chooses
  initial begin
    void'($value$plusargs("seed=%d", seed));
    ring_phase = real'((seed * 1237) % 4000) / 1000.0;
    sensor_phase = real'((seed * 7919) % 10000) / 1000.0;
    $display("xcheck: seed %0d, clk_ring phase %0.3f ns, clk_sns phase %0.3f ns", seed, ring_phase, sensor_phase);
  end

  // Split the core period on whole picoseconds
  initial forever begin
    #0.444 clk = 1'b1;
    #0.445 clk = 1'b0;
  end

  // Start clk_ring and clk_sns once the seed has set their phases
  initial begin
    #0.001;
    #(ring_phase);
    forever #2.0 clk_ring = ~clk_ring;
  end

  initial begin
    #0.001;
    #(sensor_phase);
    forever #5.0 clk_sns = ~clk_sns;
  end

  // Assert all three resets together for the minimum length, from the unknown start state
  initial begin
    $assertoff;
    #19.0;

    // Show the unknown start state that the resets must clear
    $display("xcheck: %0.3f ns, before reset in_ready=%b out_valid=%b out_active=%b ring_out_valid=%b sns_alarm=%b",
             $realtime, in_ready, out_valid, out_active, ring_out_valid, sns_alarm);
    #1.0;
    $display("xcheck: %0.3f ns, rst_n, rst_ring_n and rst_sns_n asserted", $realtime);
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    rst_sns_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_sns_n = 1'b1;
    release_time = $realtime;
    $display("xcheck: %0.3f ns, resets released", release_time);
  end

  // Judge each domain from the fourth edge of its clock after its reset is released
  task automatic judge(input int domain, input string name, input int cycles);
    wait (release_time > 0.0);
    for (int edge_count = 1; edge_count < FIRST_EDGE; edge_count++)
      wait_edge(domain);
    $display("xcheck: %0.3f ns, %s judged from the next edge for %0d cycles", $realtime, name, cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_edge(domain);
      #(SETTLE_NS);
      sample(domain);
      judged[domain] = 1'b1;
    end
  endtask

  task automatic wait_edge(input int domain);
    case (domain)
      0: @(posedge clk);
      1: @(posedge clk_ring);
      default: @(posedge clk_sns);
    endcase
  endtask

  // Check the control outputs of one domain
  function automatic void sample(input int domain);
    string unknown;
    unknown = "";
    case (domain)
      0: begin
        if ($isunknown(in_ready)) unknown = {unknown, " in_ready"};
        if ($isunknown(out_valid)) unknown = {unknown, " out_valid"};
        if ($isunknown(out_sop)) unknown = {unknown, " out_sop"};
        if ($isunknown(out_eop)) unknown = {unknown, " out_eop"};
        if ($isunknown(out_active)) unknown = {unknown, " out_active"};
        if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
      end
      1: begin
        if ($isunknown(ring_out_valid)) unknown = {unknown, " ring_out_valid"};
      end
      default: begin
        if ($isunknown(sns_alarm)) unknown = {unknown, " sns_alarm"};
      end
    endcase
    samples[domain]++;
    if (unknown != "") begin
      unknowns[domain]++;
      if (unknowns[domain] <= REPORTED_UNKNOWNS)
        $display("xcheck: %0.3f ns, unknown after reset:%s", $realtime, unknown);
    end
  endfunction

  initial begin
    fork
      judge(0, "clk domain", CORE_CYCLES);
      judge(1, "clk_ring domain", RING_CYCLES);
      judge(2, "clk_sns domain", SENSOR_CYCLES);
      begin
        wait (judged[0] && judged[1] && judged[2]);
        $asserton;
        $display("xcheck: %0.3f ns, assertions on", $realtime);
      end
    join
    report();
  end

  // Summarize by domain
  task automatic report();
    string names [3];
    int failed;
    names = '{"clk", "clk_ring", "clk_sns"};
    failed = 0;
    for (int domain = 0; domain < 3; domain++) begin
      $display("xcheck: %s domain, %0d samples, %0d with an unknown output", names[domain], samples[domain], unknowns[domain]);
      if (unknowns[domain] != 0 || samples[domain] == 0)
        failed++;
    end
    $display("xcheck: %0.3f ns, in_ready=%b out_valid=%b out_sop=%b out_eop=%b out_active=%b ring_out_valid=%b sns_alarm=%b",
             $realtime, in_ready, out_valid, out_sop, out_eop, out_active, ring_out_valid, sns_alarm);
    if (galax_harq_tb_pkg::failures != 0) begin
      $display("xcheck: the macro models reported %0d failures", galax_harq_tb_pkg::failures);
      failed++;
    end
    if (failed != 0) begin
      $display("XCHECK FAIL %0d", failed);
      $error("reset check failed");
    end else begin
      $display("XCHECK PASS seed %0d", seed);
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    #5000.0;
    $display("XCHECK FAIL watchdog at %0.3f ns", $realtime);
    $error("reset check timed out");
    $finish;
  end

endmodule
