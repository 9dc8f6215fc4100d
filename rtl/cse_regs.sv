module cse_regs (
  input  logic clk,
  input  logic rst,

  // register access from the crossing
  input  logic access_valid,
  input  logic access_write,
  input  logic [11:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic access_error,
  output logic [31:0] access_rdata,

  // key slots
  output logic [255:0] key0,
  output logic [255:0] key1,
  output logic [63:0] h0,
  output logic [63:0] h1,

  // context table, context c in bit c (region in bits 13c+12 to 13c)
  output logic [7:0] ctx_enable,
  output logic [7:0] ctx_key_slot,
  output logic [103:0] ctx_region,
  output logic [7:0] save_ok,

  // root commit
  output logic root_wr_valid,
  output logic [2:0] root_wr_ctx,
  output logic [55:0] root_wr_value,
  output logic fail_clear_valid,
  output logic [2:0] fail_clear_ctx,

  // flush
  output logic flush_valid,
  output logic [2:0] flush_ctx,
  input  logic flush_ready,
  input  logic flush_done,

  // restore returns
  input  logic l2_rr_valid,
  input  logic l2_rr_ready,
  input  logic [1:0] l2_rr_beat,
  input  logic l2_rr_err,

  // context state
  input  logic [7:0] busy,
  input  logic [7:0] flushed,
  input  logic [7:0] failed,
  input  logic [447:0] roots,
  input  logic fail_event,
  input  logic [2:0] fail_ctx,
  input  logic drop_event,
  output logic irq
);

  localparam logic [31:0] ID_VALUE = 32'h43534501;

  localparam logic [2:0] OP_COMMIT_SLOT = 3'd1;
  localparam logic [2:0] OP_COMMIT_CONTEXT = 3'd2;
  localparam logic [2:0] OP_COMMIT_ROOT = 3'd3;
  localparam logic [2:0] OP_FLUSH = 3'd4;
  localparam logic [2:0] OP_CLEAR_ERROR_COUNT = 3'd5;

  logic rst_q;

  logic decoded;
  logic decoded_write;
  logic select_id;
  logic select_ctx_status;
  logic select_irq_status;
  logic select_irq_enable;
  logic select_command;
  logic select_key;
  logic [3:0] key_word;
  logic select_ctx_shadow;
  logic select_root_shadow_lo;
  logic select_root_shadow_hi;
  logic select_root;
  logic root_high;
  logic select_ctx_table;
  logic select_error_count;
  logic [2:0] entry;
  logic aligned;

  logic [2:0] command_index;
  logic [2:0] command_op;
  logic [7:0] ctx_ready;
  logic [7:0] slot_users;
  logic slot_ok;
  logic command_ok;
  logic mapped;
  logic read_only;
  logic base_error;
  logic count_read;
  logic count_clear;
  logic error;
  logic perform;
  logic write_enable;
  logic commit_slot;
  logic commit_context;
  logic commit_root;
  logic start_flush;
  logic error_clear;

  logic [255:0] key_shadow;
  logic [63:0] hash_shadow;
  logic ctx_shadow_enable;
  logic ctx_shadow_key_slot;
  logic [12:0] ctx_shadow_region;
  logic [55:0] root_shadow;
  logic root_shadow_zero;
  logic [7:0] fresh0;
  logic [7:0] fresh1;
  logic fresh_for_root;
  logic flush_running;
  logic [9:0] irq_status;
  logic [9:0] irq_enable;
  logic [9:0] irq_set;
  logic error_counted;
  logic [15:0] error_count;
  logic [55:0] root_word [8];
  logic [12:0] region_word [8];
  logic [55:0] root_selected;
  logic [31:0] ctx_shadow_word;
  logic [31:0] ctx_table_word;
  logic [31:0] read_value;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // address decode
  assign aligned = access_addr[1:0] == 2'b00;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      decoded <= 1'b0;
    end else begin
      decoded <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      decoded_write <= access_write;
      select_id <= access_addr == 12'h000;
      select_ctx_status <= access_addr == 12'h004;
      select_irq_status <= access_addr == 12'h008;
      select_irq_enable <= access_addr == 12'h00C;
      select_command <= access_addr == 12'h010;
      select_key <= aligned && access_addr >= 12'h020 && access_addr <= 12'h044;
      key_word <= access_addr[5:2] - 4'd8;
      select_ctx_shadow <= access_addr == 12'h048;
      select_root_shadow_lo <= access_addr == 12'h050;
      select_root_shadow_hi <= access_addr == 12'h054;
      select_root <= aligned && access_addr >= 12'h060 && access_addr <= 12'h09C;
      root_high <= access_addr[2];
      select_ctx_table <= aligned && access_addr >= 12'h0A0 && access_addr <= 12'h0BC;
      select_error_count <= access_addr == 12'h0C0;
      entry <= access_addr[7:5] == 3'b101 ? access_addr[4:2] : {!access_addr[5], access_addr[4:3]};
    end
  end

  // checks
  assign command_index = access_wdata[2:0];
  assign command_op = access_wdata[6:4];
  assign ctx_ready = ~busy & flushed;
  assign slot_users = ctx_enable & (command_index[0] ? ctx_key_slot : ~ctx_key_slot);
  assign slot_ok = command_index[2:1] == 2'b00 && (slot_users & ~ctx_ready) == 8'd0;

  always_comb begin
    case (command_op)
      OP_COMMIT_SLOT: command_ok = slot_ok;
      OP_COMMIT_CONTEXT: command_ok = ctx_ready[command_index];
      OP_COMMIT_ROOT: command_ok = ctx_ready[command_index];
      OP_FLUSH: command_ok = !flush_running;
      default: command_ok = 1'b0;
    endcase
  end

  assign mapped = select_id || select_ctx_status || select_irq_status || select_irq_enable || select_command
    || select_key || select_ctx_shadow || select_root_shadow_lo || select_root_shadow_hi || select_root
    || select_ctx_table;
  assign read_only = select_id || select_ctx_status || select_root || select_ctx_table;

  assign base_error = !mapped
    || (decoded_write && read_only)
    || (!decoded_write && select_root && !flushed[entry])
    || (decoded_write && select_command && !command_ok);
  assign count_read = select_error_count && !mapped && !decoded_write;
  assign count_clear = decoded_write && select_command && command_op == OP_CLEAR_ERROR_COUNT && !read_only;
  assign error = base_error && !count_read && !count_clear;
  assign perform = decoded && !error;
  assign write_enable = perform && decoded_write;

  assign commit_slot = write_enable && select_command && command_op == OP_COMMIT_SLOT;
  assign commit_context = write_enable && select_command && command_op == OP_COMMIT_CONTEXT;
  assign commit_root = write_enable && select_command && command_op == OP_COMMIT_ROOT;
  assign start_flush = write_enable && select_command && command_op == OP_FLUSH;
  assign error_clear = write_enable && select_command && command_op == OP_CLEAR_ERROR_COUNT;

  // shadows
  for (genvar k = 0; k < 8; k++) begin : g_key_word
    always_ff @(posedge clk) begin
      if (write_enable && select_key && key_word == 4'(k)) begin
        key_shadow[255 - 32 * k -: 32] <= access_wdata;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable && select_key && key_word == 4'd8) begin
      hash_shadow[63:32] <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable && select_key && key_word == 4'd9) begin
      hash_shadow[31:0] <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      ctx_shadow_enable <= 1'b0;
      ctx_shadow_key_slot <= 1'b0;
      ctx_shadow_region <= '0;
    end else if (write_enable && select_ctx_shadow) begin
      ctx_shadow_enable <= access_wdata[0];
      ctx_shadow_key_slot <= access_wdata[1];
      ctx_shadow_region <= access_wdata[28:16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      root_shadow[31:0] <= '0;
    end else if (write_enable && select_root_shadow_lo) begin
      root_shadow[31:0] <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      root_shadow[55:32] <= '0;
    end else if (write_enable && select_root_shadow_hi) begin
      root_shadow[55:32] <= access_wdata[23:0];
    end
  end

  assign root_shadow_zero = root_shadow == 56'd0;

  // key slots
  always_ff @(posedge clk) begin
    if (rst_q) begin
      key0 <= '0;
      h0 <= '0;
    end else if (commit_slot && !command_index[0]) begin
      key0 <= key_shadow;
      h0 <= hash_shadow;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      key1 <= '0;
      h1 <= '0;
    end else if (commit_slot && command_index[0]) begin
      key1 <= key_shadow;
      h1 <= hash_shadow;
    end
  end

  // context table
  for (genvar c = 0; c < 8; c++) begin : g_entry
    always_ff @(posedge clk) begin
      if (rst_q) begin
        ctx_enable[c] <= 1'b0;
        ctx_key_slot[c] <= 1'b0;
        ctx_region[13 * c +: 13] <= '0;
      end else if (commit_context && command_index == 3'(c)) begin
        ctx_enable[c] <= ctx_shadow_enable;
        ctx_key_slot[c] <= ctx_shadow_key_slot;
        ctx_region[13 * c +: 13] <= ctx_shadow_region;
      end
    end
  end

  // save permission
  assign fresh_for_root = ctx_key_slot[command_index] ? fresh1[command_index] : fresh0[command_index];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      fresh0 <= '0;
      fresh1 <= '0;
    end else if (commit_slot && !command_index[0]) begin
      fresh0 <= 8'hFF;
    end else if (commit_slot && command_index[0]) begin
      fresh1 <= 8'hFF;
    end else if (commit_root && root_shadow_zero && !ctx_key_slot[command_index]) begin
      fresh0[command_index] <= 1'b0;
    end else if (commit_root && root_shadow_zero && ctx_key_slot[command_index]) begin
      fresh1[command_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      save_ok <= '0;
    end else if (commit_context) begin
      save_ok[command_index] <= 1'b0;
    end else if (commit_root) begin
      save_ok[command_index] <= root_shadow_zero && fresh_for_root;
    end
  end

  // root commit
  always_ff @(posedge clk) begin
    if (rst_q) begin
      root_wr_valid <= 1'b0;
    end else begin
      root_wr_valid <= commit_root;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_root) begin
      root_wr_ctx <= command_index;
    end
  end

  assign root_wr_value = root_shadow;
  assign fail_clear_valid = root_wr_valid;
  assign fail_clear_ctx = root_wr_ctx;

  // flush
  always_ff @(posedge clk) begin
    if (rst_q) begin
      flush_running <= 1'b0;
    end else if (start_flush) begin
      flush_running <= 1'b1;
    end else if (flush_done) begin
      flush_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      flush_valid <= 1'b0;
    end else if (start_flush) begin
      flush_valid <= 1'b1;
    end else if (flush_ready) begin
      flush_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_flush) begin
      flush_ctx <= command_index;
    end
  end

  // interrupt
  assign irq_set = {drop_event, flush_done, fail_event ? 8'd1 << fail_ctx : 8'd0};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      irq_status <= '0;
    end else if (write_enable && select_irq_status) begin
      irq_status <= (irq_status & ~access_wdata[9:0]) | irq_set;
    end else begin
      irq_status <= irq_status | irq_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      irq_enable <= '0;
    end else if (write_enable && select_irq_enable) begin
      irq_enable <= access_wdata[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      irq <= 1'b0;
    end else begin
      irq <= (irq_status & irq_enable) != 10'd0;
    end
  end

  // error count
  assign error_counted = l2_rr_valid && l2_rr_ready && l2_rr_beat == 2'd3 && l2_rr_err;

  always_ff @(posedge clk) begin
    if (rst_q || error_clear || error_counted) begin
      if (rst_q) begin
        error_count <= '0;
      end else if (error_clear) begin
        error_count <= 16'(error_counted);
      end else begin
        error_count <= error_count + 16'(error_count != 16'hFFFF);
      end
    end
  end

  // read data
  for (genvar c = 0; c < 8; c++) begin : g_word
    assign root_word[c] = roots[56 * c +: 56];
    assign region_word[c] = ctx_region[13 * c +: 13];
  end

  assign root_selected = root_word[entry];
  assign ctx_shadow_word = {3'd0, ctx_shadow_region, 14'd0, ctx_shadow_key_slot, ctx_shadow_enable};
  assign ctx_table_word = {3'd0, region_word[entry], 14'd0, ctx_key_slot[entry], ctx_enable[entry]};

  assign read_value = ({32{select_id}} & ID_VALUE)
    | ({32{select_ctx_status}} & {save_ok, failed, flushed, busy})
    | ({32{select_irq_status}} & {22'd0, irq_status})
    | ({32{select_irq_enable}} & {22'd0, irq_enable})
    | ({32{select_ctx_shadow}} & ctx_shadow_word)
    | ({32{select_root_shadow_lo}} & root_shadow[31:0])
    | ({32{select_root_shadow_hi}} & {8'd0, root_shadow[55:32]})
    | ({32{select_root && !root_high}} & root_selected[31:0])
    | ({32{select_root && root_high}} & {8'd0, root_selected[55:32]})
    | ({32{select_ctx_table}} & ctx_table_word)
    | ({32{select_error_count}} & {16'd0, error_count});

  // response
  always_ff @(posedge clk) begin
    if (rst_q) begin
      access_done <= 1'b0;
    end else begin
      access_done <= decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (decoded) begin
      access_error <= error;
      access_rdata <= perform && !decoded_write ? read_value : 32'd0;
    end
  end

endmodule
