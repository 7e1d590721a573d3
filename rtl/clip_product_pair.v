// Two shared signed 14 by 17 multipliers of the clipping unit, split over two stages.
module clip_product_pair (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [13:0] first_a,
    input  wire signed [16:0] first_b,
    input  wire signed [13:0] second_a,
    input  wire signed [16:0] second_b,
    output reg  signed [21:0] first_low,        // first_a times first_b[7:0]
    output reg  signed [22:0] first_high,       // first_a times first_b[16:8]
    output reg  signed [21:0] second_low,
    output reg  signed [22:0] second_high,
    output wire signed [25:0] difference,       // first product less second
    output wire        [12:0] first_fraction,   // rnd(first product, 15)
    output wire        [12:0] second_fraction
);

    // PARTIAL PRODUCTS
    always @(posedge clk) begin
        if (enable) begin
            first_low <= first_a * $signed({1'b0, first_b[7:0]});
            first_high <= first_a * $signed(first_b[16:8]);
            second_low <= second_a * $signed({1'b0, second_b[7:0]});
            second_high <= second_a * $signed(second_b[16:8]);
        end
    end

    // CROSS PRODUCT
    // Cross products stay below 2^25, so the sum is taken modulo 2^26.
    wire signed [25:0] first_sum = {first_high[17:0], 8'd0} + {{4{first_low[21]}}, first_low};
    wire signed [25:0] second_sum = {second_high[17:0], 8'd0} + {{4{second_low[21]}}, second_low};

    assign difference = first_sum - second_sum;

    // EDGE PARAMETERS
    // Both factors are positive here. Bits 7:0 of the low part cannot reach bit 15 of the rounded sum.
    wire [19:0] first_rounded = first_high[19:0] + {6'd0, first_low[21:8]} + 20'd64;
    wire [19:0] second_rounded = second_high[19:0] + {6'd0, second_low[21:8]} + 20'd64;

    assign first_fraction = first_rounded[19:7];
    assign second_fraction = second_rounded[19:7];

endmodule
