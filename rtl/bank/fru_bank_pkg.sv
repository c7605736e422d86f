// Bank partition types

package fru_bank_pkg;

  // Pool stage operations
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_WRITE = 3'd1;
  localparam logic [2:0] OP_OVERLAP = 3'd2;
  localparam logic [2:0] OP_COMPARE = 3'd3;
  localparam logic [2:0] OP_PASS = 3'd4;
  localparam logic [2:0] OP_RELEASE = 3'd5;

  // Jobs started when an operation leaves the pool stage
  localparam logic [1:0] JOB_NONE = 2'd0;
  localparam logic [1:0] JOB_READOUT = 2'd1;
  localparam logic [1:0] JOB_FLUSH = 2'd2;
  localparam logic [1:0] JOB_EVENT = 2'd3;

  // Sizes
  localparam int CREDITS = fru_pkg::CMD_CREDITS;
  localparam int QUEUE_ENTRIES = 8;
  localparam int OUT_ENTRIES = 8;
  localparam int WRITE_BUFFER_HALVES = 19;
  localparam int ALERT_ENTRIES = 4;
  localparam int VERDICT_LIMIT = 6;
  localparam int SLOT_W = (fru_pkg::BANK_CACHED_ROWS > 1) ? $clog2(fru_pkg::BANK_CACHED_ROWS) : 1;

  // Row slot for a read: a slot number past the last row, which the logic never forms, reads row 0
  function automatic logic [SLOT_W-1:0] row_slot(input logic [SLOT_W-1:0] slot);
    return (int'(slot) < fru_pkg::BANK_CACHED_ROWS) ? slot : '0;
  endfunction

  // Result of the coverage stage, kept with each queued command
  typedef struct packed {
    logic [2:0] op;
    logic [1:0] job;
    logic [SLOT_W-1:0] slot;
    logic       cached;
    logic       pass_sop;
    logic       whole;
    logic [7:0] page_low;
    logic [7:0] page_high;
    logic       push;
    logic       push_partner;
    logic       start_merge;
    logic       start_buffer;
    logic       start_partner;
    logic       end_pending;
    logic       end_buffer;
    logic       end_partner;
    logic [7:0] compare;
    logic [7:0] keep;
  } side_t;

endpackage
