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
    localparam [4:0] LAST_STEP = 5'd22;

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
    reg signed [16:0] dx;
    reg signed [16:0] dy;
    reg signed [15:0] uax;
    reg signed [15:0] uay;
    reg signed [15:0] vax;
    reg signed [15:0] vay;
    reg signed [15:0] ubx;
    reg signed [15:0] uby;
    reg signed [15:0] vbx;
    reg signed [15:0] vby;
    reg        [29:0] bound_a;     // KA
    reg        [29:0] bound_b;     // KB
    reg        [32:0] area_sum;
    reg         [7:0] threshold;

    always @(posedge clk) begin
        if (pair_start) begin
            dx <= $signed({a_cx[15], a_cx}) - $signed({b_cx[15], b_cx});
            dy <= $signed({a_cy[15], a_cy}) - $signed({b_cy[15], b_cy});
            uax <= a_ux;
            uay <= a_uy;
            vax <= a_vx;
            vay <= a_vy;
            ubx <= b_ux;
            uby <= b_uy;
            vbx <= b_vx;
            vby <= b_vy;
            bound_a <= a_area[31:2];
            bound_b <= b_area[31:2];
            area_sum <= {1'b0, a_area} + {1'b0, b_area};
            threshold <= iou;
        end
    end

    // SHARED MULTIPLIERS
    wire        [11:0] lane_a_scaled_minus;
    wire        [11:0] lane_a_scaled_plus;
    wire        [15:0] lane_a_reciprocal;
    wire        [11:0] lane_b_scaled_minus;
    wire        [11:0] lane_b_scaled_plus;
    wire        [15:0] lane_b_reciprocal;

    reg signed [16:0] unit0_first_a;
    reg signed [16:0] unit0_first_b;
    reg signed [16:0] unit0_second_a;
    reg signed [16:0] unit0_second_b;
    reg signed [16:0] unit1_first_a;
    reg signed [16:0] unit1_first_b;
    reg signed [16:0] unit1_second_a;
    reg signed [16:0] unit1_second_b;

    // Steps 1 to 4 form the cross products p2 q2, p3 q3, p1 q1 and p4 q4, later steps clip edges.
    always @(*) begin
        case (step)
            5'd1: begin
                unit0_first_a = uax;
                unit0_first_b = vby;
                unit0_second_a = uay;
                unit0_second_b = vbx;
                unit1_first_a = ubx;
                unit1_first_b = uay;
                unit1_second_a = uby;
                unit1_second_b = uax;
            end
            5'd2: begin
                unit0_first_a = vax;
                unit0_first_b = vby;
                unit0_second_a = vay;
                unit0_second_b = vbx;
                unit1_first_a = ubx;
                unit1_first_b = vay;
                unit1_second_a = uby;
                unit1_second_b = vax;
            end
            5'd3: begin
                unit0_first_a = dx;
                unit0_first_b = vby;
                unit0_second_a = dy;
                unit0_second_b = vbx;
                unit1_first_a = dy;
                unit1_first_b = ubx;
                unit1_second_a = dx;
                unit1_second_b = uby;
            end
            5'd4: begin
                unit0_first_a = dx;
                unit0_first_b = vay;
                unit0_second_a = dy;
                unit0_second_b = vax;
                unit1_first_a = dy;
                unit1_first_b = uax;
                unit1_second_a = dx;
                unit1_second_b = uay;
            end
            default: begin
                unit0_first_a = {5'd0, lane_a_scaled_minus};
                unit0_first_b = {1'b0, lane_a_reciprocal};
                unit0_second_a = {5'd0, lane_a_scaled_plus};
                unit0_second_b = {1'b0, lane_a_reciprocal};
                unit1_first_a = {5'd0, lane_b_scaled_minus};
                unit1_first_b = {1'b0, lane_b_reciprocal};
                unit1_second_a = {5'd0, lane_b_scaled_plus};
                unit1_second_b = {1'b0, lane_b_reciprocal};
            end
        endcase
    end

    wire signed [33:0] unit0_first_rounded;
    wire signed [33:0] unit0_second_rounded;
    wire signed [34:0] unit0_difference;
    wire signed [33:0] unit1_first_rounded;
    wire signed [33:0] unit1_second_rounded;
    wire signed [34:0] unit1_difference;

    clip_product_pair u_unit0 (
        .clk            (clk),
        .enable         (active),
        .first_a        (unit0_first_a),
        .first_b        (unit0_first_b),
        .second_a       (unit0_second_a),
        .second_b       (unit0_second_b),
        .first_rounded  (unit0_first_rounded),
        .second_rounded (unit0_second_rounded),
        .difference     (unit0_difference)
    );

    clip_product_pair u_unit1 (
        .clk            (clk),
        .enable         (active),
        .first_a        (unit1_first_a),
        .first_b        (unit1_first_b),
        .second_a       (unit1_second_a),
        .second_b       (unit1_second_b),
        .first_rounded  (unit1_first_rounded),
        .second_rounded (unit1_second_rounded),
        .difference     (unit1_difference)
    );

    // CROSS PRODUCTS
    reg signed [33:0] p1;
    reg signed [33:0] p2;
    reg signed [33:0] p3;
    reg signed [33:0] p4;
    reg signed [33:0] q1;
    reg signed [33:0] q2;
    reg signed [33:0] q3;
    reg signed [33:0] q4;

    always @(posedge clk) begin
        if (step == 5'd2) begin
            p2 <= unit0_difference[33:0];
            q2 <= unit1_difference[33:0];
        end
        if (step == 5'd3) begin
            p3 <= unit0_difference[33:0];
            q3 <= unit1_difference[33:0];
        end
        if (step == 5'd4) begin
            p1 <= unit0_difference[33:0];
            q1 <= unit1_difference[33:0];
        end
        if (step == 5'd5) begin
            p4 <= unit0_difference[33:0];
            q4 <= unit1_difference[33:0];
        end
    end

    // DENOMINATORS
    // Entries 0 to 3 hold p2, q2, p3 and q3, the only values that appear as edge slopes.
    wire               den_load = (step >= 5'd3) && (step <= 5'd6);
    wire         [1:0] den_index = step[1:0] - 2'd3;
    reg  signed [33:0] den_value;

    always @(*) begin
        case (step[1:0])
            2'd3: den_value = p2;
            2'd0: den_value = q2;
            2'd1: den_value = p3;
            default: den_value = q3;
        endcase
    end

    wire [139:0] den_magnitudes;
    wire  [23:0] den_shifts;
    wire   [3:0] den_negatives;
    wire   [3:0] den_zeros;
    wire  [63:0] den_reciprocals;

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

    always @(posedge clk) begin
        if (active) begin
            edge_code_2 <= edge_code_1;
            edge_code_3 <= edge_code_2;
            edge_code_4 <= edge_code_3;
            edge_code_5 <= edge_code_4;
            edge_code_6 <= edge_code_5;
            edge_code_7 <= edge_code_6;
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

    wire [29:0] slab_bound = start_b ? bound_a : bound_b;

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

    // EDGE LANES
    wire signed [13:0] lane_a_low;
    wire signed [13:0] lane_a_high;
    wire signed [13:0] lane_b_low;
    wire signed [13:0] lane_b_high;

    clip_edge_lane u_lane_a (
        .clk            (clk),
        .enable         (active),
        .term_x         (start_b ? p4 : p1),
        .term_y         (start_b ? q3 : p2),
        .term_z         (p3),
        .flip_x         (start_b),
        .flip_y         (lane_a_flip_y),
        .flip_z         (lane_a_flip_z),
        .bound          (slab_bound),
        .den_magnitude  (den_magnitudes[35*lane_a_den +: 35]),
        .den_shift      (den_shifts[6*lane_a_den +: 6]),
        .den_negative   (lane_a_negative),
        .den_zero       (lane_a_zero),
        .count_on_plus  (lane_a_plus_counts),
        .count_on_minus (lane_a_minus_counts),
        .reciprocal_in  (den_reciprocals[16*lane_a_den_reciprocal +: 16]),
        .scaled_minus   (lane_a_scaled_minus),
        .scaled_plus    (lane_a_scaled_plus),
        .reciprocal     (lane_a_reciprocal),
        .product_minus  (unit0_first_rounded),
        .product_plus   (unit0_second_rounded),
        .low            (lane_a_low),
        .high           (lane_a_high)
    );

    clip_edge_lane u_lane_b (
        .clk            (clk),
        .enable         (active),
        .term_x         (start_b ? q4 : q1),
        .term_y         (q2),
        .term_z         (start_b ? p2 : q3),
        .flip_x         (start_b),
        .flip_y         (lane_b_flip_y),
        .flip_z         (lane_b_flip_z),
        .bound          (slab_bound),
        .den_magnitude  (den_magnitudes[35*lane_b_den +: 35]),
        .den_shift      (den_shifts[6*lane_b_den +: 6]),
        .den_negative   (lane_b_negative),
        .den_zero       (lane_b_zero),
        .count_on_plus  (lane_b_plus_counts),
        .count_on_minus (lane_b_minus_counts),
        .reciprocal_in  (den_reciprocals[16*lane_b_den_reciprocal +: 16]),
        .scaled_minus   (lane_b_scaled_minus),
        .scaled_plus    (lane_b_scaled_plus),
        .reciprocal     (lane_b_reciprocal),
        .product_minus  (unit1_first_rounded),
        .product_plus   (unit1_second_rounded),
        .low            (lane_b_low),
        .high           (lane_b_high)
    );

    // EDGE FRACTION AND WEIGHT
    // B edges are weighted about the center of A, so KB takes the q1 and p1 terms.
    wire signed [13:0] common_high = (lane_a_high < lane_b_high) ? lane_a_high : lane_b_high;
    wire signed [13:0] common_low = (lane_a_low > lane_b_low) ? lane_a_low : lane_b_low;
    wire signed [13:0] common_length = common_high - common_low;

    wire               weight_b = edge_code_7[2];
    wire signed [33:0] weight_term = edge_code_7[0] ? p1 : q1;
    wire               weight_flip = edge_code_7[0] ^ edge_code_7[1];
    wire signed [34:0] weight_offset = weight_flip ? -weight_term : weight_term;

    reg        [12:0] edge_fraction;
    reg signed [34:0] edge_weight;

    always @(posedge clk) begin
        if (active) begin
            edge_fraction <= common_length[13] ? 13'd0 : common_length[12:0];
            edge_weight <= weight_b ? $signed({5'd0, bound_b}) + weight_offset : $signed({5'd0, bound_a});
        end
    end

    // ACCUMULATOR
    reg signed [42:0] weighted_low;
    reg signed [41:0] weighted_high;

    always @(posedge clk) begin
        if (active) begin
            weighted_low <= edge_weight * $signed({1'b0, edge_fraction[6:0]});
            weighted_high <= edge_weight * $signed({1'b0, edge_fraction[12:7]});
        end
    end

    // The accumulator starts at 2048, so the rounding of I is a plain shift.
    reg signed [49:0] accumulator;

    always @(posedge clk) begin
        if (step == 5'd1) begin
            accumulator <= 50'sd2048;
        end else if (step >= 5'd13 && step <= 5'd20) begin
            accumulator <= accumulator + weighted_low + $signed({weighted_high, 7'b0});
        end
    end

    // KEEP TEST
    // One multiplier forms T (areaA + areaB) at step 1 and I (256 + T) at step 21.
    wire [36:0] intersection = accumulator[49] ? 37'd0 : accumulator[48:12];
    wire        keep_final = (step == 5'd21);
    wire [36:0] keep_multiplicand = keep_final ? intersection : {4'd0, area_sum};
    wire  [8:0] keep_multiplier = {keep_final, threshold};

    reg  [41:0] keep_low;
    reg  [40:0] keep_high;
    reg  [36:0] inter_value;
    reg  [40:0] scaled_area;

    always @(posedge clk) begin
        if (step == 5'd1 || keep_final) begin
            keep_low <= keep_multiplicand * keep_multiplier[4:0];
            keep_high <= keep_multiplicand * keep_multiplier[8:5];
        end
        if (keep_final) begin
            inter_value <= intersection;
        end
    end

    wire [47:0] keep_subtrahend = (step == 5'd22) ? {7'd0, scaled_area} : 48'd0;
    wire [47:0] keep_difference = {6'd0, keep_low} + {2'd0, keep_high, 5'b0} - keep_subtrahend;

    always @(posedge clk) begin
        if (step == 5'd2) begin
            scaled_area <= keep_difference[40:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pair_suppress <= 1'b0;
        end else if (step == LAST_STEP) begin
            pair_suppress <= ~keep_difference[47] & (inter_value != 37'd0);
        end
    end

    assign pair_inter = inter_value[31:0];

endmodule
