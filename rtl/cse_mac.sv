module cse_mac (
  input  logic clk,
  input  logic rst,
  input  logic [63:0] h0,
  input  logic [63:0] h1,

  // lane R, restore line tags
  output logic r_can_start,
  input  logic r_start,
  input  logic r_key_slot,
  input  logic [63:0] r_addr_word,
  input  logic [63:0] r_ctr_word,
  input  logic [63:0] r_mask,
  input  logic [63:0] r_stored_tag,
  input  logic r_beat_valid,
  input  logic [1:0] r_beat,
  input  logic [127:0] r_beat_data,
  output logic r_done,
  output logic r_fail,

  // lane S, save line tags
  input  logic sv_req_valid,
  output logic sv_req_ready,
  input  logic sv_req_key_slot,
  input  logic [639:0] sv_req_words,
  input  logic [63:0] sv_req_mask,
  output logic sv_res_valid,
  output logic [63:0] sv_res_tag,

  // lane S, node MACs
  input  logic nd_req_valid,
  output logic nd_req_ready,
  input  logic nd_req_key_slot,
  input  logic [639:0] nd_req_words,
  input  logic [63:0] nd_req_mask,
  output logic nd_res_valid,
  output logic [63:0] nd_res_tag
);

  // lanes R and S take the multiplier in alternate cycles, and the operand (acc xor word)
  // of a step is formed in the cycle that reduces the lane's previous step

  logic rst_q;
  logic phase;

  logic [63:0] operand_q;
  logic [63:0] hash_key_q;
  logic product_valid;
  logic product_lane_s;
  logic reduce_r;
  logic reduce_s;
  logic [63:0] product;

  logic r_busy;
  logic [3:0] r_have;
  logic [3:0] r_step;
  logic r_done_q;
  logic r_fail_q;
  logic [127:0] r_beats [4];
  logic [63:0] r_addr_q;
  logic [63:0] r_ctr_q;
  logic [63:0] r_mask_q;
  logic [63:0] r_stored_q;
  logic r_slot_q;
  logic [63:0] r_acc;
  logic [3:0] r_beat_bits;
  logic [3:0] r_present;
  logic [3:0] r_current_step;
  logic [3:0] r_current_have;
  logic [1:0] r_current_beat;
  logic [127:0] r_beat_word;
  logic [63:0] r_word;
  logic r_prepare;
  logic r_final;

  logic s_busy;
  logic [3:0] s_step;
  logic s_node;
  logic s_res_q;
  logic s_res_node_q;
  logic [63:0] s_tag_q;
  logic [63:0] s_words [10];
  logic [63:0] s_mask_q;
  logic s_slot_q;
  logic [63:0] s_word;
  logic s_prepare;
  logic s_final;
  logic s_free;
  logic s_accept;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      phase <= 1'b0;
      product_valid <= 1'b0;
      product_lane_s <= 1'b0;
      reduce_r <= 1'b0;
      reduce_s <= 1'b0;
    end else begin
      phase <= !phase;
      product_valid <= r_prepare || s_prepare;
      product_lane_s <= s_prepare;
      reduce_r <= product_valid && !product_lane_s;
      reduce_s <= product_valid && product_lane_s;
    end
  end

  // operand of the next product
  always_ff @(posedge clk) begin
    if (r_prepare) begin
      operand_q <= (r_start ? 64'h0 : reduce_r ? product : r_acc) ^ r_word;
      hash_key_q <= (r_start ? r_key_slot : r_slot_q) ? h1 : h0;
    end else if (s_prepare) begin
      operand_q <= (s_step == 4'd0 ? 64'h0 : product) ^ s_word;
      hash_key_q <= s_slot_q ? h1 : h0;
    end
  end

  cse_gf64_mul u_mul (
    .clk(clk),
    .en(product_valid),
    .a(operand_q),
    .b(hash_key_q),
    .product(product)
  );

  // lane R word select, with the beat arriving in this cycle passed through
  assign r_beat_bits = r_beat_valid ? 4'b0001 << r_beat : 4'b0000;
  assign r_present = r_have | r_beat_bits;

  // a new line may take its first step in the cycle of r_start
  assign r_current_step = r_start ? 4'd0 : r_step;
  assign r_current_have = r_start ? r_beat_bits : r_present;
  assign r_current_beat = r_current_step[2:1];
  assign r_beat_word = r_have[r_current_beat] && !r_start ? r_beats[r_current_beat] : r_beat_data;

  always_comb begin
    case (r_current_step)
      4'd8: r_word = r_addr_q;
      4'd9: r_word = r_ctr_q;
      default: r_word = r_current_step[0] ? r_beat_word[127:64] : r_beat_word[63:0];
    endcase
  end

  assign r_prepare = phase && (r_busy || r_start) && r_current_step != 4'd10 && (r_current_step[3] || r_current_have[r_current_beat]);
  assign r_final = reduce_r && r_step == 4'd10;

  // a line may start in the cycle of the previous line's last reduction
  assign r_can_start = !rst_q && (!r_busy || r_final);

  always_ff @(posedge clk) begin
    if (r_start) begin
      assert (r_can_start);
    end
  end

  // lane R control
  always_ff @(posedge clk) begin
    if (rst_q) begin
      r_busy <= 1'b0;
      r_have <= 4'b0000;
      r_step <= 4'd0;
      r_done_q <= 1'b0;
      r_fail_q <= 1'b0;
    end else begin
      r_done_q <= r_final;
      if (r_final) begin
        r_fail_q <= (product ^ r_mask_q) != r_stored_q;
      end
      if (r_start) begin
        r_busy <= 1'b1;
        r_have <= r_beat_bits;
        r_step <= r_prepare ? 4'd1 : 4'd0;
      end else begin
        r_have <= r_present;
        if (r_prepare) begin
          r_step <= r_step + 4'd1;
        end
        if (r_final) begin
          r_busy <= 1'b0;
        end
      end
    end
  end

  // lane R data
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (r_beat_bits[b]) begin
        r_beats[b] <= r_beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_start) begin
      r_addr_q <= r_addr_word;
      r_ctr_q <= r_ctr_word;
      r_mask_q <= r_mask;
      r_stored_q <= r_stored_tag;
      r_slot_q <= r_key_slot;
    end
  end

  // the accumulator holds a reduction while the next word has not arrived
  always_ff @(posedge clk) begin
    if (r_start) begin
      r_acc <= '0;
    end else if (reduce_r) begin
      r_acc <= product;
    end
  end

  assign r_done = r_done_q;
  assign r_fail = r_fail_q;

  // lane S admission, node port first
  assign s_final = reduce_s && s_step == 4'd10;
  assign s_free = !rst_q && (!s_busy || s_final);
  assign nd_req_ready = s_free;
  assign sv_req_ready = s_free && !nd_req_valid;
  assign s_accept = s_free && (nd_req_valid || sv_req_valid);
  assign s_prepare = !phase && s_busy && s_step != 4'd10;

  always_comb begin
    s_word = s_words[9];
    for (int w = 0; w < 9; w++) begin
      if (s_step == w[3:0]) begin
        s_word = s_words[w];
      end
    end
  end

  // lane S control
  always_ff @(posedge clk) begin
    if (rst_q) begin
      s_busy <= 1'b0;
      s_step <= 4'd0;
      s_node <= 1'b0;
      s_res_q <= 1'b0;
      s_res_node_q <= 1'b0;
    end else begin
      s_res_q <= s_final;
      s_res_node_q <= s_node;
      if (s_accept) begin
        s_busy <= 1'b1;
        s_step <= 4'd0;
        s_node <= nd_req_valid;
      end else begin
        if (s_prepare) begin
          s_step <= s_step + 4'd1;
        end
        if (s_final) begin
          s_busy <= 1'b0;
        end
      end
    end
  end

  // lane S data
  always_ff @(posedge clk) begin
    if (s_accept) begin
      for (int w = 0; w < 10; w++) begin
        s_words[w] <= nd_req_valid ? nd_req_words[64 * w +: 64] : sv_req_words[64 * w +: 64];
      end
      s_mask_q <= nd_req_valid ? nd_req_mask : sv_req_mask;
      s_slot_q <= nd_req_valid ? nd_req_key_slot : sv_req_key_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (s_final) begin
      s_tag_q <= product ^ s_mask_q;
    end
  end

  assign sv_res_valid = s_res_q && !s_res_node_q;
  assign nd_res_valid = s_res_q && s_res_node_q;
  assign sv_res_tag = s_tag_q;
  assign nd_res_tag = s_tag_q;

endmodule
