// Radix-4 Booth recoding of the magnitude of one multiplier digit.
module kerria_booth_encoder (
  input  logic [2:0] bits,              // {b[2i+1], b[2i], b[2i-1]}
  output logic       one,               // digit magnitude 1
  output logic       two,               // digit magnitude 2
  output logic       nonzero            // one | two, formed from the bits themselves
);

  // The digit sign is b[2i+1] itself, and the rows take it straight from register copies.
  assign one = bits[1] ^ bits[0];
  assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
  assign nonzero = ~((bits[2] & bits[1] & bits[0]) | (~bits[2] & ~bits[1] & ~bits[0]));

endmodule
