// Round-robin read grant and SRAM port drive of one bank.
module vgu_bank_arbiter #(
  parameter int BANK = 0
) (
  input  logic             clock,
  input  logic             reset,

  // LANE REQUESTS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][15:0] request_bank,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0][6:0]  request_word,
  output logic [7:0]       grant,

  // ROW WRITE
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      bank_write,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]       bank_write_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0][63:0] bank_write_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // SRAM PORT
  output logic             sram_chip_enable,
  output logic             sram_write_enable,
  output logic [6:0]       sram_address,
  output logic [63:0]      sram_write_data
);

  logic            row_write;
  logic [7:0]      request;
  logic [7:0]      priority_mask;   // lanes after the last winner
  logic [7:0][7:0] ahead;           // lanes served before each lane
  logic [7:0]      winner;
  logic [6:0]      winner_word;

  // REQUESTS
  // A row write owns the bank for the cycle, so no lane takes part.
  assign row_write = bank_write[BANK];

  for (genvar lane = 0; lane < 8; lane++) begin : g_request
    assign request[lane] = request_bank[lane][BANK] && !row_write;
  end

  // ROUND ROBIN
  // The order comes from the registered mask alone, so a request only has to
  // pass one AND-OR against the requests ahead of it.
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    for (genvar other = 0; other < 8; other++) begin : g_other
      if (other < lane) begin : g_before
        assign ahead[lane][other] = priority_mask[other] || !priority_mask[lane];
      end else if (other > lane) begin : g_after
        assign ahead[lane][other] = priority_mask[other] && !priority_mask[lane];
      end else begin : g_self
        assign ahead[lane][other] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      winner[lane] = request[lane] && !(|(request & ahead[lane]));
  end

  assign grant = winner;

  always_ff @(posedge clock) begin
    if (reset)
      priority_mask <= '0;
    else if (|winner)
      priority_mask <= ~((winner << 1) - 8'd1);
  end

  // SRAM PORT
  always_comb begin
    winner_word = '0;
    for (int lane = 0; lane < 8; lane++)
      winner_word |= request_word[lane] & {7{winner[lane]}};
  end

  // The winner is empty during a row write, so the two addresses merge by an OR.
  assign sram_address      = winner_word | (bank_write_word & {7{row_write}});
  assign sram_chip_enable  = row_write || |winner;
  assign sram_write_enable = row_write;
  assign sram_write_data   = bank_write_data[BANK % 8];

endmodule
