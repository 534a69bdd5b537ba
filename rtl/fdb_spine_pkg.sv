// Request and grant formats used inside the spine.
package fdb_spine_pkg;

  // REQUEST KINDS
  // The pipe kinds equal lrn_op, so a pipe request converts without logic.
  typedef enum logic [2:0] {
    KIND_LEARN = 3'd0,
    KIND_MOVE = 3'd1,
    KIND_DELETE_KEY = 3'd2,
    KIND_DELETE_BUCKET = 3'd3,
    KIND_INSERT_ANY = 3'd4
  } kind_t;

  localparam int REQUESTERS = 5;
  localparam int CONTROL = 4;             // requester number of the control port

  // WAITING REQUEST
  typedef struct packed {
    kind_t           kind;
    logic [57:0]     key;                 // {fid, mac}
    logic [8:0]      dest;
    logic            static_entry;
    logic [3:0][7:0] index;
    logic [3:0][1:0] occupancy;
    logic [1:0]      subtable;
    logic [7:0]      bucket;
    logic [3:0][1:0] inject;              // per pipe copy, control port only
  } request_t;

  // GRANT OF ONE FRAME
  typedef struct packed {
    logic            valid;
    logic            inserts;
    kind_t           kind;
    logic [1:0]      subtable;
    logic [57:0]     key;
    logic [3:0][7:0] index;
    logic [3:0]      charge;
  } grant_t;

endpackage
