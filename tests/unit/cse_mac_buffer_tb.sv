`timescale 1ns/1ps

module cse_mac_buffer_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int errors = 0;
  int checks = 0;

  always #0.5 clk = ~clk;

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

  // mac buffer
  logic tg_valid;
  logic tg_ready;
  logic [2:0] tg_ctx;
  logic [20:0] tg_index;
  logic [63:0] tg_tag;
  logic lk_valid;
  logic lk_ready;
  logic [2:0] lk_ctx;
  logic [20:0] lk_index;
  logic lk_done;
  logic [63:0] lk_tag;
  logic drain_valid;
  logic [2:0] drain_ctx;
  logic drain_done;
  logic drop_valid;
  logic [2:0] drop_ctx;
  logic drop_done;
  logic mb_wr_valid;
  logic mb_wr_ready;
  logic [33:0] mb_wr_addr;
  logic [1:0] mb_wr_beat;
  logic [1:0] mb_wr_mask;
  logic [127:0] mb_wr_data;
  logic mb_wr_done;
  logic mb_rq_valid;
  logic mb_rq_ready;
  logic [33:0] mb_rq_addr;
  logic mb_rd_valid;
  logic [1:0] mb_rd_beat;
  logic [127:0] mb_rd_data;

  logic sd_wr_ready;
  logic sd_wr_done;
  logic nd_wr_ready;
  logic nd_wr_done;
  logic rs_rq_ready;
  logic nd_rq_ready;
  logic rs_rd_valid;
  logic [2:0] rs_rd_id;
  logic [1:0] rs_rd_beat;
  logic [127:0] rs_rd_data;
  logic nd_rd_valid;
  logic [1:0] nd_rd_beat;
  logic [127:0] nd_rd_data;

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
    .mb_wr_valid(mb_wr_valid), .mb_wr_ready(mb_wr_ready), .mb_wr_addr(mb_wr_addr), .mb_wr_beat(mb_wr_beat),
    .mb_wr_mask(mb_wr_mask), .mb_wr_data(mb_wr_data), .mb_wr_done(mb_wr_done),
    .nd_wr_valid(1'b0), .nd_wr_ready(nd_wr_ready), .nd_wr_addr('0), .nd_wr_beat('0), .nd_wr_data('0),
    .nd_wr_done(nd_wr_done),
    .rs_rq_valid(1'b0), .rs_rq_ready(rs_rq_ready), .rs_rq_addr('0), .rs_rq_id('0),
    .mb_rq_valid(mb_rq_valid), .mb_rq_ready(mb_rq_ready), .mb_rq_addr(mb_rq_addr),
    .nd_rq_valid(1'b0), .nd_rq_ready(nd_rq_ready), .nd_rq_addr('0),
    .rs_rd_ready(1'b1), .rs_rd_valid(rs_rd_valid), .rs_rd_id(rs_rd_id), .rs_rd_beat(rs_rd_beat),
    .rs_rd_data(rs_rd_data),
    .mb_rd_valid(mb_rd_valid), .mb_rd_beat(mb_rd_beat), .mb_rd_data(mb_rd_data),
    .nd_rd_valid(nd_rd_valid), .nd_rd_beat(nd_rd_beat), .nd_rd_data(nd_rd_data)
  );

  cse_mac_buffer u_dut (
    .clk(clk), .rst(rst), .scan_en(1'b0),
    .tg_valid(tg_valid), .tg_ready(tg_ready), .tg_ctx(tg_ctx), .tg_index(tg_index), .tg_tag(tg_tag),
    .lk_valid(lk_valid), .lk_ready(lk_ready), .lk_ctx(lk_ctx), .lk_index(lk_index), .lk_done(lk_done),
    .lk_tag(lk_tag),
    .drain_valid(drain_valid), .drain_ctx(drain_ctx), .drain_done(drain_done),
    .drop_valid(drop_valid), .drop_ctx(drop_ctx), .drop_done(drop_done),
    .mb_wr_valid(mb_wr_valid), .mb_wr_ready(mb_wr_ready), .mb_wr_addr(mb_wr_addr), .mb_wr_beat(mb_wr_beat),
    .mb_wr_mask(mb_wr_mask), .mb_wr_data(mb_wr_data), .mb_wr_done(mb_wr_done),
    .mb_rq_valid(mb_rq_valid), .mb_rq_ready(mb_rq_ready), .mb_rq_addr(mb_rq_addr),
    .mb_rd_valid(mb_rd_valid), .mb_rd_beat(mb_rd_beat), .mb_rd_data(mb_rd_data)
  );

  // memory of MAC lines, one word per tag; unwritten words read as a pattern
  logic [63:0] memory [logic [36:0]];
  int mac_writes = 0;
  int mac_reads = 0;
  int stray_beats = 0;

  function automatic logic [63:0] pattern(logic [33:0] addr, int word);
    return {addr[29:0], 2'(word), 32'h5a5a_0000 + 32'(word)};
  endfunction

  function automatic logic [63:0] memory_word(logic [33:0] addr, int word);
    logic [36:0] key;
    key = {addr, 3'(word)};
    if (memory.exists(key)) return memory[key];
    return pattern(addr, word);
  endfunction

  always @(posedge clk) begin
    fb_wr_ready <= ($urandom % 4) != 0;
    if (!rst && fb_wr_valid && fb_wr_ready) begin
      if (fb_wr_space != 2'd1) begin
        $error("write to space %0d", fb_wr_space);
        errors++;
      end
      for (int h = 0; h < 2; h++) begin
        if (fb_wr_mask[h]) memory[{fb_wr_addr, 3'(2 * fb_wr_beat + h)}] = fb_wr_data[64 * h +: 64];
      end
      if (fb_wr_beat == 2'd3) mac_writes++;
    end
  end

  // reads return after a latency, with the data of the time of acceptance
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
      r.due = $time + 40 + ($urandom % 30);
      r.tag = fb_rq_tag;
      for (int b = 0; b < 4; b++) r.beat[b] = {memory_word(fb_rq_addr, 2 * b + 1), memory_word(fb_rq_addr, 2 * b)};
      pending.push_back(r);
      mac_reads++;
    end
  end

  // bench processes drive just after the clock edge and sample before the next one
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
        if ($urandom % 6 == 0) begin
          // a beat with no line open is taken and dropped by the port
          fb_rd_valid = 1'b1;
          fb_rd_tag = r.tag;
          fb_rd_beat = 2'd1 + 2'($urandom % 3);
          fb_rd_data = {$urandom, $urandom, $urandom, $urandom};
          stray_beats++;
          #0.2;
          while (!fb_rd_ready) begin
            tick();
            #0.2;
          end
          tick();
          fb_rd_valid = 1'b0;
        end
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

  // expected tags
  logic [63:0] expected [logic [23:0]];
  logic lookup_open = 1'b0;
  logic [23:0] lookup_key;

  function automatic logic [63:0] expected_tag(logic [2:0] ctx, logic [20:0] index);
    if (expected.exists({ctx, index})) return expected[{ctx, index}];
    return memory_word({13'b0, ctx, index[20:3]}, int'(index[2:0]));
  endfunction

  task automatic insert_tag(input logic [2:0] ctx, input logic [20:0] index, input logic [63:0] tag);
    tick();
    tg_valid = 1'b1;
    tg_ctx = ctx;
    tg_index = index;
    tg_tag = tag;
    #0.2;
    while (!tg_ready) begin
      tick();
      #0.2;
    end
    expected[{ctx, index}] = tag;
    tick();
    tg_valid = 1'b0;
  endtask

  task automatic lookup(input logic [2:0] ctx, input logic [20:0] index, input logic [63:0] want);
    lookup_open = 1'b1;
    lookup_key = {ctx, index};
    tick();
    lk_valid = 1'b1;
    lk_ctx = ctx;
    lk_index = index;
    #0.2;
    while (!lk_ready) begin
      tick();
      #0.2;
    end
    tick();
    lk_valid = 1'b0;
    while (!lk_done) tick();
    checks++;
    if (lk_tag !== want) begin
      $error("lookup ctx %0d index %0d: %h, expected %h", ctx, index, lk_tag, want);
      errors++;
    end
    lookup_open = 1'b0;
  endtask

  // tag stream: lines of 8 indices in a window larger than the bank
  task automatic tag_stream(input int count, input logic [2:0] ctx_base);
    for (int n = 0; n < count; n++) begin
      logic [2:0] ctx;
      logic [20:0] index;
      ctx = ctx_base + 3'($urandom % 2);
      index = 21'($urandom % 400);
      if (n % 3 == 0) index = 21'(n % 400);
      if (lookup_open && lookup_key == {ctx, index}) continue;
      insert_tag(ctx, index, {$urandom, $urandom});
      if ($urandom % 4 == 0) tick();
    end
  endtask

  task automatic lookup_stream(input int count, input logic [2:0] ctx_base);
    for (int n = 0; n < count; n++) begin
      logic [2:0] ctx;
      logic [20:0] index;
      ctx = ctx_base + 3'($urandom % 2);
      index = 21'($urandom % 400);
      if (tg_valid && tg_ctx == ctx && tg_index == index) continue;
      lookup(ctx, index, expected_tag(ctx, index));
    end
  endtask

  task automatic drain(input logic [2:0] ctx);
    tick();
    drain_valid = 1'b1;
    drain_ctx = ctx;
    tick();
    while (!drain_done) tick();
    drain_valid = 1'b0;
  endtask

  task automatic drop(input logic [2:0] ctx);
    tick();
    drop_valid = 1'b1;
    drop_ctx = ctx;
    tick();
    while (!drop_done) tick();
    drop_valid = 1'b0;
  endtask

  initial begin
    tg_valid = 1'b0;
    lk_valid = 1'b0;
    drain_valid = 1'b0;
    drop_valid = 1'b0;
    repeat (12) tick();
    rst = 1'b0;
    repeat (5) tick();

    // sequential line, completes and writes itself
    for (int i = 0; i < 8; i++) insert_tag(3'd0, 21'(16 + i), 64'h1000 + 64'(i));
    repeat (60) tick();
    if (mac_writes != 1) begin
      $error("complete MAC line not written: %0d writes", mac_writes);
      errors++;
    end
    lookup(3'd0, 21'd19, 64'h1003);
    lookup(3'd0, 21'd200, pattern({13'b0, 3'd0, 18'd25}, 0));
    lookup(3'd0, 21'd201, pattern({13'b0, 3'd0, 18'd25}, 1));

    // a fill of a line that the save bank holds in part is not installed
    insert_tag(3'd0, 21'd800, 64'hfeed_0800);
    lookup(3'd0, 21'd801, pattern({13'b0, 3'd0, 18'd100}, 1));
    for (int i = 0; i < 40; i++) insert_tag(3'd1, 21'(1000 + 8 * i), 64'h2000 + 64'(i));
    lookup(3'd0, 21'd800, 64'hfeed_0800);

    // concurrent tags and lookups over more lines than the bank holds
    fork
      tag_stream(1500, 3'd0);
      lookup_stream(400, 3'd0);
    join

    // drain context 0 and check its memory image
    drain(3'd0);
    foreach (expected[key]) begin
      if (key[23:21] == 3'd0) begin
        checks++;
        if (memory_word({13'b0, 3'd0, key[20:3]}, int'(key[2:0])) !== expected[key]) begin
          $error("drain: index %0d not in memory", key[20:0]);
          errors++;
        end
      end
    end
    lookup_stream(100, 3'd0);

    // drop context 1: its tags not yet written are lost
    drop(3'd1);
    repeat (100) tick();
    for (int i = 0; i < 400; i++) begin
      if (expected.exists({3'd1, 21'(i)})) expected.delete({3'd1, 21'(i)});
    end
    for (int n = 0; n < 100; n++) begin
      logic [20:0] index;
      index = 21'($urandom % 400);
      lookup(3'd1, index, memory_word({13'b0, 3'd1, index[20:3]}, int'(index[2:0])));
    end

    $display("checks %0d, MAC line writes %0d, reads %0d, stray beats %0d", checks, mac_writes, mac_reads, stray_beats);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
