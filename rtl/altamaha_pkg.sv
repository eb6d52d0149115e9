// Sizes, field positions and register offsets shared by every level of the quad.
package altamaha_pkg;

  // SIZING
  // Read paths from each ingress port into the crossbar (2: one per VC, 1: both VCs share one).
  localparam int READ_PATHS = 1;

  localparam int NUM_PORTS  = 4;
  localparam int NUM_PLANES = 4;
  localparam int NUM_VCS    = 2;
  localparam int NUM_REQ    = NUM_PORTS * READ_PATHS;
  localparam int REQ_W      = $clog2(NUM_REQ);

  // FLIT
  localparam int DATA_W  = 256;
  localparam int LANE_W  = 64;
  localparam int LANES   = DATA_W / LANE_W;
  localparam int SB_W    = 16;
  localparam int LEN_W   = 5;
  localparam int GROUP_W = 6;
  localparam int GROUPS  = 64;
  localparam int PLANE_W = 2;

  // Sideband bit positions
  localparam int SB_HEAD   = 0;
  localparam int SB_TAIL   = 1;
  localparam int SB_LEN_LO = 2;
  localparam int SB_LEN_HI = 6;
  localparam int SB_GRP_LO = 7;
  localparam int SB_GRP_HI = 12;
  localparam int SB_POISON = 13;

  localparam int MIN_LEN = 2;
  localparam int MAX_LEN = 16;

  // VC BUFFERS AND CREDITS
  localparam int BUF_DEPTH     = 64;
  localparam int BUF_AW        = 6;
  localparam int ADAPT_CREDITS = 64;
  localparam int ESC_CREDITS   = 48;
  localparam int ESC_RESERVE   = MAX_LEN;
  localparam int PLANE_CRD_W   = 7;
  localparam int QDEPTH_W      = 6;

  // SEC-DED
  localparam int LANE_CHECK_W = 8;
  localparam int SB_CHECK_W   = 6;

  // FLOW TABLE
  localparam int FT_DEPTH = 256;
  localparam int FT_AW    = 8;
  localparam int TS_W     = 13;
  localparam int TAG_W    = 16;
  localparam int GAP_W    = 12;

  // Plane load figure: holders (requesters that hold or queue the plane), then reported depth
  localparam int HOLD_W = $clog2(NUM_REQ + 1);
  localparam int LOAD_W = HOLD_W + QDEPTH_W;

  // Health lookup ports of one ingress: the head, then one front check per read path
  localparam int LOOKUPS = 1 + READ_PATHS;

  // Scan chains owned by each partition and by the top's own logic
  localparam int CHAINS = 4;

  // REGISTER MAP (byte addresses, 12-bit space)
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h004;
  localparam logic [11:0] REG_HASH_SEED = 12'h008;
  localparam logic [11:0] REG_IDLE_GAP  = 12'h00C;
  localparam logic [11:0] REG_TIMER_DIV = 12'h010;
  localparam logic [11:0] REG_ERR_INJ   = 12'h014;
  localparam logic [11:0] REG_PORT_BASE = 12'h100;
  localparam logic [11:0] REG_PLANE_BASE = 12'h200;
  localparam logic [11:0] REG_HEALTH_BASE = 12'h300;

  localparam logic [31:0] ID_VALUE = 32'h414C_5851;

  localparam logic [GAP_W-1:0] IDLE_GAP_RESET  = 12'd64;
  localparam logic [15:0]      TIMER_DIV_RESET = 16'd255;

endpackage
