// Sizes shared by both levels
package tieq_pkg;

  // Taps per phase, accepted 4 to 8
  localparam int TAPS = 8;

  // Centre tap index
  localparam int TAP_LO = (TAPS - 1) / 2;

endpackage
