// Block-wide sizing
package tsm_pkg;

  // Multiplier lanes per match tile, set from the first synthesis counts
  localparam int LANES = 6;

endpackage
