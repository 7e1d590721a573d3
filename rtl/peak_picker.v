// Three-class 3x3 peak picker that feeds the candidate queue.
module peak_picker (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         column_shift,
    input  wire         column_top_pad,
    input  wire         column_mid_pad,
    input  wire [23:0]  column_bottom,
    input  wire         window_valid,
    input  wire         window_left_pad,
    input  wire         window_right_pad,
    input  wire [8:0]   window_row,
    input  wire [8:0]   window_col,
    input  wire [23:0]  window_thresholds,
    input  wire         frame_end,
    input  wire [72:0]  frame_end_record,

    input  wire [23:0]  heat_top,
    input  wire [23:0]  heat_mid,
    input  wire [63:0]  regression,

    output reg          cand_valid,
    output reg          cand_eof,
    output reg  [100:0] cand_data
);

// ISSUE TO READ DATA
reg        s1_shift;
reg        s1_top_pad;
reg        s1_mid_pad;
reg [23:0] s1_bottom;
reg        s1_window;
reg        s1_left_pad;
reg        s1_right_pad;
reg [8:0]  s1_row;
reg [8:0]  s1_col;
reg [23:0] s1_thresholds;
reg        s1_end;

reg        s2_shift;
reg        s2_top_pad;
reg        s2_mid_pad;
reg [23:0] s2_bottom;
reg        s2_window;
reg        s2_left_pad;
reg        s2_right_pad;
reg [8:0]  s2_row;
reg [8:0]  s2_col;
reg [23:0] s2_thresholds;
reg        s2_end;

always @(posedge clk) begin
    if (rst) begin
        s1_shift <= 1'b0;
        s1_window <= 1'b0;
        s1_end <= 1'b0;
        s2_shift <= 1'b0;
        s2_window <= 1'b0;
        s2_end <= 1'b0;
    end else begin
        s1_shift <= column_shift;
        s1_window <= window_valid;
        s1_end <= frame_end;
        s2_shift <= s1_shift;
        s2_window <= s1_window;
        s2_end <= s1_end;
    end
end

always @(posedge clk) begin
    s1_top_pad <= column_top_pad;
    s1_mid_pad <= column_mid_pad;
    s1_bottom <= column_bottom;
    s1_left_pad <= window_left_pad;
    s1_right_pad <= window_right_pad;
    s1_row <= window_row;
    s1_col <= window_col;
    s1_thresholds <= window_thresholds;
    s2_top_pad <= s1_top_pad;
    s2_mid_pad <= s1_mid_pad;
    s2_bottom <= s1_bottom;
    s2_left_pad <= s1_left_pad;
    s2_right_pad <= s1_right_pad;
    s2_row <= s1_row;
    s2_col <= s1_col;
    s2_thresholds <= s1_thresholds;
end

// The record is taken when the end-of-frame event issues. The next one comes
// a whole frame later, long after this one has left stage 4.
reg [72:0] end_record;

always @(posedge clk) begin
    if (frame_end) begin
        end_record <= frame_end_record;
    end
end

// COLUMN SHIFT REGISTER
// Each column is {bottom, mid, top}, each row {class 2, class 1, class 0}.
reg  [71:0] column_left;
reg  [71:0] column_centre;
reg  [71:0] column_right;
wire [23:0] new_top = s2_top_pad ? 24'd0 : heat_top;
wire [23:0] new_mid = s2_mid_pad ? 24'd0 : heat_mid;

always @(posedge clk) begin
    if (s2_shift) begin
        column_left <= column_centre;
        column_centre <= column_right;
        column_right <= {s2_bottom, new_mid, new_top};
    end
end

reg        s3_window;
reg        s3_left_pad;
reg        s3_right_pad;
reg [8:0]  s3_row;
reg [8:0]  s3_col;
reg [23:0] s3_thresholds;
reg [63:0] s3_regression;
reg        s3_end;

always @(posedge clk) begin
    if (rst) begin
        s3_window <= 1'b0;
        s3_end <= 1'b0;
    end else begin
        s3_window <= s2_window;
        s3_end <= s2_end;
    end
end

always @(posedge clk) begin
    s3_left_pad <= s2_left_pad;
    s3_right_pad <= s2_right_pad;
    s3_row <= s2_row;
    s3_col <= s2_col;
    s3_thresholds <= s2_thresholds;
    s3_regression <= regression;
