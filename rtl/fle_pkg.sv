// Shared constants of the flow learning engine.
package fle_pkg;

  // TABLE WORD
  localparam int KEY_BITS = 104;
  localparam int FLOW_ID_LSB = 104;
  localparam int AGE_LSB = 124;
  localparam int VALID_BIT = 127;

  // PASS KINDS
  localparam logic [2:0] PASS_NEW = 3'd0;
  localparam logic [2:0] PASS_MOVE = 3'd1;
  localparam logic [2:0] PASS_RETRY = 3'd2;
  localparam logic [2:0] PASS_DELETE = 3'd3;
  localparam logic [2:0] PASS_CHECK = 3'd4;
  localparam logic [2:0] PASS_READ = 3'd5;

  // COMMAND OPS AND RESULTS
  localparam logic [1:0] OP_INSERT = 2'd1;
  localparam logic [1:0] OP_DELETE = 2'd2;
  localparam logic [1:0] OP_READ = 2'd3;

  localparam logic [2:0] STATUS_DONE = 3'd1;
  localparam logic [2:0] STATUS_PRESENT = 3'd2;
  localparam logic [2:0] STATUS_NOT_FOUND = 3'd3;
  localparam logic [2:0] STATUS_RETRY = 3'd4;

  // NOTIFY EVENTS
  localparam logic [1:0] NOTIFY_LEARNED = 2'd1;
  localparam logic [1:0] NOTIFY_DROPPED = 2'd2;
  localparam logic [1:0] NOTIFY_DELETED = 2'd3;

  // EFFECT OF A COMMIT ON ITS OWN KEY
  localparam logic [1:0] SUBJECT_NONE = 2'd0;
  localparam logic [1:0] SUBJECT_ADDED = 2'd1;
  localparam logic [1:0] SUBJECT_MOVED = 2'd2;
  localparam logic [1:0] SUBJECT_REMOVED = 2'd3;

  // MOVE COUNT AT WHICH AN ENTRY PARKS
  localparam logic [3:0] PARK_COUNT = 4'd8;

endpackage
