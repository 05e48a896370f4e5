// Reset four-state testbench: each reset alone, or all three together, on the RTL or the routed netlist

`timescale 1ns/1ps

// tools/reset_xcheck.py writes the hooks for the design under test: the output of each domain's reset
// synchronizer and its value out of reset. Without them the bench names the RTL's.
`ifdef XCHECK_HOOKS
`include "xcheck_hooks.svh"
`else
`define XCHECK_SYNC_CORE dut.u_rst_core.u_sync.q
`define XCHECK_SYNC_CORE_IDLE 1'b1
`define XCHECK_SYNC_RING dut.u_rst_ring.u_sync.q
`define XCHECK_SYNC_RING_IDLE 1'b1
`define XCHECK_SYNC_SENSOR dut.u_rst_sns.u_sync.q
`define XCHECK_SYNC_SENSOR_IDLE 1'b1
`endif

module reset_xcheck_tb;

  localparam realtime START_NS = 20.0;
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
  logic out_credit = 1'b0;
  logic [7:0] ring_in = 8'd0;
  logic ring_in_valid = 1'b0;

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

  // Keep ingress idle and scan_en and scan_mode low; credits and ring frames come only after a reset of their domain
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

  int unsigned seed = 1;
  string case_name = "all";
  bit netlist = 1'b0;
  bit reset [3];
  realtime ring_phase;
  realtime sensor_phase;
  realtime release_time;
  int unknowns [3];
  int samples [3];
  int reset_samples [3];
  int scan_unknowns;
  int ring_valid_high;
  bit judged [3];
  bit done [3];

  // Choose the case and start the slow clocks at phases that the seed chooses
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", case_name));
`ifdef XCHECK_NETLIST
    netlist = 1'b1;
