// Bobwhite-DBF sizes shared by the core units

package dbf_pkg;

  // Combiner slots, one lane and one weight macro each (3 to 5)
  localparam int NUM_SLOTS = 5;

  // Receive word
  localparam int NUM_ELEMENTS = 8;
  localparam int SAMPLE_BITS = 24;
  localparam int WORD_BITS = NUM_ELEMENTS * SAMPLE_BITS;

  // Filter
  localparam int NUM_TAPS = 8;
  localparam int WEIGHT_BITS = 24;
  localparam int ACC_BITS = 32;

  // Beam steering
  localparam int BIN_BITS = 7;
  localparam int FIRST_BITS = 3;

  // Tap bus to accumulator: sample register, product, accumulator
  localparam int LANE_DEPTH = 3;

  // BIST result bits: DEM A0, A1, B0, B1, angle A, B, then the weight macros
  localparam int NUM_MACROS = 6 + NUM_SLOTS;

endpackage
