// Host side testbench: SPI slave, register file and symbol buffer
`timescale 1ns/1ps

module host_tb;

  import touladi_pkg::*;

  localparam realtime CLK_HALF = 4.34;
  localparam realtime SCK_HALF = 25.0;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic core_rst_n;
  logic spi_sck = 1'b0;
  logic spi_cs_n = 1'b0;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic spi_frame_rst_n;
  logic cs_seen_high = 1'b1;
  logic strap_fsk = 1'b1;
  logic strap_mains60 = 1'b0;

  logic        request;
  logic [6:0]  request_address;
  logic        request_read;
  logic [15:0] request_data;
  logic [15:0] read_data;
  logic        acknowledge;
  logic        pop;
  logic [15:0] pop_data;
  logic [9:0]  count;
  logic        overflow;

  logic        word_valid = 1'b0;
  logic [15:0] word = '0;
  logic [2:0]  cic_valid = '0;
  logic [15:0] cic_x = '0;
  logic [15:0] cic_y = '0;
  logic [15:0] cic_z = '0;
  logic        channel_valid = 1'b0;
  logic [2:0]  comb_valid = '0;
  logic        combined_valid = 1'b0;
  logic        carrier_lock = 1'b0;
  logic        timing_lock = 1'b0;
  logic        framing_toggle = 1'b0;

  logic        dsp_reset;
  logic        fsk;
  logic        mains60;
  logic        comb_bypass;
  logic [23:0] carrier_step;
  logic [15:0] symbol_step;
  logic [15:0] loop_gains;
  logic [15:0] comb_cfg;
  logic [15:0] lock_cfg;
  logic        stat_carrier_lock;
  logic        stat_timing_lock;
  logic        stat_data_ready;
  logic        irq;

  int errors = 0;

  always #(CLK_HALF) clk = ~clk;

  // Reset nets as the clock and reset block makes them
  logic core_sync_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_sync_first <= 1'b0;
      core_rst_n <= 1'b0;
    end else begin
      core_sync_first <= 1'b1;
      core_rst_n <= core_sync_first;
    end
  end

  always @(rst_n or spi_cs_n) begin
    if (!rst_n) begin
      cs_seen_high = 1'b0;
    end else if (spi_cs_n) begin
      cs_seen_high = 1'b1;
    end
  end

  assign spi_frame_rst_n = rst_n & cs_seen_high & ~spi_cs_n;

  spi_slave u_spi (
    .spi_clock(spi_sck),
    .spi_clock_inverted(~spi_sck),
    .spi_frame_rst_n(spi_frame_rst_n),
    .rst_n(rst_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .request(request),
    .request_address(request_address),
    .request_read(request_read),
    .request_data(request_data),
    .read_data(read_data),
    .acknowledge(acknowledge)
  );

  reg_file u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .request_address(request_address),
    .request_read(request_read),
    .request_data(request_data),
    .read_data(read_data),
    .acknowledge(acknowledge),
    .strap_fsk(strap_fsk),
    .strap_mains60(strap_mains60),
    .pop(pop),
    .pop_data(pop_data),
    .count(count),
    .overflow(overflow),
    .cic_valid(cic_valid),
    .cic_x(cic_x),
    .cic_y(cic_y),
    .cic_z(cic_z),
    .channel_valid(channel_valid),
    .channel_x(16'h0101),
    .channel_y(16'h0202),
    .channel_z(16'h0303),
    .comb_valid(comb_valid),
    .comb_x(16'h0A0A),
    .comb_y(16'h0B0B),
    .comb_z(16'h0C0C),
    .combined_valid(combined_valid),
    .combined_i(16'h1111),
    .combined_q(16'h2222),
    .mains_step(16'h4000),
    .clearing(1'b0),
    .engine_span(16'd77),
    .carrier_lock(carrier_lock),
    .timing_lock(timing_lock),
    .carrier_offset(16'hFFF0),
    .framing_toggle(framing_toggle),
    .dsp_reset(dsp_reset),
    .fsk(fsk),
    .mains60(mains60),
    .comb_bypass(comb_bypass),
    .carrier_step(carrier_step),
    .symbol_step(symbol_step),
    .loop_gains(loop_gains),
    .comb_cfg(comb_cfg),
    .lock_cfg(lock_cfg),
    .stat_carrier_lock(stat_carrier_lock),
    .stat_timing_lock(stat_timing_lock),
    .stat_data_ready(stat_data_ready),
    .irq(irq)
  );

  symbol_buffer u_symbols (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(1'b0),
    .word_valid(word_valid),
    .word(word),
    .pop(pop),
    .pop_data(pop_data),
    .count(count),
    .overflow(overflow)
  );

  // Checks
  task automatic check(input string what, input logic [15:0] got, input logic [15:0] expected);
    if (got !== expected) begin
      $display("FAIL %s: got %04h, expected %04h at %0t", what, got, expected, $time);
      errors++;
    end
  endtask

  // MISO is 0 whenever no frame is open
  always @(spi_miso or spi_cs_n) begin
    #0.1;
    if ($realtime > 2 && spi_cs_n && spi_miso !== 1'b0) begin
      $display("FAIL spi_miso %b while spi_cs_n is high at %0t", spi_miso, $time);
      errors++;
    end
  end

  // Answer time, from request toggle to acknowledge
  realtime request_time;
  realtime longest_answer = 0;

  always @(posedge request or negedge request) begin
    request_time = $realtime;
  end

  always @(posedge acknowledge or negedge acknowledge) begin
    if (rst_n && $realtime - request_time > longest_answer) begin
      longest_answer = $realtime - request_time;
    end
  end

  // One SPI frame of up to 32 clocks. The tail is the gap from the last
  // falling edge to spi_cs_n rising, and a negative tail raises spi_cs_n
  // with SCK still high, that far after the last rising edge.
  task automatic frame(input logic [31:0] bits, input int edges, input realtime tail, output logic [15:0] miso_word);
    miso_word = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[31];
    #30;
    for (int i = 1; i <= edges; i++) begin
      if (i >= 17 && i <= 32) begin
        miso_word = {miso_word[14:0], spi_miso};
      end else if (spi_miso !== 1'b0) begin
        $display("FAIL spi_miso %b before rising edge %0d at %0t", spi_miso, i, $time);
        errors++;
      end
      spi_sck = 1'b1;
      if (i == edges && tail < 0) begin
        #(-tail);
        spi_cs_n = 1'b1;
        #(SCK_HALF + tail);
        spi_sck = 1'b0;
        #50;
        return;
      end
      #15;
      if (i < 32) begin
        spi_mosi = bits[31-i];
      end
      #(SCK_HALF - 15);
      spi_sck = 1'b0;
      if (i < edges) begin
        #(SCK_HALF);
      end
    end
    #(tail);
    spi_cs_n = 1'b1;
    #50;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame({1'b0, address, data, 8'd0}, 24, 0, unused);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] data);
    frame({1'b1, address, 24'd0}, 32, 0, data);
  endtask

  task automatic expect_register(input string what, input logic [6:0] address, input logic [15:0] expected);
    logic [15:0] data;
    read_register(address, data);
    check(what, data, expected);
  endtask

  task automatic push_word(input logic [15:0] value);
    @(negedge clk);
    word_valid = 1'b1;
    word = value;
    @(negedge clk);
    word_valid = 1'b0;
  endtask

  // Hooks that place a symbol write in the cycle of a chosen event
  logic write_on_pop = 1'b0;
  logic write_on_start = 1'b0;
  logic [15:0] hook_word = '0;

  always @(negedge clk) begin
    if ((write_on_pop && pop) || (write_on_start && u_regs.start)) begin
      word_valid = 1'b1;
      word = hook_word;
      write_on_pop = 1'b0;
      write_on_start = 1'b0;
      @(negedge clk);
      word_valid = 1'b0;
    end
  end

  logic [15:0] data;

  initial begin
    // Both resets are asserted by an edge, so a random start state is
    // cleared as well
    #1;
    rst_n = 1'b0;
    spi_cs_n = 1'b1;

    // Frame during reset is ignored
    #200;
    frame({1'b0, 7'h04, 16'h001F, 8'd0}, 24, 0, data);
    #1100;

    // Frame open while rst_n rises is ignored too
    spi_cs_n = 1'b0;
    #100;
    rst_n = 1'b1;
    #100;
    spi_sck = 1'b1;
    #25;
    spi_sck = 1'b0;
    #25;
    spi_cs_n = 1'b1;
    #150;

    // First frame after reset
    expect_register("ID in first frame", 7'h00, 16'h7D01);
    expect_register("mask after reset-time frame", 7'h04, 16'h0000);
    expect_register("CTRL from straps", 7'h01, 16'h0002);

    // Reset values
    expect_register("SYM_LEVEL reset", 7'h07, 16'h0001);
    expect_register("CARRIER_STEP_HI reset", 7'h08, 16'h0020);
    expect_register("SYMBOL_STEP reset", 7'h0A, 16'h1400);
    expect_register("LOOP_GAINS reset", 7'h0B, DEFAULT_LOOP_GAINS);
    expect_register("COMB_CFG reset", 7'h0C, DEFAULT_COMB_CFG);
    expect_register("LOCK_CFG reset", 7'h0D, DEFAULT_LOCK_CFG);
    expect_register("MAINS_STEP", 7'h0E, 16'h4000);
    expect_register("CARRIER_OFFSET", 7'h15, 16'hFFF0);
    expect_register("ENGINE_SPAN", 7'h16, 16'd77);

    // Write then read back
    write_register(7'h01, 16'hFFFD);
    expect_register("CTRL", 7'h01, 16'h000D);
    check("dsp_reset pin", {15'd0, dsp_reset}, 16'd1);
    expect_register("STATUS in dsp reset", 7'h02, 16'h0010);
    write_register(7'h01, 16'h0004);
    check("mains60 pin", {15'd0, mains60}, 16'd1);
    write_register(7'h08, 16'hAB12);
    write_register(7'h09, 16'h3456);
    check("carrier step", carrier_step[15:0], 16'h3456);
    check("carrier step high", {8'd0, carrier_step[23:16]}, 16'h0012);
    expect_register("CARRIER_STEP_HI", 7'h08, 16'h0012);
    expect_register("CARRIER_STEP_LO", 7'h09, 16'h3456);
    write_register(7'h0A, 16'h5A5A);
    expect_register("SYMBOL_STEP", 7'h0A, 16'h5A5A);
    write_register(7'h0B, 16'hA5C3);
    expect_register("LOOP_GAINS", 7'h0B, 16'hA5C3);
    write_register(7'h0C, 16'hFFFF);
    expect_register("COMB_CFG", 7'h0C, 16'h00FF);
    write_register(7'h0D, 16'h1234);
    expect_register("LOCK_CFG", 7'h0D, 16'h1234);
    write_register(7'h07, 16'hFFFF);
    expect_register("SYM_LEVEL", 7'h07, 16'h03FF);
    write_register(7'h07, 16'h0000);

    // Read-only and reserved addresses
    write_register(7'h00, 16'h0000);
    expect_register("ID after write", 7'h00, 16'h7D01);
    write_register(7'h16, 16'h0000);
    expect_register("ENGINE_SPAN after write", 7'h16, 16'd77);
    write_register(7'h17, 16'hFFFF);
    write_register(7'h7F, 16'hFFFF);
    expect_register("reserved 0x17", 7'h17, 16'h0000);
    expect_register("reserved 0x7F", 7'h7F, 16'h0000);
    expect_register("SYM_DATA when empty", 7'h06, 16'h0000);
    expect_register("SYM_COUNT after empty read", 7'h05, 16'h0000);

    // Back to back, spi_cs_n rising 0 ns and 18 ns after the last edge
    frame({1'b0, 7'h04, 16'h0015, 8'd0}, 24, 0, data);
    frame({1'b1, 7'h04, 24'd0}, 32, 0, data);
    check("back to back read", data, 16'h0015);
    frame({1'b0, 7'h04, 16'h000A, 8'd0}, 24, 18, data);
    frame({1'b1, 7'h04, 24'd0}, 32, 18, data);
    check("tail 18 ns", data, 16'h000A);

    // spi_cs_n rising with SCK still high, 1 ns after the 24th rising edge
    frame({1'b0, 7'h04, 16'h0003, 8'd0}, 24, -1, data);
    expect_register("cs rise after 24th rising edge", 7'h04, 16'h0003);

    // Frames cut short
    frame({1'b0, 7'h04, 16'h001F, 8'd0}, 23, 0, data);
    expect_register("write cut at 23", 7'h04, 16'h0003);
    frame({1'b1, 7'h04, 24'd0}, 4, 0, data);
    frame({1'b1, 7'h04, 24'd0}, 12, 0, data);
    frame({1'b1, 7'h04, 24'd0}, 20, 0, data);
    check("read cut at 20", data, 16'h0000);
    expect_register("after cut reads", 7'h04, 16'h0003);

    // Extra edges are ignored
    frame({1'b0, 7'h04, 16'h0011, 8'hFF}, 32, 0, data);
    expect_register("write with 32 edges", 7'h04, 16'h0011);
    write_register(7'h04, 16'h0000);

    // Symbol words, in order
    push_word(16'h8001);
    push_word(16'h4002);
    push_word(16'h2003);
    expect_register("SYM_COUNT 3", 7'h05, 16'd3);
    expect_register("STATUS data ready", 7'h02, 16'h0004);
    check("stat_data_ready", {15'd0, stat_data_ready}, 16'd1);
    expect_register("SYM_DATA 1", 7'h06, 16'h8001);

    // A SYM_DATA read cut after its 8th edge loses the word
    frame({1'b1, 7'h06, 24'd0}, 8, 0, data);
    expect_register("SYM_DATA 3 after lost word", 7'h06, 16'h2003);
    expect_register("SYM_COUNT 0", 7'h05, 16'd0);

    // Pop against write in one cycle, buffer empty
    hook_word = 16'hAAAA;
    write_on_pop = 1'b1;
    expect_register("empty pop meets write", 7'h06, 16'h0000);
    expect_register("word kept after empty pop", 7'h05, 16'd1);

    // Pop against write in one cycle, buffer not empty
    push_word(16'hBBBB);
    hook_word = 16'hCCCC;
    write_on_pop = 1'b1;
    expect_register("pop meets write", 7'h06, 16'hAAAA);
    expect_register("count after pop meets write", 7'h05, 16'd2);
    expect_register("second word", 7'h06, 16'hBBBB);
    expect_register("held word", 7'h06, 16'hCCCC);

    // Overflow
    for (int i = 0; i < 512; i++) begin
      @(negedge clk);
      word_valid = 1'b1;
      word = 16'(i);
    end
    @(negedge clk);
    word = 16'hDEAD;
    @(negedge clk);
    word_valid = 1'b0;
    repeat (3) @(negedge clk);
    expect_register("SYM_COUNT full", 7'h05, 16'd512);
    expect_register("IRQ_FLAGS overflow", 7'h03, 16'h0003);

    // Overflow event in the cycle of the W1C write: set wins
    hook_word = 16'hBEEF;
    write_on_start = 1'b1;
    write_register(7'h03, 16'h0003);
    expect_register("set wins over clear", 7'h03, 16'h0002);
    write_register(7'h03, 16'h0002);
    expect_register("flag cleared", 7'h03, 16'h0000);

    // A pop meeting a write while full stores the word
    hook_word = 16'h5555;
    write_on_pop = 1'b1;
    expect_register("first word after overflow", 7'h06, 16'h0000);
    expect_register("count still full", 7'h05, 16'd512);
    expect_register("flags after pop on full", 7'h03, 16'h0000);
    for (int i = 1; i < 512; i++) begin
      read_register(7'h06, data);
      check("full readout", data, 16'(i));
    end
    expect_register("word stored by the pop", 7'h06, 16'h5555);
    expect_register("SYM_COUNT empty", 7'h05, 16'd0);

    // Interrupt pin
    write_register(7'h03, 16'h001F);
    check("irq masked", {15'd0, irq}, 16'd0);
    write_register(7'h04, 16'h0001);
    push_word(16'h0001);
    #100;
    check("irq on data ready", {15'd0, irq}, 16'd1);
    expect_register("data ready flag", 7'h03, 16'h0001);
    write_register(7'h03, 16'h0001);
    check("irq cleared", {15'd0, irq}, 16'd0);
    expect_register("pop last", 7'h06, 16'h0001);

    // Lock lost and framing flags
    carrier_lock = 1'b1;
    timing_lock = 1'b1;
    #100;
    expect_register("STATUS locks", 7'h02, 16'h0003);
    check("stat pins", {14'd0, stat_timing_lock, stat_carrier_lock}, 16'd3);
    carrier_lock = 1'b0;
    #100;
    timing_lock = 1'b0;
    framing_toggle = 1'b1;
    #100;
    expect_register("lock and framing flags", 7'h03, 16'h001C);
    write_register(7'h03, 16'h001C);

    // Snapshot of the CIC tap, armed in the middle of a set
    write_register(7'h10, 16'h0100);
    expect_register("ARM pending", 7'h10, 16'h0100);
    @(negedge clk);
    cic_valid = 3'b110;
    cic_y = 16'h0BAD;
    cic_z = 16'h0BAD;
    @(negedge clk);
    cic_valid = 3'b000;
    expect_register("set count 1", 7'h0F, 16'd1);
    expect_register("ARM still pending", 7'h10, 16'h0100);
    @(negedge clk);
    cic_valid = 3'b001;
    cic_x = 16'h1001;
    @(negedge clk);
    cic_valid = 3'b010;
    cic_y = 16'h2002;
    @(negedge clk);
    cic_valid = 3'b100;
    cic_z = 16'h3003;
    @(negedge clk);
    cic_valid = 3'b000;
    expect_register("ARM done", 7'h10, 16'h0000);
    expect_register("SNAP_X", 7'h11, 16'h1001);
    expect_register("SNAP_Y", 7'h12, 16'h2002);
    expect_register("SNAP_Z", 7'h13, 16'h3003);
    expect_register("SNAP_SET", 7'h14, 16'd2);

    // Snapshot of the combined tap
    write_register(7'h10, 16'h0103);
    @(negedge clk);
    combined_valid = 1'b1;
    @(negedge clk);
    combined_valid = 1'b0;
    expect_register("SNAP_CTRL combined", 7'h10, 16'h0003);
    expect_register("SNAP_X I", 7'h11, 16'h1111);
    expect_register("SNAP_Y Q", 7'h12, 16'h2222);
    expect_register("SNAP_Z 0", 7'h13, 16'h0000);

    // The signal-path reset clears SET_COUNT
    write_register(7'h01, 16'h0001);
    expect_register("SET_COUNT in dsp reset", 7'h0F, 16'd0);
    write_register(7'h01, 16'h0000);

    $display("longest answer %0.1f ns", longest_answer);
    if (longest_answer > 78.2) begin
      $display("FAIL answer took %0.1f ns", longest_answer);
      errors++;
    end
    if (errors == 0) begin
      $display("HOST PASS");
    end else begin
      $display("HOST FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("HOST FAIL watchdog");
    $finish;
  end

endmodule
