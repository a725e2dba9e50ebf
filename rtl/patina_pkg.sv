// Sizes and schedule constants shared by the chip top and the lanes.
package patina_pkg;

  // SIZING
  localparam int LANES = 2;                   // 2 to 4 accepted, 2 built
  localparam int LANE_BITS = $clog2(LANES);
  localparam int CHANNELS = 64;
  localparam int BEAMS = 128;
  localparam int SECTORS = 8;
  localparam int SUBARRAYS = 8;

  // SCHEDULE
  localparam int GROUPS = BEAMS / LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int SLOTS = GROUPS * CHANNELS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int QUARTER_SLOTS = SLOTS / 4;
  localparam int BANKS_PER_LANE = 8 / LANES;
  localparam int BANK_BITS = $clog2(BANKS_PER_LANE);
  localparam int SET_SLOTS = SLOTS / BANKS_PER_LANE;   // slots in which the lanes read one bank set
  localparam int WRITE_GUARD = 8;
  localparam int MAX_DELAY = 14;
  localparam int SAMPLE_LEAD = 4;             // tag ahead of sample at each lane port
  localparam int FRAME_SLOT = 2128;           // slot of the frame pair at the frame timer

  // REGISTER RESET VALUES
  localparam logic [15:0] CHIP_ID = 16'h5042;          // 'P', then 0x40 plus the lane count
  localparam logic [15:0] RESET_PITCH_FS = 16'd1500;   // element pitch times 25 kHz

  // FORMATS
  localparam int SAMPLE_BITS = 12;
  localparam int WEIGHT_BITS = 16;
  localparam int BEAM_BITS = 16;
  localparam int ACC_BITS = 35;
  localparam int DELAY_BITS = 4;

endpackage
