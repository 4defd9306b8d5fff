module srch_ecio
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        peak_valid,
  input  logic [23:0] peak_energy,
  input  logic [4:0]  peak_offset,
  input  dump_tag_t   peak_tag,
  input  logic [27:0] io_sum,

  output logic        entry_valid,
  output logic [9:0]  entry_ecio,
  output logic [8:0]  entry_code,
  output logic [4:0]  entry_slot,
  output logic [4:0]  entry_offset,
  output logic        entry_final
);

  // 8 log2(1 + f/16), rounded
  function automatic logic [3:0] log_fraction(input logic [3:0] f);
    case (f)
      4'd0:    log_fraction = 4'd0;
      4'd1:    log_fraction = 4'd1;
      4'd2:    log_fraction = 4'd1;
      4'd3:    log_fraction = 4'd2;
      4'd4:    log_fraction = 4'd3;
      4'd5:    log_fraction = 4'd3;
      4'd6:    log_fraction = 4'd4;
      4'd7:    log_fraction = 4'd4;
      4'd8:    log_fraction = 4'd5;
      4'd9:    log_fraction = 4'd5;
      4'd10:   log_fraction = 4'd6;
      4'd11:   log_fraction = 4'd6;
      4'd12:   log_fraction = 4'd6;
      4'd13:   log_fraction = 4'd7;
      4'd14:   log_fraction = 4'd7;
      default: log_fraction = 4'd8;
    endcase
  endfunction

  // 8 p + T[f], p the leading one and f the four bits below it
  function automatic logic [7:0] log_value(input logic [27:0] x);
    logic [4:0] position;
    logic [3:0] fraction;
    position = 5'd0;
    for (int b = 0; b < 28; b++) begin
      if (x[b]) begin
        position = 5'(b);
      end
    end
    fraction = 4'({x, 4'd0} >> position);
    log_value = {position, 3'd0} + {4'd0, log_fraction(fraction)};
  endfunction

  logic [7:0] peak_log;
  logic [7:0] io_log;
  logic [9:0] ecio;

  assign peak_log = log_value({4'd0, peak_energy});
  assign io_log = log_value(io_sum);

  // a zero on either side gives the lowest code, -512
  always_comb begin
    if (peak_energy == 24'd0 || io_sum == 28'd0) begin
      ecio = 10'h200;
    end else begin
      // 25 scales the peak against the mean sample power
      ecio = {2'b00, peak_log} - {2'b00, io_log} + 10'd25;
    end
  end

  // entry register
  logic        entry_clk;
  logic        entry_valid_q;
  logic [9:0]  entry_ecio_q;
  logic [8:0]  entry_code_q;
  logic [4:0]  entry_slot_q;
  logic [4:0]  entry_offset_q;
  logic        entry_final_q;

  srch_clock_gate u_gate_entry (
    .clk        (clk),
    .enable     (peak_valid),
    .test_enable(scan_en),
    .gated_clk  (entry_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= peak_valid;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_ecio_q <= ecio;
    entry_code_q <= peak_tag.code;
    entry_slot_q <= peak_tag.slot;
    entry_offset_q <= peak_offset;
    entry_final_q <= peak_tag.final_cell;
  end

  assign entry_valid = entry_valid_q;
  assign entry_ecio = entry_ecio_q;
  assign entry_code = entry_code_q;
  assign entry_slot = entry_slot_q;
  assign entry_offset = entry_offset_q;
  assign entry_final = entry_final_q;

endmodule
