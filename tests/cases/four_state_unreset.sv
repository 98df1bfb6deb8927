// Stand-in for the VGU whose index ready register has lost its reset, a bad input of the four-state check.
module vgu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [7:0]   lane_write_valid,
  output logic [7:0]   lane_write_ready,
  input  logic [511:0] lane_write_data,
  input  logic [7:0]   lane_index_valid,
  output logic [7:0]   lane_index_ready,
  input  logic [127:0] lane_index,
  output logic [7:0]   lane_result_valid,
  input  logic [7:0]   lane_result_ready,
  output logic [511:0] lane_result_data,
  input  logic         seq_valid,
  output logic         seq_ready,
  input  logic [63:0]  seq_data,
  output logic         seq_done_valid,
  output logic [15:0]  seq_done_data,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic [1:0] reset_stages;

  always_ff @(posedge clk)
    reset_stages <= {reset_stages[0], !rst_n};

  always_ff @(posedge clk) begin
    if (|reset_stages) begin
      lane_write_ready  <= '0;
      lane_result_valid <= '0;
      seq_ready         <= 1'b0;
      seq_done_valid    <= 1'b0;
    end else begin
      lane_write_ready  <= '1;
      lane_result_valid <= '0;
      seq_ready         <= 1'b1;
      seq_done_valid    <= 1'b0;
    end
  end

  // DEFECT
  // The ready register has no reset, so it stays X until the first index arrives.
  always_ff @(posedge clk)
    if (|lane_index_valid)
      lane_index_ready <= '1;

  assign lane_result_data = '0;
  assign seq_done_data    = '0;
  assign scan_out         = '0;

endmodule
