module srch_corr (
  input  logic               clk,
  input  logic               scan_en,

  input  logic               acc_en,
  input  logic               restart,
  input  logic               dump,
  input  logic               shift,
  input  logic [1:0]         chip_i,
  input  logic [1:0]         chip_q,

  // rI + rQ and rI - rQ of the samples for the early and the late chip
  input  logic signed [8:0]  early_sum,
  input  logic signed [8:0]  early_difference,
  input  logic signed [8:0]  late_sum,
  input  logic signed [8:0]  late_difference,

  input  logic signed [17:0] chain_i,
  input  logic signed [17:0] chain_q,
  output logic signed [17:0] dump_i,
  output logic signed [17:0] dump_q
);

  // Multiplying r by the conjugate chip needs only the sum s = rI + rQ and the
  // difference d = rI - rQ: chip (+1,+1) gives (s, -d), (+1,-1) gives (d, s),
  // (-1,+1) gives (-d, -s) and (-1,-1) gives (-s, d).
  logic               early_swap;
  logic               late_swap;
  logic signed [8:0]  early_i;
  logic signed [8:0]  early_q;
  logic signed [8:0]  late_i;
  logic signed [8:0]  late_q;
  logic               early_negate_i;
  logic               early_negate_q;
  logic               late_negate_i;
  logic               late_negate_q;

  assign early_swap = chip_i[0] ^ chip_q[0];
  assign late_swap = chip_i[1] ^ chip_q[1];
  assign early_negate_i = chip_i[0];
  assign early_negate_q = ~chip_q[0];
  assign late_negate_i = chip_i[1];
  assign late_negate_q = ~chip_q[1];

  // A negation is split into a complement here and a carry into one of the
  // two adders below, so no separate increment is built.
  assign early_i = (early_swap ? early_difference : early_sum) ^ {9{early_negate_i}};
  assign early_q = (early_swap ? early_sum : early_difference) ^ {9{early_negate_q}};
  assign late_i = (late_swap ? late_difference : late_sum) ^ {9{late_negate_i}};
  assign late_q = (late_swap ? late_sum : late_difference) ^ {9{late_negate_q}};

  logic signed [9:0] pair_i;
  logic signed [9:0] pair_q;

  assign pair_i = 10'(early_i) + 10'(late_i) + 10'(early_negate_i);
  assign pair_q = 10'(early_q) + 10'(late_q) + 10'(early_negate_q);

  // accumulators
  logic                acc_clk;
  logic signed [17:0]  acc_i_q;
  logic signed [17:0]  acc_q_q;
  logic signed [17:0]  base_i;
  logic signed [17:0]  base_q;
  logic signed [17:0]  total_i;
  logic signed [17:0]  total_q;

  assign base_i = restart ? '0 : acc_i_q;
  assign base_q = restart ? '0 : acc_q_q;
  assign total_i = base_i + 18'(pair_i) + 18'(late_negate_i);
  assign total_q = base_q + 18'(pair_q) + 18'(late_negate_q);

  srch_clock_gate u_acc_gate (
    .clk        (clk),
    .enable     (acc_en),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc_i_q <= total_i;
    acc_q_q <= total_q;
  end

  // dump register, also a stage of the drain chain
  logic               dump_clk;
  logic signed [17:0] dump_i_q;
  logic signed [17:0] dump_q_q;

  srch_clock_gate u_dump_gate (
    .clk        (clk),
    .enable     (dump | shift),
    .test_enable(scan_en),
    .gated_clk  (dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    if (dump) begin
      dump_i_q <= total_i;
      dump_q_q <= total_q;
    end else begin
      dump_i_q <= chain_i;
      dump_q_q <= chain_q;
    end
  end

  assign dump_i = dump_i_q;
  assign dump_q = dump_q_q;

endmodule
