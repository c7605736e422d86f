// hvar-fru package

package fru_pkg;

  // Sizes
  localparam int DATA_W = 512;
  localparam int KEY_W = 96;
  localparam int OFFSET_W = 13;
  localparam int LENGTH_W = 16;
  localparam int GRANULES = 256;
  localparam int PAGES = 256;
  localparam int PAGE_W = 8;
  localparam int SET_W = 6;
  localparam int WAY_W = 2;
  localparam int CONTEXT_W = WAY_W + SET_W;
  localparam int BANKS = 4;
  localparam int MAX_DATAGRAM_BYTES = 2048;

  // Rows of coverage, page table and pending granule that each bank holds in flops
  localparam int BANK_CACHED_ROWS = 2;

  // Scan chains per level
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CORE_CHAINS = 3;
  localparam int SCAN_CHAINS = PARTITION_CHAINS * (BANKS + 1) + TOP_CORE_CHAINS + 1;

  // Credits across partition boundaries
  localparam int LOOKUP_CREDITS = 6;
  localparam int RESULT_CREDITS = 6;
  localparam int CMD_CREDITS = 6;
  localparam int DGRAM_CREDITS = 6;
  localparam int EVENT_CREDITS = 4;

  // Overlap policies
  localparam logic [2:0] POLICY_FIRST = 3'd0;
  localparam logic [2:0] POLICY_LAST = 3'd1;
  localparam logic [2:0] POLICY_BSD = 3'd2;
  localparam logic [2:0] POLICY_BSD_RIGHT = 3'd3;
  localparam logic [2:0] POLICY_LINUX = 3'd4;
  localparam logic [2:0] POLICY_WINDOWS = 3'd5;
  localparam logic [2:0] POLICY_SOLARIS = 3'd6;

  // Result kinds, context to top
  localparam logic [1:0] RESULT_FRAGMENT = 2'd0;
  localparam logic [1:0] RESULT_RELEASE = 2'd1;
  localparam logic [1:0] RESULT_PASS = 2'd2;

  // Command kinds, top to bank
  localparam logic [1:0] CMD_BEAT = 2'd0;
  localparam logic [1:0] CMD_RELEASE = 2'd1;
  localparam logic [1:0] CMD_PASS = 2'd2;

  // Alert types
  localparam logic [3:0] ALERT_EVASION = 4'd1;
  localparam logic [3:0] ALERT_TIMEOUT = 4'd2;
  localparam logic [3:0] ALERT_SET_FULL = 4'd3;
  localparam logic [3:0] ALERT_NO_ROOM = 4'd4;
  localparam logic [3:0] ALERT_OVERSIZE = 4'd5;
  localparam logic [3:0] ALERT_STALE = 4'd6;
  localparam logic [3:0] ALERT_CUT = 4'd7;

endpackage
