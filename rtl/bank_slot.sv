// Bank slot

module bank_slot
  import galax_harq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // read request from the issue register
  input  logic                  read_select,
  input  logic [ROW_BITS-1:0]   read_row,

  // write broadcast
  input  logic                  write_select,
  input  logic [ROW_BITS-1:0]   write_row,
  input  logic [CODE_BITS-1:0]  write_data,

  // macro pins
  output logic                  bank_ce,
  output logic                  bank_we,
  output logic [ROW_BITS-1:0]   bank_addr,
  output logic [CODE_BITS-1:0]  bank_wdata,
  input  logic [CODE_BITS-1:0]  bank_rdata,

  // read data register
  output logic                  read_valid,
  output logic [CODE_BITS-1:0]  read_data
);

  logic                 write_pending;
  logic                 write_waited;
  logic                 write_perform;
  logic                 read_done;
  logic [ROW_BITS-1:0]  pending_row;
  logic [CODE_BITS-1:0] pending_data;
  logic                 write_clk;
  logic                 read_clk;

  // drive the macro, reads first
  assign write_perform = write_pending && !read_select;
  assign bank_ce = read_select || write_pending;
  assign bank_we = write_perform;
  assign bank_addr = read_select ? read_row : pending_row;
  assign bank_wdata = pending_data;

  // track the write register
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      write_waited <= 1'b0;
      read_done <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      write_pending <= write_select || (write_pending && !write_perform);
      write_waited <= !write_select && write_pending && !write_perform;
      read_done <= read_select;
      read_valid <= read_done;
    end
  end

  // load the write register
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_select),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    pending_row <= write_row;
    pending_data <= write_data;
  end

  // capture the macro output
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_rdata;
  end

  // check a single pending write
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_select && write_pending && !write_perform));

  // check the single wait
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_waited && !write_perform));

endmodule
