module cse_staging
  import cse_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // save beats in line order
  input  logic sw_valid,
  output logic sw_ready,
  input  logic sw_abort,
  input  logic [1:0] sw_beat,
  input  logic [CTX_W-1:0] sw_ctx,
  input  logic [ADDR_W-1:0] sw_addr,
  input  logic [127:0] sw_data,

  // save permission
  input  logic [7:0] ctx_enable,
  input  logic [8*13-1:0] ctx_region,
  input  logic [7:0] save_ok,
  input  logic [7:0] failed,
  output logic drop_event,

  // complete lines to the save unit, oldest first
  output logic ln_valid,
  input  logic ln_take,
  output logic [5:0] ln_entry,
  output logic [CTX_W-1:0] ln_ctx,
  output logic [ADDR_W-1:0] ln_addr,
  input  logic st_rd_valid,
  input  logic [5:0] st_rd_entry,
  output logic st_rd_grant,
  output logic [511:0] st_rd_data,
  input  logic rel_valid,
  output logic rel_grant,
  output logic rel_waiting,

  // restore search and hit reads
  input  logic sr_valid,
  input  logic [CTX_W-1:0] sr_ctx,
  input  logic [LINE_INDEX_W-1:0] sr_index,
  output logic sr_done,
  output logic sr_hit,
  input  logic hr_rd_valid,
  input  logic [1:0] hr_rd_beat,
  output logic hr_rd_grant,
  output logic [127:0] hr_rd_data,
  input  logic hit_done,
  input  logic rq_unsearched,

  output logic [7:0] ctx_staged,
  output logic [7:0] ctx_open
);

  localparam int ENTRIES = 64;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // entry ring: head is the oldest line held, tail the line being received
  logic [6:0] head_q;
  logic [6:0] save_q;
  logic [6:0] tail_q;
  logic [6:0] used;
  logic [5:0] tail_entry;

  assign used = tail_q - head_q;
  assign tail_entry = tail_q[5:0];

  logic [ENTRIES-1:0] ent_valid_q;
  logic [ENTRIES-1:0] ent_super_q;
  // An entry keeps the line index alone: a staged line lies in the region of its context, and a region
  // changes only by a commit, which waits until the context has no staged line.
  logic [CTX_W-1:0] ent_ctx_q [ENTRIES];
  logic [LINE_INDEX_W-1:0] ent_index_q [ENTRIES];

  // intake
  logic open_q;
  logic discard_q;
  logic super_pending_q;
  logic [CTX_W-1:0] in_ctx_q;
  logic [LINE_INDEX_W-1:0] in_index_q;
  logic [127:0] pair_q;
  logic take;
  logic allowed;
  logic line_done;
  logic write_low;
  logic write_high;

  assign allowed = ctx_enable[sw_ctx] & save_ok[sw_ctx] & ~failed[sw_ctx]
                 & (sw_addr[ADDR_W-1:LINE_INDEX_W] == ctx_region[sw_ctx*13 +: 13]);

  // beat 3 waits for the comparison that marks older copies of the line
  always_comb begin
    case (sw_beat)
      2'd0: sw_ready = used != 7'(ENTRIES);
      2'd3: sw_ready = ~super_pending_q;
      default: sw_ready = 1'b1;
    endcase
    if (rst_q) begin
      sw_ready = 1'b0;
    end
  end

  assign take = sw_valid & sw_ready;
  assign write_low = take & (sw_beat == 2'd1) & ~discard_q;
  assign write_high = take & (sw_beat == 2'd3) & ~discard_q;
  assign line_done = take & (sw_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      open_q <= 1'b0;
      discard_q <= 1'b0;
    end else if (take & (sw_beat == 2'd0)) begin
      open_q <= allowed;
      discard_q <= ~allowed;
    end else if (line_done | sw_abort) begin
      open_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take & (sw_beat == 2'd0)) begin
      in_ctx_q <= sw_ctx;
      in_index_q <= sw_addr[LINE_INDEX_W-1:0];
    end
    if (take & ~sw_beat[0]) begin
      pair_q <= sw_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      drop_event <= 1'b0;
    end else begin
      drop_event <= line_done & discard_q;
    end
  end

  // restore search request, compared in the next cycle
  // No save beat 3 is taken in the request cycle, because the north port holds every beat 3 accepted after the
  // restore until the restore has left its queue, so the comparison sees exactly the lines accepted before it.
  logic search_req_q;
  logic [CTX_W-1:0] search_ctx_q;
  logic [LINE_INDEX_W-1:0] search_index_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      search_req_q <= 1'b0;
    end else begin
      search_req_q <= sr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sr_valid) begin
      search_ctx_q <= sr_ctx;
      search_index_q <= sr_index;
    end
  end

  // shared address comparators: a restore search has the first claim, the intake uses a free cycle
  logic [CTX_W-1:0] cmp_ctx;
  logic [LINE_INDEX_W-1:0] cmp_index;
  logic [ENTRIES-1:0] cmp_match;
  logic super_compare;
  logic [ENTRIES-1:0] super_match_q;

  assign super_compare = super_pending_q & ~search_req_q;
  assign cmp_ctx = search_req_q ? search_ctx_q : in_ctx_q;
  assign cmp_index = search_req_q ? search_index_q : in_index_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      cmp_match[i] = ent_valid_q[i] & (ent_ctx_q[i] == cmp_ctx) & (ent_index_q[i] == cmp_index);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      super_pending_q <= 1'b0;
    end else if (take & (sw_beat == 2'd0)) begin
      super_pending_q <= allowed;
    end else if (super_compare | sw_abort) begin
      super_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (super_compare) begin
      super_match_q <= cmp_match;
    end
  end

  // entry state
  logic release_line;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head_q <= '0;
      save_q <= '0;
      tail_q <= '0;
      ent_valid_q <= '0;
      ent_super_q <= '0;
    end else begin
      if (write_high) begin
        ent_super_q <= ent_super_q | (super_match_q & ent_valid_q);
        ent_super_q[tail_entry] <= 1'b0;
        ent_valid_q[tail_entry] <= 1'b1;
        tail_q <= tail_q + 7'd1;
      end
      if (ln_take) begin
        save_q <= save_q + 7'd1;
      end
      if (release_line) begin
        ent_valid_q[head_q[5:0]] <= 1'b0;
        head_q <= head_q + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_high) begin
      ent_ctx_q[tail_entry] <= in_ctx_q;
      ent_index_q[tail_entry] <= in_index_q;
    end
  end

  // lines for the save unit
  assign ln_valid = (save_q != tail_q) & ~rst_q;
  assign ln_entry = save_q[5:0];
  assign ln_ctx = ent_ctx_q[save_q[5:0]];
  assign ln_addr = {ctx_region[ln_ctx*13 +: 13], ent_index_q[save_q[5:0]]};

  // restore search result: match vector, then the hit entry, which stays pinned until its line has left
  logic search_q;
  logic [ENTRIES-1:0] search_match_q;
  logic pin_q;
  logic [5:0] pin_entry_q;
  logic [5:0] hit_entry;

  always_comb begin
    hit_entry = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (search_match_q[i]) begin
        hit_entry = hit_entry | 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      search_q <= 1'b0;
      sr_done <= 1'b0;
      sr_hit <= 1'b0;
      pin_q <= 1'b0;
    end else begin
      search_q <= search_req_q;
      sr_done <= search_q;
      sr_hit <= search_q & |search_match_q;
      if (search_q & |search_match_q) begin
        pin_q <= 1'b1;
      end else if (hit_done) begin
        pin_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_req_q) begin
      search_match_q <= cmp_match & ~ent_super_q;
    end
    if (search_q) begin
      pin_entry_q <= hit_entry;
    end
  end

  // release in ring order; never while a restore accepted earlier may still search, or a hit reads the entry
  assign rel_grant = rel_valid & ~rq_unsearched & ~search_req_q & ~search_q & ~(pin_q & (pin_entry_q == head_q[5:0]))
                   & ~rst_q;
  assign release_line = rel_grant;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rel_waiting <= 1'b0;
    end else begin
      rel_waiting <= rel_valid & ~rel_grant;
    end
  end

  // plaintext banks: beats 0 and 1 in the low bank, 2 and 3 in the high bank
  logic save_read;
  logic hit_read;
  logic low_ce;
  logic high_ce;
  logic [5:0] low_addr;
  logic [5:0] high_addr;
  logic [255:0] low_rdata;
  logic [255:0] high_rdata;
  logic hit_bank_q;
  logic hit_half_q;

  assign save_read = st_rd_valid & ~write_low & ~write_high & ~rst_q;
  assign st_rd_grant = save_read;
  assign hit_read = hr_rd_valid & ~save_read & ~(hr_rd_beat[1] ? write_high : write_low) & ~rst_q;
  assign hr_rd_grant = hit_read;

  assign low_ce = write_low | save_read | (hit_read & ~hr_rd_beat[1]);
  assign high_ce = write_high | save_read | (hit_read & hr_rd_beat[1]);
  assign low_addr = write_low ? tail_entry : save_read ? st_rd_entry : pin_entry_q;
  assign high_addr = write_high ? tail_entry : save_read ? st_rd_entry : pin_entry_q;

  cse_sram_stage u_bank_low (
    .clk(clk),
    .scan_en(scan_en),
    .ce(low_ce),
    .we(write_low),
    .addr(low_addr),
    .wdata({sw_data, pair_q}),
    .rdata(low_rdata)
  );

  cse_sram_stage u_bank_high (
    .clk(clk),
    .scan_en(scan_en),
    .ce(high_ce),
    .we(write_high),
    .addr(high_addr),
    .wdata({sw_data, pair_q}),
    .rdata(high_rdata)
  );

  always_ff @(posedge clk) begin
    if (hit_read) begin
      hit_bank_q <= hr_rd_beat[1];
      hit_half_q <= hr_rd_beat[0];
    end
  end

  assign st_rd_data = {high_rdata, low_rdata};
  assign hr_rd_data = hit_bank_q ? (hit_half_q ? high_rdata[255:128] : high_rdata[127:0])
                                 : (hit_half_q ? low_rdata[255:128] : low_rdata[127:0]);

  // contexts with lines held
  logic [7:0] staged;

  always_comb begin
    staged = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (ent_valid_q[i]) begin
        staged[ent_ctx_q[i]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctx_staged <= '0;
    end else begin
      ctx_staged <= staged;
    end
  end

  // A line still being received makes its context busy for commits, but not for a flush, which holds the
  // rest of that line at the port.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctx_open <= '0;
    end else begin
      ctx_open <= {7'd0, open_q} << in_ctx_q;
    end
  end

endmodule
