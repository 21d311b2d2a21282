// ------------------------------------------------------------------
// pallene_pkg.sv
// Shared sizes and constants of the solver
// ------------------------------------------------------------------

package pallene_pkg;

  // frame and pixel geometry
  localparam int PIXELS        = 64;
  localparam int PEAKS         = 8;
  localparam int PAIRINGS      = PEAKS * PEAKS;
  localparam int BIN_BITS      = 16;
  localparam int MAG_BITS      = 12;
  localparam int TAG_BITS      = 4;
  localparam int WORD_BITS     = 256;
  localparam int QUEUE_WORDS   = 128;

  // coefficient format (Q2.16)
  localparam int COEF_BITS     = 18;

  // lane pipeline, input registers to score register
  localparam int LANE_LATENCY  = 5;

  // Copies of the accept register of a lane that leads its pair at the
  // selector: copy 0 for the compare, and one for each group of the
  // candidate's score, u and bin bits that the accept gates there.
  localparam int CANDIDATE_BITS    = 16 + 2 + 2 * BIN_BITS;
  localparam int ACCEPT_GROUP_BITS = 10;
  localparam int ACCEPT_COPIES     = 1 + (CANDIDATE_BITS + ACCEPT_GROUP_BITS - 1) / ACCEPT_GROUP_BITS;

  function automatic int pixel_cycles(input int lanes);
    return (PAIRINGS + lanes - 1) / lanes;
  endfunction

endpackage
