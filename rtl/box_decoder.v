// Decodes walked candidates into rotated boxes with their area and bounds.
module box_decoder (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         walk_valid,
    input  wire         walk_end,
    input  wire [91:0]  walk_data,
    output wire         walk_ready,
    input  wire         box_ready,
    output reg          box_valid,
    output reg          box_end,
    output reg  [15:0]  box_cx,
    output reg  [15:0]  box_cy,
    output reg  [15:0]  box_ux,
    output reg  [15:0]  box_uy,
    output reg  [15:0]  box_vx,
    output reg  [15:0]  box_vy,
    output reg  [31:0]  box_area,
    output reg  [15:0]  box_xmin,
    output reg  [15:0]  box_xmax,
    output reg  [15:0]  box_ymin,
    output reg  [15:0]  box_ymax,
    output reg  [11:0]  box_size_z,
    output reg  [7:0]   box_pos_z,
    output reg  [7:0]   box_score,
    output reg  [1:0]   box_class
);

// PIPELINE CONTROL
wire               advance;
reg                input_full;
reg                input_end;
reg  [91:0]        input_data;
reg  [10:1]        stage_valid;
reg  [10:1]        stage_end;

// CANDIDATE FIELDS
wire [8:0]         input_col;
wire [8:0]         input_row;
wire [7:0]         input_off_x;
wire [7:0]         input_off_y;
wire signed [7:0]  input_sin;
wire signed [7:0]  input_cos;
wire [25:0]        input_tail;     // log_h, pos_z, score, class

// CENTER AND SQUARES
reg  [15:0]        s1_cx;
reg  [15:0]        s1_cy;
reg  [15:0]        s1_sin_square;
reg  [15:0]        s1_cos_square;
wire signed [15:0] sin_square;
wire signed [15:0] cos_square;

// NORMALISATION
reg  [15:0]        s2_norm;
reg  [2:0]         s3_shift;
reg  [7:0]         s3_index;
reg                s3_zero;
reg  [2:0]         norm_shift;
wire [15:0]        norm_scaled;
wire [10:0]        rsqrt_value;
reg  [10:0]        s4_rsqrt;
reg  [2:0]         s4_shift;
reg                s4_zero;
reg  signed [19:0] s5_cos_product;
reg  signed [19:0] s5_sin_product;
reg  [2:0]         s5_shift;
reg                s5_zero;
reg  signed [26:0] s6_cos_shifted;
reg  signed [26:0] s6_sin_shifted;
reg                s6_zero;
wire signed [19:0] cos_rounded;
wire signed [19:0] sin_rounded;
reg  signed [11:0] s7_cs;
reg  signed [11:0] s7_sn;

// HALF-AXIS VECTORS
wire [14:0]        half_len_value;
wire [14:0]        half_wid_value;
reg  [10:0]        s7_half_len;    // largest table entry 1862
reg  [9:0]         s7_half_wid;    // largest table entry 815
reg  signed [22:0] s8_ux_product;
reg  signed [22:0] s8_uy_product;
reg  signed [22:0] s8_vx_product;
reg  signed [22:0] s8_vy_product;
wire signed [12:0] ux_rounded;
wire signed [12:0] uy_rounded;
wire signed [12:0] vx_rounded;
wire signed [12:0] vy_rounded;
reg  signed [12:0] s9_ux;
reg  signed [12:0] s9_uy;
reg  signed [12:0] s9_vx;
reg  signed [12:0] s9_vy;

// AREA AND EXTENT
reg  signed [15:0] s10_ux;
reg  signed [15:0] s10_uy;
reg  signed [15:0] s10_vx;
reg  signed [15:0] s10_vy;
reg  [23:0]        s10_k_first;
reg  [23:0]        s10_k_second;
reg  [15:0]        s10_extent_x;
reg  [15:0]        s10_extent_y;
wire signed [31:0] k_first;
wire signed [31:0] k_second;
wire [12:0]        abs_ux;
wire [12:0]        abs_uy;
wire [12:0]        abs_vx;
wire [12:0]        abs_vy;
wire [23:0]        quarter_area;
wire [11:0]        size_z_value;

// PASS-THROUGH FIELDS
reg  [26*10-1:0]   carry_tail;     // stages 1 to 10
reg  [32*9-1:0]    carry_center;   // cx and cy, stages 2 to 10
reg  [16*6-1:0]    carry_size;     // log_l and log_w, stages 1 to 6
reg  [16*4-1:0]    carry_heading;  // sin and cos, stages 1 to 4
wire [25:0]        tail_10;
wire [31:0]        center_10;
wire [15:0]        size_6;
wire [15:0]        heading_4;

// A stalled output holds the whole pipeline, bubbles included.
assign advance = ~box_valid | box_ready;

// INPUT REGISTER
// walk_ready comes from a flop to keep the sorter's store enables off the
// decoder's stall path, which limits intake to one candidate every two cycles.
assign walk_ready = ~input_full;

