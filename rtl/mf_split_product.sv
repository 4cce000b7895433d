module mf_split_product (
  input  logic [11:0] multiplicand,
  input  logic [20:0] digits,
  output logic [24:0] save_sum,
  output logic [24:0] save_carry
);

  // one row per radix-4 digit {negative, two, one} of the twiddle, plus the rows' +1 bits
  logic [24:0] single;
  logic [24:0] double;
  logic [24:0] row [8];

  assign single = 25'(signed'(multiplicand));
  assign double = single << 1;

  always_comb begin
    row[7] = '0;
    for (int i = 0; i < 7; i++) begin
      row[i] = ((digits[3*i] ? single : 25'd0) | (digits[3*i+1] ? double : 25'd0)) ^ {25{digits[3*i+2]}};
      row[i] = row[i] << (2 * i);
      row[7][2*i] = digits[3*i+2];
    end
  end

  // carry-save tree, eight rows to two
  logic [24:0] sum1;
  logic [24:0] carry1;
  logic [24:0] sum2;
  logic [24:0] carry2;
  logic [24:0] sum3;
  logic [24:0] carry3;
  logic [24:0] sum4;
  logic [24:0] carry4;
  logic [24:0] sum5;
  logic [24:0] carry5;

  assign sum1 = row[0] ^ row[1] ^ row[2];
  assign carry1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum2 = row[3] ^ row[4] ^ row[5];
  assign carry2 = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
  assign sum3 = sum1 ^ carry1 ^ sum2;
  assign carry3 = ((sum1 & carry1) | (sum1 & sum2) | (carry1 & sum2)) << 1;
  assign sum4 = carry2 ^ row[6] ^ row[7];
  assign carry4 = ((carry2 & row[6]) | (carry2 & row[7]) | (row[6] & row[7])) << 1;
  assign sum5 = sum3 ^ carry3 ^ sum4;
  assign carry5 = ((sum3 & carry3) | (sum3 & sum4) | (carry3 & sum4)) << 1;
  assign save_sum = sum5 ^ carry5 ^ carry4;
  assign save_carry = ((sum5 & carry5) | (sum5 & carry4) | (carry5 & carry4)) << 1;

endmodule
