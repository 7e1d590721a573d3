// Closed-interval overlap test of two axis-aligned bounds.
module suppressor_overlap (
    input  wire [63:0] first,    // {ymax, ymin, xmax, xmin}
    input  wire [63:0] second,
    output wire        overlap
);

wire signed [15:0] first_xmin = first[15:0];
wire signed [15:0] first_xmax = first[31:16];
wire signed [15:0] first_ymin = first[47:32];
wire signed [15:0] first_ymax = first[63:48];
wire signed [15:0] second_xmin = second[15:0];
wire signed [15:0] second_xmax = second[31:16];
wire signed [15:0] second_ymin = second[47:32];
wire signed [15:0] second_ymax = second[63:48];

assign overlap = (first_xmin <= second_xmax) & (second_xmin <= first_xmax) & (first_ymin <= second_ymax) & (second_ymin <= first_ymax);

endmodule
