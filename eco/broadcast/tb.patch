Release 1.4: the testbench checks broadcast frames on the control ring

The ring monitor takes a COLLECT as this node's at count 0 or at a count from
0x80 to 0xBF, and keeps the count that each frame leaves with. The host's
ring operations carry a count (0 unless given), and the reference takes a
write only at a count that the node takes.

New test broadcast: counts 0x00, 0x7F, 0x80, 0xBF, 0xC0 and 0xFF with a
THRESHOLD[1] write and a COLLECT each, taken or passed on untouched, the
count always decremented (0xFF after a take at 0). WRITE, READ, COLLECT, a
SENSOR read, STAGE and COMMIT by broadcast. Broadcast table writes behind a
pending commit (OVERFLOW). Short broadcasts and an unknown command
(FRAME_ERROR), and the same frames at counts that are passed on. A broadcast
cut by a ring reset, and one whose tail of 0xBF bytes outlasts it.

The sign-off command takes at most twelve runs and the bench already has
twelve, so +test takes a list of tests that run one after another, and
design.json runs +test=sensor,broadcast. The cases run reads the regenerated
cases of this copy. No expectation of the locked tests changes: none of them
sends a count from 0x80 to 0xBF.

--- a/design.json
+++ b/design.json
@@ -82,7 +82,7 @@
       "+test=workload",
       "+test=short",
       "+test=gaps",
-      "+test=cases +case_dir=build/eco/src/tests/cases/",
+      "+test=cases +case_dir=build/broadcast/src/tests/cases/",
       "+test=errors",
       "+test=ring",
       "+test=codebook",
@@ -90,7 +90,7 @@
       "+test=resets +seed=2",
       "+test=reset_sweep",
       "+test=secded",
-      "+test=sensor"
+      "+test=sensor,broadcast"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,7 +5,8 @@
 ``dut``, and works only through its ports. It drives ingress beats, plays the
 decoder on the egress side and the host on the control ring, and checks every
 egress beat and every register that it reads against its own model of the
-interface specification. A run is chosen with ``+test=NAME``. Its last line is
+interface specification. A run is chosen with ``+test=NAME``, or with a list of
+tests that run one after another (``+test=sensor,broadcast``). Its last line is
 ``BENCH PASS`` when every check passed, and ``BENCH FAIL`` with the number of
 failures otherwise.
 
@@ -69,8 +70,9 @@
 limit for full rate. It can also hold its beats, and it fails a run when a beat
 arrives without a credit.
 
-The host sends frames on ``ring_in`` and keeps to the pacing rule, except in the
-run that breaks it. It reads ``STATUS0``, ``STATUS1`` and the read register with
+The host sends frames on ``ring_in`` at count 0 and keeps to the pacing rule,
+except in the runs that break it. The broadcast test sends frames at other
+counts too. It reads ``STATUS0``, ``STATUS1`` and the read register with
 ``COLLECT`` frames and waits for ``READ_SEQ`` to move on before it takes a read
 result. After a ring reset it starts its next frame at the fifth ``clk_ring``
 edge after ``rst_ring_n`` rises or later: the node may leave reset as late as
@@ -133,7 +135,8 @@
    * - Ring
      - Every byte is passed on in the next cycle, the hop count decremented in
        the first byte of a frame. Only bytes 4 to 9 of a ``COLLECT`` taken by
-       this node are replaced. Around a ring reset, a byte received at the first
+       this node are replaced. The node takes a frame at count 0 or, from
+       release 1.4, at a broadcast count from 0x80 to 0xBF. Around a ring reset, a byte received at the first
        edge after ``rst_ring_n`` falls is passed on and one at the second may
        be. No byte after that is passed on, to the end of a frame cut by the
        reset or in progress at the third edge after the rise. A frame that
@@ -247,6 +250,22 @@
        both orders of landing (the core read held behind a pending commit),
        each result under its own ``READ_SEQ``, and the alarm.
      - 8 us
