`timescale 1ns/1ps

module nilgai_cse_tb;

  localparam int VEC_WORDS = 1 << 17;
  localparam int READ_SLOTS = 128;
  localparam int SYNC_LIMIT = 400000;
  localparam int AHB_LIMIT = 4000;
  localparam int COUNT_MAX = 65535;

  // vector operations, as written by tests/gen_vectors.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SAVE = 8'h01;
  localparam logic [7:0] OP_RESTORE = 8'h02;
  localparam logic [7:0] OP_AHB_WRITE = 8'h03;
  localparam logic [7:0] OP_AHB_READ = 8'h04;
  localparam logic [7:0] OP_POLL = 8'h05;
  localparam logic [7:0] OP_SYNC = 8'h06;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_SET = 8'h08;
  localparam logic [7:0] OP_TAMPER = 8'h09;
  localparam logic [7:0] OP_RESET = 8'h0A;
  localparam logic [7:0] OP_RESET_AHB = 8'h0B;
  localparam logic [7:0] OP_MEMCHECK = 8'h0C;
  localparam logic [7:0] OP_EXPECT_NODE = 8'h0D;
  localparam logic [7:0] OP_ALLOW_NODE = 8'h0E;
  localparam logic [7:0] OP_PHASE = 8'h0F;
  localparam logic [7:0] OP_IRQ_WAIT = 8'h10;
  localparam logic [7:0] OP_AWAIT_WRITE = 8'h11;
  localparam logic [7:0] OP_CHECK_NODES = 8'h12;
  localparam logic [7:0] OP_AHB_PAIR = 8'h13;
  localparam logic [7:0] OP_AHB_IDLE = 8'h14;
  localparam logic [7:0] OP_NOTE = 8'h15;
  localparam logic [7:0] OP_RACE = 8'h16;
  localparam logic [7:0] OP_AWAIT_HOLD = 8'h17;
  localparam logic [7:0] OP_RESTORE_REPEAT = 8'h18;
  localparam logic [7:0] OP_COUNT_RACE = 8'h19;
  localparam logic [7:0] OP_AWAIT_ACCEPT = 8'h1A;
  localparam logic [7:0] OP_FIRST_ACCESS = 8'h1B;
  localparam logic [7:0] OP_AWAIT_HELD = 8'h1C;
  localparam logic [7:0] OP_PAUSE_SAVE = 8'h1D;
  localparam logic [7:0] OP_RESET_HOLD = 8'h1E;

  // knobs of OP_SET
  localparam int KNOB_LATENCY = 1;
  localparam int KNOB_ORDER = 2;
  localparam int KNOB_RR_READY = 3;
  localparam int KNOB_WR_READY = 4;
  localparam int KNOB_RQ_READY = 5;
  localparam int KNOB_RD_GAP = 6;
  localparam int KNOB_SW_GAP = 7;
  localparam int KNOB_BOUNDS = 8;
  localparam int KNOB_RQ_GAP = 9;
  localparam int KNOB_MAC_HOLD = 10;

  // clocks and resets
  real clk_period_ns;
  real hclk_period_ns;
  real reset_ns;
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;

  // ports
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic l2_sw_valid;
  logic l2_sw_ready;
  logic [2:0] l2_sw_ctx;
  logic [33:0] l2_sw_addr;
  logic [1:0] l2_sw_beat;
  logic [127:0] l2_sw_data;
  logic l2_rq_valid;
  logic l2_rq_ready;
  logic [2:0] l2_rq_ctx;
  logic [33:0] l2_rq_addr;
  logic [5:0] l2_rq_id;
  logic l2_rr_valid;
  logic l2_rr_ready;
  logic [5:0] l2_rr_id;
  logic [1:0] l2_rr_beat;
  logic [127:0] l2_rr_data;
  logic l2_rr_err;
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
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .ahb_irq(ahb_irq)
  );

  // run state
  string test_name;
  string vector_file;
  int seed;
  longint unsigned max_cycles;
  logic [127:0] vec [0:VEC_WORDS-1];
  longint unsigned cycle;
  longint unsigned last_progress;

  // reset tracking, clk domain
  int low_edges;
  int high_edges;
  bit reset_seen;
  bit judge;
  bit in_window;
  bit line_reset_since;

  // reset tracking, hclk domain
  int h_low_edges;
  int h_high_edges;
  int h_last_low;
  bit first_access_open;

  // knobs
  int lat_min [3];
  int lat_max [3];
  bit order_random;
  int rr_ready_pct;
  int wr_ready_pct;
  int rq_ready_pct;
  int rd_gap_pct;
  int sw_gap_pct;
  int rq_gap_pct;
  bit check_bounds;
  int mac_hold_cycles;

  // save driver
  int sw_q [$];
  int sw_cur;
  int sw_beat;
  bit sw_pause_req;
  bit sw_paused;
  int sw_pause_beat;
  longint sw_release_cycle;
  longint sw_release_delay;
  bit sw_release_armed;
  longint saves_accepted;
  int sw_pending [8];
  longint sw_done_at [int];

  // restore driver and return checker
  int rq_q [$];
  int rq_cur;
  int rq_cur_id;
  bit rq_cur_zero;
  bit rq_cur_waiting;
  int rq_delay;
  int rq_next_id;
  longint restores_accepted;
  int rq_pending [8];
  bit rq_active [64];
  int rq_op [64];
  bit rq_zero [64];
  longint rq_accept_cycle [64];
  bit rq_race_new [64];
  bit rq_staged [64];
  int races [3];
  bit rr_open;
  int rr_id_open;
  int rr_next_beat;
  bit rr_hold_last;
  longint rr_release_cycle;

  // error count bounds and count races
  int count_low;
  int count_high;
  longint count_events;
  realtime clk_rise_ns;
  realtime count_phase_ns;
  int count_edge;

  // frame-buffer partition: memory, expectations, write receiver
  logic [127:0] fb_mem [logic [37:0]];
  longint wr_done_cycle [logic [35:0]];
  int exp_data_q [$];
  int exp_data_pending [8];
  int optional_data_q [$];
  int exp_node_q [$];
  bit node_ok [logic [33:0]];
  bit tag_ok [logic [100:0]];
  logic [55:0] written_ctr [logic [23:0]];
  bit wr_open;
  int wr_next_beat;
  logic [1:0] wr_space;
  logic [33:0] wr_addr;
  logic [127:0] wr_beats [4];
  logic [1:0] wr_masks [4];
  bit wr_stop_req;
  bit wr_stopped;
  int mac_hold_left;
  bit mac_hold_used;

  // frame-buffer partition: reads
  bit rd_used [READ_SLOTS];
  longint rd_due [READ_SLOTS];
  longint rd_seq [READ_SLOTS];
  logic [5:0] rd_tag [READ_SLOTS];
  logic [1:0] rd_space [READ_SLOTS];
  logic [33:0] rd_addr [READ_SLOTS];
  logic [127:0] rd_data [READ_SLOTS][4];
  int rd_count [2];
  longint rd_seq_next;
  int rd_sending;
  int rd_beat;
  longint rd_beat_cycle [logic [35:0]];

  // figures
  int phase_code;
  longint phase_first;
  longint phase_last_write;
  longint phase_last_return;
  int phase_saves;
  int phase_restores;
  int fig_save_line;
  int fig_restore_line;
  int fig_beat;
  int fig_last;
  int measured_beats;
  int measured_lasts;

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $realtime);
    $finish;
  endtask

  function automatic bit chance(input int pct);
    if (pct >= 100)
      return 1'b1;
    if (pct <= 0)
      return 1'b0;
    return ($urandom % 100) < pct;
  endfunction

  function automatic logic [33:0] op_addr(input int op);
    return vec[op][33:0];
  endfunction

  function automatic logic [2:0] op_ctx(input int op);
    return vec[op][114:112];
  endfunction

  function automatic logic [127:0] mem_beat(input logic [1:0] space, input logic [33:0] addr, input int beat);
    logic [37:0] key;
    key = {space, addr, beat[1:0]};
    if (fb_mem.exists(key))
      return fb_mem[key];
    return '0;
  endfunction

  function automatic bit is_race(input int op);
    return vec[op][127:120] == OP_RACE;
  endfunction

  // a race restore is sent with the beat of its save that its offset names, or at once when that save is in
  function automatic bit race_go(input int op);
    int code;
    code = int'(vec[op][98:96]);
    if (saves_accepted > longint'(vec[op][95:64]))
      return 1'b1;
    return code < 4 && sw_cur == int'(vec[op][56:40]) && sw_beat >= code;
  endfunction

  function automatic logic [33:0] mac_line_of(input logic [2:0] ctx, input logic [33:0] addr);
    return {13'b0, ctx, addr[20:3]};
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    hclk = 1'b0;
    if (!$value$plusargs("hclk_ns=%f", hclk_period_ns))
      hclk_period_ns = 2.5;
    #0.37;
    forever begin
      #(hclk_period_ns / 2.0);
      hclk = ~hclk;
    end
  end

  // core domain: neighbour models and port checks
  always @(posedge clk) begin
    bit sw_take;
    bit rq_take;
    bit rr_take;
    bit wr_take;
    bit fq_take;
    bit fd_take;
    int op;
    int id;
    int slot;
    int best;
    int eligible;
    int pick;
    logic [127:0] expect_beat;
    logic [37:0] key;
    logic [100:0] tag_key;
    logic [55:0] counter;
    longint delay;
    bit found;
    bit traffic_open;

    cycle = cycle + 1;
    clk_rise_ns = $realtime;

    // reset windows
    if (!rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
    end else begin
      if (high_edges < 1000000)
        high_edges = high_edges + 1;
      low_edges = 0;
    end
    if (!rst_n && low_edges == 6) begin
      reset_seen = 1'b1;
      judge = 1'b1;
      line_reset_since = 1'b1;
      while (rq_q.size() > 0) begin
        op = rq_q.pop_front();
        restores_accepted = restores_accepted + 1;
        rq_pending[op_ctx(op)] = rq_pending[op_ctx(op)] - 1;
      end
      if (rq_cur >= 0)
        rq_cur_zero = 1'b1;
      for (int i = 0; i < 64; i++) begin
        if (rq_active[i]) begin
          rq_active[i] = 1'b0;
          rq_pending[op_ctx(rq_op[i])] = rq_pending[op_ctx(rq_op[i])] - 1;
        end
      end
      rr_open = 1'b0;
      while (sw_q.size() > 0) begin
        op = sw_q.pop_front();
        saves_accepted = saves_accepted + 1;
        sw_pending[op_ctx(op)] = sw_pending[op_ctx(op)] - 1;
      end
      exp_data_q.delete();
      optional_data_q.delete();
      exp_node_q.delete();
      for (int c = 0; c < 8; c++)
        exp_data_pending[c] = 0;
      tag_ok.delete();
      rd_beat_cycle.delete();
      count_low = 0;
      count_high = 0;
    end
    in_window = reset_seen && ((!rst_n && low_edges >= 6) || (rst_n && high_edges <= 2));
    sw_take = judge && l2_sw_valid && l2_sw_ready;
    rq_take = judge && l2_rq_valid && l2_rq_ready;
    rr_take = judge && l2_rr_valid && l2_rr_ready;
    wr_take = judge && fb_wr_valid && fb_wr_ready;
    fq_take = judge && fb_rq_valid && fb_rq_ready;
    fd_take = judge && fb_rd_valid && fb_rd_ready;
    if (in_window) begin
      if (l2_sw_ready || l2_rq_ready || fb_rd_ready)
        fail($sformatf("a ready output is high during the core reset (l2_sw %0d l2_rq %0d fb_rd %0d)",
                       l2_sw_ready, l2_rq_ready, fb_rd_ready));
      if (l2_rr_valid || fb_wr_valid || fb_rq_valid)
        fail($sformatf("a valid output is high during the core reset (l2_rr %0d fb_wr %0d fb_rq %0d)",
                       l2_rr_valid, fb_wr_valid, fb_rq_valid));
    end
    if (sw_take || rq_take || rr_take || wr_take || fq_take || fd_take)
      last_progress = cycle;
    if (cycle > max_cycles)
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
    if (cycle - last_progress > 60000) begin
      traffic_open = sw_q.size() > 0 || rq_q.size() > 0 || sw_cur >= 0 || rq_cur >= 0;
      for (int c = 0; c < 8; c++)
        if (rq_pending[c] != 0 || exp_data_pending[c] != 0)
          traffic_open = 1'b1;
      if (traffic_open)
        fail("watchdog: no transfer on any port for 60000 cycles with traffic waiting, restores open or lines not written");
    end

    // l2 save writes
    if (sw_take) begin
      if (phase_code != 0 && phase_first == 0)
        phase_first = cycle;
      if (sw_beat == 3) begin
        sw_done_at[sw_cur] = cycle;
        saves_accepted = saves_accepted + 1;
        sw_pending[op_ctx(sw_cur)] = sw_pending[op_ctx(sw_cur)] - 1;
        sw_cur = -1;
      end else begin
        sw_beat = sw_beat + 1;
      end
    end
    if (sw_release_cycle != 0 && cycle >= sw_release_cycle) begin
      sw_pause_req = 1'b0;
      sw_paused = 1'b0;
      sw_release_cycle = 0;
    end
    if (!l2_sw_valid || sw_take) begin
      if (sw_cur < 0 && sw_q.size() > 0) begin
        if (restores_accepted >= longint'(vec[sw_q[0]][95:64])) begin
          sw_cur = sw_q.pop_front();
          sw_beat = 0;
        end
      end
      if (sw_cur >= 0 && sw_pause_req && sw_beat == sw_pause_beat) begin
        sw_paused = 1'b1;
        l2_sw_valid <= 1'b0;
      end else if (sw_cur >= 0 && !chance(100 - sw_gap_pct)) begin
        l2_sw_valid <= 1'b0;
      end else if (sw_cur >= 0) begin
        l2_sw_valid <= 1'b1;
        l2_sw_ctx <= op_ctx(sw_cur);
        l2_sw_addr <= op_addr(sw_cur);
        l2_sw_beat <= sw_beat[1:0];
        l2_sw_data <= vec[sw_cur + 1 + sw_beat];
      end else begin
        l2_sw_valid <= 1'b0;
      end
    end

    // l2 restore requests
    if (rq_take) begin
      if (phase_code != 0 && phase_first == 0)
        phase_first = cycle;
      rq_active[rq_cur_id] = 1'b1;
      rq_op[rq_cur_id] = rq_cur;
      rq_zero[rq_cur_id] = rq_cur_zero;
      rq_accept_cycle[rq_cur_id] = cycle;
      rq_race_new[rq_cur_id] = 1'b0;
      // a marked restore counts as staged when the line's ciphertext has not yet been written
      rq_staged[rq_cur_id] = vec[rq_cur][127:120] == OP_RESTORE && vec[rq_cur][110] &&
                             !wr_done_cycle.exists({2'b0, op_addr(rq_cur)});
      if (is_race(rq_cur)) begin
        $display("race at addr %h: restore accepted at cycle %0d, save beat 3 at %0d", op_addr(rq_cur), cycle,
                 sw_done_at.exists(int'(vec[rq_cur][56:40])) ? sw_done_at[int'(vec[rq_cur][56:40])] : -1);
        if (sw_done_at.exists(int'(vec[rq_cur][56:40])) && sw_done_at[int'(vec[rq_cur][56:40])] < cycle) begin
          rq_race_new[rq_cur_id] = 1'b1;
          races[2] = races[2] + 1;
        end else if (sw_done_at.exists(int'(vec[rq_cur][56:40]))) begin
          races[1] = races[1] + 1;
        end else begin
          races[0] = races[0] + 1;
        end
      end
      restores_accepted = restores_accepted + 1;
      rq_cur = -1;
      rq_cur_zero = 1'b0;
    end
    if (!l2_rq_valid || rq_take) begin
      if (rq_cur < 0 && rq_q.size() > 0) begin
        op = rq_q[0];
        if (saves_accepted >= longint'(vec[op][95:64]) && (!is_race(op) || race_go(op))) begin
          if (!rq_cur_waiting) begin
            rq_cur_waiting = 1'b1;
            rq_delay = is_race(op) ? 0 : int'(vec[op][109:96]);
            if (rq_delay == 0 && rq_gap_pct > 0 && !is_race(op) && chance(rq_gap_pct))
              rq_delay = 1 + $urandom % 6;
          end
          if (rq_delay > 0) begin
            rq_delay = rq_delay - 1;
          end else begin
            found = 1'b0;
            for (int i = 0; i < 64 && !found; i++) begin
              id = (rq_next_id + i) % 64;
              if (!rq_active[id]) begin
                found = 1'b1;
                rq_cur_id = id;
              end
            end
            if (found) begin
              rq_cur = rq_q.pop_front();
              rq_cur_zero = 1'b0;
              rq_cur_waiting = 1'b0;
              rq_next_id = (rq_cur_id + 1) % 64;
            end
          end
        end
      end
      if (rq_cur >= 0) begin
        l2_rq_valid <= 1'b1;
        l2_rq_ctx <= op_ctx(rq_cur);
        l2_rq_addr <= op_addr(rq_cur);
        l2_rq_id <= rq_cur_id[5:0];
      end else begin
        l2_rq_valid <= 1'b0;
      end
    end

    // l2 restore returns
    if (rr_take) begin
      id = int'(l2_rr_id);
      if (rr_open) begin
        if (id != rr_id_open)
          fail($sformatf("restore return of ID %0d comes between the beats of ID %0d", id, rr_id_open));
        if (int'(l2_rr_beat) != rr_next_beat)
          fail($sformatf("restore return ID %0d: beat %0d where beat %0d was due", id, l2_rr_beat, rr_next_beat));
      end else begin
        if (!rq_active[id])
          fail($sformatf("restore return for ID %0d, which has no outstanding request", id));
        if (l2_rr_beat != 2'd0)
          fail($sformatf("restore return ID %0d starts with beat %0d", id, l2_rr_beat));
        rr_open = 1'b1;
        rr_id_open = id;
      end
      op = rq_op[id];
      expect_beat = rq_zero[id] ? '0 : vec[op + (rq_race_new[id] ? 5 : 1) + int'(l2_rr_beat)];
      if (l2_rr_data !== expect_beat)
        fail($sformatf("restore ctx %0d addr %h beat %0d: data %h, expected %h", op_ctx(op), op_addr(op),
                       l2_rr_beat, l2_rr_data, expect_beat));
      if (l2_rr_beat != 2'd3 && l2_rr_err)
        fail($sformatf("restore ctx %0d addr %h: err set on beat %0d", op_ctx(op), op_addr(op), l2_rr_beat));

      // forwarding delay, unless another restore of the line could have taken the read
      key = {2'b0, op_addr(op), l2_rr_beat};
      found = 1'b0;
      for (int i = 0; i < 64; i++)
        if (rq_active[i] && i != id && op_addr(rq_op[i]) == op_addr(op))
          found = 1'b1;
      if (rd_beat_cycle.exists(key[35:0])) begin
        if (!found && rd_beat_cycle[key[35:0]] > rq_accept_cycle[id]) begin
          delay = longint'(cycle) - rd_beat_cycle[key[35:0]];
          if (l2_rr_beat == 2'd3) begin
            measured_lasts = measured_lasts + 1;
            if (delay > fig_last)
              fig_last = int'(delay);
            if (check_bounds && delay > 24)
              fail($sformatf("restore ctx %0d addr %h: last beat left %0d cycles after fb_rd accepted it (at most 24)",
                             op_ctx(op), op_addr(op), delay));
          end else begin
            measured_beats = measured_beats + 1;
            if (delay > fig_beat)
              fig_beat = int'(delay);
            if (check_bounds && delay > 4)
              fail($sformatf("restore ctx %0d addr %h: beat %0d left %0d cycles after fb_rd accepted it (at most 4)",
                             op_ctx(op), op_addr(op), l2_rr_beat, delay));
          end
        end
        rd_beat_cycle.delete(key[35:0]);
      end

      if (l2_rr_beat == 2'd3) begin
        if (l2_rr_err !== (rq_zero[id] ? 1'b1 : vec[op][rq_race_new[id] ? 110 : 111]))
          fail($sformatf("restore ctx %0d addr %h: err %0d, expected %0d", op_ctx(op), op_addr(op), l2_rr_err,
                         rq_zero[id] ? 1'b1 : vec[op][rq_race_new[id] ? 110 : 111]));
        rq_active[id] = 1'b0;
        rq_pending[op_ctx(op)] = rq_pending[op_ctx(op)] - 1;
        rr_open = 1'b0;
        if (l2_rr_err) begin
          count_events = count_events + 1;
          if (count_low < COUNT_MAX)
            count_low = count_low + 1;
          if (count_high < COUNT_MAX)
            count_high = count_high + 1;
        end
        if (phase_code != 0) begin
          phase_restores = phase_restores + 1;
          phase_last_return = cycle;
        end
      end else begin
        rr_next_beat = int'(l2_rr_beat) + 1;
      end
      if (l2_rr_beat == 2'd3)
        rr_next_beat = 0;
    end
    if (rr_hold_last && rr_open && rr_next_beat == 3)
      l2_rr_ready <= cycle >= rr_release_cycle;
    else
      l2_rr_ready <= chance(rr_ready_pct);

    // frame-buffer writes
    if (wr_take) begin
      if (fb_wr_space == 2'd3)
        fail($sformatf("fb_wr to space 3, addr %h", fb_wr_addr));
      if (fb_wr_space != 2'd1 && fb_wr_mask != 2'b11)
        fail($sformatf("fb_wr to space %0d addr %h with mask %b", fb_wr_space, fb_wr_addr, fb_wr_mask));
      if (fb_wr_beat == 2'd0) begin
        if (wr_open && !line_reset_since)
          fail($sformatf("fb_wr starts a line at %0d/%h while line %0d/%h is incomplete", fb_wr_space, fb_wr_addr,
                         wr_space, wr_addr));
        wr_open = 1'b1;
        wr_space = fb_wr_space;
        wr_addr = fb_wr_addr;
        wr_next_beat = 0;
        line_reset_since = 1'b0;
      end
      if (!wr_open || int'(fb_wr_beat) != wr_next_beat || fb_wr_space != wr_space || fb_wr_addr != wr_addr) begin
        if (!line_reset_since)
          fail($sformatf("fb_wr beat %0d of %0d/%h is out of line order", fb_wr_beat, fb_wr_space, fb_wr_addr));
        wr_open = 1'b0;
      end else begin
        wr_beats[wr_next_beat] = fb_wr_data;
        wr_masks[wr_next_beat] = fb_wr_mask;
        wr_next_beat = wr_next_beat + 1;
      end
      if (wr_stop_req && fb_wr_beat == 2'd1)
        wr_stopped = 1'b1;

      // a complete line lands in memory
      if (wr_open && wr_next_beat == 4) begin
        wr_open = 1'b0;
        wr_done_cycle[{wr_space, wr_addr}] = cycle;
        for (int b = 0; b < 4; b++) begin
          key = {wr_space, wr_addr, b[1:0]};
          expect_beat = mem_beat(wr_space, wr_addr, b);
          if (wr_masks[b][0])
            expect_beat[63:0] = wr_beats[b][63:0];
          if (wr_masks[b][1])
            expect_beat[127:64] = wr_beats[b][127:64];
          fb_mem[key] = expect_beat;
        end
        if (wr_space == 2'd0) begin
          found = 1'b0;
          for (int i = 0; i < exp_data_q.size() && !found; i++) begin
            op = exp_data_q[i];
            if (op_addr(op) == wr_addr) begin
              found = 1'b1;
              exp_data_q.delete(i);
              for (int b = 0; b < 4; b++)
                if (wr_beats[b] !== vec[op + 5 + b])
                  fail($sformatf("ciphertext ctx %0d addr %h beat %0d: %h, expected %h", op_ctx(op), wr_addr, b,
                                 wr_beats[b], vec[op + 5 + b]));
              exp_data_pending[op_ctx(op)] = exp_data_pending[op_ctx(op)] - 1;
              written_ctr[{op_ctx(op), wr_addr[20:0]}] = vec[op + 9][55:0];
              if (phase_code != 0) begin
                phase_saves = phase_saves + 1;
                phase_last_write = cycle;
              end
            end
          end
          // a save that its context's failure may drop is written whole or not at all
          for (int i = 0; i < optional_data_q.size() && !found; i++) begin
            op = optional_data_q[i];
            if (op_addr(op) == wr_addr) begin
              found = 1'b1;
              optional_data_q.delete(i);
              for (int b = 0; b < 4; b++)
                if (wr_beats[b] !== vec[op + 5 + b])
                  fail($sformatf("ciphertext ctx %0d addr %h beat %0d: %h, expected %h", op_ctx(op), wr_addr, b,
                                 wr_beats[b], vec[op + 5 + b]));
              written_ctr[{op_ctx(op), wr_addr[20:0]}] = vec[op + 9][55:0];
            end
          end
          if (!found)
            fail($sformatf("unexpected ciphertext write to addr %h", wr_addr));
        end else if (wr_space == 2'd1) begin
          for (int w = 0; w < 8; w++) begin
            if (wr_masks[w / 2][w % 2]) begin
              tag_key = {wr_addr, w[2:0], wr_beats[w / 2][64 * (w % 2) +: 64]};
              if (!tag_ok.exists(tag_key))
                fail($sformatf("MAC line %h word %0d written with %h, which is no tag of a save of that line",
                               wr_addr, w, wr_beats[w / 2][64 * (w % 2) +: 64]));
            end
          end
        end else begin
          found = 1'b0;
          for (int i = 0; i < exp_node_q.size() && !found; i++) begin
            op = exp_node_q[i];
            if (op_addr(op) == wr_addr) begin
              found = 1'b1;
              exp_node_q.delete(i);
              for (int b = 0; b < 4; b++)
                if (wr_beats[b] !== vec[op + 1 + b])
                  fail($sformatf("node %h beat %0d: %h, expected %h", wr_addr, b, wr_beats[b], vec[op + 1 + b]));
            end
          end
          if (!found && !node_ok.exists(wr_addr))
            fail($sformatf("unexpected node write to %h", wr_addr));

          // a leaf must not reach memory ahead of the ciphertext its counters cover
          if (wr_addr[20:18] == 3'd0) begin
            for (int s = 0; s < 8; s++) begin
              counter = wr_beats[s / 2][56 * (s % 2) +: 56];
              if (counter != 0) begin
                if (!written_ctr.exists({wr_addr[23:21], wr_addr[17:0], s[2:0]}) ||
                    written_ctr[{wr_addr[23:21], wr_addr[17:0], s[2:0]}] < counter)
                  fail($sformatf("leaf %h written with counter %0d for slot %0d before that ciphertext was written",
                                 wr_addr, counter, s));
              end
            end
          end
        end
      end
    end
    // a MAC line write held at the pins for mac_hold_cycles, once for every line
    if (wr_take && fb_wr_space == 2'd1 && fb_wr_beat == 2'd3)
      mac_hold_used = 1'b0;
    if (mac_hold_left > 0) begin
      mac_hold_left = mac_hold_left - 1;
    end else if (judge && mac_hold_cycles > 0 && !mac_hold_used && fb_wr_valid && fb_wr_space == 2'd1 &&
                 !(wr_take && fb_wr_beat == 2'd3)) begin
      mac_hold_left = mac_hold_cycles;
      mac_hold_used = 1'b1;
    end
    if (!wr_stopped && mac_hold_left == 0)
      fb_wr_ready <= chance(wr_ready_pct);
    else
      fb_wr_ready <= 1'b0;

    // frame-buffer read requests
    if (fq_take) begin
      if (fb_rq_space == 2'd3)
        fail($sformatf("fb_rq to space 3, addr %h", fb_rq_addr));
      if (rd_count[fb_rq_tag[5]] >= 32)
        fail("more than 32 reads outstanding");

      // a restore accepted while its line was staged is served from staging
      if (fb_rq_space == 2'd0) begin
        for (int i = 0; i < 64; i++)
          if (rq_active[i] && rq_staged[i] && op_addr(rq_op[i]) == fb_rq_addr)
            fail($sformatf("data read of addr %h for restore ID %0d, accepted at cycle %0d while the line was staged",
                           fb_rq_addr, i, rq_accept_cycle[i]));
      end
      slot = -1;
      for (int i = 0; i < READ_SLOTS; i++) begin
        if (rd_used[i] && rd_tag[i] == fb_rq_tag)
          fail($sformatf("fb_rq tag %h reused while a read with that tag is outstanding", fb_rq_tag));
        if (!rd_used[i] && slot < 0)
          slot = i;
      end
      if (slot < 0)
        fail("read table of the frame-buffer model is full");
      rd_used[slot] = 1'b1;
      rd_tag[slot] = fb_rq_tag;
      rd_space[slot] = fb_rq_space;
      rd_addr[slot] = fb_rq_addr;
      rd_seq[slot] = rd_seq_next;
      rd_seq_next = rd_seq_next + 1;
      rd_due[slot] = longint'(cycle) + lat_min[fb_rq_space];
      if (lat_max[fb_rq_space] > lat_min[fb_rq_space])
        rd_due[slot] = rd_due[slot] + $urandom % (lat_max[fb_rq_space] - lat_min[fb_rq_space] + 1);
      for (int b = 0; b < 4; b++)
        rd_data[slot][b] = mem_beat(fb_rq_space, fb_rq_addr, b);
      rd_count[fb_rq_tag[5]] = rd_count[fb_rq_tag[5]] + 1;
    end
    fb_rq_ready <= chance(rq_ready_pct);

    // frame-buffer read returns
    if (fd_take) begin
      if (rd_space[rd_sending] == 2'd0)
        rd_beat_cycle[{rd_addr[rd_sending], rd_beat[1:0]}] = cycle;
      if (rd_beat == 3) begin
        rd_used[rd_sending] = 1'b0;
        rd_count[rd_tag[rd_sending][5]] = rd_count[rd_tag[rd_sending][5]] - 1;
        rd_sending = -1;
      end else begin
        rd_beat = rd_beat + 1;
      end
    end
    if (!fb_rd_valid || fd_take) begin
      if (rd_sending < 0) begin
        best = -1;
        eligible = 0;
        for (int i = 0; i < READ_SLOTS; i++) begin
          if (rd_used[i]) begin
            if (!order_random) begin
              if (best < 0 || rd_seq[i] < rd_seq[best])
                best = i;
            end else if (rd_due[i] <= longint'(cycle)) begin
              eligible = eligible + 1;
            end
          end
        end
        if (order_random && eligible > 0) begin
          pick = $urandom % eligible;
          for (int i = 0; i < READ_SLOTS; i++) begin
            if (rd_used[i] && rd_due[i] <= longint'(cycle)) begin
              if (pick == 0)
                best = i;
              pick = pick - 1;
            end
          end
        end
        if (best >= 0 && rd_due[best] <= longint'(cycle)) begin
          rd_sending = best;
          rd_beat = 0;
        end
      end
      if (rd_sending >= 0 && (rd_beat == 0 || !chance(rd_gap_pct))) begin
        fb_rd_valid <= 1'b1;
        fb_rd_tag <= rd_tag[rd_sending];
        fb_rd_beat <= rd_beat[1:0];
        fb_rd_data <= rd_data[rd_sending][rd_beat];
      end else begin
        fb_rd_valid <= 1'b0;
      end
    end
  end

  // fabric domain: reset window checks
  always @(posedge hclk) begin
    if (!hresetn) begin
      h_low_edges = h_low_edges + 1;
      h_high_edges = 0;
    end else begin
      if (h_low_edges > 0)
        h_last_low = h_low_edges;
      if (h_high_edges < 1000000)
        h_high_edges = h_high_edges + 1;
      h_low_edges = 0;
    end
    if (hresetn && h_last_low >= 4 && h_high_edges <= 2 && !first_access_open) begin
      if (!ahb_hreadyout)
        fail("ahb_hreadyout is low during the fabric reset");
      if (ahb_irq)
        fail("ahb_irq is high during the fabric reset");
    end
  end

  // ahb-lite master; it drives and samples at the falling edge of hclk, where the slave's outputs hold the values
  // that the next rising edge acts on
  task automatic ahb_wait_ready_to_start();
    while (!hresetn || h_high_edges < 3)
      @(posedge hclk);
    @(negedge hclk);
  endtask

  task automatic ahb_xfer(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output bit aborted);
    ahb_wait_ready_to_start();
    ahb_xfer_now(write, addr, size, wdata, rdata, err, aborted);
  endtask

  // a transfer whose address phase is driven at once, at a falling edge of hclk
  task automatic ahb_xfer_now(input bit write, input logic [11:0] addr, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit err, output bit aborted);
    int waits;
    bit first_error;
    bit ready;
    aborted = 1'b0;
    err = 1'b0;
    rdata = '0;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr;
    ahb_hwrite = write;
    ahb_hsize = size;
    if (sw_release_armed) begin
      sw_release_cycle = cycle + sw_release_delay;
      sw_release_armed = 1'b0;
    end
    waits = 0;
    do begin
      ready = ahb_hready;
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
      waits = waits + 1;
      if (waits > AHB_LIMIT)
        fail($sformatf("AHB address phase at %h never accepted", addr));
    end while (!ready);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    first_error = 1'b0;
    waits = 0;
    forever begin
      ready = ahb_hreadyout;
      err = ahb_hresp;
      rdata = ahb_hrdata;
      @(negedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
      if (ready)
        break;
      first_error = err;
      waits = waits + 1;
      if (waits > AHB_LIMIT)
        fail($sformatf("AHB transfer at %h never completes", addr));
    end
    if (err && !first_error)
      fail($sformatf("AHB ERROR at %h without its first cycle", addr));
    last_progress = cycle;
  endtask

  task automatic ahb_check(input bit write, input logic [11:0] addr, input logic [2:0] size, input logic [31:0] data,
                           input logic [31:0] mask, input int resp);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    ahb_counted(write, addr, size, data, rdata, err, aborted);
    if (aborted)
      fail($sformatf("AHB transfer at %h aborted by a fabric reset", addr));
    if (resp != 2 && err != resp[0])
      fail($sformatf("AHB %s at %h: response %s, expected %s", write ? "write" : "read", addr, err ? "ERROR" : "OKAY",
                     resp[0] ? "ERROR" : "OKAY"));
    if (!write && !err && ((rdata ^ data) & mask) != 0)
      fail($sformatf("AHB read at %h: %h, expected %h under mask %h", addr, rdata, data, mask));
  endtask

  task automatic ahb_pair(input logic [11:0] addr1, input logic [11:0] addr2, input logic [31:0] data1,
                          input logic [31:0] data2);
    int waits;
    bit ready;
    bit err;
    logic [31:0] rdata;
    ahb_wait_ready_to_start();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addr1;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    do begin
      ready = ahb_hready;
      @(negedge hclk);
    end while (!ready);
    ahb_haddr = addr2;
    for (int k = 0; k < 2; k++) begin
      waits = 0;
      do begin
        ready = ahb_hreadyout;
        err = ahb_hresp;
        rdata = ahb_hrdata;
        @(negedge hclk);
        waits = waits + 1;
        if (waits > AHB_LIMIT)
          fail("AHB pipelined pair never completes");
      end while (!ready);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      if (err || rdata != (k == 0 ? data1 : data2))
        fail($sformatf("AHB pipelined read at %h: %h resp %0d, expected %h", k == 0 ? addr1 : addr2, rdata, err,
                       k == 0 ? data1 : data2));
    end
  endtask

  // a clear lands in an unknown cycle of its transfer, so after it only the returns during the transfer bound the
  // count
  task automatic ahb_counted(input bit write, input logic [11:0] addr, input logic [2:0] size,
                             input logic [31:0] wdata, output logic [31:0] rdata, output bit err, output bit aborted);
    int low;
    longint events;
    low = count_low;
    events = count_events;
    ahb_xfer(write, addr, size, wdata, rdata, err, aborted);
    if (aborted || err)
      return;
    if (write && addr == 12'h010 && wdata[6:4] == 3'd5) begin
      count_low = 0;
      count_high = count_events - events > COUNT_MAX ? COUNT_MAX : int'(count_events - events);
    end
    if (!write && addr == 12'h0C0 && (rdata[31:16] != 0 || int'(rdata) < low || int'(rdata) > count_high))
      fail($sformatf("ERROR_COUNT reads %h, while l2_rr gave it %0d to %0d since the last core reset or clear",
                     rdata, low, count_high));
  endtask

  // every access of a count race starts at one phase of hclk to clk, taken once and away from the clk edges, so that
  // it reaches the core the same number of clk cycles after its start
  task automatic count_align();
    realtime phase;
    longint start;
    start = cycle;
    forever begin
      @(negedge hclk);
      phase = $realtime - clk_rise_ns;
      if (count_phase_ns < 0.0 && phase > 0.3 * clk_period_ns && phase < 0.7 * clk_period_ns)
        count_phase_ns = phase;
      if (hresetn && h_high_edges >= 3 && count_phase_ns >= 0.0 && phase > count_phase_ns - 0.0005 &&
          phase < count_phase_ns + 0.0005)
        break;
      if (cycle - start > 20000)
        fail($sformatf("no hclk edge at %.4f ns after a clk edge within 20000 cycles", count_phase_ns));
    end
  endtask

  // an errored beat 3 held on l2_rr and let go offset cycles after the aligned edge, with a read of ERROR_COUNT or
  // a clear started at the next hclk edge
  task automatic count_race(input bit clear, input bit first, input int offset, input int count);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    longint start;

    rr_hold_last = 1'b1;
    rr_release_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
    start = cycle;
    do begin
      @(negedge clk);
      if (cycle - start > 4000)
        fail("no restore return reached beat 3 to be held");
    end while (!(rr_open && rr_next_beat == 3 && l2_rr_valid));
    if (l2_rr_beat != 2'd3 || !l2_rr_err)
      fail($sformatf("the held restore return shows beat %0d with err %0d", l2_rr_beat, l2_rr_err));

    count_align();
    rr_release_cycle = longint'(cycle) + 1 + offset;
    ahb_counted(clear, clear ? 12'h010 : 12'h0C0, 3'd2, 32'h50, rdata, err, aborted);
    if (err || aborted)
      fail($sformatf("%s at offset %0d ended with ERROR", clear ? "clear" : "ERROR_COUNT read", offset));
    start = cycle;
    while (rr_open) begin
      @(posedge clk);
      if (cycle - start > 4000)
        fail("the held beat 3 was never transferred");
    end
    rr_hold_last = 1'b0;

    if (!clear) begin
      if (first)
        count_edge = -1;
      if (int'(rdata) != count && int'(rdata) != count + 1)
        fail($sformatf("ERROR_COUNT read at offset %0d gives %0d, expected %0d or %0d", offset, rdata, count,
                       count + 1));
      if (int'(rdata) == count + 1 && count_edge >= 0)
        fail($sformatf("ERROR_COUNT read at offset %0d includes the return, which the read at offset %0d missed",
                       offset, count_edge));
      if (int'(rdata) == count && first)
        fail($sformatf("ERROR_COUNT read at offset %0d, the first of its sweep, already misses the return", offset));
      if (int'(rdata) == count && count_edge < 0) begin
        count_edge = offset;
        $display("ERROR_COUNT read misses a return let go at offset %0d or later", offset);
      end
    end else begin
      if (count_edge < 0)
        fail("no ERROR_COUNT read sweep found the offset of the clear's own cycle");
      ahb_counted(1'b0, 12'h0C0, 3'd2, '0, rdata, err, aborted);
      if (err || aborted || rdata != (offset >= count_edge ? 1 : 0))
        fail($sformatf("ERROR_COUNT reads %0d after a clear at offset %0d, expected %0d (the read misses from %0d)",
                       rdata, offset, offset >= count_edge ? 1 : 0, count_edge));
    end
  endtask

  // resets at the specification's minimum length, from a random phase
  task automatic pulse_reset(input int which);
    #(($urandom % 1000) * 0.001);
    if (which[0])
      rst_n = 1'b0;
    if (which[1])
      hresetn = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    hresetn = 1'b1;
  endtask

  // a fabric reset of the minimum length released 50 to 250 ps after a rising edge of hclk, and a transfer whose
  // address phase is at the given rising edge after the release; it must be carried out or end with ERROR
  task automatic first_access(input int edge_number, input bit write, input logic [11:0] addr, input logic [31:0] data,
                              input logic [31:0] mask, input logic [31:0] unchanged);
    logic [31:0] rdata;
    logic [31:0] check;
    logic [31:0] expected;
    bit err;
    bit aborted;
    int periods;

    ahb_wait_ready_to_start();
    periods = int'($ceil(reset_ns / hclk_period_ns - 0.001));
    @(posedge hclk);
    #(0.05 + ($urandom % 201) * 0.001);
    hresetn = 1'b0;
    #(periods * hclk_period_ns);
    hresetn = 1'b1;
    first_access_open = 1'b1;
    repeat (edge_number) @(negedge hclk);
    ahb_xfer_now(write, addr, 3'd2, data, rdata, err, aborted);
    first_access_open = 1'b0;
    if (aborted)
      fail($sformatf("transfer at edge %0d after the fabric reset aborted", edge_number));
    $display("transfer at edge %0d after the fabric reset: %s %h, %s", edge_number, string'(write ? "write" : "read"),
             addr, string'(err ? "ERROR" : "OKAY"));
    if (!write && !err && ((rdata ^ data) & mask) != 0)
      fail($sformatf("read of %h at edge %0d after the fabric reset ended OKAY with %h, expected %h or ERROR", addr,
                     edge_number, rdata, data));
    if (write) begin
      expected = err ? unchanged : data;
      ahb_xfer(1'b0, addr, 3'd2, '0, check, err, aborted);
      if (err || aborted)
        fail($sformatf("read of %h after the first transfer ended with ERROR", addr));
      if (((check ^ expected) & mask) != 0)
        fail($sformatf("write of %h to %h at edge %0d after the fabric reset: the register then reads %h, expected %h",
                       data, addr, edge_number, check, expected));
    end
  endtask

  // a core reset held for hold_ns, with a register access started start_ns after it falls; the access must end
  // with ERROR before the release
  task automatic held_reset_access(input int start_ns, input int hold_ns, input bit write, input logic [11:0] addr,
                                   input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    bit released;
    #(($urandom % 1000) * 0.001);
    rst_n = 1'b0;
    released = 1'b0;
    fork
      begin
        #(hold_ns * 1.0);
        rst_n = 1'b1;
        released = 1'b1;
      end
      begin
        #(start_ns * 1.0);
        ahb_xfer(write, addr, 3'd2, data, rdata, err, aborted);
        if (aborted)
          fail($sformatf("AHB transfer at %h during a core reset aborted", addr));
        if (!err)
          fail($sformatf("AHB %s at %h during a core reset held for %0d ns ended OKAY, expected ERROR",
                         write ? "write" : "read", addr, hold_ns));
        if (released)
          fail($sformatf("AHB %s at %h during a core reset ended only after the release", write ? "write" : "read",
                         addr));
      end
    join
  endtask

  task automatic wait_quiet(input logic [7:0] mask);
    longint start;
    bit busy;
    start = cycle;
    forever begin
      busy = 1'b0;
      for (int c = 0; c < 8; c++)
        if (mask[c] && (sw_pending[c] != 0 || rq_pending[c] != 0 || exp_data_pending[c] != 0))
          busy = 1'b1;
      if (!busy)
        break;
      if (cycle - start > SYNC_LIMIT) begin
        for (int c = 0; c < 8; c++)
          if (mask[c] && (sw_pending[c] != 0 || rq_pending[c] != 0 || exp_data_pending[c] != 0))
            $display("context %0d: %0d saves to send, %0d restores open, %0d ciphertext lines not written", c,
                     sw_pending[c], rq_pending[c], exp_data_pending[c]);
        for (int i = 0; i < 64; i++)
          if (rq_active[i])
            $display("restore ID %0d open: ctx %0d addr %h, accepted at cycle %0d", i, op_ctx(rq_op[i]),
                     op_addr(rq_op[i]), rq_accept_cycle[i]);
        for (int i = 0; i < exp_data_q.size() && i < 8; i++)
          $display("ciphertext not written: ctx %0d addr %h", op_ctx(exp_data_q[i]), op_addr(exp_data_q[i]));
        fail("traffic did not complete");
      end
      @(posedge clk);
    end
  endtask

  task automatic run_reset(input int which, input int trigger, input int param);
    longint start;
    start = cycle;
    if (trigger == 1) begin
      wr_stop_req = 1'b1;
      while (!wr_stopped) begin
        @(posedge clk);
        if (cycle - start > 100000)
          fail("no line was written before the reset");
      end
    end else if (trigger == 2) begin
      sw_pause_beat = 2;
      sw_pause_req = 1'b1;
      while (!sw_paused) begin
        @(posedge clk);
        if (cycle - start > 100000)
          fail("no save line was sent before the reset");
      end
    end else if (trigger == 3) begin
      // at least param reads outstanding, or any after a while
      while (rd_count[0] + rd_count[1] < param && !(rd_count[0] + rd_count[1] > 0 && cycle - start > 2000)) begin
        @(posedge clk);
        if (cycle - start > 100000)
          fail("no read was outstanding for the reset");
      end
    end
    pulse_reset(which);
    wr_stop_req = 1'b0;
    wr_stopped = 1'b0;
    sw_pause_req = 1'b0;
    sw_paused = 1'b0;
  endtask

  task automatic run_reset_ahb(input int which, input int offset, input bit write, input logic [11:0] addr,
                               input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    bit aborted;
    fork
      begin
        ahb_xfer(write, addr, 3'd2, data, rdata, err, aborted);
      end
      begin
        ahb_wait_ready_to_start();
        @(posedge clk);
        repeat (offset) @(posedge clk);
        pulse_reset(which);
      end
    join
    if (!aborted && !err && !write && rdata != data)
      fail($sformatf("AHB read at %h across a reset returned %h, expected %h or ERROR", addr, rdata, data));
  endtask

  // the run
  initial begin
    int pc;
    logic [7:0] op;
    logic [127:0] h;
    logic [37:0] key;
    logic [127:0] value;
    logic [31:0] rdata;
    bit err;
    bit aborted;
    bit matched;
    longint start;
    int tries;

    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    l2_sw_valid = 1'b0;
    l2_sw_ctx = '0;
    l2_sw_addr = '0;
    l2_sw_beat = '0;
    l2_sw_data = '0;
    l2_rq_valid = 1'b0;
    l2_rq_ctx = '0;
    l2_rq_addr = '0;
    l2_rq_id = '0;
    l2_rr_ready = 1'b0;
    fb_wr_ready = 1'b0;
    fb_rq_ready = 1'b0;
    fb_rd_valid = 1'b0;
    fb_rd_tag = '0;
    fb_rd_beat = '0;
    fb_rd_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    cycle = 0;
    last_progress = 0;
    low_edges = 0;
    high_edges = 0;
    reset_seen = 1'b0;
    judge = 1'b0;
    in_window = 1'b0;
    line_reset_since = 1'b0;
    h_low_edges = 0;
    h_high_edges = 0;
    h_last_low = 0;
    first_access_open = 1'b0;
    for (int s = 0; s < 3; s++) begin
      lat_min[s] = 100;
      lat_max[s] = 100;
    end
    order_random = 1'b0;
    rr_ready_pct = 100;
    wr_ready_pct = 100;
    rq_ready_pct = 100;
    rd_gap_pct = 0;
    sw_gap_pct = 0;
    rq_gap_pct = 0;
    check_bounds = 1'b1;
    mac_hold_cycles = 0;
    mac_hold_left = 0;
    mac_hold_used = 1'b0;
    for (int k = 0; k < 3; k++)
      races[k] = 0;
    sw_cur = -1;
    sw_beat = 0;
    sw_pause_req = 1'b0;
    sw_paused = 1'b0;
    sw_pause_beat = 2;
    sw_release_cycle = 0;
    sw_release_delay = 0;
    sw_release_armed = 1'b0;
    saves_accepted = 0;
    rq_cur = -1;
    rq_cur_id = 0;
    rq_cur_zero = 1'b0;
    rq_cur_waiting = 1'b0;
    rq_delay = 0;
    rq_next_id = 0;
    restores_accepted = 0;
    for (int c = 0; c < 8; c++) begin
      sw_pending[c] = 0;
      rq_pending[c] = 0;
      exp_data_pending[c] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      rq_active[i] = 1'b0;
      rq_op[i] = 0;
      rq_zero[i] = 1'b0;
      rq_accept_cycle[i] = 0;
      rq_race_new[i] = 1'b0;
      rq_staged[i] = 1'b0;
    end
    rr_open = 1'b0;
    rr_id_open = 0;
    rr_next_beat = 0;
    rr_hold_last = 1'b0;
    rr_release_cycle = 0;
    count_low = 0;
    count_high = 0;
    count_events = 0;
    clk_rise_ns = 0.0;
    count_phase_ns = -1.0;
    count_edge = -1;
    wr_open = 1'b0;
    wr_next_beat = 0;
    wr_space = '0;
    wr_addr = '0;
    wr_stop_req = 1'b0;
    wr_stopped = 1'b0;
    for (int i = 0; i < READ_SLOTS; i++)
      rd_used[i] = 1'b0;
    rd_count[0] = 0;
    rd_count[1] = 0;
    rd_seq_next = 0;
    rd_sending = -1;
    rd_beat = 0;
    phase_code = 0;
    phase_first = 0;
    phase_last_write = 0;
    phase_last_return = 0;
    phase_saves = 0;
    phase_restores = 0;
    fig_save_line = -1;
    fig_restore_line = -1;
    fig_beat = 0;
    fig_last = 0;
    measured_beats = 0;
    measured_lasts = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("vectors=%s", vector_file))
      vector_file = {"tests/vectors/", test_name, ".hex"};
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 3000000;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    if (!$value$plusargs("hclk_ns=%f", hclk_period_ns))
      hclk_period_ns = 2.5;
    // the minimum length holds as many cycles of each clock at other periods as at the nominal ones
    reset_ns = 10.0;
    if (reset_ns < 10.0 * clk_period_ns / 0.941)
      reset_ns = 10.0 * clk_period_ns / 0.941;
    if (reset_ns < 10.0 * hclk_period_ns / 2.5)
      reset_ns = 10.0 * hclk_period_ns / 2.5;
    void'($urandom(seed));
    for (int i = 0; i < VEC_WORDS; i++)
      vec[i] = '0;
    $readmemh(vector_file, vec);
    if (vec[0] == '0)
      fail($sformatf("no vectors in %s", vector_file));
    $display("test %s: vectors %s, clk %.3f ns, hclk %.3f ns, resets %.3f ns", test_name, vector_file, clk_period_ns,
             hclk_period_ns, reset_ns);

    // both resets from the random start, at the minimum length
    #(reset_ns);
    rst_n = 1'b1;
    #(($urandom % 1000) * 0.001);
    hresetn = 1'b1;

    pc = 0;
    forever begin
      h = vec[pc];
      op = h[127:120];
      case (op)
        OP_END: begin
          break;
        end
        OP_SAVE: begin
          sw_q.push_back(pc);
          sw_pending[h[114:112]] = sw_pending[h[114:112]] + 1;
          if (h[96]) begin
            if (h[97]) begin
              optional_data_q.push_back(pc);
            end else begin
              exp_data_q.push_back(pc);
              exp_data_pending[h[114:112]] = exp_data_pending[h[114:112]] + 1;
            end
            tag_ok[{mac_line_of(h[114:112], h[33:0]), h[2:0], vec[pc + 9][127:64]}] = 1'b1;
            pc = pc + 10;
          end else begin
            pc = pc + 5;
          end
        end
        OP_RESTORE: begin
          rq_q.push_back(pc);
          rq_pending[h[114:112]] = rq_pending[h[114:112]] + 1;
          pc = pc + 5;
        end
        OP_RESTORE_REPEAT: begin
          repeat (int'(h[63:40]))
            rq_q.push_back(pc);
          rq_pending[h[114:112]] = rq_pending[h[114:112]] + int'(h[63:40]);
          pc = pc + 5;
        end
        OP_COUNT_RACE: begin
          count_race(h[112], h[113], int'(h[111:96]), int'(h[95:64]));
          pc = pc + 1;
        end
        OP_RACE: begin
          rq_q.push_back(pc);
          rq_pending[h[114:112]] = rq_pending[h[114:112]] + 1;
          pc = pc + 9;
        end
        OP_AWAIT_HOLD: begin
          start = cycle;
          while (mac_hold_left == 0) begin
            @(posedge clk);
            if (cycle - start > longint'(h[95:64]))
              fail("no MAC line write reached fb_wr to be held");
          end
          pc = pc + 1;
        end
        OP_AHB_WRITE: begin
          ahb_check(1'b1, h[11:0], h[98:96], h[95:64], '0, int'(h[119:112]));
          pc = pc + 1;
        end
        OP_AHB_READ: begin
          ahb_check(1'b0, h[11:0], h[98:96], h[95:64], h[63:32], int'(h[119:112]));
          pc = pc + 1;
        end
        OP_POLL: begin
          matched = 1'b0;
          tries = 0;
          while (!matched) begin
            ahb_xfer(1'b0, h[11:0], 3'd2, '0, rdata, err, aborted);
            if (!err && !aborted && ((rdata ^ h[95:64]) & h[63:32]) == 0)
              matched = 1'b1;
            tries = tries + 1;
            if (!matched && tries > int'(h[111:96]))
              fail($sformatf("register %h reads %h, waited for %h under mask %h", h[11:0], rdata, h[95:64],
                             h[63:32]));
            if (!matched)
              repeat (16) @(posedge clk);
          end
          pc = pc + 1;
        end
        OP_SYNC: begin
          wait_quiet(h[119:112]);
          pc = pc + 1;
        end
        OP_WAIT: begin
          repeat (int'(h[95:64])) @(posedge clk);
          last_progress = cycle;
          pc = pc + 1;
        end
        OP_SET: begin
          case (int'(h[119:112]))
            KNOB_LATENCY: begin
              for (int s = 0; s < 3; s++) begin
                if (h[111:96] == 3 || h[111:96] == s) begin
                  lat_min[s] = int'(h[79:64]);
                  lat_max[s] = int'(h[95:80]);
                end
              end
            end
            KNOB_ORDER: order_random = h[64];
            KNOB_RR_READY: rr_ready_pct = int'(h[95:64]);
            KNOB_WR_READY: wr_ready_pct = int'(h[95:64]);
            KNOB_RQ_READY: rq_ready_pct = int'(h[95:64]);
            KNOB_RD_GAP: rd_gap_pct = int'(h[95:64]);
            KNOB_SW_GAP: sw_gap_pct = int'(h[95:64]);
            KNOB_BOUNDS: check_bounds = h[64];
            KNOB_RQ_GAP: rq_gap_pct = int'(h[95:64]);
            KNOB_MAC_HOLD: mac_hold_cycles = int'(h[95:64]);
            default: fail($sformatf("unknown knob %0d", h[119:112]));
          endcase
          pc = pc + 1;
        end
        OP_TAMPER: begin
          key = {h[113:112], h[33:0], h[97:96]};
          value = mem_beat(h[113:112], h[33:0], int'(h[97:96]));
          value[h[70:64]] = ~value[h[70:64]];
          fb_mem[key] = value;
          pc = pc + 1;
        end
        OP_RESET: begin
          run_reset(int'(h[113:112]), int'(h[111:96]), int'(h[95:64]));
          pc = pc + 1;
        end
        OP_RESET_AHB: begin
          run_reset_ahb(int'(h[113:112]), int'(h[110:96]), h[111], h[11:0], h[95:64]);
          pc = pc + 1;
        end
        OP_MEMCHECK: begin
          start = cycle;
          forever begin
            matched = 1'b1;
            for (int b = 0; b < 4; b++)
              if (mem_beat(h[113:112], h[33:0], b) !== vec[pc + 1 + b])
                matched = 1'b0;
            if (matched)
              break;
            // after a flush the image is final when flushed reads back, so no write may still be on its way
            if (h[96] || cycle - start > 4000) begin
              for (int b = 0; b < 4; b++)
                $display("space %0d addr %h beat %0d: memory %h, expected %h", h[113:112], h[33:0], b,
                         mem_beat(h[113:112], h[33:0], b), vec[pc + 1 + b]);
              fail($sformatf("memory image differs at space %0d addr %h", h[113:112], h[33:0]));
            end
            @(posedge clk);
          end
          pc = pc + 5;
        end
        OP_EXPECT_NODE: begin
          exp_node_q.push_back(pc);
          pc = pc + 5;
        end
        OP_ALLOW_NODE: begin
          node_ok[h[33:0]] = 1'b1;
          pc = pc + 1;
        end
        OP_PHASE: begin
          if (h[119:112] >= 1 && h[119:112] <= 3) begin
            phase_code = int'(h[119:112]);
            phase_first = 0;
            phase_last_write = 0;
            phase_last_return = 0;
            phase_saves = 0;
            phase_restores = 0;
          end else if (h[119:112] == 4) begin
            if (phase_saves > 0) begin
              $display("phase %0d: %0d lines saved in %0d cycles", phase_code, phase_saves,
                       phase_last_write - phase_first);
              if (phase_code == 1)
                fig_save_line = int'((phase_last_write - phase_first + phase_saves - 1) / phase_saves);
            end
            if (phase_restores > 0) begin
              $display("phase %0d: %0d lines restored in %0d cycles", phase_code, phase_restores,
                       phase_last_return - phase_first);
              if (phase_code == 2)
                fig_restore_line = int'((phase_last_return - phase_first + phase_restores - 1) / phase_restores);
            end
            phase_code = 0;
          end else begin
            if (fig_save_line < 0 || fig_restore_line < 0 || measured_beats == 0 || measured_lasts == 0)
              fail("the workload measured no save or restore stream");
            $display("FIGURE save_line_cycles %0d", fig_save_line);
            $display("FIGURE restore_line_cycles %0d", fig_restore_line);
            $display("FIGURE restore_beat_cycles %0d", fig_beat);
            $display("FIGURE restore_last_cycles %0d", fig_last);
          end
          pc = pc + 1;
        end
        OP_IRQ_WAIT: begin
          start = cycle;
          while (ahb_irq !== h[112]) begin
            @(posedge hclk);
            if (cycle - start > longint'(h[95:64]))
              fail($sformatf("ahb_irq did not become %0d", h[112]));
          end
          pc = pc + 1;
        end
        OP_AWAIT_WRITE: begin
          start = cycle;
          while (!(wr_done_cycle.exists({h[113:112], h[33:0]}) && wr_done_cycle[{h[113:112], h[33:0]}] > start)) begin
            @(posedge clk);
            if (cycle - start > longint'(h[95:64])) begin
              $display("note: no write to space %0d addr %h within %0d cycles", h[113:112], h[33:0], h[95:64]);
              break;
            end
          end
          pc = pc + 1;
        end
        OP_CHECK_NODES: begin
          start = cycle;
          while (exp_node_q.size() > 0) begin
            @(posedge clk);
            if (cycle - start > 4000)
              fail($sformatf("%0d expected node writes missing, first %h", exp_node_q.size(),
                             op_addr(exp_node_q[0])));
          end
          pc = pc + 1;
        end
        OP_AHB_PAIR: begin
          ahb_pair(h[11:0], h[43:32], h[95:64], vec[pc + 1][31:0]);
          pc = pc + 2;
        end
        OP_AHB_IDLE: begin
          ahb_wait_ready_to_start();
          ahb_hsel = 1'b1;
          ahb_htrans = h[113:112];
          ahb_haddr = 12'h010;
          ahb_hwrite = 1'b1;
          repeat (int'(h[95:64])) begin
            @(negedge hclk);
            if (!ahb_hreadyout || ahb_hresp)
              fail("the slave answered an IDLE or BUSY transfer");
          end
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          @(negedge hclk);
          pc = pc + 1;
        end
        OP_AWAIT_ACCEPT: begin
          start = cycle;
          while (restores_accepted < longint'(h[95:64])) begin
            @(posedge clk);
            if (cycle - start > 100000)
              fail($sformatf("only %0d of %0d restores accepted", restores_accepted, h[95:64]));
          end
          repeat (int'(h[111:96])) @(posedge clk);
          pc = pc + 1;
        end
        OP_AWAIT_HELD: begin
          start = cycle;
          while (!(fb_wr_valid && !fb_wr_ready && fb_wr_space == h[113:112] && fb_wr_addr == h[33:0])) begin
            @(posedge clk);
            if (cycle - start > longint'(h[95:64]))
              fail($sformatf("no write to space %0d addr %h waited at fb_wr", h[113:112], h[33:0]));
          end
          pc = pc + 1;
        end
        OP_PAUSE_SAVE: begin
          // a delayed release counts from the address phase of the next AHB transfer and goes on in the core
          // domain, so that the transfer starts at once
          if (h[113]) begin
            sw_release_delay = longint'(h[95:64]);
            sw_release_armed = 1'b1;
          end else if (h[112]) begin
            sw_pause_beat = int'(h[97:96]);
            sw_pause_req = 1'b1;
            start = cycle;
            while (!sw_paused) begin
              @(posedge clk);
              if (cycle - start > longint'(h[95:64]))
                fail($sformatf("no save line reached beat %0d to be paused", sw_pause_beat));
            end
          end else begin
            sw_pause_req = 1'b0;
            sw_paused = 1'b0;
          end
          pc = pc + 1;
        end
        OP_RESET_HOLD: begin
          held_reset_access(int'(h[110:96]), int'(h[63:32]), h[111], h[11:0], h[95:64]);
          pc = pc + 1;
        end
        OP_FIRST_ACCESS: begin
          first_access(int'(h[113:112]), h[114], h[11:0], h[95:64], vec[pc + 1][63:32], vec[pc + 1][31:0]);
          pc = pc + 2;
        end
        OP_NOTE: begin
          $display("step %0d at cycle %0d", h[95:64], cycle);
          pc = pc + 1;
        end
        default: fail($sformatf("unknown vector operation %h at word %0d", op, pc));
      endcase
    end

    wait_quiet(8'hFF);
    repeat (20) @(posedge clk);
    if (exp_node_q.size() != 0)
      fail($sformatf("%0d expected node writes never came", exp_node_q.size()));
    if (races[0] + races[1] + races[2] > 0)
      $display("races: restore accepted before the save's beat 3 %0d, with it %0d, after it %0d", races[0], races[1],
               races[2]);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
