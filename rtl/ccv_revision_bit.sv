// One bit of the IDCODE version: a tie cell of the bit's value, and one of the other value placed
// beside it, so that a metal-only change can step the version by moving the bit's wire.
module ccv_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  (* keep *) logic high;
  (* keep *) logic low;

  // In simulation the kit's models drive the constants. Synthesis and layout keep both cells and
  // both nets by name, so that no capture is built on the constant itself.
  (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));
  (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));

  assign value = VALUE ? high : low;

endmodule
