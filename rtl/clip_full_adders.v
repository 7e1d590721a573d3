// One row of full adders, reducing three operands to a sum and a carry.
module clip_full_adders #(
    parameter WIDTH = 39
) (
    input  wire [WIDTH-1:0] in_a,
    input  wire [WIDTH-1:0] in_b,
    input  wire [WIDTH-1:0] in_c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry   // already weighted, bit 0 is zero
);

    wire [WIDTH-1:0] majority = (in_a & in_b) | (in_a & in_c) | (in_b & in_c);

    assign sum = in_a ^ in_b ^ in_c;
    assign carry = {majority[WIDTH-2:0], 1'b0};

endmodule
