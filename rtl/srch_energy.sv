module srch_energy
  import srch_pkg::*;
#(
  parameter int NUM_CORR = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,

  input  logic             head_valid,
  input  logic [17:0]      head_i,
  input  logic [17:0]      head_q,
  input  logic [4:0]       head_offset,
  input  dump_tag_t        head_tag,
  input  logic             hold_profile,

  output logic             fresh_clear,
  output logic [4:0]       fresh_clear_slot,

  output logic             peak_valid,
  output logic [23:0]      peak_energy,
  output logic [4:0]       peak_offset,
  output dump_tag_t        peak_tag
);

  localparam logic [4:0] FIRST_OFFSET = 5'(NUM_CORR - 1);

  logic e0_clk;
  logic ring_clk;
  logic e1_clk;
  logic written_clk;
  logic peak_clk;

  logic        e0_valid_q;
  logic [17:0] e0_i_q;
  logic [17:0] e0_q_q;
  logic [4:0]  e0_offset_q;
  logic [4:0]  e0_slot_q;
  logic        e0_start_q;
  logic        e0_last_q;
  logic [3:0]  e0_k_q;
  logic        e0_fresh_q;
  logic [8:0]  e0_code_q;
  logic        e0_final_q;

  logic [23:0] ring_q [NUM_CORR];

  logic        e1_write_q;
  logic        e1_store_q;
  logic [4:0]  e1_offset_q;
  logic [4:0]  e1_slot_q;
  logic [3:0]  e1_k_q;
  logic        e1_fresh_q;
  logic [8:0]  e1_code_q;
  logic        e1_final_q;

  logic [23:0] prof_rdata_q [2];

  logic        written_valid_q;
  logic [23:0] written_p_q;
  logic [4:0]  written_offset_q;

  logic        peak_valid_q;
  logic [23:0] peak_p_q;
  logic [4:0]  peak_offset_q;

  // entry register
  srch_clock_gate u_gate_e0 (
    .clk        (clk),
    .enable     (head_valid),
    .test_enable(scan_en),
    .gated_clk  (e0_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e0_valid_q <= 1'b0;
    end else begin
      e0_valid_q <= head_valid;
    end
  end

  always_ff @(posedge e0_clk) begin
    e0_i_q <= head_i;
    e0_q_q <= head_q;
    e0_offset_q <= head_offset;
    e0_slot_q <= head_tag.slot;
    e0_start_q <= (head_tag.symbol == 4'd0);
    e0_last_q <= head_tag.last;
    e0_k_q <= head_tag.k;
    e0_fresh_q <= head_tag.fresh;
    e0_code_q <= head_tag.code;
    e0_final_q <= head_tag.final_cell;
  end

  // squares plus ring value
  logic [35:0] square_i;
  logic [35:0] square_q;
  logic [23:0] ring_head;
  logic [36:0] energy_total;
  logic [24:0] energy_sum;
  logic [23:0] energy;

  assign square_i = $signed(e0_i_q) * $signed(e0_i_q);
  assign square_q = $signed(e0_q_q) * $signed(e0_q_q);
  assign ring_head = e0_start_q ? 24'd0 : ring_q[0];

  // the ring term has no bits below bit 12, so one tree and one carry chain give the exact sum
  assign energy_total = {1'b0, square_i} + {1'b0, square_q} + {1'b0, ring_head, 12'd0};
  assign energy_sum = 25'(energy_total >> 12);
  assign energy = energy_sum[24] ? 24'hffffff : energy_sum[23:0];

  // non-coherent ring
  srch_clock_gate u_gate_ring (
    .clk        (clk),
    .enable     (e0_valid_q),
    .test_enable(scan_en),
    .gated_clk  (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    for (int d = 0; d < NUM_CORR - 1; d++) begin
      ring_q[d] <= ring_q[d + 1];
    end
    ring_q[NUM_CORR - 1] <= energy;
  end

  // the tail of the ring is E of the entry in E2
  logic [23:0] e1_energy;

  assign e1_energy = ring_q[NUM_CORR - 1];

  // ninth symbol fields
  logic e1_load;

  assign e1_load = e0_valid_q & e0_last_q;

  srch_clock_gate u_gate_e1 (
    .clk        (clk),
    .enable     (e1_load),
    .test_enable(scan_en),
    .gated_clk  (e1_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e1_write_q <= 1'b0;
      e1_store_q <= 1'b0;
    end else begin
      e1_write_q <= e1_load;
      e1_store_q <= e1_load & ~hold_profile;
    end
  end

  always_ff @(posedge e1_clk) begin
    e1_offset_q <= e0_offset_q;
    e1_slot_q <= e0_slot_q;
    e1_k_q <= e0_k_q;
    e1_fresh_q <= e0_fresh_q;
    e1_code_q <= e0_code_q;
    e1_final_q <= e0_final_q;
  end

  // profile read and write ports
  logic       read_request;
  logic       read_bank;
  logic [8:0] read_addr;
  logic       write_bank;
  logic [8:0] write_addr;
  logic [23:0] filtered;
  logic [31:0] prof_rdata [2];

  assign read_request = head_valid & head_tag.last;
  assign read_bank = head_offset[1];
  assign read_addr = {head_tag.slot, head_offset[4:2], head_offset[0]};
  assign write_bank = e1_offset_q[1];
  assign write_addr = {e1_slot_q, e1_offset_q[4:2], e1_offset_q[0]};

  logic bank0_read;
  logic bank1_read;
  logic bank0_write;
  logic bank1_write;

  assign bank0_read = read_request & ~read_bank;
  assign bank1_read = read_request & read_bank;
  assign bank0_write = e1_store_q & ~write_bank;
  assign bank1_write = e1_store_q & write_bank;

  srch_sram_512x32 u_prof0 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .enable   (bank0_read | bank0_write),
    .write    (bank0_write),
    .addr     (bank0_write ? write_addr : read_addr),
    .wdata    ({8'd0, filtered}),
    .rdata    (prof_rdata[0])
  );

  srch_sram_512x32 u_prof1 (
    .clk      (clk),
    .scan_mode(scan_mode),
    .enable   (bank1_read | bank1_write),
    .write    (bank1_write),
    .addr     (bank1_write ? write_addr : read_addr),
    .wdata    ({8'd0, filtered}),
    .rdata    (prof_rdata[1])
  );

  // read registers at the macro pins
  always_ff @(posedge e1_clk) begin
    prof_rdata_q[0] <= prof_rdata[0][23:0];
    prof_rdata_q[1] <= prof_rdata[1][23:0];
  end

  // the port has no arbitration, since entries two apart always use different banks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bank0_read && bank0_write) && !(bank1_read && bank1_write))
  else $error("profile read and write in one bank");

  // profile filter
  logic [23:0] previous;
  logic        falling;
  logic signed [26:0] rise_margin;
  logic        rise_force;
  logic        fall_force;
  logic        force_one;
  logic [23:0] low_mask;
  logic        no_borrow;
  logic [23:0] shifted_sum;
  logic [24:0] pair_sum;

  assign previous = prof_rdata_q[write_bank];

  // 2|E - P| > P, split on the sign so that no absolute value is formed
  assign falling = (e1_energy < previous);
  assign rise_margin = $signed({2'b0, previous, 1'b0} + {3'b0, previous} - {2'b0, e1_energy, 1'b0});
  assign rise_force = (rise_margin < 0);
  assign fall_force = ({1'b0, previous} > {e1_energy, 1'b0});
  assign force_one = falling ? fall_force : rise_force;

  // P + ((E - P) >>> k) is built as P + (E >> k) - (P >> k) - borrow, with the borrow from the
  // bits shifted out, to keep the subtractor off the path through the shifter
  assign low_mask = ~(24'hffffff << e1_k_q);
  assign no_borrow = ((e1_energy & low_mask) >= (previous & low_mask));
  assign shifted_sum = previous + (e1_energy >> e1_k_q) + ~(previous >> e1_k_q) + {23'd0, no_borrow};

  // with k = 1 the new entry is (E + P) / 2, rounded down
  assign pair_sum = {1'b0, e1_energy} + {1'b0, previous};

  // a fresh slot reads as P = 0, which always gives E / 2
  always_comb begin
    if (e1_fresh_q) begin
      filtered = e1_energy >> 1;
    end else if (force_one) begin
      filtered = 24'(pair_sum >> 1);
    end else begin
      filtered = shifted_sum;
    end
  end

  // written entry
  srch_clock_gate u_gate_written (
    .clk        (clk),
    .enable     (e1_write_q),
    .test_enable(scan_en),
    .gated_clk  (written_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid_q <= 1'b0;
    end else begin
      written_valid_q <= e1_write_q;
    end
  end

  always_ff @(posedge written_clk) begin
    written_p_q <= filtered;
    written_offset_q <= e1_offset_q;
  end

  logic written_first;
  logic written_last;
  logic cell_written;

  assign written_first = (written_offset_q == FIRST_OFFSET);
  assign written_last = (written_offset_q == 5'd0);

  assign cell_written = written_valid_q & written_last;
  assign fresh_clear = cell_written & ~hold_profile;
  assign fresh_clear_slot = e1_slot_q;

  // cell peak, ties to the lower offset
  logic peak_load;

  assign peak_load = written_valid_q & (written_first | (written_p_q >= peak_p_q));

  srch_clock_gate u_gate_peak (
    .clk        (clk),
    .enable     (peak_load),
    .test_enable(scan_en),
    .gated_clk  (peak_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid_q <= 1'b0;
    end else begin
      peak_valid_q <= cell_written;
    end
  end

  always_ff @(posedge peak_clk) begin
    peak_p_q <= written_p_q;
    peak_offset_q <= written_offset_q;
  end

  // the e1 fields keep the cell until the next cell's ninth symbol
  assign peak_valid = peak_valid_q;
  assign peak_energy = peak_p_q;
  assign peak_offset = peak_offset_q;

  always_comb begin
    peak_tag = '{
      slot:       e1_slot_q,
      symbol:     4'd8,
      last:       1'b1,
      k:          e1_k_q,
      fresh:      e1_fresh_q,
      code:       e1_code_q,
      final_cell: e1_final_q
    };
  end

endmodule