end

// WINDOW COMPARE
// A class peaks when its centre score beats the four earlier neighbours, is at
// least each later neighbour and reaches the threshold. Padding is score 0.
wire [71:0] left = s3_left_pad ? 72'd0 : column_left;
wire [71:0] right = s3_right_pad ? 72'd0 : column_right;
wire [2:0]  peak;

genvar k;

generate
    for (k = 0; k < 3; k = k + 1) begin : gen_class
        wire [7:0] centre = column_centre[24 + 8 * k +: 8];
        wire       above_earlier = (centre > left[8 * k +: 8]) & (centre > column_centre[8 * k +: 8]) & (centre > right[8 * k +: 8]) & (centre > left[24 + 8 * k +: 8]);
        wire       above_later = (centre >= right[24 + 8 * k +: 8]) & (centre >= left[48 + 8 * k +: 8]) & (centre >= column_centre[48 + 8 * k +: 8]) & (centre >= right[48 + 8 * k +: 8]);
        wire       above_threshold = (centre >= s3_thresholds[8 * k +: 8]);
        assign peak[k] = s3_window & above_earlier & above_later & above_threshold;
    end
endgenerate

reg [2:0]  s4_peak;
reg [23:0] s4_scores;
reg [8:0]  s4_row;
reg [8:0]  s4_col;
reg [63:0] s4_regression;
reg        s4_end;

always @(posedge clk) begin
    if (rst) begin
        s4_peak <= 3'd0;
        s4_end <= 1'b0;
    end else begin
        s4_peak <= peak;
        s4_end <= s3_end;
    end
end

always @(posedge clk) begin
    s4_scores <= column_centre[47:24];
    s4_row <= s3_row;
    s4_col <= s3_col;
    s4_regression <= s3_regression;
end

// BEST CLASS
// Highest score wins, equal scores go to the lower class.
wire [7:0] score0 = s4_scores[7:0];
wire [7:0] score1 = s4_scores[15:8];
wire [7:0] score2 = s4_scores[23:16];
wire       pick0 = s4_peak[0] & (~s4_peak[1] | (score0 >= score1)) & (~s4_peak[2] | (score0 >= score2));
wire       pick1 = s4_peak[1] & ~pick0 & (~s4_peak[2] | (score1 >= score2));
wire       found = |s4_peak;
wire [1:0] best_class = pick0 ? 2'd0 : (pick1 ? 2'd1 : 2'd2);
wire [7:0] best_score = pick0 ? score0 : (pick1 ? score1 : score2);
wire [100:0] candidate = {9'd0, s4_regression, best_score, best_class, s4_row, s4_col};

// PEAK COUNT
// A candidate that shares a slot with an end-of-frame entry is the next
// frame's, so it starts the new count.
reg [17:0] peaks;

always @(posedge clk) begin
    if (rst) begin
        peaks <= 18'd0;
    end else if (s4_end) begin
        peaks <= {17'd0, found};
    end else if (found & ~&peaks) begin
        peaks <= peaks + 18'd1;
    end
end

// QUEUE OUTPUT
// An end-of-frame entry goes ahead of a candidate from the same slot, which
// waits one cycle in the skid. The skid then drains on the next slot without a
// candidate. One comes before the following end-of-frame entry, because no class
// peaks in two neighbouring cells, so one cell of every 2x2 block is empty.
reg         skid_valid;
reg [100:0] skid_data;
wire [100:0] end_entry = {10'd0, peaks, end_record};

always @(posedge clk) begin
    if (rst) begin
        skid_valid <= 1'b0;
    end else if (skid_valid) begin
        skid_valid <= found;
    end else begin
        skid_valid <= found & s4_end;
    end
end

always @(posedge clk) begin
    if (found) begin
        skid_data <= candidate;
    end
end

always @(posedge clk) begin
    if (rst) begin
        cand_valid <= 1'b0;
        cand_eof <= 1'b0;
    end else begin
        cand_valid <= skid_valid | s4_end | found;
        cand_eof <= ~skid_valid & s4_end;
    end
end

always @(posedge clk) begin
    if (skid_valid) begin
        cand_data <= skid_data;
    end else if (s4_end) begin
        cand_data <= end_entry;
    end else begin
        cand_data <= candidate;
    end
end

endmodule
