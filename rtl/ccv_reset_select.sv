// Core reset select: the synchronized reset, or the pin itself in test mode
module ccv_reset_select (
  input  logic test_mode,
  input  logic pin_reset,
  input  logic synced_reset,
  output logic core_reset
);

  // One AND-OR cell, instantiated so that the select stays a cell of its own:
  // case analysis on test_mode then cuts the pin's path in functional mode,
  // where synthesis had folded a plain mux into every register's reset logic.
  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(pin_reset),
    .B1(!test_mode),
    .B2(synced_reset),
    .Y (core_reset)
  );

endmodule
