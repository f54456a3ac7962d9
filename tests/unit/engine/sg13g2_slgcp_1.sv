// Clock gate cell stand-in for the unit benches only, enable taken on the falling edge
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_low;

  always @(negedge CLK) begin
    enable_low <= GATE | SCE;
  end

  assign GCLK = CLK & enable_low;

endmodule
