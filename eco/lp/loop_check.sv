// Loop and idle clock checks at the macro pins

`timescale 1ns/1ps

package bank_loop_check_pkg;
  import galax_harq_tb_pkg::*;

  // The read reaches the pins one cycle after its issue, so the ten-cycle loop leaves nine clk cycles from the read
  // edge to the write-back edge here.
  localparam int unsigned LOOP_LIMIT = 9;

  int unsigned write_backs = 0;
  int unsigned longest = 0;
  int unsigned next_report = 1;
  int unsigned late = 0;
  int unsigned unwritten = 0;
  int unsigned checkers = 0;
  int unsigned checkers_done = 0;

  int unsigned macro_edges = 0;
  int unsigned idle_edges = 0;
  int unsigned next_edge_report = 1;
  int unsigned idle_checkers = 0;
  int unsigned idle_checkers_done = 0;

  function automatic string bank_of(string path);
    int start;
    string number;

    start = -1;
    for (int i = 0; i + 5 <= path.len(); i++)
      if (start < 0 && path.substr(i, i + 4) == "bank[")
        start = i + 5;
    if (start < 0)
      return path;

    number = "";
    for (int i = start; i < path.len() && path[i] != "]"; i++)
      number = {number, string'(path[i])};
    return number;
  endfunction

  function automatic void count_write_back(int unsigned cycles);
    write_backs++;
    if (cycles > longest)
      longest = cycles;
    if (write_backs == next_report) begin
      note($sformatf("loop check: %0d bank write-backs checked at the pins, longest %0d clk cycles", write_backs,
                     longest));
      next_report *= 10;
    end
  endfunction

  // Sum up a failed run once every bank has checked its last reads. A passing run prints nothing at its end, where
  // BENCH PASS must stay the last line.
  function automatic void finish_bank();
    checkers_done++;
    if (checkers_done == checkers && late + unwritten > 0)
      note($sformatf("loop check: %0d of %0d bank write-backs late, %0d rows with a read never written back", late,
                     write_backs, unwritten));
  endfunction

  function automatic void count_macro_edge(bit idle);
    macro_edges++;
    if (idle)
      idle_edges++;
    if (macro_edges == next_edge_report) begin
      note($sformatf("idle check: %0d macro clock edges out of reset checked, %0d while idle", macro_edges,
                     idle_edges));
      next_edge_report *= 10;
    end
  endfunction

  function automatic void finish_idle(string macro, int unsigned own_idle);
    idle_checkers_done++;
    if (own_idle > 0)
      note($sformatf("idle check: %s clocked %0d times while idle", macro, own_idle));
    if (idle_checkers_done == idle_checkers && idle_edges > 0)
      note($sformatf("idle check: %0d of %0d macro clock edges out of reset while idle", idle_edges, macro_edges));
  endfunction

endpackage

module bank_loop_check
  import galax_harq_tb_pkg::*;
  import bank_loop_check_pkg::*;
(
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [10:0] addr_in
);

  int unsigned read_cycles [int][$];
  int unsigned reset_cycle = 0;
  bit          access = 1'b0;
  logic        write;
  logic [10:0] row;
  string       bank;

  initial begin
    bank = bank_of($sformatf("%m"));
    checkers++;
  end

  // Note the first clk edge after each core reset
  always @(negedge core_resetting)
    reset_cycle = core_cycle;

  // Take the pins at the edge of the gated clock
  always @(posedge clk) begin
    access = ce_in === 1'b1 && !$isunknown({we_in, addr_in});
    write = we_in;
    row = addr_in;
  end

  // Number the access by the bench's count of clk edges, which is complete once the gated clock falls with clk
  always @(negedge clk) begin
    if (core_resetting)
      read_cycles.delete();
    else if (access) begin
      if (write)
        check_write_back(int'(row));
      else
        read_cycles[int'(row)].push_back(core_cycle);
    end
    access = 1'b0;
  end

  // Forget the reads before the end of the last core reset. Where the gated clock gave this bank no edge in the
  // reset, they are still listed.
  function automatic void forget_abandoned(int read_row);
    while (read_cycles.exists(read_row) && read_cycles[read_row].size() > 0 && read_cycles[read_row][0] < reset_cycle)
      void'(read_cycles[read_row].pop_front());
    if (read_cycles.exists(read_row) && read_cycles[read_row].size() == 0)
      read_cycles.delete(read_row);
  endfunction

  function automatic void check_write_back(int write_row);
    int unsigned cycles;

    // Pass the writes of new-data words, which follow no read
    forget_abandoned(write_row);
    if (!read_cycles.exists(write_row))
      return;

    cycles = core_cycle - read_cycles[write_row].pop_front();
    if (read_cycles[write_row].size() == 0)
      read_cycles.delete(write_row);
    count_write_back(cycles);
    if (cycles > LOOP_LIMIT) begin
      late++;
      fail($sformatf("loop check: bank %s row %0d written back %0d clk cycles after its read, limit %0d", bank,
                     write_row, cycles, LOOP_LIMIT));
    end
  endfunction

  // Fail the rows whose oldest read still waits for their write-back when the run ends out of reset
  final begin
    int rows [$];

    if (!core_resetting) begin
      foreach (read_cycles[read_row])
        rows.push_back(read_row);
      foreach (rows[i]) begin
        forget_abandoned(rows[i]);
        if (read_cycles.exists(rows[i]) && core_cycle - read_cycles[rows[i]][0] > LOOP_LIMIT) begin
          unwritten++;
          fail($sformatf("loop check: bank %s row %0d read %0d clk cycles before the end and never written back",
                         bank, rows[i], core_cycle - read_cycles[rows[i]][0]));
        end
      end
    end
    finish_bank();
  end

endmodule

// Idle clock check of one macro. An edge at its clock pin with ce_in not high fails while the core is out of reset
// and scan_en is not high, because the gate at the pin must then pass only the cycles that access the macro.
module macro_idle_check
  import galax_harq_tb_pkg::*;
  import bank_loop_check_pkg::*;
#(
  parameter string KIND = "bank"
) (
  input logic clk,
  input logic ce_in,
  input logic scan_en
);

  int unsigned own_idle = 0;
  bit          clocked = 1'b0;
  logic        enable;
  logic        test_enable;
  bit          idle;
  string       macro;

  initial begin
    macro = KIND == "bank" ? {"bank ", bank_of($sformatf("%m"))} : KIND;
    idle_checkers++;
  end

  // Take the enables at the edge of the gated clock
  always @(posedge clk) begin
    clocked = 1'b1;
    enable = ce_in;
    test_enable = scan_en;
  end

  // Judge the edge at its fall, once the bench has counted its clk edge. An edge in the first cycle of a core reset
  // then counts as in reset, where the gate opens for the reset.
  always @(negedge clk) begin
    if (clocked && !core_resetting) begin
      idle = enable !== 1'b1 && test_enable !== 1'b1;
      count_macro_edge(idle);
      if (idle) begin
        own_idle++;
        if (own_idle == 1)
          fail($sformatf("idle check: %s clocked while idle, ce_in %b and scan_en %b out of reset", macro, enable,
                         test_enable));
      end
    end
    clocked = 1'b0;
  end

  final
    finish_idle(macro, own_idle);

endmodule

// Every bank and the table, with the test enable at the chip's port
bind fakeram7_2048x39 bank_loop_check u_loop_check (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
bind fakeram7_2048x39 macro_idle_check #(.KIND("bank")) u_idle_check (.clk(clk), .ce_in(ce_in),
  .scan_en(galax_harq_tb.dut.scan_en));
bind fakeram7_64x28 macro_idle_check #(.KIND("table")) u_idle_check (.clk(clk), .ce_in(ce_in),
  .scan_en(galax_harq_tb.dut.scan_en));
