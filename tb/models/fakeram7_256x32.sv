`timescale 1ns/1ps

module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);
  parameter BITS = 32;
  parameter WORD_DEPTH = 256;
  parameter ADDR_WIDTH = 8;

  output reg [BITS-1:0]   rd_out;
  input  [ADDR_WIDTH-1:0] addr_in;
  input                   we_in;
  input  [BITS-1:0]       wd_in;
  input                   clk;
  input                   ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  initial begin
    for (int i = 0; i < WORD_DEPTH; i++)
      for (int j = 0; j < BITS; j += 32)
        mem[i][j +: 32] = $urandom;
  end

  // ERROR PLANT
  int plant_pipe = -1;
  int plant_table = -1;

  initial fdb_tb_plant_pkg::attach($sformatf("%m"), 1'b1, plant_pipe, plant_table);

  // An unknown address or write enable spoils the whole array, as in the kit's model
  always @(posedge clk) begin
    if (plant_pipe >= 0 && fdb_tb_plant_pkg::flips.size() != 0) begin
      int address;
      logic [127:0] mask;
      while (fdb_tb_plant_pkg::take(plant_pipe, 1'b1, plant_table, address, mask))
        mem[address] <= mem[address] ^ mask[BITS-1:0];
    end
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int i = 0; i < WORD_DEPTH; i++) mem[i] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
