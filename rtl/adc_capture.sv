// ADC bus capture in the ADC clock domain.
// Each word is registered, tagged with its axis (X on the frame bit, then Y and Z)
// and written into the FIFO as {tag, data}. Words outside an aligned X, Y, Z triple
// are not written, and each break in the triple order toggles the framing error.
module adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] adc_data,
  input  logic        adc_frame,
  output logic        fifo_write,
  output logic [17:0] fifo_write_word,
  output logic        framing_error_toggle
);

  localparam logic [1:0] TAG_X = 2'd0;
  localparam logic [1:0] TAG_Z = 2'd2;

  // Input registers
  logic [15:0] data_in;
  logic        frame_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in  <= '0;
      frame_in <= 1'b0;
    end else begin
      data_in  <= adc_data;
      frame_in <= adc_frame;
    end
  end

  // Axis tag and alignment
  logic [1:0] tag;
  logic       aligned;
  logic [1:0] next_tag;
  logic       next_aligned;
  logic       word_tagged;
  logic       framing_error;

  always_comb begin
    next_tag      = tag;
    next_aligned  = aligned;
    word_tagged   = 1'b0;
    framing_error = 1'b0;
    if (frame_in) begin
      next_tag      = TAG_X;
      next_aligned  = 1'b1;
      word_tagged   = 1'b1;
      framing_error = aligned && (tag != TAG_Z);
    end else if (aligned) begin
      if (tag == TAG_Z) begin
        next_aligned  = 1'b0;
        framing_error = 1'b1;
      end else begin
        next_tag    = tag + 2'd1;
        word_tagged = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag     <= TAG_X;
      aligned <= 1'b0;
    end else begin
      tag     <= next_tag;
      aligned <= next_aligned;
    end
  end

  // FIFO write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write      <= 1'b0;
      fifo_write_word <= '0;
    end else begin
      fifo_write      <= word_tagged;
      fifo_write_word <= {next_tag, data_in};
    end
  end

  // Framing error event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error_toggle <= 1'b0;
    end else if (framing_error) begin
      framing_error_toggle <= ~framing_error_toggle;
    end
  end

endmodule
