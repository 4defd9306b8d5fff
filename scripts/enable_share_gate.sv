// Simulation model of the clock gate wrapper that counts, by phase of the wake, the clock edges that it passes.
// It stands in for the wrapper in the enable share run only.
module srch_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic latched;

  always_latch begin
    if (!clk) begin
      latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & latched;

  longint passed [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      passed[p] = 0;
    end
  end

  always @(posedge clk) begin
    if (latched) begin
      passed[enable_share_tb.phase] += 1;
    end
  end

  final begin
    $display("gate %m %0d %0d %0d %0d", passed[0], passed[1], passed[2], passed[3]);
  end

endmodule
