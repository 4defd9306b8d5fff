module srch_sram_macro_model #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk,
  input  logic                 enable,
  input  logic                 write,
  input  logic                 read,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [DATA_BITS-1:0] wdata,
  input  logic [DATA_BITS-1:0] mask,
  output logic [DATA_BITS-1:0] rdata
);

  logic [DATA_BITS-1:0] memory [2**ADDR_BITS];
  logic [DATA_BITS-1:0] written;

  assign written = (memory[addr] & ~mask) | (wdata & mask);

  // A read enable during a write passes the written word through, as in the macro. It is reported, because the
  // wrappers hold the read enable low through a write so that a write costs no read energy.
  always @(posedge clk) begin
    if (enable && write) begin
      memory[addr] <= written;
      if (read) begin
        rdata <= written;
        $error("write to address %0d drives the read data", addr);
      end
    end else if (enable && read) begin
      rdata <= memory[addr];
    end
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  srch_sram_macro_model #(.ADDR_BITS(9), .DATA_BITS(64)) u_model (
    .clk   (A_CLK),
    .enable(A_MEN),
    .write (A_WEN),
    .read  (A_REN),
    .addr  (A_ADDR),
    .wdata (A_DIN),
    .mask  (A_BM),
    .rdata (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  srch_sram_macro_model #(.ADDR_BITS(9), .DATA_BITS(32)) u_model (
    .clk   (A_CLK),
    .enable(A_MEN),
    .write (A_WEN),
    .read  (A_REN),
    .addr  (A_ADDR),
    .wdata (A_DIN),
    .mask  (A_BM),
    .rdata (A_DOUT)
  );

endmodule
