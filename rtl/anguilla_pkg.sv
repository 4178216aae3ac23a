// ============================================================================
// anguilla_pkg.sv  Shared parameters of the core
// ============================================================================

package anguilla_pkg;

  // Sizing
  parameter int NUM_BANDS     = 4;
  parameter int PULSE_SAMPLES = 8192;

  // Base part: filter state 16.0 with four bands and 16.5 with three
  parameter int          BASE_FRACTION  = (NUM_BANDS == 4) ? 0 : 5;
  parameter int          BASE_SHIFT_MAX = (NUM_BANDS == 4) ? 2 : 6;
  parameter logic [15:0] BASE_CHIP_ID   = 16'hDA50 + 16'(NUM_BANDS);

  // Sections too wide to share the 64-bit state word keep their integer
  // parts there and their fraction parts in two banks of their own.
  function automatic bit fraction_banks(input int fraction);
    return (16 + fraction) * NUM_BANDS > 64;
  endfunction

  // Energy randomizer
  parameter logic [15:0] LFSR_SEED = 16'hACE1;

endpackage
