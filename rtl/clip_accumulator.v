// Carry-save sum of the shared multipliers' partial products, resolved in two halves.
module clip_accumulator (
    input  wire               clk,
    input  wire               accumulate,
    input  wire               restart,         // start from the seed instead of the running sum
    input  wire               seed_half,       // seed 2048, for the rounding of I
    input  wire         [2:0] unit0_shift,     // one-hot 11, 13, 16
    input  wire         [1:0] unit1_shift,     // one-hot 12, 13
    input  wire signed [21:0] unit0_first_low,
    input  wire signed [22:0] unit0_first_high,
    input  wire signed [21:0] unit0_second_low,
    input  wire signed [22:0] unit0_second_high,
    input  wire signed [21:0] unit1_first_low,
    input  wire signed [22:0] unit1_first_high,
    input  wire signed [21:0] unit1_second_low,
    input  wire signed [22:0] unit1_second_high,
    input  wire               resolve_low,
    output reg         [19:0] total_low,
    output wire        [18:0] total_high
);

    // OPERANDS
    // The area sum stays below 2^38 and the keep difference below 2^35, so everything is taken modulo 2^39.
    wire [38:0] u0_first_low = {{17{unit0_first_low[21]}}, unit0_first_low};
    wire [38:0] u0_first_high = {{8{unit0_first_high[22]}}, unit0_first_high, 8'd0};
    wire [38:0] u0_second_low = {{17{unit0_second_low[21]}}, unit0_second_low};
    wire [38:0] u0_second_high = {{16{unit0_second_high[22]}}, unit0_second_high};
    wire [38:0] u1_first_low = {{17{unit1_first_low[21]}}, unit1_first_low};
    wire [38:0] u1_first_high = {{8{unit1_first_high[22]}}, unit1_first_high, 8'd0};
    wire [38:0] u1_second_low = {{17{unit1_second_low[21]}}, unit1_second_low};
    wire [38:0] u1_second_high = {{16{unit1_second_high[22]}}, unit1_second_high};

    wire [38:0] u0_second_low_shifted = ({39{unit0_shift[0]}} & (u0_second_low << 11))
                                      | ({39{unit0_shift[1]}} & (u0_second_low << 13))
                                      | ({39{unit0_shift[2]}} & (u0_second_low << 16));
    wire [38:0] u0_second_high_shifted = ({39{unit0_shift[0]}} & (u0_second_high << 19))
                                       | ({39{unit0_shift[1]}} & (u0_second_high << 21))
                                       | ({39{unit0_shift[2]}} & (u0_second_high << 24));
    wire [38:0] u1_second_low_shifted = ({39{unit1_shift[0]}} & (u1_second_low << 12))
                                      | ({39{unit1_shift[1]}} & (u1_second_low << 13));
    wire [38:0] u1_second_high_shifted = ({39{unit1_shift[0]}} & (u1_second_high << 20))
                                       | ({39{unit1_shift[1]}} & (u1_second_high << 21));

    // CARRY-SAVE TREE
    reg  [38:0] sum;
    reg  [38:0] carry;

    wire [38:0] seed = {27'd0, seed_half, 11'd0};
    wire [38:0] running_sum = restart ? seed : sum;
    wire [38:0] running_carry = restart ? 39'd0 : carry;

    wire [38:0] level1_sum_a;
    wire [38:0] level1_carry_a;
    wire [38:0] level1_sum_b;
    wire [38:0] level1_carry_b;
    wire [38:0] level1_sum_c;
    wire [38:0] level1_carry_c;

    clip_full_adders #(.WIDTH(39)) u_level1_a (
        .in_a  (u0_first_low),
        .in_b  (u0_first_high),
        .in_c  (u0_second_low_shifted),
        .sum   (level1_sum_a),
        .carry (level1_carry_a)
    );

    clip_full_adders #(.WIDTH(39)) u_level1_b (
        .in_a  (u0_second_high_shifted),
        .in_b  (u1_first_low),
        .in_c  (u1_first_high),
        .sum   (level1_sum_b),
        .carry (level1_carry_b)
    );

    clip_full_adders #(.WIDTH(39)) u_level1_c (
        .in_a  (u1_second_low_shifted),
        .in_b  (u1_second_high_shifted),
        .in_c  (running_sum),
        .sum   (level1_sum_c),
        .carry (level1_carry_c)
    );

    wire [38:0] level2_sum_a;
    wire [38:0] level2_carry_a;
    wire [38:0] level2_sum_b;
    wire [38:0] level2_carry_b;

    clip_full_adders #(.WIDTH(39)) u_level2_a (
        .in_a  (level1_sum_a),
        .in_b  (level1_carry_a),
        .in_c  (level1_sum_b),
        .sum   (level2_sum_a),
        .carry (level2_carry_a)
    );

    clip_full_adders #(.WIDTH(39)) u_level2_b (
        .in_a  (level1_carry_b),
        .in_b  (level1_sum_c),
        .in_c  (level1_carry_c),
        .sum   (level2_sum_b),
        .carry (level2_carry_b)
    );

    wire [38:0] level3_sum;
    wire [38:0] level3_carry;

    clip_full_adders #(.WIDTH(39)) u_level3 (
        .in_a  (level2_sum_a),
        .in_b  (level2_carry_a),
        .in_c  (level2_sum_b),
        .sum   (level3_sum),
        .carry (level3_carry)
    );

    wire [38:0] level4_sum;
    wire [38:0] level4_carry;

    clip_full_adders #(.WIDTH(39)) u_level4 (
        .in_a  (level3_sum),
        .in_b  (level3_carry),
        .in_c  (level2_carry_b),
        .sum   (level4_sum),
        .carry (level4_carry)
    );

    wire [38:0] level5_sum;
    wire [38:0] level5_carry;

    clip_full_adders #(.WIDTH(39)) u_level5 (
        .in_a  (level4_sum),
        .in_b  (level4_carry),
        .in_c  (running_carry),
        .sum   (level5_sum),
        .carry (level5_carry)
    );

    always @(posedge clk) begin
        if (accumulate) begin
            sum <= level5_sum;
            carry <= level5_carry;
        end
    end

    // RESOLVE IN TWO HALVES
    wire [20:0] low_sum = {1'b0, sum[19:0]} + {1'b0, carry[19:0]};

    reg        low_carry;
    reg [18:0] upper_sum;
    reg [18:0] upper_carry;

    always @(posedge clk) begin
        if (resolve_low) begin
            total_low <= low_sum[19:0];
            low_carry <= low_sum[20];
            upper_sum <= sum[38:20];
            upper_carry <= carry[38:20];
        end
    end

    assign total_high = upper_sum + upper_carry + {18'd0, low_carry};

endmodule
