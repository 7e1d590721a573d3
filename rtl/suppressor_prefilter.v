// Prefilter that compares one candidate with four kept bounds per cycle.
module suppressor_prefilter (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire [8:0]   snapshot,       // kept boxes that the scan covers, 1 to 256
    input  wire [2:0]   start_tag,
    input  wire [63:0]  start_bounds,
    input  wire         stall,
    input  wire         abort,
    output reg          read_enable,
    output reg  [5:0]   read_word,
    input  wire [255:0] read_data,      // bank 3 down to bank 0
    output wire         busy,
    output reg  [2:0]   tag,
    output reg          found,
    output reg  [5:0]   found_word,
    output reg  [3:0]   found_lanes
);

reg        issuing;
reg [5:0]  word;
reg [5:0]  last_word;
reg [3:0]  last_lanes;
reg [63:0] bounds;
reg [3:0]  read_lanes;
reg        data_valid;
reg [5:0]  data_word;
reg [3:0]  data_lanes;
reg        compare_valid;
reg [5:0]  compare_word;
reg [3:0]  compare_lanes;
reg [255:0] kept_bounds;

wire [8:0] last_index = snapshot - 9'd1;
wire [3:0] overlap;

// WORD SEQUENCE
always @(posedge clk) begin
    if (rst) begin
        issuing <= 1'b0;
    end else if (start) begin
        issuing <= 1'b1;
    end else if (abort) begin
        issuing <= 1'b0;
    end else if (issuing & ~stall & (word == last_word)) begin
        issuing <= 1'b0;
    end
end

always @(posedge clk) begin
    if (start) begin
        word <= 6'd0;
        last_word <= last_index[7:2];
        tag <= start_tag;
        bounds <= start_bounds;
        case (last_index[1:0])
            2'd0: last_lanes <= 4'b0001;
            2'd1: last_lanes <= 4'b0011;
            2'd2: last_lanes <= 4'b0111;
            default: last_lanes <= 4'b1111;
        endcase
    end else if (issuing & ~stall) begin
        word <= word + 6'd1;
    end
end

// BANK READ
always @(posedge clk) begin
    if (rst) begin
        read_enable <= 1'b0;
        data_valid <= 1'b0;
        compare_valid <= 1'b0;
        found <= 1'b0;
    end else begin
        read_enable <= issuing & ~stall & ~abort;
        data_valid <= read_enable;
        compare_valid <= data_valid;
        found <= compare_valid & ((overlap & compare_lanes) != 4'b0000);
    end
end

// Lanes past the snapshot hold boxes of earlier frames, or the box kept during
// this scan, which the bypass comparator covers, so the last word is masked.
always @(posedge clk) begin
    read_word <= word;
    read_lanes <= (word == last_word) ? last_lanes : 4'b1111;
    data_word <= read_word;
    data_lanes <= read_lanes;
    compare_word <= data_word;
    compare_lanes <= data_lanes;
    found_word <= compare_word;
    found_lanes <= overlap & compare_lanes;
    kept_bounds <= read_data;
end


// COMPARE
genvar lane;
generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
        suppressor_overlap u_overlap (
            .first   (bounds),
            .second  (kept_bounds[64*lane +: 64]),
            .overlap (overlap[lane])
        );
    end
endgenerate

assign busy = issuing | read_enable | data_valid | compare_valid | found;

endmodule
