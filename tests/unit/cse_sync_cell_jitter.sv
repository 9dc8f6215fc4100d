// simulation stand-in for the synchronizer: the first stage may resolve to the
// old value once after a change, which delays the output by one cycle at random
module cse_sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta = 1'b0;
  logic missed = 1'b0;

  always @(posedge clk) begin
    if (d != meta && !missed && $urandom_range(1) == 1) begin
      missed <= 1'b1;
    end else begin
      meta <= d;
      missed <= 1'b0;
    end
    q <= meta;
  end

endmodule
