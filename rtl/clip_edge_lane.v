// Clips one edge against one slab of the other box and returns its parameter interval.
module clip_edge_lane (
    input  wire               clk,
    input  wire               enable,
    input  wire signed [25:0] term_x,
    input  wire signed [23:0] term_y,
    input  wire signed [23:0] term_z,
    input  wire               flip_x,
    input  wire               flip_y,
    input  wire               flip_z,
    input  wire        [20:0] bound,
    input  wire        [23:0] den_magnitude,
    input  wire         [4:0] den_shift,
    input  wire               den_negative,     // the edge runs toward negative values
    input  wire               den_zero,
    input  wire               count_on_plus,    // shared edge on the +K line counts
    input  wire               count_on_minus,   // shared edge on the -K line counts
    output wire        [11:0] scaled_minus,     // to the shared multiplier operands
    output wire        [11:0] scaled_plus,
    input  wire        [12:0] fraction_in_minus,  // rounded, from the shared multipliers
    input  wire        [12:0] fraction_in_plus,
    output reg  signed [13:0] low,
    output reg  signed [13:0] high
);

    // NUMERATORS IN CARRY-SAVE FORM
    // |x0| + K is at most q1 + q2 + q3 + K (31.4 million), below 2^25, so 26 bits carry both numerators.
    // A term enters inverted when it adds to x0, and the missing ones come back in the correction.
    wire [25:0] part_x = term_x ^ {26{~flip_x}};
    wire [25:0] part_y = {{2{term_y[23]}}, term_y} ^ {26{~flip_y}};
    wire [25:0] part_z = {{2{term_z[23]}}, term_z} ^ {26{~flip_z}};
    wire  [1:0] missing = {1'b0, ~flip_x} + {1'b0, ~flip_y} + {1'b0, ~flip_z};

    // The minus side adds ~K, so its correction carries one more.
    wire [25:0] bound_plus = {5'd0, bound};
    wire [25:0] bound_minus = ~bound_plus;
    wire  [2:0] missing_and_one = {1'b0, missing} + 3'd1;
    wire [25:0] correction_minus = {23'd0, missing_and_one};
    wire [25:0] correction_plus = {24'd0, missing};

    wire [25:0] terms_sum;
    wire [25:0] terms_carry;
    wire [25:0] minus_sum_1;
    wire [25:0] minus_carry_1;
    wire [25:0] plus_sum_1;
    wire [25:0] plus_carry_1;
    wire [25:0] minus_sum_2;
    wire [25:0] minus_carry_2;
    wire [25:0] plus_sum_2;
    wire [25:0] plus_carry_2;

    clip_full_adders #(.WIDTH(26)) u_terms (
        .in_a  (part_x),
        .in_b  (part_y),
        .in_c  (part_z),
        .sum   (terms_sum),
        .carry (terms_carry)
    );

    clip_full_adders #(.WIDTH(26)) u_minus_bound (
        .in_a  (terms_sum),
        .in_b  (terms_carry),
        .in_c  (bound_minus),
        .sum   (minus_sum_1),
        .carry (minus_carry_1)
    );

    clip_full_adders #(.WIDTH(26)) u_minus_correction (
        .in_a  (minus_sum_1),
        .in_b  (minus_carry_1),
        .in_c  (correction_minus),
        .sum   (minus_sum_2),
        .carry (minus_carry_2)
    );

    clip_full_adders #(.WIDTH(26)) u_plus_bound (
        .in_a  (terms_sum),
        .in_b  (terms_carry),
        .in_c  (bound_plus),
        .sum   (plus_sum_1),
        .carry (plus_carry_1)
    );

    clip_full_adders #(.WIDTH(26)) u_plus_correction (
        .in_a  (plus_sum_1),
        .in_b  (plus_carry_1),
        .in_c  (correction_plus),
        .sum   (plus_sum_2),
        .carry (plus_carry_2)
    );

    reg [25:0] minus_sum;
    reg [25:0] minus_carry;
    reg [25:0] plus_sum;
    reg [25:0] plus_carry;

    always @(posedge clk) begin
        if (enable) begin
            minus_sum <= minus_sum_2;
            minus_carry <= minus_carry_2;
            plus_sum <= plus_sum_2;
            plus_carry <= plus_carry_2;
        end
    end

    // MAGNITUDES
    // The value and its negative are added side by side, so the sign only steers a select.
    wire [25:0] value_minus = minus_sum + minus_carry;
    wire [25:0] negated_minus = ~minus_sum + ~minus_carry + 26'd2;
    wire [25:0] value_plus = plus_sum + plus_carry;
    wire [25:0] negated_plus = ~plus_sum + ~plus_carry + 26'd2;

    reg [24:0] magnitude_minus;
    reg [24:0] magnitude_plus;
    reg        negative_minus;
    reg        negative_plus;
    reg [23:0] limit;
    reg  [4:0] shift;
    reg        direction_negative;
    reg        direction_zero;
    reg        plus_counts;
    reg        minus_counts;

    always @(posedge clk) begin
        if (enable) begin
            magnitude_minus <= value_minus[25] ? negated_minus[24:0] : value_minus[24:0];
            magnitude_plus <= value_plus[25] ? negated_plus[24:0] : value_plus[24:0];
            negative_minus <= value_minus[25];
            negative_plus <= value_plus[25];
            limit <= den_magnitude;
            shift <= den_shift;
            direction_negative <= den_negative;
            direction_zero <= den_zero;
            plus_counts <= count_on_plus;
            minus_counts <= count_on_minus;
        end
    end

    // NORMALISE AGAINST THE DENOMINATOR
    wire [35:0] shifted_minus = {magnitude_minus, 11'b0} >> shift;
    wire [35:0] shifted_plus = {magnitude_plus, 11'b0} >> shift;
    wire        zero_minus = (magnitude_minus == 25'd0);
    wire        zero_plus = (magnitude_plus == 25'd0);

    assign scaled_minus = shifted_minus[11:0];
    assign scaled_plus = shifted_plus[11:0];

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
            saturate_minus <= (magnitude_minus >= {1'b0, limit});
            saturate_plus <= (magnitude_plus >= {1'b0, limit});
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
            fraction_minus <= fraction_in_minus;
            fraction_plus <= fraction_in_plus;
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
