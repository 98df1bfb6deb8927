// Reorder slots, result register and result port of one lane.
module vgu_reorder #(
  parameter int REORDER_DEPTH = 4
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     ports_closed,
  input  logic                     scan_enable,

  // SLOT WRITES
  input  logic [REORDER_DEPTH-1:0] read_slot,
  input  logic [63:0]              read_data,
  input  logic [REORDER_DEPTH-1:0] zero_slot,

  // RETIREMENT
  output logic [REORDER_DEPTH-1:0] oldest_slot,
  output logic                     retire,

  // RESULT PORT
  output logic                     lane_result_valid,
  input  logic                     lane_result_ready,
  output logic [63:0]              lane_result_data
);

  localparam int DEPTH = REORDER_DEPTH;

  logic [DEPTH-1:0]       slot_complete;
  logic [DEPTH-1:0]       slot_zero;        // out-of-range index, returns zero
  logic [DEPTH-1:0]       slot_clock;
  logic [DEPTH-1:0][63:0] slot_data;
  logic                   oldest_complete;
  logic [63:0]            oldest_data;
  logic                   result_clock;

  // SLOT DATA
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    vgu_clock_gate slot_gate (
      .clock       (clock),
      .enable      (read_slot[slot]),
      .test_enable (scan_enable),
      .gated_clock (slot_clock[slot])
    );

    logic [63:0] data;

    always_ff @(posedge slot_clock[slot])
      data <= read_data;

    assign slot_data[slot] = data;
  end

  // SLOT STATE
  assign oldest_complete = |(slot_complete & oldest_slot);
  assign retire          = oldest_complete && (!lane_result_valid || lane_result_ready);

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_complete <= '0;
      oldest_slot   <= DEPTH'(1);
    end else begin
      slot_complete <= (slot_complete & ~(oldest_slot & {DEPTH{retire}})) | read_slot | zero_slot;
      if (retire)
        oldest_slot <= {oldest_slot[DEPTH-2:0], oldest_slot[DEPTH-1]};
    end
  end

  always_ff @(posedge clock)
    slot_zero <= zero_slot | (slot_zero & ~read_slot);

  // RESULT REGISTER
  // A zero slot drops out of the select, which returns the zero result.
  always_comb begin
    oldest_data = '0;
    for (int slot = 0; slot < DEPTH; slot++)
      oldest_data |= slot_data[slot] & {64{oldest_slot[slot] && !slot_zero[slot]}};
  end

  vgu_clock_gate result_gate (
    .clock       (clock),
    .enable      (retire),
    .test_enable (scan_enable),
    .gated_clock (result_clock)
  );

  always_ff @(posedge result_clock)
    lane_result_data <= oldest_data;

  always_ff @(posedge clock) begin
    if (ports_closed)
      lane_result_valid <= 1'b0;
    else
      lane_result_valid <= retire || (lane_result_valid && !lane_result_ready);
  end

endmodule
