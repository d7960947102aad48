// Square of a signed sample component.
module stap_squarer (
  input  logic signed [11:0] value,
  output logic [22:0]        square
);

  assign square = 23'(value * value);

endmodule
