module srch_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        sample_valid,
  input  logic [15:0] sample_data,
  input  logic        capture_start,
  input  logic        capture_end,

  output logic        snap_write,
  output logic [10:0] snap_word,
  output logic [63:0] snap_wdata,

  output logic [27:0] io_sum
);

  logic        lane_clk;
  logic [1:0]  lane_q;
  logic [15:0] held_q [3];

  logic        word_done;
  logic [63:0] word_data;
  logic        wdata_clk;
  logic [63:0] wdata_q;
  logic        write_q;
  logic [10:0] word_q;

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic        [15:0] power;
  logic               sum_clk;
  logic        [27:0] sum_q;

  // lane packing
  srch_clock_gate u_gate_lane (
    .clk        (clk),
    .enable     (sample_valid),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    for (int j = 0; j < 3; j++) begin
      if (lane_q == 2'(j)) begin
        held_q[j] <= sample_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_q <= '0;
    end else if (capture_start) begin
      lane_q <= '0;
    end else if (sample_valid) begin
      lane_q <= lane_q + 2'd1;
    end
  end

  // a slot cut short leaves its last word partly filled, so lanes above the sample are zeroed
  always_comb begin
    word_data[15:0] = lane_q == 2'd0 ? sample_data : held_q[0];
    word_data[31:16] = lane_q == 2'd1 ? sample_data : lane_q > 2'd1 ? held_q[1] : '0;
    word_data[47:32] = lane_q == 2'd2 ? sample_data : lane_q > 2'd2 ? held_q[2] : '0;
    word_data[63:48] = lane_q == 2'd3 ? sample_data : '0;
  end

  assign word_done = sample_valid & (lane_q == 2'd3 | capture_end);

  // snapshot write port
  srch_clock_gate u_gate_wdata (
    .clk        (clk),
    .enable     (word_done),
    .test_enable(scan_en),
    .gated_clk  (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata_q <= word_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      word_q <= '0;
    end else begin
      write_q <= word_done;
      if (capture_start) begin
        word_q <= '0;
      end else if (write_q) begin
        word_q <= word_q + 11'd1;
      end
    end
  end

  assign snap_write = write_q;
  assign snap_word = word_q;
  assign snap_wdata = wdata_q;

  // slot power sum
  assign sample_i = sample_data[7:0];
  assign sample_q = sample_data[15:8];
  assign power = 16'(sample_i * sample_i) + 16'(sample_q * sample_q);

  srch_clock_gate u_gate_sum (
    .clk        (clk),
    .enable     (capture_start | sample_valid),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (capture_start) begin
      sum_q <= '0;
    end else begin
      sum_q <= sum_q + 28'(power);
    end
  end

  assign io_sum = sum_q;

endmodule
