// Reset bypass for scan mode

module bgcal_reset_bypass (
  input  logic test_mode_i,
  input  logic test_rst_n_i,
  input  logic rst_n_i,
  output logic rst_n_o
);

  logic func_mode;

  assign func_mode = ~test_mode_i;

  // Select with one AND-OR cell, so that each reset keeps a term of its own
  // and case analysis on the mode cuts the unused one. Synthesis builds a
  // plain select with a consensus term, which joins both resets and keeps
  // the tester's reset timed in the functional mode.
  AO22x2_ASAP7_75t_R u_select (
    .Y (rst_n_o),
    .A1(test_mode_i),
    .A2(test_rst_n_i),
    .B1(func_mode),
    .B2(rst_n_i)
  );

endmodule
