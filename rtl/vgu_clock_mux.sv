// Selection between the core clock and the scan shift clock.
module vgu_clock_mux (
  input  logic clock,
  input  logic scan_clock,
  input  logic select,
  output logic clock_out
);

  assign clock_out = select ? scan_clock : clock;

endmodule
