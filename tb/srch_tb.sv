`timescale 1ns / 1ps

module srch_tb;

  import srch_model::*;

  localparam longint WATCHDOG_EDGES = 400000;
  localparam longint STALL_EDGES = 50000;
  localparam int NUM_CORR = 24;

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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  srch dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .s_fe_tdata  (s_fe_tdata),
    .s_fe_tvalid (s_fe_tvalid),
    .s_fe_tlast  (s_fe_tlast),
    .s_fe_tready (s_fe_tready),
    .m_dsp_tdata (m_dsp_tdata),
    .m_dsp_tvalid(m_dsp_tvalid),
    .m_dsp_tlast (m_dsp_tlast),
    .m_dsp_tready(m_dsp_tready),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // xorshift generator, so that a seed gives the same run on every simulator
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9e37_79b9;
      if (state == 0)
        state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % $unsigned(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function real gauss();
      real sum;
      sum = 0.0;
      for (int n = 0; n < 12; n++)
        sum += real'(next() % 65536) / 65536.0;
      return sum - 6.0;
    endfunction
  endclass

  typedef struct {
    logic [15:0] data;
    bit          last;
  } fe_word_t;

  typedef struct {
    int slot;
    int code_number;
    int window;
    int offset;
    int k;
    bit restart;
  } cell_t;

  typedef struct {
    int  code_number;
    int  chip;
    int  delay;
    real amplitude_i;
    real amplitude_q;
  } cpich_t;

  searcher      model;
  random_source rng;
  string        test_name;
  int           seed;
  real          period_ns;

  // drivers
  fe_word_t fe_queue[$];
  fe_word_t fe_current;
  bit       fe_presented = 1'b0;
  bit       fe_offered = 1'b0;
  bit       fe_ready_seen = 1'b0;
  int       fe_gap_percent = 0;
  int       dsp_mode = 0;
  int       dsp_ready_percent = 100;
  int       dsp_hold = 0;
  bit       dsp_valid_seen = 1'b0;
  bit       dsp_ready_seen = 1'b0;

  // reset control
  int       reset_hold = 0;
  bit       reset_late = 1'b0;
  int       scan_change = -1;
  bit       reset_active = 1'b0;
  bit       restart_due = 1'b0;
  bit       restart_waiting = 1'b0;
  bit       send_behind_null = 1'b0;
  fe_word_t restart_words[$];
  int       resets = 0;
  int       restarts = 0;
  int       reset_transfers = 0;
  int       transfers_in_reset = 0;
  longint   reset_edge = -1;
  longint   reset_release_edge = -1;
  bit       reset_guarded = 1'b0;
  longint   restart_edge = -1;
  bit       checking = 1'b0;
  realtime  rise_time = -1.0;

  // observations
  longint   fe_transfer_edge = -1;
  longint   progress_edge = 0;
  int       fe_transfers = 0;
  int       dsp_transfers = 0;
  int       wake_records = 0;
  longint   cell_cycles_max = 0;

  // slot stimulus
  cpich_t   on_air[$];
  byte      slot_i[SLOT_SAMPLES];
  byte      slot_q[SLOT_SAMPLES];

  function automatic string record_text(logic [31:0] word);
    return $sformatf("code %0d ecio %0d offset %0d slot %0d first %0d error %0d empty %0d",
                     word[8:0], $signed(word[18:9]), word[23:19], word[28:24], word[29], word[30],
                     word[31]);
  endfunction

  task automatic fail(string reason);
    $display("edge %0d: %s", model.edge_count, reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $finish;
  endtask

  // clock
  initial begin
    period_ns = 8.138;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  // checker and drivers, on the falling edge where every output is stable
  initial begin
    model = new(NUM_CORR);
    forever begin
      @(negedge clk_core);

      if (checking)
        check_outputs();

      // transfers at the latest rising edge
      if (fe_offered && fe_ready_seen) begin
        fe_presented = 1'b0;
        fe_transfer_edge = model.edge_count;
        progress_edge = model.edge_count;
        fe_transfers++;
        if (restart_waiting) begin
          restart_waiting = 1'b0;
          restart_edge = model.edge_count;
          restarts++;
        end
      end
      if (dsp_valid_seen && dsp_ready_seen) begin
        progress_edge = model.edge_count;
        dsp_transfers++;
        wake_records++;
      end

      // reset: the next edge samples rst_n low, whether it falls now or late in the cycle
      if (reset_hold > 0 && !reset_active) begin
        reset_active = 1'b1;
        resets++;
        reset_edge = model.edge_count + 1;
        reset_guarded = !scan_mode && scan_change < 0;
        reset_transfers = fe_transfers;
        restart_due = 1'b1;
        if (reset_late) begin
          reset_late = 1'b0;
          fork
            #(period_ns / 2.0 - 0.3) rst_n = 1'b0;
          join_none
        end else begin
          rst_n = 1'b0;
        end
        if (scan_mode)
          model.reset_state();
      end else if (reset_active && scan_change >= 0
                   && model.edge_count == reset_edge + (scan_change ? 0 : 3)) begin
        // scan_mode rises one edge into the reset and falls after four low samples
        scan_mode = scan_change[0];
        model.scan_mode = scan_change[0];
        if (scan_mode)
          model.reset_state();
        scan_change = -1;
      end
      if (reset_active) begin
        if (reset_hold == 0) begin
          rst_n = 1'b1;
          reset_active = 1'b0;
          reset_release_edge = model.edge_count + 1;
          wake_records = 0;
        end else begin
          reset_hold--;
        end
      end

      // the front end streams on until the ports have closed, then starts again with a null packet
      if (restart_due && (scan_mode ? scan_change < 0 : model.edge_count >= reset_edge + 2))
        restart_front_end();

      drive_front_end();
      drive_dsp_ready();

      fe_offered = s_fe_tvalid;
      fe_ready_seen = model.fe_ready;
      dsp_valid_seen = model.dsp_valid;
      dsp_ready_seen = m_dsp_tready;
      model.step(!reset_active, s_fe_tvalid, s_fe_tdata, s_fe_tlast, m_dsp_tready);
      if (model.reset_steps > 0)
        checking = 1'b1;
      if (model.unknown_read)
        fail("stimulus error: a cell window reaches snapshot words that no slot has written");

      if (model.edge_count > WATCHDOG_EDGES)
        fail("watchdog: run did not finish");
      if (model.edge_count - progress_edge > STALL_EDGES)
        fail("watchdog: no transfer on either stream");
    end
  end

  // outputs follow the clock alone outside scan mode, so a change at any other time is a reset path
  always @(posedge clk_core)
    rise_time = $realtime;

  always @(s_fe_tready, m_dsp_tvalid, m_dsp_tlast, m_dsp_tdata)
    if (checking && !scan_mode && $realtime != rise_time)
      fail($sformatf("s_fe_tready or an m_dsp output changed at %0.3f ns, away from a rising edge",
                     $realtime));

`ifndef FROZEN_RELEASE
  // A port register that loads 1 at the edge where the clear starts is taken low again in the
  // same time step, so the check is on the rise itself and not on the value at the falling edge.
  always @(posedge s_fe_tready)
    check_port_closed("s_fe_tready");

  always @(posedge m_dsp_tvalid)
    check_port_closed("m_dsp_tvalid");

  // The model steps at the falling edge, so it already counts the rising edge in progress. A
  // start state may raise a port before the model exists, and no reset is guarded then.
  task automatic check_port_closed(string port);
    if (!reset_guarded)
      return;
    if (model.edge_count >= reset_edge + 2
        && (reset_release_edge < reset_edge || model.edge_count <= reset_release_edge + 3))
      fail($sformatf("%s rose at edge %0d, in the reset sampled low from edge a = %0d (r = %s)",
                     port, model.edge_count, reset_edge,
                     reset_release_edge < reset_edge ? "not yet"
                                                     : $sformatf("%0d", reset_release_edge)));
  endtask
