package lpe_pkg;

  // command codes carried from the pclk side to the clk side
  typedef enum logic [2:0] {
    COMMAND_NONE         = 3'd0,
    COMMAND_START        = 3'd1,
    COMMAND_DONE_CLEAR   = 3'd2,
    COMMAND_MARKER_COUNT = 3'd3,
    COMMAND_RECORD       = 3'd4,
    COMMAND_BIN          = 3'd5
  } command_t;

endpackage