+   * - ``+test=broadcast``
+     - Release 1.4. Counts 0x00, 0x7F, 0x80, 0xBF, 0xC0 and 0xFF: a
+       ``THRESHOLD[1]`` write and a ``COLLECT`` are taken at 0x00, 0x80 and
+       0xBF, whose ``COLLECT`` reply must equal a unicast one, and passed on
+       untouched at the others, with the count decremented (0xFF after a
+       take at 0). ``WRITE``, ``READ``, ``COLLECT``, a ``SENSOR`` read,
+       ``STAGE`` and ``COMMIT`` by broadcast, the committed codebook checked
+       through a combining version. Six broadcast table writes behind a
+       pending commit (``OVERFLOW``, the accepted writes landing in order).
+       Short broadcasts, an unknown command and a write to ``LENGTH``
+       (``FRAME_ERROR``), and the same frames at counts that are passed on,
+       which set nothing. A broadcast cut by a ring reset, and one whose tail
+       of 0xBF bytes outlasts the reset: nothing of the tail is passed on or
+       taken. ``design.json`` runs it after ``+test=sensor`` in one run,
+       since the sign-off command takes at most twelve.
+     - 15 us
 
 A run ends with a failure when it takes more than about twice its simulated
 time.
@@ -303,9 +322,9 @@
    * - Plusarg
      - Default
      - Use
-   * - ``+test=NAME``
+   * - ``+test=NAME,...``
      - ``workload``
-     - The run
+     - The tests of the run, in order
    * - ``+period_ns=P``
      - 0.8889
      - ``clk`` period in ns
--- a/tb/galax_harq_tb.sv
+++ b/tb/galax_harq_tb.sv
@@ -640,6 +640,12 @@
   logic [7:0]  ring_frame_command = '0;
   logic [7:0]  collect_bytes [6];
   int unsigned collect_count = 0;
+  logic [7:0]  forwarded_count = '0;
+
+  // The node takes a frame at count 0, or at a broadcast count from 0x80 to 0xBF (release 1.4)
+  function automatic bit count_taken(logic [7:0] count);
+    return count == 8'h00 || count[7:6] == 2'b10;
+  endfunction
 
   // Check a byte passed on, or take a COLLECT reply byte
   function automatic void check_ring_byte();
@@ -653,6 +659,8 @@
       checks++;
       if (ring_out !== expected)
         fail($sformatf("ring byte %0d expected %02h seen %02h", previous_position, expected, ring_out));
+      if (previous_position == 0)
+        forwarded_count = ring_out;
     end
   endfunction
 
@@ -737,7 +745,7 @@
     previous_ring_byte = ring_in;
     previous_position = ring_position;
     previous_fate = fate;
-    previous_collect = ring_frame_hop == 8'h00 && ring_frame_command == COLLECT && ring_position >= 1;
+    previous_collect = count_taken(ring_frame_hop) && ring_frame_command == COLLECT && ring_position >= 1;
   end
 
   // Run every ring operation in one server process, because the simulator expands a task at each of its
@@ -813,9 +821,10 @@
     frame_end_time = $realtime - ring_period / 2.0;
   endtask
 
-  task automatic server_collect(output logic [7:0] status0, output logic [7:0] status1, output logic [31:0] value);
+  task automatic server_collect(output logic [7:0] status0, output logic [7:0] status1, output logic [31:0] value,
+                                input logic [7:0] count = 8'h00, input logic [7:0] filler = 8'h00);
     int unsigned count_before = collect_count;
