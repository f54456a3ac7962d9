// Cell models with delays for netlist simulation
`timescale 1ns/1ps

`ifndef DELAY_CELL_NS
`define DELAY_CELL_NS 0.6
`endif

`ifndef CLOCK_TO_Q_NS
`define CLOCK_TO_Q_NS 0.1
`endif

// Stagger line cell
module sg13g2_dlygate4sd3_1 (X, A);
  output X;
  input A;

  assign #(`DELAY_CELL_NS) X = A;
endmodule

// Scan flop on the kit's primitives. Every other cell model has zero delay, so the
// flop takes a clock-to-output delay. Without it a flop whose clock passes more
// buffers would see its neighbour's new value in the same time step.
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input CLK;
  input D;
  input RESET_B;
  input SCD;
  input SCE;

  reg notifier;
  wire data;
  wire reset;
  wire state;

  ihp_mux2 (data, D, SCD, SCE);
  not (reset, RESET_B);
  ihp_dff_r (state, notifier, CLK, data, reset, 1'b0);
  buf #(`CLOCK_TO_Q_NS) (Q, state);
endmodule
