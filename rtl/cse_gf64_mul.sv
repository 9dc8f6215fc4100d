module cse_gf64_mul (
  input  logic clk,
  input  logic en,
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] product
);

  logic [31:0] x [3];
  logic [31:0] y [3];
  logic [15:0] u [9];
  logic [15:0] v [9];
  logic [30:0] piece [9];
  logic [30:0] inner [3];
  logic [62:0] part [3];
  logic [62:0] middle;
  logic [126:0] full;
  logic [126:0] full_q;
  logic [62:0] high;
  logic [66:0] fold;
  logic [2:0] over;
  logic [6:0] fold_over;

  // two Karatsuba steps, nine 16 x 16 carry-less products
  assign x[0] = a[31:0];
  assign y[0] = b[31:0];
  assign x[1] = a[63:32];
  assign y[1] = b[63:32];
  assign x[2] = a[31:0] ^ a[63:32];
  assign y[2] = b[31:0] ^ b[63:32];

  for (genvar p = 0; p < 3; p++) begin : g_part
    assign u[3 * p] = x[p][15:0];
    assign v[3 * p] = y[p][15:0];
    assign u[3 * p + 1] = x[p][31:16];
    assign v[3 * p + 1] = y[p][31:16];
    assign u[3 * p + 2] = x[p][15:0] ^ x[p][31:16];
    assign v[3 * p + 2] = y[p][15:0] ^ y[p][31:16];
    assign inner[p] = piece[3 * p] ^ piece[3 * p + 1] ^ piece[3 * p + 2];
    assign part[p] = {piece[3 * p + 1], 32'b0} ^ {16'b0, inner[p], 16'b0} ^ {32'b0, piece[3 * p]};
  end

  for (genvar q = 0; q < 9; q++) begin : g_piece
    for (genvar k = 0; k < 31; k++) begin : g_bit
      localparam int LOW = k < 16 ? 0 : k - 15;
      localparam int HIGH = k < 16 ? k : 15;
      logic [HIGH - LOW:0] terms;
      for (genvar i = LOW; i <= HIGH; i++) begin : g_term
        assign terms[i - LOW] = u[q][i] & v[q][k - i];
      end
      assign piece[q][k] = ^terms;
    end
  end

  // 127-bit product from the three 32 x 32 products
  assign middle = part[0] ^ part[1] ^ part[2];
  assign full = {part[1], 64'b0} ^ {32'b0, middle, 32'b0} ^ {64'b0, part[0]};

  always_ff @(posedge clk) begin
    if (en) begin
      full_q <= full;
    end
  end

  // reduction, x^64 = x^4 + x^3 + x + 1, folded twice because the first fold reaches bit 66
  assign high = full_q[126:64];
  assign fold = {4'b0, high} ^ {3'b0, high, 1'b0} ^ {1'b0, high, 3'b0} ^ {high, 4'b0};
  assign over = fold[66:64];
  assign fold_over = {4'b0, over} ^ {3'b0, over, 1'b0} ^ {1'b0, over, 3'b0} ^ {over, 4'b0};
  assign product = full_q[63:0] ^ fold[63:0] ^ {57'b0, fold_over};

endmodule
