// Ring register file

module ring_regs (
  input  logic         clk_ring,
  input  logic         rst_ring,
  input  logic         clk,
  input  logic         rst_core,
  input  logic         clk_sns,
  input  logic         rst_sns,
  input  logic [7:0]   ring_in,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out,
  output logic         ring_out_valid,

  // core command port
  output logic         cmd_valid,
  output logic         cmd_write,
  output logic [15:0]  cmd_addr,
  output logic [23:0]  cmd_wdata,
  input  logic         cmd_done,
  input  logic [31:0]  cmd_rdata,
  output logic [191:0] stage_points,

  // sensor request port
  output logic         sns_req_valid,
  output logic [1:0]   sns_req_sel,
  input  logic         sns_req_done,
  input  logic [11:0]  sns_result
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic        write;
    logic        commit;
    logic [15:0] address;
    logic [23:0] data;
  } command_t;

  logic        frame_end;
  logic        frame_write;
  logic        frame_read;
  logic        frame_collect;
  logic [3:0]  frame_bytes;
  logic [15:0] frame_address;
  logic [23:0] frame_data;
  logic        collect_hold;
  logic [7:0]  status0;
  logic [7:0]  status1;
  logic [31:0] read_data;

  ring_node u_node (
    .clk_ring      (clk_ring),
    .rst_ring      (rst_ring),
    .ring_in       (ring_in),
    .ring_in_valid (ring_in_valid),
    .ring_out      (ring_out),
    .ring_out_valid(ring_out_valid),
    .status0       (status0),
    .status1       (status1),
    .read_data     (read_data),
    .collect_hold  (collect_hold),
    .frame_end     (frame_end),
    .frame_write   (frame_write),
    .frame_read    (frame_read),
    .frame_collect (frame_collect),
    .frame_bytes   (frame_bytes),
    .frame_address (frame_address),
    .frame_data    (frame_data)
  );

  // Decode the register address
  logic is_status;
  logic is_error;
  logic is_table;
  logic is_length;
  logic is_stage;
  logic is_commit;
  logic is_codebook;
  logic is_threshold;
  logic is_refcount;
  logic is_sensor;

  assign is_status = (frame_address == 16'h0000);
  assign is_error = (frame_address == 16'h0001);
  assign is_table = (frame_address[15:6] == 10'h004);
  assign is_length = (frame_address[15:6] == 10'h005);
  assign is_stage = (frame_address[15:4] == 12'h020);
  assign is_commit = (frame_address == 16'h0280);
  assign is_codebook = (frame_address[15:7] == 9'h006);
  assign is_threshold = (frame_address[15:3] == 13'h0070);
  assign is_refcount = (frame_address[15:3] == 13'h0072);
  assign is_sensor = (frame_address[15:2] == 14'h0100);

  logic       writable;
  logic       core_writable;
  logic       core_readable;
  logic [1:0] write_width;

  // THRESHOLD[0] does not exist: codebook 0 is chosen below THRESHOLD[1]
  assign core_writable = is_error || is_table || is_commit || (is_threshold && frame_address[2:0] != 3'd0);
  assign writable = core_writable || is_status || is_stage;
  assign core_readable = is_error || is_table || is_length || is_codebook || is_threshold || is_refcount;

  always_comb begin
    if (is_table)
      write_width = 2'd3;
    else if (is_error || is_stage)
      write_width = 2'd2;
    else
      write_width = 2'd1;
  end

  // Check the frame against its command
  logic write_ok;
  logic read_ok;
  logic collect_ok;

  assign write_ok = frame_end && frame_write && writable && (frame_bytes >= 4'd4 + {2'd0, write_width});
  assign read_ok = frame_end && frame_read && (core_readable || is_sensor) && (frame_bytes >= 4'd4);
  assign collect_ok = frame_end && frame_collect && (frame_bytes >= 4'd10);

  // Align the data bytes to the register width
  logic [23:0] write_value;

  always_comb begin
    case (write_width)
      2'd1: write_value = {16'd0, frame_data[23:16]};
      2'd2: write_value = {8'd0, frame_data[23:8]};
      default: write_value = frame_data;
    endcase
  end

  // Core and sensor crossings
  logic core_up;
  logic core_link_up;
  logic core_ready;
  logic core_start;
  logic core_finished;
  logic core_receive_start;
  logic sensor_up;
  logic unused_sensor_link_up;
  logic sensor_ready;
  logic sensor_start;
  logic sensor_accept_result;
  logic sensor_finished;
  logic sensor_receive_start;

  cdc_handshake u_core_link (
    .send_clk     (clk_ring),
    .send_rst     (rst_ring),
    .send_start   (core_start),
    .send_accept  (!collect_hold),
    .send_ready   (core_ready),
    .send_done    (core_finished),
    .send_far_up  (core_up),
    .send_link_up (core_link_up),
    .receive_clk  (clk),
    .receive_rst  (rst_core),
    .receive_start(core_receive_start),
    .receive_valid(cmd_valid),
    .receive_done (cmd_done)
  );

  cdc_handshake u_sensor_link (
    .send_clk     (clk_ring),
    .send_rst     (rst_ring),
    .send_start   (sensor_start),
    .send_accept  (sensor_accept_result),
    .send_ready   (sensor_ready),
    .send_done    (sensor_finished),
    .send_far_up  (sensor_up),
    .send_link_up (unused_sensor_link_up),
    .receive_clk  (clk_sns),
    .receive_rst  (rst_sns),
    .receive_start(sensor_receive_start),
    .receive_valid(sns_req_valid),
    .receive_done (sns_req_done)
  );

  // Sort the frame into its action
  command_t [QUEUE_DEPTH-1:0] queue;
  logic [2:0] queue_count;
  logic       commit_pending;
  logic       read_pending;
  logic       sensor_pending;
  logic       core_request;
  logic       core_accept;
  logic       core_overflow;
  logic       sensor_request;
  logic       sensor_accept;
  logic       sensor_overflow;
  logic       stage_write;
  logic       frame_bad;
  logic       status_write;

  assign core_request = (write_ok && core_writable) || (read_ok && core_readable);
  assign core_accept = core_request && core_up && (queue_count != 3'(QUEUE_DEPTH));
  assign core_overflow = core_request && core_up && (queue_count == 3'(QUEUE_DEPTH));

  assign sensor_request = read_ok && is_sensor;
  assign sensor_accept = sensor_request && sensor_up && !sensor_pending;
  assign sensor_overflow = sensor_request && sensor_up && sensor_pending;

  assign stage_write = write_ok && is_stage && !commit_pending;
  assign status_write = write_ok && is_status;
  assign frame_bad = (frame_end && !write_ok && !read_ok && !collect_ok) || (write_ok && is_stage && commit_pending);

  // Queue of core commands. The head stays in entry 0 and no entry is reset, so the
  // core side reads steady data even while a ring reset empties the queue.
  logic     push;
  logic     pop;
  logic     core_result;
  command_t incoming;

  assign incoming.write = frame_write;
  assign incoming.commit = is_commit;
  assign incoming.address = frame_address;
  assign incoming.data = write_value;

  assign push = core_accept;
  assign pop = core_finished && (queue_count != 3'd0);
  assign core_result = pop && !queue[0].write;

  // Empty the queue while the core is in reset
  always_ff @(posedge clk_ring) begin
    if (rst_ring || !core_up)
      queue_count <= 3'd0;
    else
      queue_count <= queue_count + {2'd0, push} - {2'd0, pop};
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    command_t following;

    if (i == QUEUE_DEPTH - 1) begin : g_last
      assign following = queue[i];
    end else begin : g_inner
      assign following = queue[i + 1];
    end

    always_ff @(posedge clk_ring) begin
      if (push && (queue_count - {2'd0, pop}) == 3'(i))
        queue[i] <= incoming;
      else if (pop)
        queue[i] <= following;
    end
  end

  always_comb begin
    commit_pending = 1'b0;
    read_pending = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (3'(i) < queue_count) begin
        commit_pending = commit_pending || queue[i].commit;
        read_pending = read_pending || !queue[i].write;
      end
    end
  end

  // Launch the head command
  assign core_start = (queue_count != 3'd0) && core_up && core_ready;

  // Capture the command on the core side
  always_ff @(posedge clk) begin
    if (rst_core) begin
      cmd_write <= 1'b0;
      cmd_addr <= 16'd0;
      cmd_wdata <= 24'd0;
    end else if (core_receive_start) begin
      cmd_write <= queue[0].write;
      cmd_addr <= queue[0].address;
      cmd_wdata <= queue[0].data;
    end
  end

  // Hold the read result for the ring side
  logic [31:0] core_response;

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_done)
      core_response <= cmd_rdata;
  end

  // Sensor request
  logic [1:0] sensor_select;
  logic       sensor_result;

  assign sensor_start = sensor_pending && sensor_up && sensor_ready;
  assign sensor_result = sensor_finished && sensor_pending;

  // Take a sensor result a cycle late when a core result lands in the same cycle
  assign sensor_accept_result = !collect_hold && !core_result;

  always_ff @(posedge clk_ring) begin
    if (rst_ring || !sensor_up)
      sensor_pending <= 1'b0;
    else if (sensor_accept)
      sensor_pending <= 1'b1;
    else if (sensor_result)
      sensor_pending <= 1'b0;
  end

  always_ff @(posedge clk_ring) begin
    if (sensor_accept)
      sensor_select <= frame_address[1:0];
  end

  always_ff @(posedge clk_sns) begin
    if (rst_sns)
      sns_req_sel <= 2'd0;
    else if (sensor_receive_start)
      sns_req_sel <= sensor_select;
  end

  // Read register
  logic       read_valid;
  logic [2:0] read_sequence;
  logic       read_posted;

  assign read_posted = (core_accept && !frame_write) || sensor_accept;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      read_data <= 32'd0;
      read_sequence <= 3'd0;
    end else if (core_result) begin
      read_data <= core_response;
      read_sequence <= read_sequence + 3'd1;
    end else if (sensor_result) begin
      read_data <= {20'd0, sns_result};
      read_sequence <= read_sequence + 3'd1;
    end
  end

  // Clear READ_VALID when a read is posted, even if an older result lands in the same cycle
  always_ff @(posedge clk_ring) begin
    if (rst_ring || read_posted)
      read_valid <= 1'b0;
    else if (core_result || sensor_result)
      read_valid <= 1'b1;
  end

  // Sticky status bits
  logic overflow;
  logic core_reset;
  logic frame_error;
  logic core_up_previous;
  logic clear_overflow;
  logic clear_core_reset;
  logic clear_frame_error;

  assign clear_overflow = status_write && write_value[3];
  assign clear_core_reset = status_write && write_value[5];
  assign clear_frame_error = status_write && write_value[6];

  // Set CORE_RESET when the core is seen entering reset. A core reset that lies
  // inside a ring reset is not reported, because STATUS starts cleared after it.
  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      overflow <= 1'b0;
      core_reset <= 1'b0;
      frame_error <= 1'b0;
      core_up_previous <= 1'b0;
    end else begin
      overflow <= (overflow && !clear_overflow) || core_overflow || sensor_overflow;
      core_reset <= (core_reset && !clear_core_reset) || (core_up_previous && !core_up);
      frame_error <= (frame_error && !clear_frame_error) || frame_bad;
      core_up_previous <= core_up;
    end
  end

  assign status0 = {commit_pending, frame_error, core_reset, read_pending, overflow, queue_count};
  assign status1 = {3'd0, sensor_pending, read_sequence, read_valid};

  // Staged codebook. In reset, clear it only once the core side has let go of the
  // command, because a commit may still be copying it.
  logic [15:0][11:0] stage;

  always_ff @(posedge clk_ring) begin
    if (rst_ring) begin
      if (!core_link_up)
        stage <= '0;
    end else if (stage_write) begin
      stage[frame_address[3:0]] <= write_value[11:0];
    end
  end

  assign stage_points = stage;

  // Check the queue bound
  assert property (@(posedge clk_ring) disable iff (rst_ring !== 1'b0) queue_count <= 3'(QUEUE_DEPTH));

endmodule
