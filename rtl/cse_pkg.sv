package cse_pkg;

  // sizing
  parameter int N_ROUND_UNITS = 1;

  // Keystream line slots and restore slots. With more round units a restore line waits mostly for its data
  // read and stored tag, so more lines are kept in flight to cover the read latency. A restore slot is named
  // by three bits of fb_rq_tag, so there are at most eight.
  parameter int KS_SLOTS = (N_ROUND_UNITS == 1) ? 4 : 6;
  parameter int KS_W = $clog2(KS_SLOTS);
  parameter int RESTORE_SLOTS = (N_ROUND_UNITS == 3) ? 8 : 6;

  // field widths
  parameter int CTX_W = 3;
  parameter int ADDR_W = 34;
  parameter int CTR_W = 56;
  parameter int LINE_INDEX_W = 21;
  parameter int NODE_INDEX_W = 18;
  parameter int NODE_ADDR_W = 21;
  parameter int ID_W = 6;
  parameter int FB_TAG_W = 6;

  // counter block indices
  parameter logic [7:0] BLOCK_MASK_LINE = 8'd4;
  parameter logic [7:0] BLOCK_MASK_NODE = 8'd5;

  // memory spaces
  parameter logic [1:0] SPACE_DATA = 2'd0;
  parameter logic [1:0] SPACE_MAC = 2'd1;
  parameter logic [1:0] SPACE_NODE = 2'd2;

endpackage
