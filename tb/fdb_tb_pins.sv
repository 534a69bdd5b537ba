`timescale 1ns/1ps

// PARTITION PIN MONITOR
module fdb_tb_pins #(
  parameter int PIPE = 0
) (
  input logic        rst_n,
  input logic        lrn_valid,
  input logic [1:0]  lrn_op,
  input logic [47:0] lrn_mac,
  input logic [9:0]  lrn_fid,
  input logic [8:0]  lrn_port,
  input logic [7:0]  lrn_occ,
  input logic        lrn_ready,
  input logic        wb_valid,
  input logic        wb_frame,
  input logic [1:0]  wb_op,
  input logic [47:0] wb_mac,
  input logic [9:0]  wb_fid,
  input logic [1:0]  wb_table,
  input logic [7:0]  wb_index,
  input logic [1:0]  wb_inject,
  input logic [8:0]  wb_dest,
  input logic        sts_applied
);

  initial fdb_tb_pins_pkg::bound[PIPE] = 1'b1;

  always @* begin
    fdb_tb_pins_pkg::rst_n[PIPE] = rst_n;
    fdb_tb_pins_pkg::lrn_valid[PIPE] = lrn_valid;
    fdb_tb_pins_pkg::lrn_op[PIPE] = lrn_op;
    fdb_tb_pins_pkg::lrn_key[PIPE] = {lrn_fid, lrn_mac};
    fdb_tb_pins_pkg::lrn_port[PIPE] = lrn_port;
    fdb_tb_pins_pkg::lrn_occ[PIPE] = lrn_occ;
    fdb_tb_pins_pkg::lrn_ready[PIPE] = lrn_ready;
    fdb_tb_pins_pkg::wb_valid[PIPE] = wb_valid;
    fdb_tb_pins_pkg::wb_frame[PIPE] = wb_frame;
    fdb_tb_pins_pkg::wb_op[PIPE] = wb_op;
    fdb_tb_pins_pkg::wb_key[PIPE] = {wb_fid, wb_mac};
    fdb_tb_pins_pkg::wb_table[PIPE] = wb_table;
    fdb_tb_pins_pkg::wb_index[PIPE] = wb_index;
    fdb_tb_pins_pkg::wb_inject[PIPE] = wb_inject;
    fdb_tb_pins_pkg::wb_dest[PIPE] = wb_dest;
    fdb_tb_pins_pkg::sts_applied[PIPE] = sts_applied;
  end

endmodule

// BINDS
`define FDB_TB_BIND_PINS(N) \
  bind fdb_top fdb_tb_pins #(.PIPE(N)) u_pins``N ( \
    .rst_n       (u_pipe``N``.rst_n), \
    .lrn_valid   (u_pipe``N``.lrn_valid), \
    .lrn_op      (u_pipe``N``.lrn_op), \
    .lrn_mac     (u_pipe``N``.lrn_mac), \
    .lrn_fid     (u_pipe``N``.lrn_fid), \
    .lrn_port    (u_pipe``N``.lrn_port), \
    .lrn_occ     (u_pipe``N``.lrn_occ), \
    .lrn_ready   (u_pipe``N``.lrn_ready), \
    .wb_valid    (u_pipe``N``.wb_valid), \
    .wb_frame    (u_pipe``N``.wb_frame), \
    .wb_op       (u_pipe``N``.wb_op), \
    .wb_mac      (u_pipe``N``.wb_mac), \
    .wb_fid      (u_pipe``N``.wb_fid), \
    .wb_table    (u_pipe``N``.wb_table), \
    .wb_index    (u_pipe``N``.wb_index), \
    .wb_inject   (u_pipe``N``.wb_inject), \
    .wb_dest     (u_pipe``N``.wb_dest), \
    .sts_applied (u_pipe``N``.sts_applied) \
  );

`FDB_TB_BIND_PINS(0)
`FDB_TB_BIND_PINS(1)
`FDB_TB_BIND_PINS(2)
`FDB_TB_BIND_PINS(3)
`undef FDB_TB_BIND_PINS
