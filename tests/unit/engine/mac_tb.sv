// Multiply-accumulate slice against products computed in the testbench
`timescale 1ns / 1ps
module mac_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [15:0] sample = '0;
  logic [15:0] coefficient = '0;
  logic        first = 1'b0;
  logic [39:0] accumulator;

  longint      running = 0;
  longint      previous = 0;
  int          errors = 0;

  always #4.34 clk = ~clk;

  mac_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .sample(sample),
    .coefficient(coefficient),
    .first(first),
    .accumulator(accumulator)
  );

  function automatic logic [15:0] pick();
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'hFFFF;
      3: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int n = 0; n < 200000; n++) begin
      logic [15:0] a;
      logic [15:0] b;
      logic        f;
      a = pick();
      b = pick();
      f = ($urandom_range(0, 7) == 0) || n == 0;
      sample <= a;
      coefficient <= b;
      first <= f;
      previous = running;
      running = (f ? 64'sd0 : running) + longint'($signed(a)) * longint'($signed(b));
      @(posedge clk);
      #1;
      if (n >= 1 && accumulator !== 40'(previous)) begin
        errors++;
        if (errors < 10) $display("MAC %0d: got %0d expected %0d", n, $signed(accumulator), previous);
      end
    end
    $display("MAC products checked %0d, errors %0d", 199999, errors);
    if (errors == 0) $display("MAC PASS");
    else $display("MAC FAIL");
    $finish;
  end

endmodule
