// Four table partitions around the learning spine.
module fdb_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_mgmt,
  input  logic        rst_mgmt_n,

  // PIPE 0
  input  logic        pipe0_lkp_valid,
  input  logic        pipe0_lkp_learn,
  input  logic [47:0] pipe0_lkp_mac,
  input  logic [9:0]  pipe0_lkp_fid,
  input  logic [8:0]  pipe0_lkp_port,
  output logic        pipe0_lkp_ready,
  output logic        pipe0_res_valid,
  output logic        pipe0_res_hit,
  output logic [8:0]  pipe0_res_dest,
  output logic        pipe0_res_static,
  output logic        pipe0_res_move,
  output logic        pipe0_res_learn,
  output logic        pipe0_res_error,

  // PIPE 1
  input  logic        pipe1_lkp_valid,
  input  logic        pipe1_lkp_learn,
  input  logic [47:0] pipe1_lkp_mac,
  input  logic [9:0]  pipe1_lkp_fid,
  input  logic [8:0]  pipe1_lkp_port,
  output logic        pipe1_lkp_ready,
  output logic        pipe1_res_valid,
  output logic        pipe1_res_hit,
  output logic [8:0]  pipe1_res_dest,
  output logic        pipe1_res_static,
  output logic        pipe1_res_move,
  output logic        pipe1_res_learn,
  output logic        pipe1_res_error,

  // PIPE 2
  input  logic        pipe2_lkp_valid,
  input  logic        pipe2_lkp_learn,
  input  logic [47:0] pipe2_lkp_mac,
  input  logic [9:0]  pipe2_lkp_fid,
  input  logic [8:0]  pipe2_lkp_port,
  output logic        pipe2_lkp_ready,
  output logic        pipe2_res_valid,
  output logic        pipe2_res_hit,
  output logic [8:0]  pipe2_res_dest,
  output logic        pipe2_res_static,
  output logic        pipe2_res_move,
  output logic        pipe2_res_learn,
  output logic        pipe2_res_error,

  // PIPE 3
  input  logic        pipe3_lkp_valid,
  input  logic        pipe3_lkp_learn,
  input  logic [47:0] pipe3_lkp_mac,
  input  logic [9:0]  pipe3_lkp_fid,
  input  logic [8:0]  pipe3_lkp_port,
  output logic        pipe3_lkp_ready,
  output logic        pipe3_res_valid,
  output logic        pipe3_res_hit,
  output logic [8:0]  pipe3_res_dest,
  output logic        pipe3_res_static,
  output logic        pipe3_res_move,
  output logic        pipe3_res_learn,
  output logic        pipe3_res_error,

  // MANAGEMENT PORT
  input  logic        mgmt_req,
  input  logic        mgmt_write,
  input  logic [15:0] mgmt_addr,
  input  logic [31:0] mgmt_wdata,
  output logic        mgmt_ack,
  output logic [31:0] mgmt_rdata,
  output logic        mgmt_error,

  // SCAN
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // PARTITION TO SPINE WIRES
  logic [3:0]       partition_rst_n;
  logic [3:0]       lrn_valid;
  logic [3:0][1:0]  lrn_op;
  logic [3:0][47:0] lrn_mac;
  logic [3:0][9:0]  lrn_fid;
  logic [3:0][8:0]  lrn_port;
  logic [3:0][31:0] lrn_index;
  logic [3:0][7:0]  lrn_occ;
  logic [3:0][1:0]  lrn_table;
  logic [3:0]       lrn_ready;
  logic [3:0]       wb_valid;
  logic [3:0][1:0]  wb_op;
  logic [3:0][47:0] wb_mac;
  logic [3:0][9:0]  wb_fid;
  logic [3:0][8:0]  wb_dest;
  logic [3:0]       wb_static;
  logic [3:0][1:0]  wb_table;
  logic [3:0][7:0]  wb_index;
  logic [3:0]       wb_frame;
  logic [3:0][1:0]  wb_inject;
  logic [3:0]       sts_ready;
  logic [3:0]       sts_applied;
  logic [3:0]       sts_recovery;
  logic [3:0]       sts_corrected;
  logic [3:0]       sts_uncorrectable;
  logic [3:0]       sts_lookup_dropped;
  logic [3:0]       sts_learn_dropped;

  // PIPE 0
  fdb_table u_pipe0 (
    .clk                (clk),
    .rst_n              (partition_rst_n[0]),
    .lkp_valid          (pipe0_lkp_valid),
    .lkp_learn          (pipe0_lkp_learn),
    .lkp_mac            (pipe0_lkp_mac),
    .lkp_fid            (pipe0_lkp_fid),
    .lkp_port           (pipe0_lkp_port),
    .lkp_ready          (pipe0_lkp_ready),
    .res_valid          (pipe0_res_valid),
    .res_hit            (pipe0_res_hit),
    .res_dest           (pipe0_res_dest),
    .res_static         (pipe0_res_static),
    .res_move           (pipe0_res_move),
    .res_learn          (pipe0_res_learn),
    .res_error          (pipe0_res_error),
    .lrn_valid          (lrn_valid[0]),
    .lrn_op             (lrn_op[0]),
    .lrn_mac            (lrn_mac[0]),
    .lrn_fid            (lrn_fid[0]),
    .lrn_port           (lrn_port[0]),
    .lrn_index          (lrn_index[0]),
    .lrn_occ            (lrn_occ[0]),
    .lrn_table          (lrn_table[0]),
    .lrn_ready          (lrn_ready[0]),
    .wb_valid           (wb_valid[0]),
    .wb_op              (wb_op[0]),
    .wb_mac             (wb_mac[0]),
    .wb_fid             (wb_fid[0]),
    .wb_dest            (wb_dest[0]),
    .wb_static          (wb_static[0]),
    .wb_table           (wb_table[0]),
    .wb_index           (wb_index[0]),
    .wb_frame           (wb_frame[0]),
    .wb_inject          (wb_inject[0]),
    .sts_ready          (sts_ready[0]),
    .sts_applied        (sts_applied[0]),
    .sts_recovery       (sts_recovery[0]),
    .sts_corrected      (sts_corrected[0]),
    .sts_uncorrectable  (sts_uncorrectable[0]),
    .sts_lookup_dropped (sts_lookup_dropped[0]),
    .sts_learn_dropped  (sts_learn_dropped[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3:0]),
    .scan_out           (scan_out[3:0])
  );

  // PIPE 1
  fdb_table u_pipe1 (
    .clk                (clk),
    .rst_n              (partition_rst_n[1]),
    .lkp_valid          (pipe1_lkp_valid),
    .lkp_learn          (pipe1_lkp_learn),
    .lkp_mac            (pipe1_lkp_mac),
    .lkp_fid            (pipe1_lkp_fid),
    .lkp_port           (pipe1_lkp_port),
    .lkp_ready          (pipe1_lkp_ready),
    .res_valid          (pipe1_res_valid),
    .res_hit            (pipe1_res_hit),
    .res_dest           (pipe1_res_dest),
    .res_static         (pipe1_res_static),
    .res_move           (pipe1_res_move),
    .res_learn          (pipe1_res_learn),
    .res_error          (pipe1_res_error),
    .lrn_valid          (lrn_valid[1]),
    .lrn_op             (lrn_op[1]),
    .lrn_mac            (lrn_mac[1]),
    .lrn_fid            (lrn_fid[1]),
    .lrn_port           (lrn_port[1]),
    .lrn_index          (lrn_index[1]),
    .lrn_occ            (lrn_occ[1]),
    .lrn_table          (lrn_table[1]),
    .lrn_ready          (lrn_ready[1]),
    .wb_valid           (wb_valid[1]),
    .wb_op              (wb_op[1]),
    .wb_mac             (wb_mac[1]),
    .wb_fid             (wb_fid[1]),
    .wb_dest            (wb_dest[1]),
    .wb_static          (wb_static[1]),
    .wb_table           (wb_table[1]),
    .wb_index           (wb_index[1]),
    .wb_frame           (wb_frame[1]),
    .wb_inject          (wb_inject[1]),
    .sts_ready          (sts_ready[1]),
    .sts_applied        (sts_applied[1]),
    .sts_recovery       (sts_recovery[1]),
    .sts_corrected      (sts_corrected[1]),
    .sts_uncorrectable  (sts_uncorrectable[1]),
    .sts_lookup_dropped (sts_lookup_dropped[1]),
    .sts_learn_dropped  (sts_learn_dropped[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:4]),
    .scan_out           (scan_out[7:4])
  );

  // PIPE 2
  fdb_table u_pipe2 (
    .clk                (clk),
    .rst_n              (partition_rst_n[2]),
    .lkp_valid          (pipe2_lkp_valid),
    .lkp_learn          (pipe2_lkp_learn),
    .lkp_mac            (pipe2_lkp_mac),
    .lkp_fid            (pipe2_lkp_fid),
    .lkp_port           (pipe2_lkp_port),
    .lkp_ready          (pipe2_lkp_ready),
    .res_valid          (pipe2_res_valid),
    .res_hit            (pipe2_res_hit),
    .res_dest           (pipe2_res_dest),
    .res_static         (pipe2_res_static),
    .res_move           (pipe2_res_move),
    .res_learn          (pipe2_res_learn),
    .res_error          (pipe2_res_error),
    .lrn_valid          (lrn_valid[2]),
    .lrn_op             (lrn_op[2]),
    .lrn_mac            (lrn_mac[2]),
    .lrn_fid            (lrn_fid[2]),
    .lrn_port           (lrn_port[2]),
    .lrn_index          (lrn_index[2]),
    .lrn_occ            (lrn_occ[2]),
    .lrn_table          (lrn_table[2]),
    .lrn_ready          (lrn_ready[2]),
    .wb_valid           (wb_valid[2]),
    .wb_op              (wb_op[2]),
    .wb_mac             (wb_mac[2]),
    .wb_fid             (wb_fid[2]),
    .wb_dest            (wb_dest[2]),
    .wb_static          (wb_static[2]),
    .wb_table           (wb_table[2]),
    .wb_index           (wb_index[2]),
    .wb_frame           (wb_frame[2]),
    .wb_inject          (wb_inject[2]),
    .sts_ready          (sts_ready[2]),
    .sts_applied        (sts_applied[2]),
    .sts_recovery       (sts_recovery[2]),
    .sts_corrected      (sts_corrected[2]),
    .sts_uncorrectable  (sts_uncorrectable[2]),
    .sts_lookup_dropped (sts_lookup_dropped[2]),
    .sts_learn_dropped  (sts_learn_dropped[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[11:8]),
    .scan_out           (scan_out[11:8])
  );

  // PIPE 3
  fdb_table u_pipe3 (
    .clk                (clk),
    .rst_n              (partition_rst_n[3]),
    .lkp_valid          (pipe3_lkp_valid),
    .lkp_learn          (pipe3_lkp_learn),
    .lkp_mac            (pipe3_lkp_mac),
    .lkp_fid            (pipe3_lkp_fid),
    .lkp_port           (pipe3_lkp_port),
    .lkp_ready          (pipe3_lkp_ready),
    .res_valid          (pipe3_res_valid),
    .res_hit            (pipe3_res_hit),
    .res_dest           (pipe3_res_dest),
    .res_static         (pipe3_res_static),
    .res_move           (pipe3_res_move),
    .res_learn          (pipe3_res_learn),
    .res_error          (pipe3_res_error),
    .lrn_valid          (lrn_valid[3]),
    .lrn_op             (lrn_op[3]),
    .lrn_mac            (lrn_mac[3]),
    .lrn_fid            (lrn_fid[3]),
    .lrn_port           (lrn_port[3]),
    .lrn_index          (lrn_index[3]),
    .lrn_occ            (lrn_occ[3]),
    .lrn_table          (lrn_table[3]),
    .lrn_ready          (lrn_ready[3]),
    .wb_valid           (wb_valid[3]),
    .wb_op              (wb_op[3]),
    .wb_mac             (wb_mac[3]),
    .wb_fid             (wb_fid[3]),
    .wb_dest            (wb_dest[3]),
    .wb_static          (wb_static[3]),
    .wb_table           (wb_table[3]),
    .wb_index           (wb_index[3]),
    .wb_frame           (wb_frame[3]),
    .wb_inject          (wb_inject[3]),
    .sts_ready          (sts_ready[3]),
    .sts_applied        (sts_applied[3]),
    .sts_recovery       (sts_recovery[3]),
    .sts_corrected      (sts_corrected[3]),
    .sts_uncorrectable  (sts_uncorrectable[3]),
    .sts_lookup_dropped (sts_lookup_dropped[3]),
    .sts_learn_dropped  (sts_learn_dropped[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:12]),
    .scan_out           (scan_out[15:12])
  );

  // SPINE
  fdb_spine u_spine (
    .clk                (clk),
    .rst_n              (rst_n),
    .clk_mgmt           (clk_mgmt),
    .rst_mgmt_n         (rst_mgmt_n),
    .scan_en            (scan_en),
    .partition_rst_n    (partition_rst_n),
    .lrn_valid          (lrn_valid),
    .lrn_op             (lrn_op),
    .lrn_mac            (lrn_mac),
    .lrn_fid            (lrn_fid),
    .lrn_port           (lrn_port),
    .lrn_index          (lrn_index),
    .lrn_occ            (lrn_occ),
    .lrn_table          (lrn_table),
    .lrn_ready          (lrn_ready),
    .wb_valid           (wb_valid),
    .wb_op              (wb_op),
    .wb_mac             (wb_mac),
    .wb_fid             (wb_fid),
    .wb_dest            (wb_dest),
    .wb_static          (wb_static),
    .wb_table           (wb_table),
    .wb_index           (wb_index),
    .wb_frame           (wb_frame),
    .wb_inject          (wb_inject),
    .sts_ready          (sts_ready),
    .sts_applied        (sts_applied),
    .sts_recovery       (sts_recovery),
    .sts_corrected      (sts_corrected),
    .sts_uncorrectable  (sts_uncorrectable),
    .sts_lookup_dropped (sts_lookup_dropped),
    .sts_learn_dropped  (sts_learn_dropped),
    .mgmt_req           (mgmt_req),
    .mgmt_write         (mgmt_write),
    .mgmt_addr          (mgmt_addr),
    .mgmt_wdata         (mgmt_wdata),
    .mgmt_ack           (mgmt_ack),
    .mgmt_rdata         (mgmt_rdata),
    .mgmt_error         (mgmt_error)
  );

  // SPINE SCAN CHAINS
  // Chains 16 (clk) and 17 (clk_mgmt) are stitched after synthesis.
  assign scan_out[17:16] = 2'b00;

endmodule
