module srch_rank (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  input  logic       wake_start,

  input  logic       entry_valid,
  input  logic [9:0] entry_ecio,
  input  logic [8:0] entry_code,
  input  logic [4:0] entry_slot,
  input  logic [4:0] entry_offset,
  input  logic       entry_final,

  output logic       rank_valid,
  output logic       rank_last,
  output logic [9:0] rank_ecio,
  output logic [8:0] rank_code,
  output logic [4:0] rank_slot,
  output logic [4:0] rank_offset,
  input  logic       rank_pop
);

  localparam int DEPTH = 32;

  typedef struct packed {
    logic [9:0] ecio;
    logic [8:0] code;
    logic [4:0] slot;
    logic [4:0] offset;
  } record_t;

  logic [DEPTH-1:0] valid_q;
  logic             report_q;
  record_t          incoming;
  record_t          stored [DEPTH];
  logic [DEPTH-1:0] below;

  assign incoming = '{ecio: entry_ecio, code: entry_code, slot: entry_slot, offset: entry_offset};

  // sort key: higher ecio, then lower code, then lower slot
  function automatic logic [23:0] sort_key(input logic [9:0] ecio, input logic [8:0] code, input logic [4:0] slot);
    sort_key = {~ecio[9], ecio[8:0], ~code, ~slot};
  endfunction

  // the list stays sorted with its empty entries last, so below is a thermometer code
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      below[i] = ~valid_q[i] | (sort_key(entry_ecio, entry_code, entry_slot) > sort_key(stored[i].ecio, stored[i].code, stored[i].slot));
    end
  end

  // valid bits and report state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      report_q <= 1'b0;
    end else if (wake_start) begin
      valid_q <= '0;
      report_q <= 1'b0;
    end else if (entry_valid) begin
      valid_q <= {valid_q[DEPTH-2:0], 1'b1};
      report_q <= entry_final;
    end else if (rank_pop) begin
      valid_q <= {1'b0, valid_q[DEPTH-1:1]};
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(entry_valid && rank_pop))
  else $error("rank insertion during report");

  // entries, each on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic    entry_clk;
    logic    shift_up;
    logic    take_new;
    logic    load;
    record_t entry_q;

    if (i == 0) begin : g_head
      assign shift_up = rank_pop;
      assign take_new = 1'b1;
    end else if (i == DEPTH - 1) begin : g_tail
      // a pop leaves the tail empty, so its data need not change
      assign shift_up = 1'b0;
      assign take_new = ~below[i - 1];
    end else begin : g_body
      assign shift_up = rank_pop;
      assign take_new = ~below[i - 1];
    end

    assign load = (entry_valid & below[i]) | shift_up;

    srch_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (shift_up) begin
        entry_q <= stored[(i + 1) % DEPTH];
      end else if (take_new) begin
        entry_q <= incoming;
      end else begin
        entry_q <= stored[(i + DEPTH - 1) % DEPTH];
      end
    end

    assign stored[i] = entry_q;
  end

  assign rank_valid = report_q & valid_q[0];
  assign rank_last = ~valid_q[1];
  assign rank_ecio = stored[0].ecio;
  assign rank_code = stored[0].code;
  assign rank_slot = stored[0].slot;
  assign rank_offset = stored[0].offset;

endmodule
