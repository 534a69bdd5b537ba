// One pipe's copy of the learned-address table.
module fdb_table #(
  parameter int SUBTABLES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // LOOKUPS FROM THE PARSER
  input  logic        lkp_valid,
  input  logic        lkp_learn,
  input  logic [47:0] lkp_mac,
  input  logic [9:0]  lkp_fid,
  input  logic [8:0]  lkp_port,
  output logic        lkp_ready,

  // RESULTS TO THE FORWARDING STAGE
  output logic        res_valid,
  output logic        res_hit,
  output logic [8:0]  res_dest,
  output logic        res_static,
  output logic        res_move,
  output logic        res_learn,
  output logic        res_error,

  // LEARN REQUESTS TO THE SPINE
  output logic        lrn_valid,
  output logic [1:0]  lrn_op,
  output logic [47:0] lrn_mac,
  output logic [9:0]  lrn_fid,
  output logic [8:0]  lrn_port,
  output logic [31:0] lrn_index,
  output logic [7:0]  lrn_occ,
  output logic [1:0]  lrn_table,
  input  logic        lrn_ready,

  // WRITE BROADCAST FROM THE SPINE
  input  logic        wb_valid,
  input  logic [1:0]  wb_op,
  input  logic [47:0] wb_mac,
  input  logic [9:0]  wb_fid,
  input  logic [8:0]  wb_dest,
  input  logic        wb_static,
  input  logic [1:0]  wb_table,
  input  logic [7:0]  wb_index,
  input  logic        wb_frame,
  input  logic [1:0]  wb_inject,

  // STATUS TO THE SPINE
  output logic        sts_ready,
  output logic        sts_applied,
  output logic        sts_recovery,
  output logic        sts_corrected,
  output logic        sts_uncorrectable,
  output logic        sts_lookup_dropped,
  output logic        sts_learn_dropped,

  // SCAN
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
