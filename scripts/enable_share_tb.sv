// The bench's workload, with every clock gate and SRAM counted by phase: 0 configure and idle, 1 capture,
// 2 measure, 3 report. Capture runs from capture_start to capture_done, measure from there to the wake's first
// record, report from that record to the accepted TLAST.
module enable_share_tb;

  srch_tb bench ();

  localparam int CONFIGURE = 0;
  localparam int CAPTURE = 1;
  localparam int MEASURE = 2;
  localparam int REPORT = 3;

  int     phase = CONFIGURE;
  longint cycles [4];

  initial begin
    for (int p = 0; p < 4; p++) begin
      cycles[p] = 0;
    end
  end

  // phase of the cycle that ends at this edge
  always @(posedge bench.clk_core) begin
    cycles[phase] += 1;
    if (bench.dut.capture_start) begin
      phase <= CAPTURE;
    end else if (bench.dut.capture_done) begin
      phase <= MEASURE;
    end else if (phase == MEASURE && bench.dut.m_dsp_tvalid) begin
      phase <= REPORT;
    end else if (phase == REPORT && bench.dut.m_dsp_tvalid && bench.dut.m_dsp_tready && bench.dut.m_dsp_tlast) begin
      phase <= CONFIGURE;
    end
  end

  // SRAM edges: read, write, idle with the read enable high, idle with it low
  longint sram_edges [5][4][4];
  string  sram_names [5] = '{"u_snap0", "u_snap1", "u_snap2", "u_prof0", "u_prof1"};

  initial begin
    for (int m = 0; m < 5; m++) begin
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 4; k++) begin
          sram_edges[m][p][k] = 0;
        end
      end
    end
  end

  function automatic int edge_kind(logic men, logic wen, logic ren);
    if (men && wen) begin
      return 1;
    end
    if (men && ren) begin
      return 0;
    end
    return ren ? 2 : 3;
  endfunction

  always @(posedge bench.clk_core) begin
    sram_edges[0][phase][edge_kind(bench.dut.u_snapshot.u_snap0.u_sram.A_MEN, bench.dut.u_snapshot.u_snap0.u_sram.A_WEN,
                                   bench.dut.u_snapshot.u_snap0.u_sram.A_REN)] += 1;
    sram_edges[1][phase][edge_kind(bench.dut.u_snapshot.u_snap1.u_sram.A_MEN, bench.dut.u_snapshot.u_snap1.u_sram.A_WEN,
                                   bench.dut.u_snapshot.u_snap1.u_sram.A_REN)] += 1;
    sram_edges[2][phase][edge_kind(bench.dut.u_snapshot.u_snap2.u_sram.A_MEN, bench.dut.u_snapshot.u_snap2.u_sram.A_WEN,
                                   bench.dut.u_snapshot.u_snap2.u_sram.A_REN)] += 1;
    sram_edges[3][phase][edge_kind(bench.dut.u_energy.u_prof0.u_sram.A_MEN, bench.dut.u_energy.u_prof0.u_sram.A_WEN,
                                   bench.dut.u_energy.u_prof0.u_sram.A_REN)] += 1;
    sram_edges[4][phase][edge_kind(bench.dut.u_energy.u_prof1.u_sram.A_MEN, bench.dut.u_energy.u_prof1.u_sram.A_WEN,
                                   bench.dut.u_energy.u_prof1.u_sram.A_REN)] += 1;
  end

  final begin
    $display("cycles %0d %0d %0d %0d", cycles[0], cycles[1], cycles[2], cycles[3]);
    for (int m = 0; m < 5; m++) begin
      for (int k = 0; k < 4; k++) begin
        $display("sram %s %s %0d %0d %0d %0d", sram_names[m], k == 0 ? "read" : k == 1 ? "write" : k == 2 ? "idle_read_enable" : "idle",
                 sram_edges[m][0][k], sram_edges[m][1][k], sram_edges[m][2][k], sram_edges[m][3][k]);
      end
    end
  end

endmodule
