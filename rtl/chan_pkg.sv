package chan_pkg;

  // filterbank length per branch, 3 to 6
  localparam int TAPS = 3;
  localparam int COEFS = 16 * TAPS;

  // run states
  localparam logic [1:0] STATE_HELD = 2'd0;
  localparam logic [1:0] STATE_WAIT_START = 2'd1;
  localparam logic [1:0] STATE_RUNNING = 2'd2;
  localparam logic [1:0] STATE_DRAINING = 2'd3;

  // delay buffer range in samples
  localparam logic [11:0] DELAY_MIN = 12'd8;
  localparam logic [11:0] DELAY_MAX = 12'd4088;

  // drain after a hold: full frames of zero pairs, then idle cycles
  localparam int DRAIN_FRAMES = 2;
  localparam int DRAIN_WAIT = 32;

endpackage
