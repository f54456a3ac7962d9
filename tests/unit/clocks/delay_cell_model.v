// Delay cell with a fixed transport delay, to see the stagger in simulation
`timescale 1ns/1ps
module sg13g2_dlygate4sd3_1 (X, A);
  output X;
  input A;
  assign #0.25 X = A;
endmodule
