module nilgai_cse
  import cse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  // scan
  input  logic scan_en,
  // the chain inputs reach flops only after scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out,

  // north, save write
  input  logic l2_sw_valid,
  output logic l2_sw_ready,
  input  logic [CTX_W-1:0] l2_sw_ctx,
  input  logic [ADDR_W-1:0] l2_sw_addr,
  input  logic [1:0] l2_sw_beat,
  input  logic [127:0] l2_sw_data,

  // north, restore request
  input  logic l2_rq_valid,
  output logic l2_rq_ready,
  input  logic [CTX_W-1:0] l2_rq_ctx,
  input  logic [ADDR_W-1:0] l2_rq_addr,
  input  logic [ID_W-1:0] l2_rq_id,

  // north, restore return
  output logic l2_rr_valid,
  input  logic l2_rr_ready,
  output logic [ID_W-1:0] l2_rr_id,
  output logic [1:0] l2_rr_beat,
  output logic [127:0] l2_rr_data,
  output logic l2_rr_err,

  // south, memory write
  output logic fb_wr_valid,
  input  logic fb_wr_ready,
  output logic [1:0] fb_wr_space,
  output logic [ADDR_W-1:0] fb_wr_addr,
  output logic [1:0] fb_wr_beat,
  output logic [1:0] fb_wr_mask,
  output logic [127:0] fb_wr_data,

  // south, read request
  output logic fb_rq_valid,
  input  logic fb_rq_ready,
  output logic [1:0] fb_rq_space,
  output logic [ADDR_W-1:0] fb_rq_addr,
  output logic [FB_TAG_W-1:0] fb_rq_tag,

  // south, read return
  input  logic fb_rd_valid,
  output logic fb_rd_ready,
  input  logic [FB_TAG_W-1:0] fb_rd_tag,
  input  logic [1:0] fb_rd_beat,
  input  logic [127:0] fb_rd_data,

  // west, AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic ahb_irq
);

  // resets
  logic rst;
  logic hrst;

  cse_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst)
  );

  cse_reset_sync u_fabric_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .rst(hrst)
  );

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // registers and the crossing
  logic request_valid;
  logic request_ready;
  logic request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic response_valid;
  logic response_error;
  logic [31:0] response_rdata;
  logic fabric_irq;
  logic access_valid;
  logic access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic access_done;
  logic access_error;
  logic [31:0] access_rdata;
  logic irq;

  cse_ahb u_ahb (
    .hclk(hclk),
    .rst(hrst),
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
    .ahb_irq(ahb_irq),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_write(request_write),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_rdata(response_rdata),
    .irq_level(fabric_irq)
  );

  cse_sync u_sync (
    .hclk(hclk),
    .hrst(hrst),
    .fabric_valid(request_valid),
    .fabric_ready(request_ready),
    .fabric_write(request_write),
    .fabric_addr(request_addr),
    .fabric_wdata(request_wdata),
    .fabric_done(response_valid),
    .fabric_error(response_error),
    .fabric_rdata(response_rdata),
    .fabric_irq(fabric_irq),
    .clk(clk),
    .rst(rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .core_irq(irq)
  );

  logic [255:0] key0;
  logic [255:0] key1;
  logic [63:0] h0;
  logic [63:0] h1;
  logic [7:0] ctx_enable;
  logic [7:0] ctx_key_slot;
  logic [103:0] ctx_region;
  logic [7:0] save_ok;
  logic root_wr_valid;
  logic [2:0] root_wr_ctx;
  logic [55:0] root_wr_value;
  logic fail_clear_valid;
  logic [2:0] fail_clear_ctx;
  logic flush_valid;
  logic [2:0] flush_ctx;
  logic flush_ready;
  logic flush_done;
  logic [7:0] ctx_busy;
  logic [7:0] flushed;
  logic [7:0] failed;
  logic [447:0] roots;
  logic fail_event;
  logic [2:0] fail_ctx;
  logic drop_event;
  logic [7:0] ctx_staged;
  logic [7:0] ctx_open;
  logic [7:0] ctx_restoring;
  logic [7:0] ctx_waiting;
  logic [7:0] ctx_waiting_ahead;
  logic [7:0] tree_busy;

  assign ctx_busy = ctx_staged | ctx_open | ctx_restoring | ctx_waiting | tree_busy;

  cse_regs u_regs (
    .clk(clk),
    .rst(rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .key0(key0),
    .key1(key1),
    .h0(h0),
    .h1(h1),
    .ctx_enable(ctx_enable),
    .ctx_key_slot(ctx_key_slot),
    .ctx_region(ctx_region),
    .save_ok(save_ok),
    .root_wr_valid(root_wr_valid),
    .root_wr_ctx(root_wr_ctx),
    .root_wr_value(root_wr_value),
    .fail_clear_valid(fail_clear_valid),
    .fail_clear_ctx(fail_clear_ctx),
    .flush_valid(flush_valid),
    .flush_ctx(flush_ctx),
    .flush_ready(flush_ready),
    .flush_done(flush_done),
    .l2_rr_valid(l2_rr_valid),
    .l2_rr_ready(l2_rr_ready),
    .l2_rr_beat(l2_rr_beat),
    .l2_rr_err(l2_rr_err),
    .busy(ctx_busy),
    .flushed(flushed),
    .failed(failed),
    .roots(roots),
    .fail_event(fail_event),
    .fail_ctx(fail_ctx),
    .drop_event(drop_event),
    .irq(irq)
  );

  // north port
  logic sw_valid;
  logic sw_ready;
  logic sw_abort;
  logic [1:0] sw_beat;
  logic [CTX_W-1:0] sw_ctx;
  logic [ADDR_W-1:0] sw_addr;
  logic [127:0] sw_data;
  logic port_drop;
  logic rq_valid;
  logic rq_ready;
  logic rq_unsearched;
  logic rel_waiting;
  logic [CTX_W-1:0] rq_ctx;
  logic [ADDR_W-1:0] rq_addr;
  logic [ID_W-1:0] rq_id;
  logic up_valid;
  logic up_ready;
  logic [ID_W-1:0] up_id;
  logic [1:0] up_beat;
  logic [127:0] up_data;
  logic up_err;

  cse_l2_port u_l2_port (
    .clk(clk),
    .rst(rst),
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
    .flush_valid(flush_valid),
    .flush_ready(flush_ready),
    .flush_ctx(flush_ctx),
    .flush_done(flush_done),
    .ctx_waiting(ctx_waiting),
    .ctx_waiting_ahead(ctx_waiting_ahead),
    .rq_unsearched(rq_unsearched),
    .rel_waiting(rel_waiting),
    .sw_valid(sw_valid),
    .sw_ready(sw_ready),
    .sw_abort(sw_abort),
    .sw_beat(sw_beat),
    .sw_ctx(sw_ctx),
    .sw_addr(sw_addr),
    .sw_data(sw_data),
    .sw_drop(port_drop),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_ctx(rq_ctx),
    .rq_addr(rq_addr),
    .rq_id(rq_id),
    .rr_valid(up_valid),
    .rr_ready(up_ready),
    .rr_id(up_id),
    .rr_beat(up_beat),
    .rr_data(up_data),
    .rr_err(up_err)
  );

  // staging
  logic staging_drop;
  logic ln_valid;
  logic ln_take;
  logic [5:0] ln_entry;
  logic [CTX_W-1:0] ln_ctx;
  logic [ADDR_W-1:0] ln_addr;
  logic st_rd_valid;
  logic [5:0] st_rd_entry;
  logic st_rd_grant;
  logic [511:0] st_rd_data;
  logic rel_valid;
  logic rel_grant;
  logic sr_valid;
  logic [CTX_W-1:0] sr_ctx;
  logic [LINE_INDEX_W-1:0] sr_index;
  logic sr_done;
  logic sr_hit;
  logic hr_rd_valid;
  logic [1:0] hr_rd_beat;
  logic hr_rd_grant;
  logic [127:0] hr_rd_data;
  logic hit_done;

  cse_staging u_staging (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sw_valid(sw_valid),
    .sw_ready(sw_ready),
    .sw_abort(sw_abort),
    .sw_beat(sw_beat),
    .sw_ctx(sw_ctx),
    .sw_addr(sw_addr),
    .sw_data(sw_data),
    .ctx_enable(ctx_enable),
    .ctx_region(ctx_region),
    .save_ok(save_ok),
    .failed(failed),
    .drop_event(staging_drop),
    .ln_valid(ln_valid),
    .ln_take(ln_take),
    .ln_entry(ln_entry),
    .ln_ctx(ln_ctx),
    .ln_addr(ln_addr),
    .st_rd_valid(st_rd_valid),
    .st_rd_entry(st_rd_entry),
    .st_rd_grant(st_rd_grant),
    .st_rd_data(st_rd_data),
    .rel_valid(rel_valid),
    .rel_grant(rel_grant),
    .rel_waiting(rel_waiting),
    .sr_valid(sr_valid),
    .sr_ctx(sr_ctx),
    .sr_index(sr_index),
    .sr_done(sr_done),
    .sr_hit(sr_hit),
    .hr_rd_valid(hr_rd_valid),
    .hr_rd_beat(hr_rd_beat),
    .hr_rd_grant(hr_rd_grant),
    .hr_rd_data(hr_rd_data),
    .hit_done(hit_done),
    .rq_unsearched(rq_unsearched),
    .ctx_staged(ctx_staged),
    .ctx_open(ctx_open)
  );

  // keystream and AES
  logic ks_req_valid;
  logic ks_req_ready;
  logic ks_req_restore;
  logic ks_req_key_slot;
  logic [127:0] ks_req_block;
  logic [KS_W+2:0] ks_req_tag;
  logic ks_res_valid;
  logic [KS_W+2:0] ks_res_tag;
  logic [127:0] ks_res_data;
  logic [KS_SLOTS-1:0] ks_slot_ready;
  logic sv_alloc_valid;
  logic sv_alloc_ready;
  logic [CTX_W-1:0] sv_alloc_ctx;
  logic sv_alloc_key_slot;
  logic [ADDR_W-1:0] sv_alloc_addr;
  logic [CTR_W-1:0] sv_alloc_ctr;
  logic [KS_W-1:0] sv_alloc_slot;
  logic rs_alloc_valid;
  logic rs_alloc_ready;
  logic [CTX_W-1:0] rs_alloc_ctx;
  logic rs_alloc_key_slot;
  logic [ADDR_W-1:0] rs_alloc_addr;
  logic [CTR_W-1:0] rs_alloc_ctr;
  logic [KS_W-1:0] rs_alloc_slot;
  logic [KS_W-1:0] sv_ks_slot;
  logic [511:0] sv_ks;
  logic [63:0] sv_mask;
  logic [KS_W-1:0] rs_ks_slot;
  logic [1:0] rs_ks_beat;
  logic [127:0] rs_ks;
  logic [63:0] rs_mask;
  logic sv_free_valid;
  logic [KS_W-1:0] sv_free_slot;
  logic rs_free_valid;
  logic [KS_W-1:0] rs_free_slot;
  logic nd_aes_valid;
  logic nd_aes_ready;
  logic nd_aes_key_slot;
  logic [127:0] nd_aes_block;
  logic nd_aes_res_valid;
  logic [127:0] nd_aes_res_data;

  cse_aes_sched u_aes_sched (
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
    .nd_req_valid(nd_aes_valid),
    .nd_req_ready(nd_aes_ready),
    .nd_req_key_slot(nd_aes_key_slot),
    .nd_req_block(nd_aes_block),
    .nd_res_valid(nd_aes_res_valid),
    .nd_res_data(nd_aes_res_data)
  );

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
    .slot_ready(ks_slot_ready),
    .sv_rd_slot(sv_ks_slot),
    .sv_rd_ks(sv_ks),
    .sv_rd_mask(sv_mask),
    .rs_rd_slot(rs_ks_slot),
    .rs_rd_beat(rs_ks_beat),
    .rs_rd_ks(rs_ks),
    .rs_rd_mask(rs_mask),
    .sv_free_valid(sv_free_valid),
    .sv_free_slot(sv_free_slot),
    .rs_free_valid(rs_free_valid),
    .rs_free_slot(rs_free_slot)
  );

  // hash
  logic r_can_start;
  logic r_start;
  logic r_key_slot;
  logic [63:0] r_addr_word;
  logic [63:0] r_ctr_word;
  logic [63:0] r_mask;
  logic [63:0] r_stored_tag;
  logic r_beat_valid;
  logic [1:0] r_beat;
  logic [127:0] r_beat_data;
  logic r_done;
  logic r_fail;
  logic sv_req_valid;
  logic sv_req_ready;
  logic sv_req_key_slot;
  logic [639:0] sv_req_words;
  logic [63:0] sv_req_mask;
  logic sv_res_valid;
  logic [63:0] sv_res_tag;
  logic nd_mac_valid;
  logic nd_mac_ready;
  logic nd_mac_key_slot;
  logic [639:0] nd_mac_words;
  logic [63:0] nd_mac_mask;
  logic nd_mac_res_valid;
  logic [63:0] nd_mac_res_tag;

  cse_mac u_mac (
    .clk(clk),
    .rst(rst),
    .h0(h0),
    .h1(h1),
    .r_can_start(r_can_start),
    .r_start(r_start),
    .r_key_slot(r_key_slot),
    .r_addr_word(r_addr_word),
    .r_ctr_word(r_ctr_word),
    .r_mask(r_mask),
    .r_stored_tag(r_stored_tag),
    .r_beat_valid(r_beat_valid),
    .r_beat(r_beat),
    .r_beat_data(r_beat_data),
    .r_done(r_done),
    .r_fail(r_fail),
    .sv_req_valid(sv_req_valid),
    .sv_req_ready(sv_req_ready),
    .sv_req_key_slot(sv_req_key_slot),
    .sv_req_words(sv_req_words),
    .sv_req_mask(sv_req_mask),
    .sv_res_valid(sv_res_valid),
    .sv_res_tag(sv_res_tag),
    .nd_req_valid(nd_mac_valid),
    .nd_req_ready(nd_mac_ready),
    .nd_req_key_slot(nd_mac_key_slot),
    .nd_req_words(nd_mac_words),
    .nd_req_mask(nd_mac_mask),
    .nd_res_valid(nd_mac_res_valid),
    .nd_res_tag(nd_mac_res_tag)
  );

  // save and restore
  logic sv_ctr_valid;
  logic sv_ctr_ready;
  logic [CTX_W-1:0] sv_ctr_ctx;
  logic [LINE_INDEX_W-1:0] sv_ctr_index;
  logic sv_ctr_done;
  logic [CTR_W-1:0] sv_ctr_value;
  logic sv_ctr_fail;
  logic rs_ctr_valid;
  logic rs_ctr_ready;
  logic [CTX_W-1:0] rs_ctr_ctx;
  logic [LINE_INDEX_W-1:0] rs_ctr_index;
  logic rs_ctr_done;
  logic [CTR_W-1:0] rs_ctr_value;
  logic rs_ctr_fail;
  logic save_window_busy;
  logic save_drop;
  logic [RESTORE_SLOTS-1:0] pend_valid;
  logic [RESTORE_SLOTS*CTX_W-1:0] pend_ctx;
  logic [RESTORE_SLOTS*ADDR_W-1:0] pend_addr;
  logic tg_valid;
  logic tg_ready;
  logic [CTX_W-1:0] tg_ctx;
  logic [LINE_INDEX_W-1:0] tg_index;
  logic [63:0] tg_tag;
  logic lk_valid;
  logic lk_ready;
  logic [CTX_W-1:0] lk_ctx;
  logic [LINE_INDEX_W-1:0] lk_index;
  logic lk_done;
  logic [63:0] lk_tag;
  logic sd_wr_valid;
  logic sd_wr_ready;
  logic [ADDR_W-1:0] sd_wr_addr;
  logic [1:0] sd_wr_beat;
  logic [127:0] sd_wr_data;
  logic sd_wr_done;
  logic rs_rq_valid;
  logic rs_rq_ready;
  logic [ADDR_W-1:0] rs_rq_addr;
  logic [2:0] rs_rq_id;
  logic rs_rd_valid;
  logic rs_rd_ready;
  logic [2:0] rs_rd_id;
  logic [1:0] rs_rd_beat;
  logic [127:0] rs_rd_data;

  cse_save #(
    .PEND(RESTORE_SLOTS)
  ) u_save (
    .clk(clk),
    .rst(rst),
    .ln_valid(ln_valid),
    .ln_take(ln_take),
    .ln_entry(ln_entry),
    .ln_ctx(ln_ctx),
    .ln_addr(ln_addr),
    .failed(failed),
    .ctx_key_slot(ctx_key_slot),
    .pend_valid(pend_valid),
    .pend_ctx(pend_ctx),
    .pend_addr(pend_addr),
    .sv_ctr_valid(sv_ctr_valid),
    .sv_ctr_ready(sv_ctr_ready),
    .sv_ctr_ctx(sv_ctr_ctx),
    .sv_ctr_index(sv_ctr_index),
    .sv_ctr_done(sv_ctr_done),
    .sv_ctr_value(sv_ctr_value),
    .sv_ctr_fail(sv_ctr_fail),
    .ks_alloc_valid(sv_alloc_valid),
    .ks_alloc_ready(sv_alloc_ready),
    .ks_alloc_ctx(sv_alloc_ctx),
    .ks_alloc_key_slot(sv_alloc_key_slot),
    .ks_alloc_addr(sv_alloc_addr),
    .ks_alloc_ctr(sv_alloc_ctr),
    .ks_alloc_slot(sv_alloc_slot),
    .ks_slot_ready(ks_slot_ready),
    .ks_rd_slot(sv_ks_slot),
    .ks_rd_ks(sv_ks),
    .ks_rd_mask(sv_mask),
    .ks_free_valid(sv_free_valid),
    .ks_free_slot(sv_free_slot),
    .st_rd_valid(st_rd_valid),
    .st_rd_entry(st_rd_entry),
    .st_rd_grant(st_rd_grant),
    .st_rd_data(st_rd_data),
    .sd_wr_valid(sd_wr_valid),
    .sd_wr_ready(sd_wr_ready),
    .sd_wr_addr(sd_wr_addr),
    .sd_wr_beat(sd_wr_beat),
    .sd_wr_data(sd_wr_data),
    .sd_wr_done(sd_wr_done),
    .sv_req_valid(sv_req_valid),
    .sv_req_ready(sv_req_ready),
    .sv_req_key_slot(sv_req_key_slot),
    .sv_req_words(sv_req_words),
    .sv_req_mask(sv_req_mask),
    .sv_res_valid(sv_res_valid),
    .sv_res_tag(sv_res_tag),
    .tg_valid(tg_valid),
    .tg_ready(tg_ready),
    .tg_ctx(tg_ctx),
    .tg_index(tg_index),
    .tg_tag(tg_tag),
    .rel_valid(rel_valid),
    .rel_grant(rel_grant),
    .save_window_busy(save_window_busy),
    .drop_event(save_drop)
  );

  cse_restore #(
    .SLOTS(RESTORE_SLOTS)
  ) u_restore (
    .clk(clk),
    .rst(rst),
    .rq_valid(rq_valid),
    .rq_ready(rq_ready),
    .rq_ctx(rq_ctx),
    .rq_addr(rq_addr),
    .rq_id(rq_id),
    .ctx_enable(ctx_enable),
    .ctx_key_slot(ctx_key_slot),
    .ctx_region(ctx_region),
    .failed(failed),
    .sr_valid(sr_valid),
    .sr_ctx(sr_ctx),
    .sr_index(sr_index),
    .sr_done(sr_done),
    .sr_hit(sr_hit),
    .hr_rd_valid(hr_rd_valid),
    .hr_rd_beat(hr_rd_beat),
    .hr_rd_grant(hr_rd_grant),
    .hr_rd_data(hr_rd_data),
    .hit_done(hit_done),
    .rs_ctr_valid(rs_ctr_valid),
    .rs_ctr_ready(rs_ctr_ready),
    .rs_ctr_ctx(rs_ctr_ctx),
    .rs_ctr_index(rs_ctr_index),
    .rs_ctr_done(rs_ctr_done),
    .rs_ctr_value(rs_ctr_value),
    .rs_ctr_fail(rs_ctr_fail),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_ctx(lk_ctx),
    .lk_index(lk_index),
    .lk_done(lk_done),
    .lk_tag(lk_tag),
    .ks_alloc_valid(rs_alloc_valid),
    .ks_alloc_ready(rs_alloc_ready),
    .ks_alloc_ctx(rs_alloc_ctx),
    .ks_alloc_key_slot(rs_alloc_key_slot),
    .ks_alloc_addr(rs_alloc_addr),
    .ks_alloc_ctr(rs_alloc_ctr),
    .ks_alloc_slot(rs_alloc_slot),
    .ks_slot_ready(ks_slot_ready),
    .ks_rd_slot(rs_ks_slot),
    .ks_rd_beat(rs_ks_beat),
    .ks_rd_ks(rs_ks),
    .ks_rd_mask(rs_mask),
    .ks_free_valid(rs_free_valid),
    .ks_free_slot(rs_free_slot),
    .r_can_start(r_can_start),
    .r_start(r_start),
    .r_key_slot(r_key_slot),
    .r_addr_word(r_addr_word),
    .r_ctr_word(r_ctr_word),
    .r_mask(r_mask),
    .r_stored_tag(r_stored_tag),
    .r_beat_valid(r_beat_valid),
    .r_beat(r_beat),
    .r_beat_data(r_beat_data),
    .r_done(r_done),
    .r_fail(r_fail),
    .rd_rq_valid(rs_rq_valid),
    .rd_rq_ready(rs_rq_ready),
    .rd_rq_addr(rs_rq_addr),
    .rd_rq_id(rs_rq_id),
    .rd_valid(rs_rd_valid),
    .rd_id(rs_rd_id),
    .rd_beat(rs_rd_beat),
    .rd_data(rs_rd_data),
    .rd_ready(rs_rd_ready),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_id(up_id),
    .up_beat(up_beat),
    .up_data(up_data),
    .up_err(up_err),
    .pend_valid(pend_valid),
    .pend_ctx(pend_ctx),
    .pend_addr(pend_addr),
    .ctx_restoring(ctx_restoring)
  );

  assign drop_event = port_drop | staging_drop | save_drop;

  // MAC lines
  logic drain_valid;
  logic [CTX_W-1:0] drain_ctx;
  logic drain_done;
  logic drop_valid;
  logic [CTX_W-1:0] drop_ctx;
  logic drop_done;
  logic mb_wr_valid;
  logic mb_wr_ready;
  logic [ADDR_W-1:0] mb_wr_addr;
  logic [1:0] mb_wr_beat;
  logic [1:0] mb_wr_mask;
  logic [127:0] mb_wr_data;
  logic mb_wr_done;
  logic mb_rq_valid;
  logic mb_rq_ready;
  logic [ADDR_W-1:0] mb_rq_addr;
  logic mb_rd_valid;
  logic [1:0] mb_rd_beat;
  logic [127:0] mb_rd_data;

  cse_mac_buffer u_mac_buffer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tg_valid(tg_valid),
    .tg_ready(tg_ready),
    .tg_ctx(tg_ctx),
    .tg_index(tg_index),
    .tg_tag(tg_tag),
    .lk_valid(lk_valid),
    .lk_ready(lk_ready),
    .lk_ctx(lk_ctx),
    .lk_index(lk_index),
    .lk_done(lk_done),
    .lk_tag(lk_tag),
    .drain_valid(drain_valid),
    .drain_ctx(drain_ctx),
    .drain_done(drain_done),
    .drop_valid(drop_valid),
    .drop_ctx(drop_ctx),
    .drop_done(drop_done),
    .mb_wr_valid(mb_wr_valid),
    .mb_wr_ready(mb_wr_ready),
    .mb_wr_addr(mb_wr_addr),
    .mb_wr_beat(mb_wr_beat),
    .mb_wr_mask(mb_wr_mask),
    .mb_wr_data(mb_wr_data),
    .mb_wr_done(mb_wr_done),
    .mb_rq_valid(mb_rq_valid),
    .mb_rq_ready(mb_rq_ready),
    .mb_rq_addr(mb_rq_addr),
    .mb_rd_valid(mb_rd_valid),
    .mb_rd_beat(mb_rd_beat),
    .mb_rd_data(mb_rd_data)
  );

  // counter nodes
  logic nd_rq_valid;
  logic nd_rq_ready;
  logic [ADDR_W-1:0] nd_rq_addr;
  logic nd_rd_valid;
  logic [1:0] nd_rd_beat;
  logic [127:0] nd_rd_data;
  logic nd_wr_valid;
  logic nd_wr_ready;
  logic [ADDR_W-1:0] nd_wr_addr;
  logic [1:0] nd_wr_beat;
  logic [127:0] nd_wr_data;
  logic nd_wr_done;

  cse_node_cache u_node_cache (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .sv_ctr_valid(sv_ctr_valid),
    .sv_ctr_ready(sv_ctr_ready),
    .sv_ctr_ctx(sv_ctr_ctx),
    .sv_ctr_index(sv_ctr_index),
    .sv_ctr_done(sv_ctr_done),
    .sv_ctr_value(sv_ctr_value),
    .sv_ctr_fail(sv_ctr_fail),
    .rs_ctr_valid(rs_ctr_valid),
    .rs_ctr_ready(rs_ctr_ready),
    .rs_ctr_ctx(rs_ctr_ctx),
    .rs_ctr_index(rs_ctr_index),
    .rs_ctr_done(rs_ctr_done),
    .rs_ctr_value(rs_ctr_value),
    .rs_ctr_fail(rs_ctr_fail),
    .save_window_busy(save_window_busy),
    .ctx_key_slot(ctx_key_slot),
    .root_wr_valid(root_wr_valid),
    .root_wr_ctx(root_wr_ctx),
    .root_wr_value(root_wr_value),
    .roots(roots),
    .failed(failed),
    .flushed(flushed),
    .tree_busy(tree_busy),
    .fail_event(fail_event),
    .fail_ctx(fail_ctx),
    .fail_clear_valid(fail_clear_valid),
    .fail_clear_ctx(fail_clear_ctx),
    .flush_valid(flush_valid),
    .flush_ctx(flush_ctx),
    .flush_ready(flush_ready),
    .flush_done(flush_done),
    .ctx_staged(ctx_staged),
    .ctx_restoring(ctx_restoring | ctx_waiting_ahead),
    .macbuf_drain_valid(drain_valid),
    .macbuf_drain_ctx(drain_ctx),
    .macbuf_drain_done(drain_done),
    .macbuf_drop_valid(drop_valid),
    .macbuf_drop_ctx(drop_ctx),
    .macbuf_drop_done(drop_done),
    .mask_req_valid(nd_aes_valid),
    .mask_req_ready(nd_aes_ready),
    .mask_req_key_slot(nd_aes_key_slot),
    .mask_req_block(nd_aes_block),
    .mask_res_valid(nd_aes_res_valid),
    .mask_res_data(nd_aes_res_data),
    .hash_req_valid(nd_mac_valid),
    .hash_req_ready(nd_mac_ready),
    .hash_req_key_slot(nd_mac_key_slot),
    .hash_req_words(nd_mac_words),
    .hash_req_mask(nd_mac_mask),
    .hash_res_valid(nd_mac_res_valid),
    .hash_res_tag(nd_mac_res_tag),
    .nd_rq_valid(nd_rq_valid),
    .nd_rq_ready(nd_rq_ready),
    .nd_rq_addr(nd_rq_addr),
    .nd_rd_valid(nd_rd_valid),
    .nd_rd_beat(nd_rd_beat),
    .nd_rd_data(nd_rd_data),
    .nd_wr_valid(nd_wr_valid),
    .nd_wr_ready(nd_wr_ready),
    .nd_wr_addr(nd_wr_addr),
    .nd_wr_beat(nd_wr_beat),
    .nd_wr_data(nd_wr_data),
    .nd_wr_done(nd_wr_done)
  );

  // south port
  cse_fb_port u_fb_port (
    .clk(clk),
    .rst(rst),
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
    .sd_wr_valid(sd_wr_valid),
    .sd_wr_ready(sd_wr_ready),
    .sd_wr_addr(sd_wr_addr),
    .sd_wr_beat(sd_wr_beat),
    .sd_wr_data(sd_wr_data),
    .sd_wr_done(sd_wr_done),
    .mb_wr_valid(mb_wr_valid),
    .mb_wr_ready(mb_wr_ready),
    .mb_wr_addr(mb_wr_addr),
    .mb_wr_beat(mb_wr_beat),
    .mb_wr_mask(mb_wr_mask),
    .mb_wr_data(mb_wr_data),
    .mb_wr_done(mb_wr_done),
    .nd_wr_valid(nd_wr_valid),
    .nd_wr_ready(nd_wr_ready),
    .nd_wr_addr(nd_wr_addr),
    .nd_wr_beat(nd_wr_beat),
    .nd_wr_data(nd_wr_data),
    .nd_wr_done(nd_wr_done),
    .rs_rq_valid(rs_rq_valid),
    .rs_rq_ready(rs_rq_ready),
    .rs_rq_addr(rs_rq_addr),
    .rs_rq_id(rs_rq_id),
    .mb_rq_valid(mb_rq_valid),
    .mb_rq_ready(mb_rq_ready),
    .mb_rq_addr(mb_rq_addr),
    .nd_rq_valid(nd_rq_valid),
    .nd_rq_ready(nd_rq_ready),
    .nd_rq_addr(nd_rq_addr),
    .rs_rd_ready(rs_rd_ready),
    .rs_rd_valid(rs_rd_valid),
    .rs_rd_id(rs_rd_id),
    .rs_rd_beat(rs_rd_beat),
    .rs_rd_data(rs_rd_data),
    .mb_rd_valid(mb_rd_valid),
    .mb_rd_beat(mb_rd_beat),
    .mb_rd_data(mb_rd_data),
    .nd_rd_valid(nd_rd_valid),
    .nd_rd_beat(nd_rd_beat),
    .nd_rd_data(nd_rd_data)
  );

endmodule
