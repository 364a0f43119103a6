// Sizes, codes and register addresses shared by the Kultarr-FCM units.
`ifndef FCM_TERMS
`define FCM_TERMS 46
`endif

package fcm_pkg;

  // SIZING
  localparam int TERMS = `FCM_TERMS;          // 32 to 64
  localparam int RULE_PAIRS = (TERMS + 1) / 2;
  localparam int MIN_FRAME_WORDS = 9;
  localparam int LENGTH_BITS = 10;            // frame length saturates at 1023
  localparam int INDEX_LIMIT = 64;            // content words compared

  // LINK CODES
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_RESIDUE = 32'hC704_DD7B;

  // SPI COMMANDS
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_READ_CLEAR = 8'h0B;

  // request kinds from the SPI slave to the bridge
  localparam logic [1:0] REQ_WRITE = 2'd0;
  localparam logic [1:0] REQ_READ = 2'd1;
  localparam logic [1:0] REQ_READ_CLEAR = 2'd2;
  localparam logic [1:0] REQ_COMMIT = 2'd3;

  // STATUS BYTE
  localparam logic [7:0] STATUS_NONE = 8'h00;
  localparam logic [7:0] STATUS_OK = 8'h80;
  localparam logic [7:0] STATUS_NOT_READY = 8'h81;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h82;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_LAST_WRITE = 16'h0003;
  localparam logic [15:0] ADDR_TERM_COUNT = 16'h0004;
  localparam logic [15:0] ADDR_MAX_LATENCY = 16'h0005;
  localparam logic [15:0] ADDR_RUNTS = 16'h0010;      // four, by class index
  localparam logic [15:0] ADDR_OVERFLOW = 16'h0014;
  localparam logic [15:0] ADDR_TERMS = 16'h0100;      // 4 words a term
  localparam logic [15:0] ADDR_COUNTERS = 16'h1000;   // {kind, set[2:0], rule[5:0]}
  localparam logic [15:0] ADDR_FLOWS = 16'h4000;      // 4 words an entry
  localparam logic [31:0] CHIP_ID = 32'h4643_4D03;   // revision 3 in the low byte

  // CLEAR SWEEP
  localparam int FLOW_ENTRIES = 512;
  localparam int COUNTER_WORDS = 256;

endpackage
