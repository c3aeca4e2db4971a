// Shared sizes and codes of the demodulator.
package nutria_pkg;

  // LANE DATAPATH
  localparam int LANE_BITS = 14;                 // lane datapath width, 10 to 14
  localparam int SIGMA_BITS = 2 * LANE_BITS;     // noise variance at the lane's scale
  localparam int LLR_BITS = 6;
  localparam int LLRS_PER_SC = 6;
  localparam int LANE_LLR_BITS = LLR_BITS * LLRS_PER_SC;  // 36
  localparam int LANE_DEPTH = 9;                 // input register edge to output edge

  // SCAN
  localparam int LANE_SCAN_CHAINS = 8;
  localparam int TOP_CORE_CHAINS = 14;
  localparam int TOP_AHB_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS = TOP_CORE_CHAINS + TOP_AHB_CHAINS;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * LANE_SCAN_CHAINS;

  // SYMBOL GEOMETRY
  localparam int BEATS_PER_SYMBOL = 256;
  localparam int CLUSTERS = 60;
  localparam int SUBCHANNELS = 30;
  localparam int READ_BEATS = 180;
  localparam int PILOT_READS = 30;

  // MODULATION CODES
  localparam logic [1:0] MOD_QPSK = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;
  localparam logic [1:0] MOD_NONE = 2'd3;          // subchannel not allocated, LLRs zero

endpackage
