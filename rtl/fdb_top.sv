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

endmodule
