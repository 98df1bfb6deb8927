// Selection of the SRAM read data for each lane.
module vgu_read_crossbar (
  input  logic [7:0][15:0]  read_select,
  input  logic [15:0][63:0] bank_data,
  output logic [7:0][63:0]  read_data
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always_comb begin
      read_data[lane] = '0;
      for (int bank = 0; bank < 16; bank++)
        read_data[lane] |= bank_data[bank] & {64{read_select[lane][bank]}};
    end
  end

endmodule
