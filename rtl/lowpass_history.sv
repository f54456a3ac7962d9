// Sample histories of one axis's two mixer outputs for the image low-pass: 16 samples each, newest at
// index 0. Read port s returns tap s + ENGINE_SLICES * tap_group of the stream tap_stream (0 for I, 1 for Q).
// There is one instance per axis, so that each axis's history sits in that axis's scan group.
module lowpass_history
  import touladi_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             mix_valid,
  input  logic [15:0]                      mix_i,
  input  logic [15:0]                      mix_q,
  input  logic                             tap_read,
  input  logic                             tap_stream,
  input  logic [2:0]                       tap_group,
  output logic [ENGINE_SLICES-1:0][15:0]   tap_data
);

  localparam int TAPS = 16;
  localparam int STREAMS = 2;
  localparam int GROUPS = 8;

  logic [STREAMS-1:0][TAPS-1:0][15:0] history;
  logic [STREAMS-1:0][15:0]           incoming;

  assign incoming = {mix_q, mix_i};

  // Clock gates
  logic shift_clock;
  logic read_clock;

  clock_gate u_shift_gate (
    .clock(clk),
    .enable(mix_valid),
    .scan_enable(scan_en),
    .gated_clock(shift_clock)
  );

  clock_gate u_read_gate (
    .clock(clk),
    .enable(tap_read),
    .scan_enable(scan_en),
    .gated_clock(read_clock)
  );

  // Shift registers
  always_ff @(posedge shift_clock or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      for (int q = 0; q < STREAMS; q++) begin
        history[q] <= {history[q][TAPS-2:0], incoming[q]};
      end
    end
  end

  // Read ports
  // Groups past the last tap read as zero.
  for (genvar s = 0; s < ENGINE_SLICES; s++) begin : g_port
    logic [STREAMS * GROUPS - 1:0][15:0] table_entries;

    always_comb begin
      for (int q = 0; q < STREAMS; q++) begin
        for (int j = 0; j < GROUPS; j++) begin
          if (s + ENGINE_SLICES * j < TAPS) begin
            table_entries[q * GROUPS + j] = history[q][s + ENGINE_SLICES * j];
          end else begin
            table_entries[q * GROUPS + j] = '0;
          end
        end
      end
    end

    always_ff @(posedge read_clock or negedge rst_n) begin
      if (!rst_n) begin
        tap_data[s] <= '0;
      end else begin
        tap_data[s] <= table_entries[{tap_stream, tap_group}];
      end
    end
  end

endmodule
