`timescale 1ns / 1ps

module top_smoke_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4705 clk = ~clk;
  always #1.25 hclk = ~hclk;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic l2_sw_valid = 1'b0;
  logic l2_sw_ready;
  logic [2:0] l2_sw_ctx = '0;
  logic [33:0] l2_sw_addr = '0;
  logic [1:0] l2_sw_beat = '0;
  logic [127:0] l2_sw_data = '0;
  logic l2_rq_valid = 1'b0;
  logic l2_rq_ready;
  logic [2:0] l2_rq_ctx = '0;
  logic [33:0] l2_rq_addr = '0;
  logic [5:0] l2_rq_id = '0;
  logic l2_rr_valid;
  logic l2_rr_ready = 1'b1;
  logic [5:0] l2_rr_id;
  logic [1:0] l2_rr_beat;
  logic [127:0] l2_rr_data;
  logic l2_rr_err;

  logic fb_wr_valid;
  logic fb_wr_ready = 1'b1;
  logic [1:0] fb_wr_space;
  logic [33:0] fb_wr_addr;
  logic [1:0] fb_wr_beat;
  logic [1:0] fb_wr_mask;
  logic [127:0] fb_wr_data;
  logic fb_rq_valid;
  logic fb_rq_ready = 1'b1;
  logic [1:0] fb_rq_space;
  logic [33:0] fb_rq_addr;
  logic [5:0] fb_rq_tag;
  logic fb_rd_valid = 1'b0;
  logic fb_rd_ready;
  logic [5:0] fb_rd_tag = '0;
  logic [1:0] fb_rd_beat = '0;
  logic [127:0] fb_rd_data = '0;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;

  nilgai_cse dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .l2_sw_valid(l2_sw_valid),
    .l2_sw_ready(l2_sw_ready),
    .l2_sw_ctx(l2_sw_ctx),
    .l2_sw_addr(l2_sw_addr),
    .l2_sw_beat(l2_sw_beat),
    .l2_sw_data(l2_sw_data),
    .l2_rq_valid(l2_rq_valid),
    .l2_rq_ready(l2_rq_ready),
    .l2_rq_ctx(l2_rq_ctx),
    .l2_rq_addr(l2_rq_addr),
    .l2_rq_id(l2_rq_id),
    .l2_rr_valid(l2_rr_valid),
    .l2_rr_ready(l2_rr_ready),
    .l2_rr_id(l2_rr_id),
    .l2_rr_beat(l2_rr_beat),
    .l2_rr_data(l2_rr_data),
    .l2_rr_err(l2_rr_err),
    .fb_wr_valid(fb_wr_valid),
    .fb_wr_ready(fb_wr_ready),
    .fb_wr_space(fb_wr_space),
    .fb_wr_addr(fb_wr_addr),
    .fb_wr_beat(fb_wr_beat),
    .fb_wr_mask(fb_wr_mask),
    .fb_wr_data(fb_wr_data),
    .fb_rq_valid(fb_rq_valid),
    .fb_rq_ready(fb_rq_ready),
    .fb_rq_space(fb_rq_space),
    .fb_rq_addr(fb_rq_addr),
    .fb_rq_tag(fb_rq_tag),
    .fb_rd_valid(fb_rd_valid),
    .fb_rd_ready(fb_rd_ready),
    .fb_rd_tag(fb_rd_tag),
    .fb_rd_beat(fb_rd_beat),
    .fb_rd_data(fb_rd_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq)
  );

  int errors = 0;

  // outputs are judged only once the reset has acted
  logic started = 1'b0;

  task automatic fail(input string what);
    errors++;
    $display("SMOKE ERROR %0t: %s", $time, what);
  endtask

  // The bench drives and samples on falling edges: a transfer takes place at the next rising edge when
  // valid and ready are both high at the falling edge before it.

  // AHB-Lite master, one transfer at a time
  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic resp);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) @(negedge hclk);
    rdata = ahb_hrdata;
    resp = ahb_hresp;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic resp;
    ahb_access(1'b1, addr, wdata, rdata, resp);
    if (resp) fail($sformatf("AHB write to %h ended with ERROR", addr));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic resp;
    ahb_access(1'b0, addr, 32'd0, rdata, resp);
    if (resp) fail($sformatf("AHB read of %h ended with ERROR", addr));
  endtask

  // frame-buffer partition: write store, reads answered after a fixed latency
  localparam int LATENCY = 100;

  logic [127:0] memory [logic [37:0]];

  function automatic logic [37:0] mem_key(input logic [1:0] space, input logic [33:0] addr, input logic [1:0] beat);
    return {space, addr, beat};
  endfunction

  int data_writes = 0;
  int sw_stalls = 0;

  always @(negedge clk) begin
    if (started && l2_sw_valid && !l2_sw_ready) begin
      sw_stalls++;
    end
  end

  always @(negedge clk) begin
    if (started && fb_wr_valid && fb_wr_ready && fb_wr_space == 2'd0) begin
      data_writes++;
    end
  end

  always @(negedge clk) begin
    if (started && fb_wr_valid && fb_wr_ready) begin
      logic [127:0] old;
      logic [127:0] merged;
      old = memory.exists(mem_key(fb_wr_space, fb_wr_addr, fb_wr_beat)) ? memory[mem_key(fb_wr_space, fb_wr_addr, fb_wr_beat)] : '0;
      merged = old;
      if (fb_wr_mask[0]) merged[63:0] = fb_wr_data[63:0];
      if (fb_wr_mask[1]) merged[127:64] = fb_wr_data[127:64];
      memory[mem_key(fb_wr_space, fb_wr_addr, fb_wr_beat)] = merged;
    end
  end

  typedef struct {
    logic [1:0] space;
    logic [33:0] addr;
    logic [5:0] tag;
    longint due;
  } read_t;

  read_t reads[$];
  longint cycle = 0;

  always @(negedge clk) cycle <= cycle + 1;

  always @(negedge clk) begin
    if (started && fb_rq_valid && fb_rq_ready) begin
      read_t r;
      r.space = fb_rq_space;
      r.addr = fb_rq_addr;
      r.tag = fb_rq_tag;
      r.due = cycle + LATENCY;
      reads.push_back(r);
    end
  end

  // restore data beats accepted on fb_rd, by line address and beat, for the latency check
  longint data_taken [logic [35:0]];
  logic [33:0] id_addr [64];
  int beat_latency = 0;
  int last_latency = 0;

  initial begin
    int beat;
    logic took;
    beat = 0;
    took = 1'b0;
    forever begin
      @(negedge clk);
      if (took) begin
        if (beat == 3) begin
          void'(reads.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
      if (reads.size() != 0 && reads[0].due <= cycle) begin
        read_t r;
        r = reads[0];
        fb_rd_valid = 1'b1;
        fb_rd_tag = r.tag;
        fb_rd_beat = 2'(beat);
        fb_rd_data = memory.exists(mem_key(r.space, r.addr, 2'(beat))) ? memory[mem_key(r.space, r.addr, 2'(beat))] : '0;
      end else begin
        fb_rd_valid = 1'b0;
      end
      took = fb_rd_valid && fb_rd_ready;
      if (took && reads[0].space == 2'd0) begin
        data_taken[{reads[0].addr, 2'(beat)}] = cycle;
      end
    end
  end

  // north side
  task automatic save_line(input logic [2:0] ctx, input logic [33:0] addr, input logic [127:0] beats [4]);
    for (int b = 0; b < 4; b++) begin
      @(negedge clk);
      l2_sw_valid = 1'b1;
      l2_sw_ctx = ctx;
      l2_sw_addr = addr;
      l2_sw_beat = 2'(b);
      l2_sw_data = beats[b];
      while (!l2_sw_ready) @(negedge clk);
    end
    @(negedge clk);
    l2_sw_valid = 1'b0;
  endtask

  task automatic restore_request(input logic [2:0] ctx, input logic [33:0] addr, input logic [5:0] id);
    @(negedge clk);
    l2_rq_valid = 1'b1;
    l2_rq_ctx = ctx;
    l2_rq_addr = addr;
    l2_rq_id = id;
    id_addr[id] = addr;
    while (!l2_rq_ready) @(negedge clk);
    @(negedge clk);
    l2_rq_valid = 1'b0;
  endtask

  logic l2_rr_ready_held = 1'b1;
  logic [127:0] got_data [64][4];
  logic [3:0] got_beats [64];
  logic got_err [64];
  int got_lines = 0;
  logic [5:0] open_id;
  logic open_line = 1'b0;

  always @(negedge clk) begin
    if (started && l2_rr_valid && l2_rr_ready) begin
      if (open_line && l2_rr_id != open_id) fail("restore return beats of two lines interleaved");
      if (got_beats[l2_rr_id][l2_rr_beat]) fail($sformatf("beat %0d of id %0d returned twice", l2_rr_beat, l2_rr_id));
      got_data[l2_rr_id][l2_rr_beat] = l2_rr_data;
      if (l2_rr_ready_held && data_taken.exists({id_addr[l2_rr_id], l2_rr_beat})) begin
        int latency;
        latency = int'(cycle - data_taken[{id_addr[l2_rr_id], l2_rr_beat}]);
        data_taken.delete({id_addr[l2_rr_id], l2_rr_beat});
        if (l2_rr_beat == 2'd3) begin
          if (latency > last_latency) last_latency = latency;
          if (latency > 24) fail($sformatf("last beat left %0d cycles after it was accepted", latency));
        end else begin
          if (latency > beat_latency) beat_latency = latency;
          if (latency > 4) fail($sformatf("beat left %0d cycles after it was accepted", latency));
        end
      end
      got_beats[l2_rr_id][l2_rr_beat] = 1'b1;
      if (l2_rr_beat == 2'd3) begin
        got_err[l2_rr_id] = l2_rr_err;
        got_lines++;
        open_line = 1'b0;
      end else begin
        if (l2_rr_err) fail("error bit set on a beat other than 3");
        open_line = 1'b1;
        open_id = l2_rr_id;
      end
    end
  end

  task automatic wait_line(input logic [5:0] id, input int limit);
    int waited;
    waited = 0;
    while (got_beats[id] != 4'hf && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (got_beats[id] != 4'hf) fail($sformatf("restore id %0d not answered", id));
  endtask

  task automatic check_line(input logic [5:0] id, input logic [127:0] beats [4], input logic err);
    if (got_err[id] !== err) fail($sformatf("restore id %0d err %0b, expected %0b", id, got_err[id], err));
    for (int b = 0; b < 4; b++) begin
      if (got_data[id][b] !== beats[b]) begin
        fail($sformatf("restore id %0d beat %0d data %h, expected %h", id, b, got_data[id][b], beats[b]));
      end
    end
    got_beats[id] = '0;
  endtask

  localparam logic [12:0] REGION = 13'h0a5;

  // key slot 0 and context 0 with a zero root
  task automatic setup(input logic [7:0] key_seed);
    logic [31:0] value;
    reg_read(12'h000, value);
    if (value != 32'h43534501) fail($sformatf("ID reads %h", value));
    for (int k = 0; k < 8; k++) begin
      reg_write(12'h020 + 12'(4 * k), {4{key_seed}} ^ (32'h00010203 + 32'(k) * 32'h04040404));
    end
    reg_write(12'h040, 32'h0123_4567);
    reg_write(12'h044, 32'h89ab_cdef);
    reg_write(12'h010, {25'd0, 3'd1, 1'b0, 3'd0});
    reg_write(12'h048, {3'd0, REGION, 14'd0, 1'b0, 1'b1});
    reg_write(12'h010, {25'd0, 3'd2, 1'b0, 3'd0});
    reg_write(12'h050, 32'd0);
    reg_write(12'h054, 32'd0);
    reg_write(12'h010, {25'd0, 3'd3, 1'b0, 3'd0});
    reg_read(12'h004, value);
    if (!value[24]) fail($sformatf("CTX_STATUS %h: save_ok of context 0 not set", value));
    $display("SMOKE setup done, CTX_STATUS %h", value);
  endtask

  function automatic logic [33:0] line_address(input int index);
    return {REGION, 21'(index)};
  endfunction

  logic [127:0] plain [8][4];
  logic [127:0] zero_line [4];

  initial begin
    logic [31:0] value;
    int saved_writes;

    for (int i = 0; i < 64; i++) begin
      got_beats[i] = '0;
    end
    for (int b = 0; b < 4; b++) begin
      zero_line[b] = '0;
    end
    for (int l = 0; l < 8; l++) begin
      for (int b = 0; b < 4; b++) begin
        plain[l][b] = {$urandom, $urandom, $urandom, $urandom};
      end
    end

    #10.0;
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (40) @(negedge clk);
    started = 1'b1;

    setup(8'h00);

    // four saves, and a restore of the first right behind them (a staging hit)
    for (int l = 0; l < 4; l++) begin
      save_line(3'd0, line_address(l), plain[l]);
    end
    restore_request(3'd0, line_address(0), 6'd1);
    wait_line(6'd1, 2000);
    check_line(6'd1, plain[0], 1'b0);
    $display("SMOKE restore right after the save done");

    // wait for the writes, then restore every line from memory
    repeat (600) @(negedge clk);
    saved_writes = 0;
    for (int l = 0; l < 4; l++) begin
      for (int b = 0; b < 4; b++) begin
        if (memory.exists(mem_key(2'd0, line_address(l), 2'(b)))) begin
          saved_writes++;
          if (memory[mem_key(2'd0, line_address(l), 2'(b))] == plain[l][b]) fail("ciphertext equals plaintext");
        end
      end
    end
    if (saved_writes != 16) fail($sformatf("%0d ciphertext beats in memory, expected 16", saved_writes));

    for (int l = 0; l < 4; l++) begin
      restore_request(3'd0, line_address(l), 6'(10 + l));
    end
    for (int l = 0; l < 4; l++) begin
      wait_line(6'(10 + l), 4000);
      check_line(6'(10 + l), plain[l], 1'b0);
    end
    $display("SMOKE restores from memory done");

    // a line never saved
    restore_request(3'd0, line_address(100), 6'd20);
    wait_line(6'd20, 4000);
    check_line(6'd20, zero_line, 1'b1);

    // tampered ciphertext: data forwarded, error on beat 3
    memory[mem_key(2'd0, line_address(2), 2'd1)] ^= 128'h1;
    restore_request(3'd0, line_address(2), 6'd21);
    wait_line(6'd21, 4000);
    if (got_err[21] !== 1'b1) fail("tampered line restored without error");
    got_beats[21] = '0;

    // resave a line and restore it under return backpressure
    save_line(3'd0, line_address(3), plain[5]);
    fork
      begin
        l2_rr_ready_held = 1'b0;
        repeat (400) begin
          @(negedge clk);
          l2_rr_ready = 1'($urandom_range(0, 1));
        end
        @(negedge clk);
        l2_rr_ready = 1'b1;
      end
      begin
        restore_request(3'd0, line_address(3), 6'd22);
        wait_line(6'd22, 4000);
        check_line(6'd22, plain[5], 1'b0);
      end
    join
    // two saves of one line staged together: a restore returns the second
    save_line(3'd0, line_address(6), plain[6]);
    save_line(3'd0, line_address(6), plain[7]);
    restore_request(3'd0, line_address(6), 6'd23);
    wait_line(6'd23, 4000);
    check_line(6'd23, plain[7], 1'b0);

    // a restore accepted before the beat 3 of a save of the same line returns the older data
    fork
      save_line(3'd0, line_address(0), plain[4]);
      restore_request(3'd0, line_address(0), 6'd24);
    join
    wait_line(6'd24, 4000);
    check_line(6'd24, plain[0], 1'b0);
    restore_request(3'd0, line_address(0), 6'd25);
    wait_line(6'd25, 4000);
    check_line(6'd25, plain[4], 1'b0);

    // a burst of restores, answered in any order
    repeat (300) @(negedge clk);
    restore_request(3'd0, line_address(1), 6'd30);
    restore_request(3'd0, line_address(3), 6'd31);
    restore_request(3'd0, line_address(6), 6'd32);
    restore_request(3'd0, line_address(0), 6'd33);
    restore_request(3'd0, line_address(1), 6'd34);
    restore_request(3'd0, line_address(100), 6'd35);
    wait_line(6'd30, 4000);
    wait_line(6'd31, 4000);
    wait_line(6'd32, 4000);
    wait_line(6'd33, 4000);
    wait_line(6'd34, 4000);
    wait_line(6'd35, 4000);
    check_line(6'd30, plain[1], 1'b0);
    check_line(6'd31, plain[5], 1'b0);
    check_line(6'd32, plain[7], 1'b0);
    check_line(6'd33, plain[4], 1'b0);
    check_line(6'd34, plain[1], 1'b0);
    check_line(6'd35, zero_line, 1'b1);

    // sustained save and restore of 64 lines
    begin
      logic [127:0] stream [64][4];
      longint start;
      longint saved;
      int written;
      for (int l = 0; l < 64; l++) begin
        for (int b = 0; b < 4; b++) begin
          stream[l][b] = {$urandom, $urandom, $urandom, $urandom};
        end
      end
      repeat (300) @(negedge clk);
      data_writes = 0;
      sw_stalls = 0;
      start = cycle;
      for (int l = 0; l < 64; l++) begin
        save_line(3'd0, line_address(256 + l), stream[l]);
      end
      written = 0;
      while (data_writes < 64 * 4 && written < 20000) begin
        @(negedge clk);
        written++;
      end
      saved = cycle;
      if (data_writes < 64 * 4) fail("sustained saves not written");
      $display("SMOKE save stream: %0d lines in %0d cycles, %0d cycles of l2_sw backpressure", 64, saved - start, sw_stalls);
      repeat (300) @(negedge clk);
      start = cycle;
      fork
        for (int l = 0; l < 64; l++) begin
          restore_request(3'd0, line_address(256 + l), 6'(l));
        end
        for (int l = 0; l < 64; l++) begin
          wait_line(6'(l), 20000);
        end
      join
      $display("SMOKE restore stream: %0d lines in %0d cycles", 64, cycle - start);
      for (int l = 0; l < 64; l++) begin
        check_line(6'(l), stream[l], 1'b0);
      end
    end

    // flush with a save of the same context arriving meanwhile, then read the root
    begin
      int polls;
      logic [31:0] root_low;
      fork
        begin
          reg_write(12'h010, {25'd0, 3'd4, 1'b0, 3'd0});
          polls = 0;
          value = 0;
          while (!value[8] && polls < 2000) begin
            reg_read(12'h008, value);
            polls++;
          end
          if (!value[8]) fail("flush did not complete");
        end
        begin
          repeat (20) @(negedge clk);
          save_line(3'd0, line_address(2), plain[6]);
        end
      join
      reg_write(12'h008, 32'h100);
      reg_read(12'h060, root_low);
      $display("SMOKE flush done, root low word %h", root_low);
      if (root_low == 32'd0) fail("root still zero after a flush");
      restore_request(3'd0, line_address(2), 6'd40);
      wait_line(6'd40, 4000);
      check_line(6'd40, plain[6], 1'b0);
    end

    // core reset with restores outstanding: they are never answered, and stale returns are dropped
    begin
      int answered;
      for (int l = 0; l < 3; l++) begin
        restore_request(3'd0, line_address(256 + l), 6'(50 + l));
      end
      repeat (60) @(negedge clk);
      answered = got_lines;
      rst_n = 1'b0;
      #10.0;
      rst_n = 1'b1;
      repeat (20) @(negedge clk);
      for (int l = 0; l < 3; l++) begin
        got_beats[50 + l] = '0;
      end
      setup(8'h5a);
      repeat (300) @(negedge clk);
      if (got_lines != answered) fail("a restore outstanding at the core reset was answered");
      save_line(3'd0, line_address(7), plain[3]);
      restore_request(3'd0, line_address(7), 6'd55);
      wait_line(6'd55, 4000);
      check_line(6'd55, plain[3], 1'b0);
      repeat (400) @(negedge clk);
      restore_request(3'd0, line_address(7), 6'd56);
      wait_line(6'd56, 4000);
      check_line(6'd56, plain[3], 1'b0);
      $display("SMOKE core reset done");
    end

    $display("SMOKE lines answered: %0d", got_lines);
    $display("SMOKE largest beat delay %0d cycles, last beat %0d cycles", beat_latency, last_latency);

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
