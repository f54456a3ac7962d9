// Symbol decisions and symbol buffer words.
// BPSK is differentially encoded, so a bit is 1 when the sign of the on-time sample changes. For FSK
// the discriminator I[n-1] * Q[n] - Q[n-1] * I[n] is formed by a serial Booth multiplier over eight
// cycles after each sample, summed between symbol strobes, and a positive sum (upper tone) is a 1.
// The sum runs two samples late to match the interpolator latency.
module symbol_decider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,
  input  logic               fsk,
  input  logic               combined_valid,
  input  logic signed [15:0] combined_i,
  input  logic signed [15:0] combined_q,
  input  logic               symbol_valid,
  input  logic signed [15:0] symbol_i,
  input  logic signed [15:0] symbol_q,
  input  logic               carrier_lock,
  input  logic               timing_lock,
  output logic               word_valid,
  output logic [15:0]        word
);

  logic       gated_clk;
  logic [3:0] step;

  logic signed [15:0] previous_i;
  logic signed [15:0] previous_q;
  logic signed [20:0] product;
  logic signed [20:0] discriminator_early;
  logic signed [20:0] discriminator_late;
  logic signed [23:0] sum;
  logic signed [15:0] last_symbol;

  clock_gate u_gate (
    .clock       (clk),
    .enable      (combined_valid | symbol_valid | (|step) | word_valid),
    .scan_enable (scan_en),
    .gated_clock (gated_clk)
  );

  // Booth digits of both products, the second one subtracted
  logic [2:0]         code_i;
  logic [2:0]         code_q;
  logic signed [18:0] rows;
  logic signed [21:0] partial;
  assign code_i = 3'({combined_i, 1'b0} >> {step[2:0] - 3'd1, 1'b0});
  assign code_q = 3'({combined_q, 1'b0} >> {step[2:0] - 3'd1, 1'b0});
  assign rows = 19'(booth(previous_i, code_q)) - 19'(booth(previous_q, code_i));
  assign partial = 22'(product) + ((step == 4'd8) ? (22'(rows) <<< 2) : 22'(rows));

  function automatic logic signed [17:0] booth(input logic signed [15:0] value, input logic [2:0] code);
    case (code)
      3'b001, 3'b010: return 18'(value);
      3'b011: return 18'(value) <<< 1;
      3'b100: return -(18'(value) <<< 1);
      3'b101, 3'b110: return -18'(value);
      default: return 18'sd0;
    endcase
  endfunction

  // Symbol sum
  logic signed [24:0] sum_next;
  assign sum_next = 25'(sum) + 25'(discriminator_late);

  // BPSK soft value
  logic [16:0] symbol_size;
  logic [16:0] last_size;
  logic [16:0] smaller;
  assign symbol_size = symbol_i[15] ? 17'(-17'(symbol_i)) : 17'(symbol_i);
  assign last_size = last_symbol[15] ? 17'(-17'(last_symbol)) : 17'(last_symbol);
  assign smaller = (symbol_size < last_size) ? symbol_size : last_size;

  // FSK soft value
  logic [23:0] sum_size;
  assign sum_size = sum[23] ? 24'(-sum) : 24'(sum);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      previous_i <= '0;
      previous_q <= '0;
      product <= '0;
      discriminator_early <= '0;
      discriminator_late <= '0;
      sum <= '0;
      last_symbol <= '0;
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= 1'b0;

      // Discriminator, two digits of each product per cycle
      if (step == 4'd0) begin
        product <= '0;
        if (combined_valid && fsk) begin
          step <= 4'd1;
        end
      end else if (step == 4'd9) begin
        discriminator_early <= product;
        discriminator_late <= discriminator_early;
        if (sum_next > 25'sh07fffff) begin
          sum <= 24'sh7fffff;
        end else if (sum_next < -25'sh0800000) begin
          sum <= -24'sh800000;
        end else begin
          sum <= sum_next[23:0];
        end
        previous_i <= combined_i;
        previous_q <= combined_q;
        step <= '0;
      end else begin
        product <= (step < 4'd7) ? 21'(partial >>> 2) : 21'(partial);
        step <= step + 4'd1;
      end

      // Decision word
      if (symbol_valid) begin
        word_valid <= 1'b1;
        word[14] <= carrier_lock;
        word[13] <= timing_lock;
        if (fsk) begin
          word[15] <= !sum[23] && (sum != 24'sd0);
          word[12:0] <= (sum_size[23:4] > 20'd8191) ? 13'h1fff : sum_size[16:4];
          sum <= '0;
        end else begin
          word[15] <= symbol_i[15] ^ last_symbol[15];
          word[12:0] <= (smaller[16:2] > 15'd8191) ? 13'h1fff : smaller[14:2];
        end
        last_symbol <= symbol_i;
      end
    end
  end

endmodule
