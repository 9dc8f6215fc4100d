module cse_restore
  import cse_pkg::*;
#(
  parameter int SLOTS = 6
)
(
  input  logic clk,
  input  logic rst,

  // requests from the north port
  input  logic rq_valid,
  output logic rq_ready,
  input  logic [CTX_W-1:0] rq_ctx,
  input  logic [ADDR_W-1:0] rq_addr,
  input  logic [ID_W-1:0] rq_id,

  // context table
  input  logic [7:0] ctx_enable,
  input  logic [7:0] ctx_key_slot,
  input  logic [8*13-1:0] ctx_region,
  input  logic [7:0] failed,

  // staging search and hit reads
  output logic sr_valid,
  output logic [CTX_W-1:0] sr_ctx,
  output logic [LINE_INDEX_W-1:0] sr_index,
  input  logic sr_done,
  input  logic sr_hit,
  output logic hr_rd_valid,
  output logic [1:0] hr_rd_beat,
  input  logic hr_rd_grant,
  input  logic [127:0] hr_rd_data,
  output logic hit_done,

  // counter read
  output logic rs_ctr_valid,
  input  logic rs_ctr_ready,
  output logic [CTX_W-1:0] rs_ctr_ctx,
  output logic [LINE_INDEX_W-1:0] rs_ctr_index,
  input  logic rs_ctr_done,
  input  logic [CTR_W-1:0] rs_ctr_value,
  input  logic rs_ctr_fail,

  // stored tag lookup
  output logic lk_valid,
  input  logic lk_ready,
  output logic [CTX_W-1:0] lk_ctx,
  output logic [LINE_INDEX_W-1:0] lk_index,
  input  logic lk_done,
  input  logic [63:0] lk_tag,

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
  output logic [1:0] ks_rd_beat,
  input  logic [127:0] ks_rd_ks,
  input  logic [63:0] ks_rd_mask,
  output logic ks_free_valid,
  output logic [KS_W-1:0] ks_free_slot,

  // hash lane R
  input  logic r_can_start,
  output logic r_start,
  output logic r_key_slot,
  output logic [63:0] r_addr_word,
  output logic [63:0] r_ctr_word,
  output logic [63:0] r_mask,
  output logic [63:0] r_stored_tag,
  output logic r_beat_valid,
  output logic [1:0] r_beat,
  output logic [127:0] r_beat_data,
  input  logic r_done,
  input  logic r_fail,

  // data reads through the south port
  output logic rd_rq_valid,
  input  logic rd_rq_ready,
  output logic [ADDR_W-1:0] rd_rq_addr,
  output logic [2:0] rd_rq_id,
  input  logic rd_valid,
  input  logic [2:0] rd_id,
  input  logic [1:0] rd_beat,
  input  logic [127:0] rd_data,
  output logic rd_ready,

  // return beats to the north port
  output logic up_valid,
  input  logic up_ready,
  output logic [ID_W-1:0] up_id,
  output logic [1:0] up_beat,
  output logic [127:0] up_data,
  output logic up_err,

  // restores that a save of the same line must wait for
  output logic [SLOTS-1:0] pend_valid,
  output logic [SLOTS*CTX_W-1:0] pend_ctx,
  output logic [SLOTS*ADDR_W-1:0] pend_addr,
  output logic [7:0] ctx_restoring
);

  localparam int SW = $clog2(SLOTS);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // slot table
  logic [SLOTS-1:0] busy_q;
  logic [SLOTS-1:0] search_q;
  logic [SLOTS-1:0] hit_q;
  logic [SLOTS-1:0] err_q;
  logic [SLOTS-1:0] ctr_req_q;
  logic [SLOTS-1:0] ctr_held_q;
  logic [SLOTS-1:0] tag_req_q;
  logic [SLOTS-1:0] tag_held_q;
  logic [SLOTS-1:0] ks_held_q;
  logic [SLOTS-1:0] rd_sent_q;
  logic [SLOTS-1:0] data_done_q;
  // packed, so that synthesis keeps six plain registers rather than an eight-word memory
  logic [SLOTS-1:0][CTX_W-1:0] slot_ctx_q;
  logic [SLOTS-1:0][ADDR_W-1:0] slot_addr_q;
  logic [SLOTS-1:0][ID_W-1:0] slot_id_q;
  logic [SLOTS-1:0][CTR_W-1:0] slot_ctr_q;
  logic [SLOTS-1:0][63:0] slot_tag_q;
  logic [SLOTS-1:0][KS_W-1:0] slot_ks_q;

  // slot age, so that every step serves the oldest slot that waits for it
  logic [SLOTS*SLOTS-1:0] older_q;

  function automatic logic [SW-1:0] oldest(input logic [SLOTS-1:0] want, input logic [SLOTS*SLOTS-1:0] older);
    oldest = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (want[i] && !(|(want & older[i*SLOTS +: SLOTS]))) begin
        oldest = SW'(i);
      end
    end
  endfunction

  // request intake
  // One search at a time, and none while a hit is held, so that at most one entry is pinned.
  logic [SLOTS-1:0] free_slots;
  logic [SW-1:0] new_slot;
  logic any_free;
  logic search_busy;
  logic rq_take;
  logic rq_bad;
  logic [SW-1:0] search_slot_q;

  assign free_slots = ~busy_q;
  assign any_free = |free_slots;
  assign search_busy = |search_q | |hit_q;

  always_comb begin
    new_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (free_slots[i]) begin
        new_slot = SW'(i);
      end
    end
  end

  assign rq_ready = any_free & ~search_busy & ~rst_q;
  assign rq_take = rq_valid & rq_ready;
  assign rq_bad = ~ctx_enable[rq_ctx] | failed[rq_ctx] | (rq_addr[ADDR_W-1:LINE_INDEX_W] != ctx_region[rq_ctx*13 +: 13]);

  assign sr_valid = rq_take & ~rq_bad;
  assign sr_ctx = rq_ctx;
  assign sr_index = rq_addr[LINE_INDEX_W-1:0];

  always_ff @(posedge clk) begin
    if (rq_take) begin
      search_slot_q <= new_slot;
    end
  end

  // a new slot is younger than every busy one
  always_ff @(posedge clk) begin
    if (rq_take) begin
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (int'(new_slot) == j) older_q[i*SLOTS + j] <= 1'b0;
        end
        if (int'(new_slot) == i) older_q[i*SLOTS +: SLOTS] <= busy_q;
      end
    end
  end

  // counter reads, one outstanding
  logic ctr_wait_q;
  logic [SW-1:0] ctr_slot_q;
  logic [SLOTS-1:0] ctr_want;
  logic [SW-1:0] ctr_pick;

  assign ctr_want = busy_q & ~search_q & ~hit_q & ~err_q & ~ctr_req_q;

  assign ctr_pick = oldest(ctr_want, older_q);

  assign rs_ctr_valid = |ctr_want & ~ctr_wait_q & ~rst_q;
  assign rs_ctr_ctx = slot_ctx_q[ctr_pick];
  assign rs_ctr_index = LINE_INDEX_W'(slot_addr_q[ctr_pick]);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctr_wait_q <= 1'b0;
    end else if (rs_ctr_valid & rs_ctr_ready) begin
      ctr_wait_q <= 1'b1;
    end else if (rs_ctr_done) begin
      ctr_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rs_ctr_valid & rs_ctr_ready) begin
      ctr_slot_q <= ctr_pick;
    end
  end

  // stored tag lookups, one outstanding
  logic tag_wait_q;
  logic [SW-1:0] tag_slot_q;
  logic [SLOTS-1:0] tag_want;
  logic [SW-1:0] tag_pick;

  assign tag_want = busy_q & ~search_q & ~hit_q & ~err_q & ~tag_req_q;

  assign tag_pick = oldest(tag_want, older_q);

  assign lk_valid = |tag_want & ~tag_wait_q & ~rst_q;
  assign lk_ctx = slot_ctx_q[tag_pick];
  assign lk_index = LINE_INDEX_W'(slot_addr_q[tag_pick]);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tag_wait_q <= 1'b0;
    end else if (lk_valid & lk_ready) begin
      tag_wait_q <= 1'b1;
    end else if (lk_done) begin
      tag_wait_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid & lk_ready) begin
      tag_slot_q <= tag_pick;
    end
  end

  // keystream allocation
  logic [SLOTS-1:0] ks_want;
  logic [SW-1:0] ks_pick;

  assign ks_want = ctr_held_q & ~ks_held_q & ~err_q;

  assign ks_pick = oldest(ks_want, older_q);

  assign ks_alloc_valid = |ks_want & ~rst_q;
  assign ks_alloc_ctx = slot_ctx_q[ks_pick];
  assign ks_alloc_key_slot = ctx_key_slot[slot_ctx_q[ks_pick]];
  assign ks_alloc_addr = slot_addr_q[ks_pick];
  assign ks_alloc_ctr = slot_ctr_q[ks_pick];

  // data reads, issued once the counter, the stored tag and the keystream are held
  // Waiting for the keystream keeps the forwarding bound for any line that fb_rd_ready admits.
  logic [SLOTS-1:0] rd_want;
  logic [SLOTS-1:0] ks_present;
  logic [SW-1:0] rd_pick;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      ks_present[i] = ks_slot_ready[slot_ks_q[i]];
    end
  end

  assign rd_want = ctr_held_q & tag_held_q & ks_held_q & ks_present & ~rd_sent_q & ~err_q;

  assign rd_pick = oldest(rd_want, older_q);

  assign rd_rq_valid = |rd_want & ~rst_q;
  assign rd_rq_addr = slot_addr_q[rd_pick];
  assign rd_rq_id = 3'(rd_pick);

  // return path owner
  typedef enum logic [1:0] {
    OWN_FREE,
    OWN_MEM,
    OWN_HIT,
    OWN_ERR
  } owner_t;

  owner_t owner_q;
  logic [1:0] next_beat_q;
  logic [SW-1:0] line_slot_q;
  logic prefer_other_q;
  logic admit_q;
  logic line_end;

  // arriving data beats
  logic arrive;
  logic arrive_start;
  logic [SW-1:0] arrive_slot;
  logic [127:0] arrive_plain;
  logic [2:0] seen_q;
  logic [2:0] seen_next;
  logic mem_active;
  logic mem_beat;

  assign arrive = rd_valid & (4'(rd_id) < 4'(SLOTS)) & ~rst_q;
  assign arrive_slot = rd_id[SW-1:0];
  assign arrive_start = arrive & (rd_beat == 2'd0) & (owner_q == OWN_FREE);
  assign mem_active = (owner_q == OWN_MEM) | arrive_start;
  assign mem_beat = arrive & mem_active;
  assign seen_next = ((owner_q == OWN_MEM) ? seen_q : 3'd0) + 3'(arrive);

  // a read is issued only with its keystream ready, so every beat is decrypted as it arrives
  assign ks_rd_slot = slot_ks_q[arrive_slot];
  assign ks_rd_beat = rd_beat;
  assign arrive_plain = rd_data ^ ks_rd_ks;

  // hash lane R takes the ciphertext as it arrives
  assign r_start = arrive_start;
  assign r_key_slot = ctx_key_slot[slot_ctx_q[arrive_slot]];
  assign r_addr_word = 64'(slot_addr_q[arrive_slot]);
  assign r_ctr_word = 64'(slot_ctr_q[arrive_slot]);
  assign r_mask = ks_rd_mask;
  assign r_stored_tag = slot_tag_q[arrive_slot];
  assign r_beat_valid = mem_beat;
  assign r_beat = rd_beat;
  assign r_beat_data = rd_data;

  // the keystream slot is given back with the last beat
  assign ks_free_valid = mem_beat & (rd_beat == 2'd3);
  assign ks_free_slot = slot_ks_q[arrive_slot];

  // plaintext beats of the line on its way out, indexed by beat
  logic [3:0] buf_valid_q;
  logic [127:0] buf_data_q [4];
  logic mem_done_q;
  logic mem_fail_q;
  logic bypass;
  logic keep;
  logic [SLOTS-1:0] mem_waiting;
  logic mem_outstanding;

  assign bypass = mem_beat & (rd_beat == next_beat_q) & (rd_beat != 2'd3) & up_ready;
  assign keep = mem_beat & ~bypass;

  // a read waiting for its beat 0, or about to be issued
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      mem_waiting[i] = rd_sent_q[i] & ~data_done_q[i] & ~((owner_q == OWN_MEM) & (line_slot_q == SW'(i)));
    end
  end

  assign mem_outstanding = |mem_waiting | rd_rq_valid;

  // other lines: one staging hit or error lines
  logic hit_pending;
  logic [SLOTS-1:0] err_ready;
  logic [SW-1:0] err_pick;
  logic err_pending;
  logic want_other;
  logic mem_turn;
  logic other_start;
  logic [SW-1:0] hit_slot;

  always_comb begin
    hit_slot = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (hit_q[i]) begin
        hit_slot = SW'(i);
      end
    end
  end

  // an error line waits for the answer of a lookup still in flight for its slot
  logic [SLOTS-1:0] lookup_flying;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      lookup_flying[i] = (ctr_wait_q & (ctr_slot_q == SW'(i))) | (tag_wait_q & (tag_slot_q == SW'(i)));
    end
  end

  assign err_ready = err_q & ~search_q & ~lookup_flying;

  assign err_pick = oldest(err_ready, older_q);

  assign hit_pending = |hit_q;
  assign err_pending = |err_ready;
  assign want_other = hit_pending | err_pending;
  assign mem_turn = mem_outstanding & (~want_other | ~prefer_other_q);

  // Another line starts only when no data beat can arrive in the next two cycles: fb_rd_ready is registered
  // in the south port, so a beat accepted there reaches this unit two cycles after rd_ready.
  assign other_start = (owner_q == OWN_FREE) & want_other & ~mem_turn & ~admit_q & ~arrive;

  always_comb begin
    if (rst_q) begin
      rd_ready = 1'b0;
    end else if (mem_active) begin
      rd_ready = ((seen_next + 3'(admit_q)) < 3'd4) | ~mem_outstanding;
    end else if (owner_q == OWN_FREE) begin
      rd_ready = ~mem_outstanding | (mem_turn & r_can_start & up_ready);
    end else begin
      rd_ready = ~mem_outstanding;
    end
  end

  // admit_q: a beat may have been accepted in this cycle
  always_ff @(posedge clk) begin
    if (rst_q) begin
      admit_q <= 1'b0;
    end else begin
      admit_q <= rd_ready & (mem_outstanding | mem_active);
    end
  end

  // hit reads: one read a cycle, repeated when the beat could not leave
  logic hit_data_q;
  logic [1:0] hit_data_beat_q;
  logic hit_have;
  logic [1:0] read_beat;

  assign hit_have = hit_data_q & (hit_data_beat_q == next_beat_q);
  assign read_beat = (hit_have & up_ready) ? next_beat_q + 2'd1 : next_beat_q;
  assign hr_rd_valid = (owner_q == OWN_HIT) & ~((hit_have & up_ready) & (next_beat_q == 2'd3)) & ~rst_q;
  assign hr_rd_beat = read_beat;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      hit_data_q <= 1'b0;
    end else begin
      hit_data_q <= hr_rd_valid & hr_rd_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (hr_rd_valid & hr_rd_grant) begin
      hit_data_beat_q <= read_beat;
    end
  end

  // beat selection for the north port
  logic mem_have;
  logic [127:0] mem_data;
  logic mem_last_ok;

  assign mem_last_ok = mem_done_q | r_done;
  assign mem_have = (next_beat_q == 2'd3) ? (buf_valid_q[3] & mem_last_ok) : (bypass | buf_valid_q[next_beat_q]);
  assign mem_data = buf_valid_q[next_beat_q] ? buf_data_q[next_beat_q] : arrive_plain;

  always_comb begin
    up_valid = 1'b0;
    up_id = slot_id_q[line_slot_q];
    up_beat = next_beat_q;
    up_data = '0;
    up_err = 1'b0;
    case (owner_q)
      OWN_FREE: begin
        up_valid = bypass;
        up_id = slot_id_q[arrive_slot];
        up_data = arrive_plain;
      end
      OWN_MEM: begin
        up_valid = mem_have & up_ready;
        up_data = mem_data;
        up_err = (next_beat_q == 2'd3) & (mem_done_q ? mem_fail_q : r_fail);
      end
      OWN_HIT: begin
        up_valid = hit_have & up_ready;
        up_data = hr_rd_data;
      end
      default: begin
        up_valid = up_ready;
        up_err = next_beat_q == 2'd3;
      end
    endcase
    if (rst_q) begin
      up_valid = 1'b0;
    end
  end

  assign line_end = up_valid & (next_beat_q == 2'd3);
  assign hit_done = (owner_q == OWN_HIT) & line_end;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      owner_q <= OWN_FREE;
      next_beat_q <= 2'd0;
      seen_q <= 3'd0;
      prefer_other_q <= 1'b0;
      mem_done_q <= 1'b0;
      mem_fail_q <= 1'b0;
      buf_valid_q <= '0;
    end else begin
      if (up_valid) begin
        next_beat_q <= next_beat_q + 2'd1;
      end
      if (arrive_start) begin
        owner_q <= OWN_MEM;
        seen_q <= 3'd1;
        line_slot_q <= arrive_slot;
        mem_done_q <= 1'b0;
      end else if (other_start & hit_pending) begin
        owner_q <= OWN_HIT;
        line_slot_q <= hit_slot;
      end else if (other_start) begin
        owner_q <= OWN_ERR;
        line_slot_q <= err_pick;
      end else if (line_end) begin
        owner_q <= OWN_FREE;
        prefer_other_q <= owner_q == OWN_MEM;
      end else if (owner_q == OWN_MEM) begin
        seen_q <= seen_next;
      end
      if (r_done & (owner_q == OWN_MEM)) begin
        mem_done_q <= 1'b1;
        mem_fail_q <= r_fail;
      end
      for (int b = 0; b < 4; b++) begin
        if (keep & (rd_beat == 2'(b))) begin
          buf_valid_q[b] <= 1'b1;
        end else if (up_valid & (owner_q == OWN_MEM) & (next_beat_q == 2'(b))) begin
          buf_valid_q[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (keep & (rd_beat == 2'(b))) begin
        buf_data_q[b] <= arrive_plain;
      end
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (rst_q) begin
      busy_q <= '0;
      search_q <= '0;
      hit_q <= '0;
      err_q <= '0;
      ctr_req_q <= '0;
      ctr_held_q <= '0;
      tag_req_q <= '0;
      tag_held_q <= '0;
      ks_held_q <= '0;
      rd_sent_q <= '0;
      data_done_q <= '0;
    end else begin
      if (rq_take) begin
        busy_q[new_slot] <= 1'b1;
        search_q[new_slot] <= ~rq_bad;
        err_q[new_slot] <= rq_bad;
        hit_q[new_slot] <= 1'b0;
        ctr_req_q[new_slot] <= 1'b0;
        ctr_held_q[new_slot] <= 1'b0;
        tag_req_q[new_slot] <= 1'b0;
        tag_held_q[new_slot] <= 1'b0;
        ks_held_q[new_slot] <= 1'b0;
        rd_sent_q[new_slot] <= 1'b0;
        data_done_q[new_slot] <= 1'b0;
      end
      if (sr_done) begin
        search_q[search_slot_q] <= 1'b0;
        hit_q[search_slot_q] <= sr_hit;
      end
      if (rs_ctr_valid & rs_ctr_ready) begin
        ctr_req_q[ctr_pick] <= 1'b1;
      end
      if (rs_ctr_done & ctr_wait_q) begin
        if (rs_ctr_fail | (rs_ctr_value == '0)) begin
          err_q[ctr_slot_q] <= 1'b1;
        end else begin
          ctr_held_q[ctr_slot_q] <= 1'b1;
        end
      end
      if (lk_valid & lk_ready) begin
        tag_req_q[tag_pick] <= 1'b1;
      end
      if (lk_done & tag_wait_q) begin
        tag_held_q[tag_slot_q] <= 1'b1;
      end
      if (ks_alloc_valid & ks_alloc_ready) begin
        ks_held_q[ks_pick] <= 1'b1;
      end
      if (rd_rq_valid & rd_rq_ready) begin
        rd_sent_q[rd_pick] <= 1'b1;
      end
      if (ks_free_valid) begin
        data_done_q[arrive_slot] <= 1'b1;
      end
      if (line_end) begin
        busy_q[line_slot_q] <= 1'b0;
        hit_q[line_slot_q] <= 1'b0;
        err_q[line_slot_q] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (rq_take && int'(new_slot) == i) begin
        slot_ctx_q[i] <= rq_ctx;
        slot_addr_q[i] <= rq_addr;
        slot_id_q[i] <= rq_id;
      end
      if (rs_ctr_done && ctr_wait_q && int'(ctr_slot_q) == i) begin
        slot_ctr_q[i] <= rs_ctr_value;
      end
      if (lk_done && tag_wait_q && int'(tag_slot_q) == i) begin
        slot_tag_q[i] <= lk_tag;
      end
      if (ks_alloc_valid && ks_alloc_ready && int'(ks_pick) == i) begin
        slot_ks_q[i] <= ks_alloc_slot;
      end
    end
  end

  // restores a save of the same line waits for
  logic [7:0] restoring;

  always_comb begin
    restoring = '0;
    for (int i = 0; i < SLOTS; i++) begin
      pend_valid[i] = busy_q[i] & ~hit_q[i] & ~err_q[i] & ~data_done_q[i];
      pend_ctx[i*CTX_W +: CTX_W] = slot_ctx_q[i];
      pend_addr[i*ADDR_W +: ADDR_W] = slot_addr_q[i];
      if (busy_q[i]) begin
        restoring[slot_ctx_q[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctx_restoring <= '0;
    end else begin
      ctx_restoring <= restoring;
    end
  end

endmodule
