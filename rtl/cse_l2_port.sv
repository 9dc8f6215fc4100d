module cse_l2_port
  import cse_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // north pins, save write
  input  logic l2_sw_valid,
  output logic l2_sw_ready,
  input  logic [CTX_W-1:0] l2_sw_ctx,
  input  logic [ADDR_W-1:0] l2_sw_addr,
  input  logic [1:0] l2_sw_beat,
  input  logic [127:0] l2_sw_data,

  // north pins, restore request
  input  logic l2_rq_valid,
  output logic l2_rq_ready,
  input  logic [CTX_W-1:0] l2_rq_ctx,
  input  logic [ADDR_W-1:0] l2_rq_addr,
  input  logic [ID_W-1:0] l2_rq_id,

  // north pins, restore return
  output logic l2_rr_valid,
  input  logic l2_rr_ready,
  output logic [ID_W-1:0] l2_rr_id,
  output logic [1:0] l2_rr_beat,
  output logic [127:0] l2_rr_data,
  output logic l2_rr_err,

  // flush command
  input  logic flush_valid,
  input  logic flush_ready,
  input  logic [CTX_W-1:0] flush_ctx,
  input  logic flush_done,

  // restores held in the port
  output logic [7:0] ctx_waiting,
  output logic [7:0] ctx_waiting_ahead,
  output logic rq_unsearched,
  input  logic rel_waiting,

  // save beats to staging
  output logic sw_valid,
  input  logic sw_ready,
  output logic sw_abort,
  output logic [1:0] sw_beat,
  output logic [CTX_W-1:0] sw_ctx,
  output logic [ADDR_W-1:0] sw_addr,
  output logic [127:0] sw_data,
  output logic sw_drop,

  // restore requests
  output logic rq_valid,
  input  logic rq_ready,
  output logic [CTX_W-1:0] rq_ctx,
  output logic [ADDR_W-1:0] rq_addr,
  output logic [ID_W-1:0] rq_id,

  // restore return beats
  input  logic rr_valid,
  output logic rr_ready,
  input  logic [ID_W-1:0] rr_id,
  input  logic [1:0] rr_beat,
  input  logic [127:0] rr_data,
  input  logic rr_err
);

  localparam int SW_W = 2 + CTX_W + ADDR_W + 128;
  localparam int RQ_W = 3 + CTX_W + ADDR_W + ID_W;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // context under flush, from the command until its end
  logic flushing_q;
  logic [CTX_W-1:0] flushing_ctx_q;
  logic [7:0] ctx_flushing;
  logic flush_take;

  assign flush_take = flush_valid & flush_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      flushing_q <= 1'b0;
    end else if (flush_done) begin
      flushing_q <= 1'b0;
    end else if (flush_take) begin
      flushing_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_take) begin
      flushing_ctx_q <= flush_ctx;
    end
  end

  // the index has no reset, so the idle case is selected rather than shifted to stay known in simulation
  assign ctx_flushing = flushing_q ? 8'd1 << flushing_ctx_q : 8'd0;

  // save write pin registers
  logic sw_pin_valid_q;
  logic sw_pin_ready_q;
  logic [SW_W-1:0] sw_pin_q;
  logic sw_in_valid;

  always_ff @(posedge clk) begin
    sw_pin_valid_q <= l2_sw_valid;
    sw_pin_ready_q <= l2_sw_ready;
    sw_pin_q <= {l2_sw_beat, l2_sw_ctx, l2_sw_addr, l2_sw_data};
  end

  assign sw_in_valid = sw_pin_valid_q & sw_pin_ready_q & ~rst_q;

  // restore request pin registers
  logic rq_pin_valid_q;
  logic rq_pin_ready_q;
  logic [CTX_W+ADDR_W+ID_W-1:0] rq_pin_q;
  logic rq_in_valid;

  always_ff @(posedge clk) begin
    rq_pin_valid_q <= l2_rq_valid;
    rq_pin_ready_q <= l2_rq_ready;
    rq_pin_q <= {l2_rq_ctx, l2_rq_addr, l2_rq_id};
  end

  assign rq_in_valid = rq_pin_valid_q & rq_pin_ready_q & ~rst_q;

  // beat 3 tickets
  // A restore may search staging only when every save beat 3 accepted before it has been taken by staging,
  // and a save beat 3 accepted after the oldest waiting restore is held until that restore has searched.
  logic [2:0] b3_accepted_q;
  logic [2:0] b3_processed_q;
  logic b3_in;
  logic b3_done;

  assign b3_in = sw_in_valid & (sw_pin_q[SW_W-1 -: 2] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      b3_accepted_q <= '0;
    end else if (b3_in) begin
      b3_accepted_q <= b3_accepted_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      b3_processed_q <= '0;
    end else if (b3_done) begin
      b3_processed_q <= b3_processed_q + 3'd1;
    end
  end

  // save beat queue
  // Two entries behind the pin register, which the head bypasses while the queue is empty, take a beat in
  // every cycle although the ready output is registered.
  logic [SW_W-1:0] sw_queue_q [2];
  logic sw_rd_q;
  logic sw_wr_q;
  logic [1:0] sw_count_q;
  logic [1:0] sw_count_next;
  logic sw_queue_empty;
  logic sw_push;
  logic sw_pop;

  assign sw_queue_empty = sw_count_q == 2'd0;
  assign sw_push = sw_in_valid & ~(sw_queue_empty & sw_pop);
  assign sw_count_next = sw_count_q + 2'(sw_push) - 2'(sw_pop && !sw_queue_empty);

  always_ff @(posedge clk) begin
    if (sw_push) begin
      sw_queue_q[sw_wr_q] <= sw_pin_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sw_rd_q <= 1'b0;
      sw_wr_q <= 1'b0;
      sw_count_q <= 2'd0;
    end else begin
      if (sw_push) begin
        sw_wr_q <= ~sw_wr_q;
      end
      if (sw_pop & ~sw_queue_empty) begin
        sw_rd_q <= ~sw_rd_q;
      end
      sw_count_q <= sw_count_next;
    end
  end

  // ready one cycle ahead: room for the beat in the pin register and one more
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_sw_ready <= 1'b0;
    end else begin
      l2_sw_ready <= (3'(sw_count_next) + 3'(l2_sw_ready) + 3'd1) <= 3'd2;
    end
  end

  // beat alignment
  logic sw_head_valid;
  logic [1:0] head_beat;
  logic [CTX_W-1:0] head_ctx;
  logic [ADDR_W-1:0] head_addr;
  logic [127:0] head_data;
  logic line_open_q;
  logic [1:0] expect_beat_q;
  logic head_start;
  logic head_next;
  logic head_stray;
  logic b3_hold;
  logic sw_flush_held;
  logic rq_head_valid;
  logic [2:0] rq_head_ticket;

  assign sw_head_valid = ~sw_queue_empty | sw_in_valid;
  assign {head_beat, head_ctx, head_addr, head_data} = sw_queue_empty ? sw_pin_q : sw_queue_q[sw_rd_q];

  assign head_start = head_beat == 2'd0;
  assign head_next = line_open_q & (head_beat == expect_beat_q) & ~head_start;
  assign head_stray = ~head_start & ~head_next;
  assign b3_hold = (head_beat == 2'd3) & rq_head_valid & (rq_head_ticket == b3_processed_q);

  // a beat of a context under flush holds the port
  always_comb begin
    sw_valid = 1'b0;
    sw_abort = 1'b0;
    sw_drop = 1'b0;
    sw_pop = 1'b0;
    if (sw_head_valid & ~rst_q & ~ctx_flushing[head_ctx]) begin
      if (head_start) begin
        sw_valid = 1'b1;
        sw_abort = line_open_q & sw_ready;
        sw_drop = line_open_q & sw_ready;
        sw_pop = sw_ready;
      end else if (~b3_hold) begin
        if (head_next) begin
          sw_valid = 1'b1;
          sw_pop = sw_ready;
        end else begin
          sw_abort = line_open_q;
          sw_drop = 1'b1;
          sw_pop = 1'b1;
        end
      end
    end
  end

  assign sw_beat = head_beat;
  assign sw_ctx = head_ctx;
  assign sw_addr = head_addr;
  assign sw_data = head_data;
  assign b3_done = sw_pop & (head_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      line_open_q <= 1'b0;
      expect_beat_q <= 2'd0;
    end else if (sw_pop) begin
      line_open_q <= ~head_stray & (head_beat != 2'd3);
      expect_beat_q <= head_beat + 2'd1;
    end
  end

  // restore request holding register, bypassed while empty
  logic rq_hold_valid_q;
  logic rq_hold_ahead_q;
  logic [RQ_W-1:0] rq_hold_q;
  logic rq_push;
  logic rq_pop;
  logic rq_hold_next;

  assign rq_push = rq_in_valid & ~(~rq_hold_valid_q & rq_pop);
  assign rq_hold_next = rq_push | (rq_hold_valid_q & ~rq_pop);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      rq_hold_valid_q <= 1'b0;
    end else begin
      rq_hold_valid_q <= rq_hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rq_push) begin
      rq_hold_q <= {b3_accepted_q, rq_pin_q};
    end
  end

  // a restore in the port when a flush command is taken is ordered before that flush
  always_ff @(posedge clk) begin
    if (rq_push) begin
      rq_hold_ahead_q <= flush_take;
    end else if (flush_take) begin
      rq_hold_ahead_q <= 1'b1;
    end
  end

  // The port holds at most one restore, because the ready output stays low while the holding register is
  // taken. A release of staging that waits for a restore search also keeps it low, so that sustained restores
  // cannot hold a release back for longer than the restore already taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      l2_rq_ready <= 1'b0;
    end else begin
      l2_rq_ready <= ~rq_hold_next & ~l2_rq_ready & ~rel_waiting;
    end
  end

  logic rq_ahead;
  logic rq_flush_held;
  logic rq_ticket_due;
  logic rq_stalled;

  assign rq_head_valid = (rq_hold_valid_q | rq_in_valid) & ~rst_q;
  assign {rq_head_ticket, rq_ctx, rq_addr, rq_id} = rq_hold_valid_q ? rq_hold_q : {b3_accepted_q, rq_pin_q};
  assign rq_ahead = rq_hold_valid_q & rq_hold_ahead_q;
  assign rq_flush_held = ctx_flushing[rq_ctx] & ~rq_ahead;
  // When a flush holds a beat of a line at the head of the beat queue and the ticket is one ahead, the beat 3
  // still to reach staging is that line's, since the queue and the pin register hold at most three beats and
  // so no complete line behind it. A restore of another line cannot match it, so it searches at once rather
  // than wait for the end of the flush.
  logic rq_pass_held;

  assign rq_pass_held = sw_flush_held & (head_beat != 2'd0) & (rq_head_ticket == b3_processed_q + 3'd1)
                      & ((head_ctx != rq_ctx) | (head_addr[LINE_INDEX_W-1:0] != rq_addr[LINE_INDEX_W-1:0]));
  assign rq_ticket_due = (rq_head_ticket == b3_processed_q) | rq_pass_held;
  assign rq_valid = rq_head_valid & ~rq_flush_held & rq_ticket_due;
  assign rq_pop = rq_valid & rq_ready;

  // A restore that waits for a save beat 3 of its own line held by the flush cannot move before the flush
  // ends, so neither the flush nor a staging release waits for it.
  assign sw_flush_held = sw_head_valid & ctx_flushing[head_ctx];
  assign rq_stalled = rq_flush_held | (~rq_ticket_due & sw_flush_held);

  // restores in the port, outstanding until the cycle after the restore unit has taken them, and those that
  // a flush must wait for
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctx_waiting <= '0;
      ctx_waiting_ahead <= '0;
    end else begin
      ctx_waiting <= {7'd0, rq_head_valid} << rq_ctx;
      ctx_waiting_ahead <= {7'd0, rq_head_valid & (flush_take | rq_ahead) & ~rq_stalled} << rq_ctx;
    end
  end

  // A restore that may still search staging, including one that can be accepted in this cycle. A restore in
  // the holding register that a flush stalls is left out for one cycle after its stall ends, which is safe
  // because releases pass it throughout the flush anyway.
  logic rq_stalled_q;

  always_ff @(posedge clk) begin
    rq_stalled_q <= rq_stalled;
  end

  assign rq_unsearched = rq_in_valid | (rq_hold_valid_q & ~rq_stalled_q) | l2_rq_ready;

  // restore return output and skid registers
  // l2_rr_ready drives the load enable of the output register directly, because a sender that learns of a
  // transfer one cycle late cannot keep valid stable without repeating the beat.
  logic advance;
  logic skid_valid_q;
  logic [ID_W+2+128:0] skid_q;

  assign advance = ~l2_rr_valid | l2_rr_ready;
  assign rr_ready = ~skid_valid_q & ~rst_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      l2_rr_valid <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (advance) begin
      l2_rr_valid <= skid_valid_q | rr_valid;
      skid_valid_q <= 1'b0;
    end else if (rr_valid) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & (skid_valid_q | rr_valid)) begin
      if (skid_valid_q) begin
        {l2_rr_id, l2_rr_beat, l2_rr_data, l2_rr_err} <= skid_q;
      end else begin
        {l2_rr_id, l2_rr_beat, l2_rr_data, l2_rr_err} <= {rr_id, rr_beat, rr_data, rr_err};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (~advance & ~skid_valid_q & rr_valid) begin
      skid_q <= {rr_id, rr_beat, rr_data, rr_err};
    end
  end

endmodule
