// Scan chain lengths, written by scripts/scan_info.py

package xbar_scan_info_pkg;

  localparam int SCAN_CHAINS = 20;
  localparam int LENGTH_BITS = 12;

  // Chain c in bits [12c+11:12c], chains 0 to 15 in the quads and 16 to 19 in the top, from flop counts balanced over each level's four chains (quad 6,111, top 1,605 after synthesis)
  localparam logic [SCAN_CHAINS*LENGTH_BITS-1:0] CHAIN_LENGTHS = {
    12'd401, 12'd401, 12'd401, 12'd402,
    12'd1527, 12'd1528, 12'd1528, 12'd1528,
    12'd1527, 12'd1528, 12'd1528, 12'd1528,
    12'd1527, 12'd1528, 12'd1528, 12'd1528,
    12'd1527, 12'd1528, 12'd1528, 12'd1528
  };

endpackage
