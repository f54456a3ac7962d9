// SPI slave, mode 0, with a toggle handshake into the register file.
// A bit counter in the frame reset domain decodes the header and data bits.
// A read is requested at the 8th rising edge and a write at the 24th, by
// toggling request with address, read flag and data held beside it. The
// answer comes back with the acknowledge toggle during the 8-clock turnaround
// and is shifted out on the falling edges from the 16th edge on.
module spi_slave (
  input  logic        spi_clock,
  input  logic        spi_clock_inverted,
  input  logic        spi_frame_rst_n,
  input  logic        rst_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        request,
  output logic [6:0]  request_address,
  output logic        request_read,
  output logic [15:0] request_data,
  input  logic [15:0] read_data,
  input  logic        acknowledge
);

  localparam int HEADER_BITS = 8;
  localparam int WRITE_BITS = 24;
  localparam int READ_BITS = 32;

  logic [5:0]  edge_count;
  logic [7:0]  header;
  logic [14:0] data_shift;
  logic        header_edge;
  logic        data_edge;
  logic        read_request;
  logic        write_request;
  logic        acknowledge_synced;
  logic        answered;
  logic        load_answer;
  logic [15:0] miso_shift;

  assign header_edge = edge_count < 6'(HEADER_BITS);
  assign data_edge = (edge_count >= 6'(HEADER_BITS)) & (edge_count < 6'(WRITE_BITS));
  assign read_request = (edge_count == 6'(HEADER_BITS - 1)) & header[6];
  assign write_request = (edge_count == 6'(WRITE_BITS - 1)) & ~header[7];

  // Frame counter and shifters
  always_ff @(posedge spi_clock or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      edge_count <= '0;
      header <= '0;
      data_shift <= '0;
    end else begin
      if (edge_count != 6'(READ_BITS)) begin
        edge_count <= edge_count + 6'd1;
      end
      if (header_edge) begin
        header <= {header[6:0], spi_mosi};
      end
      if (data_edge) begin
        data_shift <= {data_shift[13:0], spi_mosi};
      end
    end
  end

  // Held request
  // These flops see only rst_n, so a frame closed right after its last
  // edge still leaves a complete request for the register file.
  always_ff @(posedge spi_clock or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      request_address <= '0;
      request_read <= 1'b0;
      request_data <= '0;
    end else begin
      if (read_request) begin
        request <= ~request;
        request_address <= {header[5:0], spi_mosi};
        request_read <= 1'b1;
      end
      if (write_request) begin
        request <= ~request;
        request_address <= header[6:0];
        request_read <= 1'b0;
        request_data <= {data_shift, spi_mosi};
      end
    end
  end

  // Acknowledge from the core
  sync_2ff u_acknowledge_sync (
    .clock(spi_clock),
    .rst_n(rst_n),
    .data(acknowledge),
    .synced(acknowledge_synced)
  );

  assign answered = acknowledge_synced == request;
  assign load_answer = (edge_count == 6'(HEADER_BITS + 8)) & header[7];

  // MISO launch
  // Zeros are shifted in behind the data, so the pin returns to 0 after
  // bit 0 with no extra decode. An unanswered read shifts out zeros.
  always_ff @(posedge spi_clock_inverted or negedge spi_frame_rst_n) begin
    if (!spi_frame_rst_n) begin
      miso_shift <= '0;
    end else if (load_answer) begin
      miso_shift <= answered ? read_data : 16'd0;
    end else begin
      miso_shift <= {miso_shift[14:0], 1'b0};
    end
  end

  assign spi_miso = miso_shift[15];

endmodule
