// Event counter, 32 bits, wrapping, cleared by the core reset.
module fdb_spine_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [2:0]  increment,
  output logic [31:0] value
);

  logic gated_clk;

  fdb_clock_gate u_gate (
    .clk         (clk),
    .enable      ((|increment) | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      value <= '0;
    end else begin
      value <= value + 32'(increment);
    end
  end

endmodule
