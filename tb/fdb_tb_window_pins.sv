`timescale 1ns/1ps

// DELETE_BUCKET FIELDS AT THE PARTITION PINS
// The pin monitor of the other runs leaves out lrn_index and lrn_table. This
// one copies them into the bench, and the sign-off's build leaves it out too.
module fdb_tb_window_pins #(
  parameter int PIPE = 0
) (
  input logic [31:0] lrn_index,
  input logic [1:0]  lrn_table
);

  initial fdb_tb.window_bound[PIPE] = 1'b1;

  always @* begin
    fdb_tb.window_lrn_index[PIPE] = lrn_index;
    fdb_tb.window_lrn_table[PIPE] = lrn_table;
  end

endmodule

// BINDS
`define FDB_TB_BIND_WINDOW(N) \
  bind fdb_top fdb_tb_window_pins #(.PIPE(N)) u_window_pins``N ( \
    .lrn_index (u_pipe``N``.lrn_index), \
    .lrn_table (u_pipe``N``.lrn_table) \
  );

`FDB_TB_BIND_WINDOW(0)
`FDB_TB_BIND_WINDOW(1)
`FDB_TB_BIND_WINDOW(2)
`FDB_TB_BIND_WINDOW(3)
`undef FDB_TB_BIND_WINDOW
