// Two shared signed 17 by 17 multipliers of the clipping unit, split over two stages.
module clip_product_pair (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [16:0] first_a,
    input  wire signed [16:0] first_b,
    input  wire signed [16:0] second_a,
    input  wire signed [16:0] second_b,
    output wire signed [33:0] first_rounded,   // first product plus 2^14
    output wire signed [33:0] second_rounded,  // second product plus 2^14
    output wire signed [34:0] difference       // first product less second
);

    // PARTIAL PRODUCTS
    reg signed [26:0] first_low;
    reg signed [24:0] first_high;
    reg signed [26:0] second_low;
    reg signed [24:0] second_high;

    always @(posedge clk) begin
        if (enable) begin
            first_low <= first_a * $signed({1'b0, first_b[8:0]});
            first_high <= first_a * $signed(first_b[16:9]);
            second_low <= second_a * $signed({1'b0, second_b[8:0]});
            second_high <= second_a * $signed(second_b[16:9]);
        end
    end

    // FINAL SUMS
    wire signed [33:0] first_high_shifted = {first_high, 9'b0};
    wire signed [33:0] second_high_shifted = {second_high, 9'b0};
    wire signed [33:0] round_half = 34'sd16384;

    assign first_rounded = first_high_shifted + first_low + round_half;
    assign second_rounded = second_high_shifted + second_low + round_half;
    assign difference = first_high_shifted + first_low - second_high_shifted - second_low;

endmodule
