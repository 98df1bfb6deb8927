// Source write port of one lane, a two-entry queue in front of the fill.
module vgu_write_queue (
  input  logic        clock,
  input  logic        reset,
  input  logic        ports_closed,
  input  logic        scan_enable,

  input  logic        lane_write_valid,
  output logic        lane_write_ready,
  input  logic [63:0] lane_write_data,

  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        pop
);

  logic        push;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        load_head;
  logic        load_tail;
  logic        head_clock;
  logic        tail_clock;
  logic [63:0] tail_data;

  assign push = lane_write_valid && lane_write_ready;

  // OCCUPANCY
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    if (pop && !push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clock) begin
    if (reset)
      count <= 2'd0;
    else
      count <= count_next;
  end

  // The ready register looks at the next occupancy, so a queue that is
  // popped in every cycle stays at one entry and accepts in every cycle.
  always_ff @(posedge clock)
    lane_write_ready <= !ports_closed && count_next != 2'd2;

  // ENTRIES
  // The head is always entry 0, which keeps the read mux out of the fill
  // path. A full queue takes no write, so the tail moves up alone.
  assign load_head = (push && (count == 2'd0 || pop)) || (pop && count == 2'd2);
  assign load_tail = push && count == 2'd1 && !pop;

  vgu_clock_gate head_gate (
    .clock       (clock),
    .enable      (load_head),
    .test_enable (scan_enable),
    .gated_clock (head_clock)
  );

  vgu_clock_gate tail_gate (
    .clock       (clock),
    .enable      (load_tail),
    .test_enable (scan_enable),
    .gated_clock (tail_clock)
  );

  always_ff @(posedge head_clock)
    head_data <= count == 2'd2 ? tail_data : lane_write_data;

  always_ff @(posedge tail_clock)
    tail_data <= lane_write_data;

  assign head_valid = count != 2'd0;

endmodule
