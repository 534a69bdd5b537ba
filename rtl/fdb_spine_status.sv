// Status input registers of the four partitions.
module fdb_spine_status (
  input  logic            clk,
  input  logic            reset_n,

  input  logic [3:0]      sts_ready,
  input  logic [3:0]      sts_applied,
  input  logic [3:0]      sts_recovery,
  input  logic [3:0]      sts_corrected,
  input  logic [3:0]      sts_uncorrectable,
  input  logic [3:0]      sts_lookup_dropped,
  input  logic [3:0]      sts_learn_dropped,

  output logic            all_ready,
  output logic            any_recovery,
  output logic [3:0]      applied,
  output logic [3:0]      recovery,
  output logic [3:0][3:0] events          // per pipe: corrected, uncorrectable, lookup and learn dropped
);

  logic [3:0] ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= '0;
      applied <= '0;
      recovery <= '0;
      events <= '0;
    end else begin
      ready <= sts_ready;
      applied <= sts_applied;
      recovery <= sts_recovery;
      for (int p = 0; p < 4; p++) begin
        events[p] <= {sts_learn_dropped[p], sts_lookup_dropped[p], sts_uncorrectable[p], sts_corrected[p]};
      end
    end
  end

  assign all_ready = &ready;
  assign any_recovery = |recovery;

endmodule
