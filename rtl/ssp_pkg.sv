// SSP proxy constants

package ssp_pkg;

  // sizes
  localparam int TAGS = 64;
  localparam int TAG_BITS = 6;
  localparam int GEN_BITS = 10;
  localparam int PAGES = 16;
  localparam int DATA_PAGES = 12;
  localparam int PAGE_BITS = 4;
  localparam int WORD_ADDR_BITS = 11;
  localparam int BANKS = 8;
  localparam int BANK_ROWS = 256;
  localparam int RSP_SLOTS = 16;
  localparam int RSP_SLOT_BYTES = 128;
  localparam int CMD_SLOT_BYTES = 32;
  localparam int CREDIT_MAX = 2;
  localparam int MAX_BURST_PAGES = 4;

  // fixed slot pages
  localparam logic [3:0] CMD_PAGE_BASE = 4'd12;
  localparam logic [3:0] RSP_PAGE_BASE = 4'd14;

  // primitive dwords: K28.5 in byte 3, code in byte 2
  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [3:0] CTRL_PRIM = 4'b1000;
  localparam logic [15:0] PRIM_FILL = 16'h4A4A;

  localparam logic [7:0] P_ALIGN0 = 8'h01;
  localparam logic [7:0] P_ALIGN1 = 8'h02;
  localparam logic [7:0] P_ALIGN2 = 8'h03;
  localparam logic [7:0] P_ALIGN3 = 8'h04;
  localparam logic [7:0] P_NOTIFY = 8'h05;
  localparam logic [7:0] P_SOF = 8'h10;
  localparam logic [7:0] P_EOF = 8'h11;
  localparam logic [7:0] P_SOAF = 8'h12;
  localparam logic [7:0] P_EOAF = 8'h13;
  localparam logic [7:0] P_ACK = 8'h20;
  localparam logic [7:0] P_NAK = 8'h21;
  localparam logic [7:0] P_RRDY = 8'h22;
  localparam logic [7:0] P_OPEN_ACCEPT = 8'h30;
  localparam logic [7:0] P_OPEN_REJECT = 8'h31;
  localparam logic [7:0] P_DONE = 8'h32;
  localparam logic [7:0] P_CLOSE = 8'h33;
  localparam logic [7:0] P_BREAK = 8'h34;

  // address frame types
  localparam logic [7:0] AF_IDENTIFY = 8'h00;
  localparam logic [7:0] AF_OPEN = 8'h01;

  // SSP frame types
  localparam logic [7:0] FT_DATA = 8'h01;
  localparam logic [7:0] FT_XFER_RDY = 8'h05;
  localparam logic [7:0] FT_COMMAND = 8'h06;
  localparam logic [7:0] FT_RESPONSE = 8'h07;
  localparam logic [7:0] FT_TASK = 8'h16;

  // CDB operation codes
  localparam logic [7:0] OP_WRITE10 = 8'h2A;
  localparam logic [7:0] OP_WRITE16 = 8'h8A;

  // SCSI status
  localparam logic [7:0] ST_GOOD = 8'h00;
  localparam logic [7:0] ST_TASK_SET_FULL = 8'h28;

  // backend record types
  localparam logic [3:0] REC_COMMAND = 4'h1;
  localparam logic [3:0] REC_DATA = 4'h2;
  localparam logic [3:0] REC_ABORT = 4'h3;
  localparam logic [3:0] REC_RESPONSE = 4'h4;
  localparam logic [3:0] REC_ABORT_DONE = 4'h5;

  // scrambler and CRC
  localparam logic [15:0] SCRAMBLE_SEED = 16'hFFFF;
  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_SEED = 32'hFFFFFFFF;

  // register offsets
  localparam logic [11:0] R_ID = 12'h000;
  localparam logic [11:0] R_CONTROL = 12'h004;
  localparam logic [11:0] R_MAX_BURST = 12'h008;
  localparam logic [11:0] R_RESEQ_LIMIT = 12'h00C;
  localparam logic [11:0] R_ACK_TIMEOUT = 12'h010;
  localparam logic [11:0] R_DONE_TIMEOUT = 12'h014;
  localparam logic [11:0] R_PORT_A_ADDR_LO = 12'h018;
  localparam logic [11:0] R_PORT_A_ADDR_HI = 12'h01C;
  localparam logic [11:0] R_PORT_B_ADDR_LO = 12'h020;
  localparam logic [11:0] R_PORT_B_ADDR_HI = 12'h024;
  localparam logic [11:0] R_STATUS = 12'h040;
  localparam logic [11:0] R_IRQ_STATUS = 12'h044;
  localparam logic [11:0] R_IRQ_ENABLE = 12'h048;
  localparam logic [11:0] R_CNT_COMMANDS = 12'h050;
  localparam logic [11:0] R_CNT_XFER_RDY = 12'h054;
  localparam logic [11:0] R_CNT_DATA_FRAMES = 12'h058;
  localparam logic [11:0] R_CNT_CRC_ERRORS = 12'h05C;
  localparam logic [11:0] R_CNT_NAK_RECEIVED = 12'h060;
  localparam logic [11:0] R_CNT_ACK_TIMEOUTS = 12'h064;
  localparam logic [11:0] R_CNT_TASK_SET_FULL = 12'h068;
  localparam logic [11:0] R_CNT_RESPONSES_CUT = 12'h06C;
  localparam logic [11:0] R_CNT_DATA_DROPPED = 12'h070;
  localparam logic [11:0] R_CNT_RECORDS_RESENT = 12'h074;

  localparam logic [31:0] ID_VALUE = 32'h5353_5001;

  // register defaults
  localparam logic [2:0] DEFAULT_MAX_BURST = 3'd4;
  localparam logic [19:0] DEFAULT_ACK_TIMEOUT = 20'd150000;
  localparam logic [11:0] DEFAULT_DONE_TIMEOUT = 12'd64;
  localparam logic [63:0] DEFAULT_PORT_A_ADDR = 64'h5000_C500_1234_5670;
  localparam logic [63:0] DEFAULT_PORT_B_ADDR = 64'h5000_C500_1234_5671;

  // interrupt bits
  localparam int IRQ_CRC_ERROR = 0;
  localparam int IRQ_NAK_RECEIVED = 1;
  localparam int IRQ_ACK_TIMEOUT = 2;
  localparam int IRQ_LANE_A_LOST = 3;
  localparam int IRQ_LANE_B_LOST = 4;
  localparam int IRQ_BACKEND_IDLE = 5;
  localparam int IRQ_RESPONSE_CUT = 6;
  localparam int IRQ_TASK_SET_FULL = 7;
  localparam int IRQ_DATA_DROPPED = 8;

endpackage
