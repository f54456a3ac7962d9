// Hands each ADC word from the FIFO to the CIC of its axis.
// Every word is popped as soon as it arrives, and words are discarded while the
// signal path is in reset and after it until the first X word. The decimation count
// advances after each Z word and marks the last triple of each set.
module sample_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_empty,
  input  logic [17:0] fifo_word,
  output logic        fifo_pop,
  output logic [2:0]  sample_valid,
  output logic [15:0] sample,
  output logic        sample_last
);

  import touladi_pkg::DECIMATION;

  localparam logic [1:0] TAG_X = 2'd0;
  localparam logic [1:0] TAG_Z = 2'd2;

  logic [1:0]  tag;
  logic [15:0] data;
  logic        running;
  logic        accepted;
  logic [5:0]  count;
  logic        count_last;

  // The pop does not wait for rst_n, so the FIFO drains while the signal path
  // is held in reset.
  assign fifo_pop = ~fifo_empty;

  assign tag = fifo_word[17:16];
  assign data = fifo_word[15:0];
  assign accepted = fifo_pop && (running || (tag == TAG_X));
  assign count_last = (count == 6'(DECIMATION - 1));

  // Start on X
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (accepted) begin
      running <= 1'b1;
    end
  end

  // Decimation count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (accepted && (tag == TAG_Z)) begin
      count <= count_last ? '0 : count + 6'd1;
    end
  end

  // Outputs to the CICs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= '0;
    end else begin
      for (int axis = 0; axis < 3; axis++) begin
        sample_valid[axis] <= accepted && (tag == 2'(axis));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample      <= '0;
      sample_last <= 1'b0;
    end else if (accepted) begin
      sample      <= data;
      sample_last <= count_last;
    end
  end

endmodule
