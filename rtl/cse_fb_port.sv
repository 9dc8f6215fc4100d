module cse_fb_port
  import cse_pkg::*;
(
  input  logic clk,
  input  logic rst,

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

  // save data lines
  input  logic sd_wr_valid,
  output logic sd_wr_ready,
  input  logic [ADDR_W-1:0] sd_wr_addr,
  input  logic [1:0] sd_wr_beat,
  input  logic [127:0] sd_wr_data,
  output logic sd_wr_done,

  // MAC lines
  input  logic mb_wr_valid,
  output logic mb_wr_ready,
  input  logic [ADDR_W-1:0] mb_wr_addr,
  input  logic [1:0] mb_wr_beat,
  input  logic [1:0] mb_wr_mask,
  input  logic [127:0] mb_wr_data,
  output logic mb_wr_done,

  // counter nodes
  input  logic nd_wr_valid,
  output logic nd_wr_ready,
  input  logic [ADDR_W-1:0] nd_wr_addr,
  input  logic [1:0] nd_wr_beat,
  input  logic [127:0] nd_wr_data,
  output logic nd_wr_done,

  // read requests
  input  logic rs_rq_valid,
  output logic rs_rq_ready,
  input  logic [ADDR_W-1:0] rs_rq_addr,
  input  logic [2:0] rs_rq_id,
  input  logic mb_rq_valid,
  output logic mb_rq_ready,
  input  logic [ADDR_W-1:0] mb_rq_addr,
  input  logic nd_rq_valid,
  output logic nd_rq_ready,
  input  logic [ADDR_W-1:0] nd_rq_addr,

  // read returns
  input  logic rs_rd_ready,
  output logic rs_rd_valid,
  output logic [2:0] rs_rd_id,
  output logic [1:0] rs_rd_beat,
  output logic [127:0] rs_rd_data,
  output logic mb_rd_valid,
  output logic [1:0] mb_rd_beat,
  output logic [127:0] mb_rd_data,
  output logic nd_rd_valid,
  output logic [1:0] nd_rd_beat,
  output logic [127:0] nd_rd_data
);

  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_SAVE = 2'd1;
  localparam logic [1:0] SOURCE_MAC = 2'd2;
  localparam logic [1:0] SOURCE_NODE = 2'd3;

  localparam logic [1:0] READER_NONE = 2'd0;
  localparam logic [1:0] READER_RESTORE = 2'd1;
  localparam logic [1:0] READER_MAC = 2'd2;
  localparam logic [1:0] READER_NODE = 2'd3;

  localparam logic [1:0] KIND_RESTORE = 2'd0;
  localparam logic [1:0] KIND_MAC = 2'd1;
  localparam logic [1:0] KIND_NODE = 2'd2;

  logic rst_q;
  logic rst_q_prev;
  logic port_reset;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    rst_q_prev <= rst_q;
  end

  // port valids and readies clear one cycle ahead of the unit state
  assign port_reset = rst | rst_q;

  // generation, toggled once on entry to each reset and never cleared
  logic generation;

  always_ff @(posedge clk) begin
    if (rst_q && !rst_q_prev) begin
      generation <= ~generation;
    end
  end

  // write line owner
  logic [1:0] write_owner;
  logic [1:0] write_last;
  logic [1:0] write_pick;
  logic write_skid_valid;
  logic write_push;
  logic [1:0] push_space;
  logic [ADDR_W-1:0] push_addr;
  logic [1:0] push_beat;
  logic [1:0] push_mask;
  logic [127:0] push_data;

  always_comb begin
    write_pick = SOURCE_NONE;
    case (write_last)
      SOURCE_SAVE: begin
        if (mb_wr_valid) write_pick = SOURCE_MAC;
        else if (nd_wr_valid) write_pick = SOURCE_NODE;
        else if (sd_wr_valid) write_pick = SOURCE_SAVE;
      end
      SOURCE_MAC: begin
        if (nd_wr_valid) write_pick = SOURCE_NODE;
        else if (sd_wr_valid) write_pick = SOURCE_SAVE;
        else if (mb_wr_valid) write_pick = SOURCE_MAC;
      end
      default: begin
        if (sd_wr_valid) write_pick = SOURCE_SAVE;
        else if (mb_wr_valid) write_pick = SOURCE_MAC;
        else if (nd_wr_valid) write_pick = SOURCE_NODE;
      end
    endcase
  end

  assign sd_wr_ready = !port_reset && !write_skid_valid && write_owner == SOURCE_SAVE;
  assign mb_wr_ready = !port_reset && !write_skid_valid && write_owner == SOURCE_MAC;
  assign nd_wr_ready = !port_reset && !write_skid_valid && write_owner == SOURCE_NODE;

  always_comb begin
    write_push = 1'b0;
    push_space = SPACE_DATA;
    push_addr = sd_wr_addr;
    push_beat = sd_wr_beat;
    push_mask = 2'b11;
    push_data = sd_wr_data;
    case (write_owner)
      SOURCE_SAVE: begin
        write_push = sd_wr_valid && sd_wr_ready;
      end
      SOURCE_MAC: begin
        write_push = mb_wr_valid && mb_wr_ready;
        push_space = SPACE_MAC;
        push_addr = mb_wr_addr;
        push_beat = mb_wr_beat;
        push_mask = mb_wr_mask;
        push_data = mb_wr_data;
      end
      SOURCE_NODE: begin
        write_push = nd_wr_valid && nd_wr_ready;
        push_space = SPACE_NODE;
        push_addr = nd_wr_addr;
        push_beat = nd_wr_beat;
        push_data = nd_wr_data;
      end
      default: begin
        write_push = 1'b0;
      end
    endcase
  end

  // a source keeps the queue until its beat 3 is in
  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_owner <= SOURCE_NONE;
      write_last <= SOURCE_NONE;
    end else if (write_owner == SOURCE_NONE) begin
      write_owner <= write_pick;
      if (write_pick != SOURCE_NONE) begin
        write_last <= write_pick;
      end
    end else if (write_push && push_beat == 2'd3) begin
      write_owner <= SOURCE_NONE;
    end
  end

  // write queue: skid register behind the pin register
  logic [1:0] skid_space;
  logic [ADDR_W-1:0] skid_addr;
  logic [1:0] skid_beat;
  logic [1:0] skid_mask;
  logic [127:0] skid_data;
  logic [1:0] skid_source;
  logic [1:0] out_source;
  logic write_advance;

  // the ready pin only enables the pin register, as a valid and ready transfer requires
  assign write_advance = !fb_wr_valid || fb_wr_ready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      fb_wr_valid <= 1'b0;
      write_skid_valid <= 1'b0;
    end else if (write_advance) begin
      fb_wr_valid <= write_skid_valid || write_push;
      write_skid_valid <= 1'b0;
    end else if (write_push) begin
      write_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_advance) begin
      if (write_skid_valid) begin
        fb_wr_space <= skid_space;
        fb_wr_addr <= skid_addr;
        fb_wr_beat <= skid_beat;
        fb_wr_mask <= skid_mask;
        fb_wr_data <= skid_data;
        out_source <= skid_source;
      end else begin
        fb_wr_space <= push_space;
        fb_wr_addr <= push_addr;
        fb_wr_beat <= push_beat;
        fb_wr_mask <= push_mask;
        fb_wr_data <= push_data;
        out_source <= write_owner;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!write_skid_valid) begin
      skid_space <= push_space;
      skid_addr <= push_addr;
      skid_beat <= push_beat;
      skid_mask <= push_mask;
      skid_data <= push_data;
      skid_source <= write_owner;
    end
  end

  // last beat accepted, reported one cycle after the transfer
  logic wr_ready_q;
  logic wr_valid_prev;
  logic wr_last_prev;
  logic [1:0] wr_source_prev;
  logic wr_line_done;

  always_ff @(posedge clk) begin
    wr_ready_q <= fb_wr_ready;
    wr_valid_prev <= fb_wr_valid;
    wr_last_prev <= fb_wr_beat == 2'd3;
    wr_source_prev <= out_source;
  end

  assign wr_line_done = wr_valid_prev && wr_ready_q && wr_last_prev && !rst_q;
  assign sd_wr_done = wr_line_done && wr_source_prev == SOURCE_SAVE;
  assign mb_wr_done = wr_line_done && wr_source_prev == SOURCE_MAC;
  assign nd_wr_done = wr_line_done && wr_source_prev == SOURCE_NODE;

  // read request arbitration, round robin
  logic [1:0] read_last;
  logic [1:0] read_pick;
  logic read_skid_valid;
  logic read_push;
  logic [1:0] request_space;
  logic [ADDR_W-1:0] request_addr;
  logic [FB_TAG_W-1:0] request_tag;

  always_comb begin
    read_pick = READER_NONE;
    case (read_last)
      READER_RESTORE: begin
        if (mb_rq_valid) read_pick = READER_MAC;
        else if (nd_rq_valid) read_pick = READER_NODE;
        else if (rs_rq_valid) read_pick = READER_RESTORE;
      end
      READER_MAC: begin
        if (nd_rq_valid) read_pick = READER_NODE;
        else if (rs_rq_valid) read_pick = READER_RESTORE;
        else if (mb_rq_valid) read_pick = READER_MAC;
      end
      default: begin
        if (rs_rq_valid) read_pick = READER_RESTORE;
        else if (mb_rq_valid) read_pick = READER_MAC;
        else if (nd_rq_valid) read_pick = READER_NODE;
      end
    endcase
  end

  assign rs_rq_ready = !port_reset && !read_skid_valid && read_pick == READER_RESTORE;
  assign mb_rq_ready = !port_reset && !read_skid_valid && read_pick == READER_MAC;
  assign nd_rq_ready = !port_reset && !read_skid_valid && read_pick == READER_NODE;
  assign read_push = rs_rq_ready || mb_rq_ready || nd_rq_ready;

  always_comb begin
    case (read_pick)
      READER_MAC: begin
        request_space = SPACE_MAC;
        request_addr = mb_rq_addr;
        request_tag = {generation, KIND_MAC, 3'd0};
      end
      READER_NODE: begin
        request_space = SPACE_NODE;
        request_addr = nd_rq_addr;
        request_tag = {generation, KIND_NODE, 3'd0};
      end
      default: begin
        request_space = SPACE_DATA;
        request_addr = rs_rq_addr;
        request_tag = {generation, KIND_RESTORE, rs_rq_id};
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_last <= READER_NONE;
    end else if (read_push) begin
      read_last <= read_pick;
    end
  end

  // read request queue
  logic [1:0] read_skid_space;
  logic [ADDR_W-1:0] read_skid_addr;
  logic [FB_TAG_W-1:0] read_skid_tag;
  logic read_advance;

  assign read_advance = !fb_rq_valid || fb_rq_ready;

  always_ff @(posedge clk) begin
    if (port_reset) begin
      fb_rq_valid <= 1'b0;
      read_skid_valid <= 1'b0;
    end else if (read_advance) begin
      fb_rq_valid <= read_skid_valid || read_push;
      read_skid_valid <= 1'b0;
    end else if (read_push) begin
      read_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_advance) begin
      if (read_skid_valid) begin
        fb_rq_space <= read_skid_space;
        fb_rq_addr <= read_skid_addr;
        fb_rq_tag <= read_skid_tag;
      end else begin
        fb_rq_space <= request_space;
        fb_rq_addr <= request_addr;
        fb_rq_tag <= request_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!read_skid_valid) begin
      read_skid_space <= request_space;
      read_skid_addr <= request_addr;
      read_skid_tag <= request_tag;
    end
  end

  // read return capture
  logic return_valid_q;
  logic [FB_TAG_W-1:0] return_tag_q;
  logic [1:0] return_beat_q;
  logic [127:0] return_data_q;
  logic return_ready_prev;

  always_ff @(posedge clk) begin
    return_valid_q <= fb_rd_valid;
    return_tag_q <= fb_rd_tag;
    return_beat_q <= fb_rd_beat;
    return_data_q <= fb_rd_data;
  end

  // a beat seen at the pins while the ready output was high has been taken
  always_ff @(posedge clk) begin
    if (port_reset) begin
      fb_rd_ready <= 1'b0;
      return_ready_prev <= 1'b0;
    end else begin
      fb_rd_ready <= rs_rd_ready;
      return_ready_prev <= fb_rd_ready;
    end
  end

  // beat alignment
  logic return_taken;
  logic line_open;
  logic [FB_TAG_W-1:0] line_tag;
  logic [1:0] line_expect;
  logic beat_start;
  logic beat_next;
  logic beat_deliver;

  assign return_taken = return_valid_q && return_ready_prev;
  assign beat_start = return_beat_q == 2'd0;
  assign beat_next = line_open && return_beat_q == line_expect && return_tag_q == line_tag;
  assign beat_deliver = return_taken && (beat_start || beat_next) && return_tag_q[FB_TAG_W-1] == generation;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      line_open <= 1'b0;
    end else if (return_taken) begin
      line_open <= (beat_start || beat_next) && return_beat_q != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (return_taken) begin
      line_tag <= return_tag_q;
      line_expect <= return_beat_q + 2'd1;
    end
  end

  // return routing by kind
  assign rs_rd_valid = beat_deliver && return_tag_q[4:3] == KIND_RESTORE;
  assign mb_rd_valid = beat_deliver && return_tag_q[4:3] == KIND_MAC;
  assign nd_rd_valid = beat_deliver && return_tag_q[4:3] == KIND_NODE;
  assign rs_rd_id = return_tag_q[2:0];
  assign rs_rd_beat = return_beat_q;
  assign rs_rd_data = return_data_q;
  assign mb_rd_beat = return_beat_q;
  assign mb_rd_data = return_data_q;
  assign nd_rd_beat = return_beat_q;
  assign nd_rd_data = return_data_q;

endmodule
