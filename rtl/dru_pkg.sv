package dru_pkg;

  // a beat taken by the input port registers at edge c is loaded into the
  // cls_* registers at edge c + CLASSIFY_DEPTH
  localparam int CLASSIFY_DEPTH = 4;

  // pixel format
  localparam int DISPARITY_BITS = 12;
  localparam int MAX_LINE_PIXELS = 4096;

  // right window
  localparam int WINDOW_REACH = 256;
  localparam int BANK_SIZE = 16;

  // configuration after reset
  localparam logic [15:0] RESET_LINE_TIME = 16'hFFFF;
  localparam logic [11:0] RESET_TOLERANCE = 12'h010;
  localparam logic [3:0] RESET_ISLAND = 4'd4;

endpackage
