package rgn_pkg;

  // chips regenerated per visit, set from the first synthesis of each level
  localparam int CHIPS_PER_VISIT = 3;

  localparam int CONTEXTS = 32 * CHIPS_PER_VISIT;
  localparam int USERS = 4 * CHIPS_PER_VISIT;
  localparam int INTERVAL_CYCLES = 40 * CHIPS_PER_VISIT;
  localparam int FREE_SLOTS = 8 * CHIPS_PER_VISIT;
  localparam int SAMPLE_CYCLES = 20;

  // regeneration latency in samples
  localparam int REGEN_LATENCY = 24;

  localparam int SLOT_CHIPS = 2560;
  localparam int CHIP_LEAD = 16;

  // cycles from ant_in_valid to ant_out_valid
  localparam int OUTPUT_LATENCY = 8;

  localparam int KP_RESET = 7;
  localparam int KI_RESET = 14;

endpackage
