// Carrier NCO and mixer for the three axes. Once per set the carrier phase gives cos and
// -sin from a quarter-wave table, and one pipelined multiplier forms I = e cos and
// Q = -e sin for X, Y and Z in turn. The multiplier reduces radix-4 Booth partial
// products to carry-save form in its first stage and adds them in its second. The phase
// then advances by the carrier step plus the Costas correction.
module nco_mixer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [23:0] carrier_step,
  input  logic [23:0] carrier_adjust,
  input  logic [2:0]  comb_valid,
  input  logic [15:0] comb_x,
  input  logic [15:0] comb_y,
  input  logic [15:0] comb_z,
  output logic        mix_valid,
  output logic [15:0] mix_xi,
  output logic [15:0] mix_xq,
  output logic [15:0] mix_yi,
  output logic [15:0] mix_yq,
  output logic [15:0] mix_zi,
  output logic [15:0] mix_zq
);

  `include "sine_table.svh"

  logic        gated_clock;
  logic        clock_enable;

  logic [2:0]  arrived;
  logic [15:0] sample_x;
  logic [15:0] sample_y;
  logic [15:0] sample_z;
  logic        running;
  logic [3:0]  slot;

  logic [23:0] phase;
  logic [23:0] phase_step;
  logic [1:0]  quadrant;
  logic [7:0]  lookup_index;
  logic        lookup_negative;
  logic [14:0] magnitude;
  logic        magnitude_negative;
  logic [15:0] table_value;
  logic [15:0] cosine;
  logic [15:0] minus_sine;

  logic [15:0] operand_a;
  logic [15:0] operand_b;
  logic [31:0] rows [9];
  logic [31:0] level1 [6];
  logic [31:0] level2 [4];
  logic [31:0] level3 [3];
  logic [31:0] sum_next;
  logic [31:0] carry_next;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] rounded;
  logic [5:0]  issue;
  logic [5:0]  stage1;

  // Clock gate
  assign clock_enable = (|comb_valid) | (|arrived) | running | (|issue) | (|stage1) | mix_valid;

  clock_gate u_clock_gate (
    .clock(clk),
    .enable(clock_enable),
    .scan_enable(scan_en),
    .gated_clock(gated_clock)
  );

  // Inputs, one axis at a time if need be
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 3'd0;
      sample_x <= 16'd0;
      sample_y <= 16'd0;
      sample_z <= 16'd0;
    end else begin
      if (comb_valid[0]) begin
        sample_x <= comb_x;
      end
      if (comb_valid[1]) begin
        sample_y <= comb_y;
      end
      if (comb_valid[2]) begin
        sample_z <= comb_z;
      end
      if (arrived == 3'b111) begin
        arrived <= comb_valid;
      end else begin
        arrived <= arrived | comb_valid;
      end
    end
  end

  // Sequence
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= 4'd0;
    end else if (arrived == 3'b111) begin
      running <= 1'b1;
      slot <= 4'd0;
    end else if (running) begin
      slot <= slot + 4'd1;
      if (slot == 4'd8) begin
        running <= 1'b0;
      end
    end
  end

  // Table lookup, cos in slot 0 and -sin in slot 1
  assign quadrant = phase[23:22] + ((slot == 4'd0) ? 2'd1 : 2'd2);
  assign table_value = {1'b0, magnitude};

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      lookup_index <= 8'd0;
      lookup_negative <= 1'b0;
      magnitude <= 15'd0;
      magnitude_negative <= 1'b0;
      cosine <= 16'd0;
      minus_sine <= 16'd0;
    end else if (running) begin
      if (slot <= 4'd1) begin
        lookup_index <= quadrant[0] ? ~phase[21:14] : phase[21:14];
        lookup_negative <= quadrant[1];
      end
      if (slot == 4'd1 || slot == 4'd2) begin
        magnitude <= QUARTER_SINE[lookup_index];
        magnitude_negative <= lookup_negative;
      end
      if (slot == 4'd2) begin
        cosine <= magnitude_negative ? -table_value : table_value;
      end
      if (slot == 4'd3) begin
        minus_sine <= magnitude_negative ? -table_value : table_value;
      end
    end
  end

  // Phase, advanced once both angles are looked up
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 24'd0;
      phase_step <= 24'd0;
    end else if (running) begin
      if (slot == 4'd0) begin
        phase_step <= carrier_step + carrier_adjust;
      end
      if (slot == 4'd2) begin
        phase <= phase + phase_step;
      end
    end
  end

  // Operands, issued in slots 3 to 8
  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_a <= 16'd0;
      operand_b <= 16'd0;
      issue <= 6'd0;
    end else begin
      issue <= {issue[4:0], running && slot == 4'd3};
      if (running && slot >= 4'd3) begin
        case (slot)
          4'd3: begin
            operand_a <= sample_x;
            operand_b <= cosine;
          end
          4'd4: begin
            operand_a <= sample_x;
            operand_b <= minus_sine;
          end
          4'd5: begin
            operand_a <= sample_y;
            operand_b <= cosine;
          end
          4'd6: begin
            operand_a <= sample_y;
            operand_b <= minus_sine;
          end
          4'd7: begin
            operand_a <= sample_z;
            operand_b <= cosine;
          end
          default: begin
            operand_a <= sample_z;
            operand_b <= minus_sine;
          end
        endcase
      end
    end
  end

  // Booth partial products
  always_comb begin
    logic [2:0]  digit;
    logic [31:0] multiple;
    rows[8] = 32'd0;
    for (int i = 0; i < 8; i++) begin
      digit = {operand_b[2 * i + 1], operand_b[2 * i], (i == 0) ? 1'b0 : operand_b[2 * i - 1]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {{16{operand_a[15]}}, operand_a};
        3'b011, 3'b100: multiple = {{15{operand_a[15]}}, operand_a, 1'b0};
        default: multiple = 32'd0;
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
      partial_sum <= 32'd0;
      partial_carry <= 32'd0;
      stage1 <= 6'd0;
    end else begin
      stage1 <= issue;
      if (|issue) begin
        partial_sum <= sum_next;
        partial_carry <= carry_next;
      end
    end
  end

  // Final add with rounding
  assign rounded = partial_sum + partial_carry + 32'd16384;

  always_ff @(posedge gated_clock or negedge rst_n) begin
    if (!rst_n) begin
      mix_valid <= 1'b0;
      mix_xi <= 16'd0;
      mix_xq <= 16'd0;
      mix_yi <= 16'd0;
      mix_yq <= 16'd0;
      mix_zi <= 16'd0;
      mix_zq <= 16'd0;
    end else begin
      mix_valid <= stage1[5];
      if (stage1[0]) begin
        mix_xi <= rounded[30:15];
      end
      if (stage1[1]) begin
        mix_xq <= rounded[30:15];
      end
      if (stage1[2]) begin
        mix_yi <= rounded[30:15];
      end
      if (stage1[3]) begin
        mix_yq <= rounded[30:15];
      end
      if (stage1[4]) begin
        mix_zi <= rounded[30:15];
      end
      if (stage1[5]) begin
        mix_zq <= rounded[30:15];
      end
    end
  end

endmodule
