module srch_seq
  import srch_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        capture_start,
  input  logic        capture_done,

  input  logic [31:0] table_valid,
  output logic [4:0]  table_slot,
  input  logic [8:0]  table_code,
  input  logic [15:0] table_offset,
  input  logic [8:0]  table_window,
  input  logic [3:0]  table_k,
  input  logic        table_fresh,

  output logic        code_prepare,
  output logic [8:0]  prepare_code,
  output logic [15:0] prepare_offset,
  input  logic        code_ready,
  output logic        code_load,
  output logic        code_step,

  output logic        read_enable,
  output logic [10:0] read_word,
  output logic [1:0]  read_align,

  output logic        acc_en,
  output logic        dump,
  output dump_tag_t   dump_tag,

  output logic        wake_start,
  output logic        report_empty
);

  // cycle_q is n in the cycle that ends at edge n of the cell, counted from its first
  // snapshot read at edge 0, so a strobe is loaded one count ahead of its edge
  localparam logic [10:0] LAST_CYCLE = 11'(CELL_PERIOD - 1);
  // capture_done is sampled 47 edges before the first read of the wake
  localparam logic [10:0] START_CYCLE = 11'(CELL_PERIOD - MEASURE_START + 2);
  localparam logic [10:0] PREPARE_CYCLE = START_CYCLE + 11'd1;
  localparam logic [10:0] LAST_READ_CYCLE = 11'(CELL_READS - 2);
  localparam logic [10:0] LOAD_CYCLE = 11'd11;
  localparam logic [10:0] LAST_ACC_CYCLE = LOAD_CYCLE + 11'(SYMBOLS * SYMBOL_CYCLES);
  localparam logic [10:0] LAST_STEP_CYCLE = LAST_ACC_CYCLE - 11'd1;
  localparam logic [10:0] LAST_WORD = 11'(SLOT_WORDS - 1);

  logic        running_q;
  logic [10:0] cycle_q;
  logic        cell_active_q;

  logic        pending_clk;
  logic [31:0] pending_q;
  logic        next_any;
  logic [4:0]  next_slot;
  logic        cell_start;
  logic        measure_end;
  logic        empty_wake;

  logic        cell_clk;
  logic [4:0]  cell_slot_q;
  logic [8:0]  cell_code_q;
  logic [3:0]  cell_k_q;
  logic        cell_fresh_q;
  logic        cell_final_q;
  logic [1:0]  read_align_q;

  logic        prepare;
  logic        prepare_clk;
  logic        code_prepare_q;
  logic [8:0]  prepare_code_q;
  logic [15:0] prepare_offset_q;

  logic        read_enable_q;
  logic [10:0] read_word_q;
  logic        code_load_q;
  logic        code_step_q;
  logic        acc_en_q;
  logic        dump_q;
  logic [3:0]  symbol_q;
  logic        last_q;

  logic        wake_start_q;
  logic        report_empty_q;

  // next valid slot, lowest first
  always_comb begin
    next_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (pending_q[s]) begin
        next_slot = 5'(s);
      end
    end
  end

  assign next_any = |pending_q;
  assign table_slot = next_slot;

  assign cell_start = running_q & cycle_q == LAST_CYCLE & next_any;
  assign measure_end = running_q & cycle_q == LAST_CYCLE & ~next_any;
  assign empty_wake = running_q & ~cell_active_q & cycle_q == PREPARE_CYCLE & ~next_any;

  // period counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      cycle_q <= '0;
      cell_active_q <= 1'b0;
      report_empty_q <= 1'b0;
      wake_start_q <= 1'b0;
    end else begin
      wake_start_q <= capture_start;
      report_empty_q <= empty_wake;

      if (capture_done) begin
        running_q <= 1'b1;
        cycle_q <= START_CYCLE;
        cell_active_q <= 1'b0;
      end else if (running_q) begin
        cycle_q <= cycle_q == LAST_CYCLE ? '0 : cycle_q + 11'd1;
        if (cycle_q == LAST_CYCLE) begin
          cell_active_q <= next_any;
        end
        // an empty wake stops before any cell starts
        if (measure_end || empty_wake) begin
          running_q <= 1'b0;
        end
      end
    end
  end

  // cells still to measure
  srch_clock_gate u_gate_pending (
    .clk        (clk),
    .enable     (capture_done | cell_start),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (capture_done) begin
      pending_q <= table_valid;
    end else begin
      pending_q[next_slot] <= 1'b0;
    end
  end

  // cell parameters for the tag and the replay
  srch_clock_gate u_gate_cell (
    .clk        (clk),
    .enable     (cell_start),
    .test_enable(scan_en),
    .gated_clk  (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    cell_slot_q <= next_slot;
    cell_code_q <= table_code;
    cell_k_q <= table_k;
    cell_fresh_q <= table_fresh;
    cell_final_q <= (pending_q & ~(32'd1 << next_slot)) == '0;
    read_align_q <= table_window[1:0];
  end

  // code preparation for the next cell
  assign prepare = running_q & cycle_q == PREPARE_CYCLE & next_any;

  srch_clock_gate u_gate_prepare (
    .clk        (clk),
    .enable     (prepare),
    .test_enable(scan_en),
    .gated_clk  (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    prepare_code_q <= table_code;
    prepare_offset_q <= table_offset;
  end

  // replay and array strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_prepare_q <= 1'b0;
      read_enable_q <= 1'b0;
      read_word_q <= '0;
      code_load_q <= 1'b0;
      code_step_q <= 1'b0;
      acc_en_q <= 1'b0;
      dump_q <= 1'b0;
      symbol_q <= '0;
      last_q <= 1'b0;
    end else begin
      code_prepare_q <= prepare;
      read_enable_q <= cell_start | cell_active_q & cycle_q <= LAST_READ_CYCLE;
      code_load_q <= cell_active_q & cycle_q == LOAD_CYCLE;
      code_step_q <= cell_active_q & cycle_q > LOAD_CYCLE & cycle_q <= LAST_STEP_CYCLE;
      acc_en_q <= cell_active_q & cycle_q > LOAD_CYCLE & cycle_q <= LAST_ACC_CYCLE;
      // dumps fall 140 + 128 s edges after the first read, all 12 modulo 128
      dump_q <= cell_active_q & cycle_q[6:0] == LOAD_CYCLE[6:0] & cycle_q != LOAD_CYCLE;

      if (cell_start) begin
        read_word_q <= {4'd0, table_window[8:2]};
      end else if (read_enable_q && read_word_q != LAST_WORD) begin
        read_word_q <= read_word_q + 11'd1;
      end

      if (cell_start) begin
        symbol_q <= '0;
        last_q <= 1'b0;
      end else if (dump_q) begin
        symbol_q <= symbol_q + 4'd1;
        last_q <= symbol_q == 4'(SYMBOLS - 2);
      end
    end
  end

  // the jump engine must be done before the chips of a cell are loaded
  always_ff @(posedge clk) begin
    if (code_load_q) begin
      assert (code_ready)
      else $error("code not ready at load");
    end
  end

  assign code_prepare = code_prepare_q;
  assign prepare_code = prepare_code_q;
  assign prepare_offset = prepare_offset_q;
  assign code_load = code_load_q;
  assign code_step = code_step_q;

  assign read_enable = read_enable_q;
  assign read_word = read_word_q;
  assign read_align = read_align_q;

  assign acc_en = acc_en_q;
  assign dump = dump_q;
  assign dump_tag = '{
    slot: cell_slot_q,
    symbol: symbol_q,
    last: last_q,
    k: cell_k_q,
    fresh: cell_fresh_q,
    code: cell_code_q,
    final_cell: cell_final_q
  };

  assign wake_start = wake_start_q;
  assign report_empty = report_empty_q;

endmodule
