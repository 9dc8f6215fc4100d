module cse_aes_sched
  import cse_pkg::N_ROUND_UNITS;
  import cse_pkg::KS_W;
#(
  parameter int N_UNITS = N_ROUND_UNITS,
  parameter int KS_TAG_W = KS_W + 3
) (
  input  logic clk,
  input  logic rst,
  input  logic [255:0] key0,
  input  logic [255:0] key1,

  // keystream port
  input  logic ks_req_valid,
  output logic ks_req_ready,
  input  logic ks_req_restore,
  input  logic ks_req_key_slot,
  input  logic [127:0] ks_req_block,
  input  logic [KS_TAG_W-1:0] ks_req_tag,
  output logic ks_res_valid,
  output logic [KS_TAG_W-1:0] ks_res_tag,
  output logic [127:0] ks_res_data,

  // node mask port
  input  logic nd_req_valid,
  output logic nd_req_ready,
  input  logic nd_req_key_slot,
  input  logic [127:0] nd_req_block,
  output logic nd_res_valid,
  output logic [127:0] nd_res_data
);

  // at most one block starts per cycle and every block takes the same time, so at most
  // one unit finishes per cycle and the results can be ORed

  logic rst_q;
  logic nd_outstanding;

  logic [N_UNITS-1:0] unit_busy;
  logic [N_UNITS-1:0] unit_start;
  logic [N_UNITS-1:0] unit_done;
  logic [127:0] unit_result [N_UNITS];
  logic [KS_TAG_W:0] unit_result_tag [N_UNITS];

  // request register, so that choosing a request and loading a round unit take separate cycles
  logic pending_valid;
  logic pending_slot;
  logic [127:0] pending_block;
  logic [KS_TAG_W:0] pending_tag;

  logic any_free;
  logic [N_UNITS-1:0] first_free;
  logic start;
  logic can_take;
  logic nd_can;
  logic take_ks;
  logic take_nd;
  logic [255:0] start_key;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // lowest free unit
  always_comb begin
    first_free = '0;
    for (int u = N_UNITS - 1; u >= 0; u--) begin
      if (!unit_busy[u]) begin
        first_free = '0;
        first_free[u] = 1'b1;
      end
    end
  end

  assign any_free = |first_free;
  assign start = pending_valid && any_free;
  assign unit_start = start ? first_free : '0;
  assign start_key = pending_slot ? key1 : key0;

  // restore keystream, then node mask, then save keystream
  assign can_take = !rst_q && (!pending_valid || any_free);
  assign nd_can = nd_req_valid && !nd_outstanding;
  assign ks_req_ready = can_take && (ks_req_restore || !nd_can);
  assign nd_req_ready = can_take && !nd_outstanding && !(ks_req_valid && ks_req_restore);
  assign take_ks = ks_req_valid && ks_req_ready;
  assign take_nd = nd_req_valid && nd_req_ready;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pending_valid <= 1'b0;
    end else if (take_ks || take_nd) begin
      pending_valid <= 1'b1;
    end else if (start) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_nd) begin
      pending_slot <= nd_req_key_slot;
      pending_block <= nd_req_block;
      pending_tag <= {1'b1, KS_TAG_W'(0)};
    end else if (take_ks) begin
      pending_slot <= ks_req_key_slot;
      pending_block <= ks_req_block;
      pending_tag <= {1'b0, ks_req_tag};
    end
  end

  for (genvar u = 0; u < N_UNITS; u++) begin : g_unit
    cse_aes_round #(
      .TAG_W(KS_TAG_W + 1)
    ) u_round (
      .clk(clk),
      .rst(rst),
      .start(unit_start[u]),
      .key(start_key),
      .block(pending_block),
      .tag(pending_tag),
      .busy(unit_busy[u]),
      .done(unit_done[u]),
      .result(unit_result[u]),
      .result_tag(unit_result_tag[u])
    );
  end

  // results
  always_comb begin
    ks_res_valid = 1'b0;
    nd_res_valid = 1'b0;
    ks_res_tag = '0;
    ks_res_data = '0;
    for (int u = 0; u < N_UNITS; u++) begin
      ks_res_valid = ks_res_valid | (unit_done[u] && !unit_result_tag[u][KS_TAG_W]);
      nd_res_valid = nd_res_valid | (unit_done[u] && unit_result_tag[u][KS_TAG_W]);
      if (unit_done[u]) begin
        ks_res_tag = ks_res_tag | unit_result_tag[u][KS_TAG_W-1:0];
        ks_res_data = ks_res_data | unit_result[u];
      end
    end
  end

  assign nd_res_data = ks_res_data;

  // one node mask in flight
  always_ff @(posedge clk) begin
    if (rst_q) begin
      nd_outstanding <= 1'b0;
    end else if (take_nd) begin
      nd_outstanding <= 1'b1;
    end else if (nd_res_valid) begin
      nd_outstanding <= 1'b0;
    end
  end

endmodule
