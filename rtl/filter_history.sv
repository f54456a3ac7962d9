// Sample history of one axis for the channel filter: 64 samples, newest at index 0.
// Read port s returns tap s + ENGINE_SLICES * tap_group, so each port only selects among the taps
// of its own slice.
module filter_history
  import touladi_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             sample_valid,
  input  logic [15:0]                      sample,
  input  logic                             tap_read,
  input  logic [4:0]                       tap_group,
  output logic [ENGINE_SLICES-1:0][15:0]   tap_data
);

  localparam int TAPS = 64;
  localparam int GROUPS = 32;

  logic [TAPS-1:0][15:0] history;

  // Clock gates
  logic shift_clock;
  logic read_clock;

  clock_gate u_shift_gate (
    .clock(clk),
    .enable(sample_valid),
    .scan_enable(scan_en),
    .gated_clock(shift_clock)
  );

  clock_gate u_read_gate (
    .clock(clk),
    .enable(tap_read),
    .scan_enable(scan_en),
    .gated_clock(read_clock)
  );

  // Shift register
  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[TAPS-2:0], sample};
    end
  end

  // Read ports
  // Groups past the last tap read as zero; the engine gives them a zero coefficient anyway.
  for (genvar s = 0; s < ENGINE_SLICES; s++) begin : g_port
    logic [GROUPS-1:0][15:0] column;

    always_comb begin
      for (int j = 0; j < GROUPS; j++) begin
        if (s + ENGINE_SLICES * j < TAPS) begin
          column[j] = history[s + ENGINE_SLICES * j];
        end else begin
          column[j] = '0;
        end
      end
    end

    always_ff @(posedge read_clock or negedge rst_n) begin
      if (!rst_n) begin
        tap_data[s] <= '0;
      end else begin
        tap_data[s] <= column[tap_group];
      end
    end
  end

endmodule
