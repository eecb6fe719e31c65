// Design-wide sizes of Tarland-SYNC.
package tarland_pkg;

  localparam int LANES = 16;      // cross-correlator lanes, divides 64
  localparam int STREAMS = 32;
  localparam int SLOTS = 4;       // capture slots
  localparam int LAGS = 129;
  localparam int PES = 16;        // decoder processing elements

endpackage
