module srch_codegen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        code_prepare,
  input  logic [8:0]  prepare_code,
  input  logic [15:0] prepare_offset,
  output logic        code_ready,

  input  logic        code_load,
  input  logic        code_step,
  output logic [1:0]  chip_i,
  output logic [1:0]  chip_q
);

  // generator polynomials without the x^18 term
  localparam logic [17:0] X_TAPS = 18'h00081;
  localparam logic [17:0] Y_TAPS = 18'h004a1;

  // Both sequences are held in Galois form, a polynomial r = s * x^p mod g, so
  // that bit 0 is the sequence value at p and bit 17 the value at p + 1. The
  // scale s is 1 for x and is chosen for y to give its all-ones start.
  function automatic logic [17:0] times_x(input logic [17:0] value, input logic [17:0] taps);
    return {value[16:0], 1'b0} ^ (taps & {18{value[17]}});
  endfunction

  function automatic logic [17:0] square(input logic [17:0] value, input logic [17:0] taps);
    logic [17:0] result;
    logic [17:0] power;
    result = '0;
    power = 18'd1;
    for (int k = 0; k < 18; k++) begin
      result = result ^ (power & {18{value[k]}});
      power = times_x(times_x(power, taps), taps);
    end
    return result;
  endfunction

  // scale bits from the top, one per start bit of y
  function automatic logic [17:0] y_scale();
    logic [17:0] scale;
    logic [17:0] probe;
    scale = 18'd1;
    for (int m = 1; m < 18; m++) begin
      probe = scale;
      for (int t = 0; t < m; t++) begin
        probe = times_x(probe, Y_TAPS);
      end
      if (!probe[0]) begin
        scale[18 - m] = 1'b1;
      end
    end
    return scale;
  endfunction

  function automatic logic [17:0] square_times(input logic [17:0] value, input logic [17:0] taps, input int count);
    logic [17:0] result;
    result = value;
    for (int n = 0; n < count; n++) begin
      result = square(result, taps);
    end
    return result;
  endfunction

  // one jump step, msb first: r <- r^2 or x r^2
  function automatic logic [17:0] jump_step(input logic [17:0] value, input logic take, input logic [17:0] taps);
    logic [17:0] squared;
    squared = square(value, taps);
    return take ? times_x(squared, taps) : squared;
  endfunction

  // Sixteen squarings raise the start value to the power 2^16. A start of s^4
  // ends at s, because s^(2^18) = s in the field, and an extra factor x^2 ends
  // at x^(2^17), the Q branch offset of 131,072 chips.
  localparam logic [17:0] Y_SCALE = y_scale();
  localparam logic [17:0] X_START_I = 18'd1;
  localparam logic [17:0] X_START_Q = 18'd4;
  localparam logic [17:0] Y_START_I = square_times(Y_SCALE, Y_TAPS, 2);
  localparam logic [17:0] Y_START_Q = times_x(times_x(Y_START_I, Y_TAPS), Y_TAPS);

  // y at chip 0 does not depend on the code
  localparam logic [17:0] Y_ZERO_I = Y_SCALE;
  localparam logic [17:0] Y_ZERO_Q = square_times(Y_START_Q, Y_TAPS, 16);

  localparam logic [15:0] LAST_PAIR = 16'(srch_pkg::FRAME_CHIPS - 2);
  localparam logic [15:0] LAST_CHIP = 16'(srch_pkg::FRAME_CHIPS - 1);

  logic [1:0][17:0] x_start;
  logic [1:0][17:0] y_start;
  logic [1:0][17:0] y_zero;

  assign x_start = {X_START_Q, X_START_I};
  assign y_start = {Y_START_Q, Y_START_I};
  assign y_zero = {Y_ZERO_Q, Y_ZERO_I};

  // request
  logic        request_clk;
  logic [8:0]  code_q;
  logic [15:0] offset_q;

  srch_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (code_prepare),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    code_q <= prepare_code;
    offset_q <= prepare_offset;
  end

  // jump sequencing
  logic       busy_q;
  logic       ready_q;
  logic [3:0] bit_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ready_q <= 1'b0;
      bit_q <= '0;
    end else if (code_prepare) begin
      busy_q <= 1'b1;
      ready_q <= 1'b0;
      bit_q <= 4'd15;
    end else if (busy_q) begin
      bit_q <= bit_q - 4'd1;
      if (bit_q == 4'd0) begin
        busy_q <= 1'b0;
        ready_q <= 1'b1;
      end
    end
  end

  assign code_ready = ready_q;

  // jump positions
  logic [15:0] zero_position;
  logic [15:0] cell_position;

  assign zero_position = {3'b000, code_q, 4'b0000};
  assign cell_position = zero_position + offset_q;

  // jump engines, working in place on the shadow states
  logic             engine_clk;
  logic [1:0][17:0] shadow_x_q;
  logic [1:0][17:0] shadow_y_q;
  logic [1:0][17:0] shadow_zero_q;

  srch_clock_gate u_engine_gate (
    .clk        (clk),
    .enable     (code_prepare | busy_q),
    .test_enable(scan_en),
    .gated_clk  (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (code_prepare) begin
        shadow_x_q[b] <= x_start[b];
        shadow_zero_q[b] <= x_start[b];
        shadow_y_q[b] <= y_start[b];
      end else begin
        shadow_x_q[b] <= jump_step(shadow_x_q[b], cell_position[bit_q], X_TAPS);
        shadow_zero_q[b] <= jump_step(shadow_zero_q[b], zero_position[bit_q], X_TAPS);
        shadow_y_q[b] <= jump_step(shadow_y_q[b], offset_q[bit_q], Y_TAPS);
      end
    end
  end

  // running generator
  logic             run_clk;
  logic             zero_clk;
  logic [1:0][17:0] run_x_q;
  logic [1:0][17:0] run_y_q;
  logic [1:0][17:0] zero_x_q;
  logic [15:0]      index_q;
  logic [1:0]       chip_i_q;
  logic [1:0]       chip_q_q;

  logic [1:0][17:0] source_x;
  logic [1:0][17:0] source_y;
  logic [1:0][17:0] source_zero;
  logic [15:0]      source_index;
  logic             frame_end;
  logic             frame_split;
  logic [1:0][1:0]  pair;
  logic [1:0][17:0] next_x;
  logic [1:0][17:0] next_y;
  logic [15:0]      next_index;

  assign source_index = code_load ? offset_q : index_q;
  assign frame_end = source_index == LAST_PAIR;
  assign frame_split = source_index == LAST_CHIP;

  // the second chip of a split pair is chip 0, and the pair after it starts at chip 1
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      source_x[b] = code_load ? shadow_x_q[b] : run_x_q[b];
      source_y[b] = code_load ? shadow_y_q[b] : run_y_q[b];
      source_zero[b] = code_load ? shadow_zero_q[b] : zero_x_q[b];

      pair[b][0] = source_x[b][0] ^ source_y[b][0];
      if (frame_split) begin
        pair[b][1] = source_zero[b][0] ^ y_zero[b][0];
      end else begin
        pair[b][1] = source_x[b][17] ^ source_y[b][17];
      end

      if (frame_end) begin
        next_x[b] = source_zero[b];
        next_y[b] = y_zero[b];
      end else if (frame_split) begin
        next_x[b] = times_x(source_zero[b], X_TAPS);
        next_y[b] = times_x(y_zero[b], Y_TAPS);
      end else begin
        next_x[b] = times_x(times_x(source_x[b], X_TAPS), X_TAPS);
        next_y[b] = times_x(times_x(source_y[b], Y_TAPS), Y_TAPS);
      end
    end

    if (frame_end) begin
      next_index = 16'd0;
    end else if (frame_split) begin
      next_index = 16'd1;
    end else begin
      next_index = source_index + 16'd2;
    end
  end

  srch_clock_gate u_run_gate (
    .clk        (clk),
    .enable     (code_load | code_step),
    .test_enable(scan_en),
    .gated_clk  (run_clk)
  );

  always_ff @(posedge run_clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
    end else begin
      index_q <= next_index;
    end
  end

  always_ff @(posedge run_clk) begin
    run_x_q <= next_x;
    run_y_q <= next_y;
    chip_i_q <= pair[0];
    chip_q_q <= pair[1];
  end

  // chip-0 states of the code in use, kept while the next code is prepared
  srch_clock_gate u_zero_gate (
    .clk        (clk),
    .enable     (code_load),
    .test_enable(scan_en),
    .gated_clk  (zero_clk)
  );

  always_ff @(posedge zero_clk) begin
    zero_x_q <= shadow_zero_q;
  end

  assign chip_i = chip_i_q;
  assign chip_q = chip_q_q;

  // A load during a jump would start the cell from half-computed states. A load
  // at the edge of the next request is fine, since it takes the old states.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(code_load && busy_q))
  else $error("code loaded before its jump finished");

endmodule
