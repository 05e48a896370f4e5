// Codeblock table model

`timescale 1ns/1ps

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0]  addr_in,
  input  logic        we_in,
  input  logic [27:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [27:0] memory [64];

  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;

      // Spoil the array when a write cannot be excluded
      if (we_in !== 1'b0)
        for (int row = 0; row < 64; row++)
          memory[row] <= 'x;
    end
  end

endmodule
