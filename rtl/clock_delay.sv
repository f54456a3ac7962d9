// Delay line of abutted delay cells
module clock_delay #(
  parameter int STAGES = 16
) (
  input  logic clock,
  output logic delayed
);

  logic [STAGES:0] tap;

  assign tap[0] = clock;

  for (genvar i = 0; i < STAGES; i++) begin : stage
    (* keep *)
    sg13g2_dlygate4sd3_1 u_cell (
      .A (tap[i]),
      .X (tap[i + 1])
    );
  end

  assign delayed = tap[STAGES];

endmodule
