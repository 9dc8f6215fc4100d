module cse_gf64_mul_tb;

  logic clk = 1'b0;
  logic en = 1'b0;
  logic [63:0] a = '0;
  logic [63:0] b = '0;
  logic [63:0] product;

  logic [191:0] vectors [64];
  int passed = 0;
  int failed = 0;
  string dir;

  always #5 clk = !clk;

  cse_gf64_mul dut (
    .clk(clk),
    .en(en),
    .a(a),
    .b(b),
    .product(product)
  );

  task automatic check(input logic [63:0] expected, input int index);
    if (product === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL vector %0d product %h expected %h", index, product, expected);
    end
  endtask

  // the testbench drives and samples at the falling edge
  function automatic void load(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "FAIL cannot read %s", path);
    $fclose(fd);
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "FAIL no +dir");
    load({dir, "/gf64.hex"});
    $readmemh({dir, "/gf64.hex"}, vectors);
    @(negedge clk);

    // one product a cycle
    for (int i = 0; i <= 64; i++) begin
      if (i > 0) check(vectors[i - 1][63:0], i - 1);
      if (i < 64) begin
        en <= 1'b1;
        a <= vectors[i][191:128];
        b <= vectors[i][127:64];
      end
      @(negedge clk);
    end

    // the product holds while en is low
    en <= 1'b0;
    a <= '1;
    b <= '1;
    repeat (3) @(negedge clk);
    check(vectors[63][63:0], 63);

    $display("cse_gf64_mul: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == 65) $display("PASS cse_gf64_mul");
    else $display("FAIL cse_gf64_mul");
    $finish;
  end

endmodule
