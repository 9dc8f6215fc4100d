module cse_aes_round #(
  parameter int TAG_W = 6
) (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic [255:0] key,
  input  logic [127:0] block,
  input  logic [TAG_W-1:0] tag,
  output logic busy,
  output logic done,
  output logic [127:0] result,
  output logic [TAG_W-1:0] result_tag
);

  // s-box after Boyar and Peralta, "A depth-16 circuit for the AES S-box"
  function automatic logic [7:0] sbox(input logic [7:0] u);
    logic [7:0] s;
    logic t1, t2, t3, t4, t5, t6, t7, t8, t9, t10, t11, t12, t13, t14, t15, t16, t17, t18, t19, t20, t21, t22, t23, t24, t25, t26, t27;
    logic m1, m2, m3, m4, m5, m6, m7, m8, m9, m10, m11, m12, m13, m14, m15, m16, m17, m18, m19, m20, m21, m22, m23, m24, m25, m26, m27, m28, m29, m30, m31, m32, m33, m34, m35, m36, m37, m38, m39, m40, m41, m42, m43, m44, m45, m46, m47, m48, m49, m50, m51, m52, m53, m54, m55, m56, m57, m58, m59, m60, m61, m62, m63;
    logic l0, l1, l2, l3, l4, l5, l6, l7, l8, l9, l10, l11, l12, l13, l14, l15, l16, l17, l18, l19, l20, l21, l22, l23, l24, l25, l26, l27, l28, l29;

    t1 = u[7] ^ u[4];
    t2 = u[7] ^ u[2];
    t3 = u[7] ^ u[1];
    t4 = u[4] ^ u[2];
    t5 = u[3] ^ u[1];
    t6 = t1 ^ t5;
    t7 = u[6] ^ u[5];
    t8 = u[0] ^ t6;
    t9 = u[0] ^ t7;
    t10 = t6 ^ t7;
    t11 = u[6] ^ u[2];
    t12 = u[5] ^ u[2];
    t13 = t3 ^ t4;
    t14 = t6 ^ t11;
    t15 = t5 ^ t11;
    t16 = t5 ^ t12;
    t17 = t9 ^ t16;
    t18 = u[4] ^ u[0];
    t19 = t7 ^ t18;
    t20 = t1 ^ t19;
    t21 = u[1] ^ u[0];
    t22 = t7 ^ t21;
    t23 = t2 ^ t22;
    t24 = t2 ^ t10;
    t25 = t20 ^ t17;
    t26 = t3 ^ t16;
    t27 = t1 ^ t12;

    m1 = t13 & t6;
    m2 = t23 & t8;
    m3 = t14 ^ m1;
    m4 = t19 & u[0];
    m5 = m4 ^ m1;
    m6 = t3 & t16;
    m7 = t22 & t9;
    m8 = t26 ^ m6;
    m9 = t20 & t17;
    m10 = m9 ^ m6;
    m11 = t1 & t15;
    m12 = t4 & t27;
    m13 = m12 ^ m11;
    m14 = t2 & t10;
    m15 = m14 ^ m11;
    m16 = m3 ^ m2;
    m17 = m5 ^ t24;
    m18 = m8 ^ m7;
    m19 = m10 ^ m15;
    m20 = m16 ^ m13;
    m21 = m17 ^ m15;
    m22 = m18 ^ m13;
    m23 = m19 ^ t25;
    m24 = m22 ^ m23;
    m25 = m22 & m20;
    m26 = m21 ^ m25;
    m27 = m20 ^ m21;
    m28 = m23 ^ m25;
    m29 = m28 & m27;
    m30 = m26 & m24;
    m31 = m20 & m23;
    m32 = m27 & m31;
    m33 = m27 ^ m25;
    m34 = m21 & m22;
    m35 = m24 & m34;
    m36 = m24 ^ m25;
    m37 = m21 ^ m29;
    m38 = m32 ^ m33;
    m39 = m23 ^ m30;
    m40 = m35 ^ m36;
    m41 = m38 ^ m40;
    m42 = m37 ^ m39;
    m43 = m37 ^ m38;
    m44 = m39 ^ m40;
    m45 = m42 ^ m41;
    m46 = m44 & t6;
    m47 = m40 & t8;
    m48 = m39 & u[0];
    m49 = m43 & t16;
    m50 = m38 & t9;
    m51 = m37 & t17;
    m52 = m42 & t15;
    m53 = m45 & t27;
    m54 = m41 & t10;
    m55 = m44 & t13;
    m56 = m40 & t23;
    m57 = m39 & t19;
    m58 = m43 & t3;
    m59 = m38 & t22;
    m60 = m37 & t20;
    m61 = m42 & t1;
    m62 = m45 & t4;
    m63 = m41 & t2;

    l0 = m61 ^ m62;
    l1 = m50 ^ m56;
    l2 = m46 ^ m48;
    l3 = m47 ^ m55;
    l4 = m54 ^ m58;
    l5 = m49 ^ m61;
    l6 = m62 ^ l5;
    l7 = m46 ^ l3;
    l8 = m51 ^ m59;
    l9 = m52 ^ m53;
    l10 = m53 ^ l4;
    l11 = m60 ^ l2;
    l12 = m48 ^ m51;
    l13 = m50 ^ l0;
    l14 = m52 ^ m61;
    l15 = m55 ^ l1;
    l16 = m56 ^ l0;
    l17 = m57 ^ l1;
    l18 = m58 ^ l8;
    l19 = m63 ^ l4;
    l20 = l0 ^ l1;
    l21 = l1 ^ l7;
    l22 = l3 ^ l12;
    l23 = l18 ^ l2;
    l24 = l15 ^ l9;
    l25 = l6 ^ l10;
    l26 = l7 ^ l9;
    l27 = l8 ^ l10;
    l28 = l11 ^ l14;
    l29 = l11 ^ l17;

    s[7] = l6 ^ l24;
    s[6] = ~(l16 ^ l26);
    s[5] = ~(l19 ^ l28);
    s[4] = l6 ^ l21;
    s[3] = l20 ^ l22;
    s[2] = l25 ^ l29;
    s[1] = ~(l13 ^ l27);
    s[0] = ~(l6 ^ l23);
    return s;
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  // a round takes two cycles (S-box, then shift rows, mix columns and key step), and two
  // blocks circulate through the stages, each with its own key window, round and tag

  logic rst_q;

  // stage 1, state after round round_1 - 1 and round keys round_1 - 1 and round_1
  logic valid_1;
  logic [3:0] round_1;
  logic [127:0] state_1;
  logic [255:0] window_1;
  logic [TAG_W-1:0] tag_1;

  // stage 2, S-box outputs for round round_2
  logic valid_2;
  logic [3:0] round_2;
  logic [127:0] sub_2;
  logic [31:0] key_sub_2;
  logic [255:0] window_2;
  logic [TAG_W-1:0] tag_2;

  logic load;
  logic finished_1;
  logic last;
  logic [127:0] round_key_prev;
  logic [127:0] round_key;
  logic [127:0] sub;
  logic [31:0] key_sub;
  logic [127:0] shifted;
  logic [127:0] mixed;
  logic [127:0] round_out;
  logic [31:0] key_temp;
  logic [7:0] rcon;
  logic [127:0] next_key;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // a block may enter only while stage 2 is empty, since stage 2 would write stage 1 otherwise
  assign busy = rst_q || valid_2;
  assign load = start && !busy;
  assign finished_1 = round_1 == 4'd15;

  // sub bytes
  for (genvar i = 0; i < 16; i++) begin : g_sub
    assign sub[127 - 8 * i -: 8] = sbox(state_1[127 - 8 * i -: 8]);
  end

  for (genvar i = 0; i < 4; i++) begin : g_key_sub
    assign key_sub[31 - 8 * i -: 8] = sbox(window_1[31 - 8 * i -: 8]);
  end

  always_ff @(posedge clk) begin
    if (valid_1 && !finished_1) begin
      sub_2 <= sub;
      key_sub_2 <= key_sub;
      window_2 <= window_1;
      tag_2 <= tag_1;
    end
  end

  // shift rows and mix columns, byte 0 in bits 127:120
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 4; r++) begin
        shifted[127 - 8 * (4 * c + r) -: 8] = sub_2[127 - 8 * (4 * ((c + r) % 4) + r) -: 8];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [7:0] a0;
      logic [7:0] a1;
      logic [7:0] a2;
      logic [7:0] a3;
      a0 = shifted[127 - 32 * c -: 8];
      a1 = shifted[119 - 32 * c -: 8];
      a2 = shifted[111 - 32 * c -: 8];
      a3 = shifted[103 - 32 * c -: 8];
      mixed[127 - 32 * c -: 8] = xtime(a0 ^ a1) ^ a1 ^ a2 ^ a3;
      mixed[119 - 32 * c -: 8] = xtime(a1 ^ a2) ^ a2 ^ a3 ^ a0;
      mixed[111 - 32 * c -: 8] = xtime(a2 ^ a3) ^ a3 ^ a0 ^ a1;
      mixed[103 - 32 * c -: 8] = xtime(a3 ^ a0) ^ a0 ^ a1 ^ a2;
    end
  end

  assign round_key_prev = window_2[255:128];
  assign round_key = window_2[127:0];
  assign last = round_2 == 4'd14;
  assign round_out = (last ? shifted : mixed) ^ round_key;

  // next round key, words 4(round_2+1) to 4(round_2+1)+3 of the schedule
  always_comb begin
    case (round_2)
      4'd1: rcon = 8'h01;
      4'd3: rcon = 8'h02;
      4'd5: rcon = 8'h04;
      4'd7: rcon = 8'h08;
      4'd9: rcon = 8'h10;
      4'd11: rcon = 8'h20;
      default: rcon = 8'h40;
    endcase
  end

  assign key_temp = round_2[0] ? {key_sub_2[23:0], key_sub_2[31:24]} ^ {rcon, 24'h0} : key_sub_2;
  assign next_key[127:96] = round_key_prev[127:96] ^ key_temp;
  assign next_key[95:64] = round_key_prev[95:64] ^ round_key_prev[127:96] ^ key_temp;
  assign next_key[63:32] = round_key_prev[63:32] ^ round_key_prev[95:64] ^ round_key_prev[127:96] ^ key_temp;
  assign next_key[31:0] = round_key_prev[31:0] ^ round_key_prev[63:32] ^ round_key_prev[95:64] ^ round_key_prev[127:96] ^ key_temp;

  // initial add round key merged into the load
  always_ff @(posedge clk) begin
    if (load) begin
      state_1 <= block ^ key[255:128];
      window_1 <= key;
      tag_1 <= tag;
    end else if (valid_2) begin
      state_1 <= round_out;
      window_1 <= {round_key, next_key};
      tag_1 <= tag_2;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst_q) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      round_1 <= 4'd0;
      round_2 <= 4'd0;
    end else begin
      valid_2 <= valid_1 && !finished_1;
      round_2 <= round_1;
      if (load) begin
        valid_1 <= 1'b1;
        round_1 <= 4'd1;
      end else begin
        valid_1 <= valid_2;
        round_1 <= round_2 + 4'd1;
      end
    end
  end

  assign done = valid_1 && finished_1;
  assign result = state_1;
  assign result_tag = tag_1;

endmodule
