// 16 x 16 unsigned multiplier lane, three register stages.
// The operands are registered, the sixteen partial products are reduced to a
// sum and a carry row by six levels of carry-save adders, and the last stage
// adds the two rows. A product is at the output three cycles after its operands.
module kdet_mul_lane (
    input  wire        clk,
    input  wire [15:0] operand_a,
    input  wire [15:0] operand_b,
    output reg  [31:0] product
);

    function [31:0] majority;
        input [31:0] x;
        input [31:0] y;
        input [31:0] z;
        begin
            majority = (x & y) | (x & z) | (y & z);
        end
    endfunction

    reg [15:0] a_reg;
    reg [15:0] b_reg;
    reg [31:0] sum_reg;
    reg [31:0] carry_reg;

    // operand registers
    always @(posedge clk) begin
        a_reg <= operand_a;
        b_reg <= operand_b;
    end

    // partial products
    wire [31:0] partial [0:15];

    genvar row;
    generate
        for (row = 0; row < 16; row = row + 1) begin : g_partial
            assign partial[row] = b_reg[row] ? ({16'd0, a_reg} << row) : 32'd0;
        end
    endgenerate

    // level 1: 16 rows to 11
    wire [31:0] s1_0 = partial[0] ^ partial[1] ^ partial[2];
    wire [31:0] c1_0 = majority(partial[0], partial[1], partial[2]) << 1;
    wire [31:0] s1_1 = partial[3] ^ partial[4] ^ partial[5];
    wire [31:0] c1_1 = majority(partial[3], partial[4], partial[5]) << 1;
    wire [31:0] s1_2 = partial[6] ^ partial[7] ^ partial[8];
    wire [31:0] c1_2 = majority(partial[6], partial[7], partial[8]) << 1;
    wire [31:0] s1_3 = partial[9] ^ partial[10] ^ partial[11];
    wire [31:0] c1_3 = majority(partial[9], partial[10], partial[11]) << 1;
    wire [31:0] s1_4 = partial[12] ^ partial[13] ^ partial[14];
    wire [31:0] c1_4 = majority(partial[12], partial[13], partial[14]) << 1;

    // level 2: 11 rows to 8
    wire [31:0] s2_0 = s1_0 ^ c1_0 ^ s1_1;
    wire [31:0] c2_0 = majority(s1_0, c1_0, s1_1) << 1;
    wire [31:0] s2_1 = c1_1 ^ s1_2 ^ c1_2;
    wire [31:0] c2_1 = majority(c1_1, s1_2, c1_2) << 1;
    wire [31:0] s2_2 = s1_3 ^ c1_3 ^ s1_4;
    wire [31:0] c2_2 = majority(s1_3, c1_3, s1_4) << 1;

    // level 3: 8 rows to 6
    wire [31:0] s3_0 = s2_0 ^ c2_0 ^ s2_1;
    wire [31:0] c3_0 = majority(s2_0, c2_0, s2_1) << 1;
    wire [31:0] s3_1 = c2_1 ^ s2_2 ^ c2_2;
    wire [31:0] c3_1 = majority(c2_1, s2_2, c2_2) << 1;

    // level 4: 6 rows to 4
    wire [31:0] s4_0 = s3_0 ^ c3_0 ^ s3_1;
    wire [31:0] c4_0 = majority(s3_0, c3_0, s3_1) << 1;
    wire [31:0] s4_1 = c3_1 ^ c1_4 ^ partial[15];
    wire [31:0] c4_1 = majority(c3_1, c1_4, partial[15]) << 1;

    // level 5: 4 rows to 3
    wire [31:0] s5_0 = s4_0 ^ c4_0 ^ s4_1;
    wire [31:0] c5_0 = majority(s4_0, c4_0, s4_1) << 1;

    // level 6: 3 rows to 2
    wire [31:0] s6_0 = s5_0 ^ c5_0 ^ c4_1;
    wire [31:0] c6_0 = majority(s5_0, c5_0, c4_1) << 1;

    always @(posedge clk) begin
        sum_reg <= s6_0;
        carry_reg <= c6_0;
    end

    // final addition
    always @(posedge clk) begin
        product <= sum_reg + carry_reg;
    end

endmodule
