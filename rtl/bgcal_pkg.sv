// Bluefin-BGCAL package

package bgcal_pkg;

  // correction order, 2 to 4
  localparam int CORR_ORDER = 4;

  // lanes and widths
  localparam int LANES = 8;
  localparam int XW = 12;
  localparam int YW = 14;
  localparam int CW = 16;
  localparam int AW = 32;
  localparam int REG_AW = 11;
  localparam int LANE_CHAINS = 4;
  localparam int TOP_CHAINS = 3;
  localparam int CHAINS = TOP_CHAINS + LANES * LANE_CHAINS;

  // pipeline depths
  localparam int LANE_LATENCY = 11;
  localparam int BLOCK_LATENCY = 16;

  // lane register map
  localparam logic [10:0] LANE_OFFSET_ACC = 11'h400;
  localparam logic [10:0] LANE_GAIN_ACC = 11'h401;
  localparam logic [10:0] LANE_C2_ACC = 11'h402;
  localparam logic [10:0] LANE_C3_ACC = 11'h403;
  localparam logic [10:0] LANE_C4_ACC = 11'h404;
  localparam logic [10:0] LANE_TAU = 11'h405;
  localparam logic [10:0] LANE_STEP_A = 11'h406;
  localparam logic [10:0] LANE_STEP_B = 11'h407;
  localparam logic [10:0] LANE_STEP_C = 11'h408;
  localparam logic [10:0] LANE_GRANTS_TAKEN = 11'h409;
  localparam logic [10:0] LANE_GRANTS_DROPPED = 11'h40A;
  localparam logic [10:0] LANE_UPDATES_DONE = 11'h40B;
  localparam logic [10:0] LANE_STATUS = 11'h40C;
  localparam logic [10:0] LANE_LAST_REG = 11'h40C;

  // top register map
  localparam logic [10:0] TOP_ID = 11'h000;
  localparam logic [10:0] TOP_CTRL = 11'h001;
  localparam logic [10:0] TOP_UPD_PERIOD = 11'h002;
  localparam logic [10:0] TOP_STATUS = 11'h003;
  localparam logic [10:0] TOP_SLOTS_GRANTED = 11'h050;
  localparam logic [10:0] TOP_SIGNS_SENT = 11'h051;
  localparam logic [31:0] ID_VALUE = 32'h4243_0001;

  // packet fields
  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] TARGET_TOP = 4'h8;
  localparam logic [3:0] TARGET_ALL = 4'hF;
  localparam logic [3:0] STATUS_OK = 4'h0;
  localparam logic [3:0] STATUS_BAD = 4'h1;
  localparam logic [3:0] STATUS_TIMEOUT = 4'h2;
  localparam logic [3:0] STATUS_ABORTED = 4'h3;
  localparam int PACKET_TIMEOUT = 256;

endpackage
