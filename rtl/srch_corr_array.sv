module srch_corr_array #(
  parameter int NUM_CORR = 32
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic [35:0][15:0]    taps,
  input  logic [1:0]           chip_i,
  input  logic [1:0]           chip_q,
  input  logic                 acc_en,
  input  logic                 dump,
  input  srch_pkg::dump_tag_t  dump_tag,

  output logic                 head_valid,
  output logic signed [17:0]   head_i,
  output logic signed [17:0]   head_q,
  output logic [4:0]           head_offset,
  output srch_pkg::dump_tag_t  head_tag
);

  // correlator d takes taps d and d + 2
  localparam int USED_TAPS = NUM_CORR + 2;

  // sample sum and difference, shared by the two correlators of each tap
  logic [USED_TAPS-1:0][8:0] sample_sum;
  logic [USED_TAPS-1:0][8:0] sample_difference;

  for (genvar t = 0; t < USED_TAPS; t++) begin : g_tap
    logic signed [7:0] sample_i;
    logic signed [7:0] sample_q;

    assign sample_i = taps[t][7:0];
    assign sample_q = taps[t][15:8];
    assign sample_sum[t] = 9'(sample_i) + 9'(sample_q);
    assign sample_difference[t] = 9'(sample_i) - 9'(sample_q);
  end

  // drain control
  logic       head_valid_q;
  logic [4:0] head_offset_q;
  logic       shift;

  assign shift = head_valid_q & (head_offset_q != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      head_offset_q <= '0;
    end else if (dump) begin
      head_valid_q <= 1'b1;
      head_offset_q <= 5'(NUM_CORR - 1);
    end else if (head_valid_q) begin
      if (head_offset_q == 5'd0) begin
        head_valid_q <= 1'b0;
      end else begin
        head_offset_q <= head_offset_q - 5'd1;
      end
    end
  end

  // The first accumulate cycle after a dump or a reset ignores the old sums, so
  // the accumulators need neither a reset nor a clear.
  logic restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_q <= 1'b1;
    end else if (acc_en) begin
      restart_q <= dump;
    end
  end

  // correlators and their dump chain, drained from the highest offset
  logic [NUM_CORR-1:0][17:0] dump_i;
  logic [NUM_CORR-1:0][17:0] dump_q;

  for (genvar d = 0; d < NUM_CORR; d++) begin : g_corr
    logic signed [17:0] chain_i;
    logic signed [17:0] chain_q;

    if (d == 0) begin : g_first
      assign chain_i = '0;
      assign chain_q = '0;
    end else begin : g_next
      assign chain_i = dump_i[d - 1];
      assign chain_q = dump_q[d - 1];
    end

    srch_corr u_corr (
      .clk             (clk),
      .scan_en         (scan_en),
      .acc_en          (acc_en),
      .restart         (restart_q),
      .dump            (dump),
      .shift           (shift),
      .chip_i          (chip_i),
      .chip_q          (chip_q),
      .early_sum       (sample_sum[d]),
      .early_difference(sample_difference[d]),
      .late_sum        (sample_sum[d + 2]),
      .late_difference (sample_difference[d + 2]),
      .chain_i         (chain_i),
      .chain_q         (chain_q),
      .dump_i          (dump_i[d]),
      .dump_q          (dump_q[d])
    );
  end

  // tag of the symbol in the chain
  logic                tag_clk;
  srch_pkg::dump_tag_t tag_q;

  srch_clock_gate u_tag_gate (
    .clk        (clk),
    .enable     (dump),
    .test_enable(scan_en),
    .gated_clk  (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_q <= dump_tag;
  end

  assign head_valid = head_valid_q;
  assign head_i = dump_i[NUM_CORR - 1];
  assign head_q = dump_q[NUM_CORR - 1];
  assign head_offset = head_offset_q;
  assign head_tag = tag_q;

  // a dump before the chain has drained would overwrite entries not yet read
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(dump && shift))
  else $error("dump while the chain drains");

endmodule
