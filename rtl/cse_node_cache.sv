module cse_node_cache
  import cse_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // counter requests, restore first
  input  logic sv_ctr_valid,
  output logic sv_ctr_ready,
  input  logic [CTX_W-1:0] sv_ctr_ctx,
  input  logic [LINE_INDEX_W-1:0] sv_ctr_index,
  output logic sv_ctr_done,
  output logic [CTR_W-1:0] sv_ctr_value,
  output logic sv_ctr_fail,
  input  logic rs_ctr_valid,
  output logic rs_ctr_ready,
  input  logic [CTX_W-1:0] rs_ctr_ctx,
  input  logic [LINE_INDEX_W-1:0] rs_ctr_index,
  output logic rs_ctr_done,
  output logic [CTR_W-1:0] rs_ctr_value,
  output logic rs_ctr_fail,

  // ordering against staged lines
  input  logic save_window_busy,

  // context table, roots and state
  input  logic [7:0] ctx_key_slot,
  input  logic root_wr_valid,
  input  logic [CTX_W-1:0] root_wr_ctx,
  input  logic [CTR_W-1:0] root_wr_value,
  output logic [8*CTR_W-1:0] roots,
  output logic [7:0] failed,
  output logic [7:0] flushed,
  output logic [7:0] tree_busy,
  output logic fail_event,
  output logic [CTX_W-1:0] fail_ctx,
  input  logic fail_clear_valid,
  input  logic [CTX_W-1:0] fail_clear_ctx,

  // flush
  input  logic flush_valid,
  input  logic [CTX_W-1:0] flush_ctx,
  output logic flush_ready,
  output logic flush_done,
  input  logic [7:0] ctx_staged,
  input  logic [7:0] ctx_restoring,
  output logic macbuf_drain_valid,
  output logic [CTX_W-1:0] macbuf_drain_ctx,
  input  logic macbuf_drain_done,
  output logic macbuf_drop_valid,
  output logic [CTX_W-1:0] macbuf_drop_ctx,
  input  logic macbuf_drop_done,

  // node mask
  output logic mask_req_valid,
  input  logic mask_req_ready,
  output logic mask_req_key_slot,
  output logic [127:0] mask_req_block,
  input  logic mask_res_valid,
  input  logic [127:0] mask_res_data,

  // node MAC
  output logic hash_req_valid,
  input  logic hash_req_ready,
  output logic hash_req_key_slot,
  output logic [639:0] hash_req_words,
  output logic [63:0] hash_req_mask,
  input  logic hash_res_valid,
  input  logic [63:0] hash_res_tag,

  // memory
  output logic nd_rq_valid,
  input  logic nd_rq_ready,
  output logic [ADDR_W-1:0] nd_rq_addr,
  input  logic nd_rd_valid,
  input  logic [1:0] nd_rd_beat,
  input  logic [127:0] nd_rd_data,
  output logic nd_wr_valid,
  input  logic nd_wr_ready,
  output logic [ADDR_W-1:0] nd_wr_addr,
  output logic [1:0] nd_wr_beat,
  output logic [127:0] nd_wr_data,
  input  logic nd_wr_done
);

  localparam int IDX_W = NODE_INDEX_W;

  typedef enum logic [5:0] {
    IDLE,
    START,
    SEARCH,
    SEARCH_EVAL,
    BUFFER_WAIT,
    SET_READ,
    SET_LAST,
    FILL_START,
    FILL_PARENT,
    FILL_COUNTER,
    FILL_ISSUE,
    CHOOSE_EVAL,
    CHOOSE_PICK,
    DESCEND,
    DESCEND_PROBE,
    DESCEND_EVAL,
    EVICT,
    EVICT_DATA,
    EVICT_PARENT,
    EVICT_INCREMENT,
    EVICT_FINISH,
    EVICT_COUNT,
    FILL_WAIT,
    FILL_VERIFY,
    INSTALL,
    INSTALL_COUNT,
    COUNTER_READ,
    COUNTER_WORD,
    COUNTER_UPDATE,
    RESPOND,
    FLUSH_STEP,
    FLUSH_EVAL,
    CLEAN_STEP,
    CLEAN_EVAL
  } state_t;

  typedef enum logic [2:0] {
    WB_FREE,
    WB_HASH,
    WB_WINDOW,
    WB_WRITE,
    WB_DONE
  } wb_state_t;

  typedef enum logic [2:0] {
    CRYPTO_IDLE,
    CRYPTO_MASK,
    CRYPTO_MASK_WAIT,
    CRYPTO_HASH,
    CRYPTO_HASH_WAIT
  } crypto_state_t;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_QUIET,
    FLUSH_WALK,
    FLUSH_BUFFER,
    FLUSH_DRAIN
  } flush_state_t;

  typedef enum logic [1:0] {
    DROP_IDLE,
    DROP_LINES,
    DROP_BUFFER
  } drop_state_t;

  // tree geometry
  function automatic logic [IDX_W-1:0] path_index(input logic [2:0] level, input logic [IDX_W-1:0] leaf);
    case (level)
      3'd0: path_index = leaf;
      3'd1: path_index = {3'b0, leaf[17:3]};
      3'd2: path_index = {6'b0, leaf[17:6]};
      3'd3: path_index = {9'b0, leaf[17:9]};
      3'd4: path_index = {12'b0, leaf[17:12]};
      3'd5: path_index = {15'b0, leaf[17:15]};
      default: path_index = '0;
    endcase
  endfunction

  function automatic logic [5:0] set_index(input logic [2:0] level, input logic [CTX_W-1:0] ctx,
                                           input logic [5:0] index);
    if (level == 3'd0) begin
      set_index = index;
    end else begin
      set_index = {level, index[2:0] ^ ctx};
    end
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  state_t state;

  // sram ports
  logic tag_ce;
  logic tag_we;
  logic [7:0] tag_addr;
  logic [31:0] tag_wdata;
  logic [31:0] tag_rdata;
  logic [3:0] node_ce;
  logic [3:0] node_we;
  logic [7:0] node_addr [4];
  logic [127:0] node_wdata [4];
  logic [127:0] node_rdata [4];

  cse_sram_tag u_tags (
    .clk(clk),
    .scan_en(scan_en),
    .ce(tag_ce),
    .we(tag_we),
    .addr(tag_addr),
    .wdata(tag_wdata),
    .rdata(tag_rdata)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    cse_sram_node u_nodes (
      .clk(clk),
      .scan_en(scan_en),
      .ce(node_ce[b]),
      .we(node_we[b]),
      .addr(node_addr[b]),
      .wdata(node_wdata[b]),
      .rdata(node_rdata[b])
    );
  end

  // way state, one word per set: pseudo-LRU in bits 26:24, and for way w in bits 6w+5:6w
  // the children count, dirty and valid
  logic [26:0] set_state [64];
  logic [5:0] state_set;
  logic [26:0] state_word;
  logic [26:0] state_next;
  logic state_write;
  logic descend_childless;
  logic [1:0] touch_way;

  // contexts
  logic [CTR_W-1:0] root [8];
  logic [CTR_W-1:0] root_read;
  logic [CTR_W-1:0] root_next;
  logic [CTR_W-1:0] root_data;
  logic [CTR_W-1:0] root_bump;
  logic root_increment;

  for (genvar c = 0; c < 8; c++) begin : g_roots
    assign roots[CTR_W * c +: CTR_W] = root[c];
  end

  // operation
  logic op_save;
  logic op_request;
  logic [CTX_W-1:0] op_ctx;
  logic [LINE_INDEX_W-1:0] op_index;
  logic [2:0] level;
  logic [IDX_W-1:0] level_index;
  logic [5:0] level_set;
  logic parent_is_root;
  logic [7:0] parent_way;
  logic [7:0] node_way;
  logic [7:0] fill_way;
  logic [CTR_W-1:0] parent_counter;
  logic parent_zero;
  logic [127:0] word_q;
  logic [CTR_W-1:0] response_value;
  logic response_fail;

  assign level_index = path_index(level, op_index[20:3]);
  assign level_set = set_index(level, op_ctx, level_index[5:0]);

  // set read: four tags, one a cycle
  logic [5:0] read_set;
  logic [1:0] read_way;
  state_t read_next;
  logic [25:0] set_tag [4];

  // eviction
  logic [7:0] evict_way;
  logic [25:0] evict_tag;
  state_t evict_next;
  logic [2:0] evict_level;
  logic [CTX_W-1:0] evict_ctx;
  logic [IDX_W-1:0] evict_index;
  logic evict_parent_root;
  logic [7:0] evict_parent;
  logic evict_dirty;

  assign evict_level = evict_tag[23:21];
  assign evict_ctx = evict_tag[20:18];
  assign evict_index = evict_tag[17:0];
  assign evict_parent_root = evict_level == 3'd6;
  assign evict_parent = {set_index(evict_level + 3'd1, evict_ctx, evict_index[8:3]), evict_tag[25:24]};
  assign evict_dirty = state_word[6 * evict_way[1:0] + 1];

  // descent from a way with children
  logic [7:0] descend_top_way;
  logic [25:0] descend_top_tag;
  logic [7:0] descend_way;
  logic [25:0] descend_tag;
  logic [2:0] probe_slot;
  logic [IDX_W-1:0] probe_index;
  logic [2:0] probe_level;

  assign probe_level = descend_tag[23:21] - 3'd1;
  assign probe_index = {descend_tag[14:0], probe_slot};

  // last leaf
  logic last_valid;
  logic [CTX_W-1:0] last_ctx;
  logic [IDX_W-1:0] last_index;
  logic [7:0] last_way;

  // writeback buffer
  wb_state_t wb_state [2];
  logic [CTX_W-1:0] wb_ctx [2];
  logic [2:0] wb_level [2];
  logic [IDX_W-1:0] wb_index [2];
  logic [111:0] wb_words [2][4];
  logic [CTR_W-1:0] wb_parent [2];
  logic [63:0] wb_mac [2];
  logic wb_head;
  logic wb_tail;
  logic [1:0] wb_beat;
  logic [1:0] window_guard;
  logic wb_free;
  logic wb_window;

  assign wb_free = wb_state[wb_tail] == WB_FREE;
  assign wb_window = wb_state[0] == WB_WINDOW || wb_state[1] == WB_WINDOW;

  // fill data
  logic fill_request;
  logic fill_waiting;
  logic [ADDR_W-1:0] fill_addr;
  logic [127:0] fill_beat [4];
  logic [63:0] fill_mac;

  assign fill_mac = {fill_beat[3][127:112], fill_beat[2][127:112], fill_beat[1][127:112], fill_beat[0][127:112]};

  // crypto sequencer
  crypto_state_t crypto_state;
  logic crypto_for_fill;
  logic crypto_fill_done;
  logic [63:0] crypto_mask;
  logic [63:0] crypto_result;
  logic crypto_wb_start;
  logic crypto_fill_start;

  // flush and failure cleanup
  flush_state_t flush_state;
  logic [CTX_W-1:0] flush_context;
  logic [2:0] flush_level;
  logic [5:0] flush_set;
  logic flush_turn;
  logic flush_step_ready;
  drop_state_t drop_state;
  logic [CTX_W-1:0] drop_context;
  logic [7:0] clean_waiting;
  logic clean_active;
  logic [CTX_W-1:0] clean_context;
  logic [CTX_W-1:0] clean_first;
  logic [5:0] clean_set;

  assign flush_step_ready = flush_state == FLUSH_WALK;

  // request choice
  logic take_restore;
  logic take_save;
  logic take_flush;
  logic take_clean;
  logic save_allowed;

  // a writeback waiting for the save window holds back new save counters, so that the window empties
  assign save_allowed = !wb_window;
  assign take_clean = state == IDLE && (clean_active || (|clean_waiting && drop_state == DROP_IDLE));
  assign take_flush = state == IDLE && !take_clean && flush_step_ready
                      && (flush_turn || !(rs_ctr_valid || (sv_ctr_valid && save_allowed)));
  assign take_restore = state == IDLE && !take_clean && !take_flush && rs_ctr_valid;
  assign take_save = state == IDLE && !take_clean && !take_flush && !rs_ctr_valid && sv_ctr_valid && save_allowed;
  assign rs_ctr_ready = take_restore && !rst_q;
  assign sv_ctr_ready = take_save && !rst_q;

  // evaluation of a set read
  logic [3:0] flush_match;
  logic [3:0] clean_match;
  logic [1:0] flush_way;
  logic [3:0] tag_match;
  logic [3:0] set_valid;
  logic [3:0] set_childless;
  logic [3:0] set_ancestor;
  logic [1:0] match_way;
  logic [23:0] match_key;

  always_comb begin
    case (state)
      DESCEND_EVAL: match_key = {probe_level, descend_tag[20:18], probe_index};
      default: match_key = {level, op_ctx, level_index};
    endcase
  end

  always_comb begin
    match_way = '0;
    for (int w = 0; w < 4; w++) begin
      set_childless[w] = state_word[6 * w + 2 +: 4] == 4'd0;
      tag_match[w] = set_valid[w] && set_tag[w][23:0] == match_key;
      set_ancestor[w] = set_valid[w] && set_tag[w][20:18] == op_ctx && set_tag[w][23:21] > level
                        && set_tag[w][17:0] == path_index(set_tag[w][23:21], op_index[20:3]);
    end
    for (int w = 3; w >= 0; w--) begin
      if (tag_match[w]) match_way = 2'(w);
    end
  end

  // victim choice in pseudo-LRU order
  logic [3:0] choose_ancestor;
  logic [3:0] choose_childless;
  logic [3:0] choose_valid;
  logic [1:0] choose_lru;
  logic [1:0] lru_way;
  logic [1:0] pick_free;
  logic [1:0] pick_childless;
  logic [1:0] pick_any;
  logic any_free;
  logic any_childless;

  assign lru_way = state_word[24] ? {1'b1, state_word[26]} : {1'b0, state_word[25]};

  always_comb begin
    pick_free = '0;
    pick_childless = '0;
    pick_any = '0;
    any_free = 1'b0;
    any_childless = 1'b0;
    for (int w = 3; w >= 0; w--) begin
      if (!choose_valid[w]) begin
        pick_free = 2'(w);
        any_free = 1'b1;
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (!choose_ancestor[2'(choose_lru + 2'(k))]) begin
        pick_any = choose_lru + 2'(k);
        if (choose_childless[2'(choose_lru + 2'(k))]) begin
          pick_childless = choose_lru + 2'(k);
          any_childless = 1'b1;
        end
      end
    end
  end

  // counter within a node word
  logic counter_high;
  logic word_high;
  logic [1:0] counter_bank;
  logic [CTR_W-1:0] word_counter;
  logic [CTR_W-1:0] word_counter_next;
  logic [127:0] word_next;

  always_comb begin
    case (state)
      EVICT_DATA, EVICT_PARENT, EVICT_INCREMENT: begin
        counter_high = evict_index[0];
        counter_bank = evict_index[2:1];
      end
      FILL_START, FILL_PARENT, FILL_COUNTER: begin
        counter_high = level_index[0];
        counter_bank = level_index[2:1];
      end
      default: begin
        counter_high = op_index[0];
        counter_bank = op_index[2:1];
      end
    endcase
  end

  // both halves are incremented and the half is chosen after the adders, so that word_high, whose fan-out spans
  // the whole word, does not lie ahead of the 56-bit carry chain on the path into the node SRAMs' write data
  logic [CTR_W-1:0] low_counter_next;
  logic [CTR_W-1:0] high_counter_next;

  assign word_counter = word_high ? word_q[111:56] : word_q[55:0];
  assign low_counter_next = word_q[55:0] + 56'd1;
  assign high_counter_next = word_q[111:56] + 56'd1;
  assign word_counter_next = word_high ? high_counter_next : low_counter_next;
  assign word_next = word_high ? {word_q[127:112], high_counter_next, word_q[55:0]}
                               : {word_q[127:56], low_counter_next};

  // writeback buffer lookup
  logic [1:0] buffer_hit;
  logic buffer_wait_entry;
  logic verify_fail;
  logic last_hit;

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      buffer_hit[e] = wb_state[e] != WB_FREE && wb_ctx[e] == op_ctx && wb_level[e] == level
                      && wb_index[e] == level_index;
    end
  end

  assign verify_fail = crypto_result != fill_mac;
  assign last_hit = last_valid && last_ctx == op_ctx && last_index == op_index[20:3];

  // engine
  always_ff @(posedge clk) begin
    if (rst_q) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_clean) begin
            state <= CLEAN_STEP;
          end else if (take_flush) begin
            state <= FLUSH_STEP;
          end else if (take_restore || take_save) begin
            state <= START;
          end
        end
        START: begin
          if (failed[op_ctx]) begin
            state <= RESPOND;
          end else if (last_hit) begin
            state <= COUNTER_READ;
          end else begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          if (|buffer_hit) begin
            state <= BUFFER_WAIT;
          end else begin
            state <= SET_READ;
          end
        end
        BUFFER_WAIT: begin
          if (wb_state[buffer_wait_entry] == WB_FREE) begin
            state <= START;
          end
        end
        SET_READ: begin
          if (read_way == 2'd3) begin
            state <= SET_LAST;
          end
        end
        SET_LAST: begin
          state <= read_next;
        end
        SEARCH_EVAL: begin
          if (|tag_match) begin
            state <= state_t'(level == 3'd0 ? COUNTER_READ : FILL_START);
          end else if (level == 3'd6) begin
            state <= FILL_START;
          end else begin
            state <= SEARCH;
          end
        end
        FILL_START: begin
          state <= state_t'(parent_is_root ? FILL_ISSUE : FILL_PARENT);
        end
        FILL_PARENT: begin
          state <= FILL_COUNTER;
        end
        FILL_COUNTER: begin
          state <= FILL_ISSUE;
        end
        FILL_ISSUE: begin
          state <= SET_READ;
        end
        CHOOSE_EVAL: begin
          state <= CHOOSE_PICK;
        end
        CHOOSE_PICK: begin
          if (any_free) begin
            state <= FILL_WAIT;
          end else if (any_childless) begin
            state <= EVICT;
          end else begin
            state <= DESCEND;
          end
        end
        DESCEND: begin
          if (descend_childless) begin
            state <= EVICT;
          end else begin
            state <= DESCEND_PROBE;
          end
        end
        DESCEND_PROBE: begin
          state <= SET_READ;
        end
        DESCEND_EVAL: begin
          state <= state_t'(|tag_match ? DESCEND : DESCEND_PROBE);
        end
        EVICT: begin
          if (!evict_dirty) begin
            state <= EVICT_FINISH;
          end else if (wb_free) begin
            state <= EVICT_DATA;
          end
        end
        EVICT_DATA: begin
          state <= state_t'(evict_parent_root ? EVICT_FINISH : EVICT_PARENT);
        end
        EVICT_PARENT: begin
          state <= EVICT_INCREMENT;
        end
        EVICT_INCREMENT: begin
          state <= EVICT_FINISH;
        end
        EVICT_FINISH: begin
          state <= EVICT_COUNT;
        end
        EVICT_COUNT: begin
          state <= evict_next;
        end
        FILL_WAIT: begin
          if (parent_zero) begin
            state <= INSTALL;
          end else if (crypto_fill_start) begin
            state <= FILL_VERIFY;
          end
        end
        FILL_VERIFY: begin
          if (crypto_fill_done) begin
            state <= state_t'(verify_fail ? RESPOND : INSTALL);
          end
        end
        INSTALL: begin
          state <= INSTALL_COUNT;
        end
        INSTALL_COUNT: begin
          state <= state_t'(level == 3'd0 ? COUNTER_READ : FILL_START);
        end
        COUNTER_READ: begin
          state <= COUNTER_WORD;
        end
        COUNTER_WORD: begin
          state <= COUNTER_UPDATE;
        end
        COUNTER_UPDATE: begin
          state <= RESPOND;
        end
        RESPOND: begin
          state <= IDLE;
        end
        FLUSH_STEP: begin
          state <= SET_READ;
        end
        FLUSH_EVAL: begin
          state <= state_t'(|flush_match ? EVICT : IDLE);
        end
        CLEAN_STEP: begin
          state <= SET_READ;
        end
        CLEAN_EVAL: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // operation registers
  always_ff @(posedge clk) begin
    if (take_restore || take_save) begin
      op_save <= !take_restore;
      op_ctx <= take_restore ? rs_ctr_ctx : sv_ctr_ctx;
      op_index <= take_restore ? rs_ctr_index : sv_ctr_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      op_request <= 1'b0;
    end else if (take_restore || take_save) begin
      op_request <= 1'b1;
    end else if (state == RESPOND) begin
      op_request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      START: begin
        level <= '0;
        node_way <= last_way;
      end
      SEARCH: begin
        buffer_wait_entry <= buffer_hit[1];
      end
      SEARCH_EVAL: begin
        if (|tag_match) begin
          node_way <= {read_set, match_way};
          parent_way <= {read_set, match_way};
          parent_is_root <= 1'b0;
          if (level != 3'd0) begin
            level <= level - 3'd1;
          end
        end else if (level == 3'd6) begin
          parent_is_root <= 1'b1;
        end else begin
          level <= level + 3'd1;
        end
      end
      INSTALL_COUNT: begin
        node_way <= fill_way;
        parent_way <= fill_way;
        parent_is_root <= 1'b0;
        if (level != 3'd0) begin
          level <= level - 3'd1;
        end
      end
      default: begin
        level <= level;
      end
    endcase
  end

  // parent counter of the node being filled
  always_ff @(posedge clk) begin
    if (state == FILL_START && parent_is_root) begin
      parent_counter <= root_read;
    end
    if (state == FILL_COUNTER) begin
      parent_counter <= word_counter;
    end
    if (state == FILL_ISSUE) begin
      parent_zero <= parent_counter == '0;
      fill_addr <= {10'b0, op_ctx, level, level_index};
    end
  end

  // node read
  assign nd_rq_valid = fill_request;
  assign nd_rq_addr = fill_addr;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fill_request <= 1'b0;
      fill_waiting <= 1'b0;
    end else begin
      if (state == FILL_ISSUE && parent_counter != '0) begin
        fill_request <= 1'b1;
        fill_waiting <= 1'b1;
      end
      if (nd_rq_valid && nd_rq_ready) begin
        fill_request <= 1'b0;
      end
      if (fill_waiting && nd_rd_valid && nd_rd_beat == 2'd3) begin
        fill_waiting <= 1'b0;
      end
    end
  end

  // a zero parent counter clears the fill register, which then installs as an all-zero node
  logic fill_clear;
  logic [127:0] fill_data;

  assign fill_clear = state == FILL_ISSUE && parent_counter == '0;
  assign fill_data = fill_clear ? '0 : nd_rd_data;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (fill_clear || (fill_waiting && nd_rd_valid && nd_rd_beat == 2'(b))) begin
        fill_beat[b] <= fill_data;
      end
    end
  end

  // set read
  // read_next is reset because every state that it names has bit 0 set: without a reset, synthesis makes that bit a
  // constant, which the RTL has only once read_next has been loaded.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_next <= IDLE;
    end
    case (state)
      SEARCH: begin
        read_set <= level_set;
        read_next <= SEARCH_EVAL;
      end
      FILL_ISSUE: begin
        read_set <= level_set;
        read_next <= CHOOSE_EVAL;
      end
      DESCEND_PROBE: begin
        read_set <= set_index(probe_level, descend_tag[20:18], probe_index[5:0]);
        read_next <= DESCEND_EVAL;
      end
      FLUSH_STEP: begin
        read_set <= flush_level == 3'd0 ? flush_set : {flush_level, flush_set[2:0]};
        read_next <= FLUSH_EVAL;
      end
      CLEAN_STEP: begin
        read_set <= clean_set;
        read_next <= CLEAN_EVAL;
      end
      default: begin
        read_set <= read_set;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (state != SET_READ) begin
      read_way <= '0;
    end else begin
      read_way <= read_way + 2'd1;
    end
    if (state == SET_READ && read_way != 2'd0) begin
      set_tag[read_way - 2'd1] <= tag_rdata[25:0];
    end
    if (state == SET_LAST) begin
      set_tag[3] <= tag_rdata[25:0];
    end
  end

  // valid bits of the set read, taken with its last tag and kept up to date by the evictions of a flush
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      if (state == SET_LAST) begin
        set_valid[w] <= state_word[6 * w];
      end else if (state == EVICT_FINISH && evict_way == {read_set, 2'(w)}) begin
        set_valid[w] <= 1'b0;
      end
    end
  end

  // flush and cleanup matches
  always_comb begin
    flush_way = '0;
    for (int w = 0; w < 4; w++) begin
      flush_match[w] = set_valid[w] && set_tag[w][20:18] == flush_context && set_tag[w][23:21] == flush_level;
      clean_match[w] = set_valid[w] && set_tag[w][20:18] == clean_context;
    end
    for (int w = 3; w >= 0; w--) begin
      if (flush_match[w]) flush_way = 2'(w);
    end
  end

  // victim choice
  always_ff @(posedge clk) begin
    if (state == CHOOSE_EVAL) begin
      choose_valid <= set_valid;
      choose_childless <= set_childless;
      choose_ancestor <= set_ancestor;
      choose_lru <= lru_way;
    end
    if (state == CHOOSE_PICK) begin
      if (any_free) begin
        fill_way <= {read_set, pick_free};
      end else if (any_childless) begin
        fill_way <= {read_set, pick_childless};
      end else begin
        fill_way <= {read_set, pick_any};
      end
    end
  end

  // eviction and descent
  always_ff @(posedge clk) begin
    if (state == CHOOSE_PICK && !any_free) begin
      if (any_childless) begin
        evict_way <= {read_set, pick_childless};
        evict_tag <= set_tag[pick_childless];
        evict_next <= FILL_WAIT;
      end else begin
        descend_top_way <= {read_set, pick_any};
        descend_top_tag <= set_tag[pick_any];
        descend_way <= {read_set, pick_any};
        descend_tag <= set_tag[pick_any];
      end
    end
    if (state == DESCEND) begin
      probe_slot <= '0;
      if (descend_childless) begin
        evict_way <= descend_way;
        evict_tag <= descend_tag;
        evict_next <= state_t'(descend_way == descend_top_way ? FILL_WAIT : DESCEND);
      end
    end
    if (state == DESCEND_EVAL) begin
      if (|tag_match) begin
        descend_way <= {read_set, match_way};
        descend_tag <= set_tag[match_way];
      end else begin
        probe_slot <= probe_slot + 3'd1;
      end
    end
    if (state == EVICT_FINISH && evict_next == DESCEND) begin
      descend_way <= descend_top_way;
      descend_tag <= descend_top_tag;
    end
    if (state == FLUSH_EVAL && |flush_match) begin
      evict_way <= {read_set, flush_way};
      evict_tag <= set_tag[flush_way];
      evict_next <= FLUSH_EVAL;
    end
  end

  // a node with cached children always has one of them in the cache
  always_ff @(posedge clk) begin
    if (!rst_q && state == DESCEND_EVAL) begin
      assert (|tag_match || probe_slot != 3'd7);
    end
  end

  // node word of a counter access
  always_ff @(posedge clk) begin
    if (state == FILL_PARENT || state == EVICT_PARENT || state == COUNTER_WORD) begin
      word_q <= node_rdata[counter_bank];
      word_high <= counter_high;
    end
  end

  // way state port: one set is read, and written back modified, in each cycle. The set is registered,
  // chosen by the state before the one that uses it, so that the set mux starts from flops.
  always_ff @(posedge clk) begin
    case (state)
      DESCEND: state_set <= descend_way[7:2];
      EVICT, EVICT_DATA, EVICT_INCREMENT: state_set <= evict_way[7:2];
      EVICT_PARENT, EVICT_FINISH: state_set <= evict_parent[7:2];
      EVICT_COUNT: state_set <= evict_next == DESCEND ? descend_way[7:2] : read_set;
      FILL_WAIT, FILL_VERIFY: state_set <= fill_way[7:2];
      INSTALL: state_set <= parent_way[7:2];
      COUNTER_READ, COUNTER_WORD: state_set <= node_way[7:2];
      default: state_set <= read_set;
    endcase
  end

  assign state_word = set_state[state_set];
  assign descend_childless = state_word[6 * descend_way[1:0] + 2 +: 4] == 4'd0;

  always_comb begin
    case (state)
      CHOOSE_PICK: touch_way = any_free ? pick_free : (any_childless ? pick_childless : pick_any);
      default: touch_way = match_way;
    endcase
  end

  always_comb begin
    state_next = state_word;
    state_write = 1'b0;
    case (state)
      SEARCH_EVAL, CHOOSE_PICK: begin
        state_write = state == CHOOSE_PICK || |tag_match;
        if (touch_way[1]) begin
          state_next[24] = 1'b0;
          state_next[26] = !touch_way[0];
        end else begin
          state_next[24] = 1'b1;
          state_next[25] = !touch_way[0];
        end
      end
      EVICT_INCREMENT: begin
        state_write = 1'b1;
        for (int w = 0; w < 4; w++) begin
          if (evict_parent[1:0] == 2'(w)) state_next[6 * w + 1] = 1'b1;
        end
      end
      EVICT_FINISH: begin
        state_write = 1'b1;
        for (int w = 0; w < 4; w++) begin
          if (evict_way[1:0] == 2'(w)) state_next[6 * w +: 6] = '0;
        end
      end
      EVICT_COUNT: begin
        state_write = !evict_parent_root;
        for (int w = 0; w < 4; w++) begin
          if (evict_parent[1:0] == 2'(w)) state_next[6 * w + 2 +: 4] = state_word[6 * w + 2 +: 4] - 4'd1;
        end
      end
      INSTALL: begin
        state_write = 1'b1;
        for (int w = 0; w < 4; w++) begin
          if (fill_way[1:0] == 2'(w)) state_next[6 * w +: 6] = 6'b000001;
        end
      end
      INSTALL_COUNT: begin
        state_write = !parent_is_root;
        for (int w = 0; w < 4; w++) begin
          if (parent_way[1:0] == 2'(w)) state_next[6 * w + 2 +: 4] = state_word[6 * w + 2 +: 4] + 4'd1;
        end
      end
      COUNTER_UPDATE: begin
        state_write = op_save;
        for (int w = 0; w < 4; w++) begin
          if (node_way[1:0] == 2'(w)) state_next[6 * w + 1] = 1'b1;
        end
      end
      CLEAN_EVAL: begin
        state_write = 1'b1;
        for (int w = 0; w < 4; w++) begin
          if (clean_match[w]) state_next[6 * w +: 6] = '0;
        end
      end
      default: begin
        state_write = 1'b0;
      end
    endcase
  end

  // the reset drives zeros onto the shared write data, so that it costs no gate per bit
  logic [26:0] state_data;

  assign state_data = rst_q ? '0 : state_next;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (rst_q || (state_write && state_set == 6'(i))) begin
        set_state[i] <= state_data;
      end
    end
  end

  // last leaf
  always_ff @(posedge clk) begin
    if (rst_q) begin
      last_valid <= 1'b0;
    end else if (state == EVICT_FINISH || state == CLEAN_EVAL) begin
      last_valid <= 1'b0;
    end else if (state == COUNTER_UPDATE) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COUNTER_UPDATE) begin
      last_ctx <= op_ctx;
      last_index <= op_index[20:3];
      last_way <= node_way;
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (state == START) begin
      response_fail <= failed[op_ctx];
      response_value <= '0;
    end
    if (state == FILL_VERIFY) begin
      response_fail <= 1'b1;
    end
    if (state == COUNTER_UPDATE) begin
      response_fail <= 1'b0;
      response_value <= op_save ? word_counter_next : word_counter;
    end
  end

  assign sv_ctr_done = state == RESPOND && op_save;
  assign rs_ctr_done = state == RESPOND && !op_save;
  assign sv_ctr_value = response_value;
  assign rs_ctr_value = response_value;
  assign sv_ctr_fail = response_fail;
  assign rs_ctr_fail = response_fail;

  // the save window opens with the increment itself, and the save unit raises save_window_busy
  // within three cycles of it, so the guard covers the gap between the two
  logic window_open;

  assign window_open = (state == COUNTER_UPDATE && op_save) || window_guard != 2'd0;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      window_guard <= '0;
    end else if (state == COUNTER_UPDATE && op_save) begin
      window_guard <= 2'd3;
    end else if (window_guard != 2'd0) begin
      window_guard <= window_guard - 2'd1;
    end
  end

  // roots, failed and flushed
  logic [7:0] ctx_in_buffer;

  always_comb begin
    for (int c = 0; c < 8; c++) begin
      ctx_in_buffer[c] = (wb_state[0] != WB_FREE && wb_ctx[0] == 3'(c)) || (wb_state[1] != WB_FREE && wb_ctx[1] == 3'(c));
    end
  end

  assign root_read = root[op_ctx];
  assign root_next = root[evict_ctx] + 56'd1;
  assign root_increment = state == EVICT_DATA && evict_parent_root;
  assign root_data = rst_q ? '0 : root_wr_value;

  // the incremented root is taken while the eviction waits in EVICT, one cycle before it is written
  always_ff @(posedge clk) begin
    if (state == EVICT) begin
      root_bump <= root_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst_q || (root_wr_valid && root_wr_ctx == 3'(c))) begin
        root[c] <= root_data;
      end else if (root_increment && evict_ctx == 3'(c)) begin
        root[c] <= root_bump;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      failed <= '0;
      fail_event <= 1'b0;
    end else begin
      fail_event <= 1'b0;
      if (state == FILL_VERIFY && crypto_fill_done && verify_fail) begin
        failed[op_ctx] <= 1'b1;
        fail_event <= 1'b1;
      end
      if (fail_clear_valid) begin
        failed[fail_clear_ctx] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == FILL_VERIFY) begin
      fail_ctx <= op_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      flushed <= '1;
    end else begin
      if (state == INSTALL) begin
        flushed[op_ctx] <= 1'b0;
      end
      if (flush_state == FLUSH_DRAIN && macbuf_drain_done) begin
        flushed[flush_context] <= 1'b1;
      end
      if (drop_state == DROP_BUFFER && !ctx_in_buffer[drop_context]) begin
        flushed[drop_context] <= 1'b1;
      end
    end
  end

  // failure cleanup
  always_comb begin
    clean_first = '0;
    for (int c = 7; c >= 0; c--) begin
      if (clean_waiting[c]) clean_first = 3'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      clean_waiting <= '0;
      clean_active <= 1'b0;
      clean_set <= '0;
    end else begin
      if (take_clean && !clean_active) begin
        clean_active <= 1'b1;
        clean_context <= clean_first;
        clean_waiting[clean_first] <= 1'b0;
      end
      if (state == CLEAN_EVAL) begin
        clean_set <= clean_set + 6'd1;
        if (clean_set == 6'd63) begin
          clean_active <= 1'b0;
        end
      end
      if (state == FILL_VERIFY && crypto_fill_done && verify_fail) begin
        clean_waiting[op_ctx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      drop_state <= DROP_IDLE;
    end else begin
      case (drop_state)
        DROP_IDLE: begin
          if (state == CLEAN_EVAL && clean_set == 6'd63) begin
            drop_state <= DROP_LINES;
          end
        end
        DROP_LINES: begin
          if (macbuf_drop_done) begin
            drop_state <= DROP_BUFFER;
          end
        end
        DROP_BUFFER: begin
          if (!ctx_in_buffer[drop_context]) begin
            drop_state <= DROP_IDLE;
          end
        end
        default: begin
          drop_state <= DROP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CLEAN_EVAL && clean_set == 6'd63) begin
      drop_context <= clean_context;
    end
  end

  assign macbuf_drop_valid = drop_state == DROP_LINES;
  assign macbuf_drop_ctx = drop_context;

  // flush
  assign flush_ready = flush_state == FLUSH_IDLE && !rst_q;
  assign macbuf_drain_valid = flush_state == FLUSH_DRAIN;
  assign macbuf_drain_ctx = flush_context;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      flush_state <= FLUSH_IDLE;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_valid) begin
            if (flushed[flush_ctx]) begin
              flush_done <= 1'b1;
            end else begin
              flush_state <= FLUSH_QUIET;
            end
          end
        end
        FLUSH_QUIET: begin
          if (!ctx_staged[flush_context] && !ctx_restoring[flush_context]
              && !(op_request && op_ctx == flush_context)) begin
            flush_state <= FLUSH_WALK;
          end
        end
        FLUSH_WALK: begin
          if (state == FLUSH_EVAL && !(|flush_match) && flush_level == 3'd6 && flush_set[2:0] == 3'd7) begin
            flush_state <= FLUSH_BUFFER;
          end
        end
        FLUSH_BUFFER: begin
          if (!ctx_in_buffer[flush_context]) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (macbuf_drain_done) begin
            flush_state <= FLUSH_IDLE;
            flush_done <= 1'b1;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_IDLE && flush_valid) begin
      flush_context <= flush_ctx;
    end
    if (flush_state == FLUSH_QUIET) begin
      flush_level <= '0;
      flush_set <= '0;
    end
    if (state == FLUSH_EVAL && !(|flush_match)) begin
      if (flush_level == 3'd0 && flush_set != 6'd63) begin
        flush_set <= flush_set + 6'd1;
      end else if (flush_level != 3'd0 && flush_set[2:0] != 3'd7) begin
        flush_set <= flush_set + 6'd1;
      end else begin
        flush_set <= '0;
        flush_level <= flush_level + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      flush_turn <= 1'b0;
    end else if (take_flush) begin
      flush_turn <= 1'b0;
    end else if (take_restore || take_save) begin
      flush_turn <= 1'b1;
    end
  end

  // busy contexts, registered because they feed the commit checks of the register block. A tree operation
  // starts only for a line that is staged or restoring, and a node in the cache or the writeback buffer keeps
  // its context from being flushed, so the extra cycle lets no commit through.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      tree_busy[c] <= (op_request && op_ctx == 3'(c))
                      || (flush_state != FLUSH_IDLE && flush_context == 3'(c))
                      || clean_waiting[c]
                      || (clean_active && clean_context == 3'(c))
                      || (drop_state != DROP_IDLE && drop_context == 3'(c))
                      || ctx_in_buffer[c];
    end
  end

  // writeback buffer
  always_ff @(posedge clk) begin
    if (rst_q) begin
      wb_state[0] <= WB_FREE;
      wb_state[1] <= WB_FREE;
      wb_head <= 1'b0;
      wb_tail <= 1'b0;
    end else begin
      case (wb_state[wb_head])
        WB_HASH: begin
          if (crypto_state == CRYPTO_HASH_WAIT && hash_res_valid && !crypto_for_fill) begin
            wb_state[wb_head] <= WB_WINDOW;
          end
        end
        WB_WINDOW: begin
          if (!save_window_busy && !window_open) begin
            wb_state[wb_head] <= WB_WRITE;
          end
        end
        WB_WRITE: begin
          if (nd_wr_ready && wb_beat == 2'd3) begin
            wb_state[wb_head] <= WB_DONE;
          end
        end
        WB_DONE: begin
          if (nd_wr_done) begin
            wb_state[wb_head] <= WB_FREE;
            wb_head <= !wb_head;
          end
        end
        default: begin
          wb_head <= wb_head;
        end
      endcase
      if (state == EVICT_FINISH && evict_dirty) begin
        wb_state[wb_tail] <= WB_HASH;
        wb_tail <= !wb_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == EVICT_DATA) begin
      wb_ctx[wb_tail] <= evict_ctx;
      wb_level[wb_tail] <= evict_level;
      wb_index[wb_tail] <= evict_index;
      for (int b = 0; b < 4; b++) begin
        wb_words[wb_tail][b] <= node_rdata[b][111:0];
      end
      if (evict_parent_root) begin
        wb_parent[wb_tail] <= root_bump;
      end
    end
    if (state == EVICT_INCREMENT) begin
      wb_parent[wb_tail] <= word_counter_next;
    end
    if (crypto_state == CRYPTO_HASH_WAIT && hash_res_valid && !crypto_for_fill) begin
      wb_mac[wb_head] <= hash_res_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (wb_state[wb_head] != WB_WRITE) begin
      wb_beat <= '0;
    end else if (nd_wr_ready) begin
      wb_beat <= wb_beat + 2'd1;
    end
  end

  assign nd_wr_valid = wb_state[wb_head] == WB_WRITE;
  assign nd_wr_addr = {10'b0, wb_ctx[wb_head], wb_level[wb_head], wb_index[wb_head]};
  assign nd_wr_beat = wb_beat;
  assign nd_wr_data = {wb_mac[wb_head][16 * wb_beat +: 16], wb_words[wb_head][wb_beat]};

  // mask and hash sequencer, writeback first
  logic [CTX_W-1:0] job_ctx;
  logic [2:0] job_level;
  logic [IDX_W-1:0] job_index;
  logic [CTR_W-1:0] job_parent;
  logic [111:0] job_words [4];

  assign crypto_wb_start = crypto_state == CRYPTO_IDLE && wb_state[wb_head] == WB_HASH;
  assign crypto_fill_start = crypto_state == CRYPTO_IDLE && !crypto_wb_start && state == FILL_WAIT
                             && !parent_zero && !fill_waiting;

  always_comb begin
    if (crypto_for_fill) begin
      job_ctx = op_ctx;
      job_level = level;
      job_index = level_index;
      job_parent = parent_counter;
      for (int b = 0; b < 4; b++) begin
        job_words[b] = fill_beat[b][111:0];
      end
    end else begin
      job_ctx = wb_ctx[wb_head];
      job_level = wb_level[wb_head];
      job_index = wb_index[wb_head];
      job_parent = wb_parent[wb_head];
      for (int b = 0; b < 4; b++) begin
        job_words[b] = wb_words[wb_head][b];
      end
    end
  end

  assign mask_req_valid = crypto_state == CRYPTO_MASK;
  assign mask_req_key_slot = ctx_key_slot[job_ctx];
  assign mask_req_block = {BLOCK_MASK_NODE, 5'b0, job_ctx, 35'b0, job_level, job_index, job_parent};
  assign hash_req_valid = crypto_state == CRYPTO_HASH;
  assign hash_req_key_slot = ctx_key_slot[job_ctx];
  assign hash_req_mask = crypto_mask;

  for (genvar b = 0; b < 4; b++) begin : g_words
    assign hash_req_words[128 * b +: 64] = {8'b0, job_words[b][55:0]};
    assign hash_req_words[128 * b + 64 +: 64] = {8'b0, job_words[b][111:56]};
  end

  assign hash_req_words[575:512] = {43'b0, job_level, job_index};
  assign hash_req_words[639:576] = {8'b0, job_parent};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      crypto_state <= CRYPTO_IDLE;
      crypto_fill_done <= 1'b0;
    end else begin
      case (crypto_state)
        CRYPTO_IDLE: begin
          if (crypto_wb_start || crypto_fill_start) begin
            crypto_state <= CRYPTO_MASK;
          end
        end
        CRYPTO_MASK: begin
          if (mask_req_ready) begin
            crypto_state <= CRYPTO_MASK_WAIT;
          end
        end
        CRYPTO_MASK_WAIT: begin
          if (mask_res_valid) begin
            crypto_state <= CRYPTO_HASH;
          end
        end
        CRYPTO_HASH: begin
          if (hash_req_ready) begin
            crypto_state <= CRYPTO_HASH_WAIT;
          end
        end
        CRYPTO_HASH_WAIT: begin
          if (hash_res_valid) begin
            crypto_state <= CRYPTO_IDLE;
          end
        end
        default: begin
          crypto_state <= CRYPTO_IDLE;
        end
      endcase
      if (crypto_state == CRYPTO_HASH_WAIT && hash_res_valid && crypto_for_fill) begin
        crypto_fill_done <= 1'b1;
      end
      if (state != FILL_VERIFY) begin
        crypto_fill_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (crypto_state == CRYPTO_IDLE) begin
      crypto_for_fill <= !crypto_wb_start;
    end
    if (crypto_state == CRYPTO_MASK_WAIT && mask_res_valid) begin
      crypto_mask <= mask_res_data[127:64];
    end
    if (crypto_state == CRYPTO_HASH_WAIT && hash_res_valid) begin
      crypto_result <= hash_res_tag;
    end
  end

  // sram access
  always_comb begin
    tag_ce = 1'b0;
    tag_we = 1'b0;
    tag_addr = {read_set, read_way};
    tag_wdata = {6'b0, parent_is_root ? 2'b0 : parent_way[1:0], level, op_ctx, level_index};
    node_ce = '0;
    node_we = '0;
    for (int b = 0; b < 4; b++) begin
      node_addr[b] = node_way;
      node_wdata[b] = word_next;
    end
    case (state)
      SET_READ: begin
        tag_ce = 1'b1;
      end
      INSTALL: begin
        tag_ce = 1'b1;
        tag_we = 1'b1;
        tag_addr = fill_way;
        node_ce = 4'b1111;
        node_we = 4'b1111;
        for (int b = 0; b < 4; b++) begin
          node_addr[b] = fill_way;
          node_wdata[b] = fill_beat[b];
        end
      end
      FILL_START: begin
        node_ce[counter_bank] = !parent_is_root;
        node_addr[counter_bank] = parent_way;
      end
      EVICT: begin
        node_ce = {4{evict_dirty && wb_free}};
        for (int b = 0; b < 4; b++) begin
          node_addr[b] = evict_way;
        end
      end
      EVICT_DATA: begin
        node_ce[counter_bank] = !evict_parent_root;
        node_addr[counter_bank] = evict_parent;
      end
      EVICT_INCREMENT: begin
        node_ce[counter_bank] = 1'b1;
        node_we[counter_bank] = 1'b1;
        node_addr[counter_bank] = evict_parent;
      end
      COUNTER_READ: begin
        node_ce[counter_bank] = 1'b1;
      end
      COUNTER_UPDATE: begin
        node_ce[counter_bank] = op_save;
        node_we[counter_bank] = op_save;
      end
      default: begin
        tag_ce = 1'b0;
      end
    endcase
  end

endmodule
