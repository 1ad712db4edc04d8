// Four levels of 3:2 compressors reducing eight terms to a sum and a carry word, modulo 2^WIDTH

module dpd_compressor_8to2 #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] term [8],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] sum_1a;
  logic [WIDTH-1:0] carry_1a;
  logic [WIDTH-1:0] sum_1b;
  logic [WIDTH-1:0] carry_1b;
  logic [WIDTH-1:0] sum_2a;
  logic [WIDTH-1:0] carry_2a;
  logic [WIDTH-1:0] sum_2b;
  logic [WIDTH-1:0] carry_2b;
  logic [WIDTH-1:0] sum_3;
  logic [WIDTH-1:0] carry_3;

  // Level 1
  dpd_carry_save_adder #(.WIDTH(WIDTH)) u_level_1a (
    .a     (term[0]),
    .b     (term[1]),
    .c     (term[2]),
    .sum   (sum_1a),
    .carry (carry_1a)
  );

  dpd_carry_save_adder #(.WIDTH(WIDTH)) u_level_1b (
    .a     (term[3]),
    .b     (term[4]),
    .c     (term[5]),
    .sum   (sum_1b),
    .carry (carry_1b)
  );

  // Level 2
  dpd_carry_save_adder #(.WIDTH(WIDTH)) u_level_2a (
    .a     (sum_1a),
    .b     (carry_1a),
    .c     (sum_1b),
    .sum   (sum_2a),
    .carry (carry_2a)
  );

  dpd_carry_save_adder #(.WIDTH(WIDTH)) u_level_2b (
    .a     (carry_1b),
    .b     (term[6]),
    .c     (term[7]),
    .sum   (sum_2b),
    .carry (carry_2b)
  );

  // Level 3
  dpd_carry_save_adder #(.WIDTH(WIDTH)) u_level_3 (
    .a     (sum_2a),
    .b     (carry_2a),
    .c     (sum_2b),
    .sum   (sum_3),
    .carry (carry_3)
  );

  // Level 4
  dpd_carry_save_adder #(.WIDTH(WIDTH)) u_level_4 (
    .a     (sum_3),
    .b     (carry_3),
    .c     (carry_2b),
    .sum   (sum),
    .carry (carry)
  );

endmodule
