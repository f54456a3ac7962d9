// Two-flop synchroniser built from kit flops
module sync_2ff (
  input  logic clock,
  input  logic rst_n,
  input  logic data,
  output logic synced
);

  logic first;

  sg13g2_dfrbpq_1 u_first (
    .CLK(clock),
    .RESET_B(rst_n),
    .D(data),
    .Q(first)
  );

  sg13g2_dfrbpq_1 u_second (
    .CLK(clock),
    .RESET_B(rst_n),
    .D(first),
    .Q(synced)
  );

endmodule