`endif
    case (case_name)
      "all":    reset = '{1'b1, 1'b1, 1'b1};
      "core":   reset = '{1'b1, 1'b0, 1'b0};
      "ring":   reset = '{1'b0, 1'b1, 1'b0};
      "sensor": reset = '{1'b0, 1'b0, 1'b1};
      default: begin
        $display("XCHECK FAIL unknown case %s", case_name);
        $error("unknown case");
        $finish;
      end
    endcase
    ring_phase = real'((seed * 1237) % 4000) / 1000.0;
    sensor_phase = real'((seed * 7919) % 10000) / 1000.0;
    $display("xcheck: case %s, seed %0d, %s, clk_ring phase %0.3f ns, clk_sns phase %0.3f ns", case_name, seed,
             netlist ? "netlist" : "RTL", ring_phase, sensor_phase);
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

  // A domain that the case does not reset starts from the simulator's random two-state values. Its
  // synchronizer is held out of reset until its own flip-flops hold the released port, so that no
  // random start of the synchronizer resets the domain.
  initial begin
    #0;
    fork
      if (!reset[0]) begin
        force `XCHECK_SYNC_CORE = `XCHECK_SYNC_CORE_IDLE;
        repeat (FIRST_EDGE) @(posedge clk);
        release `XCHECK_SYNC_CORE;
      end
      if (!reset[1]) begin
        force `XCHECK_SYNC_RING = `XCHECK_SYNC_RING_IDLE;
        repeat (FIRST_EDGE) @(posedge clk_ring);
        release `XCHECK_SYNC_RING;
      end
      if (!reset[2]) begin
        force `XCHECK_SYNC_SENSOR = `XCHECK_SYNC_SENSOR_IDLE;
        repeat (FIRST_EDGE) @(posedge clk_sns);
        release `XCHECK_SYNC_SENSOR;
      end
    join
  end

  // Assert the case's resets together for the minimum length
  initial begin
    $assertoff;
    #(START_NS - 1.0);

    // Show the start state that the resets must clear
    $display("xcheck: %0.3f ns, before reset in_ready=%b out_valid=%b out_active=%b ring_out_valid=%b sns_alarm=%b",
             $realtime, in_ready, out_valid, out_active, ring_out_valid, sns_alarm);
    #1.0;
    $display("xcheck: %0.3f ns, asserted%s%s%s", $realtime, reset[0] ? " rst_n" : "", reset[1] ? " rst_ring_n" : "",
             reset[2] ? " rst_sns_n" : "");
    if (reset[0]) rst_n = 1'b0;
    if (reset[1]) rst_ring_n = 1'b0;
    if (reset[2]) rst_sns_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_sns_n = 1'b1;
    release_time = $realtime;
    $display("xcheck: %0.3f ns, released, in_ready=%b out_valid=%b out_active=%b ring_out_valid=%b sns_alarm=%b",
             release_time, in_ready, out_valid, out_active, ring_out_valid, sns_alarm);
  end

  // After a core reset the decoder returns its eight credits once out_active has risen, so that the
  // egress count and credit registers reach out_valid. Inputs change just after an edge.
  initial begin
    wait (release_time > 0.0);
    if (reset[0]) begin
      for (int edge_count = 0; edge_count < FIRST_EDGE; edge_count++)
        @(posedge clk);
      while (out_active !== 1'b1)
        @(posedge clk);
      #(SETTLE_NS);
      out_credit = 1'b1;
      repeat (8) @(posedge clk);
      #(SETTLE_NS);
      out_credit = 1'b0;
      $display("xcheck: %0.3f ns, the decoder returned eight credits", $realtime);
    end
  end

  // After a ring reset two frames pass: one for a node further on, and a COLLECT that this node takes
  // and fills with its status and read register, so that the skip, frame and COLLECT state reach
  // ring_out_valid. A frame starts after ring_in_valid has been low, as the specification asks.
  task automatic send_frame(input logic [7:0] hops, input logic [7:0] command);
    for (int index = 0; index < 10; index++) begin
      @(posedge clk_ring);
      #(SETTLE_NS);
      ring_in_valid = 1'b1;
      ring_in = index == 0 ? hops : index == 1 ? command : 8'(index * 37 + seed);
    end
    @(posedge clk_ring);
    #(SETTLE_NS);
    ring_in_valid = 1'b0;
    ring_in = 8'd0;
    repeat (4) @(posedge clk_ring);
  endtask

  initial begin
    wait (release_time > 0.0);
    if (reset[1]) begin
      for (int edge_count = 0; edge_count < FIRST_EDGE + 4; edge_count++)
        @(posedge clk_ring);
      send_frame(8'd2, 8'h01);
      send_frame(8'd0, 8'h03);
      $display("xcheck: %0.3f ns, two ring frames passed", $realtime);
    end
  end

  // Judge each domain at every edge of its clock from the fourth edge after the reset ports fall. A
  // domain that is reset is judged until its cycle count has passed from the fourth edge after the
  // release; a domain that is not reset is judged until every reset domain is done.
  task automatic judge(input int domain, input string name, input int cycles);
    #(START_NS);
    for (int edge_count = 1; edge_count < FIRST_EDGE; edge_count++)
      wait_edge(domain);
    $display("xcheck: %0.3f ns, %s domain (%s) judged from the next edge", $realtime, name, reset[domain] ? "reset" : "not reset");
    if (reset[domain]) begin
      while (release_time == 0.0) begin
        wait_edge(domain);
        #(SETTLE_NS);
        if (release_time == 0.0) begin
          sample(domain);
          reset_samples[domain]++;
        end
      end
      for (int edge_count = 1; edge_count < FIRST_EDGE; edge_count++) begin
        wait_edge(domain);
        #(SETTLE_NS);
        sample(domain);
      end
      judged[domain] = 1'b1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        wait_edge(domain);
        #(SETTLE_NS);
        sample(domain);
      end
    end else begin
      while (!((done[0] || !reset[0]) && (done[1] || !reset[1]) && (done[2] || !reset[2]))) begin
        wait_edge(domain);
        #(SETTLE_NS);
        sample(domain);
      end
    end
    done[domain] = 1'b1;
  endtask

  task automatic wait_edge(input int domain);
    case (domain)
      0: @(posedge clk);
      1: @(posedge clk_ring);
      default: @(posedge clk_sns);
    endcase
  endtask

  // Check the control outputs of one domain. The RTL ties scan_out low, which is judged there; on the
  // netlist the chain ends are data flip-flops that no reset clears, so scan_out is only counted.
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
        if ($isunknown(scan_out)) begin
          if (netlist) scan_unknowns++;
          else unknown = {unknown, " scan_out"};
        end
      end
      1: begin
        if ($isunknown(ring_out_valid)) unknown = {unknown, " ring_out_valid"};
        if (ring_out_valid === 1'b1) ring_valid_high++;
      end
      default: begin
        if ($isunknown(sns_alarm)) unknown = {unknown, " sns_alarm"};
      end
    endcase
    samples[domain]++;
    if (unknown != "") begin
      unknowns[domain]++;
      if (unknowns[domain] <= REPORTED_UNKNOWNS)
        $display("xcheck: %0.3f ns, unknown %s:%s", $realtime,
                 !reset[domain] ? "in a domain not reset" : release_time == 0.0 ? "in reset" : "after reset", unknown);
    end
  endfunction

  initial begin
    fork
      judge(0, "clk", CORE_CYCLES);
      judge(1, "clk_ring", RING_CYCLES);
      judge(2, "clk_sns", SENSOR_CYCLES);
      begin
        // Assertions judge the design only where every domain has been reset
        wait ((judged[0] || !reset[0]) && (judged[1] || !reset[1]) && (judged[2] || !reset[2]));
        if (reset[0] && reset[1] && reset[2]) begin
          $asserton;
          $display("xcheck: %0.3f ns, assertions on", $realtime);
        end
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
      $display("xcheck: %s domain, %s, %0d samples (%0d in reset), %0d with an unknown output", names[domain],
               reset[domain] ? "reset" : "not reset", samples[domain], reset_samples[domain], unknowns[domain]);
      if (unknowns[domain] != 0 || samples[domain] == 0 || (reset[domain] && reset_samples[domain] == 0))
        failed++;
    end
    $display("xcheck: ring_out_valid was high in %0d of %0d clk_ring samples", ring_valid_high, samples[1]);
    if (netlist)
      $display("xcheck: scan_out, not judged on the netlist, had an unknown bit in %0d of %0d clk samples", scan_unknowns, samples[0]);
    $display("xcheck: %0.3f ns, in_ready=%b out_valid=%b out_sop=%b out_eop=%b out_active=%b ring_out_valid=%b sns_alarm=%b",
             $realtime, in_ready, out_valid, out_sop, out_eop, out_active, ring_out_valid, sns_alarm);
    if (galax_harq_tb_pkg::failures != 0) begin
      $display("xcheck: the macro models reported %0d failures", galax_harq_tb_pkg::failures);
      failed++;
    end
    if (failed != 0) begin
      $display("XCHECK FAIL case %s seed %0d, %0d domains", case_name, seed, failed);
      $error("reset check failed");
    end else begin
      $display("XCHECK PASS case %s seed %0d", case_name, seed);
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
