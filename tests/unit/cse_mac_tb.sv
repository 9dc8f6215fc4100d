module cse_mac_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [63:0] h0;
  logic [63:0] h1;

  logic r_can_start;
  logic r_start = 1'b0;
  logic r_key_slot = 1'b0;
  logic [63:0] r_addr_word = '0;
  logic [63:0] r_ctr_word = '0;
  logic [63:0] r_mask = '0;
  logic [63:0] r_stored_tag = '0;
  logic r_beat_valid = 1'b0;
  logic [1:0] r_beat = '0;
  logic [127:0] r_beat_data = '0;
  logic r_done;
  logic r_fail;

  logic sv_req_valid = 1'b0;
  logic sv_req_ready;
  logic sv_req_key_slot = 1'b0;
  logic [639:0] sv_req_words = '0;
  logic [63:0] sv_req_mask = '0;
  logic sv_res_valid;
  logic [63:0] sv_res_tag;
  logic nd_req_valid = 1'b0;
  logic nd_req_ready;
  logic nd_req_key_slot = 1'b0;
  logic [639:0] nd_req_words = '0;
  logic [63:0] nd_req_mask = '0;
  logic nd_res_valid;
  logic [63:0] nd_res_tag;

  logic [127:0] keys [1];
  logic [775:0] restore_cases [12];
  logic [775:0] hash_cases [12];
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int restore_done = 0;
  int restore_expected_fail [$];
  int restore_beat3 [$];
  int restore_gapped [$];
  int beat0_cycle;
  logic [63:0] sv_expected [$];
  logic [63:0] nd_expected [$];
  int hash_done = 0;
  int latency_max = 0;
  string dir;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  cse_mac dut (.*);

  task automatic pass_if(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", message, cycle);
    end
  endtask

  // the testbench drives and samples at the falling edge
  always @(negedge clk) begin
    if (!rst) begin
      if (r_done) begin
        int latency;
        latency = cycle - restore_beat3.pop_front();
        pass_if(r_fail === restore_expected_fail.pop_front()[0], $sformatf("restore fail flag, line %0d", restore_done));
        if (restore_gapped.pop_front() == 0) begin
          if (latency > latency_max) latency_max = latency;
          pass_if(latency <= 20, $sformatf("r_done %0d cycles after beat 3", latency));
        end
        restore_done++;
      end
      if (dut.r_prepare && dut.r_current_step == 4'd0) begin
        pass_if(cycle - beat0_cycle <= 3, $sformatf("first step prepared %0d cycles after beat 0", cycle - beat0_cycle));
      end
      if (sv_res_valid) begin
        pass_if(sv_res_tag === sv_expected.pop_front(), "save tag");
        hash_done++;
      end
      if (nd_res_valid) begin
        pass_if(nd_res_tag === nd_expected.pop_front(), "node tag");
        hash_done++;
      end
      if (sv_req_valid && nd_req_valid && sv_req_ready) begin
        pass_if(1'b0, "save request taken ahead of a node request");
      end
    end
  end

  // lane R: each line starts 0 to 3 cycles after r_can_start allows, so that starts also meet the cycles after
  // the previous line's last reduction; every third line has a gap between beats
  initial begin : restore_driver
    wait (!rst);
    for (int n = 0; n < 12; n++) begin
      logic [775:0] c;
      int gap;
      c = restore_cases[n];
      gap = n % 3 == 2 ? 3 : 0;
      while (!r_can_start) @(negedge clk);
      repeat (n % 4) @(negedge clk);
      restore_expected_fail.push_back(int'(c[775:772]));
      restore_gapped.push_back(gap);
      for (int b = 0; b < 4; b++) begin
        r_start <= b == 0;
        r_key_slot <= c[768];
        r_addr_word <= c[767 - 512 -: 64];
        r_ctr_word <= c[767 - 576 -: 64];
        r_mask <= c[127:64];
        r_stored_tag <= c[63:0];
        r_beat_valid <= 1'b1;
        r_beat <= b[1:0];
        r_beat_data <= {c[767 - 128 * b - 64 -: 64], c[767 - 128 * b -: 64]};
        if (b == 0) beat0_cycle = cycle;
        if (b == 3) restore_beat3.push_back(cycle);
        @(negedge clk);
        r_start <= 1'b0;
        r_beat_valid <= 1'b0;
        r_beat_data <= 'x;
        if (b < 3) repeat (gap) @(negedge clk);
      end
    end
  end

  // lane S: save and node requests from two drivers at once
  task automatic hash_driver(input logic node);
    for (int n = 0; n < 12; n++) begin
      logic [775:0] c;
      c = hash_cases[n];
      if (c[772] != node) continue;
      if (node) begin
        nd_req_valid <= 1'b1;
        nd_req_key_slot <= c[768];
        for (int w = 0; w < 10; w++) nd_req_words[64 * w +: 64] <= c[767 - 64 * w -: 64];
        nd_req_mask <= c[127:64];
        nd_expected.push_back(c[63:0]);
        #1;
        while (!nd_req_ready) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
        nd_req_valid <= 1'b0;
        nd_req_words <= 'x;
      end else begin
        sv_req_valid <= 1'b1;
        sv_req_key_slot <= c[768];
        for (int w = 0; w < 10; w++) sv_req_words[64 * w +: 64] <= c[767 - 64 * w -: 64];
        sv_req_mask <= c[127:64];
        sv_expected.push_back(c[63:0]);
        #1;
        while (!sv_req_ready) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
        sv_req_valid <= 1'b0;
        sv_req_words <= 'x;
      end
      @(negedge clk);
    end
  endtask

  initial begin : save_driver
    wait (!rst);
    hash_driver(1'b0);
  end

  initial begin : node_driver
    wait (!rst);
    repeat (3) @(negedge clk);
    hash_driver(1'b1);
  end

  function automatic void load(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "FAIL cannot read %s", path);
    $fclose(fd);
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "FAIL no +dir");
    load({dir, "/mac_keys.hex"});
    $readmemh({dir, "/mac_keys.hex"}, keys);
    load({dir, "/mac_restore.hex"});
    $readmemh({dir, "/mac_restore.hex"}, restore_cases);
    load({dir, "/mac_hash.hex"});
    $readmemh({dir, "/mac_hash.hex"}, hash_cases);
    h0 = keys[0][127:64];
    h1 = keys[0][63:0];
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    fork
      wait (restore_done == 12 && hash_done == 12);
      repeat (2000) @(negedge clk);
    join_any
    pass_if(restore_done == 12 && hash_done == 12, "all results returned");
    $display("cse_mac: %0d passed, %0d failed, r_done at most %0d cycles after beat 3, %0d cycles in all",
             passed, failed, latency_max, cycle);
    if (failed == 0 && passed == 45) $display("PASS cse_mac");
    else $display("FAIL cse_mac");
    $finish;
  end

endmodule
