// One bit of the release field of the identification register, taken from a tie cell.
module release_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // TIE CELLS
  // Both values stand beside each other and are kept through synthesis and
  // repair, so that a later release can move the bit's net from one cell to
  // the other with metal and via layers alone.
  /* verilator lint_off UNUSEDSIGNAL */
  logic high;
  logic low;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep *) TIEHIx1_ASAP7_75t_L tie_high (.H(high));
  (* keep *) TIELOx1_ASAP7_75t_L tie_low (.L(low));

  assign value = VALUE ? high : low;

endmodule
