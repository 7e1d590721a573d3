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
    // Step n is the n-th cycle after pair_start, and a register loaded at step n holds its value from step n + 1.
    localparam [5:0] LAST_STEP = 6'd35;

    reg  [5:0] step;
    reg  [5:0] step_next;
    wire       active = (step != 6'd0);

    always @(*) begin
        if (rst) begin
            step_next = 6'd0;
        end else if (pair_start) begin
            step_next = 6'd1;
        end else if (active && !pair_cancel && step != LAST_STEP) begin
            step_next = step + 6'd1;
        end else begin
            step_next = 6'd0;
        end
    end

    always @(posedge clk) begin
        step <= step_next;
        pair_busy <= (step_next != 6'd0);
        pair_done <= !rst && !pair_start && !pair_cancel && (step == LAST_STEP);
    end

    // PHASES
    // Every select and load below comes straight from one of these flops, decoded a step ahead.
    reg cross_second;      // step 1
    reg cross_third;       // 2
    reg cross_fourth;      // 3
    reg threshold_load;    // 4
    reg cross_fifth;       // 5
    reg threshold_take;    // 6
    reg den_absolute;      // 3 to 6
    reg den_normal;        // 4 to 7
    reg den_seed;          // 5 to 8
    reg den_error;         // 7 to 10
    reg den_hold;          // 9 to 12
    reg den_correction;    // 9 to 12
    reg den_update;        // 10 to 13
    reg vertex_load;       // 5 to 8, 12 to 15 and 18 to 21
    reg corner_load;       // 6 to 9
    reg vertex_place;      // 6 to 9
    reg corner_place;      // 7 to 10
    reg plan_load;         // 11
    reg lane_shift;        // 11 to 18
    reg lane_result;       // 13 to 20
    reg lane_consume;      // 14 to 21
    reg m_start;           // 13
    reg term_add;          // 13 to 16
    reg x_start;           // 14
    reg edge_unit0;        // 19, 21
    reg edge_unit1;        // 20, 22
    reg product_high;      // 23 to 26
    reg area_load;         // 27
    reg unit0_take;        // ratios, products and 29, 34
    reg unit1_take;        // corrections, ratios, products and 29
    reg final_low_take;    // 30
    reg final_high_take;   // 31
    reg keep_load;         // 32
    reg last_step;         // 35

    always @(posedge clk) begin
        cross_second <= (step_next == 6'd1);
        cross_third <= (step_next == 6'd2);
        cross_fourth <= (step_next == 6'd3);
        threshold_load <= (step_next == 6'd4);
        cross_fifth <= (step_next == 6'd5);
        threshold_take <= (step_next == 6'd6);
        den_absolute <= (step_next >= 6'd3) && (step_next <= 6'd6);
        den_normal <= (step_next >= 6'd4) && (step_next <= 6'd7);
        den_seed <= (step_next >= 6'd5) && (step_next <= 6'd8);
        den_error <= (step_next >= 6'd7) && (step_next <= 6'd10);
        den_hold <= (step_next >= 6'd9) && (step_next <= 6'd12);
        den_correction <= (step_next >= 6'd9) && (step_next <= 6'd12);
        den_update <= (step_next >= 6'd10) && (step_next <= 6'd13);
        vertex_load <= ((step_next >= 6'd5) && (step_next <= 6'd8)) || ((step_next >= 6'd12) && (step_next <= 6'd15))
                    || ((step_next >= 6'd18) && (step_next <= 6'd21));
        corner_load <= (step_next >= 6'd6) && (step_next <= 6'd9);
        vertex_place <= (step_next >= 6'd6) && (step_next <= 6'd9);
        corner_place <= (step_next >= 6'd7) && (step_next <= 6'd10);
        plan_load <= (step_next == 6'd11);
        lane_shift <= (step_next >= 6'd11) && (step_next <= 6'd18);
        lane_result <= (step_next >= 6'd13) && (step_next <= 6'd20);
        lane_consume <= (step_next >= 6'd14) && (step_next <= 6'd21);
        m_start <= (step_next == 6'd13);
        term_add <= (step_next >= 6'd13) && (step_next <= 6'd16);
        x_start <= (step_next == 6'd14);
        edge_unit0 <= (step_next == 6'd19) || (step_next == 6'd21);
        edge_unit1 <= (step_next == 6'd20) || (step_next == 6'd22);
        product_high <= (step_next >= 6'd23) && (step_next <= 6'd26);
        area_load <= (step_next == 6'd27);
        unit0_take <= ((step_next >= 6'd13) && (step_next <= 6'd21)) || (step_next == 6'd23) || (step_next == 6'd29)
                   || (step_next == 6'd34);
        unit1_take <= ((step_next >= 6'd9) && (step_next <= 6'd20)) || (step_next == 6'd22) || (step_next == 6'd24)
                   || (step_next == 6'd29);
        final_low_take <= (step_next == 6'd30);
        final_high_take <= (step_next == 6'd31);
        keep_load <= (step_next == 6'd32);
        last_step <= (step_next == LAST_STEP);
    end

    // SLOTS
    // Slot numbers within each phase, also registered a step ahead.
    wire [5:0] den_value_next = step_next - 6'd3;
    wire [5:0] den_normal_next = step_next - 6'd4;
    wire [5:0] vertex_next = step_next - 6'd5;
    wire [5:0] corner_next = step_next - 6'd6;
    wire [5:0] den_error_next = step_next - 6'd7;
    wire [5:0] base_next = step_next - 6'd8;
    wire [5:0] number_next = step_next - 6'd9;
    wire [5:0] den_update_next = step_next - 6'd10;
    wire [5:0] shift_next = step_next - 6'd11;
    wire [5:0] term_next = step_next - 6'd12;
    wire [5:0] add_next = step_next - 6'd13;
    wire [5:0] consume_next = step_next - 6'd14;
    wire [5:0] edge_next = step_next - 6'd18;
    wire [5:0] low_next = step_next - 6'd22;

    reg [1:0] den_value_slot;
    reg [1:0] den_normal_slot;
    reg [1:0] seed_slot;
    reg [1:0] vertex_place_slot;
    reg [1:0] corner_place_slot;
    reg [1:0] den_hold_slot;
    reg [1:0] den_update_slot;
    reg [1:0] den_read_slot;
    reg [2:0] base_slot;
    reg [2:0] role_slot;
    reg [1:0] consume_edge;

    always @(posedge clk) begin
        den_value_slot <= den_value_next[1:0];
        den_normal_slot <= den_normal_next[1:0];
        seed_slot <= vertex_next[1:0];
        vertex_place_slot <= corner_next[1:0];
        corner_place_slot <= den_error_next[1:0];
        den_hold_slot <= number_next[1:0];
        den_update_slot <= den_update_next[1:0];
        den_read_slot <= ((step_next >= 6'd7) && (step_next <= 6'd10)) ? den_error_next[1:0] : shift_next[2:1];
        base_slot <= base_next[2:0];
        role_slot <= add_next[2:0];
        consume_edge <= {consume_next[0], consume_next[2]};
    end

    // Edges take their products in the order 0, 2, 1, 3, on units 0, 1, 0 and 1.
    function [1:0] edge_order;
        input [1:0] count;
        begin
            edge_order = {count[0], count[1]};
        end
    endfunction

    // INPUTS
    // Bounds that overlap keep |cA - cB| within 5,354, and the tables keep |u| within 1,862 and |v| within 815.
    reg signed [13:0] dx;
    reg signed [13:0] dy;
    reg signed [11:0] uax;
    reg signed [11:0] uay;
    reg signed [10:0] vax;
    reg signed [10:0] vay;
    reg        [20:0] bound_a;   // KA
    reg        [20:0] bound_b;   // KB
    reg         [7:0] threshold;
    reg        [23:0] area_sum;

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
            bound_a <= a_area[22:2];
            bound_b <= b_area[22:2];
            threshold <= iou;
            area_sum <= {1'b0, a_area[22:0]} + {1'b0, b_area[22:0]};
        end
    end

    // CROSS PRODUCTS
    reg signed [24:0] p1;
    reg signed [22:0] p2;
    reg signed [21:0] p3;
    reg signed [24:0] p4;
    reg signed [25:0] q1;
    reg signed [23:0] q2;
    reg signed [22:0] q3;
    reg signed [25:0] q4;

    wire signed [27:0] unit0_low;
    wire signed [29:0] unit0_high;
    wire signed [27:0] unit1_low;
    wire signed [29:0] unit1_high;
    wire signed [30:0] unit1_sum;
    wire        [41:0] unit0_result;
    wire        [41:0] unit1_result;

    // Each step pairs the low parts into a p and the high parts into a q.
    wire [26:0] cross_p = unit0_low[26:0] - unit1_low[26:0];
    wire [26:0] cross_q = unit1_high[26:0] - unit0_high[26:0];

    always @(posedge clk) begin
        if (cross_third) begin
            p2 <= cross_p[22:0];
            q2 <= cross_q[23:0];
        end
        if (cross_fourth) begin
            p3 <= cross_p[21:0];
            q3 <= cross_q[22:0];
        end
        if (threshold_load) begin
            p1 <= cross_p[24:0];
            q1 <= cross_q[25:0];
        end
        if (cross_fifth) begin
            p4 <= cross_p[24:0];
            q4 <= cross_q[25:0];
        end
    end

    wire [3:0] den_negatives = {q3[22], p3[21], q2[23], p2[22]};

    // THRESHOLD PRODUCT
    reg [31:0] threshold_area;   // T (areaA + areaB)

    always @(posedge clk) begin
        if (threshold_take) begin
            threshold_area <= {unit1_sum[20:0], unit1_low[10:0]};
        end
    end

    // DENOMINATORS
    // p2, q2, p3 and q3 in that order, one per step, each through magnitude, normalisation, seed and Newton step.
    reg signed [23:0] den_value;

    always @(*) begin
        case (den_value_slot)
            2'd0: den_value = p2;
            2'd1: den_value = q2;
            2'd2: den_value = p3;
            default: den_value = q3;
        endcase
    end

    wire [15:0] den_mantissa;
    wire [15:0] den_seed_value;
    wire [23:0] den_inverse;
    wire  [4:0] den_position;
    wire  [3:0] den_zeros;
    wire [16:0] correction = unit1_result[39:23];

    clip_denominator u_denominator (
        .clk              (clk),
        .absolute_load    (den_absolute),
        .value            (den_value),
        .normal_load      (den_normal),
        .normal_index     (den_normal_slot),
        .seed_load        (den_seed),
        .seed_index       (seed_slot),
        .hold_load        (den_hold),
        .hold_index       (den_hold_slot),
        .correction_load  (den_update),
        .correction_index (den_update_slot),
        .correction       (correction),
        .read_index       (den_read_slot),
        .mantissa         (den_mantissa),
        .seed             (den_seed_value),
        .inverse          (den_inverse),
        .position         (den_position),
        .zeros            (den_zeros)
    );

    // The error 2^31 - D' seed is below 2^23 in magnitude, so the low 24 bits of -D' seed are exactly the error.
    wire [12:0] error_high = unit0_low[23:11] + unit0_high[12:0];
    wire [23:0] error = {error_high, unit0_low[10:0]};

    // CORNER PLACES
    // Two units give a and b of A's vertices, two give -a' and -b' of B's corners. Later the first two give a
    // and b of the inner vertex of one edge per step. The signs of sigma and tau are decoded a step ahead, so
    // that no decode stands in front of the sums.
    reg [1:0] vertex_edge;
    reg       vertex_sigma_negative;
    reg       vertex_tau_negative;
    reg       corner_sigma_negative;
    reg       corner_tau_negative;

    always @(posedge clk) begin
        corner_sigma_negative <= (corner_next[1:0] == 2'd0) || (corner_next[1:0] == 2'd3);
        corner_tau_negative <= !corner_next[1];
    end

    wire signed [26:0] a_value;
    wire signed [26:0] b_value;
    wire         [3:0] a_place;
    wire         [3:0] b_place;
    wire         [3:0] a_corner_place;
    wire         [3:0] b_corner_place;

    clip_vertex u_vertex_a (
        .clk             (clk),
        .load            (vertex_load),
        .base            ({p1[24], p1}),
        .first           ({p2[22], p2}),
        .first_negative  (vertex_sigma_negative),
        .second          ({{2{p3[21]}}, p3}),
        .second_negative (vertex_tau_negative),
        .bound           (bound_b),
        .value           (a_value),
        .place           (a_place)
    );

    clip_vertex u_vertex_b (
        .clk             (clk),
        .load            (vertex_load),
        .base            (q1),
        .first           (q2),
        .first_negative  (vertex_sigma_negative),
        .second          ({q3[22], q3}),
        .second_negative (vertex_tau_negative),
        .bound           (bound_b),
        .value           (b_value),
        .place           (b_place)
    );

    clip_vertex u_corner_a (
        .clk             (clk),
        .load            (corner_load),
        .base            ({p4[24], p4}),
        .first           ({q3[22], q3}),
        .first_negative  (!corner_sigma_negative),
        .second          ({{2{p3[21]}}, p3}),
        .second_negative (corner_tau_negative),
        .bound           (bound_a),
        .value           (),
        .place           (a_corner_place)
    );

    clip_vertex u_corner_b (
        .clk             (clk),
        .load            (corner_load),
        .base            (q4),
        .first           (q2),
        .first_negative  (corner_sigma_negative),
        .second          ({p2[22], p2}),
        .second_negative (!corner_tau_negative),
        .bound           (bound_a),
        .value           (),
        .place           (b_corner_place)
    );

    reg [15:0] a_places;
    reg [15:0] b_places;
    reg [15:0] a_corner_places;
    reg [15:0] b_corner_places;

    integer place_slot;

    // The corner units give minus the coordinates, so above and below trade places.
    always @(posedge clk) begin
        for (place_slot = 0; place_slot < 4; place_slot = place_slot + 1) begin
            if (vertex_place && vertex_place_slot == place_slot) begin
                a_places[4*place_slot +: 4] <= a_place;
                b_places[4*place_slot +: 4] <= b_place;
            end
            if (corner_place && corner_place_slot == place_slot) begin
                a_corner_places[4*place_slot +: 4] <= {a_corner_place[1:0], a_corner_place[3:2]};
                b_corner_places[4*place_slot +: 4] <= {b_corner_place[1:0], b_corner_place[3:2]};
            end
        end
    end

    // PIECES
    wire        separated;
    wire  [4:0] corners;
    wire [47:0] weights;
    wire [15:0] write_first;
    wire [15:0] write_last;
    wire  [3:0] edge_whole;
    wire  [3:0] edge_mixed;
    wire  [3:0] edge_crossed;
    wire  [3:0] mixed_next;
    wire  [3:0] mixed_axis_b;
    wire  [3:0] mixed_negative;
    wire  [3:0] mixed_line_negative;
    wire  [3:0] crossed_first_a;

    clip_pieces u_pieces (
        .a_places            (a_places),
        .b_places            (b_places),
        .a_corner_places     (a_corner_places),
        .b_corner_places     (b_corner_places),
        .den_zeros           (den_zeros),
        .den_negatives       (den_negatives),
        .separated           (separated),
        .corners             (corners),
        .weights             (weights),
        .write_first         (write_first),
        .write_last          (write_last),
        .edge_whole          (edge_whole),
        .edge_mixed          (edge_mixed),
        .edge_crossed        (edge_crossed),
        .mixed_next          (mixed_next),
        .mixed_axis_b        (mixed_axis_b),
        .mixed_negative      (mixed_negative),
        .mixed_line_negative (mixed_line_negative),
        .crossed_first_a     (crossed_first_a)
    );

    // PLAN
    reg       plan_separated;
    reg [4:0] plan_corners;
    reg [3:0] plan_whole;
    reg [3:0] plan_mixed;
    reg [3:0] plan_crossed;
    reg [3:0] plan_next;
    reg [3:0] plan_axis_b;
    reg [3:0] plan_negative;
    reg [3:0] plan_line_negative;
    reg [3:0] plan_first_a;

    always @(posedge clk) begin
        if (plan_load) begin
            plan_separated <= separated;
            plan_corners <= corners;
            plan_whole <= edge_whole;
            plan_mixed <= edge_mixed;
            plan_crossed <= edge_crossed;
            plan_next <= mixed_next;
            plan_axis_b <= mixed_axis_b;
            plan_negative <= mixed_negative;
            plan_line_negative <= mixed_line_negative;
            plan_first_a <= crossed_first_a;
        end
    end

    // Controls decoded in the plan's own step see the plan before it is registered.
    wire [3:0] view_whole = plan_load ? edge_whole : plan_whole;
    wire [3:0] view_mixed = plan_load ? edge_mixed : plan_mixed;
    wire [3:0] view_next = plan_load ? mixed_next : plan_next;
    wire [3:0] view_axis_b = plan_load ? mixed_axis_b : plan_axis_b;
    wire [3:0] view_negative = plan_load ? mixed_negative : plan_negative;
    wire [3:0] view_line_negative = plan_load ? mixed_line_negative : plan_line_negative;

    // VERTEX CONTROL
    wire       edge_phase_next = (step_next >= 6'd18) && (step_next <= 6'd21);
    wire       place_phase_next = (step_next >= 6'd5) && (step_next <= 6'd8);
    wire [1:0] vertex_edge_next = edge_phase_next ? edge_order(edge_next[1:0]) : term_next[1:0];

    reg vertex_axis_b;
    reg vertex_subtract;
    reg vertex_mixed;

    wire [1:0] vertex_index_next = place_phase_next ? vertex_next[1:0]
                                 : vertex_edge_next + {1'b0, view_next[vertex_edge_next]};

    always @(posedge clk) begin
        vertex_edge <= vertex_edge_next;
        vertex_sigma_negative <= (vertex_index_next == 2'd0) || (vertex_index_next == 2'd3);
        vertex_tau_negative <= !vertex_index_next[1];
        vertex_axis_b <= view_axis_b[vertex_edge_next];
        vertex_subtract <= view_negative[vertex_edge_next] ~^ view_line_negative[vertex_edge_next];
        vertex_mixed <= view_mixed[vertex_edge_next];
    end

    // The coordinates are used a step after they are formed.
    reg [1:0] value_edge;
    reg       value_axis_b;
    reg       value_subtract;
    reg       value_mixed;

    always @(posedge clk) begin
        value_edge <= vertex_edge;
        value_axis_b <= vertex_axis_b;
        value_subtract <= vertex_subtract;
        value_mixed <= vertex_mixed;
    end

    // CROSSING LANES
    // Slot t takes denominator t >> 1 and the edges 0, 2 (for p2, q2) or 1, 3 (for p3, q3). Lane 0 takes the
    // side line with s = +1, lane 1 the one with s = -1, so their numerators share the base and differ only in
    // the sign of the slope. The base and the slope are taken a step ahead.
    wire       base_offset_p4 = base_slot[2];
    wire       base_offset_negative = base_slot[2] ^ base_slot[1];
    wire       base_bound_negative = ~(base_slot[0] ^ base_slot[1]);
    wire [26:0] base_offset = base_offset_p4 ? {{2{p4[24]}}, p4} : {q4[25], q4};

    wire [26:0] offset_term = base_offset ^ {27{base_offset_negative}};
    wire [26:0] bound_term = {6'd0, bound_a} ^ {27{base_bound_negative}};
    wire [26:0] base_save_sum = offset_term ^ bound_term ^ {26'd0, base_offset_negative};
    wire [26:0] base_save_carry = (offset_term & bound_term) | ((offset_term ^ bound_term) & {26'd0, base_offset_negative});

    reg [26:0] lane_base;

    always @(posedge clk) begin
        lane_base <= base_save_sum + {base_save_carry[25:0], base_bound_negative};
    end

    reg signed [23:0] lane_slope;
    reg               lane_den_negative;

    always @(posedge clk) begin
        case (base_slot[2:1])
            2'd0: lane_slope <= q2;
            2'd1: lane_slope <= p2;
            2'd2: lane_slope <= q3;
            default: lane_slope <= p3;
        endcase
        lane_den_negative <= den_negatives[base_slot[2:1]];
    end

    wire [15:0] lane0_mantissa;
    wire [15:0] lane1_mantissa;
    wire        lane0_negative;
    wire        lane1_negative;

    clip_crossing_lane u_lane0 (
        .clk             (clk),
        .enable          (active),
        .base            (lane_base),
        .slope           (lane_slope),
        .slope_negative  (1'b0),
        .den_negative    (lane_den_negative),
        .position        (den_position),
        .mantissa        (lane0_mantissa),
        .negative        (lane0_negative)
    );

    clip_crossing_lane u_lane1 (
        .clk             (clk),
        .enable          (active),
        .base            (lane_base),
        .slope           (lane_slope),
        .slope_negative  (1'b1),
        .den_negative    (lane_den_negative),
        .position        (den_position),
        .mantissa        (lane1_mantissa),
        .negative        (lane1_negative)
    );

    // LANE ROLES
    // Roles are picked one step ahead of the ratio they apply to.
    wire [1:0] role_edge = {role_slot[0], role_slot[2]};
    wire [1:0] role_side0 = role_slot[1] ? 2'd2 : 2'd1;
    wire [1:0] role_side1 = role_slot[1] ? 2'd0 : 2'd3;
    wire [3:0] role_crossing0 = {role_edge, role_side0};
    wire [3:0] role_crossing1 = {role_edge, role_side1};

    reg [2:0] lane0_weight;
    reg [2:0] lane1_weight;
    reg       lane0_first;
    reg       lane1_first;
    reg       lane0_last;
    reg       lane1_last;

    always @(posedge clk) begin
        if (lane_result) begin
            lane0_weight <= weights[3*role_crossing0 +: 3];
            lane1_weight <= weights[3*role_crossing1 +: 3];
            lane0_first <= write_first[role_crossing0];
            lane1_first <= write_first[role_crossing1];
            lane0_last <= write_last[role_crossing0];
            lane1_last <= write_last[role_crossing1];
        end
    end

    // RATIOS
    // R is the rounded product above 25 fraction bits, at most 16384, with its sign kept apart.
    wire [15:0] lane0_raw = unit0_result[40:25];
    wire [15:0] lane1_raw = unit1_result[40:25];
    wire [14:0] lane0_ratio = (lane0_raw[15] | lane0_raw[14]) ? 15'd16384 : {1'b0, lane0_raw[13:0]};
    wire [14:0] lane1_ratio = (lane1_raw[15] | lane1_raw[14]) ? 15'd16384 : {1'b0, lane1_raw[13:0]};

    // EDGE FACTORS
    reg [15:0] first_factor [0:3];   // sign and magnitude of R
    reg [15:0] last_factor [0:3];

    always @(posedge clk) begin
        if (lane_consume) begin
            if (lane0_first) begin
                first_factor[consume_edge] <= {lane0_negative, lane0_ratio};
            end
            if (lane1_first) begin
                first_factor[consume_edge] <= {lane1_negative, lane1_ratio};
            end
            if (lane0_last) begin
                last_factor[consume_edge] <= {lane0_negative, lane0_ratio};
            end
            if (lane1_last) begin
                last_factor[consume_edge] <= {lane1_negative, lane1_ratio};
            end
        end
    end

    // LINEAR TERMS OF X
    // Each ratio enters with weight -2 to 2, its sign folded into the adder's carry.
    wire [16:0] lane0_magnitude = lane0_weight[0] ? {2'd0, lane0_ratio}
                                : lane0_weight[1] ? {1'b0, lane0_ratio, 1'b0}
                                : 17'd0;
    wire [16:0] lane1_magnitude = lane1_weight[0] ? {2'd0, lane1_ratio}
                                : lane1_weight[1] ? {1'b0, lane1_ratio, 1'b0}
                                : 17'd0;
    wire        lane0_subtract = (lane0_weight[2] ^ lane0_negative) && (lane0_weight != 3'd0);
    wire        lane1_subtract = (lane1_weight[2] ^ lane1_negative) && (lane1_weight != 3'd0);

    // VERTEX TERMS OF M
    // The edge's inner vertex, one edge per step: -eps s V_other for a mixed piece.
    wire [21:0] vertex_other = value_axis_b ? a_value[21:0] : b_value[21:0];
    wire [21:0] vertex_factor = value_axis_b ? b_value[21:0] : a_value[21:0];

    // EDGE PRODUCTS
    // Edges 0, 2, 1 and 3 in turn, on units 0, 1, 0 and 1: |R| V for a mixed piece, |R1 R2| for a crossed one.
    // The sign is applied where the product is added.
    wire [15:0] edge_first_factor = first_factor[value_edge];
    wire [15:0] edge_last_factor = last_factor[value_edge];
    wire [24:0] edge_second = value_mixed ? {{3{vertex_factor[21]}}, vertex_factor} : {10'd0, edge_last_factor[14:0]};

    // SHARED MULTIPLIERS
    // Area sums, formed below
    reg [13:0] x_low;
    reg [18:0] x_high;
    reg [13:0] m_low;
    reg [26:0] m_high;
    reg [24:0] inter_value;

    wire [32:0] x_value = {x_high, x_low};

    // Factors of 16 bits or fewer, and wide operands split into an unsigned low part of 11 bits and a signed high
    // part. The cross products put v into the low parts and u into the high ones.
    wire [16:0] unit0_factor_next = ({17{pair_start}} & {{5{a_ux[11]}}, a_ux[11:0]})
                                  | ({17{cross_second}} & {{6{vax[10]}}, vax})
                                  | ({17{cross_third}} & {{3{dx[13]}}, dx})
                                  | ({17{den_seed}} & -{1'b0, den_mantissa})
                                  | ({17{lane_shift}} & {1'b0, lane0_mantissa})
                                  | ({17{edge_unit0}} & {2'd0, edge_first_factor[14:0]})
                                  | ({17{area_load}} & {1'b0, x_value[15:0]})
                                  | ({17{keep_load}} & {8'd0, 1'b1, threshold});
    wire [24:0] unit0_wide_next = ({25{den_seed}} & {9'd0, den_seed_value})
                                | ({25{lane_shift}} & {1'b0, den_inverse})
                                | ({25{edge_unit0}} & edge_second)
                                | ({25{area_load}} & {4'd0, bound_b})
                                | ({25{keep_load}} & {1'b0, inter_value[23:0]});
    wire        unit0_wide_load = den_seed || lane_shift || edge_unit0 || area_load || keep_load;
    wire [11:0] unit0_low_next = ({12{pair_start}} & {b_vy[10], b_vy[10:0]})
                               | ({12{cross_fourth}} & {vay[10], vay})
                               | ({12{unit0_wide_load}} & {1'b0, unit0_wide_next[10:0]});
    wire [13:0] unit0_high_next = ({14{pair_start}} & {{2{b_uy[11]}}, b_uy[11:0]})
                                | ({14{cross_fourth}} & {{2{uay[11]}}, uay})
                                | ({14{unit0_wide_load}} & unit0_wide_next[24:11]);
    wire        unit0_factor_load = pair_start || cross_second || cross_third || den_seed || lane_shift || edge_unit0
                                  || area_load || keep_load;
    wire        unit0_part_load = pair_start || cross_fourth || unit0_wide_load;

    wire [16:0] unit1_factor_next = ({17{pair_start}} & {{5{a_uy[11]}}, a_uy[11:0]})
                                  | ({17{cross_second}} & {{6{vay[10]}}, vay})
                                  | ({17{cross_third}} & {{3{dy[13]}}, dy})
                                  | ({17{threshold_load}} & {9'd0, threshold})
                                  | ({17{den_error}} & {1'b0, den_inverse[23:8]})
                                  | ({17{lane_shift}} & {1'b0, lane1_mantissa})
                                  | ({17{edge_unit1}} & {2'd0, edge_first_factor[14:0]})
                                  | ({17{area_load}} & {1'b0, x_value[31:16]});
    wire [24:0] unit1_wide_next = ({25{threshold_load}} & {1'b0, area_sum})
                                | ({25{den_error}} & {error[23], error})
                                | ({25{lane_shift}} & {1'b0, den_inverse})
                                | ({25{edge_unit1}} & edge_second)
                                | ({25{area_load}} & {4'd0, bound_b});
    wire        unit1_wide_load = threshold_load || den_error || lane_shift || edge_unit1 || area_load;
    wire [11:0] unit1_low_next = ({12{pair_start}} & {b_vx[10], b_vx[10:0]})
                               | ({12{cross_fourth}} & {vax[10], vax})
                               | ({12{unit1_wide_load}} & {1'b0, unit1_wide_next[10:0]});
    wire [13:0] unit1_high_next = ({14{pair_start}} & {{2{b_ux[11]}}, b_ux[11:0]})
                                | ({14{cross_fourth}} & {{2{uax[11]}}, uax})
                                | ({14{unit1_wide_load}} & unit1_wide_next[24:11]);
    wire        unit1_factor_load = pair_start || cross_second || cross_third || threshold_load || den_error
                                  || lane_shift || edge_unit1 || area_load;
    wire        unit1_part_load = pair_start || cross_fourth || unit1_wide_load;

    wire [13:0] unit0_round = {lane_result, 13'd0};
    wire [13:0] unit1_round = {lane_result, 1'b0, den_correction, 11'd0};

    clip_multiplier u_unit0 (
        .clk          (clk),
        .factor_load  (unit0_factor_load),
        .factor_next  (unit0_factor_next),
        .low_load     (unit0_part_load),
        .low_next     (unit0_low_next),
        .high_load    (unit0_part_load),
        .high_next    (unit0_high_next),
        .product_load (active),
        .round        (unit0_round),
        .result_load  (unit0_take),
        .low_product  (unit0_low),
        .high_product (unit0_high),
        .sum          (),
        .result       (unit0_result)
    );

    clip_multiplier u_unit1 (
        .clk          (clk),
        .factor_load  (unit1_factor_load),
        .factor_next  (unit1_factor_next),
        .low_load     (unit1_part_load),
        .low_next     (unit1_low_next),
        .high_load    (unit1_part_load),
        .high_next    (unit1_high_next),
        .product_load (active),
        .round        (unit1_round),
        .result_load  (unit1_take),
        .low_product  (unit1_low),
        .high_product (unit1_high),
        .sum          (unit1_sum),
        .result       (unit1_result)
    );

    // AREA SUMS
    // X = C 2^28 + 2^14 sum(w R) + sum(+-R1 R2), M = 2^28 W + 2^14 sum(-eps s V) + sum(eps R V), both kept modulo
    // their widths. Products enter in halves split at bit 14, the low half's carry one step later.
    wire       low_phase_next = (step_next >= 6'd22) && (step_next <= 6'd25);
    wire [1:0] low_edge_next = edge_order(low_next[1:0]);
    wire [15:0] low_first_factor = first_factor[low_edge_next];
    wire [15:0] low_last_factor = last_factor[low_edge_next];

    reg low_to_m;
    reg low_to_x;
    reg low_subtract;
    reg low_unit1;

    always @(posedge clk) begin
        low_to_m <= low_phase_next && view_mixed[low_edge_next];
        low_to_x <= low_phase_next && plan_crossed[low_edge_next];
        low_subtract <= view_mixed[low_edge_next] ? view_negative[low_edge_next] ^ low_first_factor[15]
                      : plan_first_a[low_edge_next] ^ low_first_factor[15] ^ low_last_factor[15];
        low_unit1 <= low_next[0];
    end

    wire [41:0] low_source = low_unit1 ? unit1_result : unit0_result;
    wire [41:0] high_source = low_unit1 ? unit0_result : unit1_result;
    wire [14:0] low_sum = (low_to_m ? {1'b0, m_low} : {1'b0, x_low}) + {1'b0, low_source[13:0] ^ {14{low_subtract}}}
                        + low_subtract;

    reg carry;
    reg carry_to_m;
    reg carry_to_x;
    reg carry_subtract;

    always @(posedge clk) begin
        carry <= low_sum[14];
        carry_to_m <= low_to_m;
        carry_to_x <= low_to_x;
        carry_subtract <= low_subtract;
    end

    // Low halves
    always @(posedge clk) begin
        if (x_start) begin
            x_low <= 14'd0;
        end else if (low_to_x) begin
            x_low <= low_sum[13:0];
        end
        if (m_start) begin
            m_low <= 14'd0;
        end else if (low_to_m) begin
            m_low <= low_sum[13:0];
        end
    end

    // High half of X
    wire        x_product = product_high && carry_to_x;
    wire [18:0] x_base = x_start ? {plan_corners, 14'd0} : x_high;
    wire [18:0] x_first = x_product ? high_source[32:14] ^ {19{carry_subtract}}
                        : {2'd0, lane0_magnitude} ^ {19{lane0_subtract}};
    wire [18:0] x_second = x_product ? 19'd0 : {2'd0, lane1_magnitude} ^ {19{lane1_subtract}};
    wire        x_first_carry = x_product ? carry : lane0_subtract;
    wire        x_second_carry = !x_product && lane1_subtract;

    wire [18:0] x_save_sum = x_base ^ x_first ^ x_second;
    wire [18:0] x_save_carry = (x_base & x_first) | (x_base & x_second) | (x_first & x_second);

    always @(posedge clk) begin
        if (lane_consume || x_product) begin
            x_high <= x_save_sum + {x_save_carry[17:0], x_first_carry} + x_second_carry;
        end
    end

    // High half of M
    // A whole edge adds 2 (KA -+ q4) or 2 (KA +- p4), a mixed one its vertex term. X below zero stands for X + 2^33,
    // so KB 2^32 is taken back here before the final sum.
    wire       add_phase_next = (step_next >= 6'd13) && (step_next <= 6'd16);

    reg m_whole;
    reg m_mixed;
    reg whole_odd;
    reg whole_subtract;

    always @(posedge clk) begin
        m_whole <= add_phase_next && view_whole[add_next[1:0]];
        m_mixed <= add_phase_next && view_mixed[add_next[1:0]];
        whole_odd <= add_next[0];
        whole_subtract <= (add_next[1:0] == 2'd0) || (add_next[1:0] == 2'd3);
    end

    wire        m_product = product_high && carry_to_m;
    wire        m_sign = area_load && x_high[18];
    wire [25:0] whole_term = whole_odd ? {p4[24], p4} : q4;
    wire [26:0] m_base = m_start ? 27'd1 : m_high;
    wire [26:0] m_first = ({27{m_product}} & (high_source[40:14] ^ {27{carry_subtract}}))
                        | ({27{m_whole}} & {5'd0, bound_a, 1'b0})
                        | ({27{m_mixed}} & ({{5{vertex_other[21]}}, vertex_other} ^ {27{value_subtract}}))
                        | ({27{m_sign}} & ~{2'd0, bound_b, 4'd0});
    wire [26:0] m_second = {27{m_whole}} & ({whole_term, 1'b0} ^ {27{whole_subtract}});
    wire        m_first_carry = (m_product && carry) || (m_mixed && value_subtract) || m_sign;
    wire        m_second_carry = m_whole && whole_subtract;

    wire [26:0] m_save_sum = m_base ^ m_first ^ m_second;
    wire [26:0] m_save_carry = (m_base & m_first) | (m_base & m_second) | (m_first & m_second);

    always @(posedge clk) begin
        if (term_add || m_product || m_sign) begin
            m_high <= m_save_sum + {m_save_carry[25:0], m_first_carry} + m_second_carry;
        end
    end

    // INTERSECTION
    // acc + 2^28 = M 2^14 + KB X_low + KB X_high 2^16, with X_high unsigned and the 2^28 already in M. The low
    // 28 bits leave only their carry, and I is the upper part above bit 29, floored at zero.
    wire [29:0] low_first = {2'd0, unit0_result[27:0]};
    wire [29:0] low_second = {2'd0, unit1_result[11:0], 16'd0};
    wire [29:0] low_third = {2'd0, m_low, 14'd0};
    wire [29:0] low_save_sum = low_first ^ low_second ^ low_third;
    wire [29:0] low_save_carry = (low_first & low_second) | (low_first & low_third) | (low_second & low_third);
    wire [29:0] final_low = low_save_sum + {low_save_carry[28:0], 1'b0};

    reg [1:0] final_carry;

    always @(posedge clk) begin
        if (final_low_take) begin
            final_carry <= final_low[29:28];
        end
    end

    // Two carry-save stages, the second taking the carry of the low part.
    wire [26:0] high_first = {13'd0, unit0_result[41:28]};
    wire [26:0] high_second = unit1_result[38:12];
    wire [26:0] high_save_sum = high_first ^ high_second ^ m_high;
    wire [26:0] high_save_carry = (high_first & high_second) | (high_first & m_high) | (high_second & m_high);
    wire [26:0] high_carry_row = {high_save_carry[25:0], 1'b0};
    wire [26:0] high_carry_in = {25'd0, final_carry};
    wire [26:0] high_merge_sum = high_save_sum ^ high_carry_row ^ high_carry_in;
    wire [26:0] high_merge_carry = (high_save_sum & high_carry_row) | (high_save_sum & high_carry_in)
                                 | (high_carry_row & high_carry_in);
    wire [26:0] final_high = high_merge_sum + {high_merge_carry[25:0], 1'b0};

    always @(posedge clk) begin
        if (final_high_take) begin
            inter_value <= (plan_separated || final_high[26]) ? 25'd0 : final_high[25:1];
        end
    end

    assign pair_inter = {7'd0, inter_value};

    // KEEP TEST
    // I (256 + T) >= T (areaA + areaB), with I (256 + T) below 2^33.
    always @(posedge clk) begin
        if (rst) begin
            pair_suppress <= 1'b0;
        end else if (last_step) begin
            pair_suppress <= (inter_value != 25'd0) && (unit0_result[32:0] >= {1'b0, threshold_area});
        end
    end

endmodule
