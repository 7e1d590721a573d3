// Clips one edge against one slab of the other box and returns its parameter interval.
module clip_edge_lane (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [33:0] term_x,
    input  wire signed [33:0] term_y,
    input  wire signed [33:0] term_z,
    input  wire               flip_x,
    input  wire               flip_y,
    input  wire               flip_z,
    input  wire        [29:0] bound,
    input  wire        [34:0] den_magnitude,
    input  wire         [5:0] den_shift,
    input  wire               den_negative,     // the edge runs toward negative values
    input  wire               den_zero,
    input  wire               count_on_plus,    // shared edge on the +K line counts
    input  wire               count_on_minus,   // shared edge on the -K line counts
    input  wire        [15:0] reciprocal_in,
    output reg         [11:0] scaled_minus,
    output reg         [11:0] scaled_plus,
    output reg         [15:0] reciprocal,
    input  wire signed [33:0] product_minus,    // rounded, from the shared multipliers
    input  wire signed [33:0] product_plus,
    output reg  signed [13:0] low,
    output reg  signed [13:0] high
);

    // NUMERATORS
    wire signed [35:0] part_x = {{2{term_x[33]}}, term_x} ^ {36{~flip_x}};
    wire signed [35:0] part_y = {{2{term_y[33]}}, term_y} ^ {36{~flip_y}};
    wire signed [35:0] part_z = {{2{term_z[33]}}, term_z} ^ {36{~flip_z}};
    wire signed [35:0] carries = {34'd0, 2'd3} - flip_x - flip_y - flip_z;
    wire signed [35:0] bound_wide = {6'd0, bound};

    reg signed [35:0] numerator_minus;
    reg signed [35:0] numerator_plus;

    always @(posedge clk) begin
        if (enable) begin
            numerator_minus <= part_x + part_y + part_z + carries - bound_wide;
            numerator_plus <= part_x + part_y + part_z + carries + bound_wide;
        end
    end

    // MAGNITUDES
    reg [34:0] magnitude_minus;
    reg [34:0] magnitude_plus;
    reg        negative_minus;
    reg        negative_plus;
    reg        zero_minus;
    reg        zero_plus;
    reg [34:0] limit;
    reg  [5:0] shift;
    reg        direction_negative;
    reg        direction_zero;
    reg        plus_counts;
    reg        minus_counts;

    always @(posedge clk) begin
        if (enable) begin
            magnitude_minus <= numerator_minus[35] ? -numerator_minus : numerator_minus;
            magnitude_plus <= numerator_plus[35] ? -numerator_plus : numerator_plus;
            negative_minus <= numerator_minus[35];
            negative_plus <= numerator_plus[35];
            zero_minus <= (numerator_minus == 36'sd0);
            zero_plus <= (numerator_plus == 36'sd0);
            limit <= den_magnitude;
            shift <= den_shift;
            direction_negative <= den_negative;
            direction_zero <= den_zero;
            plus_counts <= count_on_plus;
            minus_counts <= count_on_minus;
        end
    end

    // NORMALISE AGAINST THE DENOMINATOR
    wire [45:0] shifted_minus = {magnitude_minus, 11'b0} >> shift;
    wire [45:0] shifted_plus = {magnitude_plus, 11'b0} >> shift;

    // An edge parallel to the slab lies inside when K - x0 > 0 > -K - x0.
    wire interior = ~negative_plus & ~zero_plus & negative_minus;
    wire on_line = (zero_plus & plus_counts) | (zero_minus & minus_counts);

    reg saturate_minus;
    reg saturate_plus;
    reg sign_minus;
    reg sign_plus;
    reg parallel;
    reg full;

    always @(posedge clk) begin
        if (enable) begin
            scaled_minus <= shifted_minus[11:0];
            scaled_plus <= shifted_plus[11:0];
            reciprocal <= reciprocal_in;
            saturate_minus <= (magnitude_minus >= limit);
            saturate_plus <= (magnitude_plus >= limit);
            sign_minus <= negative_minus ^ direction_negative;
            sign_plus <= negative_plus ^ direction_negative;
            parallel <= direction_zero;
            full <= interior | on_line;
        end
    end

    // FLAGS ALONG THE MULTIPLY
    reg saturate_minus_product;
    reg saturate_plus_product;
    reg sign_minus_product;
    reg sign_plus_product;
    reg parallel_product;
    reg full_product;

    always @(posedge clk) begin
        if (enable) begin
            saturate_minus_product <= saturate_minus;
            saturate_plus_product <= saturate_plus;
            sign_minus_product <= sign_minus;
            sign_plus_product <= sign_plus;
            parallel_product <= parallel;
            full_product <= full;
        end
    end

    // ROUNDED PARAMETERS
    reg [12:0] fraction_minus;
    reg [12:0] fraction_plus;
    reg        saturate_minus_round;
    reg        saturate_plus_round;
    reg        sign_minus_round;
    reg        sign_plus_round;
    reg        parallel_round;
    reg        full_round;

    always @(posedge clk) begin
        if (enable) begin
            fraction_minus <= product_minus[27:15];
            fraction_plus <= product_plus[27:15];
            saturate_minus_round <= saturate_minus_product;
            saturate_plus_round <= saturate_plus_product;
            sign_minus_round <= sign_minus_product;
            sign_plus_round <= sign_plus_product;
            parallel_round <= parallel_product;
            full_round <= full_product;
        end
    end

    // INTERVAL
    wire        [12:0] size_minus = saturate_minus_round ? 13'd4096 : fraction_minus;
    wire        [12:0] size_plus = saturate_plus_round ? 13'd4096 : fraction_plus;
    wire signed [13:0] t_minus = sign_minus_round ? -$signed({1'b0, size_minus}) : $signed({1'b0, size_minus});
    wire signed [13:0] t_plus = sign_plus_round ? -$signed({1'b0, size_plus}) : $signed({1'b0, size_plus});
    wire signed [13:0] smaller = (t_minus < t_plus) ? t_minus : t_plus;
    wire signed [13:0] larger = (t_minus < t_plus) ? t_plus : t_minus;

    // A parallel edge gets the whole interval or an empty one, and high 0 alone makes it empty.
    always @(posedge clk) begin
        if (enable) begin
            if (parallel_round) begin
                low <= 14'sd0;
                high <= full_round ? 14'sd4096 : 14'sd0;
            end else begin
                low <= smaller[13] ? 14'sd0 : smaller;
                high <= (larger > 14'sd4096) ? 14'sd4096 : larger;
            end
        end
    end

endmodule