-    server_drive('{8'h00, COLLECT, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
+    server_drive('{count, COLLECT, 8'h00, 8'h00, filler, filler, filler, filler, filler, filler});
     for (int i = 0; i < 8 && collect_count == count_before; i++)
       @(negedge clk_ring);
     if (collect_count == count_before) begin
@@ -859,10 +868,10 @@
   endtask
 
   task automatic server_read(input logic [15:0] address, output logic [31:0] value, output logic [7:0] status0,
-                             output logic [7:0] status1);
+                             output logic [7:0] status1, input logic [7:0] count = 8'h00);
     if (core_register(address))
       server_pace();
-    server_drive('{8'h00, READ, address[15:8], address[7:0]});
+    server_drive('{count, READ, address[15:8], address[7:0]});
     server_wait_read(value, status0, status1);
   endtask
 
@@ -913,17 +922,18 @@
           server_drive(frame);
         end
         RING_COLLECT:
-          server_collect(status0, status1, value);
+          server_collect(status0, status1, value, 8'(length), data[7:0]);
         RING_WRITE: begin
           if (core_register(address))
             server_pace();
-          server_drive(write_frame(8'h00, address, data[23:0], register_bytes(address)));
-          reference_ring_write(address, data[23:0]);
+          server_drive(write_frame(8'(length), address, data[23:0], register_bytes(address)));
+          if (count_taken(8'(length)))
+            reference_ring_write(address, data[23:0]);
         end
         RING_READ:
-          server_read(address, value, status0, status1);
+          server_read(address, value, status0, status1, 8'(length));
         RING_CHECK: begin
-          server_read(address, value, status0, status1);
+          server_read(address, value, status0, status1, 8'(length));
           reference_read(address, expected, known);
           expect_value(label, value & known, expected & known);
         end
@@ -991,6 +1001,33 @@
     ring_operation(RING_WRITE, address, data, 0, "", value, status0, status1);
   endtask
 
+  // Ring operations at a count other than 0, which rides in the length field. The reference takes a write only at
+  // a count that the node takes, and a COLLECT carries 0xEE in bytes 4 to 9 so that a reply left unwritten stands out.
+  task automatic ring_collect_at(input logic [7:0] count, output logic [7:0] status0, output logic [7:0] status1,
+                                 output logic [31:0] value);
+    ring_operation(RING_COLLECT, '0, 32'hee, int'(count), "", value, status0, status1);
+  endtask
+
+  task automatic ring_write_at(logic [7:0] count, logic [15:0] address, logic [23:0] data);
+    logic [31:0] value;
+    logic [7:0]  status0;
+    logic [7:0]  status1;
+    ring_operation(RING_WRITE, address, data, int'(count), "", value, status0, status1);
+  endtask
+
+  task automatic ring_read_at(input logic [7:0] count, input logic [15:0] address, output logic [31:0] value);
+    logic [7:0] status0;
+    logic [7:0] status1;
+    ring_operation(RING_READ, address, '0, int'(count), "", value, status0, status1);
+  endtask
+
+  task automatic ring_check_at(logic [7:0] count, logic [15:0] address, string what);
+    logic [31:0] value;
+    logic [7:0]  status0;
+    logic [7:0]  status1;
+    ring_operation(RING_CHECK, address, '0, int'(count), what, value, status0, status1);
+  endtask
+
   // Apply a write to the reference alone, in order with the ring operations
   task automatic reference_write(logic [15:0] address, logic [23:0] data);
     logic [31:0] value;
@@ -2985,6 +3022,210 @@
       @(negedge clk_sns);
   endtask
 
+  // Ring broadcast (release 1.4)
+
+  // A THRESHOLD[1] write and a COLLECT at one count: taken, or passed on untouched, with the count decremented
+  task automatic count_trial(logic [7:0] count, int threshold);
+    logic [7:0]  status0;
+    logic [7:0]  status1;
+    logic [31:0] value;
+    logic [7:0]  reply0;
+    logic [7:0]  reply1;
+    logic [31:0] reply_value;
+    int unsigned collects;
+    bit          taken = count_taken(count);
+    logic [7:0]  passed = count - 8'd1;
+
+    note($sformatf("count %02h, taken %0b", count, taken));
+    ring_write_at(count, THRESHOLD_ADDRESS + 16'd1, 24'(threshold));
+    expect_value($sformatf("count passed on after a write at %02h", count), forwarded_count, passed);
+    ring_check(THRESHOLD_ADDRESS + 16'd1, $sformatf("THRESHOLD[1] after a write at count %02h", count));
+
+    ring_collect(status0, status1, value);
+    if (taken) begin
+      ring_collect_at(count, reply0, reply1, reply_value);
+      expect_value($sformatf("COLLECT reply at count %02h", count), {reply0, reply1, reply_value},
+                   {status0, status1, value});
+    end else begin
+      collects = collect_count;
+      ring_send('{count, COLLECT, 8'h00, 8'h00, 8'hee, 8'hee, 8'hee, 8'hee, 8'hee, 8'hee});
+      expect_value($sformatf("COLLECT replies at count %02h", count), collect_count - collects, 0);
+    end
+    expect_value($sformatf("count passed on after a COLLECT at %02h", count), forwarded_count, passed);
+  endtask
+
+  task automatic test_broadcast();
+    logic [7:0]  status0;
+    logic [7:0]  status1;
+    logic [31:0] value;
+    logic [7:0]  reply0;
+    logic [7:0]  reply1;
+    logic [31:0] reply_value;
+    realtime     took;
+    int          landed;
+    int unsigned starts;
+    int unsigned tail_before;
+
+    // Start from a table with no entry, since commits are refused to codebooks in use
+    for (int id = 0; id < 64; id++)
+      if (ref_allocated[id])
+        free_entry(id);
+    configure_codebooks();
+    check_error("before the broadcast tests");
+
+    note("counts at the edges of the broadcast range");
+    count_trial(8'h00, 11);
+    expect_value("count passed on after a take at 0", forwarded_count, 8'hff);
+    count_trial(8'h7f, 12);
+    count_trial(8'h80, 13);
+    count_trial(8'hbf, 14);
+    count_trial(8'hc0, 15);
+    count_trial(8'hff, 16);
+    ring_write(THRESHOLD_ADDRESS + 16'd1, 24'(standard_threshold(1)));
+
+    note("WRITE, READ and COLLECT by broadcast");
+    ring_write_at(8'hbf, TABLE_ADDRESS + 16'd50, {1'b1, 4'b0, 8'd1, 11'd600});
+    ring_check_at(8'hbf, TABLE_ADDRESS + 16'd50, "TABLE[50] written and read by broadcast");
+    ring_collect(status0, status1, value);
+    ring_collect_at(8'ha3, reply0, reply1, reply_value);
+    expect_value("broadcast COLLECT against a unicast one", {reply0, reply1, reply_value}, {status0, status1, value});
+    expect_register(TABLE_ADDRESS + 16'd50, reply_value, "read register in a broadcast COLLECT");
+
+    note("SENSOR read by broadcast");
+    sensor_latency = 10;
+    sensor_result[1] = 12'(random_next());
+    starts = sensor_starts;
+    ring_read_at(8'h9a, SENSOR_ADDRESS + 16'd1, value);
+    expect_value("SENSOR[1] read by broadcast", value, {20'h0, sensor_result[1]});
+    expect_value("conversions for a broadcast sensor read", sensor_starts - starts, 1);
+    sensor_latency = 8;
+
+    // Codebook 6 then decompresses a combining version, which checks all 16 points
+    note("STAGE and COMMIT by broadcast");
+    for (int e = 0; e < 16; e++)
+      ring_write_at(8'h80 + 8'(4 * e), STAGE_ADDRESS + 16'(e), {12'h000, standard_points[6][2][12*e +: 12]});
+    ring_write_at(8'hbf, COMMIT_ADDRESS, 24'd6);
+    wait_commit_done(took);
+    ring_check_at(8'h81, CODEBOOK_ADDRESS + 16'd96, "CODEBOOK[6][0] after a broadcast commit");
+    ring_check(CODEBOOK_ADDRESS + 16'd111, "CODEBOOK[6][15] after a broadcast commit");
+    queue_codeblock(50, 0, 1, 100, 120);
+    queue_codeblock(50, 1, 0, 100, 120, 0, 2);
+    wait_idle();
+    ring_check(TABLE_ADDRESS + 16'd50, "TABLE[50] on codebook 6");
+    check_error("codebook 6 by broadcast");
+
+    note("broadcast writes that find the queue full");
+    allocate(51, 700, 4);
+    ring_sync();
+    open_codeblock_on_old(51, 1024, 24, 20);
+    for (int e = 0; e < 16; e++)
+      ring_write(STAGE_ADDRESS + 16'(e), {12'h000, standard_points[2][1][12*e +: 12]});
+    ring_send(write_frame(8'hb0, COMMIT_ADDRESS, 24'd2, 1));
+    wait_ring(16);
+    ring_status(status0, status1);
+    expect_value("broadcast commit pending behind an open codeblock", status0[7], 1'b1);
+    for (int i = 0; i < 6; i++)
+      ring_send(write_frame(8'hbf - 8'(i), TABLE_ADDRESS + 16'(52 + i), {1'b1, 4'b0, 8'd0, 11'(800 + 4 * i)}, 3));
+    watch_ring_flags = 1'b0;
+    ring_status(status0, status1);
+    expect_value("OVERFLOW and queue depth after broadcasts past the pacing rule", {status0[3], status0[2:0]},
+                 {1'b1, 3'd4});
+    close_open_codeblock(51);
+    wait_commit_done(took);
+    reference_write(COMMIT_ADDRESS, 24'd2);
+
+    // The broadcasts that found room land in order, and the rest are dropped
+    landed = 0;
+    for (int i = 0; i < 6; i++) begin
+      ring_read(TABLE_ADDRESS + 16'(52 + i), value);
+      if (value[28] === 1'b1) begin
+        checks++;
+        if (landed != i)
+          fail($sformatf("broadcast write %0d landed after write %0d was dropped", i, landed));
+        landed++;
+        reference_write(TABLE_ADDRESS + 16'(52 + i), {1'b1, 4'b0, 8'd0, 11'(800 + 4 * i)});
+      end
+    end
+    checks++;
+    if (landed < 3 || landed > 4)
+      fail($sformatf("%0d of six broadcast writes past the pacing rule landed, 3 or 4 expected", landed));
+    note($sformatf("%0d of six broadcast writes landed", landed));
+    for (int i = 0; i < 6; i++)
+      check_entry(52 + i);
+    expect_status_flags(1'b1, 1'b0, 1'b0);
+    watch_ring_flags = 1'b1;
+    ring_check(CODEBOOK_ADDRESS + 16'd32, "CODEBOOK[2][0] after the broadcast commit");
+    check_error("broadcasts past the pacing rule");
+
+    note("short broadcasts and an unknown command");
+    watch_ring_flags = 1'b0;
+    expect_frame_error("broadcast write without data", '{8'hbf, WRITE, 8'h03, 8'h81});
+    expect_frame_error("broadcast table write with two data bytes", '{8'h80, WRITE, 8'h01, 8'h0b, 8'h80, 8'h00});
+    expect_frame_error("broadcast read without its address", '{8'ha7, READ, 8'h00});
+    expect_frame_error("short broadcast COLLECT", '{8'hbf, COLLECT, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
+    expect_frame_error("broadcast count alone", '{8'h9e});
+    expect_frame_error("broadcast with an unknown command", '{8'hbf, 8'h07, 8'h03, 8'h81, 8'h11});
+    expect_frame_error("broadcast write to LENGTH", write_frame(8'h88, LENGTH_ADDRESS + 16'd50, 24'h0040, 2));
+
+    note("the same frames at counts that are passed on");
+    ring_send('{8'h7f, WRITE, 8'h03, 8'h81});
+    ring_send('{8'hc0, 8'h07, 8'h03, 8'h81, 8'h11});
+    ring_send('{8'hff, COLLECT, 8'h00, 8'h00, 8'h00});
+    ring_send('{8'hc0});
+    ring_send(write_frame(8'hfe, LENGTH_ADDRESS + 16'd50, 24'h0040, 2));
+    expect_status_flags(1'b0, 1'b0, 1'b0);
+    watch_ring_flags = 1'b1;
+
+    note("broadcast cut by a ring reset");
+    tail_before = tail_bytes;
+    fork
+      ring_send(write_frame(8'hbf, THRESHOLD_ADDRESS + 16'd1, 24'h15, 1));
+      begin
+        wait_ring(3);
+        pulse_reset(RING, reset_length);
+      end
+    join
+    ring_reference_reset();
+    wait_ring_open();
+    ring_status(status0, status1);
+    expect_value("STATUS in the first frame after a broadcast cut by reset", {status0, status1}, 16'h0000);
+    checks++;
+    if (tail_bytes == tail_before)
+      fail("the ring reset cut no broadcast");
+    note($sformatf("%0d bytes of the cut broadcast not passed on", tail_bytes - tail_before));
+    ring_check(THRESHOLD_ADDRESS + 16'd1, "THRESHOLD[1] after a broadcast cut by reset");
+
+    // Wherever a node that lost the frame boundary picked up the tail, it would take a broadcast with an unknown
+    // command and set FRAME_ERROR
+    note("ring reset during a broadcast that outlasts it");
+    begin
+      frame_t long_frame = write_frame(8'hbf, THRESHOLD_ADDRESS + 16'd1, 24'h15, 1);
+      for (int i = 0; i < 40; i++)
+        long_frame.push_back(8'hbf);
+      tail_before = tail_bytes_after;
+      fork
+        ring_send(long_frame);
+        begin
+          wait_ring(3);
+          pulse_reset(RING, reset_length);
+        end
+      join
+    end
+    ring_reference_reset();
+    checks++;
+    if (tail_bytes_after == tail_before)
+      fail("the broadcast did not outlast the ring reset");
+    note($sformatf("%0d bytes of the tail after the reset not passed on", tail_bytes_after - tail_before));
+    expect_status_flags(1'b0, 1'b0, 1'b0);
+    ring_check(THRESHOLD_ADDRESS + 16'd1, "THRESHOLD[1] after a broadcast that outlasted a reset");
+    ring_write_at(8'hbf, THRESHOLD_ADDRESS + 16'd1, 24'h2b);
+    ring_check(THRESHOLD_ADDRESS + 16'd1, "THRESHOLD[1] written by broadcast after the reset");
+    ring_write(THRESHOLD_ADDRESS + 16'd1, 24'(standard_threshold(1)));
+
+    check_refcounts();
+    check_error("broadcast");
+  endtask
+
   // Run
 
   task automatic finish_run();
@@ -3036,19 +3277,31 @@
       "resets": return 45000.0;
       "secded": return 60000.0;
       "sensor": return 16000.0;
+      "broadcast": return 30000.0;
       default: return 40000.0;
     endcase
   endfunction
 
   initial begin : main
     string   test;
-    realtime limit;
+    string   tests [$];
+    string   name = "";
+    realtime limit = 0.0;
 
     wait (clocks_running);
     if (!$value$plusargs("test=%s", test))
       test = "workload";
     test_name = test;
-    limit = run_limit_of(test);
+
+    // Run a list of tests one after another
+    for (int i = 0; i <= test.len(); i++)
+      if (i == test.len() || test[i] == ",") begin
+        tests.push_back(name);
+        name = "";
+      end else
+        name = {name, string'(test[i])};
+    foreach (tests[i])
+      limit += run_limit_of(tests[i]);
     void'($value$plusargs("limit_ns=%f", limit));
     note($sformatf("seed %0d, clk %0.4f ns, clk_ring %0.1f ns, clk_sns %0.1f ns", seed, clk_period,
                    ring_period, sensor_period));
@@ -3062,20 +3315,22 @@
     join_none
 
     power_up();
-    case (test)
-      "workload": test_workload();
-      "short": test_short();
-      "gaps": test_gaps();
-      "cases": test_cases();
-      "errors": test_errors();
-      "ring": test_ring();
-      "codebook": test_codebook();
-      "resets": test_resets();
-      "reset_sweep": test_reset_sweep();
-      "secded": test_secded();
-      "sensor": test_sensor();
-      default: fail($sformatf("unknown test %s", test));
-    endcase
+    foreach (tests[i])
+      case (tests[i])
+        "workload": test_workload();
+        "short": test_short();
+        "gaps": test_gaps();
+        "cases": test_cases();
+        "errors": test_errors();
+        "ring": test_ring();
+        "codebook": test_codebook();
+        "resets": test_resets();
+        "reset_sweep": test_reset_sweep();
+        "secded": test_secded();
+        "sensor": test_sensor();
+        "broadcast": test_broadcast();
+        default: fail($sformatf("unknown test %s", tests[i]));
+      endcase
     finish_run();
   end
 

