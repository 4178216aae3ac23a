// ============================================================================
// anguilla_pkg.sv  Shared parameters of the core
// ============================================================================

package anguilla_pkg;

  // Sizing
  parameter int NUM_BANDS     = 4;
  parameter int PULSE_SAMPLES = 8192;

  // Filter state format, 16.0 with four bands and 16.5 with three
  parameter int STATE_FRACTION = (NUM_BANDS == 4) ? 0 : 5;
  parameter int STATE_BITS     = 16 + STATE_FRACTION;
  parameter int SHIFT_MAX      = (NUM_BANDS == 4) ? 2 : 6;

  // Energy randomizer
  parameter logic [15:0] LFSR_SEED = 16'hACE1;

endpackage
