// Soft-bit bank model

`timescale 1ns/1ps

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  import galax_harq_tb_pkg::*;

  logic [38:0] memory [2048];

  // Start from arbitrary words, as the macro does at power-up
  initial begin
    int unsigned state;
    state = 32'h1f35_9a4d + bank_models * 32'h9e37_79b9;
    bank_models++;
    for (int row = 0; row < 2048; row++) begin
      state = state * 32'd1664525 + 32'd1013904223;
      memory[row][31:0] = state;
      state = state * 32'd1664525 + 32'd1013904223;
      memory[row][38:32] = state[31:25];
    end
  end

  // Track each row's reads until their write-back
  int unsigned edges = 0;
  int unsigned read_edges [int][$];
  bit          stale;

  always @(posedge clk) begin
    edges++;

    // Forget reads that a core reset abandons
    if (core_resetting)
      read_edges.delete();

    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      rd_out <= memory[addr_in];

      if (we_in) begin
        memory[addr_in] <= wd_in;
        check_loop(int'(addr_in));
      end else begin
        // A read behind a pending write-back of its row is stale, and the block forwards over it
        stale = read_edges.exists(int'(addr_in)) && read_edges[int'(addr_in)].size() > 0;
        if (!core_resetting)
          read_edges[int'(addr_in)].push_back(edges);
        if (flip_enable && addr_in == flip_row && (stale || !flip_stale_only)) begin
          rd_out <= memory[addr_in] ^ flip_mask;
          flips_done++;
          if (stale)
            stale_flips++;
        end
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;

      // Spoil the array when a write cannot be excluded
      if (we_in !== 1'b0)
        for (int row = 0; row < 2048; row++)
          memory[row] <= 'x;
    end
  end

  // A bank sees a read one edge after issue, so a loop of ten cycles is nine edges here.
  function automatic void check_loop(int row);
    if (read_edges.exists(row) && read_edges[row].size() > 0) begin
      int unsigned read_edge = read_edges[row].pop_front();
      if (edges - read_edge > 9)
        fail($sformatf("bank row %0d written back %0d cycles after its read issue, limit 10",
                       row, edges - read_edge + 1));
      if (read_edges[row].size() == 0)
        read_edges.delete(row);
    end
  endfunction

endmodule
