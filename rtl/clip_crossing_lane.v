// Numerator, magnitude and normalised mantissa of one crossing per cycle.
module clip_crossing_lane (
    input  wire               clk,
    input  wire               enable,
    input  wire        [26:0] base,            // +-q4 +-KA or +-p4 +-KA
    input  wire signed [23:0] slope,           // q2, p2, q3 or p3
    input  wire               slope_negative,
    input  wire               den_negative,
    input  wire         [4:0] position,        // leading one of the denominator
    output wire        [15:0] mantissa,
    output wire               negative         // sign of the ratio, three cycles after the mantissa
);

    // NUMERATOR
    wire [26:0] slope_term = {{3{slope[23]}}, slope} ^ {27{slope_negative}};

    reg [26:0] numerator;
    reg        numerator_den_negative;

    always @(posedge clk) begin
        if (enable) begin
            numerator <= base + slope_term + slope_negative;
            numerator_den_negative <= den_negative;
        end
    end

    // MAGNITUDE
    // Only crossings with |num| <= |den| < 2^23 are used, so 23 bits of the magnitude suffice.
    wire [26:0] absolute = numerator[26] ? -numerator : numerator;

    reg [22:0] magnitude;
    reg  [3:0] sign_delay;

    always @(posedge clk) begin
        if (enable) begin
            magnitude <= absolute[22:0];
            sign_delay <= {sign_delay[2:0], numerator[26] ^ numerator_den_negative};
        end
    end

    // NORMALISATION
    wire [37:0] spread = {magnitude, 15'd0} >> position;

    assign mantissa = spread[15:0];
    assign negative = sign_delay[3];

endmodule
