// Input registers of the four pipes and the control port.
module fdb_spine_intake
  import fdb_spine_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // PIPE REQUESTS
  input  logic [3:0]                 lrn_valid,
  input  logic [3:0][1:0]            lrn_op,
  input  logic [3:0][47:0]           lrn_mac,
  input  logic [3:0][9:0]            lrn_fid,
  input  logic [3:0][8:0]            lrn_port,
  input  logic [3:0][31:0]           lrn_index,
  input  logic [3:0][7:0]            lrn_occ,
  input  logic [3:0][1:0]            lrn_table,
  output logic [3:0]                 lrn_ready,

  // CONTROL REQUEST
  input  logic                       control_issue,
  input  request_t                   control_request,

  // LANDINGS
  input  logic [2:0]                 phase,
  input  grant_t                     history_b,

  // CHECK STAGE
  input  logic [3:0]                 check_valid_next,
  output logic [REQUESTERS-1:0]      input_valid,
  output request_t [REQUESTERS-1:0]  input_request,
  output logic [REQUESTERS-1:0]      input_stale
);

  logic [3:0] take;
  logic [REQUESTERS-1:0] load;
  request_t [REQUESTERS-1:0] arriving;

  assign take = lrn_valid & lrn_ready;

  // VALID AND READY
  // A requester holds one request in the spine, so ready waits for both stages to empty.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lrn_ready <= '0;
      input_valid <= '0;
    end else begin
      lrn_ready <= ~take & ~check_valid_next;
      input_valid <= {control_issue, take};
    end
  end

  // REQUESTS HELD AT THE PINS
  // A request that waits at the pins while a write lands was read before that landing, and the
  // grant history has moved on by its take. Two landings make it stale: an identical DELETE_BUCKET
  // for a DELETE_BUCKET, and any write that inserts its key for a learn. Each pipe keeps a stale
  // flag: set in the landing cycle (phase 1, B's last) against the pins of the cycle before, and
  // passed to the input stage with the take. Both compares read registers, to keep them off the
  // pins' paths: the bucket compare a copy of its own, the key compare the input register, which
  // also loads while a request waits at the pins. In the cycle after a take the pins still show
  // the request taken, which must not mark the next one.
  logic [3:0] took;
  logic [3:0] pin_waiting;
  logic [3:0][1:0] pin_op;
  logic [3:0][1:0] pin_table;
  logic [3:0][31:0] pin_index;
  logic [3:0] pin_stale;
  logic [3:0] landed;
  logic [3:0] stale;
  logic landing;
  logic landing_insert;

  assign landing = (phase == 3'd1) && history_b.valid && (history_b.kind == KIND_DELETE_BUCKET);
  assign landing_insert = (phase == 3'd1) && history_b.valid && history_b.inserts;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      landed[p] = pin_waiting[p]
        && ((landing && (pin_op[p] == 2'(KIND_DELETE_BUCKET)) && (pin_table[p] == history_b.subtable)
             && (pin_index[p][8 * pin_table[p] +: 8] == history_b.index[history_b.subtable]))
         || (landing_insert && (pin_op[p] == 2'(KIND_LEARN))
             && (input_request[p].key == history_b.key)));
      stale[p] = pin_stale[p] || landed[p];
    end
  end

  always_ff @(posedge clk) begin
    pin_op <= lrn_op;
    pin_table <= lrn_table;
    pin_index <= lrn_index;
    if (!reset_n) begin
      took <= '0;
      pin_waiting <= '0;
      pin_stale <= '0;
      input_stale <= '0;
    end else begin
      took <= take;
      pin_waiting <= lrn_valid & ~take & ~took;
      pin_stale <= stale & lrn_valid & ~take;
      input_stale <= {1'b0, stale & take};
    end
  end

  // PIPE FORMAT
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      arriving[p].kind = kind_t'({1'b0, lrn_op[p]});
      arriving[p].key = {lrn_fid[p], lrn_mac[p]};
      arriving[p].dest = lrn_port[p];
      arriving[p].static_entry = 1'b0;
      arriving[p].index = lrn_index[p];
      arriving[p].occupancy = lrn_occ[p];
      arriving[p].subtable = lrn_table[p];
      arriving[p].bucket = '0;
      arriving[p].inject = '0;
    end
    arriving[CONTROL] = control_request;
  end

  // DATA REGISTERS
  // Loaded whenever the requester is ready or a request waits at its pins: the data matter with
  // input_valid, and to the stale flag's key compare.
  assign load = {control_issue, lrn_ready | lrn_valid};

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_input
    logic gated_clk;
    request_t held;

    fdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[r]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= arriving[r];
    end

    assign input_request[r] = held;
  end

endmodule
