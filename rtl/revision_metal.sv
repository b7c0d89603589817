// One bit of the metal revision. Synthesis keeps this module with its port, so the bit has a tie cell of its own.
module revision_metal (
  output logic value
);

  assign value = 1'b0;

endmodule
