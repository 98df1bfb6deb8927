// Four-state start-up of the VGU: one-edge reset, idle cycles and a short gather from an all-X state.
`timescale 1ns/1ps
module four_state_tb;

  localparam int LANES      = 8;
  localparam int SLICE      = 4;      // SEW 64, one register
  localparam int COUNT      = 32;
  localparam int RESET_EDGE = 2;      // e, the edge at which rst_n is sampled low
  localparam int IDLE       = 8;
  localparam int LIMIT      = 300;
  localparam logic [7:0] TAG = 8'h5a;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [7:0]   lane_write_valid = '0;
  logic [7:0]   lane_write_ready;
  logic [511:0] lane_write_data = '0;
  logic [7:0]   lane_index_valid = '0;
  logic [7:0]   lane_index_ready;
  logic [127:0] lane_index = '0;
  logic [7:0]   lane_result_valid;
  logic [7:0]   lane_result_ready = '1;
  logic [511:0] lane_result_data;
  logic         seq_valid = 1'b0;
  logic         seq_ready;
  logic [63:0]  seq_data = '0;
  logic         seq_done_valid;
  logic [15:0]  seq_done_data;
  logic [15:0]  scan_out;

  vgu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_write_valid  (lane_write_valid),
    .lane_write_ready  (lane_write_ready),
    .lane_write_data   (lane_write_data),
    .lane_index_valid  (lane_index_valid),
    .lane_index_ready  (lane_index_ready),
    .lane_index        (lane_index),
    .lane_result_valid (lane_result_valid),
    .lane_result_ready (lane_result_ready),
    .lane_result_data  (lane_result_data),
    .seq_valid         (seq_valid),
    .seq_ready         (seq_ready),
    .seq_data          (seq_data),
    .seq_done_valid    (seq_done_valid),
    .seq_done_data     (seq_done_data),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // CLOCK
  // 909 ps in whole picoseconds
  always begin
    #0.454 clk = 1'b1;
    #0.455 clk = 1'b0;
  end

  // Element i of the source, as its lane writes it
  function automatic logic [63:0] element(int index);
    return 64'hc0de_0000_0000_0000 | 64'(index);
  endfunction

  // Lane l sends the destination elements of its slice in reverse source order
  function automatic int source_index(int lane, int offset);
    return COUNT - 1 - (lane * SLICE + offset);
  endfunction

  // TRANSFERS AND CHECKS
  // Outputs are sampled at each rising edge, before the edge's own updates.
  int edge_number = 0;
  int errors = 0;
  int packets = 0;
  int reports = 0;
  int written [LANES];
  int indexed [LANES];
  int returned [LANES];
  int results = 0;

  initial
    for (int lane = 0; lane < LANES; lane++) begin
      written[lane] = 0;
      indexed[lane] = 0;
      returned[lane] = 0;
    end

  always @(posedge clk) begin
    if (edge_number >= RESET_EDGE + 2) begin
      if ($isunknown(lane_write_ready))  report_unknown("lane_write_ready", lane_write_ready);
      if ($isunknown(lane_index_ready))  report_unknown("lane_index_ready", lane_index_ready);
      if ($isunknown(lane_result_valid)) report_unknown("lane_result_valid", lane_result_valid);
      if ($isunknown(seq_ready))         report_unknown("seq_ready", seq_ready);
      if ($isunknown(seq_done_valid))    report_unknown("seq_done_valid", seq_done_valid);
    end

    if (seq_valid && seq_ready === 1'b1)
      packets++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_write_valid[lane] && lane_write_ready[lane] === 1'b1)
        written[lane]++;
      if (lane_index_valid[lane] && lane_index_ready[lane] === 1'b1)
        indexed[lane]++;
      if (lane_result_ready[lane] && lane_result_valid[lane] === 1'b1) begin
        if (returned[lane] >= SLICE) begin
          $display("FOUR-STATE ERROR extra result at lane %0d, edge %0d", lane, edge_number);
          errors++;
        end else if (lane_result_data[64*lane +: 64]
                     !== element(source_index(lane, returned[lane]))) begin
          $display("FOUR-STATE ERROR lane %0d result %0d is %h, edge %0d", lane, returned[lane],
                   lane_result_data[64*lane +: 64], edge_number);
          errors++;
        end
        returned[lane]++;
        results++;
      end
    end
    if (seq_done_valid === 1'b1) begin
      if (seq_done_data !== {8'h00, TAG}) begin
        $display("FOUR-STATE ERROR report %h, edge %0d", seq_done_data, edge_number);
        errors++;
      end
      reports++;
    end
    edge_number++;
  end

  task automatic report_unknown(string name, logic [7:0] value);
    if (errors < 20)
      $display("FOUR-STATE ERROR %s is %b at edge %0d", name, value, edge_number);
    errors++;
  endtask

  // STIMULUS
  // Inputs change only after falling edges, and every input is known from time 0.
  int done_edge = -1;

  always @(negedge clk) begin
    rst_n <= edge_number != RESET_EDGE;

    seq_valid <= edge_number >= RESET_EDGE + IDLE && packets < 2;
    seq_data  <= packets == 0 ? {4'h1, 54'd0, 2'd0, 2'd0, 2'd3}
                              : {4'h2, 36'd0, TAG, 4'd0, 12'(COUNT)};

    for (int lane = 0; lane < LANES; lane++) begin
      lane_write_valid[lane] <= edge_number >= RESET_EDGE + IDLE && written[lane] < SLICE;
      lane_write_data[64*lane +: 64] <= element(lane * SLICE + written[lane]);
      lane_index_valid[lane] <= packets == 2 && indexed[lane] < SLICE;
      lane_index[16*lane +: 16] <= 16'(source_index(lane, indexed[lane]));
    end

    if (done_edge < 0 && reports == 1 && results == LANES * SLICE)
      done_edge = edge_number;
    if (done_edge >= 0 && edge_number >= done_edge + IDLE) begin
      if (errors == 0)
        $display("FOUR-STATE PASS reset at edge %0d, gather done at edge %0d, %0d edges checked",
                 RESET_EDGE, done_edge, edge_number - RESET_EDGE - 2);
      else
        $display("FOUR-STATE FAIL %0d errors", errors);
      $finish;
    end
    if (edge_number >= LIMIT) begin
      $display("FOUR-STATE FAIL %0d errors, gather not done by edge %0d: %0d packets, %0d reports, %0d results",
               errors, edge_number, packets, reports, results);
      $finish;
    end
  end

endmodule
