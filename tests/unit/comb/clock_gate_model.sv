// Behavioural clock gate for the unit benches
module clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clock
);

  logic open_latch;

  always_latch begin
    if (!clock) begin
      open_latch = enable | scan_enable;
    end
  end

  assign gated_clock = clock & open_latch;

endmodule
