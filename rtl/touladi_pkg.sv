// Shared parameters and register map
package touladi_pkg;

  // Engine size: the first synthesis gave 53,000 cells with four slices, so the
  // smallest accepted count comes nearest the planned 31,000
  localparam int ENGINE_SLICES = 3;

  // Rates
  localparam int CYCLES_PER_SET = 4500;
  localparam int DECIMATION = 40;

  // Register addresses
  localparam logic [6:0] ADDR_ID              = 7'h00;
  localparam logic [6:0] ADDR_CTRL            = 7'h01;
  localparam logic [6:0] ADDR_STATUS          = 7'h02;
  localparam logic [6:0] ADDR_IRQ_FLAGS       = 7'h03;
  localparam logic [6:0] ADDR_IRQ_MASK        = 7'h04;
  localparam logic [6:0] ADDR_SYM_COUNT       = 7'h05;
  localparam logic [6:0] ADDR_SYM_DATA        = 7'h06;
  localparam logic [6:0] ADDR_SYM_LEVEL       = 7'h07;
  localparam logic [6:0] ADDR_CARRIER_STEP_HI = 7'h08;
  localparam logic [6:0] ADDR_CARRIER_STEP_LO = 7'h09;
  localparam logic [6:0] ADDR_SYMBOL_STEP     = 7'h0A;
  localparam logic [6:0] ADDR_LOOP_GAINS      = 7'h0B;
  localparam logic [6:0] ADDR_COMB_CFG        = 7'h0C;
  localparam logic [6:0] ADDR_LOCK_CFG        = 7'h0D;
  localparam logic [6:0] ADDR_MAINS_STEP      = 7'h0E;
  localparam logic [6:0] ADDR_SET_COUNT       = 7'h0F;
  localparam logic [6:0] ADDR_SNAP_CTRL       = 7'h10;
  localparam logic [6:0] ADDR_SNAP_X          = 7'h11;
  localparam logic [6:0] ADDR_SNAP_Y          = 7'h12;
  localparam logic [6:0] ADDR_SNAP_Z          = 7'h13;
  localparam logic [6:0] ADDR_SNAP_SET        = 7'h14;
  localparam logic [6:0] ADDR_CARRIER_OFFSET  = 7'h15;
  localparam logic [6:0] ADDR_ENGINE_SPAN     = 7'h16;

  localparam logic [15:0] CHIP_ID = 16'h7D01;

  // Reset values of the configuration registers
  localparam logic [15:0] DEFAULT_CARRIER_STEP_HI = 16'h0020;
  localparam logic [15:0] DEFAULT_CARRIER_STEP_LO = 16'h0000;
  localparam logic [15:0] DEFAULT_SYMBOL_STEP     = 16'h1400;
  localparam logic [15:0] DEFAULT_LOOP_GAINS      = 16'h7332;
  localparam logic [15:0] DEFAULT_COMB_CFG        = 16'h00B3;
  localparam logic [15:0] DEFAULT_LOCK_CFG        = 16'h2028;
  localparam logic [15:0] DEFAULT_SYM_LEVEL       = 16'h0001;

endpackage
