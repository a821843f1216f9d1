// Sizes and constants shared by the post-processor units.
package ppu_pkg;

  // SIZING
  parameter int LANES = 4;
  parameter int TRIALS = 32 * LANES;
  parameter int CANDIDATES = 32;
  parameter int MAX_UNSAT = 64;

  // CODE
  parameter int ROWS = 8;
  parameter int COLUMNS = 72;
  parameter int CIRCULANT = 512;
  parameter int COLUMN_WEIGHT = 4;
  parameter int ROW_WEIGHT = 36;

  // MEMORIES
  parameter int REL_BANKS = 12;
  parameter int SYN_BANKS = 8;
  parameter int MACROS = 23;

  // SECTOR TIMING
  parameter int SECTOR_BEATS = 3072;
  parameter int LOAD_CYCLES = 3584;
  parameter int SECTOR_CYCLES = 9216;
  parameter int OUT_BEATS = 576;
  parameter int DEADLINE_CYCLE = 8960;

endpackage
