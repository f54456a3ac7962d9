// Host registers behind the SPI port, with interrupt, status pins and snapshot.
// A request toggle from the SPI side is synchronised, its held address and
// data are copied, and the access is done in the next cycle. Every access is
// answered after the same fixed delay, long enough for a SYM_DATA pop to
// return its word, by loading read_data and echoing the toggle on acknowledge.
module reg_file
  import touladi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [6:0]  request_address,
  input  logic        request_read,
  input  logic [15:0] request_data,
  output logic [15:0] read_data,
  output logic        acknowledge,

  input  logic        strap_fsk,
  input  logic        strap_mains60,

  output logic        pop,
  input  logic [15:0] pop_data,
  input  logic [9:0]  count,
  input  logic        overflow,

  input  logic [2:0]  cic_valid,
  input  logic [15:0] cic_x,
  input  logic [15:0] cic_y,
  input  logic [15:0] cic_z,
  input  logic        channel_valid,
  input  logic [15:0] channel_x,
  input  logic [15:0] channel_y,
  input  logic [15:0] channel_z,
  input  logic [2:0]  comb_valid,
  input  logic [15:0] comb_x,
  input  logic [15:0] comb_y,
  input  logic [15:0] comb_z,
  input  logic        combined_valid,
  input  logic [15:0] combined_i,
  input  logic [15:0] combined_q,
  input  logic [15:0] mains_step,
  input  logic        clearing,
  input  logic [15:0] engine_span,
  input  logic        carrier_lock,
  input  logic        timing_lock,
  input  logic [15:0] carrier_offset,
  input  logic        framing_toggle,

  output logic        dsp_reset,
  output logic        fsk,
  output logic        mains60,
  output logic        comb_bypass,
  output logic [23:0] carrier_step,
  output logic [15:0] symbol_step,
  output logic [15:0] loop_gains,
  output logic [15:0] comb_cfg,
  output logic [15:0] lock_cfg,

  output logic        stat_carrier_lock,
  output logic        stat_timing_lock,
  output logic        stat_data_ready,
  output logic        irq
);

  // A SYM_DATA pop leaves one cycle after decode and the buffer returns
  // the word three cycles later, so every answer waits four cycles.
  localparam int ANSWER_DELAY = 4;

  logic                    request_synced;
  logic                    request_seen;
  logic                    start;
  logic                    access_valid;
  logic [6:0]              access_address;
  logic                    access_read;
  logic [15:0]             access_data;
  logic                    host_write;
  logic [15:0]             register_word;
  logic [15:0]             selected_word;
  logic [ANSWER_DELAY-1:0] answer;

  logic        ctrl_written;
  logic        strap_fsk_synced;
  logic        strap_mains60_synced;
  logic [4:0]  irq_flags;
  logic [4:0]  irq_mask;
  logic [4:0]  irq_events;
  logic [4:0]  irq_clear;
  logic [9:0]  sym_level;
  logic [7:0]  carrier_step_high;
  logic [15:0] carrier_step_low;
  logic [7:0]  comb_settings;
  logic        data_ready_now;
  logic        framing_synced;
  logic        framing_seen;
  logic [15:0] set_count;
  logic [15:0] set_count_next;

  logic [1:0]  snap_tap;
  logic        snap_arm;
  logic        snap_seen_x;
  logic        snap_seen_y;
  logic        snap_done;
  logic        tap_x_valid;
  logic        tap_y_valid;
  logic        tap_z_valid;
  logic [15:0] tap_x;
  logic [15:0] tap_y;
  logic [15:0] tap_z;
  logic [15:0] snap_x;
  logic [15:0] snap_y;
  logic [15:0] snap_z;
  logic [15:0] snap_set;
  logic        snap_write;

  // Request crossing
  sync_2ff u_request_sync (
    .clock(clk),
    .rst_n(rst_n),
    .data(request),
    .synced(request_synced)
  );

  assign start = request_synced ^ request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      access_address <= '0;
      access_read <= 1'b0;
      access_data <= '0;
    end else begin
      request_seen <= request_synced;
      access_valid <= start;
      if (start) begin
        access_address <= request_address;
        access_read <= request_read;
        access_data <= request_data;
      end
    end
  end

  assign host_write = access_valid & ~access_read;

  // Read selection
  always_comb begin
    selected_word = '0;
    case (access_address)
      ADDR_ID:              selected_word = CHIP_ID;
      ADDR_CTRL:            selected_word = {12'd0, comb_bypass, mains60, fsk, dsp_reset};
      ADDR_STATUS:          selected_word = {11'd0, dsp_reset, clearing, stat_data_ready, stat_timing_lock, stat_carrier_lock};
      ADDR_IRQ_FLAGS:       selected_word = {11'd0, irq_flags};
      ADDR_IRQ_MASK:        selected_word = {11'd0, irq_mask};
      ADDR_SYM_COUNT:       selected_word = {6'd0, count};
      ADDR_SYM_LEVEL:       selected_word = {6'd0, sym_level};
      ADDR_CARRIER_STEP_HI: selected_word = {8'd0, carrier_step_high};
      ADDR_CARRIER_STEP_LO: selected_word = carrier_step_low;
      ADDR_SYMBOL_STEP:     selected_word = symbol_step;
      ADDR_LOOP_GAINS:      selected_word = loop_gains;
      ADDR_COMB_CFG:        selected_word = {8'd0, comb_settings};
      ADDR_LOCK_CFG:        selected_word = lock_cfg;
      ADDR_MAINS_STEP:      selected_word = mains_step;
      ADDR_SET_COUNT:       selected_word = set_count;
      ADDR_SNAP_CTRL:       selected_word = {7'd0, snap_arm, 6'd0, snap_tap};
      ADDR_SNAP_X:          selected_word = snap_x;
      ADDR_SNAP_Y:          selected_word = snap_y;
      ADDR_SNAP_Z:          selected_word = snap_z;
      ADDR_SNAP_SET:        selected_word = snap_set;
      ADDR_CARRIER_OFFSET:  selected_word = carrier_offset;
      ADDR_ENGINE_SPAN:     selected_word = engine_span;
      default:              selected_word = '0;
    endcase
  end

  // Answer pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      register_word <= '0;
      pop <= 1'b0;
      answer <= '0;
      read_data <= '0;
      acknowledge <= 1'b0;
    end else begin
      if (access_valid & access_read) begin
        register_word <= selected_word;
      end
      pop <= access_valid & access_read & (access_address == ADDR_SYM_DATA);
      answer <= {answer[ANSWER_DELAY-2:0], access_valid};
      if (answer[ANSWER_DELAY-1] & access_read) begin
        read_data <= (access_address == ADDR_SYM_DATA) ? pop_data : register_word;
      end
      if (answer[ANSWER_DELAY-1]) begin
        acknowledge <= request_seen;
      end
    end
  end

  // Straps
  sync_2ff u_strap_fsk_sync (
    .clock(clk),
    .rst_n(rst_n),
    .data(strap_fsk),
    .synced(strap_fsk_synced)
  );

  sync_2ff u_strap_mains60_sync (
    .clock(clk),
    .rst_n(rst_n),
    .data(strap_mains60),
    .synced(strap_mains60_synced)
  );

  // Control register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_written <= 1'b0;
      dsp_reset <= 1'b0;
      fsk <= 1'b0;
      mains60 <= 1'b0;
      comb_bypass <= 1'b0;
    end else if (host_write && access_address == ADDR_CTRL) begin
      ctrl_written <= 1'b1;
      dsp_reset <= access_data[0];
      fsk <= access_data[1];
      mains60 <= access_data[2];
      comb_bypass <= access_data[3];
    end else if (!ctrl_written) begin
      fsk <= strap_fsk_synced;
      mains60 <= strap_mains60_synced;
    end
  end

  // Configuration registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_mask <= '0;
      sym_level <= DEFAULT_SYM_LEVEL[9:0];
      carrier_step_high <= DEFAULT_CARRIER_STEP_HI[7:0];
      carrier_step_low <= DEFAULT_CARRIER_STEP_LO;
      symbol_step <= DEFAULT_SYMBOL_STEP;
      loop_gains <= DEFAULT_LOOP_GAINS;
      comb_settings <= DEFAULT_COMB_CFG[7:0];
      lock_cfg <= DEFAULT_LOCK_CFG;
    end else if (host_write) begin
      case (access_address)
        ADDR_IRQ_MASK:        irq_mask <= access_data[4:0];
        ADDR_SYM_LEVEL:       sym_level <= access_data[9:0];
        ADDR_CARRIER_STEP_HI: carrier_step_high <= access_data[7:0];
        ADDR_CARRIER_STEP_LO: carrier_step_low <= access_data;
        ADDR_SYMBOL_STEP:     symbol_step <= access_data;
        ADDR_LOOP_GAINS:      loop_gains <= access_data;
        ADDR_COMB_CFG:        comb_settings <= access_data[7:0];
        ADDR_LOCK_CFG:        lock_cfg <= access_data;
        default:              ;
      endcase
    end
  end

  assign carrier_step = {carrier_step_high, carrier_step_low};
  assign comb_cfg = {8'd0, comb_settings};

  // Framing error crossing
  sync_2ff u_framing_sync (
    .clock(clk),
    .rst_n(rst_n),
    .data(framing_toggle),
    .synced(framing_synced)
  );

  // Status and events
  assign data_ready_now = (count != 10'd0) & (count >= sym_level);

  assign irq_events[0] = data_ready_now & ~stat_data_ready;
  assign irq_events[1] = overflow;
  assign irq_events[2] = stat_carrier_lock & ~carrier_lock;
  assign irq_events[3] = stat_timing_lock & ~timing_lock;
  assign irq_events[4] = framing_synced ^ framing_seen;

  assign irq_clear = (host_write && access_address == ADDR_IRQ_FLAGS) ? access_data[4:0] : 5'd0;

  // An event in the cycle of a write-one-to-clear keeps its flag set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_seen <= 1'b0;
      stat_carrier_lock <= 1'b0;
      stat_timing_lock <= 1'b0;
      stat_data_ready <= 1'b0;
      irq_flags <= '0;
      irq <= 1'b0;
    end else begin
      framing_seen <= framing_synced;
      stat_carrier_lock <= carrier_lock;
      stat_timing_lock <= timing_lock;
      stat_data_ready <= data_ready_now;
      irq_flags <= (irq_flags & ~irq_clear) | irq_events;
      irq <= |(irq_flags & irq_mask);
    end
  end

  // Set counter
  assign set_count_next = dsp_reset ? 16'd0 : set_count + {15'd0, cic_valid[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_count <= '0;
    end else begin
      set_count <= set_count_next;
    end
  end

  // Snapshot tap
  always_comb begin
    case (snap_tap)
      2'd0: begin
        tap_x_valid = cic_valid[0];
        tap_y_valid = cic_valid[1];
        tap_z_valid = cic_valid[2];
        tap_x = cic_x;
        tap_y = cic_y;
        tap_z = cic_z;
      end
      2'd1: begin
        tap_x_valid = channel_valid;
        tap_y_valid = channel_valid;
        tap_z_valid = channel_valid;
        tap_x = channel_x;
        tap_y = channel_y;
        tap_z = channel_z;
      end
      2'd2: begin
        tap_x_valid = comb_valid[0];
        tap_y_valid = comb_valid[1];
        tap_z_valid = comb_valid[2];
        tap_x = comb_x;
        tap_y = comb_y;
        tap_z = comb_z;
      end
      default: begin
        tap_x_valid = combined_valid;
        tap_y_valid = combined_valid;
        tap_z_valid = combined_valid;
        tap_x = combined_i;
        tap_y = combined_q;
        tap_z = 16'd0;
      end
    endcase
  end

  // The Z value closes a capture only if X and Y of the same set came after
  // ARM, so a capture armed in the middle of a set waits for the next one.
  assign snap_done = snap_arm & tap_z_valid & (snap_seen_x | tap_x_valid) & (snap_seen_y | tap_y_valid);
  assign snap_write = host_write && access_address == ADDR_SNAP_CTRL;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_tap <= '0;
      snap_arm <= 1'b0;
      snap_seen_x <= 1'b0;
      snap_seen_y <= 1'b0;
      snap_x <= '0;
      snap_y <= '0;
      snap_z <= '0;
      snap_set <= '0;
    end else begin
      if (snap_arm & tap_x_valid) begin
        snap_x <= tap_x;
      end
      if (snap_arm & tap_y_valid) begin
        snap_y <= tap_y;
      end
      if (snap_arm & tap_z_valid) begin
        snap_z <= tap_z;
      end
      if (snap_done) begin
        snap_set <= set_count_next;
      end

      if (snap_write) begin
        snap_tap <= access_data[1:0];
        snap_arm <= access_data[8];
        snap_seen_x <= 1'b0;
        snap_seen_y <= 1'b0;
      end else if (snap_arm & tap_z_valid) begin
        snap_arm <= ~snap_done;
        snap_seen_x <= 1'b0;
        snap_seen_y <= 1'b0;
      end else if (snap_arm) begin
        snap_seen_x <= snap_seen_x | tap_x_valid;
        snap_seen_y <= snap_seen_y | tap_y_valid;
      end
    end
  end

endmodule
