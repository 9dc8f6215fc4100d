module cse_sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // no reset: a reset term in front of the first stage would gate the foreign signal
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
