// Sizes and sequence lengths shared by the datapath units.
package cedch_pkg;

  localparam int NUM_LANES = 8;

  // SLOT SEQUENCE
  localparam int FILL_SAMPLES = 126;   // the last pair of the window comes with chip 0
  localparam int READ_DELAY   = 16;    // readout entry to peak start, after the last bank write
  localparam int READ_LEN     = 4128;  // readout phase, covers every bank read and its return
  localparam int LANE_DRAIN   = 48;    // lanes' clock after their phases, empties the pipeline
  localparam int PEAK_TAIL    = 80;    // peak clock after the readout phase

  // PEAK SEARCH STEPS, counted from its start
  localparam int PEAK_READS   = 4096;
  localparam int STEP_ENERGY  = 30;    // first antenna sum E at this step
  localparam int STEP_SCALE   = STEP_ENERGY + PEAK_READS + 2;  // after the last carry
  localparam int STEP_PICK    = STEP_SCALE + 16;
  localparam int STEP_RESULT  = STEP_PICK + 16;
  localparam int STEP_END     = STEP_RESULT + 2;

endpackage
