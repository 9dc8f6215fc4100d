module cse_mac_buffer
  import cse_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // tags from saves
  input  logic tg_valid,
  output logic tg_ready,
  input  logic [CTX_W-1:0] tg_ctx,
  input  logic [LINE_INDEX_W-1:0] tg_index,
  input  logic [63:0] tg_tag,

  // stored-tag lookups for restores
  input  logic lk_valid,
  output logic lk_ready,
  input  logic [CTX_W-1:0] lk_ctx,
  input  logic [LINE_INDEX_W-1:0] lk_index,
  output logic lk_done,
  output logic [63:0] lk_tag,

  // flush and failure
  input  logic drain_valid,
  input  logic [CTX_W-1:0] drain_ctx,
  output logic drain_done,
  input  logic drop_valid,
  input  logic [CTX_W-1:0] drop_ctx,
  output logic drop_done,

  // memory
  output logic mb_wr_valid,
  input  logic mb_wr_ready,
  output logic [ADDR_W-1:0] mb_wr_addr,
  output logic [1:0] mb_wr_beat,
  output logic [1:0] mb_wr_mask,
  output logic [127:0] mb_wr_data,
  input  logic mb_wr_done,
  output logic mb_rq_valid,
  input  logic mb_rq_ready,
  output logic [ADDR_W-1:0] mb_rq_addr,
  input  logic mb_rd_valid,
  input  logic [1:0] mb_rd_beat,
  input  logic [127:0] mb_rd_data
);

  localparam int ENTRIES = 32;
  localparam int MLINE_W = LINE_INDEX_W - 3;

  typedef enum logic [3:0] {
    IDLE,
    MATCH,
    ACT,
    LOOKUP_DATA,
    WB_LOW,
    WB_HIGH,
    WB_CAPTURE,
    WB_SEND,
    INSTALL
  } state_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  state_t state;

  // save bank directory
  logic [ENTRIES-1:0] save_valid;
  logic [ENTRIES-1:0] save_need_wb;
  logic [CTX_W-1:0] save_ctx [ENTRIES];
  logic [MLINE_W-1:0] save_mline [ENTRIES];
  logic [7:0] save_words [ENTRIES];
  logic [4:0] save_next;

  // restore bank directory
  logic [ENTRIES-1:0] restore_valid;
  logic [CTX_W-1:0] restore_ctx [ENTRIES];
  logic [MLINE_W-1:0] restore_mline [ENTRIES];
  logic [4:0] restore_next;

  // operation in the match and act stages
  logic op_is_tag;
  logic op_turn;
  logic [CTX_W-1:0] op_ctx;
  logic [MLINE_W-1:0] op_mline;
  logic [2:0] op_word;
  logic [63:0] op_tag;
  logic [ENTRIES-1:0] save_hit_vec;
  logic [ENTRIES-1:0] restore_hit_vec;

  // pending lookup
  logic lookup_busy;
  logic lookup_waiting;
  logic [CTX_W-1:0] lookup_ctx;
  logic [LINE_INDEX_W-1:0] lookup_index;

  // fill
  logic fill_active;
  logic fill_requested;
  logic fill_complete;
  logic fill_stale;
  logic [CTX_W-1:0] fill_ctx;
  logic [MLINE_W-1:0] fill_mline;
  logic [127:0] fill_beat [4];

  // writeback
  logic wb_active;
  logic [4:0] wb_entry;
  logic [7:0] wb_words;
  logic [1:0] wb_beat;
  logic [63:0] wb_low;
  logic [ADDR_W-1:0] wb_addr;
  logic [2:0] install_word;
  logic [2:0] fill_select;
  logic [63:0] fill_word;

  // sram ports
  logic save_ce;
  logic save_we;
  logic [7:0] save_addr;
  logic [63:0] save_wdata;
  logic [63:0] save_rdata;
  logic restore_ce;
  logic restore_we;
  logic [7:0] restore_addr;
  logic [63:0] restore_wdata;
  logic [63:0] restore_rdata;
  logic lookup_from_save;

  cse_sram_mac u_save_bank (
    .clk(clk),
    .scan_en(scan_en),
    .ce(save_ce),
    .we(save_we),
    .addr(save_addr),
    .wdata(save_wdata),
    .rdata(save_rdata)
  );

  cse_sram_mac u_restore_bank (
    .clk(clk),
    .scan_en(scan_en),
    .ce(restore_ce),
    .we(restore_we),
    .addr(restore_addr),
    .wdata(restore_wdata),
    .rdata(restore_rdata)
  );

  // one-hot hits to indices
  logic [4:0] save_hit_entry;
  logic [4:0] restore_hit_entry;
  logic [ENTRIES-1:0] save_hit_now;
  logic [ENTRIES-1:0] restore_hit_now;
  logic [7:0] save_hit_words;
  logic [4:0] need_wb_entry;

  assign save_hit_now = save_hit_vec & save_valid;
  assign restore_hit_now = restore_hit_vec & restore_valid;

  always_comb begin
    save_hit_entry = '0;
    restore_hit_entry = '0;
    save_hit_words = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (save_hit_now[e]) begin
        save_hit_entry = save_hit_entry | 5'(e);
        save_hit_words = save_hit_words | save_words[e];
      end
      if (restore_hit_now[e]) begin
        restore_hit_entry = restore_hit_entry | 5'(e);
      end
    end
  end

  always_comb begin
    need_wb_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (save_need_wb[e]) begin
        need_wb_entry = 5'(e);
      end
    end
  end

  // act stage decisions
  logic save_hit;
  logic save_word_hit;
  logic restore_hit;
  logic save_hit_busy;
  logic next_free;
  logic fill_same;
  logic tag_insert;
  logic tag_allocate;
  logic [7:0] op_word_bit;

  assign op_word_bit = 8'(1) << op_word;
  assign save_hit = |save_hit_now;
  assign save_word_hit = save_hit && |(save_hit_words & op_word_bit);
  assign restore_hit = |restore_hit_now;
  assign save_hit_busy = wb_active && save_hit_now[wb_entry];
  assign next_free = !save_valid[save_next];
  assign fill_same = fill_active && fill_ctx == op_ctx && fill_mline == op_mline;
  assign tag_insert = state == ACT && op_is_tag && save_hit && !save_hit_busy;
  assign tag_allocate = state == ACT && op_is_tag && !save_hit && next_free;
  assign tg_ready = tag_insert || tag_allocate;

  // controller
  logic lookup_miss;
  logic fill_start;
  logic install_last;
  logic wb_start;
  logic fill_consume;

  assign wb_start = state == IDLE && !(fill_complete && !lookup_waiting) && !wb_active && |save_need_wb;
  assign fill_consume = state == IDLE && fill_complete && !lookup_waiting;
  assign lookup_miss = state == ACT && !op_is_tag && !save_word_hit && !restore_hit;

  // no fill of a MAC line while its write is in the queue
  assign fill_start = lookup_miss && !fill_active && !save_hit_busy;
  assign install_last = state == INSTALL && install_word == 3'd7;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      state <= IDLE;
      op_turn <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (fill_complete && !lookup_waiting) begin
            state <= state_t'(fill_stale ? IDLE : INSTALL);
          end else if (!wb_active && |save_need_wb) begin
            state <= WB_LOW;
          end else if (tg_valid && (op_turn || !lookup_busy || lookup_waiting)) begin
            state <= MATCH;
            op_turn <= 1'b0;
          end else if (lookup_busy && !lookup_waiting) begin
            state <= MATCH;
            op_turn <= 1'b1;
          end
        end
        MATCH: begin
          state <= ACT;
        end
        ACT: begin
          if (!op_is_tag && (save_word_hit || restore_hit)) begin
            state <= LOOKUP_DATA;
          end else begin
            state <= IDLE;
          end
        end
        LOOKUP_DATA: begin
          state <= IDLE;
        end
        WB_LOW: begin
          state <= WB_HIGH;
        end
        WB_HIGH: begin
          state <= WB_CAPTURE;
        end
        WB_CAPTURE: begin
          state <= WB_SEND;
        end
        WB_SEND: begin
          if (mb_wr_ready) begin
            state <= state_t'(wb_beat == 2'd3 ? IDLE : WB_LOW);
          end
        end
        INSTALL: begin
          if (install_word == 3'd7) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operation fields, taken when the operation starts
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (tg_valid && (op_turn || !lookup_busy || lookup_waiting)) begin
        op_is_tag <= 1'b1;
        op_ctx <= tg_ctx;
        op_mline <= tg_index[LINE_INDEX_W-1:3];
        op_word <= tg_index[2:0];
        op_tag <= tg_tag;
      end else begin
        op_is_tag <= 1'b0;
        op_ctx <= lookup_ctx;
        op_mline <= lookup_index[LINE_INDEX_W-1:3];
        op_word <= lookup_index[2:0];
      end
    end
  end

  // directory compare, registered
  always_ff @(posedge clk) begin
    if (state == MATCH) begin
      for (int e = 0; e < ENTRIES; e++) begin
        save_hit_vec[e] <= save_ctx[e] == op_ctx && save_mline[e] == op_mline;
        restore_hit_vec[e] <= restore_ctx[e] == op_ctx && restore_mline[e] == op_mline;
      end
    end
  end

  // save bank directory
  always_ff @(posedge clk) begin
    if (rst_q) begin
      save_valid <= '0;
      save_need_wb <= '0;
      save_next <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (tag_insert && save_hit_now[e] && &(save_hit_words | op_word_bit)) begin
          save_need_wb[e] <= 1'b1;
        end
      end
      if (tag_allocate) begin
        save_valid[save_next] <= 1'b1;
        save_need_wb[save_next] <= 1'b0;
        save_next <= save_next + 5'd1;
      end
      if (state == ACT && op_is_tag && !save_hit && !next_free) begin
        save_need_wb[save_next] <= 1'b1;
      end
      if (wb_start) begin
        save_need_wb[need_wb_entry] <= 1'b0;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (drain_valid && save_valid[e] && save_ctx[e] == drain_ctx && !(wb_active && wb_entry == 5'(e))) begin
          save_need_wb[e] <= 1'b1;
        end
        if (drop_valid && save_ctx[e] == drop_ctx && !(wb_active && wb_entry == 5'(e))) begin
          save_valid[e] <= 1'b0;
          save_need_wb[e] <= 1'b0;
        end
      end
      if (mb_wr_done) begin
        save_valid[wb_entry] <= 1'b0;
        save_need_wb[wb_entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (tag_insert && save_hit_now[e]) begin
        save_words[e] <= save_hit_words | op_word_bit;
      end
    end
    if (tag_allocate) begin
      save_ctx[save_next] <= op_ctx;
      save_mline[save_next] <= op_mline;
      save_words[save_next] <= op_word_bit;
    end
  end

  // restore bank directory
  always_ff @(posedge clk) begin
    if (rst_q) begin
      restore_valid <= '0;
      restore_next <= '0;
    end else begin
      if (install_last) begin
        restore_valid[restore_next] <= !fill_stale;
        restore_next <= restore_next + 5'd1;
      end
      if (tg_ready) begin
        restore_valid <= restore_valid & ~restore_hit_vec;
      end
      for (int e = 0; e < ENTRIES; e++) begin
        if (drain_valid && restore_ctx[e] == drain_ctx) begin
          restore_valid[e] <= 1'b0;
        end
        if (drop_valid && restore_ctx[e] == drop_ctx) begin
          restore_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (install_last) begin
      restore_ctx[restore_next] <= fill_ctx;
      restore_mline[restore_next] <= fill_mline;
    end
  end

  // lookups
  assign lk_ready = !lookup_busy && !rst_q;

  always_ff @(posedge clk) begin
    if (lk_valid && lk_ready) begin
      lookup_ctx <= lk_ctx;
      lookup_index <= lk_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      lookup_busy <= 1'b0;
      lookup_waiting <= 1'b0;
      lk_done <= 1'b0;
    end else begin
      lk_done <= 1'b0;
      if (lk_valid && lk_ready) begin
        lookup_busy <= 1'b1;
      end
      if (state == LOOKUP_DATA) begin
        lookup_busy <= 1'b0;
        lk_done <= 1'b1;
      end
      if (fill_start || (lookup_miss && fill_same)) begin
        lookup_waiting <= 1'b1;
      end
      if (lookup_waiting && fill_complete) begin
        lookup_waiting <= 1'b0;
        lookup_busy <= 1'b0;
        lk_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOOKUP_DATA) begin
      lk_tag <= lookup_from_save ? save_rdata : restore_rdata;
    end else if (lookup_waiting && fill_complete) begin
      lk_tag <= fill_word;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ACT) begin
      lookup_from_save <= save_word_hit;
    end
  end

  // one word of the fill register, for the waiting lookup or for the install
  assign fill_select = state == INSTALL ? install_word : lookup_index[2:0];
  assign fill_word = fill_beat[fill_select[2:1]][64 * fill_select[0] +: 64];

  // fill from memory
  assign mb_rq_valid = fill_active && !fill_requested;
  assign mb_rq_addr = {13'b0, fill_ctx, fill_mline};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fill_active <= 1'b0;
      fill_requested <= 1'b0;
      fill_complete <= 1'b0;
      fill_stale <= 1'b0;
    end else begin
      if (fill_start) begin
        fill_active <= 1'b1;
        fill_requested <= 1'b0;
        fill_complete <= 1'b0;
        fill_stale <= save_hit;
      end
      if (mb_rq_valid && mb_rq_ready) begin
        fill_requested <= 1'b1;
      end
      if (fill_active && fill_requested && mb_rd_valid && mb_rd_beat == 2'd3) begin
        fill_complete <= 1'b1;
      end
      if (tg_ready && fill_same) begin
        fill_stale <= 1'b1;
      end
      if (drain_valid && fill_ctx == drain_ctx) begin
        fill_stale <= 1'b1;
      end
      if (drop_valid && fill_ctx == drop_ctx) begin
        fill_stale <= 1'b1;
      end
      if ((fill_consume && fill_stale) || install_last) begin
        fill_active <= 1'b0;
        fill_complete <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_start) begin
      fill_ctx <= op_ctx;
      fill_mline <= op_mline;
    end
  end

  always_ff @(posedge clk) begin
    if (mb_rd_valid) begin
      fill_beat[mb_rd_beat] <= mb_rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (state != INSTALL) begin
      install_word <= '0;
    end else begin
      install_word <= install_word + 3'd1;
    end
  end

  // writeback of one save-bank line at a time, freed when its last beat has been accepted
  always_ff @(posedge clk) begin
    if (rst_q) begin
      wb_active <= 1'b0;
    end else if (wb_start) begin
      wb_active <= 1'b1;
    end else if (mb_wr_done) begin
      wb_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      wb_entry <= need_wb_entry;
      wb_words <= save_words[need_wb_entry];
      wb_addr <= {13'b0, save_ctx[need_wb_entry], save_mline[need_wb_entry]};
    end
  end

  always_ff @(posedge clk) begin
    if (wb_start) begin
      wb_beat <= '0;
    end else if (state == WB_SEND && mb_wr_ready) begin
      wb_beat <= wb_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WB_HIGH) begin
      wb_low <= save_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WB_CAPTURE) begin
      mb_wr_data <= {save_rdata, wb_low};
    end
  end

  assign mb_wr_valid = state == WB_SEND;
  assign mb_wr_addr = wb_addr;
  assign mb_wr_beat = wb_beat;
  assign mb_wr_mask = wb_words[2 * wb_beat +: 2];

  // sram access
  always_comb begin
    save_ce = 1'b0;
    save_we = 1'b0;
    save_addr = {save_hit_entry, op_word};
    save_wdata = op_tag;
    restore_ce = 1'b0;
    restore_we = 1'b0;
    restore_addr = {restore_hit_entry, op_word};
    restore_wdata = fill_word;
    case (state)
      ACT: begin
        if (tag_insert) begin
          save_ce = 1'b1;
          save_we = 1'b1;
        end else if (tag_allocate) begin
          save_ce = 1'b1;
          save_we = 1'b1;
          save_addr = {save_next, op_word};
        end else if (!op_is_tag && save_word_hit) begin
          save_ce = 1'b1;
        end else if (!op_is_tag && restore_hit) begin
          restore_ce = 1'b1;
        end
      end
      WB_LOW: begin
        save_ce = 1'b1;
        save_addr = {wb_entry, wb_beat, 1'b0};
      end
      WB_HIGH: begin
        save_ce = 1'b1;
        save_addr = {wb_entry, wb_beat, 1'b1};
      end
      INSTALL: begin
        restore_ce = 1'b1;
        restore_we = 1'b1;
        restore_addr = {restore_next, install_word};
      end
      default: begin
        save_ce = 1'b0;
      end
    endcase
  end

  // flush and failure completion
  logic drain_clean;
  logic drop_clean;

  always_comb begin
    drain_clean = 1'b1;
    drop_clean = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (save_valid[e] && save_ctx[e] == drain_ctx) begin
        drain_clean = 1'b0;
      end
      if (save_valid[e] && save_ctx[e] == drop_ctx) begin
        drop_clean = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      drain_done <= 1'b0;
      drop_done <= 1'b0;
    end else begin
      drain_done <= drain_valid && !drain_done && drain_clean && !(fill_active && fill_ctx == drain_ctx);
      drop_done <= drop_valid && !drop_done && drop_clean && !(fill_active && fill_ctx == drop_ctx);
    end
  end

endmodule
