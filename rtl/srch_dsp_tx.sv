module srch_dsp_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_enable,

  input  logic        rank_valid,
  input  logic        rank_last,
  input  logic [9:0]  rank_ecio,
  input  logic [8:0]  rank_code,
  input  logic [4:0]  rank_slot,
  input  logic [4:0]  rank_offset,
  output logic        rank_pop,

  input  logic        report_empty,
  input  logic        wake_error,
  output logic        wake_done,

  output logic [31:0] m_dsp_tdata,
  output logic        m_dsp_tvalid,
  output logic        m_dsp_tlast,
  input  logic        m_dsp_tready
);

  logic        record_clk;
  logic        load;
  logic        last_transfer;
  logic [31:0] record;

  logic [31:0] tdata_q;
  logic        tvalid_q;
  logic        tlast_q;
  logic        first_q;
  logic        wake_done_q;

  assign rank_pop = rank_valid & (~tvalid_q | m_dsp_tready);
  assign load = rank_pop | report_empty;
  assign last_transfer = tvalid_q & tlast_q & m_dsp_tready;

  // record fields
  always_comb begin
    if (report_empty) begin
      record = {1'b1, wake_error, 1'b1, 29'd0};
    end else begin
      record = {1'b0, wake_error, first_q, rank_slot, rank_offset, rank_ecio, rank_code};
    end
  end

  // output register
  srch_clock_gate u_gate_record (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      tdata_q <= '0;
      tlast_q <= 1'b0;
    end else begin
      tdata_q <= record;
      tlast_q <= report_empty | rank_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tvalid_q <= 1'b0;
      first_q <= 1'b1;
      wake_done_q <= 1'b0;
    end else begin
      if (!port_enable) begin
        tvalid_q <= 1'b0;
      end else if (load) begin
        tvalid_q <= 1'b1;
      end else if (m_dsp_tready) begin
        tvalid_q <= 1'b0;
      end
      if (load) begin
        first_q <= 1'b0;
      end else if (last_transfer) begin
        first_q <= 1'b1;
      end
      wake_done_q <= last_transfer;
    end
  end

  assign m_dsp_tdata = tdata_q;
  assign m_dsp_tvalid = tvalid_q;
  assign m_dsp_tlast = tlast_q;
  assign wake_done = wake_done_q;

endmodule
