module srch_delay_line (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [63:0]      replay_word,
  input  logic             replay_valid,
  input  logic [1:0]       replay_align,

  output logic [35:0][15:0] taps
);

  localparam int GROUPS = 9;

  // input register
  logic        word_clk;
  logic        word_valid_q;
  logic [63:0] word_q;
  logic [1:0]  align_q;

  srch_clock_gate u_word_gate (
    .clk        (clk),
    .enable     (replay_valid),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= replay_word;
    align_q <= replay_align;
  end

  // previous word
  logic        previous_clk;
  logic [63:0] previous_q;

  srch_clock_gate u_previous_gate (
    .clk        (clk),
    .enable     (word_valid_q),
    .test_enable(scan_en),
    .gated_clk  (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_q <= word_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= replay_valid;
    end
  end

  // word aligner
  logic [127:0]     pair;
  logic [3:0][15:0] aligned;
  logic             shift;

  assign pair = {word_q, previous_q};
  assign aligned = pair[align_q * 16 +: 64];

  // The first shift of a cell takes a group made with the previous cell's last
  // word. It leaves the line before the first accumulate cycle.
  assign shift = word_valid_q;

  // delay line, four samples a cycle, one clock gate per group of four
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_clk;
    logic [3:0][15:0] group_q;

    srch_clock_gate u_group_gate (
      .clk        (clk),
      .enable     (shift),
      .test_enable(scan_en),
      .gated_clk  (group_clk)
    );

    if (g == GROUPS - 1) begin : g_head
      always_ff @(posedge group_clk) begin
        group_q <= aligned;
      end
    end else begin : g_body
      always_ff @(posedge group_clk) begin
        group_q <= g_group[g + 1].group_q;
      end
    end

    assign taps[4 * g +: 4] = group_q;
  end

endmodule
