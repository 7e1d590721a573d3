// Crossings, pieces and their roles in the area sums, decided exactly from the corner places.
module clip_pieces (
    input  wire [15:0] a_places,          // A's vertices in B's frame, four bits each
    input  wire [15:0] b_places,
    input  wire [15:0] a_corner_places,   // B's corners in A's frame
    input  wire [15:0] b_corner_places,
    input  wire  [3:0] den_zeros,         // p2, q2, p3, q3
    input  wire  [3:0] den_negatives,
    output reg         separated,
    output reg   [4:0] corners,           // whole units of X, signed
    output reg  [47:0] weights,           // weight of each crossing in X, signed, three bits each
    output reg  [15:0] write_first,       // crossing is the first factor of its edge's product
    output reg  [15:0] write_last,        // crossing is the second factor
    output reg   [3:0] edge_whole,
    output reg   [3:0] edge_mixed,
    output reg   [3:0] edge_crossed,
    output reg   [3:0] mixed_next,        // the inner vertex ends the edge
    output reg   [3:0] mixed_axis_b,      // the crossing lies on a b line
    output reg   [3:0] mixed_negative,    // the product enters M negated
    output reg   [3:0] mixed_line_negative,
    output reg   [3:0] crossed_first_a    // the piece starts on an a line
);

    // Place bits: 0 above the bound, 1 at it, 2 below minus the bound, 3 at minus the bound.
    // Side k lies on b = -KB, a = +KB, b = +KB and a = -KB for k = 0 to 3, and crossing 4e + k is edge e with side k.

    // PLACE AGAINST A LINE
    function outside_upper;
        input [3:0] place;
        input       line_positive;
        begin
            outside_upper = line_positive ? place[0] : ~place[2] & ~place[3];
        end
    endfunction

    function outside_lower;
        input [3:0] place;
        input       line_positive;
        begin
            outside_lower = line_positive ? ~place[0] & ~place[1] : place[2];
        end
    endfunction

    function all_upper;
        input [15:0] places;
        begin
            all_upper = (places[0] | places[1]) & (places[4] | places[5])
                      & (places[8] | places[9]) & (places[12] | places[13]);
        end
    endfunction

    function all_lower;
        input [15:0] places;
        begin
            all_lower = (places[2] | places[3]) & (places[6] | places[7])
                      & (places[10] | places[11]) & (places[14] | places[15]);
        end
    endfunction

    integer e;
    integer k;
    integer lower;
    integer following;
    integer den;
    integer weight;
    integer count;

    reg       axis_b;
    reg       line_positive;
    reg       line_upper;
    reg [3:0] start_place;
    reg [3:0] end_place;
    reg [3:0] low_corner;
    reg [3:0] high_corner;
    reg       ends_apart;
    reg       corners_apart;
    reg       change_positive;
    reg       on_side;
    reg       edge_exists;
    reg       crossed_both;
    reg       same_axis;

    reg [15:0] valid;
    reg [15:0] enter;
    reg [15:0] leave;
    reg [15:0] edge_first;
    reg [15:0] edge_last;
    reg [15:0] side_first;
    reg [15:0] side_last;
    reg  [3:0] vertex_inside;
    reg  [3:0] corner_inside;
    reg  [3:0] side_exists;
    reg  [3:0] first_axis_b;
    reg  [3:0] last_axis_b;
    reg  [3:0] first_positive;
    reg  [3:0] last_positive;

    always @(*) begin
        // INSIDE TESTS
        for (k = 0; k < 4; k = k + 1) begin
            vertex_inside[k] = ~a_places[4*k] & ~a_places[4*k+2] & ~b_places[4*k] & ~b_places[4*k+2];
            corner_inside[k] = ~a_corner_places[4*k] & ~a_corner_places[4*k+2]
                             & ~b_corner_places[4*k] & ~b_corner_places[4*k+2];
        end

        // SEPARATION
        separated = all_upper(a_places) | all_lower(a_places) | all_upper(b_places) | all_lower(b_places)
                  | all_upper(a_corner_places) | all_lower(a_corner_places)
                  | all_upper(b_corner_places) | all_lower(b_corner_places);

        // CROSSINGS
        // An edge crosses a side when its ends are not both beyond the side's line on one side, and the side's
        // corners are not both beyond the edge's line on one side. That second test is |num| <= |den|.
        for (e = 0; e < 4; e = e + 1) begin
            following = (e + 1) % 4;
            for (k = 0; k < 4; k = k + 1) begin
                axis_b = (k == 0) || (k == 2);
                line_positive = (k == 1) || (k == 2);
                start_place = axis_b ? b_places[4*e +: 4] : a_places[4*e +: 4];
                end_place = axis_b ? b_places[4*following +: 4] : a_places[4*following +: 4];
                ends_apart = ~(outside_upper(start_place, line_positive) & outside_upper(end_place, line_positive))
                        & ~(outside_lower(start_place, line_positive) & outside_lower(end_place, line_positive));
                line_upper = (e == 1) || (e == 2);
                low_corner = (e % 2 == 1) ? a_corner_places[4*k +: 4] : b_corner_places[4*k +: 4];
                high_corner = (e % 2 == 1) ? a_corner_places[4*((k+1)%4) +: 4] : b_corner_places[4*((k+1)%4) +: 4];
                corners_apart = ~(outside_upper(low_corner, line_upper) & outside_upper(high_corner, line_upper))
                       & ~(outside_lower(low_corner, line_upper) & outside_lower(high_corner, line_upper));
                den = 2 * (e % 2) + (axis_b ? 1 : 0);
                change_positive = (e < 2) ? ~den_negatives[den] : den_negatives[den];
                valid[4*e+k] = ~den_zeros[den] & ends_apart & corners_apart;
                enter[4*e+k] = valid[4*e+k] & (change_positive != line_positive);
                leave[4*e+k] = valid[4*e+k] & (change_positive == line_positive);
            end
        end

        // ENDS OF PIECES
        // Edges take their lowest qualifying side, sides their lowest qualifying edge.
        for (e = 0; e < 4; e = e + 1) begin
            following = (e + 1) % 4;
            for (k = 0; k < 4; k = k + 1) begin
                edge_first[4*e+k] = ~vertex_inside[e] & enter[4*e+k];
                edge_last[4*e+k] = ~vertex_inside[following] & leave[4*e+k];
                side_first[4*e+k] = ~corner_inside[k] & leave[4*e+k];
                side_last[4*e+k] = ~corner_inside[(k+1)%4] & enter[4*e+k];
                for (lower = 0; lower < k; lower = lower + 1) begin
                    edge_first[4*e+k] = edge_first[4*e+k] & ~enter[4*e+lower];
                    edge_last[4*e+k] = edge_last[4*e+k] & ~leave[4*e+lower];
                end
                for (lower = 0; lower < e; lower = lower + 1) begin
                    side_first[4*e+k] = side_first[4*e+k] & ~leave[4*lower+k];
                    side_last[4*e+k] = side_last[4*e+k] & ~enter[4*lower+k];
                end
            end
        end

        for (k = 0; k < 4; k = k + 1) begin
            side_exists[k] = (corner_inside[k] | leave[k] | leave[4+k] | leave[8+k] | leave[12+k])
                           & (corner_inside[(k+1)%4] | enter[k] | enter[4+k] | enter[8+k] | enter[12+k]);
        end

        for (e = 0; e < 4; e = e + 1) begin
            first_axis_b[e] = edge_first[4*e] | edge_first[4*e+2];
            last_axis_b[e] = edge_last[4*e] | edge_last[4*e+2];
            first_positive[e] = edge_first[4*e+1] | edge_first[4*e+2];
            last_positive[e] = edge_last[4*e+1] | edge_last[4*e+2];
        end

        // EDGE PIECES
        count = 0;
        write_first = 16'd0;
        write_last = 16'd0;
        weights = 48'd0;
        for (e = 0; e < 4; e = e + 1) begin
            following = (e + 1) % 4;
            on_side = (den_zeros[2*(e%2)] & (a_places[4*e+1] | a_places[4*e+3]))
                    | (den_zeros[2*(e%2)+1] & (b_places[4*e+1] | b_places[4*e+3]));
            edge_exists = ~on_side & (vertex_inside[e] | (|edge_first[4*e +: 4]))
                        & (vertex_inside[following] | (|edge_last[4*e +: 4]));
            edge_whole[e] = edge_exists & vertex_inside[e] & vertex_inside[following];
            edge_mixed[e] = edge_exists & (vertex_inside[e] ^ vertex_inside[following]);
            crossed_both = edge_exists & ~vertex_inside[e] & ~vertex_inside[following];
            same_axis = (first_axis_b[e] == last_axis_b[e]);
            edge_crossed[e] = crossed_both & ~same_axis;
            crossed_first_a[e] = ~first_axis_b[e];
            mixed_next[e] = ~vertex_inside[e];
            mixed_axis_b[e] = vertex_inside[e] ? last_axis_b[e] : first_axis_b[e];
            mixed_line_negative[e] = vertex_inside[e] ? ~last_positive[e] : ~first_positive[e];
            mixed_negative[e] = vertex_inside[e] ? mixed_axis_b[e] : ~mixed_axis_b[e];
            if (edge_crossed[e]) begin
                count = count + ((first_positive[e] == last_positive[e]) ? 1 : -1) * (first_axis_b[e] ? -1 : 1);
            end
            for (k = 0; k < 4; k = k + 1) begin
                axis_b = (k == 0) || (k == 2);
                weight = 0;
                if (edge_mixed[e]) begin
                    write_first[4*e+k] = vertex_inside[e] ? edge_last[4*e+k] : edge_first[4*e+k];
                end
                if (edge_crossed[e]) begin
                    write_first[4*e+k] = (edge_first[4*e+k] | edge_last[4*e+k]) & ~axis_b;
                    write_last[4*e+k] = (edge_first[4*e+k] | edge_last[4*e+k]) & axis_b;
                end
                if (crossed_both & same_axis & edge_first[4*e+k]) begin
                    weight = weight + ((last_positive[e] ^ first_axis_b[e]) ? -1 : 1);
                end
                if (crossed_both & same_axis & edge_last[4*e+k]) begin
                    weight = weight + ((first_positive[e] ^ first_axis_b[e]) ? 1 : -1);
                end
                if (side_exists[k] & side_first[4*e+k]) begin
                    weight = weight + ((k < 2) ? -1 : 1);
                end
                if (side_exists[k] & side_last[4*e+k]) begin
                    weight = weight + ((k < 2) ? 1 : -1);
                end
                weights[3*(4*e+k) +: 3] = weight;
            end
        end

        // SIDE PIECES
        for (k = 0; k < 4; k = k + 1) begin
            if (side_exists[k]) begin
                count = count + corner_inside[k] + corner_inside[(k+1)%4];
            end
        end
        corners = count;
    end

endmodule
