// Order-5 CIC decimator (R = 40, M = 1) for one axis, with 43-bit wrap-around registers.
// Samples of an axis come about 112 cycles apart, so one adder does all the work, one add per cycle.
// The integrators and the comb delays are rings of five registers that rotate once per add, so the
// register being updated is always at the head and the new value enters at the tail.
module cic_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [15:0] sample,
  input  logic        sample_last,
  output logic        cic_valid,
  output logic [15:0] cic_sample
);

  localparam int WIDTH = 43;

  localparam logic [3:0] STEP_IDLE = 4'd0;
  localparam logic [3:0] STEP_INTEGRATE_LAST = 4'd5;
  localparam logic [3:0] STEP_COMB_FIRST = 4'd6;
  localparam logic [3:0] STEP_COMB_LAST = 4'd10;
  localparam logic [3:0] STEP_OUTPUT = 4'd11;

  logic [3:0]            step;
  logic                  set_done;
  logic [WIDTH-1:0]      carry;
  logic [4:0][WIDTH-1:0] integrator;
  logic [4:0][WIDTH-1:0] comb_delay;

  logic integrating;
  logic combing;

  assign integrating = (step != STEP_IDLE) && (step <= STEP_INTEGRATE_LAST);
  assign combing = (step >= STEP_COMB_FIRST) && (step <= STEP_COMB_LAST);

  // Shared adder
  // Integrators add the head to the carry; comb stages subtract the head from it.
  logic [WIDTH-1:0] operand;
  logic [WIDTH-1:0] result;

  assign operand = combing ? ~comb_delay[0] : integrator[0];
  assign result = carry + operand + {{(WIDTH - 1){1'b0}}, combing};

  // Clock gates
  // The sequence runs on a gate too, so that every register of the unit sees the same clock edge.
  logic control_clock;
  logic carry_clock;
  logic integrator_clock;
  logic comb_clock;

  clock_gate u_control_gate (
    .clock(clk),
    .enable(sample_valid | (step != STEP_IDLE) | cic_valid),
    .scan_enable(scan_en),
    .gated_clock(control_clock)
  );

  clock_gate u_carry_gate (
    .clock(clk),
    .enable(sample_valid | integrating | combing),
    .scan_enable(scan_en),
    .gated_clock(carry_clock)
  );

  clock_gate u_integrator_gate (
    .clock(clk),
    .enable(integrating),
    .scan_enable(scan_en),
    .gated_clock(integrator_clock)
  );

  clock_gate u_comb_gate (
    .clock(clk),
    .enable(combing),
    .scan_enable(scan_en),
    .gated_clock(comb_clock)
  );

  // Sequence
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      step <= STEP_IDLE;
      set_done <= 1'b0;
    end else if (sample_valid) begin
      step <= 4'd1;
      set_done <= sample_last;
    end else if (step == STEP_INTEGRATE_LAST && !set_done) begin
      step <= STEP_IDLE;
    end else if (step == STEP_OUTPUT) begin
      step <= STEP_IDLE;
    end else if (step != STEP_IDLE) begin
      step <= step + 4'd1;
    end
  end

  // Carry register
  always_ff @(posedge carry_clock or negedge rst_n) begin
    if (!rst_n) begin
      carry <= '0;
    end else if (sample_valid) begin
      carry <= {{(WIDTH - 16){sample[15]}}, sample};
    end else begin
      carry <= result;
    end
  end

  // Integrator ring
  always_ff @(posedge integrator_clock or negedge rst_n) begin
    if (!rst_n) begin
      integrator <= '0;
    end else begin
      integrator <= {result, integrator[4:1]};
    end
  end

  // Comb delay ring
  // Each delay takes the stage input, which is the carry before the subtraction.
  always_ff @(posedge comb_clock or negedge rst_n) begin
    if (!rst_n) begin
      comb_delay <= '0;
    end else begin
      comb_delay <= {carry, comb_delay[4:1]};
    end
  end

  // Rounding and saturation
  // Only the top 17 bits matter: (c + 2^26) >>> 27 equals (c >>> 27) plus bit 26 of c.
  logic [16:0] rounded;
  logic [15:0] saturated;

  assign rounded = {carry[WIDTH-1], carry[WIDTH-1:27]} + {16'd0, carry[26]};

  always_comb begin
    if (rounded[16] == rounded[15]) begin
      saturated = rounded[15:0];
    end else if (rounded[16]) begin
      saturated = 16'h8000;
    end else begin
      saturated = 16'h7FFF;
    end
  end

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      cic_valid <= 1'b0;
      cic_sample <= '0;
    end else begin
      cic_valid <= step == STEP_OUTPUT;
      if (step == STEP_OUTPUT) begin
        cic_sample <= saturated;
      end
    end
  end

endmodule
