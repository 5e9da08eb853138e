// Lagan-XBAR shared constants

package xbar_pkg;

  // Switch size
  localparam int NUM_PORTS = 16;
  localparam int PORT_BITS = 4;
  localparam int QUAD_PORTS = 4;
  localparam int DATA_BITS = 32;

  // Packet buffer
  localparam int BUFFER_WORDS = 256;
  localparam int PAGE_WORDS = 16;
  localparam int NUM_PAGES = 16;
  localparam int PAGE_BITS = 4;
  localparam int MAX_BEATS = 69;
  localparam int BEAT_BITS = 7;
  localparam int NUM_DESCRIPTORS = 16;
  localparam int PAGES_HIGH_PRIORITY = 5;
  localparam int PAGES_PRIORITY_0 = 10;

  // Port width codes
  localparam logic [1:0] WIDTH_X1 = 2'd0;
  localparam logic [1:0] WIDTH_X2 = 2'd1;
  localparam logic [1:0] WIDTH_X4 = 2'd2;

  // Allocator
  localparam int PASS_LIMIT = 2;
  localparam int SELECT_COPIES = 3;

  // Register map
  localparam logic [31:0] ID_VALUE = 32'h4C58_0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h10A1_6001;

endpackage
