// Revision byte of ID. Each bit comes from a tie cell of its own inside a
// kept module, so that synthesis cannot fold the value into the read
// multiplexer and a metal-only change can flip any bit by swapping the
// connection of its tie cell.
module nio_revision #(
  parameter logic [7:0] VALUE = 8'h02
) (
  output logic [7:0] revision
);

  for (genvar index = 0; index < 8; index++) begin : gen_bit
    nio_tie_bit #(.VALUE(VALUE[index])) u_tie (.level(revision[index]));
  end

endmodule

module nio_tie_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic level
);

  assign level = VALUE;

endmodule
