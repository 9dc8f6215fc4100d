module cse_keystream
  import cse_pkg::*;
#(
  parameter int SLOTS = KS_SLOTS,
  parameter int SW = $clog2(SLOTS)
) (
  input  logic clk,
  input  logic rst,

  // save allocation
  input  logic sv_alloc_valid,
  output logic sv_alloc_ready,
  input  logic [2:0] sv_alloc_ctx,
  input  logic sv_alloc_key_slot,
  input  logic [33:0] sv_alloc_addr,
  input  logic [55:0] sv_alloc_ctr,
  output logic [SW-1:0] sv_alloc_slot,

  // restore allocation
  input  logic rs_alloc_valid,
  output logic rs_alloc_ready,
  input  logic [2:0] rs_alloc_ctx,
  input  logic rs_alloc_key_slot,
  input  logic [33:0] rs_alloc_addr,
  input  logic [55:0] rs_alloc_ctr,
  output logic [SW-1:0] rs_alloc_slot,

  // scheduler
  output logic ks_req_valid,
  input  logic ks_req_ready,
  output logic ks_req_restore,
  output logic ks_req_key_slot,
  output logic [127:0] ks_req_block,
  output logic [SW+2:0] ks_req_tag,
  input  logic ks_res_valid,
  input  logic [SW+2:0] ks_res_tag,
  input  logic [127:0] ks_res_data,

  output logic [SLOTS-1:0] slot_ready,

  // reads
  input  logic [SW-1:0] sv_rd_slot,
  output logic [511:0] sv_rd_ks,
  output logic [63:0] sv_rd_mask,
  input  logic [SW-1:0] rs_rd_slot,
  input  logic [1:0] rs_rd_beat,
  output logic [127:0] rs_rd_ks,
  output logic [63:0] rs_rd_mask,

  // release
  input  logic sv_free_valid,
  input  logic [SW-1:0] sv_free_slot,
  input  logic rs_free_valid,
  input  logic [SW-1:0] rs_free_slot
);

  // a released slot is allocated again only once every block that it requested has
  // returned, so that a late result never lands in a new line

  logic rst_q;

  localparam int CW = $clog2(SLOTS + 1);

  logic [SLOTS-1:0] allocated;
  logic [SLOTS-1:0] restore;
  logic [4:0] requested [SLOTS];
  logic [4:0] present [SLOTS];
  logic [SLOTS-1:0] older [SLOTS];

  logic [2:0] ctx [SLOTS];
  logic key_slot [SLOTS];
  logic [33:0] addr [SLOTS];
  logic [55:0] ctr [SLOTS];
  logic [127:0] stream [SLOTS][4];
  logic [63:0] mask [SLOTS];

  logic [SLOTS-1:0] available;
  logic [SW-1:0] low_free;
  logic [SW-1:0] high_free;
  logic [CW-1:0] restore_count;
  logic [CW-1:0] save_count;
  logic rs_take;
  logic sv_take;
  logic [SLOTS-1:0] rs_new;
  logic [SLOTS-1:0] sv_new;
  logic [SLOTS-1:0] new_slot;

  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] pick;
  logic [SW-1:0] pick_slot;
  logic [2:0] pick_block;
  logic issue;

  logic [SW-1:0] res_slot;
  logic [2:0] res_block;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // free slots, restores take the lowest and saves the highest; restores leave at least one to saves
  always_comb begin
    low_free = '0;
    high_free = '0;
    restore_count = '0;
    save_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      available[s] = !allocated[s] && requested[s] == present[s];
      restore_count = restore_count + CW'(allocated[s] && restore[s]);
      save_count = save_count + CW'(allocated[s] && !restore[s]);
    end
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (available[s]) begin
        low_free = SW'(s);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (available[s]) begin
        high_free = SW'(s);
      end
    end
  end

  assign rs_alloc_ready = !rst_q && |available && restore_count < CW'(SLOTS - 1);
  assign sv_alloc_ready = !rst_q && |available && save_count < CW'(3) && !(rs_alloc_valid && rs_alloc_ready && low_free == high_free);
  assign rs_alloc_slot = low_free;
  assign sv_alloc_slot = high_free;
  assign rs_take = rs_alloc_valid && rs_alloc_ready;
  assign sv_take = sv_alloc_valid && sv_alloc_ready;
  assign rs_new = rs_take ? SLOTS'(1) << low_free : '0;
  assign sv_new = sv_take ? SLOTS'(1) << high_free : '0;
  assign new_slot = rs_new | sv_new;

  // next block, restore slots first, then the oldest slot, then the lowest block
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      pending[s] = allocated[s] && requested[s] != 5'b11111;
    end
    candidate = |(pending & restore) ? pending & restore : pending & ~restore;
    for (int s = 0; s < SLOTS; s++) begin
      pick[s] = candidate[s] && !(|(candidate & older[s]));
    end
    pick_slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (pick[s]) begin
        pick_slot = SW'(s);
      end
    end
    pick_block = 3'd4;
    for (int b = 3; b >= 0; b--) begin
      if (!requested[pick_slot][b]) begin
        pick_block = b[2:0];
      end
    end
  end

  assign ks_req_valid = |candidate;
  assign ks_req_restore = restore[pick_slot];
  assign ks_req_key_slot = key_slot[pick_slot];
  assign ks_req_block = {5'b0, pick_block, 5'b0, ctx[pick_slot], 22'b0, addr[pick_slot], ctr[pick_slot]};
  assign ks_req_tag = {pick_slot, pick_block};
  assign issue = ks_req_valid && ks_req_ready;

  assign res_slot = ks_res_tag[SW+2:3];
  assign res_block = ks_res_tag[2:0];

  // slot state
  always_ff @(posedge clk) begin
    if (rst_q) begin
      allocated <= '0;
      restore <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        requested[s] <= 5'b0;
        present[s] <= 5'b0;
        older[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (new_slot[s]) begin
          allocated[s] <= 1'b1;
          restore[s] <= rs_new[s];
          requested[s] <= 5'b0;
          present[s] <= 5'b0;
        end else begin
          if ((sv_free_valid && sv_free_slot == SW'(s)) || (rs_free_valid && rs_free_slot == SW'(s))) begin
            allocated[s] <= 1'b0;
          end
          if (issue && pick_slot == SW'(s)) begin
            requested[s][pick_block] <= 1'b1;
          end
          if (ks_res_valid && res_slot == SW'(s)) begin
            present[s][res_block] <= 1'b1;
          end
        end
      end

      // older[i][j]: slot j was allocated before slot i
      for (int i = 0; i < SLOTS; i++) begin
        for (int j = 0; j < SLOTS; j++) begin
          if (i == j) begin
            older[i][j] <= 1'b0;
          end else if (new_slot[i] && new_slot[j]) begin
            older[i][j] <= rs_new[j];
          end else if (new_slot[i]) begin
            older[i][j] <= 1'b1;
          end else if (new_slot[j]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
    end
  end

  // slot fields
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rs_new[s]) begin
        ctx[s] <= rs_alloc_ctx;
        key_slot[s] <= rs_alloc_key_slot;
        addr[s] <= rs_alloc_addr;
        ctr[s] <= rs_alloc_ctr;
      end else if (sv_new[s]) begin
        ctx[s] <= sv_alloc_ctx;
        key_slot[s] <= sv_alloc_key_slot;
        addr[s] <= sv_alloc_addr;
        ctr[s] <= sv_alloc_ctr;
      end
    end
  end

  // results
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 4; b++) begin
        if (ks_res_valid && res_slot == SW'(s) && res_block == b[2:0]) begin
          stream[s][b] <= ks_res_data;
        end
      end
      if (ks_res_valid && res_slot == SW'(s) && res_block == 3'd4) begin
        mask[s] <= ks_res_data[127:64];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready[s] = allocated[s] && present[s] == 5'b11111;
    end
  end

  // reads
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sv_rd_ks[128 * b +: 128] = stream[sv_rd_slot][b];
    end
  end

  assign sv_rd_mask = mask[sv_rd_slot];
  assign rs_rd_ks = stream[rs_rd_slot][rs_rd_beat];
  assign rs_rd_mask = mask[rs_rd_slot];

endmodule
