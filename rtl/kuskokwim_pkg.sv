// Sizes and codes shared by the partition and the top
package kuskokwim_pkg;

  // Transmit staging depth in words (4 to 12)
  localparam int STAGE_DEPTH = 12;

  // Link word flag codes
  localparam logic [2:0] FLAG_IDLE = 3'd0;
  localparam logic [2:0] FLAG_DATA = 3'd1;
  localparam logic [2:0] FLAG_CONTROL = 3'd2;
  localparam logic [2:0] FLAG_RESERVED = 3'd3;

  // CONTROL word selects in data[1:0]
  localparam logic [1:0] CONTROL_STOP = 2'd0;
  localparam logic [1:0] CONTROL_GO = 2'd1;
  localparam logic [1:0] CONTROL_FRES = 2'd2;

  // Counter events, one core-cycle pulse each
  localparam int EVENT_RX_PACKET = 0;
  localparam int EVENT_TX_PACKET = 1;
  localparam int EVENT_CRC_ERROR = 2;
  localparam int EVENT_DISCARD = 3;
  localparam int EVENT_LINK_ERROR = 4;
  localparam int EVENT_TIMEOUT = 5;
  localparam int EVENT_COUNT = 6;

  // Configuration defaults
  localparam logic [7:0] DEFAULT_STOP_MARK = 8'd192;
  localparam logic [7:0] DEFAULT_GO_MARK = 8'd128;
  localparam logic [15:0] DEFAULT_TIMEOUT = 16'd4096;

endpackage
