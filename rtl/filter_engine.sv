// Shared filter engine: the 64-tap channel filter of the three axes (phase A) and the 16-tap image
// low-pass of the six mixer outputs (phase B), each output spread over all ENGINE_SLICES slices.
// Slice s takes taps s, s + ENGINE_SLICES and so on, from its own read port of each history.
// Outputs are issued back to back, and the slices' accumulators are summed, rounded and saturated
// after the last tap of each output. The engine is clock-gated outside its bursts.
module filter_engine
  import touladi_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             fsk,
  input  logic [2:0]                       cic_valid,
  input  logic                             mix_valid,
  output logic [2:0]                       history_read,
  output logic [4:0]                       history_group,
  input  logic [ENGINE_SLICES-1:0][15:0]   history_x,
  input  logic [ENGINE_SLICES-1:0][15:0]   history_y,
  input  logic [ENGINE_SLICES-1:0][15:0]   history_z,
  output logic [2:0]                       lowpass_read,
  output logic [2:0]                       lowpass_stream,
  output logic [2:0]                       lowpass_group,
  input  logic [ENGINE_SLICES-1:0][15:0]   lowpass_x,
  input  logic [ENGINE_SLICES-1:0][15:0]   lowpass_y,
  input  logic [ENGINE_SLICES-1:0][15:0]   lowpass_z,
  output logic                             channel_valid,
  output logic [15:0]                      channel_x,
  output logic [15:0]                      channel_y,
  output logic [15:0]                      channel_z,
  output logic                             lowpass_valid,
  output logic [15:0]                      lowpass_xi,
  output logic [15:0]                      lowpass_xq,
  output logic [15:0]                      lowpass_yi,
  output logic [15:0]                      lowpass_yq,
  output logic [15:0]                      lowpass_zi,
  output logic [15:0]                      lowpass_zq,
  output logic [15:0]                      engine_span
);

  `include "filter_coefficients.svh"

  localparam int SLICES = ENGINE_SLICES;
  localparam int CHANNEL_TAPS = 64;
  localparam int LOWPASS_TAPS = 16;
  localparam int CHANNEL_GROUPS = (CHANNEL_TAPS + SLICES - 1) / SLICES;
  localparam int LOWPASS_GROUPS = (LOWPASS_TAPS + SLICES - 1) / SLICES;
  localparam logic [4:0] CHANNEL_GROUP_LAST = 5'(CHANNEL_GROUPS - 1);
  localparam logic [4:0] LOWPASS_GROUP_LAST = 5'(LOWPASS_GROUPS - 1);

  typedef enum logic [1:0] {
    IDLE,
    PHASE_A,
    WAIT_B,
    PHASE_B
  } state_t;

  state_t      state;
  logic [4:0]  group;
  logic [2:0]  output_index;
  logic        fsk_set;
  logic [2:0]  cic_arrived;
  logic        mix_arrived;
  logic        span_active;
  logic [15:0] span_count;

  // Pipeline tags: 1 operands, 2 carry-save, 3 accumulators, 4 sum
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic        operand_phase_b;
  logic [2:0]  operand_index;
  logic        product_valid;
  logic        product_last;
  logic        product_phase_b;
  logic [2:0]  product_index;
  logic        accumulate_valid;
  logic        accumulate_last;
  logic        accumulate_phase_b;
  logic [2:0]  accumulate_index;
  logic        total_last;
  logic        total_phase_b;
  logic [2:0]  total_index;

  // Clock gate
  // The gate stays open from the first strobe of a set until the last output strobe has fallen.
  logic engine_clock;
  logic engine_enable;

  assign engine_enable = (|cic_valid) | mix_valid | (&cic_arrived) | mix_arrived | (state != IDLE)
                         | operand_valid | product_valid | accumulate_valid | total_last
                         | channel_valid | lowpass_valid;

  clock_gate u_engine_gate (
    .clock(clk),
    .enable(engine_enable),
    .scan_enable(scan_en),
    .gated_clock(engine_clock)
  );

  // Sequencer
  state_t     state_next;
  logic [4:0] group_next;
  logic [2:0] index_next;
  logic       start_a;
  logic       start_b;

  always_comb begin
    state_next = state;
    group_next = group;
    index_next = output_index;
    start_a = 1'b0;
    start_b = 1'b0;

    case (state)
      IDLE,
      WAIT_B: begin
        if (mix_arrived) begin
          start_b = 1'b1;
        end else if (&cic_arrived) begin
          start_a = 1'b1;
        end
      end

      PHASE_A: begin
        if (group == CHANNEL_GROUP_LAST) begin
          group_next = '0;
          index_next = output_index + 3'd1;
          if (output_index == 3'd2) begin
            state_next = WAIT_B;
          end
        end else begin
          group_next = group + 5'd1;
        end
      end

      default: begin
        if (group == LOWPASS_GROUP_LAST) begin
          group_next = '0;
          index_next = output_index + 3'd1;
          if (output_index == 3'd5) begin
            state_next = IDLE;
          end
        end else begin
          group_next = group + 5'd1;
        end
      end
    endcase

    if (start_a) begin
      state_next = PHASE_A;
      group_next = '0;
      index_next = '0;
    end

    if (start_b) begin
      state_next = PHASE_B;
      group_next = '0;
      index_next = '0;
    end

    if (state_next != PHASE_A && state_next != PHASE_B) begin
      group_next = '0;
      index_next = '0;
    end
  end

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      group <= '0;
      output_index <= '0;
      fsk_set <= 1'b0;
      history_read <= '0;
      lowpass_read <= '0;
    end else begin
      state <= state_next;
      group <= group_next;
      output_index <= index_next;
      if (start_a) begin
        fsk_set <= fsk;
      end
      for (int k = 0; k < 3; k++) begin
        history_read[k] <= state_next == PHASE_A && index_next == 3'(k);
      end
      for (int k = 0; k < 3; k++) begin
        lowpass_read[k] <= state_next == PHASE_B && index_next[2:1] == 2'(k);
      end
    end
  end

  assign history_group = group;
  assign lowpass_stream = output_index;
  assign lowpass_group = group[2:0];

  // Arrivals
  // A strobe in the cycle that starts a phase counts for the next one.
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      cic_arrived <= '0;
      mix_arrived <= 1'b0;
    end else begin
      cic_arrived <= (start_a ? 3'd0 : cic_arrived) | cic_valid;
      mix_arrived <= (mix_arrived & ~start_b) | mix_valid;
    end
  end

  // Coefficient ROM
  logic [SLICES-1:0][15:0] coefficient;

  for (genvar s = 0; s < SLICES; s++) begin : g_rom
    logic [31:0][15:0] bpsk_column;
    logic [31:0][15:0] fsk_column;
    logic [7:0][15:0]  lowpass_column;
    logic [15:0]       coefficient_next;

    always_comb begin
      for (int j = 0; j < 32; j++) begin
        if (s + SLICES * j < CHANNEL_TAPS) begin
          bpsk_column[j] = CHANNEL_BPSK[s + SLICES * j];
          fsk_column[j] = CHANNEL_FSK[s + SLICES * j];
        end else begin
          bpsk_column[j] = '0;
          fsk_column[j] = '0;
        end
      end

      for (int j = 0; j < 8; j++) begin
        if (s + SLICES * j < LOWPASS_TAPS) begin
          lowpass_column[j] = IMAGE_LOWPASS[s + SLICES * j];
        end else begin
          lowpass_column[j] = '0;
        end
      end

      case (state)
        PHASE_A: coefficient_next = fsk_set ? fsk_column[group] : bpsk_column[group];
        PHASE_B: coefficient_next = lowpass_column[group[2:0]];
        default: coefficient_next = '0;
      endcase
    end

    always_ff @(posedge engine_clock or negedge rst_n) begin
      if (!rst_n) begin
        coefficient[s] <= '0;
      end else begin
        coefficient[s] <= coefficient_next;
      end
    end
  end

  // Tag pipeline
  logic issuing;
  logic issue_last;

  assign issuing = state == PHASE_A || state == PHASE_B;
  assign issue_last = (state == PHASE_A && group == CHANNEL_GROUP_LAST) || (state == PHASE_B && group == LOWPASS_GROUP_LAST);

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
      operand_phase_b <= 1'b0;
      operand_index <= '0;
      product_valid <= 1'b0;
      product_last <= 1'b0;
      product_phase_b <= 1'b0;
      product_index <= '0;
      accumulate_valid <= 1'b0;
      accumulate_last <= 1'b0;
      accumulate_phase_b <= 1'b0;
      accumulate_index <= '0;
      total_last <= 1'b0;
      total_phase_b <= 1'b0;
      total_index <= '0;
    end else begin
      operand_valid <= issuing;
      operand_first <= issuing && group == 5'd0;
      operand_last <= issue_last;
      operand_phase_b <= state == PHASE_B;
      operand_index <= output_index;
      product_valid <= operand_valid;
      product_last <= operand_last;
      product_phase_b <= operand_phase_b;
      product_index <= operand_index;
      accumulate_valid <= product_valid;
      accumulate_last <= product_last;
      accumulate_phase_b <= product_phase_b;
      accumulate_index <= product_index;
      total_last <= accumulate_last;
      total_phase_b <= accumulate_phase_b;
      total_index <= accumulate_index;
    end
  end

  // Slices
  logic [SLICES-1:0][39:0] accumulator;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [15:0] operand;

    always_comb begin
      if (operand_phase_b) begin
        case (operand_index[2:1])
          2'd0: operand = lowpass_x[s];
          2'd1: operand = lowpass_y[s];
          default: operand = lowpass_z[s];
        endcase
      end else begin
        case (operand_index)
          3'd0: operand = history_x[s];
          3'd1: operand = history_y[s];
          default: operand = history_z[s];
        endcase
      end
    end

    mac_slice u_slice (
      .clk(engine_clock),
      .rst_n(rst_n),
      .sample(operand),
      .coefficient(coefficient[s]),
      .first(operand_first),
      .accumulator(accumulator[s])
    );
  end

  // Sum of the slices
  // The rounding constant 2^14 goes into this sum, so the output stage only shifts and clamps.
  logic [24:0] total;
  logic [39:0] total_next;

  always_comb begin
    total_next = 40'h0000004000;
    for (int s = 0; s < SLICES; s++) begin
      total_next = total_next + accumulator[s];
    end
  end

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
    end else if (accumulate_last) begin
      total <= 25'(total_next >> 15);
    end
  end

  // Saturation and outputs
  logic [15:0] result;

  always_comb begin
    if (total[24:15] == {10{total[24]}}) begin
      result = total[15:0];
    end else if (total[24]) begin
      result = 16'h8000;
    end else begin
      result = 16'h7FFF;
    end
  end

  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      channel_x <= '0;
      channel_y <= '0;
      channel_z <= '0;
      lowpass_xi <= '0;
      lowpass_xq <= '0;
      lowpass_yi <= '0;
      lowpass_yq <= '0;
      lowpass_zi <= '0;
      lowpass_zq <= '0;
      channel_valid <= 1'b0;
      lowpass_valid <= 1'b0;
    end else begin
      if (total_last && !total_phase_b) begin
        case (total_index)
          3'd0: channel_x <= result;
          3'd1: channel_y <= result;
          default: channel_z <= result;
        endcase
      end
      if (total_last && total_phase_b) begin
        case (total_index)
          3'd0: lowpass_xi <= result;
          3'd1: lowpass_xq <= result;
          3'd2: lowpass_yi <= result;
          3'd3: lowpass_yq <= result;
          3'd4: lowpass_zi <= result;
          default: lowpass_zq <= result;
        endcase
      end
      channel_valid <= total_last && !total_phase_b && total_index == 3'd2;
      lowpass_valid <= total_last && total_phase_b && total_index == 3'd5;
    end
  end

  // Engine span
  // The count starts at 1 in the first issue cycle and includes the cycle of lowpass_valid.
  always_ff @(posedge engine_clock or negedge rst_n) begin
    if (!rst_n) begin
      span_active <= 1'b0;
      span_count <= '0;
      engine_span <= '0;
    end else begin
      if (start_a || (start_b && state == IDLE)) begin
        span_active <= 1'b1;
        span_count <= 16'd1;
      end else if (lowpass_valid) begin
        span_active <= 1'b0;
      end else if (span_active && span_count != 16'hFFFF) begin
        span_count <= span_count + 16'd1;
      end
      if (lowpass_valid && span_active && span_count > engine_span) begin
        engine_span <= span_count;
      end
    end
  end

endmodule
