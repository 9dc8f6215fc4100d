`timescale 1ns/1ps

module cse_node_cache_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int errors = 0;
  int checks = 0;

  always #0.5 clk = ~clk;

  // node cache ports
  logic sv_ctr_valid;
  logic sv_ctr_ready;
  logic [2:0] sv_ctr_ctx;
  logic [20:0] sv_ctr_index;
  logic sv_ctr_done;
  logic [55:0] sv_ctr_value;
  logic sv_ctr_fail;
  logic rs_ctr_valid;
  logic rs_ctr_ready;
  logic [2:0] rs_ctr_ctx;
  logic [20:0] rs_ctr_index;
  logic rs_ctr_done;
  logic [55:0] rs_ctr_value;
  logic rs_ctr_fail;
  logic save_window_busy;
  logic [7:0] ctx_key_slot;
  logic root_wr_valid;
  logic [2:0] root_wr_ctx;
  logic [55:0] root_wr_value;
  logic [447:0] roots;
  logic [7:0] failed;
  logic [7:0] flushed;
  logic [7:0] tree_busy;
  logic fail_event;
  logic [2:0] fail_ctx;
  logic fail_clear_valid;
  logic [2:0] fail_clear_ctx;
  logic flush_valid;
  logic [2:0] flush_ctx;
  logic flush_ready;
  logic flush_done;
  logic [7:0] ctx_staged;
  logic [7:0] ctx_restoring;
  logic macbuf_drain_valid;
  logic [2:0] macbuf_drain_ctx;
  logic macbuf_drain_done;
  logic macbuf_drop_valid;
  logic [2:0] macbuf_drop_ctx;
  logic macbuf_drop_done;
  logic mask_req_valid;
  logic mask_req_ready;
  logic mask_req_key_slot;
  logic [127:0] mask_req_block;
  logic mask_res_valid;
  logic [127:0] mask_res_data;
  logic hash_req_valid;
  logic hash_req_ready;
  logic hash_req_key_slot;
  logic [639:0] hash_req_words;
  logic [63:0] hash_req_mask;
  logic hash_res_valid;
  logic [63:0] hash_res_tag;
  logic nd_rq_valid;
  logic nd_rq_ready;
  logic [33:0] nd_rq_addr;
  logic nd_rd_valid;
  logic [1:0] nd_rd_beat;
  logic [127:0] nd_rd_data;
  logic nd_wr_valid;
  logic nd_wr_ready;
  logic [33:0] nd_wr_addr;
  logic [1:0] nd_wr_beat;
  logic [127:0] nd_wr_data;
  logic nd_wr_done;

  // south pins
  logic fb_wr_valid;
  logic fb_wr_ready;
  logic [1:0] fb_wr_space;
  logic [33:0] fb_wr_addr;
  logic [1:0] fb_wr_beat;
  logic [1:0] fb_wr_mask;
  logic [127:0] fb_wr_data;
  logic fb_rq_valid;
  logic fb_rq_ready;
  logic [1:0] fb_rq_space;
  logic [33:0] fb_rq_addr;
  logic [5:0] fb_rq_tag;
  logic fb_rd_valid;
  logic fb_rd_ready;
  logic [5:0] fb_rd_tag;
  logic [1:0] fb_rd_beat;
  logic [127:0] fb_rd_data;

  logic sd_wr_ready;
  logic sd_wr_done;
  logic mb_wr_ready;
  logic mb_wr_done;
  logic rs_rq_ready;
  logic mb_rq_ready;
  logic rs_rd_valid;
  logic [2:0] rs_rd_id;
  logic [1:0] rs_rd_beat;
  logic [127:0] rs_rd_data;
  logic mb_rd_valid;
  logic [1:0] mb_rd_beat;
  logic [127:0] mb_rd_data;

  cse_node_cache u_dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .sv_ctr_valid(sv_ctr_valid), .sv_ctr_ready(sv_ctr_ready), .sv_ctr_ctx(sv_ctr_ctx), .sv_ctr_index(sv_ctr_index),
    .sv_ctr_done(sv_ctr_done), .sv_ctr_value(sv_ctr_value), .sv_ctr_fail(sv_ctr_fail),
    .rs_ctr_valid(rs_ctr_valid), .rs_ctr_ready(rs_ctr_ready), .rs_ctr_ctx(rs_ctr_ctx), .rs_ctr_index(rs_ctr_index),
    .rs_ctr_done(rs_ctr_done), .rs_ctr_value(rs_ctr_value), .rs_ctr_fail(rs_ctr_fail),
    .save_window_busy(save_window_busy), .ctx_key_slot(ctx_key_slot),
    .root_wr_valid(root_wr_valid), .root_wr_ctx(root_wr_ctx), .root_wr_value(root_wr_value), .roots(roots),
    .failed(failed), .flushed(flushed), .tree_busy(tree_busy), .fail_event(fail_event), .fail_ctx(fail_ctx),
    .fail_clear_valid(fail_clear_valid), .fail_clear_ctx(fail_clear_ctx),
    .flush_valid(flush_valid), .flush_ctx(flush_ctx), .flush_ready(flush_ready), .flush_done(flush_done),
    .ctx_staged(ctx_staged), .ctx_restoring(ctx_restoring),
    .macbuf_drain_valid(macbuf_drain_valid), .macbuf_drain_ctx(macbuf_drain_ctx), .macbuf_drain_done(macbuf_drain_done),
    .macbuf_drop_valid(macbuf_drop_valid), .macbuf_drop_ctx(macbuf_drop_ctx), .macbuf_drop_done(macbuf_drop_done),
    .mask_req_valid(mask_req_valid), .mask_req_ready(mask_req_ready), .mask_req_key_slot(mask_req_key_slot),
    .mask_req_block(mask_req_block), .mask_res_valid(mask_res_valid), .mask_res_data(mask_res_data),
    .hash_req_valid(hash_req_valid), .hash_req_ready(hash_req_ready), .hash_req_key_slot(hash_req_key_slot),
    .hash_req_words(hash_req_words), .hash_req_mask(hash_req_mask), .hash_res_valid(hash_res_valid),
    .hash_res_tag(hash_res_tag),
    .nd_rq_valid(nd_rq_valid), .nd_rq_ready(nd_rq_ready), .nd_rq_addr(nd_rq_addr),
    .nd_rd_valid(nd_rd_valid), .nd_rd_beat(nd_rd_beat), .nd_rd_data(nd_rd_data),
    .nd_wr_valid(nd_wr_valid), .nd_wr_ready(nd_wr_ready), .nd_wr_addr(nd_wr_addr), .nd_wr_beat(nd_wr_beat),
    .nd_wr_data(nd_wr_data), .nd_wr_done(nd_wr_done)
  );

  cse_fb_port u_port (
    .clk(clk), .rst(rst),
    .fb_wr_valid(fb_wr_valid), .fb_wr_ready(fb_wr_ready), .fb_wr_space(fb_wr_space), .fb_wr_addr(fb_wr_addr),
    .fb_wr_beat(fb_wr_beat), .fb_wr_mask(fb_wr_mask), .fb_wr_data(fb_wr_data),
    .fb_rq_valid(fb_rq_valid), .fb_rq_ready(fb_rq_ready), .fb_rq_space(fb_rq_space), .fb_rq_addr(fb_rq_addr),
    .fb_rq_tag(fb_rq_tag),
    .fb_rd_valid(fb_rd_valid), .fb_rd_ready(fb_rd_ready), .fb_rd_tag(fb_rd_tag), .fb_rd_beat(fb_rd_beat),
    .fb_rd_data(fb_rd_data),
    .sd_wr_valid(1'b0), .sd_wr_ready(sd_wr_ready), .sd_wr_addr('0), .sd_wr_beat('0), .sd_wr_data('0),
    .sd_wr_done(sd_wr_done),
    .mb_wr_valid(1'b0), .mb_wr_ready(mb_wr_ready), .mb_wr_addr('0), .mb_wr_beat('0), .mb_wr_mask('0),
    .mb_wr_data('0), .mb_wr_done(mb_wr_done),
    .nd_wr_valid(nd_wr_valid), .nd_wr_ready(nd_wr_ready), .nd_wr_addr(nd_wr_addr), .nd_wr_beat(nd_wr_beat),
    .nd_wr_data(nd_wr_data), .nd_wr_done(nd_wr_done),
    .rs_rq_valid(1'b0), .rs_rq_ready(rs_rq_ready), .rs_rq_addr('0), .rs_rq_id('0),
    .mb_rq_valid(1'b0), .mb_rq_ready(mb_rq_ready), .mb_rq_addr('0),
    .nd_rq_valid(nd_rq_valid), .nd_rq_ready(nd_rq_ready), .nd_rq_addr(nd_rq_addr),
    .rs_rd_ready(1'b1), .rs_rd_valid(rs_rd_valid), .rs_rd_id(rs_rd_id), .rs_rd_beat(rs_rd_beat),
    .rs_rd_data(rs_rd_data),
    .mb_rd_valid(mb_rd_valid), .mb_rd_beat(mb_rd_beat), .mb_rd_data(mb_rd_data),
    .nd_rd_valid(nd_rd_valid), .nd_rd_beat(nd_rd_beat), .nd_rd_data(nd_rd_data)
  );

  // stand-ins for the mask and hash units: deterministic mixing functions, not AES or GF(2^64)
  function automatic logic [127:0] mask_function(logic slot, logic [127:0] block);
    logic [63:0] a;
    logic [63:0] b;
    a = block[127:64] ^ {block[31:0], block[63:32]} ^ (slot ? 64'h0123_4567_89ab_cdef : 64'h0);
    b = block[63:0] * 64'h9e37_79b9_7f4a_7c15;
    return {a * 64'hc2b2_ae3d_27d4_eb4f ^ b, b};
  endfunction

  function automatic logic [63:0] hash_function(logic slot, logic [639:0] words, logic [63:0] mask);
    logic [63:0] acc;
    acc = slot ? 64'h5555 : 64'h3333;
    for (int i = 0; i < 10; i++) begin
      acc = (acc ^ words[64 * i +: 64]) * 64'hff51_afd7_ed55_8ccd;
      acc = acc ^ (acc >> 29);
    end
    return acc ^ mask;
  endfunction

  int mask_requests = 0;
  int hash_requests = 0;

  initial begin
    mask_res_valid = 1'b0;
    mask_req_ready = 1'b0;
    forever begin
      logic [127:0] block;
      logic slot;
      tick();
      mask_req_ready = 1'b1;
      #0.2;
      if (mask_req_valid && !rst) begin
        block = mask_req_block;
        slot = mask_req_key_slot;
        tick();
        mask_req_ready = 1'b0;
        mask_requests++;
        repeat (10 + $urandom % 6) tick();
        mask_res_valid = 1'b1;
        mask_res_data = mask_function(slot, block);
        tick();
        mask_res_valid = 1'b0;
      end else begin
        mask_req_ready = 1'b0;
      end
    end
  end

  initial begin
    hash_res_valid = 1'b0;
    hash_req_ready = 1'b0;
    forever begin
      logic [639:0] words;
      logic [63:0] mask;
      logic slot;
      tick();
      hash_req_ready = 1'b1;
      #0.2;
      if (hash_req_valid && !rst) begin
        words = hash_req_words;
        mask = hash_req_mask;
        slot = hash_req_key_slot;
        tick();
        hash_req_ready = 1'b0;
        hash_requests++;
        repeat (18 + $urandom % 6) tick();
        hash_res_valid = 1'b1;
        hash_res_tag = hash_function(slot, words, mask);
        tick();
        hash_res_valid = 1'b0;
      end else begin
        hash_req_ready = 1'b0;
      end
    end
  end

  // memory of counter nodes, with read latency; a read returns the data at its acceptance
  logic [511:0] memory [logic [33:0]];
  int node_writes = 0;
  int node_reads = 0;
  int read_latency = 30;

  always @(posedge clk) begin
    fb_wr_ready <= ($urandom % 4) != 0;
    if (!rst && fb_wr_valid && fb_wr_ready) begin
      if (fb_wr_space != 2'd2 || fb_wr_mask != 2'b11) begin
        $error("node write with space %0d mask %0d", fb_wr_space, fb_wr_mask);
        errors++;
      end
      memory[fb_wr_addr][128 * fb_wr_beat +: 128] = fb_wr_data;
      if (fb_wr_beat == 2'd3) node_writes++;
    end
  end

  typedef struct {
    longint due;
    logic [5:0] tag;
    logic [127:0] beat [4];
  } read_t;
  read_t pending [$];

  always @(posedge clk) begin
    fb_rq_ready <= ($urandom % 3) != 0;
    if (!rst && fb_rq_valid && fb_rq_ready) begin
      read_t r;
      if (fb_rq_space != 2'd2) begin
        $error("node read in space %0d", fb_rq_space);
        errors++;
      end
      r.due = $time + read_latency + ($urandom % 10);
      r.tag = fb_rq_tag;
      for (int b = 0; b < 4; b++) begin
        r.beat[b] = memory.exists(fb_rq_addr) ? memory[fb_rq_addr][128 * b +: 128] : 128'h0;
      end
      pending.push_back(r);
      node_reads++;
    end
  end

  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  initial begin
    fb_rd_valid = 1'b0;
    forever begin
      tick();
      if (pending.size() > 0 && pending[0].due <= $time) begin
        read_t r;
        r = pending.pop_front();
        for (int b = 0; b < 4; b++) begin
          fb_rd_valid = 1'b1;
          fb_rd_tag = r.tag;
          fb_rd_beat = 2'(b);
          fb_rd_data = r.beat[b];
          #0.2;
          while (!fb_rd_ready) begin
            tick();
            #0.2;
          end
          tick();
          fb_rd_valid = 1'b0;
          if ($urandom % 3 == 0) tick();
        end
      end
    end
  end

  // MAC buffer stand-in for drain and drop
  int drains = 0;
  int drops = 0;

  initial begin
    macbuf_drain_done = 1'b0;
    macbuf_drop_done = 1'b0;
    forever begin
      tick();
      macbuf_drain_done = 1'b0;
      macbuf_drop_done = 1'b0;
      if (macbuf_drain_valid && !rst) begin
        repeat (5) tick();
        macbuf_drain_done = 1'b1;
        drains++;
        tick();
        macbuf_drain_done = 1'b0;
      end
      if (macbuf_drop_valid && !rst) begin
        repeat (5) tick();
        macbuf_drop_done = 1'b1;
        drops++;
        tick();
        macbuf_drop_done = 1'b0;
      end
    end
  end

  // fail_event pulses once for each failure
  int fail_events = 0;
  logic fail_event_q = 1'b0;

  always @(posedge clk) begin
    fail_event_q <= fail_event;
    if (!rst && fail_event) begin
      fail_events++;
      if (fail_event_q) begin
        $error("fail_event high in two cycles in a row");
        errors++;
      end
    end
  end

  // reference: counters of saved lines
  int unsigned expected [logic [23:0]];

  function automatic int unsigned expected_counter(logic [2:0] ctx, logic [20:0] index);
    if (expected.exists({ctx, index})) return expected[{ctx, index}];
    return 0;
  endfunction

  task automatic save(input logic [2:0] ctx, input logic [20:0] index, input logic want_fail = 1'b0);
    if ($test$plusargs("verbose")) $display("%0t save %0d %0d", $time, ctx, index);
    tick();
    sv_ctr_valid = 1'b1;
    sv_ctr_ctx = ctx;
    sv_ctr_index = index;
    #0.2;
    while (!sv_ctr_ready) begin
      tick();
      #0.2;
    end
    tick();
    sv_ctr_valid = 1'b0;
    while (!sv_ctr_done) tick();
    checks++;
    if (want_fail) begin
      if (!sv_ctr_fail) begin
        $error("save ctx %0d line %0d: no fail", ctx, index);
        errors++;
      end
    end else begin
      expected[{ctx, index}] = expected_counter(ctx, index) + 1;
      if (sv_ctr_fail || sv_ctr_value != 56'(expected[{ctx, index}])) begin
        $error("save ctx %0d line %0d: counter %0d fail %0d, expected %0d", ctx, index, sv_ctr_value,
               sv_ctr_fail, expected[{ctx, index}]);
        errors++;
      end
    end
  endtask

  task automatic restore(input logic [2:0] ctx, input logic [20:0] index, input logic want_fail = 1'b0);
    if ($test$plusargs("verbose")) $display("%0t restore %0d %0d", $time, ctx, index);
    tick();
    rs_ctr_valid = 1'b1;
    rs_ctr_ctx = ctx;
    rs_ctr_index = index;
    #0.2;
    while (!rs_ctr_ready) begin
      tick();
      #0.2;
    end
    tick();
    rs_ctr_valid = 1'b0;
    while (!rs_ctr_done) tick();
    checks++;
    if (rs_ctr_fail != want_fail || (!want_fail && rs_ctr_value != 56'(expected_counter(ctx, index)))) begin
      $error("restore ctx %0d line %0d: counter %0d fail %0d, expected %0d fail %0d", ctx, index, rs_ctr_value,
             rs_ctr_fail, expected_counter(ctx, index), want_fail);
      errors++;
    end
  endtask

  task automatic flush(input logic [2:0] ctx);
    tick();
    flush_valid = 1'b1;
    flush_ctx = ctx;
    #0.2;
    while (!flush_ready) begin
      tick();
      #0.2;
    end
    tick();
    flush_valid = 1'b0;
    while (!flush_done) tick();
    checks++;
    if (!flushed[ctx]) begin
      $error("flush of ctx %0d: not flushed", ctx);
      errors++;
    end
  endtask

  // memory image check: every saved line is reached through verified nodes from the root
  function automatic logic [20:0] node_address(int level, logic [20:0] index);
    return {3'(level), 18'(index >> (3 * level + 3))};
  endfunction

  task automatic check_image(input logic [2:0] ctx);
    foreach (expected[key]) begin
      logic [20:0] index;
      logic [55:0] parent;
      if (key[23:21] != ctx) continue;
      index = key[20:0];
      parent = roots[56 * ctx +: 56];
      for (int level = 6; level >= 0; level--) begin
        logic [20:0] address;
        logic [33:0] memory_address;
        logic [639:0] words;
        logic [55:0] counters [8];
        logic [63:0] stored;
        logic [127:0] block;
        int slot;
        address = node_address(level, index);
        memory_address = {10'b0, ctx, address};
        slot = int'((index >> (3 * level)) & 21'd7);
        checks++;
        if (parent == 0 || !memory.exists(memory_address)) begin
          $error("image ctx %0d line %0d: level %0d not reachable", ctx, index, level);
          errors++;
          break;
        end
        for (int b = 0; b < 4; b++) begin
          counters[2 * b] = memory[memory_address][128 * b +: 56];
          counters[2 * b + 1] = memory[memory_address][128 * b + 56 +: 56];
          stored[16 * b +: 16] = memory[memory_address][128 * b + 112 +: 16];
        end
        for (int i = 0; i < 8; i++) words[64 * i +: 64] = {8'b0, counters[i]};
        words[575:512] = {43'b0, address};
        words[639:576] = {8'b0, parent};
        block = {8'd5, 5'b0, ctx, 35'b0, address, parent};
        if (hash_function(ctx_key_slot[ctx], words, mask_function(ctx_key_slot[ctx], block)[127:64]) != stored) begin
          $error("image ctx %0d line %0d: level %0d MAC wrong", ctx, index, level);
          errors++;
          break;
        end
        parent = counters[slot];
      end
      if (parent != 56'(expected[key])) begin
        $error("image ctx %0d line %0d: counter %0d, expected %0d", ctx, index, parent, expected[key]);
        errors++;
      end
    end
  endtask

  // lines whose leaves share one set: leaf index = 64 * k + set
  function automatic logic [20:0] line_in_set(int set, int k, int slot);
    return 21'((64 * k + set) * 8 + slot);
  endfunction

  int reads_before;
  int writes_before;
  int window_wait;
  logic [55:0] saved_root;

  initial begin
    sv_ctr_valid = 1'b0;
    rs_ctr_valid = 1'b0;
    save_window_busy = 1'b0;
    ctx_key_slot = 8'b1010_1010;
    root_wr_valid = 1'b0;
    fail_clear_valid = 1'b0;
    flush_valid = 1'b0;
    ctx_staged = '0;
    ctx_restoring = '0;
    repeat (12) tick();
    rst = 1'b0;
    repeat (5) tick();
    if (flushed != 8'hff || failed != 8'h00) begin
      $error("state after reset: flushed %h failed %h", flushed, failed);
      errors++;
    end

    // fresh context: all zeros without a read
    restore(3'd0, 21'd5);
    save(3'd0, 21'd5);
    save(3'd0, 21'd5);
    save(3'd0, 21'd6);
    restore(3'd0, 21'd5);
    if (node_reads != 0) begin
      $error("fresh context read %0d nodes", node_reads);
      errors++;
    end

    // hits on one leaf
    for (int i = 0; i < 8; i++) save(3'd0, 21'(i));
    for (int i = 0; i < 8; i++) restore(3'd0, 21'(i));

    // set conflict: six dirty leaves in set 3 evict and write back
    for (int k = 0; k < 6; k++) save(3'd1, line_in_set(3, k, k % 8));
    for (int k = 0; k < 6; k++) save(3'd1, line_in_set(3, k, 7));
    if (node_writes == 0) begin
      $error("set conflict wrote no node back");
      errors++;
    end
    reads_before = node_reads;
    for (int k = 0; k < 6; k++) restore(3'd1, line_in_set(3, k, k % 8));
    if (node_reads == reads_before) begin
      $error("evicted leaves were not read back");
      errors++;
    end

    // four level-1 nodes with cached children fill set 8, then a leaf of set 8 needs a way
    for (int i = 0; i < 4; i++) save(3'd2, 21'((8 * i * 8 + 1) * 8));
    save(3'd2, 21'(8 * 8));
    for (int i = 0; i < 4; i++) restore(3'd2, 21'((8 * i * 8 + 1) * 8));
    restore(3'd2, 21'(8 * 8));

    // writeback buffer wait: the evicted leaf is requested while its write waits for the save window
    for (int k = 0; k < 5; k++) save(3'd3, line_in_set(9, k, 0));
    save_window_busy = 1'b1;
    writes_before = node_writes;
    fork
      for (int k = 4; k >= 0; k--) restore(3'd3, line_in_set(9, k, 0));
      begin
        repeat (150) tick();
        checks++;
        if (node_writes != writes_before) begin
          $error("node written back while the save window was busy");
          errors++;
        end
        save_window_busy = 1'b0;
      end
    join
    checks++;
    if (node_writes == writes_before) begin
      $error("no node of the set conflict was written back");
      errors++;
    end

    // no save counter is handed out while a writeback waits for the save window
    for (int k = 4; k < 8; k++) save(3'd3, line_in_set(9, k, 2));
    save_window_busy = 1'b1;
    repeat (100) tick();
    sv_ctr_valid = 1'b1;
    sv_ctr_ctx = 3'd0;
    sv_ctr_index = 21'd3;
    repeat (30) begin
      #0.2;
      checks++;
      if (sv_ctr_ready) begin
        $error("save counter taken while a writeback waits for the save window");
        errors++;
      end
      tick();
    end
    sv_ctr_valid = 1'b0;
    save_window_busy = 1'b0;
    save(3'd0, 21'd3);

    // random traffic over four contexts
    for (int n = 0; n < 600; n++) begin
      logic [2:0] ctx;
      logic [20:0] index;
      ctx = 3'($urandom % 4);
      index = 21'(($urandom % 24) * 512 + ($urandom % 4) * 64 + ($urandom % 16));
      if ($urandom % 2 == 0) save(ctx, index);
      else restore(ctx, index);
    end

    // flush: memory holds a verified image, and the context is read back from memory
    flush(3'd1);
    check_image(3'd1);
    reads_before = node_reads;
    foreach (expected[key]) begin
      if (key[23:21] == 3'd1) restore(3'd1, key[20:0]);
    end
    if (node_reads == reads_before) begin
      $error("flushed context was not read back");
      errors++;
    end
    flush(3'd1);
    flush(3'd1);
    check_image(3'd1);

    // the leaf of the last request is evicted by the flush and must be filled again
    save(3'd1, 21'd11);
    flush(3'd1);
    save(3'd1, 21'd11);
    flush(3'd1);
    check_image(3'd1);

    // verify failure: a tampered leaf fails its context and leaves the others running
    flush(3'd2);
    check_image(3'd2);
    memory[{10'b0, 3'd2, node_address(0, 21'd8)}][0] ^= 1'b1;
    restore(3'd2, 21'd8, 1'b1);
    repeat (2) tick();
    checks++;
    if (!failed[2] || fail_events != 1 || fail_ctx != 3'd2) begin
      $error("tampered node: failed %b, %0d fail events, fail_ctx %0d", failed[2], fail_events, fail_ctx);
      errors++;
    end
    restore(3'd2, 21'd520, 1'b1);
    save(3'd2, 21'd8, 1'b1);
    for (int n = 0; n < 40; n++) begin
      restore(3'd0, 21'(n));
      save(3'd3, 21'(n * 3));
    end
    repeat (2000) tick();
    checks++;
    if (!flushed[2] || drops != 1 || tree_busy[2]) begin
      $error("failed context not cleaned up: flushed %b drops %0d busy %b", flushed[2], drops, tree_busy[2]);
      errors++;
    end

    // a new zero root for the failed context: nothing of the old tree remains cached
    tick();
    root_wr_valid = 1'b1;
    root_wr_ctx = 3'd2;
    root_wr_value = '0;
    fail_clear_valid = 1'b1;
    fail_clear_ctx = 3'd2;
    tick();
    root_wr_valid = 1'b0;
    fail_clear_valid = 1'b0;
    foreach (expected[key]) begin
      if (key[23:21] == 3'd2) expected[key] = 0;
    end
    foreach (expected[key]) begin
      if (key[23:21] == 3'd2) restore(3'd2, key[20:0]);
    end
    save(3'd2, 21'd8);

    // flush of every context
    for (int c = 0; c < 4; c++) begin
      if (c != 2) begin
        flush(3'(c));
        check_image(3'(c));
      end
    end

    // core reset with a node read of another context outstanding: its return has the old generation
    // and is dropped
    saved_root = roots[56 * 1 +: 56];
    reads_before = node_reads;
    read_latency = 120;
    tick();
    rs_ctr_valid = 1'b1;
    rs_ctr_ctx = 3'd3;
    rs_ctr_index = 21'd11;
    #0.2;
    while (!rs_ctr_ready) begin
      tick();
      #0.2;
    end
    tick();
    rs_ctr_valid = 1'b0;
    while (node_reads == reads_before) tick();
    rst = 1'b1;
    repeat (12) tick();
    rst = 1'b0;
    read_latency = 30;
    repeat (4) tick();
    checks++;
    if (roots != '0 || flushed != 8'hff || failed != 8'h00) begin
      $error("state after a core reset: flushed %h failed %h", flushed, failed);
      errors++;
    end
    root_wr_valid = 1'b1;
    root_wr_ctx = 3'd1;
    root_wr_value = saved_root;
    tick();
    root_wr_valid = 1'b0;
    foreach (expected[key]) begin
      if (key[23:21] == 3'd1) restore(3'd1, key[20:0]);
    end

    // a save's leaf fill evicts a dirty leaf, whose write waits for the save window, and then fails
    // verification; the failed save incremented no counter, so the write goes once the window falls
    // (leaf sets 56 to 63 hold no interior node)
    save(3'd5, line_in_set(60, 0, 0));
    save(3'd5, line_in_set(61, 0, 0));
    flush(3'd5);
    restore(3'd5, line_in_set(61, 0, 0));
    memory[{10'b0, 3'd5, node_address(0, line_in_set(60, 0, 0))}][0] ^= 1'b1;
    for (int k = 0; k < 4; k++) save(3'd6, line_in_set(60, k, 0));
    save_window_busy = 1'b1;
    writes_before = node_writes;
    fork
      save(3'd5, line_in_set(60, 0, 1), 1'b1);
      begin
        repeat (2) tick();
        while (!sv_ctr_done) tick();
        tick();
        save_window_busy = 1'b0;
        window_wait = 0;
        while (!nd_wr_valid && window_wait < 20) begin
          tick();
          window_wait++;
        end
      end
    join
    checks++;
    if (writes_before != node_writes || window_wait > 2 || fail_events != 2) begin
      $error("writeback after a failed save: %0d writes in the busy window, %0d cycles after it, %0d fail events",
             node_writes - writes_before, window_wait, fail_events);
      errors++;
    end

    $display("checks %0d, node writes %0d, node reads %0d, masks %0d, hashes %0d, drains %0d", checks, node_writes,
             node_reads, mask_requests, hash_requests, drains);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog, checks %0d", checks);
    $finish;
  end

endmodule
