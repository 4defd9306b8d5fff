module srch_parser
  import srch_pkg::*;
#(
  parameter int NUM_CORR = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        port_enable,

  input  logic [15:0] s_fe_tdata,
  input  logic        s_fe_tvalid,
  input  logic        s_fe_tlast,
  output logic        s_fe_tready,

  output logic        sample_valid,
  output logic [15:0] sample_data,
  output logic        capture_start,
  output logic        capture_end,
  output logic        capture_done,
  output logic        capture_mismatch,

  output logic [31:0] table_valid,
  input  logic [4:0]  table_slot,
  output logic [8:0]  table_code,
  output logic [15:0] table_offset,
  output logic [8:0]  table_window,
  output logic [3:0]  table_k,
  output logic        table_fresh,

  input  logic        fresh_clear,
  input  logic [4:0]  fresh_clear_slot,
  input  logic        wake_done,
  output logic        wake_error
);

  localparam logic [8:0] WINDOW_MAX = 9'(514 - NUM_CORR);
  localparam logic [15:0] OFFSET_MAX = 16'(FRAME_CHIPS - 1);
  localparam logic [12:0] LAST_SAMPLE = 13'(SLOT_SAMPLES - 1);

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    CELLS,
    TIMING_FIRST,
    TIMING_SECOND,
    FILTER,
    SLOT,
    WAIT
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        tready_q;
  logic [12:0] count_q;
  logic        long_slot_q;
  logic        long_slot_next;

  logic        transfer;
  logic        cell_entry;
  logic        list_end;
  logic        timing_first;
  logic        timing_second;
  logic        filter_entry;
  logic        sample;
  logic        slot_start;
  logic        slot_end;
  logic        framing_error;

  logic        word_clk;
  logic [15:0] word_q;
  logic        cell_entry_q;
  logic        list_end_q;
  logic        timing_first_q;
  logic        timing_second_q;
  logic        filter_entry_q;
  logic        sample_q;
  logic        slot_start_q;
  logic        slot_end_q;
  logic        framing_error_q;
  logic        mismatch_q;

  logic        hold_clk;
  logic [4:0]  hold_slot_q;
  logic [8:0]  hold_window_q;
  logic        hold_restart_q;
  logic        refused;
  logic        timing_accept;
  logic        error_q;

  logic [4:0]  entry_slot;
  logic [31:0] entry_hit;
  logic [31:0] named_q;

  logic        flags_clk;
  logic        flags_load;
  logic [31:0] valid_q;
  logic [31:0] fresh_q;

  logic [31:0] slot_load;
  logic [8:0]  code [SLOTS];
  logic [8:0]  window [SLOTS];
  logic [15:0] offset [SLOTS];
  logic [3:0]  k [SLOTS];

  // framing on the port side
  assign transfer = s_fe_tvalid & tready_q;

  always_comb begin
    state_next = state_q;
    long_slot_next = long_slot_q;
    cell_entry = 1'b0;
    list_end = 1'b0;
    timing_first = 1'b0;
    timing_second = 1'b0;
    filter_entry = 1'b0;
    sample = 1'b0;
    slot_start = 1'b0;
    slot_end = 1'b0;
    framing_error = 1'b0;

    unique case (state_q)
      DISCARD: begin
        if (transfer && s_fe_tlast) begin
          state_next = HEADER;
        end
      end

      HEADER: begin
        if (transfer) begin
          unique case (s_fe_tdata[15:12])
            PKT_NULL: begin
              state_next = s_fe_tlast ? HEADER : DISCARD;
            end
            PKT_CELLS: begin
              list_end = s_fe_tlast;
              state_next = s_fe_tlast ? HEADER : CELLS;
            end
            PKT_TIMING: begin
              state_next = s_fe_tlast ? HEADER : TIMING_FIRST;
            end
            PKT_FILTER: begin
              state_next = s_fe_tlast ? HEADER : FILTER;
            end
            PKT_SLOT: begin
              slot_start = 1'b1;
              // an empty slot packet is a short slot
              slot_end = s_fe_tlast;
              framing_error = s_fe_tlast;
              long_slot_next = 1'b0;
              state_next = s_fe_tlast ? WAIT : SLOT;
            end
            default: begin
              framing_error = 1'b1;
              state_next = s_fe_tlast ? HEADER : DISCARD;
            end
          endcase
        end
      end

      CELLS: begin
        if (transfer) begin
          cell_entry = 1'b1;
          list_end = s_fe_tlast;
          state_next = s_fe_tlast ? HEADER : CELLS;
        end
      end

      TIMING_FIRST: begin
        if (transfer) begin
          timing_first = ~s_fe_tlast;
          framing_error = s_fe_tlast;
          state_next = s_fe_tlast ? HEADER : TIMING_SECOND;
        end
      end

      TIMING_SECOND: begin
        if (transfer) begin
          timing_second = 1'b1;
          state_next = s_fe_tlast ? HEADER : TIMING_FIRST;
        end
      end

      FILTER: begin
        if (transfer) begin
          filter_entry = 1'b1;
          state_next = s_fe_tlast ? HEADER : FILTER;
        end
      end

      SLOT: begin
        if (transfer) begin
          sample = 1'b1;
          if (s_fe_tlast || count_q == LAST_SAMPLE) begin
            slot_end = 1'b1;
            framing_error = s_fe_tlast != (count_q == LAST_SAMPLE);
            long_slot_next = ~s_fe_tlast;
            state_next = WAIT;
          end
        end
      end

      WAIT: begin
        if (wake_done) begin
          state_next = long_slot_q ? DISCARD : HEADER;
        end
      end

      default: begin
        state_next = DISCARD;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= DISCARD;
      tready_q <= 1'b0;
      long_slot_q <= 1'b0;
      count_q <= '0;
    end else begin
      state_q <= state_next;
      tready_q <= port_enable & (state_next != WAIT);
      long_slot_q <= long_slot_next;
      if (slot_start) begin
        count_q <= '0;
      end else if (sample) begin
        count_q <= count_q + 13'd1;
      end
    end
  end

  assign s_fe_tready = tready_q;

  // input register
  srch_clock_gate u_gate_word (
    .clk        (clk),
    .enable     (transfer),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= s_fe_tdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_entry_q <= 1'b0;
      list_end_q <= 1'b0;
      timing_first_q <= 1'b0;
      timing_second_q <= 1'b0;
      filter_entry_q <= 1'b0;
      sample_q <= 1'b0;
      slot_start_q <= 1'b0;
      slot_end_q <= 1'b0;
      framing_error_q <= 1'b0;
    end else begin
      cell_entry_q <= cell_entry;
      list_end_q <= list_end;
      timing_first_q <= timing_first;
      timing_second_q <= timing_second;
      filter_entry_q <= filter_entry;
      sample_q <= sample;
      slot_start_q <= slot_start;
      slot_end_q <= slot_end;
      framing_error_q <= framing_error;
    end
  end

  assign sample_valid = sample_q;
  assign sample_data = word_q;
  assign capture_start = slot_start_q;
  assign capture_end = slot_end_q;
  assign capture_done = slot_end_q;

  // a cut or overlong slot must leave the stored profiles alone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_q <= 1'b0;
    end else if (slot_end_q) begin
      mismatch_q <= framing_error_q;
    end
  end

  assign capture_mismatch = mismatch_q;

  // timing entry, first word
  srch_clock_gate u_gate_hold (
    .clk        (clk),
    .enable     (timing_first_q),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_slot_q <= word_q[15:11];
    hold_window_q <= word_q[8:0];
    hold_restart_q <= word_q[10];
  end

  assign refused = hold_window_q > WINDOW_MAX || word_q > OFFSET_MAX;
  assign timing_accept = timing_second_q & ~refused;

  // wake error flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else if (framing_error_q || (timing_second_q && refused)) begin
      error_q <= 1'b1;
    end else if (wake_done) begin
      error_q <= 1'b0;
    end
  end

  assign wake_error = error_q;

  // valid and fresh flags
  assign entry_slot = timing_second_q ? hold_slot_q : word_q[15:11];

  always_comb begin
    entry_hit = '0;
    entry_hit[entry_slot] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      named_q <= '0;
    end else if (list_end_q) begin
      named_q <= '0;
    end else if (cell_entry_q) begin
      named_q <= named_q | entry_hit;
    end
  end

  assign flags_load = cell_entry_q | list_end_q | timing_second_q | fresh_clear;

  srch_clock_gate u_gate_flags (
    .clk        (clk),
    .enable     (flags_load),
    .test_enable(scan_en),
    .gated_clk  (flags_clk)
  );

  always_ff @(posedge flags_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      fresh_q <= '1;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (cell_entry_q && entry_hit[s]) begin
          valid_q[s] <= 1'b1;
          if (!valid_q[s] || code[s] != word_q[8:0]) begin
            fresh_q[s] <= 1'b1;
          end
        end else if (list_end_q && !named_q[s]) begin
          valid_q[s] <= 1'b0;
        end else if (timing_second_q && refused && entry_hit[s]) begin
          valid_q[s] <= 1'b0;
        end

        if (timing_accept && hold_restart_q && entry_hit[s]) begin
          fresh_q[s] <= 1'b1;
        end

        if (fresh_clear && fresh_clear_slot == 5'(s)) begin
          fresh_q[s] <= 1'b0;
        end
      end
    end
  end

  // cell table fields, one gate per slot
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [8:0]  code_q;
    logic [8:0]  window_q;
    logic [15:0] offset_q;
    logic [3:0]  k_q;

    assign slot_load[s] = entry_hit[s] & (cell_entry_q | timing_accept | filter_entry_q);

    srch_clock_gate u_gate_slot (
      .clk        (clk),
      .enable     (slot_load[s]),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        code_q <= '0;
        window_q <= '0;
        offset_q <= '0;
        k_q <= K_RESET;
      end else begin
        if (cell_entry_q) begin
          code_q <= word_q[8:0];
        end
        if (timing_accept) begin
          window_q <= hold_window_q;
          offset_q <= word_q;
        end
        if (filter_entry_q) begin
          k_q <= word_q[3:0];
        end
      end
    end

    assign code[s] = code_q;
    assign window[s] = window_q;
    assign offset[s] = offset_q;
    assign k[s] = k_q;
  end

  // table read port
  assign table_valid = valid_q;
  assign table_code = code[table_slot];
  assign table_offset = offset[table_slot];
  assign table_window = window[table_slot];
  assign table_k = k[table_slot];
  assign table_fresh = fresh_q[table_slot];

endmodule
