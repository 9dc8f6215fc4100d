module cse_keystream_tb #(
  parameter int UNITS = 2
);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic [255:0] key0;
  logic [255:0] key1;

  logic sv_alloc_valid = 1'b0;
  logic sv_alloc_ready;
  logic [2:0] sv_alloc_ctx = '0;
  logic sv_alloc_key_slot = 1'b0;
  logic [33:0] sv_alloc_addr = '0;
  logic [55:0] sv_alloc_ctr = '0;
  logic [1:0] sv_alloc_slot;
  logic rs_alloc_valid = 1'b0;
  logic rs_alloc_ready;
  logic [2:0] rs_alloc_ctx = '0;
  logic rs_alloc_key_slot = 1'b0;
  logic [33:0] rs_alloc_addr = '0;
  logic [55:0] rs_alloc_ctr = '0;
  logic [1:0] rs_alloc_slot;

  logic ks_req_valid;
  logic ks_req_ready;
  logic ks_req_restore;
  logic ks_req_key_slot;
  logic [127:0] ks_req_block;
  logic [4:0] ks_req_tag;
  logic ks_res_valid;
  logic [4:0] ks_res_tag;
  logic [127:0] ks_res_data;
  logic [3:0] slot_ready;

  logic [1:0] sv_rd_slot = '0;
  logic [511:0] sv_rd_ks;
  logic [63:0] sv_rd_mask;
  logic [1:0] rs_rd_slot = '0;
  logic [1:0] rs_rd_beat = '0;
  logic [127:0] rs_rd_ks;
  logic [63:0] rs_rd_mask;
  logic sv_free_valid = 1'b0;
  logic [1:0] sv_free_slot = '0;
  logic rs_free_valid = 1'b0;
  logic [1:0] rs_free_slot = '0;

  logic nd_req_valid = 1'b0;
  logic nd_req_ready;
  logic nd_req_key_slot = 1'b0;
  logic [127:0] nd_req_block = '0;
  logic nd_res_valid;
  logic [127:0] nd_res_data;

  logic [511:0] keys [1];
  logic [679:0] lines [12];
  logic [259:0] nodes [12];
  int cycle = 0;
  int passed = 0;
  int failed = 0;
  int lines_done = 0;
  int nodes_done = 0;
  string dir;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  cse_keystream u_keystream (
    .clk(clk),
    .rst(rst),
    .sv_alloc_valid(sv_alloc_valid),
    .sv_alloc_ready(sv_alloc_ready),
    .sv_alloc_ctx(sv_alloc_ctx),
    .sv_alloc_key_slot(sv_alloc_key_slot),
    .sv_alloc_addr(sv_alloc_addr),
    .sv_alloc_ctr(sv_alloc_ctr),
    .sv_alloc_slot(sv_alloc_slot),
    .rs_alloc_valid(rs_alloc_valid),
    .rs_alloc_ready(rs_alloc_ready),
    .rs_alloc_ctx(rs_alloc_ctx),
    .rs_alloc_key_slot(rs_alloc_key_slot),
    .rs_alloc_addr(rs_alloc_addr),
    .rs_alloc_ctr(rs_alloc_ctr),
    .rs_alloc_slot(rs_alloc_slot),
    .ks_req_valid(ks_req_valid),
    .ks_req_ready(ks_req_ready),
    .ks_req_restore(ks_req_restore),
    .ks_req_key_slot(ks_req_key_slot),
    .ks_req_block(ks_req_block),
    .ks_req_tag(ks_req_tag),
    .ks_res_valid(ks_res_valid),
    .ks_res_tag(ks_res_tag),
    .ks_res_data(ks_res_data),
    .slot_ready(slot_ready),
    .sv_rd_slot(sv_rd_slot),
    .sv_rd_ks(sv_rd_ks),
    .sv_rd_mask(sv_rd_mask),
    .rs_rd_slot(rs_rd_slot),
    .rs_rd_beat(rs_rd_beat),
    .rs_rd_ks(rs_rd_ks),
    .rs_rd_mask(rs_rd_mask),
    .sv_free_valid(sv_free_valid),
    .sv_free_slot(sv_free_slot),
    .rs_free_valid(rs_free_valid),
    .rs_free_slot(rs_free_slot)
  );

  cse_aes_sched #(.N_UNITS(UNITS)) u_sched (
    .clk(clk),
    .rst(rst),
    .key0(key0),
    .key1(key1),
    .ks_req_valid(ks_req_valid),
    .ks_req_ready(ks_req_ready),
    .ks_req_restore(ks_req_restore),
    .ks_req_key_slot(ks_req_key_slot),
    .ks_req_block(ks_req_block),
    .ks_req_tag(ks_req_tag),
    .ks_res_valid(ks_res_valid),
    .ks_res_tag(ks_res_tag),
    .ks_res_data(ks_res_data),
    .nd_req_valid(nd_req_valid),
    .nd_req_ready(nd_req_ready),
    .nd_req_key_slot(nd_req_key_slot),
    .nd_req_block(nd_req_block),
    .nd_res_valid(nd_res_valid),
    .nd_res_data(nd_res_data)
  );

  task automatic pass_if(input logic condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", message, cycle);
    end
  endtask

  // the testbench drives and samples at the falling edge
  int restore_slots;
  int save_slots;
  int priority_errors = 0;
  always @(negedge clk) begin
    if (!rst) begin
      #1;
      restore_slots = 0;
      save_slots = 0;
      for (int s = 0; s < 4; s++) begin
        if (u_keystream.allocated[s] && u_keystream.restore[s]) restore_slots++;
        if (u_keystream.allocated[s] && !u_keystream.restore[s]) save_slots++;
      end
      if (restore_slots > 3 || save_slots > 3) begin
        priority_errors++;
        $display("FAIL %0d restore and %0d save slots (cycle %0d)", restore_slots, save_slots, cycle);
      end
      if (ks_req_valid && ks_req_restore && nd_req_ready) begin
        priority_errors++;
        $display("FAIL node mask ready while a restore block waits (cycle %0d)", cycle);
      end
      if (ks_req_valid && !ks_req_restore && |(u_keystream.pending & u_keystream.restore)) begin
        priority_errors++;
        $display("FAIL save block offered while a restore block waits (cycle %0d)", cycle);
      end
      if (ks_req_valid && ks_req_ready && !ks_req_restore && nd_req_valid && !u_sched.nd_outstanding) begin
        priority_errors++;
        $display("FAIL save block taken ahead of a node mask (cycle %0d)", cycle);
      end
    end
  end

  // blocks in flight per slot, between buffer and scheduler
  int outstanding [4] = '{0, 0, 0, 0};
  int reuse_errors = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (rs_alloc_valid && rs_alloc_ready && outstanding[rs_alloc_slot] != 0) begin
        reuse_errors++;
        $display("FAIL restore line given slot %0d with %0d blocks in flight (cycle %0d)", rs_alloc_slot,
                 outstanding[rs_alloc_slot], cycle);
      end
      if (sv_alloc_valid && sv_alloc_ready && outstanding[sv_alloc_slot] != 0) begin
        reuse_errors++;
        $display("FAIL save line given slot %0d with %0d blocks in flight (cycle %0d)", sv_alloc_slot,
                 outstanding[sv_alloc_slot], cycle);
      end
      if (ks_req_valid && ks_req_ready) outstanding[ks_req_tag[4:3]]++;
      if (ks_res_valid) outstanding[ks_res_tag[4:3]]--;
    end
  end

  // one line: allocate, wait for its blocks, compare, release
  task automatic run_line(input int n);
    logic [679:0] c;
    logic restore;
    logic [1:0] slot;
    c = lines[n];
    restore = c[676];
    if (restore) begin
      rs_alloc_valid <= 1'b1;
      rs_alloc_ctx <= c[670:668];
      rs_alloc_key_slot <= c[672];
      rs_alloc_addr <= c[665:632];
      rs_alloc_ctr <= c[631:576];
      #1;
      while (!rs_alloc_ready) begin
        @(negedge clk);
        #1;
      end
      slot = rs_alloc_slot;
      @(negedge clk);
      rs_alloc_valid <= 1'b0;
    end else begin
      sv_alloc_valid <= 1'b1;
      sv_alloc_ctx <= c[670:668];
      sv_alloc_key_slot <= c[672];
      sv_alloc_addr <= c[665:632];
      sv_alloc_ctr <= c[631:576];
      #1;
      while (!sv_alloc_ready) begin
        @(negedge clk);
        #1;
      end
      slot = sv_alloc_slot;
      @(negedge clk);
      sv_alloc_valid <= 1'b0;
    end

    while (!slot_ready[slot]) @(negedge clk);
    if (restore) begin
      for (int b = 0; b < 4; b++) begin
        rs_rd_slot <= slot;
        rs_rd_beat <= b[1:0];
        #1;
        pass_if(rs_rd_ks === c[575 - 128 * b -: 128], $sformatf("line %0d restore keystream beat %0d", n, b));
        @(negedge clk);
      end
      rs_rd_slot <= slot;
      #1;
      pass_if(rs_rd_mask === c[63:0], $sformatf("line %0d restore mask", n));
      rs_free_valid <= 1'b1;
      rs_free_slot <= slot;
      @(negedge clk);
      rs_free_valid <= 1'b0;
    end else begin
      sv_rd_slot <= slot;
      #1;
      pass_if(sv_rd_ks === {c[191:64], c[319:192], c[447:320], c[575:448]}, $sformatf("line %0d save keystream", n));
      pass_if(sv_rd_mask === c[63:0], $sformatf("line %0d save mask", n));
      sv_free_valid <= 1'b1;
      sv_free_slot <= slot;
      @(negedge clk);
      sv_free_valid <= 1'b0;
    end
    lines_done++;
  endtask

  // restores, with one released right after allocation before its blocks return
  initial begin : restore_driver
    wait (!rst);
    @(negedge clk);
    rs_alloc_valid <= 1'b1;
    rs_alloc_ctr <= '1;
    #1;
    while (!rs_alloc_ready) begin
      @(negedge clk);
      #1;
    end
    rs_free_slot <= rs_alloc_slot;
    @(negedge clk);
    rs_alloc_valid <= 1'b0;
    repeat (2) @(negedge clk);
    rs_free_valid <= 1'b1;
    @(negedge clk);
    rs_free_valid <= 1'b0;
    for (int n = 0; n < 12; n += 2) begin
      run_line(n + 1);
    end
  end

  // save line n allocated and left in its slot
  task automatic take_save(input int n, output logic [1:0] slot);
    logic [679:0] c;
    c = lines[n];
    sv_alloc_valid <= 1'b1;
    sv_alloc_ctx <= c[670:668];
    sv_alloc_key_slot <= c[672];
    sv_alloc_addr <= c[665:632];
    sv_alloc_ctr <= c[631:576];
    #1;
    while (!sv_alloc_ready) begin
      @(negedge clk);
      #1;
    end
    slot = sv_alloc_slot;
    @(negedge clk);
    sv_alloc_valid <= 1'b0;
  endtask

  task automatic finish_save(input int n, input logic [1:0] slot);
    logic [679:0] c;
    c = lines[n];
    while (!slot_ready[slot]) @(negedge clk);
    sv_rd_slot <= slot;
    #1;
    pass_if(sv_rd_ks === {c[191:64], c[319:192], c[447:320], c[575:448]}, $sformatf("line %0d save keystream", n));
    pass_if(sv_rd_mask === c[63:0], $sformatf("line %0d save mask", n));
    sv_free_valid <= 1'b1;
    sv_free_slot <= slot;
    @(negedge clk);
    sv_free_valid <= 1'b0;
  endtask

  // a save line dropped with its mask block in flight, as after a verification failure, while another
  // waits for a slot; two full lines first leave the two highest slots with every block returned
  bit release_done = 1'b0;

  task automatic early_release();
    logic [1:0] held;
    logic [1:0] dropped;
    logic [1:0] next;
    take_save(6, held);
    take_save(8, dropped);
    finish_save(6, held);
    finish_save(8, dropped);
    take_save(0, held);
    while (!slot_ready[held]) @(negedge clk);
    take_save(2, dropped);
    forever begin
      @(posedge clk);
      if (ks_req_valid && ks_req_ready && ks_req_tag == {dropped, 3'd4}) break;
    end
    @(negedge clk);
    sv_free_valid <= 1'b1;
    sv_free_slot <= dropped;
    @(negedge clk);
    sv_free_valid <= 1'b0;
    take_save(4, next);
    finish_save(4, next);
    finish_save(0, held);
    release_done = 1'b1;
  endtask

  initial begin : save_driver
    wait (!rst);
    repeat (2) @(negedge clk);
    for (int n = 0; n < 12; n += 2) begin
      run_line(n);
    end
  end

  initial begin : node_driver
    wait (!rst);
    repeat (5) @(negedge clk);
    for (int n = 0; n < 12; n++) begin
      nd_req_valid <= 1'b1;
      nd_req_key_slot <= nodes[n][256];
      nd_req_block <= nodes[n][255:128];
      #1;
      while (!nd_req_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
      nd_req_valid <= 1'b0;
      while (!nd_res_valid) @(negedge clk);
      pass_if(nd_res_data === nodes[n][127:0], $sformatf("node mask %0d", n));
      nodes_done++;
      @(negedge clk);
    end
  end

  function automatic void load(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "FAIL cannot read %s", path);
    $fclose(fd);
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", dir)) $fatal(1, "FAIL no +dir");
    load({dir, "/ks_keys.hex"});
    $readmemh({dir, "/ks_keys.hex"}, keys);
    load({dir, "/ks_lines.hex"});
    $readmemh({dir, "/ks_lines.hex"}, lines);
    load({dir, "/ks_nodes.hex"});
    $readmemh({dir, "/ks_nodes.hex"}, nodes);
    key0 = keys[0][511:256];
    key1 = keys[0][255:0];
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    fork
      wait (lines_done == 12 && nodes_done == 12);
      repeat (5000) @(negedge clk);
    join_any
    pass_if(lines_done == 12 && nodes_done == 12, "all lines and node masks returned");
    fork
      early_release();
      repeat (3000) @(negedge clk);
    join_any
    pass_if(release_done, "lines around an early release returned");
    pass_if(priority_errors == 0, "priority and slot limits");
    pass_if(reuse_errors == 0, "no slot allocated with blocks in flight");
    $display("cse_keystream with %0d round units: %0d passed, %0d failed, %0d cycles", UNITS, passed, failed, cycle);
    if (failed == 0 && passed == 66) $display("PASS cse_keystream %0d", UNITS);
    else $display("FAIL cse_keystream %0d", UNITS);
    $finish;
  end

endmodule
