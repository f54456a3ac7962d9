// Gardner symbol timing loop with a cubic interpolator.
// A 24-bit timing NCO (one symbol = 2^24) advances on every sample, and each half-symbol crossing
// gives an interpolant one sample later, at the fraction found by a 14-cycle divider. The cubic is
// evaluated in backward-difference form by one digit-serial multiplier, which also forms the FSK
// detector products. On-time and mid interpolants feed the detector, the PI filter and the lock average.
module gardner_timing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               fsk,
  input  logic [15:0]        symbol_step,
  input  logic [15:0]        loop_gains,
  input  logic [15:0]        lock_cfg,
  input  logic               combined_valid,
  input  logic signed [15:0] combined_i,
  input  logic signed [15:0] combined_q,
  output logic               symbol_valid,
  output logic signed [15:0] symbol_i,
  output logic signed [15:0] symbol_q,
  output logic               timing_lock
);

  typedef enum logic [1:0] {IDLE, INTERPOLATE, DIVIDE, FILTER} state_t;
  typedef enum logic [1:0] {PAIR_DIFFERENCE, PAIR_TOTAL, PAIR_ON_TIME, PAIR_MID} pair_t;

  localparam logic signed [15:0] ONE_THIRD = 16'sd21845;

  logic       gated_clk;
  state_t     state;
  logic [3:0] slot;
  logic [2:0] step_count;

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] first_i;
  logic signed [16:0] first_q;
  logic signed [17:0] second_i;
  logic signed [17:0] second_q;
  logic signed [18:0] third_i;
  logic signed [18:0] third_q;

  logic [23:0] phase;
  logic        crossing;
  logic        crossing_on_time;
  logic        pending;
  logic        pending_on_time;
  logic        symbol_due;
  logic [23:0] remainder;
  logic [13:0] mu;
  logic [12:0] mu_third;

  logic signed [18:0] operand;
  logic signed [21:0] product;

  logic signed [15:0] interp_i;
  logic signed [15:0] interp_q;
  logic signed [15:0] mid_i;
  logic signed [15:0] mid_q;

  logic signed [19:0] timing_error;
  logic signed [31:0] integrator;
  logic signed [23:0] adjust;
  logic signed [19:0] metric;
  logic               metric_update;
  logic signed [19:0] average;

  logic [3:0] kp_shift;
  logic [3:0] ki_shift;
  logic [7:0] threshold;
  assign kp_shift = loop_gains[11:8];
  assign ki_shift = loop_gains[15:12];
  assign threshold = lock_cfg[15:8];

  clock_gate u_gate (
    .clock       (clk),
    .enable      (combined_valid | (state != IDLE) | symbol_valid),
    .scan_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Timing NCO
  logic signed [25:0] step_sum;
  logic [22:0]        step_clamped;
  logic [22:0]        step;
  logic [23:0]        phase_next;
  assign step_sum = $signed({2'b0, symbol_step, 8'b0}) + 26'(adjust);
  assign step_clamped = (step_sum < 26'sh0010000) ? 23'h010000 : (step_sum > 26'sh07fffff) ? 23'h7fffff : step_sum[22:0];
  assign phase_next = phase + {1'b0, step};

  // Divider step
  // The remainder stays below twice the step, so 24 bits hold the trial with its sign.
  logic signed [23:0] trial;
  assign trial = $signed(remainder) - $signed({1'b0, step});

  // Backward differences of the new sample
  logic signed [16:0] new_first_i;
  logic signed [16:0] new_first_q;
  logic signed [17:0] new_second_i;
  logic signed [17:0] new_second_q;
  logic signed [18:0] new_third_i;
  logic signed [18:0] new_third_q;
  assign new_first_i = 17'(combined_i) - 17'(sample_i);
  assign new_first_q = 17'(combined_q) - 17'(sample_q);
  assign new_second_i = 18'(new_first_i) - 18'(first_i);
  assign new_second_q = 18'(new_first_q) - 18'(first_q);
  assign new_third_i = 19'(new_second_i) - 19'(second_i);
  assign new_third_q = 19'(new_second_q) - 19'(second_q);

  // Multiplier digits
  logic signed [15:0] multiplier;
  logic [4:0]         digits;
  always_comb begin
    case (slot)
      4'd0: multiplier = ONE_THIRD;
      4'd1, 4'd4: multiplier = $signed({3'b0, mu_third});
      4'd2, 4'd5: multiplier = $signed({2'b11, mu[13:0]}) >>> 1;
      4'd3, 4'd6: multiplier = $signed({2'b10, mu[13:0]});
      4'd7: multiplier = mid_i;
      default: multiplier = mid_q;
    endcase
    case (step_count)
      3'd1: digits = {multiplier[3:0], 1'b0};
      3'd2: digits = multiplier[7:3];
      3'd3: digits = multiplier[11:7];
      default: digits = multiplier[15:11];
    endcase
  end

  // Two Booth rows per cycle
  logic signed [19:0] row_low;
  logic signed [19:0] row_high;
  logic signed [23:0] partial;
  assign row_low = booth(operand, digits[2:0]);
  assign row_high = booth(operand, digits[4:2]);
  assign partial = 24'(product) + 24'(row_low) + (24'(row_high) <<< 2);

  function automatic logic signed [19:0] booth(input logic signed [18:0] value, input logic [2:0] code);
    case (code)
      3'b001, 3'b010: return 20'(value);
      3'b011: return 20'(value) <<< 1;
      3'b100: return -(20'(value) <<< 1);
      3'b101, 3'b110: return -20'(value);
      default: return 20'sd0;
    endcase
  endfunction

  // Horner sum and interpolant
  logic signed [18:0] difference_term;
  logic signed [18:0] horner;
  logic signed [15:0] newest;
  logic signed [21:0] interp_sum;
  logic signed [15:0] result;
  always_comb begin
    case (slot)
      4'd2: difference_term = 19'(second_i);
      4'd3: difference_term = 19'(first_i);
      4'd5: difference_term = 19'(second_q);
      default: difference_term = 19'(first_q);
    endcase
  end
  assign horner = 19'(product) + difference_term;
  assign newest = (slot == 4'd4) ? sample_i : sample_q;
  assign interp_sum = 22'(newest) + product;
  assign result = (interp_sum > 22'sd32767) ? 16'sh7fff : (interp_sum < -22'sd32768) ? -16'sh8000 : interp_sum[15:0];

  // Detector and lock terms, one pair of components per cycle
  pair_t              pair;
  logic signed [16:0] pair_i;
  logic signed [16:0] pair_q;
  logic signed [16:0] size_i;
  logic signed [16:0] size_q;
  logic signed [18:0] size_sum;
  logic signed [16:0] sign_i;
  logic signed [16:0] sign_q;
  logic signed [17:0] sign_error;
  always_comb begin
    case (step_count)
      3'd2: pair = PAIR_TOTAL;
      3'd3: pair = PAIR_ON_TIME;
      3'd4: pair = PAIR_MID;
      default: pair = PAIR_DIFFERENCE;
    endcase
    case (pair)
      PAIR_DIFFERENCE: begin
        pair_i = 17'(interp_i) - 17'(symbol_i);
        pair_q = 17'(interp_q) - 17'(symbol_q);
      end
      PAIR_TOTAL: begin
        pair_i = 17'(interp_i) + 17'(symbol_i);
        pair_q = 17'(interp_q) + 17'(symbol_q);
      end
      PAIR_ON_TIME: begin
        pair_i = 17'(interp_i);
        pair_q = 17'(interp_q);
      end
      default: begin
        pair_i = 17'(mid_i);
        pair_q = 17'(mid_q);
      end
    endcase
  end
  assign size_i = pair_i[16] ? -pair_i : pair_i;
  assign size_q = pair_q[16] ? -pair_q : pair_q;
  assign size_sum = 19'($unsigned(size_i)) + 19'($unsigned(size_q));

  // Lock terms are registered, so each is used one cycle after its pair is selected
  logic signed [18:0] size_held;
  assign sign_i = (interp_i[15] == symbol_i[15]) ? 17'sd0 : interp_i[15] ? -17'(mid_i) : 17'(mid_i);
  assign sign_q = (interp_q[15] == symbol_q[15]) ? 17'sd0 : interp_q[15] ? -17'(mid_q) : 17'(mid_q);
  assign sign_error = 18'(sign_i) + 18'(sign_q);

  // Metric and average
  logic signed [20:0] metric_difference;
  assign metric_difference = 21'(metric) - ((slot == 4'd8 && step_count == 3'd1) ? 21'(average) : 21'(size_held));

  // Loop filter, one shifter and one saturating sum for both terms
  logic signed [27:0] shifted;
  logic signed [32:0] filter_sum;
  assign shifted = (28'(timing_error) <<< 8) >>> ((step_count == 3'd0) ? ki_shift : kp_shift);
  assign filter_sum = ((step_count == 3'd0) ? 33'(integrator) : 33'(integrator >>> 8)) + 33'(shifted);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      slot <= '0;
      step_count <= '0;
      sample_i <= '0;
      sample_q <= '0;
      first_i <= '0;
      first_q <= '0;
      second_i <= '0;
      second_q <= '0;
      third_i <= '0;
      third_q <= '0;
      step <= '0;
      phase <= '0;
      crossing <= 1'b0;
      crossing_on_time <= 1'b0;
      pending <= 1'b0;
      pending_on_time <= 1'b0;
      symbol_due <= 1'b0;
      remainder <= '0;
      mu <= '0;
      mu_third <= '0;
      operand <= '0;
      product <= '0;
      interp_i <= '0;
      interp_q <= '0;
      mid_i <= '0;
      mid_q <= '0;
      timing_error <= '0;
      integrator <= '0;
      adjust <= '0;
      metric <= '0;
      size_held <= '0;
      metric_update <= 1'b0;
      average <= '0;
      timing_lock <= 1'b0;
      symbol_valid <= 1'b0;
      symbol_i <= '0;
      symbol_q <= '0;
    end else begin
      symbol_valid <= 1'b0;
      step <= step_clamped;

      case (state)
        IDLE: begin
          if (combined_valid) begin
            sample_i <= combined_i;
            sample_q <= combined_q;
            first_i <= new_first_i;
            first_q <= new_first_q;
            second_i <= new_second_i;
            second_q <= new_second_q;
            third_i <= new_third_i;
            third_q <= new_third_q;
            phase <= phase_next;
            crossing <= (phase_next[23] != phase[23]);
            crossing_on_time <= !phase_next[23];
            pending <= 1'b0;
            slot <= '0;
            step_count <= '0;
            if (pending) begin
              state <= INTERPOLATE;
            end else if (phase_next[23] != phase[23]) begin
              state <= DIVIDE;
            end
          end
        end

        INTERPOLATE: begin
          // Multiplier
          step_count <= (step_count == 3'd4) ? 3'd0 : step_count + 3'd1;
          if (step_count == 3'd4) begin
            slot <= slot + 4'd1;
          end
          if (step_count == 3'd0) begin
            product <= '0;
          end else if (step_count == 3'd4) begin
            product <= 22'(partial >>> 2);
          end else begin
            product <= 22'(partial >>> 4);
          end

          // Operands and results
          if (step_count == 3'd0) begin
            case (slot)
              4'd0: begin
                operand <= 19'($signed({1'b0, mu}));
              end
              4'd1: begin
                mu_third <= 13'(product >>> 2);
                operand <= third_i;
              end
              4'd4: begin
                interp_i <= result;
                operand <= third_q;
              end
              4'd7: begin
                operand <= 19'(pair_i);
                if (pending_on_time) begin
                  interp_q <= result;
                end else begin
                  mid_i <= interp_i;
                  mid_q <= result;
                  slot <= '0;
                  state <= crossing ? DIVIDE : IDLE;
                end
              end
              4'd8: begin
                operand <= 19'(pair_q);
                if (fsk) begin
                  timing_error <= 20'(product);
                end
              end
              4'd9: begin
                if (fsk) begin
                  timing_error <= 20'((21'(timing_error) + 21'(product)) >>> 2);
                end
                symbol_due <= 1'b1;
                slot <= '0;
                step_count <= '0;
                state <= crossing ? DIVIDE : FILTER;
              end
              default: begin
                operand <= horner;
              end
            endcase
          end

          // Lock metric
          size_held <= size_sum;
          if (slot == 4'd7) begin
            case (step_count)
              3'd2: begin
                metric <= 20'(size_held);
              end
              3'd3: begin
                metric_update <= fsk | ((metric_difference > 21'sd0));
                metric <= 20'(metric_difference);
              end
              3'd4: begin
                if (!fsk) begin
                  metric <= 20'(size_held);
                end
              end
              default: begin
              end
            endcase
          end
          if (slot == 4'd8) begin
            case (step_count)
              3'd0: begin
                if (!fsk) begin
                  metric <= 20'(metric_difference);
                end
              end
              3'd1: begin
                metric <= 20'(metric_difference);
                if (!fsk) begin
                  timing_error <= 20'(sign_error >>> 1);
                end
              end
              3'd2: begin
                if (metric_update) begin
                  average <= average + 20'(metric >>> 3);
                end
              end
              3'd3: begin
                if (average > $signed({6'b0, threshold, 6'b0})) begin
                  timing_lock <= 1'b1;
                end else if (average < $signed({7'b0, threshold, 5'b0})) begin
                  timing_lock <= 1'b0;
                end
              end
              default: begin
              end
            endcase
          end
        end

        DIVIDE: begin
          // Residual over step, mu = 1 - quotient
          slot <= slot + 4'd1;
          if (slot == 4'd0) begin
            remainder <= {phase[22:0], 1'b0};
          end else begin
            if (!trial[23]) begin
              remainder <= {trial[22:0], 1'b0};
              mu <= {mu[12:0], 1'b0};
            end else begin
              remainder <= {remainder[22:0], 1'b0};
              mu <= {mu[12:0], 1'b1};
            end
          end
          if (slot == 4'd14) begin
            pending <= 1'b1;
            pending_on_time <= crossing_on_time;
            step_count <= '0;
            state <= symbol_due ? FILTER : IDLE;
          end
        end

        FILTER: begin
          step_count <= step_count + 3'd1;
          if (step_count == 3'd0) begin
            if (filter_sum > 33'sh07fffffff) begin
              integrator <= 32'sh7fffffff;
            end else if (filter_sum < -33'sh080000000) begin
              integrator <= -32'sh80000000;
            end else begin
              integrator <= filter_sum[31:0];
            end
          end else begin
            if (filter_sum > 33'sh0007fffff) begin
              adjust <= 24'sh7fffff;
            end else if (filter_sum < -33'sh000800000) begin
              adjust <= -24'sh800000;
            end else begin
              adjust <= filter_sum[23:0];
            end
            symbol_i <= interp_i;
            symbol_q <= interp_q;
            symbol_valid <= 1'b1;
            symbol_due <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
