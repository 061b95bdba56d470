package bf_pkg;

  // the deskew line has DESKEW_DEPTH + 1 entries and a bypass, for delays of 0 to DESKEW_DEPTH + 1
  localparam int DESKEW_DEPTH = 30;

endpackage
