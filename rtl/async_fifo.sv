// ADC word FIFO from the ADC clock to the core clock.
// Eight words with Gray-coded pointers, each pointer bit crossing through its own
// synchronizer. A write into a full FIFO is dropped. The read side offers the word at
// its pointer straight from the storage flops.
module async_fifo (
  input  logic        write_clock,
  input  logic        write_rst_n,
  input  logic        fifo_write,
  input  logic [17:0] fifo_write_word,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_pop,
  output logic        fifo_empty,
  output logic [17:0] fifo_word
);

  localparam int DEPTH = 8;
  localparam int ADDRESS_BITS = 3;

  logic [17:0] storage [DEPTH];

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;

  // Write side
  logic [ADDRESS_BITS:0] write_binary_next;
  logic                  fifo_full;
  logic                  write_accepted;

  assign fifo_full = (write_gray == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1],
                                     read_gray_synced[ADDRESS_BITS-2:0]});
  assign write_accepted = fifo_write & ~fifo_full;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clock or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_accepted) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : word
    always_ff @(posedge write_clock or negedge write_rst_n) begin
      if (!write_rst_n) begin
        storage[i] <= '0;
      end else if (write_accepted && (write_binary[ADDRESS_BITS-1:0] == i)) begin
        storage[i] <= fifo_write_word;
      end
    end
  end

  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : read_pointer_sync
    sync_2ff u_sync (
      .clock  (write_clock),
      .rst_n  (write_rst_n),
      .data   (read_gray[i]),
      .synced (read_gray_synced[i])
    );
  end

  // Read side
  logic [ADDRESS_BITS:0] read_binary_next;
  logic                  read_accepted;

  assign fifo_empty = (read_gray == write_gray_synced);
  assign read_accepted = fifo_pop & ~fifo_empty;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_accepted) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  for (genvar i = 0; i <= ADDRESS_BITS; i++) begin : write_pointer_sync
    sync_2ff u_sync (
      .clock  (clk),
      .rst_n  (rst_n),
      .data   (write_gray[i]),
      .synced (write_gray_synced[i])
    );
  end

  assign fifo_word = storage[read_binary[ADDRESS_BITS-1:0]];

endmodule
