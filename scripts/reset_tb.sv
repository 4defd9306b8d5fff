`timescale 1ns/10ps

module reset_tb;

  localparam realtime PERIOD = 8.138;
  localparam int SETTLE_EDGES = 4;
  localparam int RESET_CYCLES = 4;
  localparam int CHECKED_CYCLES = 64;

  logic        clk_core = 1'b0;
  logic        rst_n;
  logic [15:0] s_fe_tdata = '0;
  logic        s_fe_tvalid = 1'b0;
  logic        s_fe_tlast = 1'b0;
  logic        s_fe_tready;
  logic [31:0] m_dsp_tdata;
  logic        m_dsp_tvalid;
  logic        m_dsp_tlast;
  logic        m_dsp_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  srch dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  int unknown = 0;

  task automatic check(string when);
    if ($isunknown({s_fe_tready, m_dsp_tvalid, m_dsp_tlast})) begin
      unknown++;
      if (unknown <= 5) begin
        $display("%s: s_fe_tready %b, m_dsp_tvalid %b, m_dsp_tlast %b", when, s_fe_tready, m_dsp_tvalid,
                 m_dsp_tlast);
      end
    end
  endtask

  // the block powers up unknown and samples rst_n at clock edges: the ports close at the third edge with rst_n low
  // and the rest is cleared at the fourth, so outputs are judged from there on
  initial begin
    #(PERIOD / 8) rst_n = 1'b0;
    repeat (SETTLE_EDGES) @(posedge clk_core);
    #(PERIOD / 8) check("at reset");
    repeat (RESET_CYCLES) begin
      @(negedge clk_core);
      check($sformatf("in reset at %0t", $time));
    end
    rst_n = 1'b1;
    repeat (CHECKED_CYCLES) begin
      @(negedge clk_core);
      check($sformatf("after reset at %0t", $time));
    end

    if (unknown) begin
      $error("reset: a control output is unknown at %0d of %0d checks", unknown, RESET_CYCLES + CHECKED_CYCLES + 1);
    end else begin
      $display("reset: s_fe_tready %b, m_dsp_tvalid %b, m_dsp_tlast %b, known at every check in and after reset",
               s_fe_tready, m_dsp_tvalid, m_dsp_tlast);
    end
    $finish;
  end

endmodule
