// Exact intersection area of a candidate and a kept box, and the IoU keep test.
module clip_unit (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        pair_start,
    input  wire        pair_cancel,
    input  wire [15:0] a_cx,
    input  wire [15:0] a_cy,
    input  wire [15:0] a_ux,
    input  wire [15:0] a_uy,
    input  wire [15:0] a_vx,
    input  wire [15:0] a_vy,
    input  wire [31:0] a_area,
    input  wire [15:0] b_cx,
    input  wire [15:0] b_cy,
    input  wire [15:0] b_ux,
    input  wire [15:0] b_uy,
    input  wire [15:0] b_vx,
    input  wire [15:0] b_vy,
    input  wire [31:0] b_area,
    input  wire  [7:0] iou,
    output reg         pair_busy,
    output reg         pair_done,
    output reg         pair_suppress,
    output wire [31:0] pair_inter
);

    // SEQUENCER
    localparam [4:0] LAST_STEP = 5'd27;

    reg [4:0] step;

    always @(posedge clk) begin
        if (rst) begin
            step <= 5'd0;
            pair_busy <= 1'b0;
            pair_done <= 1'b0;
        end else if (pair_start) begin
            step <= 5'd1;
            pair_busy <= 1'b1;
            pair_done <= 1'b0;
        end else if (step != 5'd0) begin
            if (pair_cancel || step == LAST_STEP) begin
                step <= 5'd0;
                pair_busy <= 1'b0;
            end else begin
                step <= step + 5'd1;
            end
            pair_done <= (step == LAST_STEP) && !pair_cancel;
        end else begin
            pair_done <= 1'b0;
        end
    end

    wire active = (step != 5'd0);

    // OPERANDS
    // Bounds that overlap keep |cA - cB| within 5,354, and the tables keep |u| within 1,862 and |v| within 815.
    reg signed [13:0] dx;
    reg signed [13:0] dy;
    reg signed [11:0] uax;
    reg signed [11:0] uay;
    reg signed [10:0] vax;
    reg signed [10:0] vay;
    reg signed [11:0] ubx;
    reg signed [11:0] uby;
    reg signed [10:0] vbx;
    reg signed [10:0] vby;
    reg        [22:0] area_a;
    reg        [22:0] area_b;
    reg         [7:0] threshold;

    wire [15:0] difference_x = a_cx - b_cx;
    wire [15:0] difference_y = a_cy - b_cy;

    always @(posedge clk) begin
        if (pair_start) begin
            dx <= difference_x[13:0];
            dy <= difference_y[13:0];
            uax <= a_ux[11:0];
            uay <= a_uy[11:0];
            vax <= a_vx[10:0];
            vay <= a_vy[10:0];
            ubx <= b_ux[11:0];
            uby <= b_uy[11:0];
            vbx <= b_vx[10:0];
            vby <= b_vy[10:0];
            area_a <= a_area[22:0];
            area_b <= b_area[22:0];
            threshold <= iou;
        end
    end

    wire [20:0] bound_a = area_a[22:2];   // KA
    wire [20:0] bound_b = area_b[22:2];   // KB

    // Both areas are below 2^23, so minus their sum fits 25 bits.
    reg [24:0] area_sum_negative;

    always @(posedge clk) begin
        if (step == 5'd1) begin
            area_sum_negative <= ~{2'b00, area_a} + ~{2'b00, area_b} + 25'd2;
        end
    end

    // CROSS PRODUCTS
    reg signed [24:0] p1;   // 2 x 5,354 x 815 < 2^24
    reg signed [22:0] p2;   // 2 x 1,862 x 815 < 2^22
    reg signed [21:0] p3;   // 2 x 815 x 815 < 2^21
    reg signed [24:0] p4;
    reg signed [25:0] q1;   // 2 x 1,862 x 5,354 < 2^25
    reg signed [23:0] q2;   // 2 x 1,862 x 1,862 < 2^23
    reg signed [22:0] q3;
    reg signed [25:0] q4;

    // EDGE SUMS
    reg        [14:0] sum_a;          // SA, up to 4 x 4096
    reg        [14:0] sum_b;          // SB
    reg signed [13:0] sum_b0_b2;      // dB0 - dB2
    reg signed [13:0] sum_b3_b1;      // dB3 - dB1

    // INTERSECTION
    wire [19:0] total_low;
    wire [18:0] total_high;
    reg  [25:0] inter_value;

    // SHARED MULTIPLIERS
    wire        [11:0] lane_a_scaled_minus;
    wire        [11:0] lane_a_scaled_plus;
    wire        [11:0] lane_b_scaled_minus;
    wire        [11:0] lane_b_scaled_plus;
    wire        [15:0] lane_a_reciprocal;
    wire        [15:0] lane_b_reciprocal;
    wire        [14:0] sum_a_next;
    wire        [14:0] sum_b_next;
    wire signed [13:0] sum_b0_b2_next;
    wire signed [13:0] sum_b3_b1_next;
    wire        [25:0] inter_next;

    reg signed [13:0] unit0_first_a;
    reg signed [16:0] unit0_first_b;
    reg signed [13:0] unit0_second_a;
    reg signed [16:0] unit0_second_b;
    reg signed [13:0] unit1_first_a;
    reg signed [16:0] unit1_first_b;
    reg signed [13:0] unit1_second_a;
    reg signed [16:0] unit1_second_b;

    // Operands are registered one step ahead of their multiply, so no select logic sits in front of a multiplier.
    // The multiplies run at steps 1 to 4 (cross products), 8 to 15 (edge parameters), 16, 18 and 20 (area) and 24 (keep).
    // Every factor is split so that the narrow side of each multiplier stays within 14 signed bits.
    always @(posedge clk) begin
        if (pair_start || active) begin
            unit0_first_a <= 14'sd0;
            unit0_first_b <= 17'sd0;
            unit0_second_a <= 14'sd0;
            unit0_second_b <= 17'sd0;
            unit1_first_a <= 14'sd0;
            unit1_first_b <= 17'sd0;
            unit1_second_a <= 14'sd0;
            unit1_second_b <= 17'sd0;
            if (pair_start) begin
                unit0_first_a <= $signed(a_ux[11:0]);
                unit0_first_b <= $signed(b_vy[10:0]);
                unit0_second_a <= $signed(a_uy[11:0]);
                unit0_second_b <= $signed(b_vx[10:0]);
                unit1_first_a <= $signed(b_ux[11:0]);
                unit1_first_b <= $signed(a_uy[11:0]);
                unit1_second_a <= $signed(b_uy[11:0]);
                unit1_second_b <= $signed(a_ux[11:0]);
            end else begin
                case (step)
                    5'd1: begin
                        unit0_first_a <= vax;
                        unit0_first_b <= vby;
                        unit0_second_a <= vay;
                        unit0_second_b <= vbx;
                        unit1_first_a <= ubx;
                        unit1_first_b <= vay;
                        unit1_second_a <= uby;
                        unit1_second_b <= vax;
                    end
                    5'd2: begin
                        unit0_first_a <= dx;
                        unit0_first_b <= vby;
                        unit0_second_a <= dy;
                        unit0_second_b <= vbx;
                        unit1_first_a <= dy;
                        unit1_first_b <= ubx;
                        unit1_second_a <= dx;
                        unit1_second_b <= uby;
                    end
                    5'd3: begin
                        unit0_first_a <= dx;
                        unit0_first_b <= vay;
                        unit0_second_a <= dy;
                        unit0_second_b <= vax;
                        unit1_first_a <= dy;
                        unit1_first_b <= uax;
                        unit1_second_a <= dx;
                        unit1_second_b <= uay;
                    end
                    5'd7, 5'd8, 5'd9, 5'd10, 5'd11, 5'd12, 5'd13, 5'd14: begin
                        unit0_first_a <= {2'd0, lane_a_scaled_minus};
                        unit0_first_b <= {1'b0, lane_a_reciprocal};
                        unit0_second_a <= {2'd0, lane_a_scaled_plus};
                        unit0_second_b <= {1'b0, lane_a_reciprocal};
                        unit1_first_a <= {2'd0, lane_b_scaled_minus};
                        unit1_first_b <= {1'b0, lane_b_reciprocal};
                        unit1_second_a <= {2'd0, lane_b_scaled_plus};
                        unit1_second_b <= {1'b0, lane_b_reciprocal};
                    end
                    5'd15: begin
                        unit0_first_a <= {3'd0, bound_a[10:0]};
                        unit0_first_b <= {2'd0, sum_a_next};
                        unit0_second_a <= {4'd0, bound_a[20:11]};
                        unit0_second_b <= {2'd0, sum_a_next};
                    end
                    5'd17: begin
                        unit0_first_a <= {1'b0, q1[12:0]};
                        unit0_first_b <= sum_b0_b2_next;
                        unit0_second_a <= {q1[25], q1[25:13]};
                        unit0_second_b <= sum_b0_b2_next;
                    end
                    5'd19: begin
                        unit0_first_a <= {3'd0, bound_b[10:0]};
                        unit0_first_b <= {2'd0, sum_b_next};
                        unit0_second_a <= {4'd0, bound_b[20:11]};
                        unit0_second_b <= {2'd0, sum_b_next};
                        unit1_first_a <= {1'b0, p1[12:0]};
                        unit1_first_b <= sum_b3_b1_next;
                        unit1_second_a <= {{2{p1[24]}}, p1[24:13]};
                        unit1_second_b <= sum_b3_b1_next;
                    end
                    5'd23: begin
                        unit0_first_a <= {5'd0, 1'b1, threshold};
                        unit0_first_b <= {1'b0, inter_next[15:0]};
                        unit0_second_a <= {5'd0, 1'b1, threshold};
                        unit0_second_b <= {7'd0, inter_next[25:16]};
                        unit1_first_a <= {6'd0, threshold};
                        unit1_first_b <= {5'd0, area_sum_negative[11:0]};
                        unit1_second_a <= {6'd0, threshold};
                        unit1_second_b <= {{4{area_sum_negative[24]}}, area_sum_negative[24:12]};
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    wire signed [21:0] unit0_first_low;
    wire signed [22:0] unit0_first_high;
    wire signed [21:0] unit0_second_low;
    wire signed [22:0] unit0_second_high;
    wire signed [25:0] unit0_difference;
    wire        [12:0] unit0_first_fraction;
    wire        [12:0] unit0_second_fraction;
    wire signed [21:0] unit1_first_low;
    wire signed [22:0] unit1_first_high;
    wire signed [21:0] unit1_second_low;
    wire signed [22:0] unit1_second_high;
    wire signed [25:0] unit1_difference;
    wire        [12:0] unit1_first_fraction;
    wire        [12:0] unit1_second_fraction;

    clip_product_pair u_unit0 (
        .clk             (clk),
        .enable          (active),
        .first_a         (unit0_first_a),
        .first_b         (unit0_first_b),
        .second_a        (unit0_second_a),
        .second_b        (unit0_second_b),
        .first_low       (unit0_first_low),
        .first_high      (unit0_first_high),
        .second_low      (unit0_second_low),
        .second_high     (unit0_second_high),
        .difference      (unit0_difference),
        .first_fraction  (unit0_first_fraction),
        .second_fraction (unit0_second_fraction)
    );

    clip_product_pair u_unit1 (
        .clk             (clk),
        .enable          (active),
        .first_a         (unit1_first_a),
        .first_b         (unit1_first_b),
        .second_a        (unit1_second_a),
        .second_b        (unit1_second_b),
        .first_low       (unit1_first_low),
        .first_high      (unit1_first_high),
        .second_low      (unit1_second_low),
        .second_high     (unit1_second_high),
        .difference      (unit1_difference),
        .first_fraction  (unit1_first_fraction),
        .second_fraction (unit1_second_fraction)
    );

    // CROSS PRODUCT REGISTERS
    always @(posedge clk) begin
        if (step == 5'd2) begin
            p2 <= unit0_difference[22:0];
            q2 <= unit1_difference[23:0];
        end
        if (step == 5'd3) begin
            p3 <= unit0_difference[21:0];
            q3 <= unit1_difference[22:0];
        end
        if (step == 5'd4) begin
            p1 <= unit0_difference[24:0];
            q1 <= unit1_difference;
        end
        if (step == 5'd5) begin
            p4 <= unit0_difference[24:0];
            q4 <= unit1_difference;
        end
    end

    // DENOMINATORS
    // Entries 0 to 3 hold p2, q2, p3 and q3, the only values that appear as edge slopes.
    wire               den_load = (step >= 5'd3) && (step <= 5'd6);
    wire         [1:0] den_index = step[1:0] - 2'd3;
    reg  signed [23:0] den_value;

    always @(*) begin
        case (step[1:0])
            2'd3: den_value = p2;
            2'd0: den_value = q2;
            2'd1: den_value = p3;
            default: den_value = q3;
        endcase
    end

    wire [95:0] den_magnitudes;
    wire [19:0] den_shifts;
    wire  [3:0] den_negatives;
    wire  [3:0] den_zeros;
    wire [63:0] den_reciprocals;

    clip_denominator u_denominator (
        .clk         (clk),
        .load        (den_load),
        .index       (den_index),
        .value       (den_value),
        .magnitudes  (den_magnitudes),
        .shifts      (den_shifts),
        .negatives   (den_negatives),
        .zeros       (den_zeros),
        .reciprocals (den_reciprocals)
    );

    // EDGE ORDER
    // Edges run A0 A2 A1 A3 B0 B2 B1 B3 from step 5, so each slope is ready before its edge needs it.
    wire [2:0] edge_count = step[2:0] - 3'd5;
    wire [2:0] edge_code_1 = {step >= 5'd9, edge_count[0], edge_count[1]};

    reg [2:0] edge_code_2;
    reg [2:0] edge_code_3;
    reg [2:0] edge_code_4;
    reg [2:0] edge_code_5;
    reg [2:0] edge_code_6;
    reg [2:0] edge_code_7;
    reg [2:0] edge_code_8;

    always @(posedge clk) begin
        if (active) begin
            edge_code_2 <= edge_code_1;
            edge_code_3 <= edge_code_2;
            edge_code_4 <= edge_code_3;
            edge_code_5 <= edge_code_4;
            edge_code_6 <= edge_code_5;
            edge_code_7 <= edge_code_6;
            edge_code_8 <= edge_code_7;
        end
    end

    // EDGE START VALUES
    wire start_b = edge_code_1[2];

    reg lane_a_flip_y;
    reg lane_a_flip_z;
    reg lane_b_flip_y;
    reg lane_b_flip_z;

    always @(*) begin
        case (edge_code_1)
            3'd0: {lane_a_flip_y, lane_a_flip_z, lane_b_flip_y, lane_b_flip_z} = 4'b1111;
            3'd1: {lane_a_flip_y, lane_a_flip_z, lane_b_flip_y, lane_b_flip_z} = 4'b0101;
            3'd2: {lane_a_flip_y, lane_a_flip_z, lane_b_flip_y, lane_b_flip_z} = 4'b0000;
            3'd3: {lane_a_flip_y, lane_a_flip_z, lane_b_flip_y, lane_b_flip_z} = 4'b1010;
            3'd4: {lane_a_flip_y, lane_a_flip_z, lane_b_flip_y, lane_b_flip_z} = 4'b1001;
            3'd5: {lane_a_flip_y, lane_a_flip_z, lane_b_flip_y, lane_b_flip_z} = 4'b0011;
            3'd6: {lane_a_flip_y, lane_a_flip_z, lane_b_flip_y, lane_b_flip_z} = 4'b0110;
            default: {lane_a_flip_y, lane_a_flip_z, lane_b_flip_y, lane_b_flip_z} = 4'b1100;
        endcase
    end

    wire [20:0] slab_bound = start_b ? bound_a : bound_b;

    // SLOPES
    reg [1:0] lane_a_den;
    reg       lane_a_reverse;
    reg [1:0] lane_b_den;
    reg       lane_b_reverse;

    always @(*) begin
        case (edge_code_2)
            3'd0: {lane_a_den, lane_a_reverse, lane_b_den, lane_b_reverse} = {2'd0, 1'b0, 2'd1, 1'b0};
            3'd1: {lane_a_den, lane_a_reverse, lane_b_den, lane_b_reverse} = {2'd2, 1'b0, 2'd3, 1'b0};
            3'd2: {lane_a_den, lane_a_reverse, lane_b_den, lane_b_reverse} = {2'd0, 1'b1, 2'd1, 1'b1};
            3'd3: {lane_a_den, lane_a_reverse, lane_b_den, lane_b_reverse} = {2'd2, 1'b1, 2'd3, 1'b1};
            3'd4: {lane_a_den, lane_a_reverse, lane_b_den, lane_b_reverse} = {2'd3, 1'b0, 2'd1, 1'b1};
            3'd5: {lane_a_den, lane_a_reverse, lane_b_den, lane_b_reverse} = {2'd2, 1'b1, 2'd0, 1'b0};
            3'd6: {lane_a_den, lane_a_reverse, lane_b_den, lane_b_reverse} = {2'd3, 1'b1, 2'd1, 1'b0};
            default: {lane_a_den, lane_a_reverse, lane_b_den, lane_b_reverse} = {2'd2, 1'b0, 2'd0, 1'b1};
        endcase
    end

    wire lane_a_negative = lane_a_reverse ^ den_negatives[lane_a_den];
    wire lane_b_negative = lane_b_reverse ^ den_negatives[lane_b_den];
    wire lane_a_zero = den_zeros[lane_a_den];
    wire lane_b_zero = den_zeros[lane_b_den];
    wire owner_a = ~edge_code_2[2];

    // A shared edge counts only for A, and only where B runs the same way along that line.
    wire lane_a_plus_counts = owner_a & ~lane_b_zero & ~lane_b_negative;
    wire lane_a_minus_counts = owner_a & ~lane_b_zero & lane_b_negative;
    wire lane_b_plus_counts = owner_a & ~lane_a_zero & lane_a_negative;
    wire lane_b_minus_counts = owner_a & ~lane_a_zero & ~lane_a_negative;

    reg [1:0] lane_a_den_reciprocal;
    reg [1:0] lane_b_den_reciprocal;

    always @(*) begin
        case (edge_code_3)
            3'd0: {lane_a_den_reciprocal, lane_b_den_reciprocal} = {2'd0, 2'd1};
            3'd1: {lane_a_den_reciprocal, lane_b_den_reciprocal} = {2'd2, 2'd3};
            3'd2: {lane_a_den_reciprocal, lane_b_den_reciprocal} = {2'd0, 2'd1};
            3'd3: {lane_a_den_reciprocal, lane_b_den_reciprocal} = {2'd2, 2'd3};
            3'd4: {lane_a_den_reciprocal, lane_b_den_reciprocal} = {2'd3, 2'd1};
            3'd5: {lane_a_den_reciprocal, lane_b_den_reciprocal} = {2'd2, 2'd0};
            3'd6: {lane_a_den_reciprocal, lane_b_den_reciprocal} = {2'd3, 2'd1};
            default: {lane_a_den_reciprocal, lane_b_den_reciprocal} = {2'd2, 2'd0};
        endcase
    end

    assign lane_a_reciprocal = den_reciprocals[16*lane_a_den_reciprocal +: 16];
    assign lane_b_reciprocal = den_reciprocals[16*lane_b_den_reciprocal +: 16];

    // EDGE LANES
    wire signed [13:0] lane_a_low;
    wire signed [13:0] lane_a_high;
    wire signed [13:0] lane_b_low;
    wire signed [13:0] lane_b_high;

    clip_edge_lane u_lane_a (
        .clk               (clk),
        .enable            (active),
        .term_x            (start_b ? {p4[24], p4} : {p1[24], p1}),
        .term_y            (start_b ? {q3[22], q3} : {p2[22], p2}),
        .term_z            ({{2{p3[21]}}, p3}),
        .flip_x            (start_b),
        .flip_y            (lane_a_flip_y),
        .flip_z            (lane_a_flip_z),
        .bound             (slab_bound),
        .den_magnitude     (den_magnitudes[24*lane_a_den +: 24]),
        .den_shift         (den_shifts[5*lane_a_den +: 5]),
        .den_negative      (lane_a_negative),
        .den_zero          (lane_a_zero),
        .count_on_plus     (lane_a_plus_counts),
        .count_on_minus    (lane_a_minus_counts),
        .scaled_minus      (lane_a_scaled_minus),
        .scaled_plus       (lane_a_scaled_plus),
        .fraction_in_minus (unit0_first_fraction),
        .fraction_in_plus  (unit0_second_fraction),
        .low               (lane_a_low),
        .high              (lane_a_high)
    );

    clip_edge_lane u_lane_b (
        .clk               (clk),
        .enable            (active),
        .term_x            (start_b ? q4 : q1),
        .term_y            (q2),
        .term_z            (start_b ? {p2[22], p2} : {q3[22], q3}),
        .flip_x            (start_b),
        .flip_y            (lane_b_flip_y),
        .flip_z            (lane_b_flip_z),
        .bound             (slab_bound),
        .den_magnitude     (den_magnitudes[24*lane_b_den +: 24]),
        .den_shift         (den_shifts[5*lane_b_den +: 5]),
        .den_negative      (lane_b_negative),
        .den_zero          (lane_b_zero),
        .count_on_plus     (lane_b_plus_counts),
        .count_on_minus    (lane_b_minus_counts),
        .scaled_minus      (lane_b_scaled_minus),
        .scaled_plus       (lane_b_scaled_plus),
        .fraction_in_minus (unit1_first_fraction),
        .fraction_in_plus  (unit1_second_fraction),
        .low               (lane_b_low),
        .high              (lane_b_high)
    );

    // EDGE FRACTION
    wire signed [13:0] common_high = (lane_a_high < lane_b_high) ? lane_a_high : lane_b_high;
    wire signed [13:0] common_low = (lane_a_low > lane_b_low) ? lane_a_low : lane_b_low;
    wire signed [13:0] common_length = common_high - common_low;

    reg [12:0] edge_fraction;

    always @(posedge clk) begin
        if (active) begin
            edge_fraction <= common_length[13] ? 13'd0 : common_length[12:0];
        end
    end

    // EDGE SUMS
    // B edges are weighted about the center of A, so their fractions also go into the q1 and p1 sums.
    wire        [14:0] fraction_wide = {2'd0, edge_fraction};
    wire signed [13:0] fraction_signed = $signed({1'b0, edge_fraction});
    wire               edge_summed = (step >= 5'd12) && (step <= 5'd19);
    wire               edge_of_b = edge_code_8[2];
    wire         [1:0] edge_index = edge_code_8[1:0];

    assign sum_a_next = (edge_summed && !edge_of_b) ? sum_a + fraction_wide : sum_a;
    assign sum_b_next = (edge_summed && edge_of_b) ? sum_b + fraction_wide : sum_b;
    assign sum_b0_b2_next = (edge_summed && edge_of_b && edge_index == 2'd0) ? sum_b0_b2 + fraction_signed
                          : (edge_summed && edge_of_b && edge_index == 2'd2) ? sum_b0_b2 - fraction_signed
                          : sum_b0_b2;
    assign sum_b3_b1_next = (edge_summed && edge_of_b && edge_index == 2'd3) ? sum_b3_b1 + fraction_signed
                          : (edge_summed && edge_of_b && edge_index == 2'd1) ? sum_b3_b1 - fraction_signed
                          : sum_b3_b1;

    always @(posedge clk) begin
        if (step == 5'd1) begin
            sum_a <= 15'd0;
            sum_b <= 15'd0;
            sum_b0_b2 <= 14'sd0;
            sum_b3_b1 <= 14'sd0;
        end else if (edge_summed) begin
            sum_a <= sum_a_next;
            sum_b <= sum_b_next;
            sum_b0_b2 <= sum_b0_b2_next;
            sum_b3_b1 <= sum_b3_b1_next;
        end
    end

    // AREA AND KEEP SUMS
    // acc = KA SA + KB SB + q1 (dB0 - dB2) - p1 (dB1 - dB3) + 2048 gathers over steps 17, 19 and 21.
    // The keep difference I (256 + T) - T (areaA + areaB) reuses the same adders at step 25.
    reg       accumulate;
    reg       restart;
    reg       seed_half;
    reg       resolve_low;
    reg [2:0] unit0_shift;
    reg [1:0] unit1_shift;

    always @(posedge clk) begin
        if (rst) begin
            accumulate <= 1'b0;
            restart <= 1'b0;
            seed_half <= 1'b0;
            resolve_low <= 1'b0;
            unit0_shift <= 3'd0;
            unit1_shift <= 2'd0;
        end else begin
            accumulate <= (step == 5'd16) || (step == 5'd18) || (step == 5'd20) || (step == 5'd24);
            restart <= (step == 5'd16) || (step == 5'd24);
            seed_half <= (step == 5'd16);
            resolve_low <= (step == 5'd21) || (step == 5'd25);
            unit0_shift <= {step == 5'd24, step == 5'd18, step == 5'd16 || step == 5'd20};
            unit1_shift <= {step == 5'd20, step == 5'd24};
        end
    end

    clip_accumulator u_accumulator (
        .clk               (clk),
        .accumulate        (accumulate),
        .restart           (restart),
        .seed_half         (seed_half),
        .unit0_shift       (unit0_shift),
        .unit1_shift       (unit1_shift),
        .unit0_first_low   (unit0_first_low),
        .unit0_first_high  (unit0_first_high),
        .unit0_second_low  (unit0_second_low),
        .unit0_second_high (unit0_second_high),
        .unit1_first_low   (unit1_first_low),
        .unit1_first_high  (unit1_first_high),
        .unit1_second_low  (unit1_second_low),
        .unit1_second_high (unit1_second_high),
        .resolve_low       (resolve_low),
        .total_low         (total_low),
        .total_high        (total_high)
    );

    // KEEP TEST
    // The upper half resolves in the cycle that registers I and, four steps later, the keep decision.
    // I is the accumulator above its 12 fraction bits, floored at zero, and stays below 2^26.
    assign inter_next = total_high[18] ? 26'd0 : {total_high[17:0], total_low[19:12]};

    reg inter_nonzero;

    always @(posedge clk) begin
        if (step == 5'd23) begin
            inter_value <= inter_next;
        end
        if (step == 5'd24) begin
            inter_nonzero <= (inter_value != 26'd0);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pair_suppress <= 1'b0;
        end else if (step == LAST_STEP) begin
            pair_suppress <= ~total_high[18] & inter_nonzero;
        end
    end

    assign pair_inter = {6'd0, inter_value};

endmodule
