// Two-stage product of a signed word and an unsigned 8-bit weight.
module weight_multiplier (
  input  logic clk,
  input  logic [31:0] operand,     // signed
  input  logic [7:0] weight,
  output logic [39:0] product      // signed, two cycles after the inputs
);

  function automatic logic [79:0] carry_save(logic [39:0] a, logic [39:0] b, logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[38:0], 1'b0, sum};
  endfunction

  // STAGE 1: weight rows reduced to sum and carry
  logic [39:0] rows [8];
  logic [39:0] level_1 [6];
  logic [39:0] level_2 [4];
  logic [39:0] level_3 [3];
  logic [39:0] partial_sum;
  logic [39:0] partial_carry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rows[i] = weight[i] ? ({{8{operand[31]}}, operand} << i) : 40'd0;
    end
    for (int g = 0; g < 2; g++) begin
      {level_1[2 * g + 1], level_1[2 * g]} = carry_save(rows[3 * g], rows[3 * g + 1], rows[3 * g + 2]);
    end
    level_1[4] = rows[6];
    level_1[5] = rows[7];
    for (int g = 0; g < 2; g++) begin
      {level_2[2 * g + 1], level_2[2 * g]} = carry_save(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
    end
    {level_3[1], level_3[0]} = carry_save(level_2[0], level_2[1], level_2[2]);
    level_3[2] = level_2[3];
  end

  always_ff @(posedge clk) begin
    {partial_carry, partial_sum} <= carry_save(level_3[0], level_3[1], level_3[2]);
  end

  // STAGE 2: final sum
  always_ff @(posedge clk) begin
    product <= partial_sum + partial_carry;
  end

endmodule
