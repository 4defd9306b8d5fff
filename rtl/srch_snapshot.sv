module srch_snapshot (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  input  logic        snap_write,
  input  logic [10:0] snap_word,
  input  logic [63:0] snap_wdata,

  input  logic        read_enable,
  input  logic [10:0] read_word,
  input  logic [1:0]  read_align,

  output logic [63:0] replay_word,
  output logic        replay_valid,
  output logic [1:0]  replay_align
);

  localparam int BANKS = 3;

  logic [1:0]  bank;
  logic [8:0]  address;
  logic [63:0] rdata [BANKS];

  logic        read_q;
  logic [1:0]  read_bank_q;
  logic [1:0]  read_align_q;

  logic [63:0] data [BANKS];
  logic        replay_valid_q;
  logic [1:0]  replay_bank_q;
  logic [1:0]  replay_align_q;

  // capture writes and replay reads never overlap
  assign bank = snap_write ? snap_word[10:9] : read_word[10:9];
  assign address = snap_write ? snap_word[8:0] : read_word[8:0];

  srch_sram_512x64 u_snap0 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .enable   ((snap_write | read_enable) & bank == 2'd0),
    .write    (snap_write),
    .addr     (address),
    .wdata    (snap_wdata),
    .rdata    (rdata[0])
  );

  srch_sram_512x64 u_snap1 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .enable   ((snap_write | read_enable) & bank == 2'd1),
    .write    (snap_write),
    .addr     (address),
    .wdata    (snap_wdata),
    .rdata    (rdata[1])
  );

  srch_sram_512x64 u_snap2 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .enable   ((snap_write | read_enable) & bank == 2'd2),
    .write    (snap_write),
    .addr     (address),
    .wdata    (snap_wdata),
    .rdata    (rdata[2])
  );

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_bank_q <= '0;
      read_align_q <= '0;
      replay_valid_q <= 1'b0;
      replay_bank_q <= '0;
      replay_align_q <= '0;
    end else begin
      read_q <= read_enable;
      read_bank_q <= read_word[10:9];
      read_align_q <= read_align;
      replay_valid_q <= read_q;
      replay_bank_q <= read_bank_q;
      replay_align_q <= read_align_q;
    end
  end

  // read data registers at the macro pins
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        data_clk;
    logic [63:0] data_q;

    srch_clock_gate u_gate_data (
      .clk        (clk),
      .enable     (read_q & read_bank_q == 2'(b)),
      .test_enable(scan_en),
      .gated_clk  (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= rdata[b];
    end

    assign data[b] = data_q;
  end

  always_comb begin
    case (replay_bank_q)
      2'd1: replay_word = data[1];
      2'd2: replay_word = data[2];
      default: replay_word = data[0];
    endcase
  end

  assign replay_valid = replay_valid_q;
  assign replay_align = replay_align_q;

endmodule
