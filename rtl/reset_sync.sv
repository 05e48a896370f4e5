// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst
);

  logic rst_n_synchronized;

  sync_cell #(.WIDTH(1)) u_sync (
    .clk(clk),
    .d  (rst_n_async),
    .q  (rst_n_synchronized)
  );

  // Bypass the synchronizer in scan mode
  assign rst = scan_mode ? !rst_n_async : !rst_n_synchronized;

endmodule
