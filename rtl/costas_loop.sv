// Costas carrier loop for the combined BPSK baseband.
// The phase error is sign(I) * Q, and a PI filter with shift gains turns it into a carrier step
// correction for the mixer NCO. Lock is the average of |I| - |Q| against a threshold with hysteresis.
// In FSK mode the correction is held at zero and lock follows the average of |I| + |Q|.
module costas_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               fsk,
  input  logic [15:0]        loop_gains,
  input  logic [15:0]        lock_cfg,
  input  logic               combined_valid,
  input  logic signed [15:0] combined_i,
  input  logic signed [15:0] combined_q,
  output logic signed [23:0] carrier_adjust,
  output logic               carrier_lock,
  output logic [15:0]        carrier_offset
);

  logic        gated_clk;
  logic [2:0]  stage;

  logic signed [16:0] error;
  logic signed [17:0] metric;
  logic signed [23:0] proportional;
  logic signed [24:0] increment;
  logic signed [18:0] average_step;
  logic signed [31:0] integrator;
  logic signed [18:0] average;

  logic [3:0] kp_shift;
  logic [3:0] ki_shift;
  logic [7:0] threshold;
  assign kp_shift = loop_gains[3:0];
  assign ki_shift = loop_gains[7:4];
  assign threshold = lock_cfg[7:0];

  clock_gate u_gate (
    .clock       (clk),
    .enable      (combined_valid | (|stage)),
    .scan_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Detector and magnitudes
  logic signed [16:0] i_wide;
  logic signed [16:0] q_wide;
  logic signed [16:0] i_magnitude;
  logic signed [16:0] q_magnitude;
  assign i_wide = 17'(combined_i);
  assign q_wide = 17'(combined_q);
  assign i_magnitude = combined_i[15] ? -i_wide : i_wide;
  assign q_magnitude = combined_q[15] ? -q_wide : q_wide;

  // Integrator sum, saturated
  logic signed [32:0] integrator_sum;
  assign integrator_sum = 33'(integrator) + 33'(increment);

  // Output sum, saturated
  logic signed [24:0] adjust_sum;
  assign adjust_sum = 25'(proportional) + 25'(integrator >>> 8);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
      error <= '0;
      metric <= '0;
      proportional <= '0;
      increment <= '0;
      average_step <= '0;
      integrator <= '0;
      average <= '0;
      carrier_adjust <= '0;
      carrier_lock <= 1'b0;
    end else begin
      stage <= {stage[1:0], combined_valid};

      if (combined_valid) begin
        if (fsk) begin
          error <= '0;
          metric <= 18'(i_magnitude) + 18'(q_magnitude);
        end else begin
          error <= combined_i[15] ? -q_wide : q_wide;
          metric <= 18'(i_magnitude) - 18'(q_magnitude);
        end
      end

      // Gains
      if (stage[0]) begin
        proportional <= (24'(error) <<< 6) >>> kp_shift;
        increment <= (25'(error) <<< 8) >>> ki_shift;
        average_step <= 19'((20'(metric) - 20'(average)) >>> 7);
      end

      // Integrator and lock average
      if (stage[1]) begin
        if (fsk) begin
          integrator <= '0;
        end else if (integrator_sum > 33'sh07fffffff) begin
          integrator <= 32'sh7fffffff;
        end else if (integrator_sum < -33'sh080000000) begin
          integrator <= -32'sh80000000;
        end else begin
          integrator <= integrator_sum[31:0];
        end
        average <= average + average_step;
      end

      // Correction and lock decision
      if (stage[2]) begin
        if (adjust_sum > 25'sh07fffff) begin
          carrier_adjust <= 24'sh7fffff;
        end else if (adjust_sum < -25'sh0800000) begin
          carrier_adjust <= -24'sh800000;
        end else begin
          carrier_adjust <= adjust_sum[23:0];
        end
        if (average > $signed({5'b0, threshold, 6'b0})) begin
          carrier_lock <= 1'b1;
        end else if (average < $signed({6'b0, threshold, 5'b0})) begin
          carrier_lock <= 1'b0;
        end
      end
    end
  end

  assign carrier_offset = integrator[31:16];

endmodule
