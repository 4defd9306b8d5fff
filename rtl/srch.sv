module srch
  import srch_pkg::*;
#(
  parameter int NUM_CORR = 24
) (
  input  logic        clk_core,
  input  logic        rst_n,

  input  logic [15:0] s_fe_tdata,
  input  logic        s_fe_tvalid,
  input  logic        s_fe_tlast,
  output logic        s_fe_tready,

  output logic [31:0] m_dsp_tdata,
  output logic        m_dsp_tvalid,
  output logic        m_dsp_tlast,
  input  logic        m_dsp_tready,

  input  logic        scan_en,
  input  logic        scan_mode,
  // the chains are stitched in the layout, so scan_in has no reader here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  logic                    port_enable;
  logic                    rst_sync_n;

  logic                    sample_valid;
  logic [15:0]             sample_data;
  logic                    capture_start;
  logic                    capture_end;
  logic                    capture_done;
  logic [31:0]             table_valid;
  logic [4:0]              table_slot;
  logic [8:0]              table_code;
  logic [15:0]             table_offset;
  logic [8:0]              table_window;
  logic [3:0]              table_k;
  logic                    table_fresh;
  logic                    wake_error;

  logic                    snap_write;
  logic [10:0]             snap_word;
  logic [63:0]             snap_wdata;
  logic [IO_BITS-1:0]      io_sum;

  logic                    read_enable;
  logic [10:0]             read_word;
  logic [1:0]              read_align;
  logic [63:0]             replay_word;
  logic                    replay_valid;
  logic [1:0]              replay_align;

  logic                    code_prepare;
  logic [8:0]              prepare_code;
  logic [15:0]             prepare_offset;
  logic                    code_ready;
  logic                    code_load;
  logic                    code_step;
  logic [1:0]              chip_i;
  logic [1:0]              chip_q;

  logic [35:0][15:0] taps;
  logic                    acc_en;
  logic                    dump;
  dump_tag_t               dump_tag;

  logic                    head_valid;
  logic [SUM_BITS-1:0]     head_i;
  logic [SUM_BITS-1:0]     head_q;
  logic [4:0]              head_offset;
  dump_tag_t               head_tag;

  logic                    capture_mismatch;
  logic                    fresh_clear;
  logic [4:0]              fresh_clear_slot;
  logic                    peak_valid;
  logic [ENERGY_BITS-1:0]  peak_energy;
  logic [4:0]              peak_offset;
  dump_tag_t               peak_tag;

  logic                    entry_valid;
  logic [ECIO_BITS-1:0]    entry_ecio;
  logic [8:0]              entry_code;
  logic [4:0]              entry_slot;
  logic [4:0]              entry_offset;
  logic                    entry_final;

  logic                    wake_start;
  logic                    report_empty;
  logic                    rank_valid;
  logic                    rank_last;
  logic [ECIO_BITS-1:0]    rank_ecio;
  logic [8:0]              rank_code;
  logic [4:0]              rank_slot;
  logic [4:0]              rank_offset;
  logic                    rank_pop;
  logic                    wake_done;

  srch_reset_sync u_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .port_enable(port_enable),
    .rst_sync_n (rst_sync_n)
  );

  // front end and snapshot
  srch_parser #(
    .NUM_CORR(NUM_CORR)
  ) u_parser (
    .clk             (clk_core),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .port_enable     (port_enable),
    .s_fe_tdata      (s_fe_tdata),
    .s_fe_tvalid     (s_fe_tvalid),
    .s_fe_tlast      (s_fe_tlast),
    .s_fe_tready     (s_fe_tready),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .capture_start   (capture_start),
    .capture_end     (capture_end),
    .capture_done    (capture_done),
    .capture_mismatch(capture_mismatch),
    .table_valid     (table_valid),
    .table_slot      (table_slot),
    .table_code      (table_code),
    .table_offset    (table_offset),
    .table_window    (table_window),
    .table_k         (table_k),
    .table_fresh     (table_fresh),
    .fresh_clear     (fresh_clear),
    .fresh_clear_slot(fresh_clear_slot),
    .wake_done       (wake_done),
    .wake_error      (wake_error)
  );

  srch_capture u_capture (
    .clk          (clk_core),
    .rst_n        (rst_sync_n),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .capture_start(capture_start),
    .capture_end  (capture_end),
    .snap_write   (snap_write),
    .snap_word    (snap_word),
    .snap_wdata   (snap_wdata),
    .io_sum       (io_sum)
  );

  srch_snapshot u_snapshot (
    .clk         (clk_core),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .snap_write  (snap_write),
    .snap_word   (snap_word),
    .snap_wdata  (snap_wdata),
    .read_enable (read_enable),
    .read_word   (read_word),
    .read_align  (read_align),
    .replay_word (replay_word),
    .replay_valid(replay_valid),
    .replay_align(replay_align)
  );

  srch_seq u_seq (
    .clk           (clk_core),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .capture_start (capture_start),
    .capture_done  (capture_done),
    .table_valid   (table_valid),
    .table_slot    (table_slot),
    .table_code    (table_code),
    .table_offset  (table_offset),
    .table_window  (table_window),
    .table_k       (table_k),
    .table_fresh   (table_fresh),
    .code_prepare  (code_prepare),
    .prepare_code  (prepare_code),
    .prepare_offset(prepare_offset),
    .code_ready    (code_ready),
    .code_load     (code_load),
    .code_step     (code_step),
    .read_enable   (read_enable),
    .read_word     (read_word),
    .read_align    (read_align),
    .acc_en        (acc_en),
    .dump          (dump),
    .dump_tag      (dump_tag),
    .wake_start    (wake_start),
    .report_empty  (report_empty)
  );

  // correlation
  srch_codegen u_codegen (
    .clk           (clk_core),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .code_prepare  (code_prepare),
    .prepare_code  (prepare_code),
    .prepare_offset(prepare_offset),
    .code_ready    (code_ready),
    .code_load     (code_load),
    .code_step     (code_step),
    .chip_i        (chip_i),
    .chip_q        (chip_q)
  );

  srch_delay_line u_delay_line (
    .clk         (clk_core),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .replay_word (replay_word),
    .replay_valid(replay_valid),
    .replay_align(replay_align),
    .taps        (taps)
  );

  srch_corr_array #(
    .NUM_CORR(NUM_CORR)
  ) u_corr_array (
    .clk        (clk_core),
    .rst_n      (rst_sync_n),
    .scan_en    (scan_en),
    .taps       (taps),
    .chip_i     (chip_i),
    .chip_q     (chip_q),
    .acc_en     (acc_en),
    .dump       (dump),
    .dump_tag   (dump_tag),
    .head_valid (head_valid),
    .head_i     (head_i),
    .head_q     (head_q),
    .head_offset(head_offset),
    .head_tag   (head_tag)
  );

  // energy, ranking and report
  srch_energy #(
    .NUM_CORR(NUM_CORR)
  ) u_energy (
    .clk             (clk_core),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .head_valid      (head_valid),
    .head_i          (head_i),
    .head_q          (head_q),
    .head_offset     (head_offset),
    .head_tag        (head_tag),
    .hold_profile    (capture_mismatch),
    .fresh_clear     (fresh_clear),
    .fresh_clear_slot(fresh_clear_slot),
    .peak_valid      (peak_valid),
    .peak_energy     (peak_energy),
    .peak_offset     (peak_offset),
    .peak_tag        (peak_tag)
  );

  srch_ecio u_ecio (
    .clk         (clk_core),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .peak_valid  (peak_valid),
    .peak_energy (peak_energy),
    .peak_offset (peak_offset),
    .peak_tag    (peak_tag),
    .io_sum      (io_sum),
    .entry_valid (entry_valid),
    .entry_ecio  (entry_ecio),
    .entry_code  (entry_code),
    .entry_slot  (entry_slot),
    .entry_offset(entry_offset),
    .entry_final (entry_final)
  );

  srch_rank u_rank (
    .clk         (clk_core),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .wake_start  (wake_start),
    .entry_valid (entry_valid),
    .entry_ecio  (entry_ecio),
    .entry_code  (entry_code),
    .entry_slot  (entry_slot),
    .entry_offset(entry_offset),
    .entry_final (entry_final),
    .rank_valid  (rank_valid),
    .rank_last   (rank_last),
    .rank_ecio   (rank_ecio),
    .rank_code   (rank_code),
    .rank_slot   (rank_slot),
    .rank_offset (rank_offset),
    .rank_pop    (rank_pop)
  );

  srch_dsp_tx u_dsp_tx (
    .clk         (clk_core),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .port_enable (port_enable),
    .rank_valid  (rank_valid),
    .rank_last   (rank_last),
    .rank_ecio   (rank_ecio),
    .rank_code   (rank_code),
    .rank_slot   (rank_slot),
    .rank_offset (rank_offset),
    .rank_pop    (rank_pop),
    .report_empty(report_empty),
    .wake_error  (wake_error),
    .wake_done   (wake_done),
    .m_dsp_tdata (m_dsp_tdata),
    .m_dsp_tvalid(m_dsp_tvalid),
    .m_dsp_tlast (m_dsp_tlast),
    .m_dsp_tready(m_dsp_tready)
  );

  assign scan_out = '0;

endmodule
