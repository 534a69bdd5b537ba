// Core reset synchronizer with equal-depth distribution to partitions and spine.
module fdb_spine_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       core_reset_n,        // synchronizer output, seen by the management side
  output logic [3:0] partition_reset_n,
  output logic       spine_reset_n
);

  fdb_reset_sync u_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  // DISTRIBUTION
  // One register stage to every destination, so all see the release in one cycle.
  always_ff @(posedge clk) begin
    partition_reset_n <= {4{core_reset_n}};
    spine_reset_n <= core_reset_n;
  end

endmodule
