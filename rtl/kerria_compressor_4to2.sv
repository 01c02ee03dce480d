// Row of 4:2 compressors reducing four addends to a sum and a carry word.
module kerria_compressor_4to2 #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-2:0] transfer;           // lateral carry into the next column
  logic [WIDTH-1:0] transfer_in;
  logic [WIDTH-2:0] second_carry;

  // FIRST FULL ADDER
  // The lateral carry depends on in0..in2 only, so it never ripples.
  assign first_sum = in0 ^ in1 ^ in2;
  assign transfer = (in0[WIDTH-2:0] & in1[WIDTH-2:0]) | (in0[WIDTH-2:0] & in2[WIDTH-2:0]) | (in1[WIDTH-2:0] & in2[WIDTH-2:0]);
  assign transfer_in = {transfer, 1'b0};

  // SECOND FULL ADDER
  assign sum = first_sum ^ in3 ^ transfer_in;

  // Both carries weigh one column more. Those out of the top column are not formed (modulo 2^WIDTH).
  assign second_carry = (first_sum[WIDTH-2:0] & in3[WIDTH-2:0]) | (first_sum[WIDTH-2:0] & transfer_in[WIDTH-2:0]) | (in3[WIDTH-2:0] & transfer_in[WIDTH-2:0]);
  assign carry = {second_carry, 1'b0};

endmodule
