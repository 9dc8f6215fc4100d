module cse_aes_round_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic start = 1'b0;
  logic [255:0] key = '0;
  logic [127:0] block = '0;
  logic [5:0] tag = '0;
  logic busy;
  logic done;
  logic [127:0] result;
  logic [5:0] result_tag;

  logic [511:0] vectors [8];
  logic [127:0] expected [64];
  int start_cycle [64];
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int received = 0;
  int latency_max = 0;
  int latency_min = 1000;
  string dir;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  cse_aes_round #(.TAG_W(6)) dut (
    .clk(clk),
    .rst(rst),
    .start(start),
    .key(key),
    .block(block),
    .tag(tag),
    .busy(busy),
    .done(done),
    .result(result),
    .result_tag(result_tag)
  );

  // the testbench drives and samples at the falling edge
  always @(negedge clk) begin
    if (done) begin
      received <= received + 1;
      if (cycle - start_cycle[result_tag] > latency_max) latency_max = cycle - start_cycle[result_tag];
      if (cycle - start_cycle[result_tag] < latency_min) latency_min = cycle - start_cycle[result_tag];
      if (result === expected[result_tag]) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL tag %0d result %h expected %h", result_tag, result, expected[result_tag]);
      end
    end
  end

  task automatic issue(input logic [255:0] k, input logic [127:0] b, input logic [5:0] t);
    start <= 1'b1;
    key <= k;
    block <= b;
    tag <= t;
    while (busy) @(negedge clk);
    start_cycle[t] = cycle;
    @(negedge clk);
    start <= 1'b0;
    key <= 'x;
    block <= 'x;
  endtask

  function automatic void load(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "FAIL cannot read %s", path);
    $fclose(fd);
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "FAIL no +dir");
    load({dir, "/aes.hex"});
    $readmemh({dir, "/aes.hex"}, vectors);
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);

    // FIPS-197 appendix C.3, AES-256
    expected[63] = 128'h8ea2b7ca516745bfeafc49904b496089;
    issue(256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f, 128'h00112233445566778899aabbccddeeff, 6'd63);
    wait (received == 1);

    // two blocks in flight, new blocks as soon as the unit accepts them
    for (int i = 0; i < 8; i++) begin
      expected[i] = vectors[i][127:0];
    end
    for (int i = 0; i < 8; i++) begin
      issue(vectors[i][511:256], vectors[i][255:128], i[5:0]);
    end
    repeat (40) @(negedge clk);

    $display("cse_aes_round: %0d passed, %0d failed, latency %0d to %0d cycles, 8 blocks in %0d cycles",
             passed, failed, latency_min, latency_max, start_cycle[7] - start_cycle[0]);
    if (failed == 0 && passed == 9) $display("PASS cse_aes_round");
    else $display("FAIL cse_aes_round");
    $finish;
  end

endmodule
