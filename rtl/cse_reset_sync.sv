module cse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  cse_sync_cell u_sync (
    .clk(clk),
    .d(rst_n),
    .q(released)
  );

  assign rst = !released;

endmodule
