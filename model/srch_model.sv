package srch_model;

  localparam int SLOTS = 32;
  localparam int SLOT_SAMPLES = 5120;
  localparam int FRAME_CHIPS = 38400;
  localparam int SEQUENCE_LENGTH = 262143;
  localparam int Q_SHIFT = 131072;
  localparam int REPLAY_CHIPS = 2304;
  localparam int SYMBOL_CHIPS = 256;
  localparam int SYMBOLS = 9;
  localparam int CELL_PERIOD = 1168;
  localparam int MEASURE_START = 48;
  localparam longint ENERGY_MAX = (64'd1 << 24) - 1;
  // the frozen releases are checked with the constant they were built with
`ifdef FROZEN_RELEASE
  localparam int ECIO_CONSTANT = 25;
`else
  localparam int ECIO_CONSTANT = 33;
`endif
  localparam int ECIO_ZERO = -512;
  localparam int K_RESET = 4;

  // x and y m-sequences, built once
  bit x_sequence[SEQUENCE_LENGTH + 18];
  bit y_sequence[SEQUENCE_LENGTH + 18];
  bit sequences_built = 1'b0;

  function automatic void build_sequences();
    if (sequences_built)
      return;
    for (int i = 0; i < 18; i++) begin
      x_sequence[i] = (i == 0);
      y_sequence[i] = 1'b1;
    end
    for (int i = 0; i < SEQUENCE_LENGTH; i++) begin
      x_sequence[i + 18] = x_sequence[i + 7] ^ x_sequence[i];
      y_sequence[i + 18] = y_sequence[i + 10] ^ y_sequence[i + 7] ^ y_sequence[i + 5] ^ y_sequence[i];
    end
    sequences_built = 1'b1;
  endfunction

  // code chip as bits: 0 stands for +1, 1 for -1
  function automatic void code_bits(int code_number, int chip, output bit bit_i, output bit bit_q);
    int n;
    int index;
    build_sequences();
    n = 16 * code_number;
    index = chip % FRAME_CHIPS;
    bit_i = x_sequence[(index + n) % SEQUENCE_LENGTH] ^ y_sequence[index];
    index = (index + Q_SHIFT) % SEQUENCE_LENGTH;
    bit_q = x_sequence[(index + n) % SEQUENCE_LENGTH] ^ y_sequence[index];
  endfunction

  function automatic void code_chip(int code_number, int chip, output int chip_i, output int chip_q);
    bit bit_i;
    bit bit_q;
    code_bits(code_number, chip, bit_i, bit_q);
    chip_i = bit_i ? -1 : 1;
    chip_q = bit_q ? -1 : 1;
  endfunction

  // log2 with three fraction bits
  function automatic int log2_code(longint unsigned value);
    int table_values[16] = '{0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 8};
    int position;
    int fraction;
    position = 63;
    while (position > 0 && value[position] == 1'b0)
      position--;
    if (position >= 4)
      fraction = int'((value >> (position - 4)) & 64'hf);
    else
      fraction = int'((value << (4 - position)) & 64'hf);
    return 8 * position + table_values[fraction];
  endfunction

  function automatic int ecio_value(longint unsigned peak, longint unsigned slot_power);
    if (peak == 0 || slot_power == 0)
      return ECIO_ZERO;
    return log2_code(peak) - log2_code(slot_power) + ECIO_CONSTANT;
  endfunction

  // profile filter step
  function automatic longint filter_update(longint energy, longint previous, int k);
    longint difference;
    longint magnitude;
    int shift;
    difference = energy - previous;
    magnitude = difference < 0 ? -difference : difference;
    shift = (2 * magnitude > previous) ? 1 : k;
    return previous + (difference >>> shift);
  endfunction

  function automatic logic [31:0] record_word(bit empty, bit error, bit first, int slot, int offset,
                                              int ecio, int code_number);
    logic [31:0] word;
    word = '0;
    word[8:0] = code_number[8:0];
    word[18:9] = ecio[9:0];
    word[23:19] = offset[4:0];
    word[28:24] = slot[4:0];
    word[29] = first;
    word[30] = error;
    word[31] = empty;
    return word;
  endfunction

  typedef struct {
    int ecio;
    int code_number;
    int slot;
    int offset;
    longint peak;
  } cell_result_t;

  // a before b in the ranked list
  function automatic bit ranks_before(cell_result_t a, cell_result_t b);
    if (a.ecio != b.ecio)
      return a.ecio > b.ecio;
    if (a.code_number != b.code_number)
      return a.code_number < b.code_number;
    return a.slot < b.slot;
  endfunction

  typedef enum int {
    PARSE_RESET,
    PARSE_DISCARD,
    PARSE_HEADER,
    PARSE_CELLS,
    PARSE_TIMING,
    PARSE_FILTER,
    PARSE_CAPTURE,
    PARSE_BUSY
  } parse_state_e;

  class searcher;

    int num_corr;
    bit scan_mode;

    // cell table
    bit valid[SLOTS];
    bit fresh[SLOTS];
    int code_number[SLOTS];
    int window_start[SLOTS];
    int chip_offset[SLOTS];
    int k[SLOTS];

    // stored profiles and snapshot
    longint profile[SLOTS][SLOTS];
    byte sample_i[SLOT_SAMPLES];
    byte sample_q[SLOT_SAMPLES];
    bit sample_known[SLOT_SAMPLES];

    // parser
    parse_state_e state;
    bit named[SLOTS];
    bit timing_second;
    int timing_slot;
    int timing_window;
    bit timing_restart;
    int samples;
    longint slot_power;
    bit error;
    bit mismatch;
    bit discard_after_report;

    // rst_n as sampled at the latest edges, newest first
    bit reset_samples[5];
    int reset_steps;

    // ports after the latest edge
    bit fe_ready;
    bit dsp_valid;
    bit dsp_last;
    logic [31:0] dsp_data;

    // wake timing
    longint edge_count;
    longint capture_edge;
    longint record_edge;
    longint ready_edge;
    int wake_cells;
    logic [31:0] records[$];

    // results for the testbench
    int wakes_done;
    int captures_done;
    bit unknown_read;
    cell_result_t results[$];
    longint energy[SLOTS][SLOTS];
    longint new_profile[SLOTS][SLOTS];

    function new(int num_corr = 32);
      this.num_corr = num_corr;
      scan_mode = 1'b0;
      build_sequences();
      edge_count = 0;
      wakes_done = 0;
      captures_done = 0;
      unknown_read = 1'b0;
      reset_steps = 0;
      foreach (reset_samples[n])
        reset_samples[n] = 1'b1;
      for (int s = 0; s < SLOTS; s++)
        for (int d = 0; d < SLOTS; d++)
          profile[s][d] = 0;
      for (int m = 0; m < SLOT_SAMPLES; m++) begin
        sample_i[m] = 0;
        sample_q[m] = 0;
        sample_known[m] = 1'b0;
      end
      reset_state();
    endfunction

    function int window_limit();
      return 514 - num_corr;
    endfunction

    // also called at once by the testbench for a reset in scan mode
    function void reset_state();
      state = PARSE_RESET;
      fe_ready = 1'b0;
      dsp_valid = 1'b0;
      dsp_last = 1'b0;
      dsp_data = '0;
      records.delete();
      record_edge = -1;
      ready_edge = -1;
      error = 1'b0;
      discard_after_report = 1'b0;
      timing_second = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        valid[s] = 1'b0;
        fresh[s] = 1'b1;
        code_number[s] = 0;
        window_start[s] = 0;
        chip_offset[s] = 0;
        k[s] = K_RESET;
      end
    endfunction

    function int valid_count();
      int count;
      count = 0;
      for (int s = 0; s < SLOTS; s++)
        count += valid[s];
      return count;
    endfunction

    // one rising edge, with the inputs sampled at it
    function void step(bit rst_n, bit fe_valid, logic [15:0] fe_data, bit fe_last, bit dsp_ready);
      bit fe_transfer;
      bit dsp_transfer;

      edge_count++;
      for (int n = 4; n > 0; n--)
        reset_samples[n] = reset_samples[n - 1];
      reset_samples[0] = rst_n;

      // Every sample is taken as low after a low rst_n in scan mode. This holds when scan_mode
      // falls, because rst_n must have been sampled low at four edges with scan_en low by then.
      if (scan_mode) begin
        if (!rst_n) begin
          reset_state();
          reset_steps++;
          foreach (reset_samples[n])
            reset_samples[n] = 1'b0;
          return;
        end
        if (state == PARSE_RESET) begin
          leave_reset();
          return;
        end
      end else begin
        // the logic resets at the third edge after the first low sample, and that step is lost
        if (!reset_samples[3]) begin
          reset_state();
          reset_steps++;
          return;
        end
        if (state == PARSE_RESET) begin
          if (reset_samples[4])
            leave_reset();
          close_ports();
          return;
        end
      end

      fe_transfer = fe_valid && fe_ready;
      dsp_transfer = dsp_valid && dsp_ready;

      // report
      if (dsp_transfer) begin
        void'(records.pop_front());
        if (dsp_last) begin
          dsp_valid = 1'b0;
          dsp_last = 1'b0;
          error = 1'b0;
          ready_edge = edge_count + 1;
          wakes_done++;
        end else begin
          load_record();
        end
      end
      if (record_edge == edge_count) begin
        dsp_valid = 1'b1;
        load_record();
        record_edge = -1;
      end
      if (ready_edge == edge_count) begin
        fe_ready = 1'b1;
        state = discard_after_report ? PARSE_DISCARD : PARSE_HEADER;
        discard_after_report = 1'b0;
        ready_edge = -1;
      end

      if (fe_transfer)
        parse(fe_data, fe_last);

      close_ports();
    endfunction

    function void leave_reset();
      state = PARSE_DISCARD;
      fe_ready = 1'b1;
    endfunction

    // ports close at the second edge after the first low sample
    function void close_ports();
      if (!scan_mode && !reset_samples[2]) begin
        fe_ready = 1'b0;
        dsp_valid = 1'b0;
      end
    endfunction

    function void load_record();
      dsp_data = records[0];
      dsp_last = (records.size() == 1);
    endfunction

    function void finish_cell_list();
      for (int s = 0; s < SLOTS; s++)
        if (!named[s])
          valid[s] = 1'b0;
    endfunction

    function void parse(logic [15:0] word, bit last);
      int slot;
      slot = int'(word[15:11]);
      case (state)
        PARSE_DISCARD: begin
          if (last)
            state = PARSE_HEADER;
        end

        PARSE_HEADER: begin
          case (word[15:12])
            4'h0: begin
              if (!last)
                state = PARSE_DISCARD;
            end
            4'h1: begin
              for (int s = 0; s < SLOTS; s++)
                named[s] = 1'b0;
              if (last)
                finish_cell_list();
              else
                state = PARSE_CELLS;
            end
            4'h2: begin
              timing_second = 1'b0;
              if (!last)
                state = PARSE_TIMING;
            end
            4'h3: begin
              if (!last)
                state = PARSE_FILTER;
            end
            4'h4: begin
              samples = 0;
              slot_power = 0;
              if (last)
                end_capture(1'b1);
              else
                state = PARSE_CAPTURE;
            end
            default: begin
              error = 1'b1;
              if (!last)
                state = PARSE_DISCARD;
            end
          endcase
        end

        PARSE_CELLS: begin
          if (!valid[slot] || code_number[slot] != int'(word[8:0]))
            fresh[slot] = 1'b1;
          valid[slot] = 1'b1;
          code_number[slot] = int'(word[8:0]);
          named[slot] = 1'b1;
          if (last) begin
            finish_cell_list();
            state = PARSE_HEADER;
          end
        end

        PARSE_TIMING: begin
          if (!timing_second) begin
            if (last) begin
              error = 1'b1;
              state = PARSE_HEADER;
            end else begin
              timing_slot = slot;
              timing_window = int'(word[8:0]);
              timing_restart = word[10];
              timing_second = 1'b1;
            end
          end else begin
            if (timing_window > window_limit() || int'(word) >= FRAME_CHIPS) begin
              valid[timing_slot] = 1'b0;
              error = 1'b1;
            end else begin
              window_start[timing_slot] = timing_window;
              chip_offset[timing_slot] = int'(word);
              if (timing_restart)
                fresh[timing_slot] = 1'b1;
            end
            timing_second = 1'b0;
            if (last)
              state = PARSE_HEADER;
          end
        end

        PARSE_FILTER: begin
          k[slot] = int'(word[3:0]);
          if (last)
            state = PARSE_HEADER;
        end

        PARSE_CAPTURE: begin
          sample_i[samples] = byte'(word[7:0]);
          sample_q[samples] = byte'(word[15:8]);
          sample_known[samples] = 1'b1;
          slot_power += longint'(sample_i[samples]) * sample_i[samples]
                      + longint'(sample_q[samples]) * sample_q[samples];
          samples++;
          if (last || samples == SLOT_SAMPLES) begin
            if (!last)
              discard_after_report = 1'b1;
            end_capture(!(last && samples == SLOT_SAMPLES));
          end
        end

        default: ;
      endcase
    endfunction

    function void end_capture(bit cut);
      mismatch = cut;
      if (mismatch)
        error = 1'b1;
      capture_edge = edge_count;
      fe_ready = 1'b0;
      state = PARSE_BUSY;
      captures_done++;
      measure();
      if (wake_cells == 0)
        record_edge = capture_edge + 4;
      else
        record_edge = capture_edge + MEASURE_START + (wake_cells - 1) * CELL_PERIOD + 1170 + num_corr;
    endfunction

    // energy of every offset of one cell
    function void correlate(int slot);
      int chip_i[REPLAY_CHIPS];
      int chip_q[REPLAY_CHIPS];
      int w;

      w = window_start[slot];
      for (int j = 0; j < REPLAY_CHIPS; j++)
        code_chip(code_number[slot], (chip_offset[slot] + j) % FRAME_CHIPS, chip_i[j], chip_q[j]);

      for (int d = 0; d < num_corr; d++) begin
        longint total;
        total = 0;
        for (int s = 0; s < SYMBOLS; s++) begin
          int sum_i;
          int sum_q;
          longint power;
          sum_i = 0;
          sum_q = 0;
          for (int j = SYMBOL_CHIPS * s; j < SYMBOL_CHIPS * (s + 1); j++) begin
            int m;
            int r_i;
            int r_q;
            m = w + d + 2 * j;
            if (m >= SLOT_SAMPLES || !sample_known[m])
              unknown_read = 1'b1;
            if (m < SLOT_SAMPLES) begin
              r_i = sample_i[m];
              r_q = sample_q[m];
            end else begin
              r_i = 0;
              r_q = 0;
            end
            sum_i += chip_i[j] * r_i + chip_q[j] * r_q;
            sum_q += chip_i[j] * r_q - chip_q[j] * r_i;
          end
          power = (longint'(sum_i) * sum_i + longint'(sum_q) * sum_q) >> 12;
          total += power;
        end
        energy[slot][d] = total > ENERGY_MAX ? ENERGY_MAX : total;
      end
    endfunction

    function cell_result_t measure_cell(int s);
      cell_result_t result;
      longint peak;
      int peak_offset;

      correlate(s);

      peak = -1;
      peak_offset = 0;
      for (int d = 0; d < num_corr; d++) begin
        longint previous;
        previous = fresh[s] ? 0 : profile[s][d];
        new_profile[s][d] = filter_update(energy[s][d], previous, k[s]);
        if (new_profile[s][d] > peak) begin
          peak = new_profile[s][d];
          peak_offset = d;
        end
      end

      // a mismatched capture leaves the stored profile and the fresh flag as they were
      if (!mismatch) begin
        for (int d = 0; d < num_corr; d++)
          profile[s][d] = new_profile[s][d];
        fresh[s] = 1'b0;
      end

      result.ecio = ecio_value(peak, slot_power);
      result.code_number = code_number[s];
      result.slot = s;
      result.offset = peak_offset;
      result.peak = peak;
      return result;
    endfunction

    function void measure();
      cell_result_t ranked[$];

      results.delete();
      for (int s = 0; s < SLOTS; s++)
        if (valid[s])
          results.push_back(measure_cell(s));
      wake_cells = results.size();

      // ranked list
      foreach (results[i]) begin
        int position;
        position = 0;
        while (position < ranked.size() && !ranks_before(results[i], ranked[position]))
          position++;
        ranked.insert(position, results[i]);
      end

      records.delete();
      foreach (ranked[r])
        records.push_back(record_word(1'b0, error, r == 0, ranked[r].slot, ranked[r].offset,
                                      ranked[r].ecio, ranked[r].code_number));
      if (records.size() == 0)
        records.push_back(record_word(1'b1, error, 1'b1, 0, 0, 0, 0));
    endfunction

  endclass

endpackage