`endif

  task automatic restart_front_end();
    transfers_in_reset = fe_transfers - reset_transfers;
    fe_queue.delete();
    fe_queue.push_back('{16'h0000, 1'b1});
    foreach (restart_words[n])
      fe_queue.push_back(restart_words[n]);
    restart_words.delete();
    fe_presented = 1'b0;
    restart_waiting = 1'b1;
    restart_due = 1'b0;
  endtask

  task automatic check_outputs();
    if (s_fe_tready !== model.fe_ready)
      fail($sformatf("s_fe_tready is %b, model %b", s_fe_tready, model.fe_ready));
    if (m_dsp_tvalid !== model.dsp_valid)
      fail($sformatf("m_dsp_tvalid is %b, model %b (record %0d of the wake)", m_dsp_tvalid,
                     model.dsp_valid, wake_records));
    if (model.dsp_valid) begin
      if (m_dsp_tdata !== model.dsp_data)
        fail($sformatf("record %0d of the wake: dut %s, model %s", wake_records,
                       record_text(m_dsp_tdata), record_text(model.dsp_data)));
      if (m_dsp_tlast !== model.dsp_last)
        fail($sformatf("record %0d of the wake: m_dsp_tlast is %b, model %b", wake_records,
                       m_dsp_tlast, model.dsp_last));
      if (!dsp_valid_seen && model.wake_cells > 0)
        note_first_record();
    end
  endtask

  // cell cycles from the edge after which the first record is valid
  task automatic note_first_record();
    longint last_write;
    longint first_read;
    longint cycles;
    last_write = model.edge_count - 4;
    first_read = model.capture_edge + MEASURE_START;
    cycles = (last_write - first_read + 1 + model.wake_cells - 1) / model.wake_cells;
    if (model.wake_cells == SLOTS && cycles > cell_cycles_max)
      cell_cycles_max = cycles;
  endtask

  task automatic drive_front_end();
    if (!fe_presented && fe_queue.size() > 0 && !(fe_gap_percent > 0 && rng.chance(fe_gap_percent))) begin
      fe_current = fe_queue.pop_front();
      fe_presented = 1'b1;
    end
    s_fe_tvalid = fe_presented;
    s_fe_tdata = fe_presented ? fe_current.data : 16'(rng.next());
    s_fe_tlast = fe_presented ? fe_current.last : 1'b0;
  endtask

  task automatic drive_dsp_ready();
    case (dsp_mode)
      0: m_dsp_tready = 1'b1;
      1: m_dsp_tready = rng.chance(dsp_ready_percent);
      default: begin
        if (dsp_hold > 0) begin
          dsp_hold--;
          m_dsp_tready = 1'b0;
        end else if (rng.chance(10)) begin
          dsp_hold = rng.range(50, 600);
          m_dsp_tready = 1'b0;
        end else begin
          m_dsp_tready = 1'b1;
        end
      end
    endcase
  endtask

  task automatic wait_edges(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // the null packet after a reset must transfer at edge r + 5, or r + 1 in scan mode
  task automatic reset_block(int hold, bit late = 1'b0, int scan = -1);
    int count;
    int latency;
    if (scan >= 0 && hold <= (scan ? 1 : 4))
      fail($sformatf("stimulus error: rst_n low for %0d edges does not cover a change of scan_mode",
                     hold));
    count = restarts;
    reset_late = late;
    scan_change = scan;
    reset_hold = hold;
    while (restarts == count)
      @(negedge clk_core);

    latency = scan_mode ? 1 : 5;
    if (restart_edge != reset_release_edge + latency)
      fail($sformatf("null packet after reset transferred at edge %0d, expected r + %0d = %0d",
                     restart_edge, latency, reset_release_edge + latency));
  endtask

  // packets
  task automatic send(logic [15:0] data, bit last);
    if (send_behind_null)
      restart_words.push_back('{data, last});
    else
      fe_queue.push_back('{data, last});
  endtask

  task automatic send_cell_list(cell_t cells[$]);
    send(16'h1000, cells.size() == 0);
    foreach (cells[n])
      send({5'(cells[n].slot), 2'b00, 9'(cells[n].code_number)}, n == cells.size() - 1);
  endtask

  task automatic send_timing(cell_t cells[$]);
    send(16'h2000, cells.size() == 0);
    foreach (cells[n]) begin
      send({5'(cells[n].slot), cells[n].restart, 1'b0, 9'(cells[n].window)}, 1'b0);
      send(16'(cells[n].offset), n == cells.size() - 1);
    end
  endtask

  task automatic send_filter(cell_t cells[$]);
    send(16'h3000, cells.size() == 0);
    foreach (cells[n])
      send({5'(cells[n].slot), 7'b0, 4'(cells[n].k)}, n == cells.size() - 1);
  endtask

  task automatic configure(cell_t cells[$]);
    send_cell_list(cells);
    send_timing(cells);
    send_filter(cells);
  endtask

  // samples from the slot stimulus, extended with noise beyond 5,120
  task automatic send_slot(int length, int last_at);
    send(16'h4000, last_at < 0);
    for (int m = 0; m < length; m++) begin
      logic [15:0] word;
      if (m < SLOT_SAMPLES)
        word = {slot_q[m], slot_i[m]};
      else
        word = 16'(rng.next());
      send(word, m == last_at);
    end
  endtask

  // signal of a cell that peaks at the given offset of its window
  task automatic place(cell_t entry, int peak_offset, real amplitude, real phase);
    cpich_t signal;
    signal.code_number = entry.code_number;
    signal.chip = entry.offset;
    signal.delay = entry.window + peak_offset;
    signal.amplitude_i = amplitude * $cos(phase);
    signal.amplitude_q = amplitude * $sin(phase);
    on_air.push_back(signal);
  endtask

  // half-chip samples: a chip on even samples, the mean of two chips between them unless held
  task automatic synthesize(real noise, bit held = 1'b0);
    real sum_i[SLOT_SAMPLES];
    real sum_q[SLOT_SAMPLES];
    for (int m = 0; m < SLOT_SAMPLES; m++) begin
      sum_i[m] = noise * rng.gauss();
      sum_q[m] = noise * rng.gauss();
    end
    foreach (on_air[c]) begin
      for (int m = 0; m < SLOT_SAMPLES; m++) begin
        int  u;
        int  chip;
        int  chip_i;
        int  chip_q;
        int  next_i;
        int  next_q;
        real code_i;
        real code_q;
        u = m - on_air[c].delay;
        chip = ((on_air[c].chip + (u >>> 1)) % FRAME_CHIPS + FRAME_CHIPS) % FRAME_CHIPS;
        code_chip(on_air[c].code_number, chip, chip_i, chip_q);
        code_i = chip_i;
        code_q = chip_q;
        if (u % 2 != 0 && !held) begin
          code_chip(on_air[c].code_number, (chip + 1) % FRAME_CHIPS, next_i, next_q);
          code_i = (code_i + next_i) / 2.0;
          code_q = (code_q + next_q) / 2.0;
        end
        sum_i[m] += on_air[c].amplitude_i * code_i - on_air[c].amplitude_q * code_q;
        sum_q[m] += on_air[c].amplitude_i * code_q + on_air[c].amplitude_q * code_i;
      end
    end
    for (int m = 0; m < SLOT_SAMPLES; m++) begin
      slot_i[m] = clip(sum_i[m]);
      slot_q[m] = clip(sum_q[m]);
    end
    on_air.delete();
  endtask

  function automatic byte clip(real value);
    int rounded;
    rounded = $rtoi(value < 0.0 ? value - 0.5 : value + 0.5);
    if (rounded > 127)
      rounded = 127;
    if (rounded < -128)
      rounded = -128;
    return byte'(rounded);
  endfunction

  // wait for the last record of the current wake
  task automatic finish_wake();
    int done;
    done = model.wakes_done;
    while (model.wakes_done == done)
      @(negedge clk_core);
    wake_records = 0;
    wait_edges(2);
  endtask

  task automatic expect_error(bit expected, string what);
    wait_first_record();
    if (model.dsp_data[30] != expected)
      fail($sformatf("%s: model error flag %0d, expected %0d", what, model.dsp_data[30], expected));
  endtask

  task automatic wait_first_record();
    while (!model.dsp_valid)
      @(negedge clk_core);
  endtask

  // the stimulus must put this cell first, or the run checks little
  task automatic expect_top(cell_t entry, int peak_offset, string what);
    wait_first_record();
    if (model.dsp_data[8:0] != 9'(entry.code_number) || model.dsp_data[28:24] != 5'(entry.slot)
        || model.dsp_data[23:19] != 5'(peak_offset))
      fail($sformatf("%s: stimulus check, best record %s, expected code %0d slot %0d offset %0d",
                     what, record_text(model.dsp_data), entry.code_number, entry.slot,
                     peak_offset));
  endtask

  // stimulus check that the model measures exactly these cells in the current wake
  task automatic expect_cells(cell_t cells[$], string what);
    wait_first_record();
    if (model.wake_cells != cells.size())
      fail($sformatf("%s: model measures %0d cells, expected %0d", what, model.wake_cells,
                     cells.size()));
    foreach (cells[n])
      if (!model.valid[cells[n].slot])
        fail($sformatf("%s: slot %0d is not valid in the model", what, cells[n].slot));
  endtask

  function automatic cell_t make_cell(int slot, int code_number, int window, int offset, int k);
    cell_t entry;
    entry.slot = slot;
    entry.code_number = code_number;
    entry.window = window;
    entry.offset = offset;
    entry.k = k;
    entry.restart = 1'b0;
    return entry;
  endfunction

  function automatic cell_t random_cell(int slot);
    return make_cell(slot, rng.range(0, 511), rng.range(0, 514 - NUM_CORR), rng.range(0, FRAME_CHIPS - 1),
                     rng.range(0, 15));
  endfunction

  // a full slot with a CPICH for every cell at a random offset
  task automatic slot_for(cell_t cells[$], real low, real high, real noise);
    foreach (cells[n])
      place(cells[n], rng.range(0, NUM_CORR - 1), low + (high - low) * real'(rng.range(0, 1000)) / 1000.0,
            real'(rng.range(0, 628)) / 100.0);
    synthesize(noise);
  endtask

  task automatic wake(cell_t cells[$], real low, real high, real noise);
    configure(cells);
    slot_for(cells, low, high, noise);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    finish_wake();
  endtask

  // tests
  task automatic test_workload();
    cell_t cells[$];
    for (int s = 0; s < SLOTS; s++)
      cells.push_back(make_cell(s, 16 * s + rng.range(0, 15), rng.range(0, 514 - NUM_CORR),
                                rng.range(0, FRAME_CHIPS - 1), rng.range(1, 6)));
    wake(cells, 1.0, 6.0, 12.0);

    // second wake on the stored profiles, with the table as it stands
    slot_for(cells, 1.0, 6.0, 12.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    finish_wake();

    if (cell_cycles_max == 0)
      fail($sformatf("no measure phase of %0d cells was seen", SLOTS));
    $display("FIGURE cell_cycles %0d", cell_cycles_max);
  endtask

  task automatic test_framing();
    cell_t cells[$];
    cell_t others[$];
    cells.push_back(make_cell(2, 40, 0, 100, 4));
    cells.push_back(make_cell(5, 41, 200, 30000, 3));
    cells.push_back(make_cell(9, 42, 514 - NUM_CORR, 38399, 4));

    // clean wake
    wake(cells, 6.0, 10.0, 8.0);

    // slot cut by TLAST at sample 5,000, and right behind it a list of other cells
    others.push_back(make_cell(20, 300, 150, 12000, 0));
    others.push_back(make_cell(21, 301, 260, 25000, 0));
    place(cells[1], 9, 9.0, 0.5);
    synthesize(8.0);
    send_slot(5000, 4999);
    configure(others);
    place(others[0], 11, 9.0, 0.4);
    place(others[1], 2, 6.0, 1.1);
    synthesize(8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    expect_error(1'b1, "slot cut at 5,000");
    finish_wake();
    expect_top(others[0], 11, "list after a cut slot");
    expect_error(1'b0, "list after a cut slot");
    expect_cells(others, "list after a cut slot");
    finish_wake();

    // With k = 0 two more wakes of the same slot bring every profile entry to a fixed point.
    // The short slot then repeats samples already stored, so its wake computes the stored entries
    // again and the case below does not depend on whether a mismatch writes them.
    repeat (2) begin
      send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
      finish_wake();
    end

    // short slot directly followed by a full slot
    send_slot(3000, 2999);
    place(others[0], 11, 9.0, 2.0);
    place(others[1], 2, 6.0, 0.3);
    synthesize(8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    expect_error(1'b1, "short slot before a full one");
    foreach (others[n])
      for (int d = 0; d < NUM_CORR; d++)
        if (model.new_profile[others[n].slot][d] != model.profile[others[n].slot][d])
          fail($sformatf("stimulus check: slot %0d is not at a fixed point at offset %0d",
                         others[n].slot, d));
    finish_wake();
    expect_top(others[0], 11, "full slot after a short one");
    expect_error(1'b0, "full slot after a short one");
    expect_cells(others, "full slot after a short one");
    finish_wake();

    // null packets between configuration packets, one with words that look like headers
    send_cell_list(others);
    send(16'h0000, 1'b1);
    send_timing(others);
    send(16'h0abc, 1'b0);
    send(16'h1000, 1'b0);
    send(16'h4000, 1'b0);
    send(16'hf00f, 1'b0);
    send(16'h2000, 1'b1);
    send_filter(others);
    place(others[0], 11, 9.0, 1.0);
    place(others[1], 2, 6.0, 2.5);
    synthesize(8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    expect_error(1'b0, "null packets");
    expect_cells(others, "null packets");
    finish_wake();

    // short slot, ending on a whole snapshot word
    configure(cells);
    place(cells[0], 3, 9.0, 0.3);
    synthesize(8.0);
    send_slot(3000, 2999);
    wait_first_record();
    expect_error(1'b1, "short slot");
    finish_wake();

    // long slot: capture ends at the 5,120th sample and the rest is discarded after the report
    place(cells[1], 17, 9.0, 1.0);
    synthesize(8.0);
    send_slot(5200, 5199);
    expect_top(cells[1], 17, "long slot");
    expect_error(1'b1, "long slot");
    finish_wake();

    // clean wake, no configuration packet
    place(cells[2], NUM_CORR - 2, 9.0, 2.0);
    synthesize(8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    expect_top(cells[2], NUM_CORR - 2, "after long slot");
    expect_error(1'b0, "after long slot");
    finish_wake();

    // unknown packet types, with a null packet between them
    send(16'h7abc, 1'b0);
    send(16'h1000, 1'b0);
    send(16'h4000, 1'b1);
    send(16'h0000, 1'b1);
    send(16'hf000, 1'b0);
    send(16'h2000, 1'b1);
    send(16'h5000, 1'b1);
    place(cells[0], 0, 9.0, 0.0);
    synthesize(8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    expect_error(1'b1, "unknown packet");
    finish_wake();

    // timing entry cut by TLAST, then a slot header with TLAST: no samples, every ecio -512
    cells.push_back(make_cell(7, 40, 10, 500, 4));
    cells.push_back(make_cell(1, 42, 514 - NUM_CORR, 38399, 4));
    cells.push_back(make_cell(12, 7, 514 - NUM_CORR, 38399, 4));
    send_cell_list(cells);
    send(16'h2000, 1'b0);
    send({5'd5, 2'b00, 9'd201}, 1'b0);
    send(16'd30001, 1'b0);
    send({5'd7, 2'b00, 9'd10}, 1'b1);
    send_filter(cells);
    send_slot(0, -1);
    expect_error(1'b1, "timing entry cut short");
    finish_wake();

    // clean wake with the same list
    place(cells[0], 12, 9.0, 0.0);
    synthesize(8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    expect_error(1'b0, "after framing errors");
    finish_wake();
  endtask

  task automatic test_reset();
    cell_t cells[$];
    int    wakes;
    for (int n = 0; n < 5; n++)
      cells.push_back(random_cell(3 * n + 1));
    wake(cells, 4.0, 10.0, 8.0);

    // rst_n falls 0.3 ns before the edge that takes the last record, with the next packets waiting
    configure(cells);
    slot_for(cells, 4.0, 10.0, 8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    configure(cells);
    do
      @(posedge clk_core);
    while (!(model.dsp_valid && model.dsp_last));
    wakes = model.wakes_done;
    reset_block(4, 1'b1);
    if (model.wakes_done != wakes + 1 || transfers_in_reset != 1)
      fail($sformatf("stimulus check: %0d last records and %0d words transferred at a to a + 2",
                     model.wakes_done - wakes, transfers_in_reset));

    // and while the front end streams samples
    slot_for(cells, 4.0, 10.0, 8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    do
      @(posedge clk_core);
    while (!(model.state == PARSE_CAPTURE && model.samples >= 1000));
    reset_block(3, 1'b1);
    if (transfers_in_reset != 3)
      fail($sformatf("stimulus check: %0d samples transferred at edges a to a + 2, expected 3",
                     transfers_in_reset));
    wake(cells, 4.0, 10.0, 8.0);

    // mid-capture
    configure(cells);
    slot_for(cells, 4.0, 10.0, 8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    while (!(model.state == PARSE_CAPTURE && model.samples >= 2500))
      @(negedge clk_core);
    reset_block(4);
    wake(cells, 4.0, 10.0, 8.0);

    // mid-packet: a cell list, then a timing entry
    configure(cells);
    while (!(model.state == PARSE_CELLS && model.named[cells[2].slot]))
      @(negedge clk_core);
    reset_block(3);
    configure(cells);
    while (!(model.state == PARSE_TIMING && model.timing_second))
      @(negedge clk_core);
    reset_block(7);
    wake(cells, 4.0, 10.0, 8.0);

    // mid-measure
    configure(cells);
    slot_for(cells, 4.0, 10.0, 8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    while (!(model.state == PARSE_BUSY && model.edge_count > model.capture_edge + 1500))
      @(negedge clk_core);
    reset_block(5);
    wake(cells, 4.0, 10.0, 8.0);

    // mid-report, with back-pressure so that records wait
    dsp_mode = 1;
    dsp_ready_percent = 20;
    configure(cells);
    slot_for(cells, 4.0, 10.0, 8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    wait_first_record();
    while (wake_records < 2 || !model.dsp_valid)
      @(negedge clk_core);
    reset_block(4);
    dsp_mode = 0;
    wake(cells, 4.0, 10.0, 8.0);

    // Scan mode bypasses the synchronizer, and no wake runs in it because the SRAMs are off.
    // scan_mode rises one edge into a reset. It falls only after rst_n has been sampled low at four
    // edges, because the synchronizer's flops are on the scan chains and must be flushed first.
    reset_block(6, 1'b0, 1);
    wait_edges(20);
    reset_block(4);
    wait_edges(20);
    reset_block(6, 1'b0, 0);
    wake(cells, 4.0, 10.0, 8.0);
  endtask

  task automatic test_cells();
    cell_t cells[$];
    cell_t kept[$];
    cell_t ties[$];
    cell_t pair[$];

    // no cell
    send_cell_list(cells);
    slot_for(cells, 0.0, 0.0, 10.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    wait_first_record();
    if (model.dsp_data !== 32'ha000_0000 || !model.dsp_last)
      fail("empty wake: model record is not an empty, first and last record");
    finish_wake();

    // one cell
    cells.push_back(make_cell(17, 300, 250, 20000, 5));
    configure(cells);
    place(cells[0], 21, 8.0, 0.7);
    synthesize(10.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    expect_top(cells[0], 21, "one cell");
    finish_wake();

    // ten cells, then six of them, two with a new code
    cells.delete();
    for (int n = 0; n < 10; n++)
      cells.push_back(make_cell(3 * n, 20 + 7 * n, 40 * n, 3000 * n + 17, n % 16));
    wake(cells, 3.0, 9.0, 10.0);
    for (int n = 0; n < 6; n++)
      kept.push_back(cells[n + 2]);
    kept[1].code_number = 450;
    kept[4].code_number = 451;
    send_cell_list(kept);
    slot_for(kept, 3.0, 9.0, 10.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    finish_wake();

    // a dropped slot comes back with its old code, and must start fresh
    kept.push_back(cells[0]);
    send_cell_list(kept);
    slot_for(kept, 3.0, 9.0, 10.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    finish_wake();

    // equal cells in different slots: equal ecio, ordered by slot
    for (int s = 0; s < 4; s++)
      ties.push_back(make_cell(29 - 6 * s, 77, 100, 5000, 4));
    ties.push_back(make_cell(31, 76, 100, 5000, 4));
    configure(ties);
    place(ties[0], 9, 10.0, 0.0);
    synthesize(6.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    wait_first_record();
    for (int n = 0; n < 4; n++) begin
      logic [31:0] word;
      word = model.records[n];
      if (word[8:0] != 9'd77 || word[28:24] != 5'(11 + 6 * n) || word[23:19] != 5'd9)
        fail($sformatf("tie stimulus check: record %0d is %s", n, record_text(word)));
    end
    finish_wake();
    place(ties[0], 9, 10.0, 0.0);
    synthesize(6.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    finish_wake();

    // Slot 0 with each other slot in turn, so that every slot is once the last of two pending.
    // A slot header with TLAST keeps these wakes short, and both cells are still measured and
    // reported, with the error flag and ecio -512.
    for (int b = 1; b < SLOTS; b++) begin
      pair.delete();
      pair.push_back(make_cell(0, 200, 0, 0, 4));
      pair.push_back(make_cell(b, 13 * b, 0, 0, 4));
      send_cell_list(pair);
      send_slot(0, -1);
      expect_cells(pair, $sformatf("slots 0 and %0d", b));
      expect_error(1'b1, $sformatf("slots 0 and %0d", b));
      finish_wake();
    end
  endtask

  task automatic test_window();
    cell_t cells[$];
    cell_t refused[$];
    cell_t moved[$];

    cells.push_back(make_cell(0, 0, 0, 0, 4));
    cells.push_back(make_cell(1, 511, 514 - NUM_CORR, 38399, 4));
    cells.push_back(make_cell(2, 123, 300, FRAME_CHIPS - 1001, 2));
    cells.push_back(make_cell(3, 321, 301, FRAME_CHIPS - 1000, 2));
    cells.push_back(make_cell(4, 200, 17, FRAME_CHIPS - 2303, 7));
    cells.push_back(make_cell(5, 201, 18, FRAME_CHIPS - 1, 0));
    foreach (cells[n])
      place(cells[n], (7 * n + 3) % NUM_CORR, 5.0 + n, 0.5 * n);
    synthesize(6.0);
    configure(cells);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    expect_error(1'b0, "window limits");
    finish_wake();

    // refused window start and chip offset
    refused.push_back(make_cell(1, 511, 515 - NUM_CORR, 100, 4));
    refused.push_back(make_cell(4, 200, 17, FRAME_CHIPS, 4));
    refused.push_back(make_cell(3, 321, 511, 65535, 4));
    send_timing(refused);
    foreach (cells[n])
      place(cells[n], (5 * n + 1) % NUM_CORR, 5.0 + n, 0.5 * n);
    synthesize(6.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    wait_first_record();
    expect_error(1'b1, "refused timing");
    if (model.wake_cells != 3)
      fail($sformatf("refused timing: model measures %0d cells, expected 3", model.wake_cells));
    finish_wake();

    // same list back: the refused slots come back fresh with their old timing
    send_cell_list(cells);
    foreach (cells[n])
      place(cells[n], (3 * n + 2) % NUM_CORR, 5.0 + n, 0.5 * n);
    synthesize(6.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    expect_error(1'b0, "after refusal");
    finish_wake();

    // two paths held at offset 20 until the profiles have settled
    moved.push_back(make_cell(6, 140, 100, 9000, 2));
    moved.push_back(make_cell(7, 141, 300, 21000, 2));
    configure(moved);
    repeat (4) begin
      place(moved[0], 20, 8.0, 0.2);
      place(moved[1], 20, 8.0, 1.3);
      synthesize(6.0);
      send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
      finish_wake();
    end

    // Both windows move by +10 samples on the same paths and chip offsets, and both paths weaken,
    // only slot 6 with restart. Slot 7 shows why the sender must set restart: the old peak stays.
    foreach (moved[n])
      moved[n].window += 10;
    moved[0].restart = 1'b1;
    send_timing(moved);
    place(moved[0], 10, 5.0, 0.2);
    place(moved[1], 10, 5.0, 1.3);
    synthesize(6.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    wait_first_record();
    foreach (model.results[n]) begin
      int offset;
      offset = model.results[n].slot == moved[0].slot ? 10 : 20;
      if (model.results[n].offset != offset)
        fail($sformatf("window move: model reports slot %0d at offset %0d, expected %0d",
                       model.results[n].slot, model.results[n].offset, offset));
    end
    finish_wake();
  endtask

  task automatic test_backpressure();
    cell_t cells[$];
    cell_t loud[$];
    dsp_mode = 2;
    fe_gap_percent = 30;
    for (int n = 0; n < 12; n++)
      cells.push_back(random_cell(n + 20 - 2 * (n % 3)));
    wake(cells, 2.0, 9.0, 10.0);
    wake(cells, 2.0, 9.0, 10.0);

    // near full scale, clipped: the largest sums and slot power
    dsp_mode = 1;
    dsp_ready_percent = 50;
    loud.push_back(make_cell(8, 99, 60, 7000, 1));
    loud.push_back(make_cell(9, 98, 61, 7001, 0));
    for (int n = 0; n < 3; n++) begin
      configure(loud);
      place(loud[0], 5, 127.0, 0.0);
      synthesize(n == 0 ? 0.0 : 20.0);
      send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
      expect_top(loud[0], 5, "loud signal");
      finish_wake();
    end
  endtask

  // every offset at low level, with k at its reset value
  task automatic test_sweep();
    cell_t  cells[$];
    cell_t  restarted[$];
    int     peak[SLOTS];
    longint previous[SLOTS];
    longint stored[SLOTS][SLOTS];
    longint cleared[SLOTS];

    // low four bits of every table word kept off 4, so that a k taken from the wrong packet shows
    for (int s = 0; s < SLOTS; s++) begin
      cells.push_back(make_cell(s, 16 * s, 16 * ((7 * s) % 31), 16 * ((797 * s) % 2400), 0));
      peak[s] = s % NUM_CORR;
      place(cells[s], peak[s], 0.15 + real'(rng.range(0, 100)) / 1000.0,
            real'(rng.range(0, 628)) / 100.0);
    end

    // the same noise-free slot in every wake, so that each peak settles within P/2 from the third wake
    synthesize(0.0);

    // k = 0 everywhere before the reset, so that a k register that misses the reset shows
    send_filter(cells);
    while (fe_queue.size() > 0 || fe_presented)
      @(negedge clk_core);
    wait_edges(8);
    reset_block(5);

    // no filter packet from here on
    send_cell_list(cells);
    send_timing(cells);
    for (int w = 0; w < 4; w++) begin
      // In the last wake slot 6 restarts in place and every slot is listed again with its own
      // code. Only slot 6 may start fresh, so a restart that leaks into a later table update shows.
      if (w == 3) begin
        restarted.push_back(cells[6]);
        restarted[0].restart = 1'b1;
        send_timing(restarted);
        send_cell_list(cells);
        stored = model.profile;
      end

      send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
      if (w == 3) begin
        while (model.state != PARSE_CAPTURE)
          @(negedge clk_core);
        for (int s = 0; s < SLOTS; s++)
          if (model.fresh[s] != (s == restarted[0].slot))
            fail($sformatf("stimulus check, slot %0d has fresh %0d in the model after the restart",
                           s, model.fresh[s]));
      end

      wait_first_record();
      if (model.wake_cells != SLOTS)
        fail($sformatf("model measures %0d cells, expected %0d", model.wake_cells, SLOTS));
      foreach (model.results[n])
        if (model.results[n].offset != peak[model.results[n].slot])
          fail($sformatf("stimulus check, slot %0d peaks at offset %0d, expected %0d",
                         model.results[n].slot, model.results[n].offset,
                         peak[model.results[n].slot]));
      for (int s = 0; s < SLOTS; s++) begin
        longint difference;
        difference = model.energy[s][peak[s]] - previous[s];
        if (w >= 2 && 2 * (difference < 0 ? -difference : difference) > previous[s])
          fail($sformatf("stimulus check, wake %0d does not use k at the peak of slot %0d", w + 1, s));
        previous[s] = model.profile[s][peak[s]];
      end

      // a settled slot taken as fresh must change its record
      if (w == 3) begin
        foreach (cleared[d])
          cleared[d] = 0;
        for (int s = 0; s < SLOTS; s++)
          if (s != restarted[0].slot
              && record_from(cells[s], stored[s]) == record_from(cells[s], cleared))
            fail($sformatf("stimulus check, slot %0d gives the same record when fresh", s));
      end
      finish_wake();
    end
  endtask

  // the first cells of the resync run, listed right behind the null packet of the first reset
  function automatic void opening_cells(output cell_t cells[$]);
    cells.delete();
    cells.push_back(make_cell(4, 100, 30, 1000, 4));
    cells.push_back(make_cell(13, 220, 400, 17000, 2));
    cells.push_back(make_cell(26, 340, 250, 36000, 6));
  endfunction

  task automatic test_resync();
    cell_t cells[$];
    opening_cells(cells);

    // the first wake measures the cells of the list that followed the null packet at once
    slot_for(cells, 5.0, 9.0, 8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    expect_cells(cells, "first wake after reset");
    expect_error(1'b0, "first wake after reset");
    finish_wake();

    // the same after a one-edge reset in mid-capture, with the slot queued behind the list
    slot_for(cells, 5.0, 9.0, 8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    while (!(model.state == PARSE_CAPTURE && model.samples >= 1500))
      @(negedge clk_core);
    cells.pop_front();
    cells[0].code_number = 221;
    send_behind_null = 1'b1;
    configure(cells);
    slot_for(cells, 5.0, 9.0, 8.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    send_behind_null = 1'b0;
    reset_block(1);
    expect_cells(cells, "first wake after a one-edge reset");
    expect_error(1'b0, "first wake after a one-edge reset");
    finish_wake();
  endtask

  // record of one cell from this wake's energies and the given previous profile
  function automatic logic [31:0] record_from(cell_t entry, longint previous[SLOTS]);
    longint peak;
    int     peak_offset;
    peak = -1;
    peak_offset = 0;
    for (int d = 0; d < NUM_CORR; d++) begin
      longint entry_value;
      entry_value = filter_update(model.energy[entry.slot][d], previous[d], model.k[entry.slot]);
      if (entry_value > peak) begin
        peak = entry_value;
        peak_offset = d;
      end
    end
    return record_word(1'b0, model.error, 1'b1, entry.slot, peak_offset,
                       ecio_value(peak, model.slot_power), entry.code_number);
  endfunction

  task automatic test_profile();
    cell_t       cells[$];
    cell_t       steady;
    cell_t       listed;
    byte         steady_i[SLOT_SAMPLES];
    byte         steady_q[SLOT_SAMPLES];
    longint      stored[SLOTS];
    longint      computed[SLOTS];
    longint      cleared[SLOTS];
    logic [31:0] expected;

    // one slot carries both paths in every wake, slot 11 unlisted at first
    steady = make_cell(3, 77, 0, 15000, 3);
    listed = make_cell(11, 400, 60, 33000, 2);
    place(steady, 7, 5.0, 0.9);
    place(listed, 15, 6.0, 2.0);
    synthesize(4.0);
    steady_i = slot_i;
    steady_q = slot_q;

    // k = 3 with a steady path, until the filter runs on k
    cells.push_back(steady);
    configure(cells);
    repeat (4) begin
      send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
      finish_wake();
    end

    // A slot cut by TLAST after 100 samples is reported with the error flag and leaves the stored
    // profile alone. Its strong samples lie inside the window, so a written profile would show.
    stored = model.profile[steady.slot];
    place(steady, 7, 60.0, 2.5);
    synthesize(0.0);
    send_slot(100, 99);
    slot_i = steady_i;
    slot_q = steady_q;
    expect_error(1'b1, "slot cut after 100 samples");
    computed = model.new_profile[steady.slot];
    finish_wake();
    for (int d = 0; d < NUM_CORR; d++)
      if (model.profile[steady.slot][d] != stored[d])
        fail($sformatf("slot cut after 100 samples: model profile of slot %0d changed at offset %0d",
                       steady.slot, d));

    // the next good slot gives the record of the profile as it stood before the cut slot
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    wait_first_record();
    expected = record_from(steady, stored);
    if (model.dsp_data !== expected)
      fail($sformatf("good slot after a cut one: model record %s, from the stored profile %s",
                     record_text(model.dsp_data), record_text(expected)));
    if (record_from(steady, computed) == expected)
      fail("stimulus check: a profile written by the cut slot would give the same record");
    finish_wake();

    // slot 11 is listed, and its first capture is a slot header with TLAST
    cells.push_back(listed);
    configure(cells);
    send_slot(0, -1);
    expect_error(1'b1, "slot header with TLAST");
    computed = model.new_profile[listed.slot];
    finish_wake();
    if (!model.fresh[listed.slot])
      fail($sformatf("slot header with TLAST: slot %0d is no longer fresh in the model",
                     listed.slot));

    // so the next good wake still filters slot 11 from zero
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    wait_first_record();
    for (int d = 0; d < SLOTS; d++)
      cleared[d] = 0;
    for (int d = 0; d < NUM_CORR; d++)
      if (model.new_profile[listed.slot][d] != filter_update(model.energy[listed.slot][d], 0, listed.k))
        fail($sformatf("good slot after a slot header: slot %0d is not filtered as fresh at offset %0d",
                       listed.slot, d));
    if (record_from(listed, computed) == record_from(listed, cleared))
      fail("stimulus check: a profile written by the slot header would give the same record");
    finish_wake();
  endtask

  // round(8 log2(Ec / Io)) from the definition, with Io the mean power of the samples sent
  function automatic int ecio_from_definition(real cell_power, longint slot_power);
    real units;
    units = 8.0 * $ln(cell_power / (real'(slot_power) / SLOT_SAMPLES)) / $ln(2.0);
    return $rtoi(units < 0.0 ? units - 0.5 : units + 0.5);
  endfunction

  // Each record is read from the ports a quarter period after its edge, so that a wrong Ec/Io
  // fails here before the checker compares the record with the model at the falling edge.
  task automatic check_ecio(cell_t cells[$], real cell_power[SLOTS], longint slot_power,
                            real share, string what);
    int records;
    bit last;
    records = 0;
    last = 1'b0;
    while (!last) begin
      @(posedge clk_core);
      #(period_ns / 4.0);
      if (m_dsp_tvalid === 1'b1 && m_dsp_tready) begin
        logic [31:0] word;
        int          slot;
        int          ecio;
        int          expected;
        bit          listed;
        word = m_dsp_tdata;
        slot = int'(word[28:24]);
        ecio = int'($signed(word[18:9]));
        listed = 1'b0;
        foreach (cells[n])
          listed |= cells[n].slot == slot && cells[n].code_number == int'(word[8:0]);
        if (!listed || word[31])
          fail($sformatf("%s: record %s names none of the cells sent", what, record_text(word)));
        expected = ecio_from_definition(cell_power[slot] * share, slot_power);
        if (ecio < expected - 2 || ecio > expected + 2)
          fail($sformatf("%s: Ec/Io of slot %0d reads %0d, expected %0d within 2 (record %s)", what,
                         slot, ecio, expected, record_text(word)));
        if (share == 1.0)
          $display("%s: slot %0d code %0d reads ecio %0d, expected %0d", what, slot,
                   word[8:0], ecio, expected);
        records++;
        last = m_dsp_tlast;
      end
    end
    if (records != cells.size())
      fail($sformatf("%s: %0d records, expected %0d", what, records, cells.size()));
  endtask

  // Three wakes of one clean slot with k = 0. The first two take k' = 1, so the profile holds half
  // the energy, exactly 8 units down, and then three quarters, which is left to the model because
  // L(x) can lose another unit on it. From the third wake the profile equals the energy.
  task automatic ecio_case(cell_t cells[$], real amplitudes[$], int peak_offset, string what);
    real    cell_power[SLOTS];
    longint slot_power;

    // a chip held over both of its samples has power 2 A^2 in each
    foreach (cells[n]) begin
      place(cells[n], peak_offset, amplitudes[n], 0.0);
      cell_power[cells[n].slot] = 2.0 * amplitudes[n] * amplitudes[n];
    end
    synthesize(0.0, 1'b1);
    slot_power = 0;
    for (int m = 0; m < SLOT_SAMPLES; m++)
      slot_power += longint'(slot_i[m]) * slot_i[m] + longint'(slot_q[m]) * slot_q[m];

    configure(cells);
    for (int w = 1; w <= 3; w++) begin
      send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
      if (w != 2)
        check_ecio(cells, cell_power, slot_power, w == 1 ? 0.5 : 1.0,
                   $sformatf("%s, wake %0d", what, w));
      finish_wake();
    end

    // a held chip gives the same sum at its two offsets, and a lone cell ties to the lower one
    foreach (model.results[n])
      if (model.results[n].offset != peak_offset
          && (cells.size() == 1 || model.results[n].offset != peak_offset + 1))
        fail($sformatf("%s: stimulus check, slot %0d peaks at offset %0d, expected %0d", what,
                       model.results[n].slot, model.results[n].offset, peak_offset));
  endtask

  task automatic test_ecio_reset();
    cell_t  cells[$];
    cell_t  quiet[$];
    longint due;

    // code number 10 at chip offset 0, chip j in samples 56 + 2j and 57 + 2j: ecio 0 at offset 6
    cells.push_back(make_cell(0, 10, 50, 0, 0));
    cells[0].restart = 1'b1;
    ecio_case(cells, '{90.0}, 6, "amplitude 90");

    cells[0] = make_cell(9, 301, 200, 20000, 0);
    ecio_case(cells, '{60.0}, 13, "amplitude 60");
    cells[0] = make_cell(22, 77, 433, 37900, 0);
    ecio_case(cells, '{20.0}, 2, "amplitude 20");

    // equal cells that share the power, at -3 and -6 dB
    cells.delete();
    cells.push_back(make_cell(3, 120, 10, 1000, 0));
    cells.push_back(make_cell(30, 450, 300, 30001, 0));
    ecio_case(cells, '{60.0, 60.0}, 9, "two cells");
    cells.delete();
    cells.push_back(make_cell(1, 5, 0, 200, 0));
    cells.push_back(make_cell(8, 260, 140, 9000, 0));
    cells.push_back(make_cell(16, 388, 280, 18500, 0));
    cells.push_back(make_cell(31, 511, 420, 38399, 0));
    ecio_case(cells, '{30.0, 30.0, 30.0, 30.0}, 17, "four cells");

    // one-edge reset with the front end idle in configure and s_fe_tready high
    quiet.push_back(make_cell(12, 200, 60, 4000, 2));
    wake(quiet, 8.0, 8.0, 6.0);
    if (!model.fe_ready || fe_queue.size() > 0 || fe_presented)
      fail("stimulus check: the front end is not idle with s_fe_tready high before the reset");
    reset_block(1);
    wake(quiet, 8.0, 8.0, 6.0);

    // One-edge reset at a = the edge three before the first record would load. It is set just
    // after a rising edge, so that the driver takes it at the next falling edge.
    configure(quiet);
    slot_for(quiet, 8.0, 8.0, 6.0);
    send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
    while (model.state != PARSE_BUSY)
      @(negedge clk_core);
    due = model.record_edge;
    while (model.edge_count < due - 4)
      @(posedge clk_core);
    reset_block(1);
    if (reset_edge != due - 3 || reset_release_edge != reset_edge + 1)
      fail($sformatf("stimulus check: reset sampled low at edges %0d to %0d, record due at %0d",
                     reset_edge, reset_release_edge - 1, due));
    wake(quiet, 8.0, 8.0, 6.0);
  endtask

  task automatic test_random();
    int wakes;
    bit interrupt;
    cell_t cells[$];
    wakes = 4;
    for (int w = 0; w < wakes; w++) begin
      int count;
      cells.delete();
      fe_gap_percent = rng.range(0, 3) * 15;
      dsp_mode = rng.range(0, 2);
      dsp_ready_percent = rng.range(10, 90);
      count = rng.range(0, 8);
      for (int n = 0; n < count; n++)
        cells.push_back(random_cell(rng.range(0, SLOTS - 1)));
      if (rng.chance(70))
        send_cell_list(cells);
      if (rng.chance(70))
        send_timing(cells);
      if (rng.chance(50))
        send_filter(cells);
      if (rng.chance(20)) begin
        send(16'(rng.range(5, 15)) << 12, 1'b0);
        send(16'(rng.next()), 1'b0);
        send(16'(rng.next()), 1'b1);
      end
      slot_for(cells, 1.0, 12.0, real'(rng.range(2, 20)));
      send_slot(SLOT_SAMPLES, SLOT_SAMPLES - 1);
      interrupt = rng.chance(25);
      if (interrupt) begin
        int samples;
        samples = rng.range(1, 4000);
        while (!(model.state == PARSE_CAPTURE && model.samples >= samples) && model.state != PARSE_BUSY)
          @(negedge clk_core);
      end
      if (interrupt && model.state == PARSE_CAPTURE) begin
        reset_block(rng.range(1, 6));
        wake(cells, 1.0, 12.0, 8.0);
      end else begin
        finish_wake();
      end
    end
  endtask

  initial begin
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(seed);
    wait (model != null);

    // first reset, asserted once the clock runs
    wait_edges(2);
    if (test_name == "resync") begin
      cell_t cells[$];
      opening_cells(cells);
      send_behind_null = 1'b1;
      configure(cells);
      send_behind_null = 1'b0;
    end
    reset_block(5);

    case (test_name)
      "workload": test_workload();
      "framing": test_framing();
      "reset": test_reset();
      "cells": test_cells();
      "window": test_window();
      "backpressure": test_backpressure();
      "random": test_random();
      "sweep": test_sweep();
      "resync": test_resync();
      "profile": test_profile();
      "ecio_reset": test_ecio_reset();
      default: fail({"unknown test ", test_name});
    endcase

    wait_edges(20);
    if (dsp_transfers == 0)
      fail("no record was checked");
    $display("%s: %0d edges in %0.1f us, %0d front-end transfers, %0d records", test_name,
             model.edge_count, $realtime / 1000.0, fe_transfers, dsp_transfers);
    $display("BENCH PASS");
    $finish;
  end

endmodule
