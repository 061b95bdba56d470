package bf_pkg;

  // deskew entries beyond the bypass; delays reach DESKEW_DEPTH + 1
  localparam int DESKEW_DEPTH = 24;

endpackage