always @(posedge clk) begin
    if (rst)
        input_full <= 1'b0;
    else if (walk_valid & ~input_full)
        input_full <= 1'b1;
    else if (advance)
        input_full <= 1'b0;
end

always @(posedge clk) begin
    if (walk_valid & ~input_full)
        input_data <= walk_data;
end

assign input_col = input_data[8:0];
assign input_row = input_data[17:9];
assign input_off_x = input_data[35:28];
assign input_off_y = input_data[43:36];
assign input_sin = input_data[83:76];
assign input_cos = input_data[91:84];
assign input_tail = {input_data[75:68], input_data[51:44], input_data[27:20], input_data[19:18]};

// VALID CHAIN
always @(posedge clk) begin
    if (rst) begin
        input_end <= 1'b0;
        stage_valid <= 10'd0;
        stage_end <= 10'd0;
        box_valid <= 1'b0;
        box_end <= 1'b0;
    end else begin
        if (walk_valid & ~input_full)
            input_end <= walk_end;
        if (advance) begin
            stage_valid <= {stage_valid[9:1], input_full};
            stage_end <= {stage_end[9:1], input_end};
            box_valid <= stage_valid[10];
            box_end <= stage_end[10];
        end
    end
end

always @(posedge clk) begin
    if (advance) begin
        carry_tail <= {carry_tail[26*9-1:0], input_tail};
        carry_center <= {carry_center[32*8-1:0], s1_cy, s1_cx};
        carry_size <= {carry_size[16*5-1:0], input_data[67:52]};
        carry_heading <= {carry_heading[16*3-1:0], input_cos, input_sin};
    end
end

assign tail_10 = carry_tail[26*9 +: 26];
assign center_10 = carry_center[32*8 +: 32];
assign size_6 = carry_size[16*5 +: 16];
assign heading_4 = carry_heading[16*3 +: 16];

// STAGE 1 CENTER AND SQUARES
assign sin_square = input_sin * input_sin;
assign cos_square = input_cos * input_cos;

always @(posedge clk) begin
    if (advance) begin
        s1_cx <= {2'b00, input_col, 5'd16} + {{10{input_off_x[7]}}, input_off_x[7:2]};
        s1_cy <= {2'b00, input_row, 5'd16} + {{10{input_off_y[7]}}, input_off_y[7:2]};
        s1_sin_square <= sin_square;
        s1_cos_square <= cos_square;
    end
end

// STAGE 2 SQUARED NORM
always @(posedge clk) begin
    if (advance)
        s2_norm <= s1_sin_square + s1_cos_square;
end

