// Request and acknowledge crossing

module cdc_handshake (
  // sending side
  input  logic send_clk,
  input  logic send_rst,
  input  logic send_start,
  input  logic send_accept,
  output logic send_ready,
  output logic send_done,
  output logic send_far_up,
  output logic send_link_up,

  // receiving side
  input  logic receive_clk,
  input  logic receive_rst,
  output logic receive_start,
  output logic receive_valid,
  input  logic receive_done
);

  logic request;
  logic send_up;
  logic acknowledge;
  logic receive_up;
  logic receive_ready;
  logic busy;

  logic acknowledge_seen;
  logic far_up_seen;
  logic link_seen;
  logic request_seen;
  logic near_up_seen;

  // Synchronize the receiving side's state
  sync_cell #(.WIDTH(3)) u_send_sync (
    .clk(send_clk),
    .d  ({acknowledge, receive_up, receive_ready}),
    .q  ({acknowledge_seen, far_up_seen, link_seen})
  );

  // Synchronize the sending side's state
  sync_cell #(.WIDTH(2)) u_receive_sync (
    .clk(receive_clk),
    .d  ({request, send_up}),
    .q  ({request_seen, near_up_seen})
  );

  // Sending side
  assign send_ready = !send_rst && link_seen && !request && !acknowledge_seen;
  assign send_done = request && acknowledge_seen && link_seen && send_accept;
  assign send_far_up = far_up_seen;
  assign send_link_up = link_seen;

  always_ff @(posedge send_clk) begin
    send_up <= !send_rst;
  end

  // Drop the request when the far side is lost, so a reset there abandons it
  always_ff @(posedge send_clk) begin
    if (send_rst || !link_seen)
      request <= 1'b0;
    else if (send_start && send_ready)
      request <= 1'b1;
    else if (send_done)
      request <= 1'b0;
  end

  // Receiving side
  assign receive_start = receive_ready && near_up_seen && request_seen && !busy && !acknowledge;
  assign receive_valid = busy;

  always_ff @(posedge receive_clk) begin
    receive_up <= !receive_rst;
    receive_ready <= !receive_rst && near_up_seen;
  end

  // Abandon the request when the sender drops it or goes into reset
  always_ff @(posedge receive_clk) begin
    if (receive_rst || !near_up_seen || !request_seen) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else if (receive_start) begin
      busy <= 1'b1;
    end else if (busy && receive_done) begin
      busy <= 1'b0;
      acknowledge <= 1'b1;
    end
  end

  // Check the protocol
  assert property (@(posedge receive_clk) disable iff (receive_rst !== 1'b0) !(busy && acknowledge));
  assert property (@(posedge send_clk) disable iff (send_rst !== 1'b0) !(send_start && !send_ready));

endmodule
