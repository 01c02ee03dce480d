// Shared sizes and constants of the Kerria-PRC precoder.
package kerria_pkg;

  parameter int LANES = 3;              // complex multiply-accumulate lanes
  parameter int TAG_WIDTH = 8;          // lane result tag

  parameter int ANTENNAS = 64;
  parameter int LAYERS = 8;
  parameter int SUBBANDS = 18;
  parameter int MAX_ITERATIONS = 8;

endpackage
