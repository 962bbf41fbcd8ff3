// LSU parameters and encodings
package lsu_pkg;

  // sizes
  localparam int LQ_DEPTH = 32;
  localparam int LQ_PTR_W = 6;
  localparam int MSHRS = 4;
  localparam int PA_W = 48;
  localparam int VPN_W = 52;
  localparam int PPN_W = 36;
  localparam int TAG_W = 35;
  localparam int LINE_W = 42;

  // access size codes
  localparam logic [2:0] SIZE_1 = 3'd0;
  localparam logic [2:0] SIZE_2 = 3'd1;
  localparam logic [2:0] SIZE_4 = 3'd2;
  localparam logic [2:0] SIZE_8 = 3'd3;
  localparam logic [2:0] SIZE_16 = 3'd4;

  // capability permission bits
  localparam int PERM_LOAD = 0;
  localparam int PERM_STORE = 1;
  localparam int PERM_LOAD_CAP = 2;
  localparam int PERM_STORE_CAP = 3;

  // fault codes
  localparam logic [3:0] FAULT_NONE = 4'd0;
  localparam logic [3:0] FAULT_TAG = 4'd1;
  localparam logic [3:0] FAULT_SEALED = 4'd2;
  localparam logic [3:0] FAULT_PERM = 4'd3;
  localparam logic [3:0] FAULT_BOUNDS = 4'd4;
  localparam logic [3:0] FAULT_MISALIGNED = 4'd5;
  localparam logic [3:0] FAULT_TRANSLATION = 4'd6;

  // cache line states
  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_E = 2'd2;
  localparam logic [1:0] STATE_M = 2'd3;

  // L2 message kinds
  localparam logic [1:0] REQ_GETS = 2'd0;
  localparam logic [1:0] REQ_GETM = 2'd1;
  localparam logic [1:0] WB_DIRTY = 2'd0;
  localparam logic [1:0] WB_CLEAN = 2'd1;
  localparam logic [1:0] WB_INV_DATA = 2'd2;
  localparam logic [1:0] WB_INV_ACK = 2'd3;
  localparam logic [1:0] INV_INVALIDATE = 2'd0;
  localparam logic [1:0] INV_DOWNGRADE = 2'd1;

  // L2 credits
  localparam int REQ_CREDITS = 4;
  localparam int WB_CREDITS = 8;
  localparam int FILL_CREDITS = 8;
  localparam int INV_CREDITS = 2;

  // ring register offsets
  localparam logic [3:0] RING_CTRL = 4'h0;
  localparam logic [3:0] RING_SNAPSHOT = 4'h1;
  localparam logic [3:0] RING_SQ_FULL = 4'h2;
  localparam logic [3:0] RING_BLOCKED_FWD = 4'h3;
  localparam logic [3:0] RING_FALSE_PARTIAL = 4'h4;
  localparam logic [3:0] RING_ORDER_CLEARS = 4'h5;

endpackage
