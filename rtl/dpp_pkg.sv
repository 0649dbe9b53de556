// Shared constants of the pulse processor.
package dpp_pkg;

  localparam int WIENER_TAPS = 3;         // odd, 3 to 7; 3 is nearest the planned tile size
  localparam int BASELINE_DELAY = 7;      // raw-sample delay of the baseline update, in samples
  localparam int GATE_LAG_BASELINE = 3;   // hold-off state lag seen by the baseline, in samples
  localparam int GATE_LAG_POLE = 4;       // tail-window state lag seen by the LMS step, in samples

endpackage
