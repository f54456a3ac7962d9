// Symbol FIFO of 512 words in one single-port SRAM.
// A pop takes the port before a symbol write, which then waits one cycle in
// a holding register. Every SRAM pin is driven from a flop and the read data
// is taken into a flop at the pins, so a pop returns its word on pop_data
// three cycles after the pop cycle. A write while full drops the word.
module symbol_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        word_valid,
  input  logic [15:0] word,
  input  logic        pop,
  output logic [15:0] pop_data,
  output logic [9:0]  count,
  output logic        overflow
);

  localparam logic [9:0] DEPTH = 10'd512;

  logic        hold_valid;
  logic [15:0] hold_word;
  logic        write_pending;
  logic [15:0] pending_word;
  logic        empty;
  logic        full;
  logic        read_now;
  logic        write_now;
  logic        drop_now;
  logic [8:0]  read_pointer;
  logic [8:0]  write_pointer;
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_address;
  logic [15:0] sram_write_data;
  logic [15:0] sram_read_data;
  logic        read_issued;
  logic        read_returning;
  logic        empty_issued;
  logic        empty_returning;

  // Arbitration
  assign write_pending = hold_valid | word_valid;
  assign pending_word = hold_valid ? hold_word : word;
  assign empty = count == 10'd0;
  assign full = count == DEPTH;
  assign read_now = pop & ~empty;
  assign write_now = write_pending & ~pop & ~full;
  assign drop_now = (write_pending & ~pop & full) | (pop & hold_valid & word_valid);

  // Holding register
  // It takes a word that meets a pop, and a new word behind a held one.
  // Symbol words come thousands of cycles apart, so it never has to hold two.
  // If it did, the newer word is dropped and counted as an overflow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_word <= '0;
    end else if (pop) begin
      if (word_valid) begin
        hold_valid <= 1'b1;
        hold_word <= hold_valid ? hold_word : word;
      end
    end else begin
      hold_valid <= hold_valid & word_valid;
      if (hold_valid & word_valid) begin
        hold_word <= word;
      end
    end
  end

  // Pointers and count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      overflow <= 1'b0;
    end else begin
      if (read_now) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (write_now) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (read_now) begin
        count <= count - 10'd1;
      end else if (write_now) begin
        count <= count + 10'd1;
      end
      overflow <= drop_now;
    end
  end

  // SRAM port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      sram_write_data <= '0;
    end else begin
      sram_enable <= read_now | write_now;
      sram_write <= write_now;
      if (read_now) begin
        sram_address <= read_pointer;
      end else if (write_now) begin
        sram_address <= write_pointer;
        sram_write_data <= pending_word;
      end
    end
  end

  sram_512x16 u_buffer (
    .clock(clk),
    .test_mode(test_mode),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .write_mask(16'hFFFF),
    .read_data(sram_read_data)
  );

  // Read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returning <= 1'b0;
      empty_issued <= 1'b0;
      empty_returning <= 1'b0;
      pop_data <= '0;
    end else begin
      read_issued <= read_now;
      read_returning <= read_issued;
      empty_issued <= pop & empty;
      empty_returning <= empty_issued;
      if (read_returning) begin
        pop_data <= sram_read_data;
      end else if (empty_returning) begin
        pop_data <= '0;
      end
    end
  end

endmodule
