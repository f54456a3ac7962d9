// Maximal-ratio combiner of the three baseband axes. Each set, the new sample of every
// axis goes into its 256-deep history and the sample it replaces comes out, and one
// shared multiplier updates nine exact sliding sums (powers and cross terms) held in a
// rotating ring. The weights are the cross terms against the strongest axis, scaled by
// one shift, and the weighted sum is brought into range by an automatic gain shift.
module mrc_combiner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        lowpass_valid,
  input  logic [15:0] lowpass_xi,
  input  logic [15:0] lowpass_xq,
  input  logic [15:0] lowpass_yi,
  input  logic [15:0] lowpass_yq,
  input  logic [15:0] lowpass_zi,
  input  logic [15:0] lowpass_zq,
  output logic        combined_valid,
  output logic [15:0] combined_i,
  output logic [15:0] combined_q,
  output logic        clearing
);

  localparam int SUMS = 9;
  localparam logic [4:0] GAIN_START = 5'd10;
  localparam logic [4:0] GAIN_LIMIT = 5'd24;
  localparam logic [16:0] LEVEL_HIGH = 17'd12288;
  localparam logic [16:0] LEVEL_LOW = 17'd4096;
  localparam logic [16:0] LEVEL_START = 17'd8192;

  logic        gated_clock;
  logic        ring_clock;
  logic        clock_enable;

  logic        sweeping;
  logic        swept;
  logic [7:0]  sweep_address;
  logic [7:0]  pointer;

  logic        running;
  logic [6:0]  cycle;
  logic        rotate;
  logic        ring_accumulate;

  logic [31:0] new_sample [3];
  logic [31:0] old_sample [3];
  logic [31:0] read_word [3];
  logic        port_enable [3];
  logic        port_write [3];
  logic [7:0]  port_address [3];
  logic [15:0] lowpass_i [3];
  logic [15:0] lowpass_q [3];

  logic [1:0]  pass;
  logic [3:0]  sum_index;
  logic [3:0]  term;
  logic [1:0]  axis_a;
  logic [1:0]  axis_b;
  logic        imaginary;
  logic        second;
  logic [31:0] sample_a;
  logic [31:0] sample_b;
  logic [15:0] weight_real [3];
  logic [15:0] weight_imag [3];

  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic        operand_subtract;
  logic        operand_ring;
  logic        operand_combine;
  logic [39:0] rows [9];
  logic [39:0] level1 [6];
  logic [39:0] level2 [4];
  logic [39:0] level3 [3];
  logic [39:0] sum_next;
  logic [39:0] carry_next;
  logic [39:0] partial_sum;
  logic [39:0] partial_carry;
  logic        partial_subtract;
  logic        partial_combine;
  logic [39:0] addend_sum;
  logic [39:0] addend_carry;

  logic [39:0] ring [SUMS];
  logic [39:0] ring_sum;
  logic [39:0] ring_carry;

  logic [35:0] accumulator;
  logic [35:0] accumulator_base;
  logic [35:0] accumulate_sum;
  logic [35:0] accumulate_carry;
  logic [35:0] combined_held;

  logic [1:0]  strongest;
  logic [1:0]  strongest_axis;
  logic [1:0]  reference;
  logic [39:0] reference_power;
  logic [39:0] strongest_power;
  logic [5:0]  top_bit;
  logic [4:0]  weight_shift;
  logic [39:0] head_shifted;
  logic [15:0] head_weight;

  logic [4:0]  gain_shift;
  logic [16:0] level;
  logic [36:0] scaled;
  logic [36:0] scaled_next;
  logic [36:0] rounded;
  logic [15:0] output_next;
  logic [15:0] magnitude_i;
  logic [15:0] magnitude_q;
  logic signed [17:0] level_error;
  logic signed [17:0] level_next;

  // Clock gates, one for the unit and one for the sum ring
  assign clock_enable = lowpass_valid | running | sweeping | ~swept | combined_valid
                      | port_enable[0] | port_enable[1] | port_enable[2];

  clock_gate u_clock_gate (
    .clock(clk),
    .enable(clock_enable),
    .scan_enable(scan_en),
    .gated_clock(gated_clock)
  );

  clock_gate u_ring_gate (
    .clock(gated_clock),
    .enable(rotate),
    .scan_enable(scan_en),
    .gated_clock(ring_clock)
  );

  // Zero sweep after reset
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      swept <= 1'b0;
      sweep_address <= 8'd0;
    end else if (!swept && !sweeping) begin
      sweeping <= 1'b1;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'd255) begin
        sweeping <= 1'b0;
        swept <= 1'b1;
      end
    end
  end

  assign clearing = sweeping;

  // History ports
  assign lowpass_i[0] = lowpass_xi;
  assign lowpass_q[0] = lowpass_xq;
  assign lowpass_i[1] = lowpass_yi;
  assign lowpass_q[1] = lowpass_yq;
  assign lowpass_i[2] = lowpass_zi;
  assign lowpass_q[2] = lowpass_zq;

  for (genvar axis = 0; axis < 3; axis++) begin : g_history

    // Clip to -32767 so that no product reaches 2^30
    always_ff @(posedge gated_clock or negedge rst_n) begin
      if (!rst_n) begin
        new_sample[axis] <= 32'd0;
      end else if (lowpass_valid && swept) begin
        new_sample[axis][31:16] <= (lowpass_i[axis] == 16'h8000) ? 16'h8001 : lowpass_i[axis];
        new_sample[axis][15:0] <= (lowpass_q[axis] == 16'h8000) ? 16'h8001 : lowpass_q[axis];
      end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
      if (!rst_n) begin
        port_enable[axis] <= 1'b0;
        port_write[axis] <= 1'b0;
        port_address[axis] <= 8'd0;
      end else if (sweeping) begin
        port_enable[axis] <= 1'b1;
        port_write[axis] <= 1'b1;
        port_address[axis] <= sweep_address;
      end else if (lowpass_valid && swept) begin
        port_enable[axis] <= 1'b1;
        port_write[axis] <= 1'b0;
        port_address[axis] <= pointer;
      end else if (running && cycle == 7'd0) begin
        port_enable[axis] <= 1'b1;
        port_write[axis] <= 1'b1;
      end else begin
        port_enable[axis] <= 1'b0;
        port_write[axis] <= 1'b0;
      end
    end

    always_ff @(posedge gated_clock or negedge rst_n) begin
      if (!rst_n) begin
        old_sample[axis] <= 32'd0;
      end else if (running && cycle == 7'd1) begin
        old_sample[axis] <= read_word[axis];
      end
    end

  end

  sram_256x32 u_history_x (
    .clock(gated_clock),
    .test_mode(test_mode),
    .enable(port_enable[0]),
    .write(port_write[0]),
    .address(port_address[0]),
    .write_data(new_sample[0]),
    .write_mask(32'hFFFF_FFFF),
    .read_data(read_word[0])
  );

  sram_256x32 u_history_y (
    .clock(gated_clock),
    .test_mode(test_mode),
    .enable(port_enable[1]),
    .write(port_write[1]),
    .address(port_address[1]),
    .write_data(new_sample[1]),
    .write_mask(32'hFFFF_FFFF),
    .read_data(read_word[1])
  );

  sram_256x32 u_history_z (
    .clock(gated_clock),
    .test_mode(test_mode),
    .enable(port_enable[2]),
    .write(port_write[2]),
    .address(port_address[2]),
    .write_data(new_sample[2]),
    .write_mask(32'hFFFF_FFFF),
    .read_data(read_word[2])
  );

  // Sequence
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle <= 7'd0;
      pointer <= 8'd0;
      rotate <= 1'b0;
      ring_accumulate <= 1'b0;
    end else begin
      if (lowpass_valid && swept) begin
        running <= 1'b1;
        cycle <= 7'd0;
      end else if (running) begin
        cycle <= cycle + 7'd1;
        if (cycle == 7'd68) begin
          running <= 1'b0;
          pointer <= pointer + 8'd1;
        end
      end
      rotate <= running && ((cycle >= 7'd1 && cycle <= 7'd36) || (cycle >= 7'd40 && cycle <= 7'd48));
      ring_accumulate <= running && cycle <= 7'd36;
    end
  end

  // Product schedule, 36 covariance terms in cycles 0 to 35 and 12 combining terms in 50 to 61
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 2'd0;
      sum_index <= 4'd0;
      term <= 4'd0;
    end else if (lowpass_valid && swept) begin
      pass <= 2'd0;
      sum_index <= 4'd0;
      term <= 4'd0;
    end else if (running && cycle <= 7'd35) begin
      if (sum_index == 4'd8) begin
        sum_index <= 4'd0;
        pass <= pass + 2'd1;
      end else begin
        sum_index <= sum_index + 4'd1;
      end
    end else if (running && cycle >= 7'd50) begin
      term <= term + 4'd1;
    end
  end

  always_comb begin
    case (sum_index)
      4'd0: begin
        axis_a = 2'd0;
        axis_b = 2'd0;
      end
      4'd1: begin
        axis_a = 2'd1;
        axis_b = 2'd1;
      end
      4'd2: begin
        axis_a = 2'd2;
        axis_b = 2'd2;
      end
      4'd3, 4'd4: begin
        axis_a = 2'd0;
        axis_b = 2'd1;
      end
      4'd5, 4'd6: begin
        axis_a = 2'd0;
        axis_b = 2'd2;
      end
      default: begin
        axis_a = 2'd1;
        axis_b = 2'd2;
      end
    endcase
    imaginary = (sum_index == 4'd4) || (sum_index == 4'd6) || (sum_index == 4'd8);
    second = pass[0];
    sample_a = pass[1] ? old_sample[axis_a] : new_sample[axis_a];
    sample_b = pass[1] ? old_sample[axis_b] : new_sample[axis_b];
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= 16'd0;
      operand_b <= 16'd0;
      operand_subtract <= 1'b0;
      operand_ring <= 1'b0;
      operand_combine <= 1'b0;
    end else begin
      operand_ring <= running && cycle <= 7'd35;
      operand_combine <= running && cycle >= 7'd50 && cycle <= 7'd61;
      if (running && cycle <= 7'd35) begin
        operand_a <= (second ^ imaginary) ? sample_a[15:0] : sample_a[31:16];
        operand_b <= second ? sample_b[15:0] : sample_b[31:16];
        operand_subtract <= pass[1] ^ (imaginary & second);
      end else if (running && cycle >= 7'd50 && cycle <= 7'd61) begin
        operand_a <= term[0] ? weight_imag[term[3:1] % 3] : weight_real[term[3:1] % 3];
        operand_b <= (term[0] ^ (term >= 4'd6)) ? new_sample[term[3:1] % 3][15:0] : new_sample[term[3:1] % 3][31:16];
        operand_subtract <= term[0] && term < 4'd6;
      end
    end
  end

  // Booth partial products
  always_comb begin
    logic [2:0]  digit;
    logic [39:0] multiple;
    rows[8] = 40'd0;
    for (int i = 0; i < 8; i++) begin
      digit = {operand_b[2 * i + 1], operand_b[2 * i], (i == 0) ? 1'b0 : operand_b[2 * i - 1]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {{24{operand_a[15]}}, operand_a};
        3'b011, 3'b100: multiple = {{23{operand_a[15]}}, operand_a, 1'b0};
        default: multiple = 40'd0;
      endcase
      if (digit[2]) begin
        multiple = ~multiple;
      end
      rows[i] = multiple << (2 * i);
      rows[8][2 * i] = digit[2];
    end
  end

  // Carry-save tree, 9 rows to 2
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      level1[2 * i] = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
      level1[2 * i + 1] = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2]) | (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
    end
    for (int i = 0; i < 2; i++) begin
      level2[2 * i] = level1[3 * i] ^ level1[3 * i + 1] ^ level1[3 * i + 2];
      level2[2 * i + 1] = ((level1[3 * i] & level1[3 * i + 1]) | (level1[3 * i] & level1[3 * i + 2]) | (level1[3 * i + 1] & level1[3 * i + 2])) << 1;
    end
    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];
    sum_next = level3[0] ^ level3[1] ^ level3[2];
    carry_next = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum <= 40'd0;
      partial_carry <= 40'd0;
      partial_subtract <= 1'b0;
      partial_combine <= 1'b0;
    end else begin
      partial_combine <= operand_combine;
      partial_subtract <= operand_subtract;
      if (operand_ring || operand_combine) begin
        partial_sum <= sum_next;
        partial_carry <= carry_next;
      end
    end
  end

  // Subtraction adds both inverted rows and 2, one in the free carry bit and one as carry in
  assign addend_sum = partial_subtract ? ~partial_sum : partial_sum;
  assign addend_carry = partial_subtract ? ~partial_carry : partial_carry;

  // Sum ring, the head gets the product as it moves to the tail
  always_comb begin
    logic [39:0] head_sum;
    logic [39:0] head_carry;
    logic        head_subtract;
    head_sum = ring_accumulate ? addend_sum : 40'd0;
    head_carry = ring_accumulate ? addend_carry : 40'd0;
    head_subtract = ring_accumulate & partial_subtract;
    ring_sum = ring[0] ^ head_sum ^ head_carry;
    ring_carry = {(ring[0][38:0] & head_sum[38:0]) | (ring[0][38:0] & head_carry[38:0]) | (head_sum[38:0] & head_carry[38:0]), head_subtract};
  end

  always_ff @(posedge ring_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SUMS; i++) begin
        ring[i] <= 40'd0;
      end
    end else begin
      for (int i = 0; i < SUMS - 1; i++) begin
        ring[i] <= ring[i + 1];
      end
      ring[SUMS - 1] <= ring_sum + ring_carry + {39'd0, ring_accumulate & partial_subtract};
    end
  end

  // Reference axis with a factor-two hysteresis
  always_comb begin
    if (ring[0] >= ring[1] && ring[0] >= ring[2]) begin
      strongest = 2'd0;
    end else if (ring[1] >= ring[2]) begin
      strongest = 2'd1;
    end else begin
      strongest = 2'd2;
    end
  end

  assign reference_power = (reference == 2'd0) ? ring[0] : (reference == 2'd1) ? ring[1] : ring[2];

  always_comb begin
    top_bit = 6'd0;
    for (int i = 0; i < 40; i++) begin
      if (reference_power[i]) begin
        top_bit = 6'(i);
      end
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      reference <= 2'd0;
      strongest_axis <= 2'd0;
      strongest_power <= 40'd0;
      weight_shift <= 5'd0;
    end else if (running) begin
      if (cycle == 7'd38) begin
        strongest_power <= (strongest == 2'd0) ? ring[0] : (strongest == 2'd1) ? ring[1] : ring[2];
        strongest_axis <= strongest;
      end
      if (cycle == 7'd39 && {1'b0, strongest_power} > {reference_power, 1'b0}) begin
        reference <= strongest_axis;
      end
      if (cycle == 7'd40) begin
        weight_shift <= (top_bit > 6'd13) ? 5'(top_bit - 6'd13) : 5'd0;
      end
    end
  end

  // Weights, captured from the ring head as the sums pass in cycles 41 to 49
  assign head_shifted = signed'(ring[0]) >>> weight_shift;
  assign head_weight = head_shifted[15:0];

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        weight_real[i] <= 16'd0;
        weight_imag[i] <= 16'd0;
      end
    end else if (running && cycle >= 7'd41 && cycle <= 7'd49) begin
      case ({reference, 4'(cycle - 7'd41)})
        {2'd0, 4'd0}: begin
          weight_real[0] <= head_weight;
          weight_imag[0] <= 16'd0;
        end
        {2'd0, 4'd3}: weight_real[1] <= head_weight;
        {2'd0, 4'd4}: weight_imag[1] <= head_weight;
        {2'd0, 4'd5}: weight_real[2] <= head_weight;
        {2'd0, 4'd6}: weight_imag[2] <= head_weight;
        {2'd1, 4'd1}: begin
          weight_real[1] <= head_weight;
          weight_imag[1] <= 16'd0;
        end
        {2'd1, 4'd3}: weight_real[0] <= head_weight;
        {2'd1, 4'd4}: weight_imag[0] <= -head_weight;
        {2'd1, 4'd7}: weight_real[2] <= head_weight;
        {2'd1, 4'd8}: weight_imag[2] <= head_weight;
        {2'd2, 4'd2}: begin
          weight_real[2] <= head_weight;
          weight_imag[2] <= 16'd0;
        end
        {2'd2, 4'd5}: weight_real[0] <= head_weight;
        {2'd2, 4'd6}: weight_imag[0] <= -head_weight;
        {2'd2, 4'd7}: weight_real[1] <= head_weight;
        {2'd2, 4'd8}: weight_imag[1] <= -head_weight;
        default: begin
        end
      endcase
    end
  end

  // Combining accumulator, I from terms 0 to 5 and Q from terms 6 to 11
  assign accumulator_base = (cycle == 7'd52 || cycle == 7'd58) ? 36'd0 : accumulator;
  assign accumulate_sum = accumulator_base ^ addend_sum[35:0] ^ addend_carry[35:0];
  assign accumulate_carry = {(accumulator_base[34:0] & addend_sum[34:0]) | (accumulator_base[34:0] & addend_carry[34:0]) | (addend_sum[34:0] & addend_carry[34:0]), partial_subtract};

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= 36'd0;
      combined_held <= 36'd0;
    end else if (partial_combine) begin
      accumulator <= accumulate_sum + accumulate_carry + {35'd0, partial_subtract};
      if (cycle == 7'd58) begin
        combined_held <= accumulator;
      end
    end
  end

  // Gain shift and rounding: shift by K-1, then add one and halve
  always_comb begin
    logic [35:0] source;
    source = (cycle == 7'd64) ? combined_held : accumulator;
    if (gain_shift == 5'd0) begin
      scaled_next = {source, 1'b0};
    end else begin
      scaled_next = signed'({source[35], source}) >>> (gain_shift - 5'd1);
    end
  end

  assign rounded = signed'(scaled + 37'd1) >>> 1;

  always_comb begin
    if (signed'(rounded) > 37'sd32767) begin
      output_next = 16'h7FFF;
    end else if (signed'(rounded) < -37'sd32768) begin
      output_next = 16'h8000;
    end else begin
      output_next = rounded[15:0];
    end
  end

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      scaled <= 37'd0;
      combined_i <= 16'd0;
      combined_q <= 16'd0;
      combined_valid <= 1'b0;
    end else begin
      combined_valid <= running && cycle == 7'd66;
      if (running && (cycle == 7'd64 || cycle == 7'd65)) begin
        scaled <= scaled_next;
      end
      if (running && cycle == 7'd65) begin
        combined_i <= output_next;
      end
      if (running && cycle == 7'd66) begin
        combined_q <= output_next;
      end
    end
  end

  // Automatic gain
  assign magnitude_i = combined_i[15] ? -combined_i : combined_i;
  assign magnitude_q = combined_q[15] ? -combined_q : combined_q;

  assign level_error = signed'({2'b00, magnitude_i}) + signed'({2'b00, magnitude_q}) - signed'({1'b0, level});
  assign level_next = signed'({1'b0, level}) + (level_error >>> 4);

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      gain_shift <= 5'd0;
      level <= 17'd0;
    end else if (sweeping) begin
      gain_shift <= GAIN_START;
      level <= LEVEL_START;
    end else if (running && cycle == 7'd67) begin
      level <= level_next[16:0];
    end else if (running && cycle == 7'd68) begin
      if (level > LEVEL_HIGH && gain_shift < GAIN_LIMIT) begin
        gain_shift <= gain_shift + 5'd1;
        level <= level >> 1;
      end else if (level < LEVEL_LOW && gain_shift > 5'd0) begin
        gain_shift <= gain_shift - 5'd1;
        level <= level << 1;
      end
    end
  end

endmodule
