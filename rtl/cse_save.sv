module cse_save
  import cse_pkg::*;
#(
  parameter int PEND = 6
)
(
  input  logic clk,
  input  logic rst,

  // complete staged lines, oldest first
  input  logic ln_valid,
  output logic ln_take,
  input  logic [5:0] ln_entry,
  input  logic [CTX_W-1:0] ln_ctx,
  input  logic [ADDR_W-1:0] ln_addr,

  // context state
  input  logic [7:0] failed,
  input  logic [7:0] ctx_key_slot,

  // restores that hold back a save of the same line
  input  logic [PEND-1:0] pend_valid,
  input  logic [PEND*CTX_W-1:0] pend_ctx,
  input  logic [PEND*ADDR_W-1:0] pend_addr,

  // counter increment
  output logic sv_ctr_valid,
  input  logic sv_ctr_ready,
  output logic [CTX_W-1:0] sv_ctr_ctx,
  output logic [LINE_INDEX_W-1:0] sv_ctr_index,
  input  logic sv_ctr_done,
  input  logic [CTR_W-1:0] sv_ctr_value,
  input  logic sv_ctr_fail,

  // keystream
  output logic ks_alloc_valid,
  input  logic ks_alloc_ready,
  output logic [CTX_W-1:0] ks_alloc_ctx,
  output logic ks_alloc_key_slot,
  output logic [ADDR_W-1:0] ks_alloc_addr,
  output logic [CTR_W-1:0] ks_alloc_ctr,
  input  logic [KS_W-1:0] ks_alloc_slot,
  input  logic [KS_SLOTS-1:0] ks_slot_ready,
  output logic [KS_W-1:0] ks_rd_slot,
  input  logic [511:0] ks_rd_ks,
  input  logic [63:0] ks_rd_mask,
  output logic ks_free_valid,
  output logic [KS_W-1:0] ks_free_slot,

  // staged plaintext
  output logic st_rd_valid,
  output logic [5:0] st_rd_entry,
  input  logic st_rd_grant,
  input  logic [511:0] st_rd_data,

  // ciphertext to the south port
  output logic sd_wr_valid,
  input  logic sd_wr_ready,
  output logic [ADDR_W-1:0] sd_wr_addr,
  output logic [1:0] sd_wr_beat,
  output logic [127:0] sd_wr_data,
  input  logic sd_wr_done,

  // hash lane S
  output logic sv_req_valid,
  input  logic sv_req_ready,
  output logic sv_req_key_slot,
  output logic [639:0] sv_req_words,
  output logic [63:0] sv_req_mask,
  input  logic sv_res_valid,
  input  logic [63:0] sv_res_tag,

  // tag into the save bank
  output logic tg_valid,
  input  logic tg_ready,
  output logic [CTX_W-1:0] tg_ctx,
  output logic [LINE_INDEX_W-1:0] tg_index,
  output logic [63:0] tg_tag,

  // entry release, oldest first
  output logic rel_valid,
  input  logic rel_grant,

  output logic save_window_busy,
  output logic drop_event
);

  localparam int QD = 4;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // lines in flight, in staging order
  logic [5:0] q_entry_q [QD];
  logic [CTX_W-1:0] q_ctx_q [QD];
  logic [ADDR_W-1:0] q_addr_q [QD];
  logic [CTR_W-1:0] q_ctr_q [QD];
  logic [KS_W-1:0] q_ks_q [QD];
  logic [63:0] q_tag_q [QD];
  logic [QD-1:0] q_drop_q;
  logic [QD-1:0] q_issued_q;
  logic [QD-1:0] q_written_q;
  logic [QD-1:0] q_tag_have_q;
  logic [QD-1:0] q_tag_done_q;
  logic [1:0] head_q;
  logic [1:0] enc_q;
  logic [1:0] tail_q;
  logic [2:0] count_q;
  logic q_push;
  logic q_pop;
  logic q_full;

  assign q_full = count_q == 3'(QD);

  // head line: context check, restore hold, counter, keystream slot
  typedef enum logic [2:0] {
    HEAD_IDLE,
    HEAD_CHECK,
    HEAD_COUNTER,
    HEAD_ALLOC,
    HEAD_DROP
  } head_t;

  head_t a_state_q;
  logic [5:0] a_entry_q;
  logic [CTX_W-1:0] a_ctx_q;
  logic [ADDR_W-1:0] a_addr_q;
  logic [CTR_W-1:0] a_ctr_q;
  logic a_drop;
  logic a_held;
  logic a_push_drop;
  logic a_push_line;

  always_comb begin
    a_held = 1'b0;
    for (int i = 0; i < PEND; i++) begin
      if (pend_valid[i] & (pend_ctx[i*CTX_W +: CTX_W] == a_ctx_q) & (pend_addr[i*ADDR_W +: ADDR_W] == a_addr_q)) begin
        a_held = 1'b1;
      end
    end
  end

  assign a_drop = failed[a_ctx_q];
  assign ln_take = (a_state_q == HEAD_IDLE) & ln_valid & ~rst_q;

  // The increment is asked for only while the queue has room, so that the line then enters the queue without
  // waiting: a line that held its counter in front of a full queue would keep the save window open, and with
  // it node writebacks and the counter reads of restores, until the release of a staged line that may itself
  // wait for a restore.
  assign sv_ctr_valid = (a_state_q == HEAD_CHECK) & ~a_drop & ~a_held & ~q_full & ~rst_q;
  assign sv_ctr_ctx = a_ctx_q;
  assign sv_ctr_index = a_addr_q[LINE_INDEX_W-1:0];

  assign ks_alloc_valid = (a_state_q == HEAD_ALLOC) & ~q_full & ~rst_q;
  assign ks_alloc_ctx = a_ctx_q;
  assign ks_alloc_key_slot = ctx_key_slot[a_ctx_q];
  assign ks_alloc_addr = a_addr_q;
  assign ks_alloc_ctr = a_ctr_q;

  assign a_push_drop = ((a_state_q == HEAD_CHECK) & a_drop) | (a_state_q == HEAD_DROP);
  assign a_push_line = ks_alloc_valid & ks_alloc_ready;
  assign q_push = (a_push_drop & ~q_full) | a_push_line;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      a_state_q <= HEAD_IDLE;
    end else begin
      case (a_state_q)
        HEAD_IDLE: begin
          if (ln_take) begin
            a_state_q <= HEAD_CHECK;
          end
        end
        HEAD_CHECK: begin
          if (a_drop) begin
            if (~q_full) begin
              a_state_q <= HEAD_IDLE;
            end
          end else if (sv_ctr_valid & sv_ctr_ready) begin
            a_state_q <= HEAD_COUNTER;
          end
        end
        HEAD_COUNTER: begin
          if (sv_ctr_done) begin
            if (sv_ctr_fail) begin
              a_state_q <= HEAD_DROP;
            end else begin
              a_state_q <= HEAD_ALLOC;
            end
          end
        end
        HEAD_ALLOC: begin
          if (a_push_line) begin
            a_state_q <= HEAD_IDLE;
          end
        end
        default: begin
          if (~q_full) begin
            a_state_q <= HEAD_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ln_take) begin
      a_entry_q <= ln_entry;
      a_ctx_q <= ln_ctx;
      a_addr_q <= ln_addr;
    end
    if ((a_state_q == HEAD_COUNTER) & sv_ctr_done) begin
      a_ctr_q <= sv_ctr_value;
    end
  end

  // encryption of the oldest line not yet issued
  typedef enum logic [2:0] {
    ENC_IDLE,
    ENC_READ,
    ENC_CAPTURE,
    ENC_SEND
  } enc_t;

  enc_t e_state_q;
  logic [511:0] line_q;
  logic [63:0] mask_q;
  logic [1:0] beat_q;
  logic beats_sent_q;
  logic mac_sent_q;
  logic e_line;
  logic e_skip;
  logic e_last_beat;
  logic e_finish;
  logic [KS_W-1:0] enc_slot;

  assign enc_slot = q_ks_q[enc_q];
  assign e_line = (enc_q != tail_q) | q_full;
  assign e_skip = (e_state_q == ENC_IDLE) & e_line & ~q_issued_q[enc_q] & (q_drop_q[enc_q] | failed[q_ctx_q[enc_q]]);

  assign st_rd_valid = (e_state_q == ENC_READ) & ~rst_q;
  assign st_rd_entry = q_entry_q[enc_q];
  assign ks_rd_slot = enc_slot;

  // the slot is given back once the line is captured, and when a line is dropped after its counter was taken
  assign ks_free_valid = ((e_state_q == ENC_CAPTURE) | (e_skip & ~q_drop_q[enc_q])) & ~rst_q;
  assign ks_free_slot = enc_slot;

  assign sd_wr_valid = (e_state_q == ENC_SEND) & ~beats_sent_q & ~rst_q;
  assign sd_wr_addr = q_addr_q[enc_q];
  assign sd_wr_beat = beat_q;
  assign sd_wr_data = line_q[128*beat_q +: 128];
  assign e_last_beat = sd_wr_valid & sd_wr_ready & (beat_q == 2'd3);

  assign sv_req_valid = (e_state_q == ENC_SEND) & ~mac_sent_q & ~rst_q;
  assign sv_req_key_slot = ctx_key_slot[q_ctx_q[enc_q]];
  assign sv_req_words = {8'd0, q_ctr_q[enc_q], 30'd0, q_addr_q[enc_q], line_q};
  assign sv_req_mask = mask_q;

  assign e_finish = (e_state_q == ENC_SEND) & (beats_sent_q | e_last_beat) & (mac_sent_q | (sv_req_valid & sv_req_ready));

  always_ff @(posedge clk) begin
    if (rst_q) begin
      e_state_q <= ENC_IDLE;
      beats_sent_q <= 1'b0;
      mac_sent_q <= 1'b0;
      beat_q <= 2'd0;
    end else begin
      case (e_state_q)
        ENC_IDLE: begin
          if (e_line & ~q_issued_q[enc_q] & ~e_skip & ks_slot_ready[enc_slot]) begin
            e_state_q <= ENC_READ;
          end
        end
        ENC_READ: begin
          if (st_rd_grant) begin
            e_state_q <= ENC_CAPTURE;
          end
        end
        ENC_CAPTURE: begin
          e_state_q <= ENC_SEND;
          beats_sent_q <= 1'b0;
          mac_sent_q <= 1'b0;
          beat_q <= 2'd0;
        end
        default: begin
          if (sd_wr_valid & sd_wr_ready) begin
            beat_q <= beat_q + 2'd1;
          end
          if (e_last_beat) begin
            beats_sent_q <= 1'b1;
          end
          if (sv_req_valid & sv_req_ready) begin
            mac_sent_q <= 1'b1;
          end
          if (e_finish) begin
            e_state_q <= ENC_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (e_state_q == ENC_CAPTURE) begin
      line_q <= st_rd_data ^ ks_rd_ks;
      mask_q <= ks_rd_mask;
    end
  end

  // completions arrive in issue order: last beats accepted at the pins, then hash results
  logic [1:0] wr_wait_q [QD];
  logic [1:0] wr_wr_q;
  logic [1:0] wr_rd_q;
  logic [1:0] mac_wait_q [QD];
  logic [1:0] mac_wr_q;
  logic [1:0] mac_rd_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wr_wr_q <= '0;
      wr_rd_q <= '0;
      mac_wr_q <= '0;
      mac_rd_q <= '0;
    end else begin
      if (e_last_beat) begin
        wr_wr_q <= wr_wr_q + 2'd1;
      end
      if (sd_wr_done) begin
        wr_rd_q <= wr_rd_q + 2'd1;
      end
      if (sv_req_valid & sv_req_ready) begin
        mac_wr_q <= mac_wr_q + 2'd1;
      end
      if (sv_res_valid) begin
        mac_rd_q <= mac_rd_q + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e_last_beat) begin
      wr_wait_q[wr_wr_q] <= enc_q;
    end
    if (sv_req_valid & sv_req_ready) begin
      mac_wait_q[mac_wr_q] <= enc_q;
    end
  end

  // tag write and release of the oldest line
  logic head_line;
  logic head_tag_skip;

  assign head_line = count_q != 3'd0;
  assign head_tag_skip = failed[q_ctx_q[head_q]];

  assign tg_valid = head_line & q_tag_have_q[head_q] & ~q_tag_done_q[head_q] & ~head_tag_skip & ~rst_q;
  assign tg_ctx = q_ctx_q[head_q];
  assign tg_index = q_addr_q[head_q][LINE_INDEX_W-1:0];
  assign tg_tag = q_tag_q[head_q];

  assign rel_valid = head_line & ~rst_q
                   & (q_drop_q[head_q] | (q_written_q[head_q] & q_tag_have_q[head_q] & (q_tag_done_q[head_q] | head_tag_skip)));
  assign q_pop = rel_valid & rel_grant;

  // queue state
  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_q <= '0;
      enc_q <= '0;
      tail_q <= '0;
      count_q <= '0;
      q_drop_q <= '0;
      q_issued_q <= '0;
      q_written_q <= '0;
      q_tag_have_q <= '0;
      q_tag_done_q <= '0;
    end else begin
      if (q_push) begin
        tail_q <= tail_q + 2'd1;
        q_drop_q[tail_q] <= ~a_push_line;
        q_issued_q[tail_q] <= 1'b0;
        q_written_q[tail_q] <= 1'b0;
        q_tag_have_q[tail_q] <= 1'b0;
        q_tag_done_q[tail_q] <= 1'b0;
      end
      if (q_pop) begin
        head_q <= head_q + 2'd1;
      end
      count_q <= count_q + 3'(q_push) - 3'(q_pop);
      if (e_skip) begin
        q_drop_q[enc_q] <= 1'b1;
        q_issued_q[enc_q] <= 1'b1;
        enc_q <= enc_q + 2'd1;
      end
      if (e_finish) begin
        q_issued_q[enc_q] <= 1'b1;
        enc_q <= enc_q + 2'd1;
      end
      if (sd_wr_done) begin
        q_written_q[wr_wait_q[wr_rd_q]] <= 1'b1;
      end
      if (sv_res_valid) begin
        q_tag_have_q[mac_wait_q[mac_rd_q]] <= 1'b1;
      end
      if (tg_valid & tg_ready) begin
        q_tag_done_q[head_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (q_push) begin
      q_entry_q[tail_q] <= a_entry_q;
      q_ctx_q[tail_q] <= a_ctx_q;
      q_addr_q[tail_q] <= a_addr_q;
      q_ctr_q[tail_q] <= a_ctr_q;
      q_ks_q[tail_q] <= ks_alloc_slot;
    end
    if (sv_res_valid) begin
      q_tag_q[mac_wait_q[mac_rd_q]] <= sv_res_tag;
    end
  end

  // lines that hold a counter and have not issued their ciphertext
  logic [2:0] window_q;
  logic window_enter;
  logic window_leave;

  assign window_enter = (a_state_q == HEAD_COUNTER) & sv_ctr_done & ~sv_ctr_fail;
  assign window_leave = e_last_beat | (e_skip & ~q_drop_q[enc_q]);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      window_q <= '0;
    end else begin
      window_q <= window_q + 3'(window_enter) - 3'(window_leave);
    end
  end

  assign save_window_busy = (window_q != 3'd0) | window_enter;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= (a_push_drop & ~q_full) | (e_skip & ~q_drop_q[enc_q]);
    end
  end

endmodule
