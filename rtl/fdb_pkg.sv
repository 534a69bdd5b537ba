// Shared sizes and codes of the address table.
package fdb_pkg;

  // TABLE SIZE
  localparam int MAX_SUBTABLES = 4;
  localparam int BUCKETS = 256;
  localparam int INDEX_BITS = 8;
  localparam int KEY_BITS = 58;           // {fid, mac}
  localparam int KEY_DATA_BITS = 118;     // two {valid, fid, mac}
  localparam int KEY_WORD_BITS = 128;
  localparam int DEST_DATA_BITS = 20;     // two {static, dest}
  localparam int DEST_WORD_BITS = 32;
  localparam int FRAME_CYCLES = 8;

  // FRAME PHASES OF THE SRAM CLOCK EDGE
  localparam logic [2:0] PHASE_MAINT_READ = 3'd0;
  localparam logic [2:0] PHASE_MAINT_WRITE = 3'd5;

  // BROADCAST OPERATIONS
  typedef enum logic [1:0] {
    OP_INSERT = 2'd0,
    OP_INSERT_ANY = 2'd1,
    OP_DELETE_KEY = 2'd2,
    OP_DELETE_BUCKET = 2'd3
  } op_t;

  // ERROR INJECTION ON A BROADCAST WRITE
  typedef enum logic [1:0] {
    INJECT_NONE = 2'd0,
    INJECT_KEY_SINGLE = 2'd1,
    INJECT_KEY_DOUBLE = 2'd2,
    INJECT_DEST_DOUBLE = 2'd3
  } inject_t;

endpackage