// STAGE 3 TABLE INDEX
always @(*) begin
    norm_shift = 3'd7;
    if (s2_norm[1:0] != 2'b00)
        norm_shift = 3'd7;
    if (s2_norm[3:2] != 2'b00)
        norm_shift = 3'd6;
    if (s2_norm[5:4] != 2'b00)
        norm_shift = 3'd5;
    if (s2_norm[7:6] != 2'b00)
        norm_shift = 3'd4;
    if (s2_norm[9:8] != 2'b00)
        norm_shift = 3'd3;
    if (s2_norm[11:10] != 2'b00)
        norm_shift = 3'd2;
    if (s2_norm[13:12] != 2'b00)
        norm_shift = 3'd1;
    if (s2_norm[15:14] != 2'b00)
        norm_shift = 3'd0;
end

assign norm_scaled = s2_norm << {norm_shift, 1'b0};

always @(posedge clk) begin
    if (advance) begin
        s3_shift <= norm_shift;
        s3_index <= norm_scaled[15:8];
        s3_zero <= s2_norm == 16'd0;
    end
end

// STAGE 4 RECIPROCAL SQUARE ROOT
rsqrt_table u_rsqrt_table (
    .index (s3_index),
    .value (rsqrt_value)
);

always @(posedge clk) begin
    if (advance) begin
        s4_rsqrt <= rsqrt_value;
        s4_shift <= s3_shift;
        s4_zero <= s3_zero;
    end
end

// STAGE 5 SCALED HEADING
always @(posedge clk) begin
    if (advance) begin
        s5_cos_product <= $signed(heading_4[15:8]) * $signed({1'b0, s4_rsqrt});
        s5_sin_product <= $signed(heading_4[7:0]) * $signed({1'b0, s4_rsqrt});
        s5_shift <= s4_shift;
        s5_zero <= s4_zero;
    end
end

// STAGE 6 EXPONENT SHIFT
always @(posedge clk) begin
    if (advance) begin
        s6_cos_shifted <= {{7{s5_cos_product[19]}}, s5_cos_product} << s5_shift;
        s6_sin_shifted <= {{7{s5_sin_product[19]}}, s5_sin_product} << s5_shift;
        s6_zero <= s5_zero;
    end
end

// STAGE 7 ROUND AND CLAMP
// Rounding to nearest is the floor plus the first dropped bit.
assign cos_rounded = s6_cos_shifted[26:7] + {19'd0, s6_cos_shifted[6]};
assign sin_rounded = s6_sin_shifted[26:7] + {19'd0, s6_sin_shifted[6]};

half_len_table u_half_len_table (
    .index (size_6[7:0]),
    .value (half_len_value)
);

half_wid_table u_half_wid_table (
    .index (size_6[15:8]),
    .value (half_wid_value)
);

always @(posedge clk) begin
    if (advance) begin
        if (s6_zero)
            s7_cs <= 12'sd1024;
        else if (cos_rounded > 20'sd1024)
            s7_cs <= 12'sd1024;
        else if (cos_rounded < -20'sd1024)
            s7_cs <= -12'sd1024;
        else
            s7_cs <= cos_rounded[11:0];

        if (s6_zero)
            s7_sn <= 12'sd0;
        else if (sin_rounded > 20'sd1024)
            s7_sn <= 12'sd1024;
        else if (sin_rounded < -20'sd1024)
            s7_sn <= -12'sd1024;
        else
            s7_sn <= sin_rounded[11:0];

        s7_half_len <= half_len_value[10:0];
        s7_half_wid <= half_wid_value[9:0];
    end
end

// STAGE 8 VECTOR PRODUCTS
always @(posedge clk) begin
    if (advance) begin
        s8_ux_product <= $signed({1'b0, s7_half_len}) * s7_cs;
        s8_uy_product <= $signed({1'b0, s7_half_len}) * s7_sn;
        s8_vx_product <= $signed({1'b0, s7_half_wid}) * s7_sn;
        s8_vy_product <= $signed({1'b0, s7_half_wid}) * s7_cs;
    end
end

// STAGE 9 VECTOR ROUNDING
// vx is the negated rounded product, which differs from rounding the negated
// product when the dropped bits are exactly one half.
assign ux_rounded = s8_ux_product[22:10] + {12'd0, s8_ux_product[9]};
assign uy_rounded = s8_uy_product[22:10] + {12'd0, s8_uy_product[9]};
assign vx_rounded = s8_vx_product[22:10] + {12'd0, s8_vx_product[9]};
assign vy_rounded = s8_vy_product[22:10] + {12'd0, s8_vy_product[9]};

always @(posedge clk) begin
    if (advance) begin
        s9_ux <= ux_rounded;
        s9_uy <= uy_rounded;
        s9_vx <= -vx_rounded;
        s9_vy <= vy_rounded;
    end
end

// STAGE 10 CROSS PRODUCTS AND EXTENTS
// The table bounds keep u within 12 bits and v within 11 bits, and K below 2^22.
assign k_first = $signed(s9_ux[11:0]) * $signed(s9_vy[10:0]);
assign k_second = $signed(s9_uy[11:0]) * $signed(s9_vx[10:0]);
assign abs_ux = s9_ux[12] ? -s9_ux : s9_ux;
assign abs_uy = s9_uy[12] ? -s9_uy : s9_uy;
assign abs_vx = s9_vx[12] ? -s9_vx : s9_vx;
assign abs_vy = s9_vy[12] ? -s9_vy : s9_vy;

always @(posedge clk) begin
    if (advance) begin
        s10_ux <= {{3{s9_ux[12]}}, s9_ux};
        s10_uy <= {{3{s9_uy[12]}}, s9_uy};
        s10_vx <= {{3{s9_vx[12]}}, s9_vx};
        s10_vy <= {{3{s9_vy[12]}}, s9_vy};
        s10_k_first <= k_first[23:0];
        s10_k_second <= k_second[23:0];
        s10_extent_x <= {3'd0, abs_ux} + {3'd0, abs_vx};
        s10_extent_y <= {3'd0, abs_uy} + {3'd0, abs_vy};
    end
end

// STAGE 11 AREA, BOUNDS AND HEIGHT
assign quarter_area = s10_k_first - s10_k_second;

size_z_table u_size_z_table (
    .index (tail_10[25:18]),
    .value (size_z_value)
);

always @(posedge clk) begin
    if (advance) begin
        box_cx <= center_10[15:0];
        box_cy <= center_10[31:16];
        box_ux <= s10_ux;
        box_uy <= s10_uy;
        box_vx <= s10_vx;
        box_vy <= s10_vy;
        box_area <= {6'd0, quarter_area, 2'b00};
        box_xmin <= center_10[15:0] - s10_extent_x;
        box_xmax <= center_10[15:0] + s10_extent_x;
        box_ymin <= center_10[31:16] - s10_extent_y;
        box_ymax <= center_10[31:16] + s10_extent_y;
        box_size_z <= size_z_value;
        box_pos_z <= tail_10[17:10];
        box_score <= tail_10[9:2];
        box_class <= tail_10[1:0];
    end
end

endmodule
