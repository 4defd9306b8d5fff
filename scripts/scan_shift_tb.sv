`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 50.0;
  // bits compared at each scan_out once its chain is full
  localparam int COMPARED = 256;

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic [15:0] s_fe_tdata = '0;
  logic        s_fe_tvalid = 1'b0;
  logic        s_fe_tlast = 1'b0;
  logic        s_fe_tready;
  logic [31:0] m_dsp_tdata;
  logic        m_dsp_tvalid;
  logic        m_dsp_tlast;
  logic        m_dsp_tready = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  srch dut (.*);

  always #(PERIOD / 2) clk_core = ~clk_core;

  int length [CHAINS];
  bit pattern [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];
  int longest;
  int seed;

  // bit k of a chain's pattern is driven before rising edge k, so after edge n scan_out holds bit n - length + 1
  task automatic drive(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit value = 1'($urandom());
      pattern[chain].push_back(value);
      scan_in[chain] = value;
    end
  endtask

  task automatic sample(int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position = edge_count - length[chain] + 1;
      if (position < 1 || compared[chain] >= COMPARED) begin
        continue;
      end
      compared[chain]++;
      if (scan_out[chain] !== pattern[chain][position - 1]) begin
        errors[chain]++;
        if (errors[chain] <= 3) begin
          $display("chain %0d: after edge %0d scan_out is %b, bit %0d of the pattern is %b", chain, edge_count,
                   scan_out[chain], position, pattern[chain][position - 1]);
        end
      end
    end
  endtask

  initial begin
    int failed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    drive(0);
    for (int edge_count = 1; edge_count < longest + COMPARED; edge_count++) begin
      @(negedge clk_core);
      sample(edge_count);
      drive(edge_count);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %4d flops  %4d bits compared  %4d wrong", chain, length[chain], compared[chain],
               errors[chain]);
      if (errors[chain] > 0 || compared[chain] != COMPARED) begin
        failed++;
      end
    end
    if (failed) begin
      $error("scan_shift: %0d of %0d chains do not shift their pattern through in exactly their length", failed,
             CHAINS);
    end else begin
      $display("scan_shift: every chain shifts its pattern through in exactly its length");
    end
    $finish;
  end

endmodule
