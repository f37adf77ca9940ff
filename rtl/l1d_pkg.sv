package l1d_pkg;

  // line buffers: the sizing parameter, 8 to 16 accepted
  localparam int LB_ENTRIES = 16;

endpackage
