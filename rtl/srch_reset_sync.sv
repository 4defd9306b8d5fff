module srch_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic port_enable,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;
  logic stage3_q;
  logic stage4_q;

  // assertion is synchronized too, so that the ports close at a clock edge and the clear
  // follows one edge later; no transfer can then meet a register that is being cleared
  always_ff @(posedge clk) begin
    stage1_q <= rst_n;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
    stage4_q <= stage3_q;
  end

  // scan test drives the reset straight from the pin
  assign port_enable = scan_mode | stage2_q;
  assign rst_sync_n = scan_mode ? rst_n : stage4_q;

endmodule
