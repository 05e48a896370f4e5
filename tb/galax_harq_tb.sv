// Galax-HARQ top-level testbench

`timescale 1ns/1ps

module galax_harq_tb;
  import galax_harq_tb_pkg::*;

  localparam int SCAN_CHAINS = galax_harq_pkg::SCAN_CHAINS;

  // Ports
  logic                   clk = 1'b0;
  logic                   clk_ring = 1'b0;
  logic                   clk_sns = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   rst_ring_n = 1'b0;
  logic                   rst_sns_n = 1'b0;
  logic                   in_valid = 1'b0;
  logic                   in_ready;
  logic [95:0]            in_llr = '0;
  logic                   in_sop = 1'b0;
  logic [63:0]            in_hdr = '0;
  logic                   out_valid;
  logic [95:0]            out_llr;
  logic                   out_sop;
  logic                   out_eop;
  logic [5:0]             out_id;
  logic                   out_active;
  logic                   out_credit = 1'b0;
  logic [7:0]             ring_in = '0;
  logic                   ring_in_valid = 1'b0;
  logic [7:0]             ring_out;
  logic                   ring_out_valid;
  logic                   sns_alarm;
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks

  realtime clk_period = 0.8889;
  realtime ring_period = 4.0;
  realtime sensor_period = 10.0;
  realtime reset_length = 100.0;
  int unsigned seed = 1;
  bit clocks_running = 0;

  initial begin : clocks
    real     period_argument;
    int      period_ps;
    realtime clk_high;
    realtime clk_low;
    realtime ring_phase;
    realtime sensor_phase;

    if ($value$plusargs("period_ns=%f", period_argument))
      clk_period = period_argument;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    reference_init();
    bench_init();
    build_standard_points();

    // Split the period on whole picoseconds so that it stays exact
    period_ps = int'(clk_period * 1000.0);
    clk_high = real'(period_ps / 2) / 1000.0;
    clk_low = real'(period_ps - period_ps / 2) / 1000.0;

    // Start the other clocks at a random phase
    ring_phase = real'(random_range(0, 3999)) / 1000.0;
    sensor_phase = real'(random_range(0, 9999)) / 1000.0;
    clocks_running = 1'b1;

    fork
      forever begin
        #(clk_high) clk = 1'b1;
        #(clk_low) clk = 1'b0;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0) clk_ring = 1'b1;
          #(ring_period / 2.0) clk_ring = 1'b0;
        end
      end
      begin
        #(sensor_phase);
        forever begin
          #(sensor_period / 2.0) clk_sns = 1'b1;
          #(sensor_period / 2.0) clk_sns = 1'b0;
        end
      end
    join_none
  end

  // Reference state

  bit           reference_on = 1'b1;
  logic [191:0] ref_codebook [8];
  logic [191:0] ref_staged = '0;
  logic [47:0]  ref_thresholds = '0;
  bit           ref_allocated [64];
  bit           ref_stored [64];
  bit           ref_word_known [64];
  logic [10:0]  ref_base [64];
  logic [7:0]   ref_stripes [64];
  logic [2:0]   ref_cb [64];
  logic [5:0]   ref_magnitude [64];
  logic [15:0]  ref_length [64];
  logic [38:0]  ref_bank [int];
  logic [95:0]  ref_sums [int];
  logic [9:0]   ref_error = '0;
  egress_beat_t expected_egress [$];

  // Codeblock open at ingress
  bit           open_active = 0;
  bit           open_good = 0;
  bit           open_new_data = 0;
  int           open_id = 0;
  int           open_words = 0;
  int           open_next = 0;
  int           open_length = 0;
  int           open_base = 0;
  logic [191:0] open_old_points;
  logic [191:0] open_new_points;

  function automatic int bank_key(int word, int base);
    return (word % 16) * 2048 + base + word / 16;
  endfunction

  function automatic int reference_refcount(int codebook);
    int count = 0;
    for (int id = 0; id < 64; id++)
      if (ref_allocated[id] && ref_stored[id] && ref_cb[id] == codebook)
        count++;
    return count;
  endfunction

  // Combine one word of the open codeblock
  function automatic void reference_word(logic [95:0] llr);
    int k = open_next;
    if (open_good) begin
      int          key = bank_key(k, open_base);
      logic [95:0] old_llr = '0;
      logic [95:0] sum = '0;
      logic [31:0] data;

      if (!open_new_data) begin
        logic [38:0] code = ref_bank.exists(key) ? ref_bank[key] : 'x;
        int          status;
        if (flip_enable && !flip_stale_only && (open_base + k / 16) == int'(flip_row))
          code ^= flip_mask;
        status = hsiao_decode(code, data);
        if (status == 1)
          ref_error[ECC_CORRECTED] = 1'b1;
        if (status == 2)
          ref_error[ECC_UNCORRECTABLE] = 1'b1;
        old_llr = decompress_word(open_old_points, data);
      end

      for (int j = 0; j < 16; j++)
        if (16 * k + j < open_length)
          sum[6*j +: 6] = saturate_sum(llr_value(old_llr[6*j +: 6]), llr_value(llr[6*j +: 6]));

      expected_egress.push_back('{sop: k == 0, eop: k == open_words - 1, id: open_id[5:0], llr: sum});
      ref_sums[key] = sum;
      ref_bank[key] = hsiao_encode(compress_word(open_new_points, sum));
    end
    open_next++;
    if (open_next >= open_words)
      open_active = 1'b0;
  endfunction

  // Issue the missing words of an early close with zero LLRs
  function automatic void reference_close();
    while (open_active)
      reference_word('0);
  endfunction

  function automatic void reference_header(logic [63:0] header);
    int id = int'(header[5:0]);
    bit new_data = header[8];
    int length = int'(header[24:9]);
    int magnitude = int'(header[32:25]);
    int words = words_of(length);

    open_active = 1'b0;
    if (length == 0) begin
      ref_error[LENGTH_ZERO] = 1'b1;
      return;
    end

    open_active = 1'b1;
    open_good = 1'b0;
    open_id = id;
    open_words = words;
    open_next = 0;
    open_length = length;
    open_new_data = new_data;

    // Check in the order of the specification
    if (header[63:33] != '0)
      ref_error[RESERVED] = 1'b1;
    else if (!ref_allocated[id])
      ref_error[UNALLOCATED] = 1'b1;
    else if ((words + 15) / 16 > int'(ref_stripes[id]) + 1)
      ref_error[OVER_ALLOCATION] = 1'b1;
    else if (!new_data && !ref_stored[id])
      ref_error[NO_STORED_DATA] = 1'b1;
    else if (!new_data && length != int'(ref_length[id]))
      ref_error[LENGTH_MISMATCH] = 1'b1;
    else begin
      int rounded;
      int chosen = codebook_select(int'(ref_magnitude[id]), magnitude, new_data, ref_thresholds, rounded);
      open_good = 1'b1;
      open_base = int'(ref_base[id]);
      open_old_points = ref_codebook[ref_cb[id]];
      open_new_points = ref_codebook[chosen];
      ref_cb[id] = chosen[2:0];
      ref_magnitude[id] = rounded[5:0];
      ref_stored[id] = 1'b1;
      ref_length[id] = length[15:0];
    end
  endfunction

  // Return the number of LLRs that the beat carries
  function automatic int reference_accept(logic sop, logic [63:0] header, logic [95:0] llr);
    int count;
    if (sop) begin
      reference_close();
      reference_header(header);
    end
    if (!open_active)
      return 0;
    count = open_length - 16 * open_next;
    reference_word(llr);
    return (count > 16) ? 16 : count;
  endfunction

  function automatic void reference_core_reset();
    for (int id = 0; id < 64; id++) begin
      ref_allocated[id] = 1'b0;
      ref_stored[id] = 1'b0;
    end
    ref_error = '0;
    expected_egress.delete();
    open_active = 1'b0;
  endfunction

  // Store a codeblock's last sums again through other points
  function automatic void reference_recompress(int id, logic [191:0] points);
    for (int k = 0; k < words_of(int'(ref_length[id])); k++) begin
      int key = bank_key(k, int'(ref_base[id]));
      ref_bank[key] = hsiao_encode(compress_word(points, ref_sums[key]));
    end
  endfunction

  function automatic void reference_ring_write(logic [15:0] address, logic [23:0] data);
    if (address == ERROR_ADDRESS)
      ref_error &= ~data[9:0];
    else if (address >= TABLE_ADDRESS && address < TABLE_ADDRESS + 64) begin
      int id = int'(address - TABLE_ADDRESS);
      if (!data[23]) begin
        ref_allocated[id] = 1'b0;
        ref_stored[id] = 1'b0;
      end else if (int'(data[10:0]) + int'(data[18:11]) + 1 > 2048)
        ref_error[ALLOC_REFUSED] = 1'b1;
      else begin
        ref_allocated[id] = 1'b1;
        ref_stored[id] = 1'b0;
        ref_word_known[id] = 1'b1;
        ref_base[id] = data[10:0];
        ref_stripes[id] = data[18:11];
        ref_cb[id] = '0;
        ref_magnitude[id] = '0;
      end
    end else if (address >= STAGE_ADDRESS && address < STAGE_ADDRESS + 16)
      ref_staged[12*int'(address - STAGE_ADDRESS) +: 12] = data[11:0];
    else if (address == COMMIT_ADDRESS) begin
      int codebook = int'(data[2:0]);
      if (codebook >= CODEBOOKS || reference_refcount(codebook) != 0)
        ref_error[CB_REFUSED] = 1'b1;
      else
        ref_codebook[codebook] = ref_staged;
    end else if (address > THRESHOLD_ADDRESS && address < THRESHOLD_ADDRESS + CODEBOOKS)
      ref_thresholds[6*int'(address - THRESHOLD_ADDRESS) +: 6] = data[5:0];
  endfunction

  // Expected read value and the bits that are known
  function automatic void reference_read(input logic [15:0] address, output logic [31:0] value,
                                         output logic [31:0] known);
    value = '0;
    known = '1;
    if (address == ERROR_ADDRESS)
      value[9:0] = ref_error;
    else if (address >= TABLE_ADDRESS && address < TABLE_ADDRESS + 64) begin
      int id = int'(address - TABLE_ADDRESS);
      value[29:0] = {ref_stored[id], ref_allocated[id], ref_magnitude[id], ref_cb[id], ref_stripes[id], ref_base[id]};
      if (!ref_word_known[id])
        known[27:0] = '0;
    end else if (address >= LENGTH_ADDRESS && address < LENGTH_ADDRESS + 64) begin
      int id = int'(address - LENGTH_ADDRESS);
      value[15:0] = ref_length[id];
      if (!ref_stored[id])
        known[15:0] = '0;
    end else if (address >= CODEBOOK_ADDRESS && address < CODEBOOK_ADDRESS + 16 * CODEBOOKS) begin
      int index = int'(address - CODEBOOK_ADDRESS);
      value[11:0] = ref_codebook[index / 16][12*(index % 16) +: 12];
    end else if (address > THRESHOLD_ADDRESS && address < THRESHOLD_ADDRESS + CODEBOOKS)
      value[5:0] = ref_thresholds[6*int'(address - THRESHOLD_ADDRESS) +: 6];
    else if (address >= REFCOUNT_ADDRESS && address < REFCOUNT_ADDRESS + CODEBOOKS)
      value[6:0] = 7'(reference_refcount(int'(address - REFCOUNT_ADDRESS)));
  endfunction

  // Core side: ingress, egress and the decoder

  int unsigned cycle = 0;
  int          core_low_edges = 0;
  int          core_high_edges = 0;
  int          core_reset_edges = 0;
  bit          core_in_reset = 0;
  bit          core_checks = 0;
  bit          reported [string];

  // Ingress driver
  ingress_beat_t ingress_queue [$];
  ingress_beat_t current_beat;
  ingress_beat_t next_beat;
  bit            presenting = 0;
  bit            have_next = 0;
  bit            accepted = 0;
  bit            ingress_paused = 0;
  int            idle_left = 0;

  // Throughput window
  bit          measure_on = 0;
  longint      first_accept = -1;
  longint      last_accept = -1;
  longint      measured_llrs = 0;
  realtime     measure_start_time;
  realtime     measure_end_time;
  int unsigned accepted_beats = 0;

  // Egress record
  int unsigned  egress_beats = 0;
  bit           egress_record_on = 0;
  egress_beat_t egress_record [$];

  // Decoder buffer of eight beats
  bit   decoder_hold = 0;
  int   decoder_held = 0;
  int   decoder_granted = 0;
  int   decoder_returns = 0;
  bit   credit_at [64];
  logic last_out_active = '0;

  function automatic void fail_once(string key, string message);
    if (!reported.exists(key)) begin
      reported[key] = 1'b1;
      fail(message);
    end
  endfunction

  // A domain enters reset at the second or third edge after its reset port falls and leaves it at the second
  // or third edge after the port rises, so its ports are judged from the fourth edge after the fall to the
  // second after the rise. Ports seen live are recorded and reported once per reset.
  logic [4:0] live_ports [3];
  string      live_edges [3];
  int         live_accepts = 0;

  function automatic bit in_reset(int low_edges, int high_edges, int reset_edges);
    return low_edges >= 4 || (high_edges >= 1 && high_edges <= 2 && reset_edges >= 4);
  endfunction

  function automatic void mark_live(int domain, int port, int low_edges, int high_edges);
    string names [3] = '{"rst_n", "rst_ring_n", "rst_sns_n"};
    if (live_ports[domain] == '0)
      live_edges[domain] = (low_edges > 0) ? $sformatf("edge %0d after %s fell", low_edges, names[domain])
                                            : $sformatf("edge %0d after %s rose", high_edges, names[domain]);
    live_ports[domain][port] = 1'b1;
  endfunction

  function automatic void report_live(int domain);
    string names [5] = '{"in_ready", "out_valid", "out_active", "ring_out_valid", "sns_alarm"};
    string ports = "";
    if (live_ports[domain] != '0) begin
      for (int i = 0; i < 5; i++)
        if (live_ports[domain][i])
          ports = {ports, (ports.len() > 0) ? ", " : "", names[i]};
      fail($sformatf("%s high in reset, first at %s, %0d beats accepted (judged from edge 4 after the fall)",
                     ports, live_edges[domain], (domain == 0) ? live_accepts : 0));
    end
    live_ports[domain] = '0;
    if (domain == 0)
      live_accepts = 0;
  endfunction

  function automatic string beat_text(egress_beat_t beat);
    return $sformatf("sop %0b eop %0b id %0d llr %024h", beat.sop, beat.eop, beat.id, beat.llr);
  endfunction

  function automatic void decoder_clear_schedule();
    for (int i = 0; i < 64; i++)
      credit_at[i] = 1'b0;
    decoder_returns = 0;
  endfunction

  function automatic void receive_egress();
    egress_beat_t beat = '{sop: out_sop, eop: out_eop, id: out_id, llr: out_llr};

    egress_beats++;
    if (egress_record_on)
      egress_record.push_back(beat);

    // Account the decoder buffer
    if (decoder_granted <= 0)
      fail($sformatf("decoder received a beat without a credit, %0d beats held", decoder_held));
    else
      decoder_granted--;
    if (decoder_hold)
      decoder_held++;
    else
      credit_at[(cycle + 6) % 64] = 1'b1;

    if (expected_egress.size() == 0)
      fail($sformatf("unexpected egress beat: %s", beat_text(beat)));
    else begin
      egress_beat_t expected = expected_egress.pop_front();
      checks++;
      if (beat !== expected)
        fail($sformatf("egress beat expected %s seen %s", beat_text(expected), beat_text(beat)));
    end
  endfunction

  always @(posedge clk) begin
    cycle++;
    core_cycle = cycle;

    if (rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_reset_edges = core_low_edges;
      core_high_edges++;
      core_low_edges = 0;
      core_checks = 1'b1;
    end
    core_in_reset = in_reset(core_low_edges, core_high_edges, core_reset_edges);
    if (core_high_edges == 3)
      report_live(0);

    core_resetting = core_low_edges > 0 || core_high_edges < 5;

    // Ports of a core in reset
    if (core_in_reset) begin
      if (in_ready !== 1'b0)
        mark_live(0, 0, core_low_edges, core_high_edges);
      if (out_valid !== 1'b0)
        mark_live(0, 1, core_low_edges, core_high_edges);
      if (out_active !== 1'b0)
        mark_live(0, 2, core_low_edges, core_high_edges);
    end

    if (core_checks && !core_in_reset) begin
      // Egress beat launched at the previous edge
      if (out_valid === 1'b1)
        receive_egress();
      else if (out_valid !== 1'b0 && core_high_edges >= 5)
        fail_once("out_valid unknown", "out_valid unknown out of reset");

      // Credits taken into the input register at this edge
      if (out_credit === 1'b1 && last_out_active === 1'b1)
        decoder_granted = (decoder_granted < 8) ? decoder_granted + 1 : 8;
    end

    // Start the reference over once the core has surely entered reset
    if (core_checks && core_low_edges == 3) begin
      reference_core_reset();
      reported.delete();
    end

    if (core_checks) begin
      if (out_active === 1'b1 && last_out_active !== 1'b1) begin
        decoder_granted = 0;
        decoder_clear_schedule();
        decoder_returns = 8 - decoder_held;
      end else if (out_active !== 1'b1 && last_out_active === 1'b1) begin
        decoder_granted = 0;
        decoder_clear_schedule();
      end
      last_out_active = out_active;

      if (core_high_edges >= 5 && out_active !== 1'b1)
        fail_once("out_active low", "out_active not high after the core left reset");
      if (core_high_edges >= 5 && $isunknown(in_ready))
        fail_once("in_ready unknown", "in_ready unknown out of reset");
    end

    // Ingress beat taken at this edge, lost while rst_n is low
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      int llrs;
      llrs = 0;
      accepted = 1'b1;
      accepted_beats++;
      if (core_in_reset)
        live_accepts++;
      else if (core_low_edges == 0 && reference_on)
        llrs = reference_accept(in_sop, in_hdr, in_llr);
      if (measure_on) begin
        if (first_accept < 0) begin
          first_accept = cycle;
          measure_start_time = $realtime;
        end
        last_accept = cycle;
        measure_end_time = $realtime;
        measured_llrs += llrs;
      end
    end
  end

  // Return credits one cycle ahead of the edge that takes them
  always @(negedge clk) begin
    bit give;
    give = credit_at[(cycle + 1) % 64];
    credit_at[(cycle + 1) % 64] = 1'b0;
    if (!give && decoder_returns > 0 && last_out_active === 1'b1) begin
      give = 1'b1;
      decoder_returns--;
    end
    out_credit <= give;
  end

  // Present ingress beats, with idle cycles ahead of each
  always @(negedge clk) begin
    if (presenting && accepted)
      presenting = 1'b0;
    accepted = 1'b0;

    if (!presenting) begin
      if (!have_next && !ingress_paused && ingress_queue.size() > 0) begin
        next_beat = ingress_queue.pop_front();
        have_next = 1'b1;
        idle_left = int'(next_beat.idle);
      end
      if (have_next) begin
        if (idle_left > 0)
          idle_left--;
        else begin
          current_beat = next_beat;
          have_next = 1'b0;
          presenting = 1'b1;
        end
      end
    end

    in_valid <= presenting;
    in_sop <= presenting ? current_beat.sop : 1'b0;
    in_hdr <= presenting ? current_beat.header : '0;
    in_llr <= presenting ? current_beat.llr : '0;
  end

  function automatic void decoder_release();
    decoder_hold = 1'b0;
    decoder_returns += decoder_held;
    decoder_held = 0;
  endfunction

  // Ring side

  // Fate of a received byte
  localparam int BYTE_NONE = 0;
  localparam int BYTE_PASS = 1;
  localparam int BYTE_MAYBE = 2;
  localparam int BYTE_DROP = 3;
  localparam int BYTE_FREE = 4;

  int          ring_low_edges = 0;
  int          ring_high_edges = 0;
  int          ring_reset_edges = 0;
  bit          ring_in_reset = 0;
  bit          ring_checks = 0;
  int unsigned ring_resets = 0;
  bit          ring_tail = 0;
  bit          ring_unsure = 0;
  int unsigned tail_bytes = 0;
  int unsigned tail_bytes_after = 0;
  logic [7:0]  previous_ring_byte = '0;
  int          previous_position = 0;
  int          previous_fate = BYTE_NONE;
  bit          previous_collect = 0;
  logic        previous_ring_valid = '0;
  int          ring_position = 0;
  logic [7:0]  ring_frame_hop = '0;
  logic [7:0]  ring_frame_command = '0;
  logic [7:0]  collect_bytes [6];
  int unsigned collect_count = 0;

  // Check a byte passed on, or take a COLLECT reply byte
  function automatic void check_ring_byte();
    if (previous_collect && previous_position >= 4 && previous_position <= 9) begin
      collect_bytes[previous_position - 4] = ring_out;
      if (previous_position == 9)
        collect_count++;
    end else begin
      logic [7:0] expected;
      expected = (previous_position == 0) ? previous_ring_byte - 8'd1 : previous_ring_byte;
      checks++;
      if (ring_out !== expected)
        fail($sformatf("ring byte %0d expected %02h seen %02h", previous_position, expected, ring_out));
    end
  endfunction

  always @(posedge clk_ring) begin
    int fate;

    if (rst_ring_n !== 1'b1) begin
      if (ring_low_edges == 0)
        ring_resets++;
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_low_edges > 0)
        ring_reset_edges = ring_low_edges;
      ring_high_edges++;
      ring_low_edges = 0;
      ring_checks = 1'b1;
    end
    ring_in_reset = in_reset(ring_low_edges, ring_high_edges, ring_reset_edges);
    if (ring_high_edges == 3)
      report_live(1);

    // Byte launched at the previous edge
    if (ring_in_reset) begin
      if (ring_out_valid !== 1'b0)
        mark_live(1, 3, ring_low_edges, ring_high_edges);
    end else if (ring_checks)
      case (previous_fate)
        BYTE_NONE:
          if (ring_out_valid !== 1'b0)
            fail("ring_out_valid high without a byte received");
        BYTE_PASS:
          if (ring_out_valid !== 1'b1)
            fail($sformatf("ring byte %0d of a frame not passed on", previous_position));
          else
            check_ring_byte();
        BYTE_MAYBE:
          if (ring_out_valid === 1'b1)
            check_ring_byte();
        BYTE_DROP:
          if (ring_out_valid !== 1'b0)
            fail_once($sformatf("ring tail %0d", ring_resets),
                      $sformatf("ring byte %0d of a frame cut by a ring reset passed on, edge %0d after the rise",
                                previous_position, ring_high_edges));
        default: ;
      endcase

    // Byte received at this edge. The node takes bytes as usual until it enters reset, then nothing until
    // ring_in_valid has been low for a cycle after it left reset. A frame that starts at the fourth edge
    // after the rise may or may not be taken.
    fate = BYTE_NONE;
    if (ring_in_valid === 1'b1) begin
      if (previous_ring_valid !== 1'b1) begin
        ring_position = 0;
        ring_frame_hop = ring_in;
        ring_unsure = ring_low_edges == 0 && ring_high_edges == 4;
      end else
        ring_position++;
      if (ring_position == 1)
        ring_frame_command = ring_in;

      if (ring_low_edges >= 3 || (ring_low_edges == 0 && ring_high_edges <= 3))
        ring_tail = 1'b1;
      if (ring_tail) begin
        fate = BYTE_DROP;
        tail_bytes++;
        if (ring_low_edges == 0)
          tail_bytes_after++;
      end else if (ring_unsure)
        fate = BYTE_FREE;
      else if (ring_low_edges == 2)
        fate = BYTE_MAYBE;
      else
        fate = BYTE_PASS;
    end else begin
      ring_unsure = 1'b0;
      if (ring_low_edges == 0 && ring_high_edges >= 3)
        ring_tail = 1'b0;
    end

    previous_ring_valid = ring_in_valid;
    previous_ring_byte = ring_in;
    previous_position = ring_position;
    previous_fate = fate;
    previous_collect = ring_frame_hop == 8'h00 && ring_frame_command == COLLECT && ring_position >= 1;
  end

  // Run every ring operation in one server process, because the simulator expands a task at each of its
  // call sites and the nested ring tasks would otherwise grow the bench past what compiles quickly.
  typedef logic [7:0] frame_t [$];

  localparam int RING_FRAME = 0;
  localparam int RING_COLLECT = 1;
  localparam int RING_WRITE = 2;
  localparam int RING_READ = 3;
  localparam int RING_CHECK = 4;
  localparam int RING_WAIT_READ = 5;
  localparam int RING_COMMIT_WAIT = 6;
  localparam int RING_REFERENCE = 7;
  localparam int RING_EXPECT = 8;
  localparam int RING_RECOMPRESS = 9;

  int          operation_kind [$];
  logic [15:0] operation_address [$];
  logic [31:0] operation_data [$];
  int          operation_length [$];
  string       operation_label [$];
  logic [7:0]  operation_bytes [$];
  int unsigned operations_requested = 0;
  int unsigned operations_done = 0;
  logic [31:0] result_value [256];
  logic [7:0]  result_status0 [256];
  logic [7:0]  result_status1 [256];

  realtime     frame_end_time;
  int          pace_budget = 0;
  logic [2:0]  read_sequence = '0;
  bit          watch_ring_flags = 1'b1;

  function automatic frame_t write_frame(logic [7:0] hop, logic [15:0] address, logic [23:0] data, int bytes);
    frame_t frame = '{hop, WRITE, address[15:8], address[7:0]};
    for (int i = bytes - 1; i >= 0; i--)
      frame.push_back(data[8*i +: 8]);
    return frame;
  endfunction

  function automatic int register_bytes(logic [15:0] address);
    if (address == STATUS_ADDRESS || address == COMMIT_ADDRESS)
      return 1;
    if (address == ERROR_ADDRESS)
      return 2;
    if (address >= TABLE_ADDRESS && address < TABLE_ADDRESS + 64)
      return 3;
    if (address >= STAGE_ADDRESS && address < STAGE_ADDRESS + 16)
      return 2;
    if (address > THRESHOLD_ADDRESS && address < THRESHOLD_ADDRESS + CODEBOOKS)
      return 1;
    return 0;
  endfunction

  function automatic bit core_register(logic [15:0] address);
    return address == ERROR_ADDRESS || address == COMMIT_ADDRESS
           || (address >= TABLE_ADDRESS && address < TABLE_ADDRESS + 128)
           || (address >= CODEBOOK_ADDRESS && address < REFCOUNT_ADDRESS + CODEBOOKS);
  endfunction

  // Server side

  task automatic server_drive(input frame_t frame);
    @(negedge clk_ring);
    foreach (frame[i]) begin
      ring_in_valid = 1'b1;
      ring_in = frame[i];
      @(negedge clk_ring);
    end
    ring_in_valid = 1'b0;
    ring_in = '0;
    frame_end_time = $realtime - ring_period / 2.0;
  endtask

  task automatic server_collect(output logic [7:0] status0, output logic [7:0] status1, output logic [31:0] value);
    int unsigned count_before = collect_count;
    server_drive('{8'h00, COLLECT, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    for (int i = 0; i < 8 && collect_count == count_before; i++)
      @(negedge clk_ring);
    if (collect_count == count_before) begin
      fail("COLLECT returned no status");
      status0 = 'x;
      status1 = 'x;
      value = 'x;
      return;
    end
    status0 = collect_bytes[0];
    status1 = collect_bytes[1];
    value = {collect_bytes[2], collect_bytes[3], collect_bytes[4], collect_bytes[5]};
    pace_budget = 4 - int'(status0[2:0]);
    if (watch_ring_flags && (status0[3] || status0[6]))
      fail_once("ring flags", $sformatf("STATUS0 %02h has OVERFLOW or FRAME_ERROR set", status0));
  endtask

  // Collect until READ_SEQ moves on by one
  task automatic server_wait_read(output logic [31:0] value, output logic [7:0] status0,
                                  output logic [7:0] status1);
    logic [2:0] expected_sequence = read_sequence + 3'd1;
    for (int i = 0; i < 60; i++) begin
      server_collect(status0, status1, value);
      if (status1[0] === 1'b1 && status1[3:1] === expected_sequence) begin
        read_sequence = expected_sequence;
        return;
      end
    end
    fail("read result never arrived");
    value = 'x;
  endtask

  // Keep to the host's pacing rule before a core access
  task automatic server_pace();
    logic [7:0]  status0;
    logic [7:0]  status1;
    logic [31:0] value;
    while (pace_budget <= 0)
      server_collect(status0, status1, value);
    pace_budget--;
  endtask

  task automatic server_read(input logic [15:0] address, output logic [31:0] value, output logic [7:0] status0,
                             output logic [7:0] status1);
    if (core_register(address))
      server_pace();
    server_drive('{8'h00, READ, address[15:8], address[7:0]});
    server_wait_read(value, status0, status1);
  endtask

  task automatic server_commit_wait(output logic [31:0] took);
    logic [7:0]  status0;
    logic [7:0]  status1;
    logic [31:0] value;
    realtime     start = $realtime;
    server_read(ERROR_ADDRESS, value, status0, status1);
    do
      server_collect(status0, status1, value);
    while (status0[7] !== 1'b0 && $realtime - start < 5000.0);
    if (status0[7] !== 1'b0)
      fail($sformatf("codebook commit still pending after %0.0f ns", $realtime - start));
    took = 32'($rtoi($realtime - start));
  endtask

  initial begin : ring_server
    wait (clocks_running);
    forever begin
      int          kind;
      logic [15:0] address;
      logic [31:0] data;
      int          length;
      string       label;
      frame_t      frame;
      logic [31:0] value;
      logic [31:0] expected;
      logic [31:0] known;
      logic [7:0]  status0;
      logic [7:0]  status1;

      wait (operation_kind.size() > 0);
      value = '0;
      status0 = '0;
      status1 = '0;
      frame.delete();
      kind = operation_kind.pop_front();
      address = operation_address.pop_front();
      data = operation_data.pop_front();
      length = operation_length.pop_front();
      label = operation_label.pop_front();

      case (kind)
        RING_FRAME: begin
          for (int i = 0; i < length; i++)
            frame.push_back(operation_bytes.pop_front());
          server_drive(frame);
        end
        RING_COLLECT:
          server_collect(status0, status1, value);
        RING_WRITE: begin
          if (core_register(address))
            server_pace();
          server_drive(write_frame(8'h00, address, data[23:0], register_bytes(address)));
          reference_ring_write(address, data[23:0]);
        end
        RING_READ:
          server_read(address, value, status0, status1);
        RING_CHECK: begin
          server_read(address, value, status0, status1);
          reference_read(address, expected, known);
          expect_value(label, value & known, expected & known);
        end
        RING_WAIT_READ:
          server_wait_read(value, status0, status1);
        RING_REFERENCE:
          reference_ring_write(address, data[23:0]);
        RING_EXPECT: begin
          reference_read(address, expected, known);
          expect_value(label, data & known, expected & known);
        end
        RING_RECOMPRESS:
          reference_recompress(int'(address), ref_codebook[data[2:0]]);
        default:
          server_commit_wait(value);
      endcase

      result_value[operations_done % 256] = value;
      result_status0[operations_done % 256] = status0;
      result_status1[operations_done % 256] = status1;
      operations_done++;
    end
  end

  // Client side

  task automatic ring_operation(input int kind, input logic [15:0] address, input logic [31:0] data,
                                input int length, input string label, output logic [31:0] value,
                                output logic [7:0] status0, output logic [7:0] status1);
    int unsigned ticket = operations_requested;
    operations_requested++;
    operation_kind.push_back(kind);
    operation_address.push_back(address);
    operation_data.push_back(data);
    operation_length.push_back(length);
    operation_label.push_back(label);
    wait (operations_done > ticket);
    value = result_value[ticket % 256];
    status0 = result_status0[ticket % 256];
    status1 = result_status1[ticket % 256];
  endtask

  task automatic ring_send(input frame_t frame);
    logic [31:0] value;
    logic [7:0]  status0;
    logic [7:0]  status1;
    foreach (frame[i])
      operation_bytes.push_back(frame[i]);
    ring_operation(RING_FRAME, '0, '0, frame.size(), "", value, status0, status1);
  endtask

  task automatic ring_collect(output logic [7:0] status0, output logic [7:0] status1, output logic [31:0] value);
    ring_operation(RING_COLLECT, '0, '0, 0, "", value, status0, status1);
  endtask

  task automatic ring_status(output logic [7:0] status0, output logic [7:0] status1);
    logic [31:0] value;
    ring_operation(RING_COLLECT, '0, '0, 0, "", value, status0, status1);
  endtask

  task automatic ring_write(logic [15:0] address, logic [23:0] data);
    logic [31:0] value;
    logic [7:0]  status0;
    logic [7:0]  status1;
    ring_operation(RING_WRITE, address, data, 0, "", value, status0, status1);
  endtask

  // Apply a write to the reference alone, in order with the ring operations
  task automatic reference_write(logic [15:0] address, logic [23:0] data);
    logic [31:0] value;
    logic [7:0]  status0;
    logic [7:0]  status1;
    ring_operation(RING_REFERENCE, address, data, 0, "", value, status0, status1);
  endtask

  // Compare a value read earlier with the reference
  task automatic expect_register(logic [15:0] address, logic [31:0] seen, string what);
    logic [31:0] value;
    logic [7:0]  status0;
    logic [7:0]  status1;
    ring_operation(RING_EXPECT, address, seen, 0, what, value, status0, status1);
  endtask

  task automatic recompress(int id, int codebook);
    logic [31:0] value;
    logic [7:0]  status0;
    logic [7:0]  status1;
    ring_operation(RING_RECOMPRESS, 16'(id), 32'(codebook), 0, "", value, status0, status1);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] value);
    logic [7:0] status0;
    logic [7:0] status1;
    ring_operation(RING_READ, address, '0, 0, "", value, status0, status1);
  endtask

  task automatic ring_check(logic [15:0] address, string what);
    logic [31:0] value;
    logic [7:0]  status0;
    logic [7:0]  status1;
    ring_operation(RING_CHECK, address, '0, 0, what, value, status0, status1);
  endtask

  task automatic ring_sync();
    ring_check(ERROR_ADDRESS, "ERROR");
  endtask

  task automatic ring_read_wait(output logic [31:0] status, output logic [31:0] value);
    logic [7:0] status0;
    logic [7:0] status1;
    ring_operation(RING_WAIT_READ, '0, '0, 0, "", value, status0, status1);
    status = {16'h0, status0, status1};
  endtask

  task automatic wait_commit_done(output realtime took);
    logic [31:0] value;
    logic [7:0]  status0;
    logic [7:0]  status1;
    ring_operation(RING_COMMIT_WAIT, '0, '0, 0, "", value, status0, status1);
    took = real'(value);
  endtask

  // Check the sticky STATUS bits and clear them
  task automatic expect_status_flags(bit overflow, bit frame_error, bit core_reset);
    logic [7:0] status0;
    logic [7:0] status1;
    bit         watch = watch_ring_flags;
    watch_ring_flags = 1'b0;
    ring_status(status0, status1);
    expect_value("STATUS0 OVERFLOW, CORE_RESET, FRAME_ERROR", {status0[3], status0[5], status0[6]},
                 {overflow, core_reset, frame_error});
    ring_write(STATUS_ADDRESS, 24'h68);
    ring_status(status0, status1);
    expect_value("STATUS0 after clearing", {status0[3], status0[5], status0[6]}, 3'b000);
    watch_ring_flags = watch;
  endtask

  task automatic commit_codebook(int codebook, logic [191:0] points);
    realtime took;
    for (int e = 0; e < 16; e++)
      ring_write(STAGE_ADDRESS + 16'(e), {12'h000, points[12*e +: 12]});
    ring_write(COMMIT_ADDRESS, 24'(codebook));
    wait_commit_done(took);
  endtask

  // Sensor reads skip the queue and take no pacing
  task automatic sensor_read(input int select, output logic [31:0] value);
    ring_read(SENSOR_ADDRESS + 16'(select), value);
  endtask

  // Clear the ring-side copies after a ring reset
  function automatic void ring_reference_reset();
    ref_staged = '0;
    read_sequence = '0;
    pace_budget = 4;
  endfunction

  // Sensor alarm

  int sensor_low_edges = 0;
  int sensor_high_edges = 0;
  int sensor_reset_edges = 0;
  bit alarm_history [3];

  always @(posedge clk_sns) begin
    if (rst_sns_n !== 1'b1) begin
      sensor_low_edges++;
      sensor_high_edges = 0;
    end else begin
      if (sensor_low_edges > 0)
        sensor_reset_edges = sensor_low_edges;
      sensor_high_edges++;
      sensor_low_edges = 0;
    end
    if (sensor_high_edges == 3)
      report_live(2);

    // The macro registers its alarm, then two flops retime it
    if (in_reset(sensor_low_edges, sensor_high_edges, sensor_reset_edges) && sns_alarm !== 1'b0)
      mark_live(2, 4, sensor_low_edges, sensor_high_edges);
    if (sensor_high_edges >= 6) begin
      checks++;
      if (sns_alarm !== alarm_history[2])
        fail_once("sns_alarm follow", $sformatf("sns_alarm expected %0b seen %0b", alarm_history[2], sns_alarm));
    end

    for (int i = 2; i > 0; i--)
      alarm_history[i] = alarm_history[i - 1];
    alarm_history[0] = sensor_alarm;
  end

  // Hold the design's assertions off until every reset has acted
  initial begin : assertion_control
    $assertoff;
    wait (core_low_edges >= 4 && ring_low_edges >= 4 && sensor_low_edges >= 4);
    $asserton;
    note("assertions on, every domain in reset");
  end

  // Helpers

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // Wait until the node surely takes frames again
  task automatic wait_ring_open();
    wait (rst_ring_n === 1'b1 && ring_high_edges >= 4);
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  // Wait until every queued beat is in and every expected beat is out
  task automatic wait_idle(realtime limit = 5000.0);
    realtime     start = $realtime;
    int unsigned progress = accepted_beats + egress_beats;
    while (ingress_busy() || expected_egress.size() > 0) begin
      @(negedge clk);

      // Time out only when no beat has moved for the limit
      if (accepted_beats + egress_beats != progress) begin
        progress = accepted_beats + egress_beats;
        start = $realtime;
      end
      if ($realtime - start > limit) begin
        fail($sformatf("traffic stuck: %0d beats still queued, %0d egress beats missing",
                       ingress_queue.size() + int'(presenting) + int'(have_next), expected_egress.size()));
        ingress_queue.delete();
        have_next = 1'b0;
        expected_egress.delete();
        return;
      end
    end
    wait_core(24);
  endtask

  task automatic pulse_reset(int which, realtime length);
    if (which[0])
      rst_n = 1'b0;
    if (which[1])
      rst_ring_n = 1'b0;
    if (which[2])
      rst_sns_n = 1'b0;
    #(length);
    if (which[0])
      rst_n = 1'b1;
    if (which[1])
      rst_ring_n = 1'b1;
    if (which[2])
      rst_sns_n = 1'b1;
  endtask

  localparam int CORE = 1;
  localparam int RING = 2;
  localparam int SENSOR = 4;

  function automatic logic [95:0] random_llrs(int style);
    logic [95:0] llr;
    for (int j = 0; j < 16; j++)
      case (style)
        0: llr[6*j +: 6] = 6'(random_range(-32, 31));
        1: llr[6*j +: 6] = '0;
        2: llr[6*j +: 6] = 6'(random_range(0, 1) ? random_range(24, 31) : random_range(-32, -24));
        default: llr[6*j +: 6] = 6'(random_range(-4, 4));
      endcase
    return llr;
  endfunction

  // Build beats in one process too, so that the LLR generator is expanded once.
  typedef struct packed {
    logic        literal;
    logic        sop;
    logic [63:0] header;
    logic [7:0]  idle;
    logic [7:0]  style;
    logic [15:0] beats;
    logic [95:0] llr;
  } build_request_t;

  build_request_t build_requests [$];
  int unsigned    builds_requested = 0;
  int unsigned    builds_done = 0;

  initial begin : codeblock_builder
    forever begin
      wait (build_requests.size() > 0);
      while (build_requests.size() > 0) begin
        build_request_t request;
        request = build_requests.pop_front();
        for (int k = 0; k < int'(request.beats); k++) begin
          ingress_beat_t beat;
          beat.idle = (k == 0) ? request.idle : 8'd0;
          beat.sop = (k == 0) && request.sop;
          beat.header = (k == 0) ? request.header : '0;
          beat.llr = request.literal ? request.llr : random_llrs(int'(request.style));
          ingress_queue.push_back(beat);
        end
        builds_done++;
      end
    end
  end

  function automatic void build(build_request_t request);
    builds_requested++;
    build_requests.push_back(request);
  endfunction

  task automatic wait_built();
    wait (builds_done == builds_requested);
  endtask

  function automatic bit ingress_busy();
    return presenting || have_next || ingress_queue.size() > 0 || build_requests.size() > 0;
  endfunction

  // Queue one version of a codeblock, padding lanes past the length with noise
  function automatic void queue_codeblock(int id, int rv, bit new_data, int length, int magnitude, int idle = 0,
                                          int style = 0, int beats = -1);
    build('{literal: 1'b0, sop: 1'b1, header: make_header(id, rv, new_data, length, magnitude), idle: 8'(idle),
            style: 8'(style), beats: 16'((beats >= 0) ? beats : words_of(length)), llr: '0});
  endfunction

  function automatic void queue_raw_beat(logic sop, logic [63:0] header, int idle = 0);
    build('{literal: 1'b0, sop: sop, header: header, idle: 8'(idle), style: 8'd0, beats: 16'd1, llr: '0});
  endfunction

  function automatic void queue_beat(ingress_beat_t beat);
    build('{literal: 1'b1, sop: beat.sop, header: beat.header, idle: beat.idle, style: 8'd0, beats: 16'd1,
            llr: beat.llr});
  endfunction

  // Codebook c spreads its points over a grid whose span grows with c
  function automatic logic [191:0] standard_codebook(int codebook, int shift);
    logic [191:0] points;
    int amplitude = 2 + 4 * codebook;
    int levels [4];
    levels[0] = -amplitude;
    levels[1] = -(amplitude / 3);
    levels[2] = amplitude / 3;
    levels[3] = amplitude;
    for (int i = 0; i < 16; i++) begin
      int even = levels[i % 4] + shift;
      int odd = levels[i / 4] - shift;
      even = (even > 31) ? 31 : (even < -32) ? -32 : even;
      odd = (odd > 31) ? 31 : (odd < -32) ? -32 : odd;
      points[12*i +: 12] = {odd[5:0], even[5:0]};
    end

    // Add a duplicate point and the most negative LLR
    if (codebook == 3)
      points[12*15 +: 12] = points[12*5 +: 12];
    if (codebook == 7)
      points[11:0] = {6'h20, 6'h20};
    return points;
  endfunction

  // Build the codebooks and their shifted variants once
  logic [191:0] standard_points [8][4];

  function automatic void build_standard_points();
    for (int c = 0; c < 8; c++)
      for (int shift = 0; shift < 4; shift++)
        standard_points[c][shift] = standard_codebook(c, shift);
  endfunction

  function automatic int standard_threshold(int codebook);
    int values [8] = '{0, 3, 5, 9, 14, 20, 28, 40};
    return values[codebook];
  endfunction

  task automatic configure_codebooks();
    note("loading thresholds and codebooks");
    for (int c = 1; c < CODEBOOKS; c++)
      ring_write(THRESHOLD_ADDRESS + 16'(c), 24'(standard_threshold(c)));
    for (int c = 0; c < CODEBOOKS; c++)
      commit_codebook(c, standard_points[c][0]);
    ring_sync();
  endtask

  task automatic allocate(int id, int base, int stripes);
    ring_write(TABLE_ADDRESS + 16'(id), {1'b1, 4'b0, 8'(stripes - 1), 11'(base)});
  endtask

  task automatic free_entry(int id);
    ring_write(TABLE_ADDRESS + 16'(id), 24'h0);
  endtask

  // Read ERROR against the reference and clear it
  task automatic check_error(string what);
    ring_check(ERROR_ADDRESS, {what, ": ERROR"});
    ring_write(ERROR_ADDRESS, 24'h3ff);

    // Wait until the clear is carried out, or it can land after the next error and wipe it
    ring_sync();
  endtask

  task automatic check_entry(int id);
    ring_check(TABLE_ADDRESS + 16'(id), $sformatf("TABLE[%0d]", id));
    if (ref_stored[id])
      ring_check(LENGTH_ADDRESS + 16'(id), $sformatf("LENGTH[%0d]", id));
  endtask

  task automatic check_refcounts();
    for (int c = 0; c < CODEBOOKS; c++)
      ring_check(REFCOUNT_ADDRESS + 16'(c), $sformatf("REFCOUNT[%0d]", c));
  endtask

  // Bring every domain out of reset, starting from the bench's own random state
  task automatic power_up();
    realtime extra = real'(random_range(0, 9999)) / 1000.0;
    logic [7:0] status0;
    logic [7:0] status1;

    #(reset_length + extra);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_sns_n = 1'b1;
    ring_reference_reset();
    wait_ring(6);
    ring_write(STATUS_ADDRESS, 24'h68);
    ring_status(status0, status1);
    expect_value("STATUS0 and STATUS1 after reset", {status0, status1}, 16'h0000);
    note("out of reset");
  endtask

  // Tests

  // Traffic plan per ID, kept at queue time
  int plan_length [64];
  bit plan_stored [64];

  function automatic void plan_clear();
    for (int id = 0; id < 64; id++)
      plan_stored[id] = 1'b0;
  endfunction

  // Queue random versions, combining where the plan allows it
  task automatic queue_random_traffic(int beats, int first_id, int last_id, int max_words, int max_magnitude,
                                      bit gaps);
    int total = 0;
    while (total < beats) begin
      int id = random_range(first_id, last_id);
      bit combine = plan_stored[id] && random_range(0, 3) != 0;
      int length = combine ? plan_length[id] : random_range(1, 16 * max_words);
      int idle = (gaps && random_range(0, 3) == 0) ? random_range(1, 20) : 0;
      queue_codeblock(id, random_range(0, 3), !combine, length, random_range(0, max_magnitude), idle,
                      random_range(0, 3));
      plan_length[id] = length;
      plan_stored[id] = 1'b1;
      total += words_of(length);
    end
  endtask

  task automatic report_progress(string what);
    while (ingress_busy() || expected_egress.size() > 0) begin
      wait_core(1000);
      note($sformatf("%s: %0d beats in, %0d beats out", what, accepted_beats, egress_beats));
    end
  endtask

  task automatic wait_for_credit_hold(int beats);
    for (int i = 0; i < 4000 && decoder_held < beats; i++)
      wait_core(1);
    if (decoder_held < beats)
      fail($sformatf("decoder holds %0d beats, expected %0d", decoder_held, beats));
  endtask

  // Sustained workload

  task automatic test_workload();
    int lengths [5] = '{256, 384, 512, 768, 1024};
    int total = 0;
    longint window;
    real rate;

    configure_codebooks();
    for (int id = 0; id < 8; id++)
      allocate(id, 4 * id, 4);
    ring_sync();

    // Queue versions of one ID back to back, then move to another
    while (total < 4096) begin
      int id = random_range(0, 7);
      int length = lengths[random_range(0, 4)];
      int versions = random_range(2, 4);
      for (int v = 0; v < versions; v++)
        queue_codeblock(id, v, v == 0, length, random_range(0, 90), 0, (v == 0) ? 0 : random_range(0, 3));
      total += versions * words_of(length);
    end
    note($sformatf("%0d beats queued back to back", total));

    measure_on = 1'b1;
    report_progress("workload");
    wait_idle();
    measure_on = 1'b0;

    window = last_accept - first_accept + 1;
    rate = real'(measured_llrs) / real'(window);
    note($sformatf("%0d LLRs in %0d cycles", measured_llrs, window));
    $display("FIGURE llr_per_cycle %0.3f", rate);
    $display("FIGURE workload_start_ns %0.1f", measure_start_time);
    $display("FIGURE workload_end_ns %0.1f", measure_end_time);
    checks++;
    if (rate < 16.0)
      fail($sformatf("sustained ingress %0.3f LLRs per cycle, 16 required", rate));

    check_error("workload");
    check_refcounts();
    for (int id = 0; id < 8; id++)
      check_entry(id);
  endtask

  // Short codeblocks

  task automatic short_versions(int id, int length, int versions, int idle);
    for (int v = 0; v < versions; v++)
      queue_codeblock(id, v, v == 0, length, random_range(0, 70), (v == 0) ? idle : 0, random_range(0, 3));
  endtask

  // Store A, B and C, send them again back to back, then read them back after a gap
  task automatic abc_case(int words_c, bit combine);
    int lengths [3];
    lengths[0] = 17 * 16 - 3;
    lengths[1] = 7 * 16 - 5;
    lengths[2] = words_c * 16;
    note($sformatf("A 17, B 7, C %0d words back to back, %s", words_c, combine ? "combining" : "new data"));
    for (int i = 0; i < 3; i++)
      queue_codeblock(20 + i, 0, 1, lengths[i], 20, 30);
    wait_idle();
    for (int i = 0; i < 3; i++)
      queue_codeblock(20 + i, 1, !combine, lengths[i], random_range(0, 60), 0, random_range(0, 3));
    wait_idle();
    for (int i = 0; i < 3; i++)
      queue_codeblock(20 + i, 2, 0, lengths[i], 0, 30, 1);
    wait_idle();
    check_error($sformatf("A, B and C with C of %0d words", words_c));
  endtask

  task automatic test_short();
    int words [6] = '{1, 2, 4, 5, 8, 9};
    int lengths [6];
    int sent_before;

    configure_codebooks();
    for (int id = 0; id < 24; id++)
      allocate(id, 4 * id, 4);
    ring_sync();

    // Offer two credits past the eighth, which the block must ignore
    note("decoder holding, two credits past the eighth");
    decoder_hold = 1'b1;
    decoder_returns += 2;
    wait_core(8);
    sent_before = egress_beats;
    for (int i = 0; i < 12; i++)
      queue_codeblock(i, 0, 1, 16, 8);
    wait_core(400);
    expect_value("beats sent on eight credits", egress_beats - sent_before, 8);
    decoder_release();
    wait_idle();

    note("short codeblocks of different IDs back to back");
    for (int i = 0; i < 6; i++) begin
      lengths[i] = 16 * words[i] - random_range(0, 15);
      queue_codeblock(i, 0, 1, lengths[i], random_range(0, 60));
    end
    for (int i = 0; i < 6; i++)
      queue_codeblock(i, 1, 0, lengths[i], random_range(0, 60), 0, random_range(0, 3));
    wait_idle();
    check_error("different IDs");

    note("versions of one ID back to back");
    for (int i = 0; i < 6; i++)
      short_versions(6 + i, 16 * words[i] - random_range(0, 15), 4, 0);
    wait_idle();
    for (int i = 0; i < 6; i++)
      short_versions(12 + i, 16 * words[i], 3, 0);
    wait_idle();
    check_error("versions of one ID");

    note("random short codeblocks");
    plan_clear();
    queue_random_traffic(300, 0, 11, 9, 80, 1'b0);
    wait_idle();
    check_error("random short codeblocks");

    abc_case(1, 1'b1);
    abc_case(2, 1'b1);
    abc_case(9, 1'b1);
    abc_case(1, 1'b0);

    note("A, B and C repeated on their own IDs");
    short_versions(20, 17 * 16, 3, 0);
    short_versions(21, 7 * 16 - 1, 3, 0);
    short_versions(22, 16, 4, 0);
    wait_idle();
    for (int i = 0; i < 3; i++)
      queue_codeblock(20 + i, 3, 0, int'(ref_length[20 + i]), 0, 30, 1);
    wait_idle();

    check_error("short");
    check_refcounts();
    for (int id = 20; id < 23; id++)
      check_entry(id);
  endtask

  // Versions with and without gaps

  task automatic replay(beat_list_t versions, int idle);
    foreach (versions[i]) begin
      ingress_beat_t beat = versions[i];
      if (beat.sop)
        beat.idle = 8'(idle);
      queue_beat(beat);
    end
  endtask

  task automatic test_gaps();
    int           lengths [6] = '{5, 20, 260, 70, 256, 140};
    beat_list_t   versions;
    beat_list_t   readback;
    egress_list_t first_pass;

    configure_codebooks();
    for (int id = 0; id < 6; id++)
      allocate(id, 4 * id, 4);
    ring_sync();

    // Build the versions once while the driver waits
    ingress_paused = 1'b1;
    for (int id = 0; id < 6; id++)
      queue_codeblock(id, 0, 1, lengths[id], 8 + 6 * id);

    // Stored 1.0 plus 1.375 reaches the 2.5 threshold only after rounding
    queue_codeblock(0, 1, 0, lengths[0], 11, 0, 3);
    queue_codeblock(0, 2, 0, lengths[0], 13, 0, 3);
    queue_codeblock(0, 3, 0, lengths[0], 3, 0, 2);
    for (int v = 1; v < 4; v++)
      queue_codeblock(1, v, 0, lengths[1], 11 + v, 0, v);
    for (int round = 1; round < 4; round++)
      for (int id = 2; id < 6; id++)
        queue_codeblock(id, round, 0, lengths[id], random_range(0, 60), 0, random_range(0, 3));
    for (int i = 0; i < 6; i++)
      queue_codeblock(i % 2, 0, 0, lengths[i % 2], random_range(0, 30), 0, random_range(0, 3));
    wait_built();
    versions = ingress_queue;
    ingress_queue.delete();

    // Zero LLRs return the stored words
    for (int id = 0; id < 6; id++)
      queue_codeblock(id, 0, 0, lengths[id], 0, 40, 1);
    wait_built();
    readback = ingress_queue;
    ingress_queue.delete();
    ingress_paused = 1'b0;

    for (int pass = 0; pass < 2; pass++) begin
      note((pass == 0) ? "version versions with no gaps" : "version versions with 40-cycle gaps");
      egress_record.delete();
      egress_record_on = 1'b1;
      replay(versions, (pass == 0) ? 0 : 40);
      wait_idle();
      replay(readback, 40);
      wait_idle();
      egress_record_on = 1'b0;
      if (pass == 0)
        first_pass = egress_record;
    end

    checks++;
    if (first_pass.size() != egress_record.size())
      fail($sformatf("egress of the two passes has %0d and %0d beats", first_pass.size(), egress_record.size()));
    else
      foreach (first_pass[i])
        if (first_pass[i] !== egress_record[i]) begin
          fail($sformatf("beat %0d differs between passes: %s and %s", i, beat_text(first_pass[i]),
                         beat_text(egress_record[i])));
          break;
        end
    note($sformatf("both passes gave %0d equal egress beats", egress_record.size()));

    check_error("gaps");
    check_refcounts();
    for (int id = 0; id < 6; id++)
      check_entry(id);
  endtask

  // Reference model cases

  logic [39:0]  case_setup [4096];
  logic [169:0] case_input [8192];
  logic [104:0] case_output [8192];

  function automatic bit case_file_exists(string path);
    int file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic run_case(string name, output egress_list_t egress);
    string prefix = {"tests/cases/", name};
    int    inputs = 0;
    int    outputs = 0;
    bit    ended;

    if (!case_file_exists({prefix, ".setup.hex"}) || !case_file_exists({prefix, ".in.hex"})
        || !case_file_exists({prefix, ".out.hex"})) begin
      fail($sformatf("case %s: files missing under tests/cases", name));
      return;
    end
    for (int i = 0; i < 4096; i++)
      case_setup[i] = 'x;
    for (int i = 0; i < 8192; i++) begin
      case_input[i] = 'x;
      case_output[i] = 'x;
    end
    $readmemh({prefix, ".setup.hex"}, case_setup);
    $readmemh({prefix, ".in.hex"}, case_input);
    $readmemh({prefix, ".out.hex"}, case_output);

    // Start from free entries, no errors, and zero codebooks and thresholds
    note($sformatf("case %s", name));
    for (int id = 0; id < 64; id++)
      free_entry(id);
    ring_write(ERROR_ADDRESS, 24'h3ff);
    for (int e = 0; e < 16; e++)
      ring_write(STAGE_ADDRESS + 16'(e), 24'h0);
    for (int c = 0; c < CODEBOOKS; c++) begin
      realtime took;
      ring_write(COMMIT_ADDRESS, 24'(c));
      wait_commit_done(took);
    end
    for (int c = 1; c < CODEBOOKS; c++)
      ring_write(THRESHOLD_ADDRESS + 16'(c), 24'h0);

    // Apply the ring writes
    ended = 1'b0;
    for (int i = 0; i < 4096 && !ended; i++) begin
      if ($isunknown(case_setup[i]))
        break;
      if (case_setup[i] == 40'hff_ffff_ffff)
        ended = 1'b1;
      else begin
        logic [15:0] address = case_setup[i][39:24];
        if (register_bytes(address) == 0)
          fail($sformatf("case %s: setup writes %04h, which takes no write", name, address));
        ring_write(address, case_setup[i][23:0]);
        if (address == COMMIT_ADDRESS) begin
          realtime took;
          wait_commit_done(took);
        end
      end
    end
    if (!ended)
      fail($sformatf("case %s: setup list has no end line", name));
    ring_sync();

    // Expect the file's egress instead of the bench's own
    reference_on = 1'b0;
    ended = 1'b0;
    for (int i = 0; i < 8192 && !ended; i++) begin
      if ($isunknown(case_output[i]))
        break;
      if (case_output[i][104])
        ended = 1'b1;
      else begin
        expected_egress.push_back('{sop: case_output[i][103], eop: case_output[i][102], id: case_output[i][101:96],
                                    llr: case_output[i][95:0]});
        outputs++;
      end
    end
    if (!ended)
      fail($sformatf("case %s: output list has no end line", name));

    ended = 1'b0;
    egress_record.delete();
    egress_record_on = 1'b1;
    for (int i = 0; i < 8192 && !ended; i++) begin
      if ($isunknown(case_input[i]))
        break;
      if (case_input[i][169])
        ended = 1'b1;
      else begin
        queue_beat('{idle: case_input[i][168:161], sop: case_input[i][160], header: case_input[i][159:96],
                     llr: case_input[i][95:0]});
        inputs++;
      end
    end
    if (!ended)
      fail($sformatf("case %s: input list has no end line", name));

    wait_idle();
    egress_record_on = 1'b0;
    egress = egress_record;
    reference_on = 1'b1;
    note($sformatf("case %s: %0d beats in, %0d beats out", name, inputs, outputs));
  endtask

  task automatic test_cases();
    string        list = "mixed,gaps,gaps_idle,errors";
    string        names [$];
    string        name = "";
    egress_list_t gaps_egress;
    egress_list_t idle_egress;
    bit           have_gaps;
    bit           have_idle;

    void'($value$plusargs("cases=%s", list));
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0)
          names.push_back(name);
        name = "";
      end else
        name = {name, string'(list[i])};

    foreach (names[i]) begin
      egress_list_t egress;
      run_case(names[i], egress);
      if (names[i] == "gaps") begin
        gaps_egress = egress;
        have_gaps = 1'b1;
      end
      if (names[i] == "gaps_idle") begin
        idle_egress = egress;
        have_idle = 1'b1;
      end
    end

    // The same versions with and without gaps give the same egress
    if (have_gaps && have_idle) begin
      checks++;
      if (gaps_egress.size() != idle_egress.size())
        fail("cases gaps and gaps_idle sent different numbers of beats");
      else
        foreach (gaps_egress[i])
          if (gaps_egress[i] !== idle_egress[i]) begin
            fail($sformatf("cases gaps and gaps_idle differ at beat %0d", i));
            break;
          end
    end
  endtask

  // Error cases

  // Send a bad header with its beats, then a good codeblock, and read ERROR
  task automatic bad_header(string what, logic [63:0] header, int beats);
    note(what);
    for (int k = 0; k < beats; k++)
      queue_raw_beat(k == 0, (k == 0) ? header : '0);
    queue_codeblock(1, 1, 0, int'(ref_length[1]), random_range(0, 40), 0, 3);
    wait_idle();
    check_error(what);
  endtask

  task automatic test_errors();
    logic [63:0] reserved_bit = 64'h1 << 40;

    configure_codebooks();
    allocate(1, 0, 1);
    allocate(2, 4, 2);
    allocate(3, 8, 1);
    allocate(4, 12, 2);
    ring_sync();
    queue_codeblock(1, 0, 1, 100, 20);
    queue_codeblock(2, 0, 1, 80, 20);
    queue_codeblock(4, 0, 1, 300, 20);
    wait_idle();
    check_error("stored codeblocks");

    // Header checks, alone and in pairs where the order decides
    bad_header("length 0, then orphan beats", make_header(1, 1, 0, 0, 10), 3);
    bad_header("reserved bit", make_header(2, 1, 0, 80, 5) | reserved_bit, 5);
    bad_header("reserved bit and length 0", make_header(2, 1, 0, 0, 5) | (64'h1 << 63), 1);
    bad_header("unallocated ID", make_header(9, 0, 1, 40, 5), 3);
    bad_header("unallocated ID and reserved bit", make_header(9, 0, 1, 40, 5) | (64'h1 << 33), 3);
    bad_header("over allocation", make_header(1, 0, 1, 300, 5), 19);
    bad_header("over allocation and no stored data", make_header(3, 0, 0, 300, 5), 19);
    bad_header("no stored data", make_header(3, 0, 0, 50, 5), 4);
    bad_header("no stored data and another length", make_header(3, 0, 0, 60, 5), 4);
    bad_header("length mismatch", make_header(1, 2, 0, 101, 5), 7);
    bad_header("length mismatch with fewer words", make_header(4, 1, 0, 200, 5), 13);

    note("early in_sop closes a combining version");
    queue_codeblock(2, 1, 0, 80, 12, 0, 0, 2);
    queue_codeblock(1, 2, 0, 100, 12, 0, 3);
    wait_idle();
    note("early in_sop closes a new-data version of another length");
    queue_codeblock(2, 2, 1, 96, 12, 0, 0, 3);
    queue_codeblock(4, 2, 0, 300, 12, 0, 3);
    wait_idle();
    check_entry(2);
    queue_codeblock(2, 3, 0, 96, 0, 20, 1);
    wait_idle();
    note("early in_sop closes a dropped codeblock");
    queue_raw_beat(1'b1, make_header(9, 0, 1, 64, 5));
    queue_codeblock(2, 3, 0, 96, 4, 0, 3);
    wait_idle();
    check_error("early in_sop");

    note("orphan beats");
    for (int i = 0; i < 3; i++)
      queue_raw_beat(1'b0, '0, (i == 0) ? 10 : 0);
    queue_codeblock(1, 3, 0, 100, 7, 0, 3);
    wait_idle();
    check_error("orphan beats");

    note("allocation past row 2048");
    allocate(5, 200, 2);
    allocate(5, 2040, 9);
    allocate(6, 2038, 10);
    ring_sync();
    check_entry(5);
    check_entry(6);
    check_error("allocation past row 2048");
    queue_codeblock(6, 0, 1, 2320, 30);
    queue_codeblock(6, 1, 0, 2320, 0, 30, 1);
    wait_idle();

    check_error("errors");
    check_refcounts();
    for (int id = 1; id < 7; id++)
      check_entry(id);
    check_entry(9);

    note("a free keeps the table word");
    free_entry(4);
    ring_sync();
    check_entry(4);
    check_refcounts();
  endtask

  // Control ring

  task automatic expect_frame_error(string what, frame_t frame);
    note(what);
    ring_send(frame);
    expect_status_flags(1'b0, 1'b1, 1'b0);
  endtask

  // Keep a commit pending behind a codeblock that still uses the codebook as its old one
  task automatic open_codeblock_on_old(int id, int length, int first_magnitude, int second_magnitude);
    queue_codeblock(id, 0, 1, length, first_magnitude);
    wait_idle();
    queue_codeblock(id, 1, 0, length, second_magnitude, 0, 0, 1);
    wait_idle();
  endtask

  task automatic close_open_codeblock(int id);
    int words = words_of(int'(ref_length[id]));
    for (int k = 1; k < words; k++)
      queue_raw_beat(1'b0, '0);
    wait_idle();
  endtask

  task automatic test_ring();
    logic [7:0]  status0;
    logic [7:0]  status1;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] known;
    realtime     took;
    int          landed;
    int unsigned tail_before;
    int unsigned starts;

    configure_codebooks();
    allocate(10, 40, 4);
    ring_sync();

    note("frames for other nodes pass with the hop count decremented");
    ring_send(write_frame(8'h01, THRESHOLD_ADDRESS + 16'd1, 24'h3f, 1));
    ring_send('{8'h02, READ, 8'h00, 8'h01});
    ring_send('{8'h05, COLLECT, 8'h00, 8'h00, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66});
    ring_send('{8'hff, 8'h55, 8'h12});
    ring_send('{8'h07});
    ring_status(status0, status1);
    expect_value("STATUS after frames for other nodes", {status0[6:0], status1[3:1]}, {7'h00, read_sequence});
    ring_check(THRESHOLD_ADDRESS + 16'd1, "THRESHOLD[1] after a write for another node");

    note("short frames, unknown commands and addresses");
    watch_ring_flags = 1'b0;
    expect_frame_error("write without data", '{8'h00, WRITE, 8'h03, 8'h81});
    expect_frame_error("table write with one data byte", '{8'h00, WRITE, 8'h01, 8'h0b, 8'h80});
    expect_frame_error("read without its address", '{8'h00, READ, 8'h00});
    expect_frame_error("short COLLECT", '{8'h00, COLLECT, 8'h00, 8'h00, 8'h00, 8'h00});
    expect_frame_error("unknown command", '{8'h00, 8'h07, 8'h03, 8'h81, 8'h11});
    expect_frame_error("hop count alone", '{8'h00});
    expect_frame_error("write to an unnamed address", write_frame(8'h00, 16'h0600, 24'h12, 2));
    expect_frame_error("read of a write-only register", '{8'h00, READ, 8'h02, 8'h00});
    expect_frame_error("write to LENGTH", write_frame(8'h00, LENGTH_ADDRESS + 16'd10, 24'h0040, 2));
    expect_frame_error("write to CODEBOOK", write_frame(8'h00, CODEBOOK_ADDRESS + 16'd33, 24'h0abc, 2));
    expect_frame_error("write to REFCOUNT", write_frame(8'h00, REFCOUNT_ADDRESS + 16'd1, 24'h0005, 2));
    expect_frame_error("write to THRESHOLD[0]", write_frame(8'h00, THRESHOLD_ADDRESS, 24'h01, 1));
    starts = sensor_starts;
    expect_frame_error("write to SENSOR", write_frame(8'h00, SENSOR_ADDRESS + 16'd1, 24'h0000, 2));
    wait_ring(40);
    expect_value("conversions started by a SENSOR write", sensor_starts - starts, 0);
    watch_ring_flags = 1'b1;
    check_entry(11);
    ring_check(THRESHOLD_ADDRESS + 16'd1, "THRESHOLD[1] after bad frames");
    ring_check(CODEBOOK_ADDRESS + 16'd33, "CODEBOOK[2][1] after a write to it");
    check_refcounts();

    note("bytes past the register are ignored");
    ring_send('{8'h00, WRITE, 8'h03, 8'h82, 8'h07, 8'h11, 8'h22});
    reference_write(THRESHOLD_ADDRESS + 16'd2, 24'h07);
    ring_check(THRESHOLD_ADDRESS + 16'd2, "THRESHOLD[2] written with extra bytes");
    ring_write(THRESHOLD_ADDRESS + 16'd2, 24'(standard_threshold(2)));

    note("four core writes back to back at the pacing rule");
    ring_sync();
    ring_status(status0, status1);
    expect_value("queue depth before the burst", status0[2:0], 3'd0);
    for (int i = 0; i < 4; i++) begin
      logic [23:0] entry = {1'b1, 4'b0, 8'd0, 11'(100 + 4 * i)};
      ring_send(write_frame(8'h00, TABLE_ADDRESS + 16'(40 + i), entry, 3));
      reference_write(TABLE_ADDRESS + 16'(40 + i), entry);
    end
    ring_status(status0, status1);
    ring_sync();
    for (int i = 0; i < 4; i++)
      check_entry(40 + i);

    note("four reads back to back");
    ring_status(status0, status1);
    ring_send('{8'h00, READ, 8'h00, 8'h01});
    ring_send('{8'h00, READ, 8'h03, 8'h81});
    ring_send('{8'h00, READ, 8'h01, 8'h28});
    ring_send('{8'h00, READ, 8'h01, 8'h29});
    for (int i = 0; i < 40; i++) begin
      ring_collect(status0, status1, value);
      if (status1[3:1] === read_sequence + 3'd4)
        break;
    end
    expect_value("READ_VALID and READ_SEQ after four reads", status1[3:0], {read_sequence + 3'd4, 1'b1});
    read_sequence = read_sequence + 3'd4;
    expect_register(TABLE_ADDRESS + 16'd41, value, "read register after four reads");

    note("core writes past the pacing rule");
    open_codeblock_on_old(10, 1024, 24, 20);
    check_refcounts();
    for (int e = 0; e < 16; e++)
      ring_write(STAGE_ADDRESS + 16'(e), {12'h000, standard_points[2][1][12*e +: 12]});
    ring_send(write_frame(8'h00, COMMIT_ADDRESS, 24'd2, 1));
    wait_ring(16);
    ring_status(status0, status1);
    expect_value("commit pending behind an open codeblock", status0[7], 1'b1);
    for (int i = 0; i < 6; i++)
      ring_send(write_frame(8'h00, TABLE_ADDRESS + 16'(44 + i), {1'b1, 4'b0, 8'd0, 11'(120 + 4 * i)}, 3));
    watch_ring_flags = 1'b0;
    ring_status(status0, status1);
    expect_value("OVERFLOW and queue depth past the pacing rule", {status0[3], status0[2:0]}, {1'b1, 3'd4});
    close_open_codeblock(10);
    wait_commit_done(took);
    reference_write(COMMIT_ADDRESS, 24'd2);

    // The writes that found room land, in order, and the rest are dropped
    landed = 0;
    for (int i = 0; i < 6; i++) begin
      ring_read(TABLE_ADDRESS + 16'(44 + i), value);
      if (value[28] === 1'b1) begin
        checks++;
        if (landed != i)
          fail($sformatf("write %0d landed after write %0d was dropped", i, landed));
        landed++;
        reference_write(TABLE_ADDRESS + 16'(44 + i), {1'b1, 4'b0, 8'd0, 11'(120 + 4 * i)});
      end
    end
    checks++;
    if (landed < 3 || landed > 4)
      fail($sformatf("%0d of six writes past the pacing rule landed, 3 or 4 expected", landed));
    note($sformatf("%0d of six writes landed", landed));
    for (int i = 0; i < 6; i++)
      check_entry(44 + i);
    expect_status_flags(1'b1, 1'b0, 1'b0);
    watch_ring_flags = 1'b1;
    ring_check(CODEBOOK_ADDRESS + 16'd32, "CODEBOOK[2][0] after the commit");
    check_error("pacing");

    // The tail of a cut frame is neither passed on nor taken, and the next frame works
    note("node reset in the middle of a frame");
    tail_before = tail_bytes;
    fork
      ring_send(write_frame(8'h00, THRESHOLD_ADDRESS + 16'd1, 24'h15, 1));
      begin
        wait_ring(3);
        pulse_reset(RING, reset_length);
      end
    join
    ring_reference_reset();
    wait_ring_open();
    ring_status(status0, status1);
    expect_value("STATUS in the first frame after the ring reset", {status0, status1}, 16'h0000);
    checks++;
    if (tail_bytes == tail_before)
      fail("the ring reset cut no frame");
    note($sformatf("%0d bytes of the cut frame not passed on", tail_bytes - tail_before));
    ring_check(THRESHOLD_ADDRESS + 16'd1, "THRESHOLD[1] after a frame cut by reset");

    note("node reset during a frame that outlasts it");
    begin
      frame_t long_frame = write_frame(8'h00, THRESHOLD_ADDRESS + 16'd1, 24'h2a, 1);

      // Taken as a frame, a tail of zeros is an unknown command for this node
      for (int i = 0; i < 40; i++)
        long_frame.push_back(8'h00);
      tail_before = tail_bytes_after;
      fork
        ring_send(long_frame);
        begin
          wait_ring(3);
          pulse_reset(RING, reset_length);
        end
      join
    end
    ring_reference_reset();
    checks++;
    if (tail_bytes_after == tail_before)
      fail("the frame did not outlast the ring reset");
    note($sformatf("%0d bytes of the tail after the reset not passed on", tail_bytes_after - tail_before));
    expect_status_flags(1'b0, 1'b0, 1'b0);
    ring_check(THRESHOLD_ADDRESS + 16'd1, "THRESHOLD[1] after a frame that outlasted a reset");
    ring_write(THRESHOLD_ADDRESS + 16'd1, 24'h04);
    ring_check(THRESHOLD_ADDRESS + 16'd1, "THRESHOLD[1] written after the reset");

    note("reads collected before their results");
    pulse_reset(RING, reset_length);
    ring_reference_reset();
    wait_ring_open();
    sensor_latency = 30;
    sensor_result[2] = 12'(random_next());
    ring_send('{8'h00, READ, 8'h04, 8'h02});
    ring_status(status0, status1);
    expect_value("STATUS1 while a sensor read is pending", status1[4:0], 5'b10000);
    ring_read_wait(expected, value);
    expect_value("SENSOR[2] collected later", value, {20'h0, sensor_result[2]});
    ring_status(status0, status1);
    expect_value("sensor pending after the result", status1[4], 1'b0);
    ring_send('{8'h00, READ, 8'h00, 8'h01});
    ring_status(status0, status1);
    if (status1[3:1] === read_sequence)
      expect_value("core read pending before its result", status0[4], 1'b1);
    ring_read_wait(expected, value);
    expect_register(ERROR_ADDRESS, value, "ERROR collected later");
    sensor_latency = 8;

    table_write_sweep();

    // Read stored entries of other IDs while headers flow
    note("TABLE and LENGTH reads while headers flow");
    for (int id = 40; id < 44; id++)
      allocate(id, 1000 + 4 * (id - 40), 4);
    ring_sync();
    queue_codeblock(40, 0, 1, 100, 20);
    queue_codeblock(41, 0, 1, 250, 30);
    wait_idle();
    queue_random_traffic(300, 42, 43, 3, 80, 1'b0);
    for (int i = 0; i < 40 && ingress_busy(); i++)
      check_entry(40 + (i % 2));
    wait_idle();
    check_error("ring");
  endtask

  // Time a table write against a header of the same ID; return 1 when the write went first
  task automatic table_write_trial(realtime offset, output int outcome);
    int          id = 12;
    logic [23:0] entry = {1'b1, 4'b0, 8'd0, 11'd300};
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] known;
    realtime     start;
    realtime     last_byte;

    allocate(id, 200, 1);
    ring_sync();
    @(negedge clk_ring);
    start = $realtime + ring_period;
    last_byte = start + 6.0 * ring_period + ring_period / 2.0;
    fork
      ring_send(write_frame(8'h00, TABLE_ADDRESS + 16'(id), entry, 3));
      begin
        wait_until(last_byte + offset - clk_period);
        queue_codeblock(id, 0, 1, 32, 20);
      end
    join
    wait_idle();
    ring_read(TABLE_ADDRESS + 16'(id), value);

    // Header first: the allocation clears it. Write first: the header stores at the new base.
    outcome = (value[29] === 1'b1) ? 1 : 0;
    if (outcome == 1) begin
      for (int k = 0; k < 2; k++) begin
        ref_bank[bank_key(k, 300)] = ref_bank[bank_key(k, 200)];
        ref_sums[bank_key(k, 300)] = ref_sums[bank_key(k, 200)];
      end
      ref_base[id] = 11'd300;
    end else
      reference_write(TABLE_ADDRESS + 16'(id), entry);
    expect_register(TABLE_ADDRESS + 16'(id), value, $sformatf("TABLE[%0d] after a write %0.1f ns before its header", id, offset));
  endtask

  // Sweep coarse, then cycle by cycle around the change of outcome
  task automatic outcome_sweep(string what, int kind, realtime low, realtime high);
    realtime offsets [$];
    int      outcomes [$];
    realtime change = high;
    int      outcome;

    note($sformatf("%s: coarse sweep", what));
    for (realtime offset = low; offset <= high; offset += 16.0 * clk_period) begin
      sweep_trial(kind, offset, outcome);
      offsets.push_back(offset);
      outcomes.push_back(outcome);
      if (outcome == 1 && change == high)
        change = offset;
    end
    checks++;
    if (change == high) begin
      fail($sformatf("%s: no trial in %0.0f to %0.0f ns changed the outcome", what, low, high));
      return;
    end

    note($sformatf("%s: cycle by cycle around %0.1f ns", what, change));
    for (int step = -20; step <= 4; step++) begin
      realtime offset = change + real'(step) * clk_period;
      sweep_trial(kind, offset, outcome);
      offsets.push_back(offset);
      outcomes.push_back(outcome);
    end

    // Allow three cycles for where the crossing samples the ring clock
    foreach (offsets[i])
      foreach (offsets[j])
        if (offsets[j] > offsets[i] + 3.0 * clk_period && outcomes[j] < outcomes[i])
          fail_once({what, " order"}, $sformatf("%s: outcome %0d at %0.1f ns but %0d at %0.1f ns", what,
                                                  outcomes[i], offsets[i], outcomes[j], offsets[j]));
    note($sformatf("%s: %0d trials", what, offsets.size()));
  endtask

  task automatic sweep_trial(int kind, realtime offset, output int outcome);
    if (kind == 0)
      table_write_trial(offset, outcome);
    else
      commit_trial(offset, outcome);
  endtask

  task automatic table_write_sweep();
    outcome_sweep("table write against a header", 0, -40.0, 200.0);
  endtask

  // Codebook commits

  // Time a commit against a header that selects the codebook; return 1 when the commit went first
  task automatic commit_trial(realtime offset, output int outcome);
    int           id = 30;
    logic [31:0]  value;
    logic [191:0] other;
    realtime      start;
    realtime      last_byte;
    realtime      took;

    // Move the ID back to codebook 1 and stage points that codebook 4 does not hold
    queue_codeblock(id, 0, 1, 32, 10);
    wait_idle();
    if (ref_staged == ref_codebook[4]) begin
      other = (ref_codebook[4] == standard_points[4][0]) ? standard_points[4][2] : standard_points[4][0];
      for (int e = 0; e < 16; e++)
        ring_write(STAGE_ADDRESS + 16'(e), {12'h000, other[12*e +: 12]});
    end

    @(negedge clk_ring);
    start = $realtime + ring_period;
    last_byte = start + 4.0 * ring_period + ring_period / 2.0;
    fork
      ring_send(write_frame(8'h00, COMMIT_ADDRESS, 24'd4, 1));
      begin
        wait_until(last_byte + offset - clk_period);
        queue_codeblock(id, 1, 0, 32, 50);
      end
    join
    wait_idle();
    wait_commit_done(took);
    ring_read(ERROR_ADDRESS, value);

    // Refused: the header kept the old points. Committed: the header waited and stored through the new ones.
    outcome = (value[CB_REFUSED] === 1'b1) ? 0 : 1;
    if (outcome == 0)
      ref_error[CB_REFUSED] = 1'b1;
    else begin
      ref_codebook[4] = ref_staged;
      recompress(id, 4);
    end
    check_error($sformatf("commit %0.1f ns before a header", offset));

    // Read the version back through codebook 4
    queue_codeblock(id, 2, 0, 32, 0, 0, 1);
    wait_idle();
  endtask

  // Hold a one-word version that reads through codebook 1 behind a full decoder buffer, commit codebook 1 and
  // release the decoder at the given cycle modulo 16. The commit must wait until the word has decompressed
  // through the old points.
  task automatic stalled_commit_trial(int phase);
    int           id = 40;
    logic [7:0]   status0;
    logic [7:0]   status1;
    logic [191:0] points;
    realtime      took;

    note($sformatf("commit behind a stalled word, decoder released at cycle %0d modulo 16", phase));

    // Store the ID on codebook 1 and stage points that codebook 1 does not hold
    queue_codeblock(id, 0, 1, 16, 12);
    wait_idle();
    points = (ref_codebook[1] == standard_points[1][0]) ? standard_points[1][2] : standard_points[1][0];
    for (int e = 0; e < 16; e++)
      ring_write(STAGE_ADDRESS + 16'(e), {12'h000, points[12*e +: 12]});

    // Spend every credit and egress entry on sixteen words of codebook 0
    decoder_hold = 1'b1;
    queue_codeblock(41, 0, 1, 256, 0);
    wait_for_credit_hold(8);

    // Move the ID to codebook 2; its word waits for a credit
    queue_codeblock(id, 1, 0, 16, 20);
    while (ingress_busy())
      wait_core(1);
    wait_core(8);
    ring_write(COMMIT_ADDRESS, 24'd1);
    wait_ring(16);
    ring_status(status0, status1);
    expect_value("commit pending behind a stalled word that reads codebook 1", status0[7], 1'b1);

    // Release the decoder at the chosen phase
    while (cycle % 16 != phase)
      wait_core(1);
    decoder_release();
    wait_idle();
    wait_commit_done(took);
  endtask

  task automatic test_codebook();
    logic [7:0] status0;
    logic [7:0] status1;
    realtime    took;
    realtime    start;

    configure_codebooks();
    for (int id = 0; id < 8; id++)
      allocate(id, 4 * id, 4);
    allocate(30, 120, 1);
    ring_sync();

    note("commit to a referenced codebook");
    queue_codeblock(3, 0, 1, 64, 24);
    wait_idle();
    check_refcounts();
    commit_codebook(2, standard_points[2][3]);
    ring_check(CODEBOOK_ADDRESS + 16'd32, "CODEBOOK[2][0] after a refused commit");
    ring_check(CODEBOOK_ADDRESS + 16'd47, "CODEBOOK[2][15] after a refused commit");
    queue_codeblock(3, 1, 0, 64, 0, 20, 1);
    wait_idle();
    check_error("commit to a referenced codebook");
    if (CODEBOOKS < 8) begin
      ring_write(COMMIT_ADDRESS, 24'(CODEBOOKS));
      wait_commit_done(took);
      check_error("commit to a codebook past NUM_CODEBOOKS");
    end

    note("STAGE writes while a commit is pending");
    open_codeblock_on_old(4, 512, 90, 30);
    for (int e = 0; e < 16; e++)
      ring_write(STAGE_ADDRESS + 16'(e), {12'h000, standard_points[5][2][12*e +: 12]});
    // COMMIT takes bits 2:0 only
    ring_send(write_frame(8'h00, COMMIT_ADDRESS, 24'hf5, 1));
    wait_ring(16);
    ring_status(status0, status1);
    expect_value("commit pending behind an open codeblock", status0[7], 1'b1);
    watch_ring_flags = 1'b0;
    ring_send(write_frame(8'h00, STAGE_ADDRESS, 24'h123, 2));
    ring_status(status0, status1);
    expect_value("FRAME_ERROR and pending commit after a STAGE write", {status0[7], status0[6]}, 2'b11);
    expect_status_flags(1'b0, 1'b1, 1'b0);
    watch_ring_flags = 1'b1;
    close_open_codeblock(4);
    wait_commit_done(took);
    reference_write(COMMIT_ADDRESS, 24'd5);
    ring_check(CODEBOOK_ADDRESS + 16'd80, "CODEBOOK[5][0] after the commit");
    ring_check(CODEBOOK_ADDRESS + 16'd81, "CODEBOOK[5][1] after the commit");
    queue_codeblock(5, 0, 1, 48, 90);
    queue_codeblock(5, 1, 0, 48, 0, 20, 1);
    wait_idle();
    check_error("STAGE during a commit");

    note("commit under steady traffic on other codebooks");
    for (int e = 0; e < 16; e++)
      ring_write(STAGE_ADDRESS + 16'(e), {12'h000, standard_points[7][1][12*e +: 12]});
    for (int i = 0; i < 24; i++)
      queue_codeblock(random_range(0, 2), 0, 1, 16 * random_range(16, 32), random_range(0, 100));
    wait_core(400);
    ring_send(write_frame(8'h00, COMMIT_ADDRESS, 24'd7, 1));
    start = frame_end_time;
    do
      ring_status(status0, status1);
    while (status0[7] !== 1'b0 && $realtime - start < 3000.0);
    took = $realtime - start;
    note($sformatf("commit done %0.0f ns after its frame, traffic %s", took, ingress_busy() ? "still running" : "over"));
    checks++;
    if (took > 1000.0)
      fail($sformatf("commit under traffic on other codebooks took %0.0f ns, bound 1000 ns", took));
    if (!ingress_busy())
      fail("traffic ended before the commit was done");
    reference_write(COMMIT_ADDRESS, 24'd7);
    wait_idle();
    queue_codeblock(6, 0, 1, 64, 200);
    queue_codeblock(6, 1, 0, 64, 0, 20, 1);
    wait_idle();
    check_error("commit under traffic");

    note("commit against a header that selects the codebook");
    for (int id = 0; id < 8; id++)
      free_entry(id);
    ring_sync();
    outcome_sweep("commit against a header", 1, -40.0, 200.0);
    check_error("commit sweep");

    note("reference counts after a core reset");
    allocate(5, 20, 1);
    allocate(6, 24, 1);
    ring_sync();
    queue_codeblock(5, 0, 1, 48, 90);
    queue_codeblock(6, 0, 1, 64, 200);
    wait_idle();
    check_refcounts();
    pulse_reset(CORE, reset_length);
    wait_core(8);
    plan_clear();
    check_refcounts();
    ring_check(CODEBOOK_ADDRESS + 16'd80, "CODEBOOK[5][0] kept through rst_n");
    ring_check(CODEBOOK_ADDRESS + 16'd115, "CODEBOOK[7][3] kept through rst_n");
    ring_check(THRESHOLD_ADDRESS + 16'd3, "THRESHOLD[3] kept through rst_n");
    expect_status_flags(1'b0, 1'b0, 1'b1);
    check_error("after rst_n");

    note("commits of an old codebook behind a stalled word");
    allocate(40, 60, 1);
    allocate(41, 61, 1);
    ring_sync();
    for (int phase = 0; phase < 16; phase++)
      stalled_commit_trial(phase);
    check_error("commits behind a stalled word");
    check_refcounts();
  endtask

  // Resets

  task automatic flush_ingress();
    build_requests.delete();
    ingress_queue.delete();
    have_next = 1'b0;
  endtask

  task automatic test_resets();
    logic [7:0]  status0;
    logic [7:0]  status1;
    logic [31:0] value;
    realtime     took;
    realtime     sensor_start_time;

    configure_codebooks();
    for (int id = 0; id < 8; id++)
      allocate(id, 4 * id, 4);
    ring_sync();

    note("rst_n alone in mid-traffic, decoder buffer full");
    plan_clear();
    queue_random_traffic(600, 0, 7, 24, 80, 1'b1);
    wait_core(random_range(100, 400));
    decoder_hold = 1'b1;
    wait_for_credit_hold(8);
    wait_core(random_range(1, 60));
    flush_ingress();
    pulse_reset(CORE, reset_length);
    queue_codeblock(3, 0, 1, 40, 10);
    plan_clear();
    wait_core(300);
    expect_value("beats in the decoder after rst_n", decoder_held, 8);
    decoder_release();
    wait_idle();
    check_refcounts();
    ring_check(THRESHOLD_ADDRESS + 16'd3, "THRESHOLD[3] kept through rst_n");
    ring_check(CODEBOOK_ADDRESS + 16'd87, "CODEBOOK[5][7] kept through rst_n");
    check_error("after rst_n");
    expect_status_flags(1'b0, 1'b0, 1'b1);
    for (int id = 0; id < 8; id++)
      allocate(id, 4 * id, 4);
    ring_sync();
    queue_random_traffic(300, 0, 7, 24, 80, 1'b0);
    wait_idle();
    check_error("traffic after rst_n");

    note("rst_ring_n alone in mid-traffic, a sensor read pending");
    queue_random_traffic(400, 0, 7, 24, 80, 1'b1);
    wait_core(random_range(50, 300));
    for (int e = 0; e < 16; e++)
      ring_write(STAGE_ADDRESS + 16'(e), {12'h000, standard_points[6][3][12*e +: 12]});

    // The ring reset cancels a sensor read whose conversion outlasts it
    sensor_latency = 40;
    sensor_result[3] = 12'(random_next());
    ring_send('{8'h00, READ, 8'h04, 8'h03});
    sensor_start_time = $realtime;
    fork
      ring_send(write_frame(8'h00, THRESHOLD_ADDRESS + 16'd1, 24'h11, 1));
      begin
        wait_ring(random_range(1, 2));
        pulse_reset(RING, reset_length);
      end
    join
    ring_reference_reset();
    wait_ring_open();
    ring_status(status0, status1);
    expect_value("STATUS in the first frame after rst_ring_n", {status0, status1}, 16'h0000);
    wait_idle();

    // No result lands once the cancelled conversion has ended
    wait_until(sensor_start_time + 60.0 * sensor_period);
    ring_status(status0, status1);
    expect_value("STATUS1 after a sensor read cancelled by rst_ring_n", status1, 8'h00);
    ring_check(THRESHOLD_ADDRESS + 16'd1, "THRESHOLD[1] after a frame cut by rst_ring_n");

    // A commit after the ring reset copies the cleared staging points
    for (int id = 0; id < 8; id++)
      free_entry(id);
    ring_write(COMMIT_ADDRESS, 24'd6);
    wait_commit_done(took);
    ring_check(CODEBOOK_ADDRESS + 16'd96, "CODEBOOK[6][0] from cleared staging");
    ring_check(CODEBOOK_ADDRESS + 16'd105, "CODEBOOK[6][9] from cleared staging");
    commit_codebook(6, standard_points[6][0]);
    check_error("after rst_ring_n");

    note("rst_sns_n alone during a sensor read");
    sensor_alarm = 1'b1;
    wait_ring(20);
    sensor_latency = 40;
    sensor_result[1] = 12'(random_next());
    sensor_result[2] = 12'(random_next());
    ring_send('{8'h00, READ, 8'h04, 8'h01});
    #(60.0);
    pulse_reset(SENSOR, reset_length);
    wait (sensor_high_edges >= 3);
    ring_status(status0, status1);
    expect_value("sensor read pending and READ_SEQ after rst_sns_n", {status1[4], status1[3:1]}, {1'b0, read_sequence});
    sensor_latency = 6;
    sensor_read(2, value);
    expect_value("SENSOR[2] after rst_sns_n", value, {20'h0, sensor_result[2]});
    wait_ring(120);
    ring_status(status0, status1);
    expect_value("READ_SEQ long after rst_sns_n", status1[3:1], read_sequence);
    sensor_alarm = 1'b0;

    note("all resets together");
    for (int id = 0; id < 8; id++)
      allocate(id, 4 * id, 4);
    ring_sync();
    plan_clear();
    queue_random_traffic(400, 0, 7, 24, 80, 1'b1);
    wait_core(random_range(50, 300));
    sensor_latency = 40;
    sensor_alarm = 1'b1;
    ring_send('{8'h00, READ, 8'h04, 8'h00});
    fork
      ring_send(write_frame(8'h00, THRESHOLD_ADDRESS + 16'd1, 24'h22, 1));
      begin
        wait_ring(random_range(1, 2));
        flush_ingress();
        pulse_reset(CORE | RING | SENSOR, reset_length);
      end
    join
    ring_reference_reset();
    plan_clear();
    queue_codeblock(3, 0, 1, 40, 10);
    wait_ring_open();
    ring_status(status0, status1);
    expect_value("STATUS in the first frame after all resets", {status0[6], status0[4:0], status1},
                 {6'h00, 8'h00});
    wait_idle();
    sensor_latency = 6;
    sensor_result[0] = 12'(random_next());
    sensor_read(0, value);
    expect_value("SENSOR[0] after all resets", value, {20'h0, sensor_result[0]});
    sensor_alarm = 1'b0;
    check_refcounts();
    ring_check(THRESHOLD_ADDRESS + 16'd1, "THRESHOLD[1] after all resets");
    check_error("after all resets");
    watch_ring_flags = 1'b0;
    ring_write(STATUS_ADDRESS, 24'h68);
    watch_ring_flags = 1'b1;
    for (int id = 0; id < 8; id++)
      allocate(id, 4 * id, 4);
    ring_sync();
    queue_random_traffic(300, 0, 7, 24, 80, 1'b0);
    wait_idle();
    check_error("traffic after all resets");
  endtask

  // Resets across crossings

  // Assert one reset at a chosen cycle of a THRESHOLD write's crossing
  task automatic crossing_trial(int which, int step, inout int landed);
    logic [5:0]  old_value = ref_thresholds[6 +: 6];
    logic [5:0]  new_value = old_value + 6'd1;
    logic [31:0] value;
    logic [7:0]  status0;
    logic [7:0]  status1;
    realtime     start;
    realtime     last_byte;

    @(negedge clk_ring);
    start = $realtime + ring_period;
    last_byte = start + 4.0 * ring_period + ring_period / 2.0;
    fork
      ring_send(write_frame(8'h00, THRESHOLD_ADDRESS + 16'd1, 24'(new_value), 1));
      begin
        wait_until(last_byte + real'(step) * clk_period);
        pulse_reset(which, reset_length);
      end
    join

    // Access each domain as soon as it takes an access again
    if (which == CORE) begin
      queue_codeblock(5, 0, 1, 16, 4);
      plan_clear();
    end else begin
      ring_reference_reset();
      wait_ring_open();
      ring_status(status0, status1);
      expect_value("STATUS in the first frame after rst_ring_n", {status0, status1}, 16'h0000);
    end
    wait_idle();

    // The write lands once or not at all
    ring_read(THRESHOLD_ADDRESS + 16'd1, value);
    checks++;
    if (value[5:0] === new_value) begin
      ref_thresholds[6 +: 6] = new_value;
      landed++;
    end else if (value[5:0] !== old_value)
      fail($sformatf("THRESHOLD[1] is %0h after a reset at step %0d, neither %0h nor %0h", value, step,
                     old_value, new_value));
    if (which == CORE) begin
      check_error("access after rst_n");
      expect_status_flags(1'b0, 1'b0, 1'b1);
    end

    // The crossing carries the next write
    ring_write(THRESHOLD_ADDRESS + 16'd2, 24'(step % 6 + 4));
    ring_check(THRESHOLD_ADDRESS + 16'd2, "THRESHOLD[2] after the reset");
  endtask

  task automatic sensor_trial(int step, inout int completed);
    int          select = step % 4;
    logic [2:0]  sequence_before = read_sequence;
    logic [31:0] value;
    logic [7:0]  status0;
    logic [7:0]  status1;
    realtime     start;
    realtime     last_byte;

    sensor_latency = 3;
    for (int s = 0; s < 4; s++)
      sensor_result[s] = 12'(random_next());
    @(negedge clk_ring);
    start = $realtime + ring_period;
    last_byte = start + 3.0 * ring_period + ring_period / 2.0;
    fork
      ring_send('{8'h00, READ, 8'h04, 8'(select)});
      begin
        wait_until(last_byte + real'(step) * ring_period);
        pulse_reset(SENSOR, reset_length);
      end
    join
    wait (sensor_high_edges >= 3);
    wait_ring(100);

    // The read completes once with its result, or is cancelled
    ring_collect(status0, status1, value);
    checks++;
    if (status1[0] === 1'b1 && status1[3:1] === sequence_before + 3'd1) begin
      expect_value($sformatf("SENSOR[%0d] across rst_sns_n at step %0d", select, step), value,
                   {20'h0, sensor_result[select]});
      read_sequence = sequence_before + 3'd1;
      completed++;
    end else if (status1[3:1] !== sequence_before || status1[4] !== 1'b0)
      fail($sformatf("STATUS1 %02h after rst_sns_n at step %0d, READ_SEQ was %0d", status1, step, sequence_before));

    // A fresh read goes through
    sensor_read((select + 1) % 4, value);
    expect_value("SENSOR read after rst_sns_n", value, {20'h0, sensor_result[(select + 1) % 4]});
  endtask

  task automatic test_reset_sweep();
    int landed;

    configure_codebooks();
    for (int which = 0; which < 2; which++) begin
      landed = 0;
      note((which == 0) ? "rst_n over a ring write's crossing" : "rst_ring_n over a ring write's crossing");
      for (int step = -4; step < 40; step++)
        crossing_trial((which == 0) ? CORE : RING, step, landed);
      note($sformatf("%0d of 44 writes landed", landed));
    end

    landed = 0;
    note("rst_sns_n over a sensor read's crossing");
    for (int step = 0; step < 32; step++)
      sensor_trial(step, landed);
    note($sformatf("%0d of 32 sensor reads completed", landed));
    check_error("reset sweep");
  endtask

  // SEC-DED

  task automatic flip_trial(int id, logic [38:0] mask, string what);
    int unsigned flips_before = flips_done;
    flip_mask = mask;
    flip_enable = 1'b1;
    queue_codeblock(id, 1, 0, 256, random_range(0, 20), 20, 3);
    wait_idle();
    flip_enable = 1'b0;
    checks++;
    if (flips_done - flips_before < 16)
      fail($sformatf("%s: %0d of 16 words read from the bank", what, flips_done - flips_before));
    check_error(what);
  endtask

  task automatic test_secded();
    int id = 7;
    int pairs [12] = '{0, 1, 7, 30, 2, 33, 32, 38, 31, 32, 15, 36};
    int unsigned flips_before;

    configure_codebooks();
    allocate(id, 300, 1);
    ring_sync();
    queue_codeblock(id, 0, 1, 256, 30);
    wait_idle();
    check_error("stored codeblock");
    flip_row = 11'd300;

    note("single-bit errors in every bit of the word");
    for (int b = 0; b < 39; b++) begin
      flip_trial(id, 39'h1 << b, $sformatf("single error in bit %0d", b));
      if (b % 8 == 7) begin
        queue_codeblock(id, 0, 1, 256, 30);
        wait_idle();
      end
    end

    note("double-bit errors");
    for (int i = 0; i < 6; i++)
      flip_trial(id, (39'h1 << pairs[2 * i]) | (39'h1 << pairs[2 * i + 1]),
                 $sformatf("double error in bits %0d and %0d", pairs[2 * i], pairs[2 * i + 1]));

    // New-data words do not read their bank, so a faulty row sets no error bit
    note("new-data version over a faulty row");
    flips_before = flips_done;
    flip_mask = 39'h3;
    flip_enable = 1'b1;
    queue_codeblock(id, 0, 1, 256, 30, 20);
    wait_idle();
    flip_enable = 1'b0;
    expect_value("bank reads of a new-data version", flips_done - flips_before, 0);
    check_error("new-data version over a faulty row");

    // Only the stale reads of a one-word codeblock's versions are spoilt, and forwarding replaces them
    note("double-bit errors on reads replaced by forwarding");
    allocate(8, 310, 1);
    ring_sync();
    queue_codeblock(8, 0, 1, 16, 30);
    wait_idle();
    flip_row = 11'd310;
    flips_before = stale_flips;
    flip_stale_only = 1'b1;
    flip_enable = 1'b1;
    for (int v = 1; v <= 12; v++)
      queue_codeblock(8, v, 0, 16, random_range(0, 20), 0, 3);
    wait_idle();
    flip_enable = 1'b0;
    flip_stale_only = 1'b0;
    note($sformatf("%0d of 12 reads were behind a pending write-back", stale_flips - flips_before));
    check_error("errors on forwarded reads");

    queue_codeblock(id, 2, 0, 256, 0, 20, 1);
    queue_codeblock(8, 13, 0, 16, 0, 20, 1);
    wait_idle();
    check_error("SEC-DED");
    check_refcounts();
    check_entry(id);
    check_entry(8);
  endtask

  // Sensor

  task automatic test_sensor();
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0]  status0;
    logic [7:0]  status1;
    int unsigned starts;
    realtime     took;

    note("sensor reads of every select");
    for (int round = 0; round < 2; round++)
      for (int s = 0; s < 4; s++) begin
        sensor_result[s] = 12'(random_next());
        sensor_latency = random_range(2, 12);
        starts = sensor_starts;
        sensor_read(s, value);
        expect_value($sformatf("SENSOR[%0d]", s), value, {20'h0, sensor_result[s]});
        expect_value("conversions per read", sensor_starts - starts, 1);
      end

    note("second sensor read while one is pending");
    sensor_latency = 40;
    sensor_result[1] = 12'(random_next());
    sensor_result[2] = 12'(random_next());
    starts = sensor_starts;
    ring_send('{8'h00, READ, 8'h04, 8'h01});
    ring_send('{8'h00, READ, 8'h04, 8'h02});
    watch_ring_flags = 1'b0;
    ring_status(status0, status1);
    expect_value("OVERFLOW and sensor pending", {status0[3], status1[4]}, 2'b11);
    ring_read_wait(status, value);
    expect_value("SENSOR[1] of the first read", value, {20'h0, sensor_result[1]});
    wait_ring(150);
    ring_status(status0, status1);
    expect_value("READ_SEQ after the dropped read", status1[3:1], read_sequence);
    expect_value("conversions for two reads, one dropped", sensor_starts - starts, 1);
    expect_status_flags(1'b1, 1'b0, 1'b0);
    watch_ring_flags = 1'b1;

    // Either result may land first, and READ_SEQ tells which one the read register holds
    for (int round = 0; round < 2; round++) begin
      logic [31:0] sensor_value;
      logic [31:0] first_value;
      bit          have_first;

      note(round == 0 ? "sensor read, then a core read" : "core read behind a pending commit, then a sensor read");
      sensor_result[3] = 12'(random_next());
      sensor_value = {20'h0, sensor_result[3]};
      have_first = 1'b0;
      if (round == 0) begin
        sensor_latency = 20;
        ring_send('{8'h00, READ, 8'h04, 8'h03});
        ring_send('{8'h00, READ, 8'h00, 8'h01});
      end else begin
        // Hold the core read behind a commit that waits for an open codeblock
        for (int c = 1; c < CODEBOOKS; c++)
          ring_write(THRESHOLD_ADDRESS + 16'(c), 24'(standard_threshold(c)));
        commit_codebook(2, standard_points[2][0]);
        commit_codebook(3, standard_points[3][0]);
        allocate(20, 0, 4);
        ring_sync();
        open_codeblock_on_old(20, 1024, 24, 20);
        ring_status(status0, status1);
        ring_send(write_frame(8'h00, COMMIT_ADDRESS, 24'd2, 1));
        sensor_latency = 1;
        ring_send('{8'h00, READ, 8'h00, 8'h01});
        ring_send('{8'h00, READ, 8'h04, 8'h03});
        for (int i = 0; i < 30 && !have_first; i++) begin
          ring_collect(status0, status1, value);
          if (status1[0] === 1'b1 && status1[3:1] === read_sequence + 3'd1) begin
            first_value = value;
            have_first = 1'b1;
          end
        end
        close_open_codeblock(20);
      end
      for (int i = 0; i < 60; i++) begin
        ring_collect(status0, status1, value);
        if (status1[0] === 1'b1 && status1[3:1] === read_sequence + 3'd1) begin
          first_value = value;
          have_first = 1'b1;
        end
        if (status1[3:1] === read_sequence + 3'd2)
          break;
      end
      expect_value("READ_VALID and READ_SEQ after a sensor and a core read", status1[3:0],
                   {read_sequence + 3'd2, 1'b1});
      read_sequence = read_sequence + 3'd2;
      if (round == 1) begin
        wait_commit_done(took);
        reference_write(COMMIT_ADDRESS, 24'd2);
      end

      if (value === sensor_value) begin
        note("sensor result landed last");
        if (have_first)
          expect_register(ERROR_ADDRESS, first_value, "core result under the first READ_SEQ");
      end else begin
        note("core result landed last");
        expect_register(ERROR_ADDRESS, value, "core result under the last READ_SEQ");
        if (have_first)
          expect_value("sensor result under the first READ_SEQ", first_value, sensor_value);
      end
    end

    note("alarm retimed onto sns_alarm");
    for (int i = 0; i < 24; i++) begin
      @(negedge clk_sns);
      sensor_alarm = ~sensor_alarm;
      repeat (random_range(1, 8))
        @(negedge clk_sns);
    end
    sensor_alarm = 1'b0;
    repeat (8)
      @(negedge clk_sns);
  endtask

  // Run

  task automatic finish_run();
    wait_core(40);
    if (expected_egress.size() > 0)
      fail($sformatf("%0d egress beats never came out", expected_egress.size()));
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d checks, %0d failures, %0d beats in, %0d beats out", test_name, checks, failures,
             accepted_beats, egress_beats);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // Clear the bench state that has no declared start value
  function automatic void bench_init();
    for (int id = 0; id < 64; id++) begin
      ref_allocated[id] = 1'b0;
      ref_stored[id] = 1'b0;
      ref_word_known[id] = 1'b0;
      ref_cb[id] = '0;
      ref_magnitude[id] = '0;
      ref_length[id] = '0;
      plan_stored[id] = 1'b0;
      plan_length[id] = 0;
    end
    for (int c = 0; c < 8; c++)
      ref_codebook[c] = '0;
    for (int i = 0; i < 64; i++)
      credit_at[i] = 1'b0;
    for (int i = 0; i < 3; i++) begin
      live_ports[i] = '0;
      live_edges[i] = "";
      alarm_history[i] = 1'b0;
    end
    current_beat = '0;
    next_beat = '0;
  endfunction

  // Allow about twice each run's own length before the watchdog ends it
  function automatic realtime run_limit_of(string test);
    case (test)
      "cases": return 140000.0;
      "codebook": return 130000.0;
      "reset_sweep": return 170000.0;
      "ring": return 70000.0;
      "resets": return 45000.0;
      "sensor": return 16000.0;
      default: return 40000.0;
    endcase
  endfunction

  initial begin : main
    string   test;
    realtime limit;

    wait (clocks_running);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    test_name = test;
    limit = run_limit_of(test);
    void'($value$plusargs("limit_ns=%f", limit));
    note($sformatf("seed %0d, clk %0.4f ns, clk_ring %0.1f ns, clk_sns %0.1f ns", seed, clk_period,
                   ring_period, sensor_period));

    fork
      begin
        #(limit);
        fail($sformatf("watchdog: the run did not finish within %0.0f ns", limit));
        finish_run();
      end
    join_none

    power_up();
    case (test)
      "workload": test_workload();
      "short": test_short();
      "gaps": test_gaps();
      "cases": test_cases();
      "errors": test_errors();
      "ring": test_ring();
      "codebook": test_codebook();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "secded": test_secded();
      "sensor": test_sensor();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
