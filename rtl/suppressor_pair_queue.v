// Queue of kept-bounds words that overlap a candidate, one lane mask per word.
module suppressor_pair_queue (
    input  wire       clk,
    input  wire       rst,
    input  wire       flush,
    input  wire       push,
    input  wire [2:0] push_tag,
    input  wire [5:0] push_word,
    input  wire [3:0] push_lanes,
    input  wire [3:0] take_lanes,    // lanes issued from the head this cycle
    input  wire       discard,
    input  wire [2:0] query_tag,
    output wire       head_valid,
    output wire [2:0] head_tag,
    output wire [5:0] head_word,
    output wire [3:0] head_lanes,
    output wire       query_hit,
    output reg  [3:0] count
);

reg [7:0] entry_valid;
reg [2:0] entry_tag [0:7];
reg [5:0] entry_word [0:7];
reg [3:0] entry_lanes [0:7];
reg [2:0] read_pointer;
reg [2:0] write_pointer;
wire [7:0] tag_match;
integer i;

// HEAD
assign head_valid = entry_valid[read_pointer];
assign head_tag = entry_tag[read_pointer];
assign head_word = entry_word[read_pointer];
assign head_lanes = entry_lanes[read_pointer];

wire [3:0] remaining = head_lanes & ~take_lanes;
wire take = head_valid & (take_lanes != 4'b0000);
wire pop = head_valid & (discard | (take & (remaining == 4'b0000)));

// TAG SEARCH
assign query_hit = |tag_match;

// POINTERS
always @(posedge clk) begin
    if (rst | flush) begin
        entry_valid <= 8'b0;
        read_pointer <= 3'd0;
        write_pointer <= 3'd0;
        count <= 4'd0;
    end else begin
        if (push) begin
            entry_valid[write_pointer] <= 1'b1;
            write_pointer <= write_pointer + 3'd1;
        end
        if (pop) begin
            entry_valid[read_pointer] <= 1'b0;
            read_pointer <= read_pointer + 3'd1;
        end
        if (push & ~pop) begin
            count <= count + 4'd1;
        end else if (pop & ~push) begin
            count <= count - 4'd1;
        end
    end
end

// ENTRIES
genvar n;
generate
    for (n = 0; n < 8; n = n + 1) begin : gen_match
        assign tag_match[n] = entry_valid[n] & (entry_tag[n] == query_tag);
    end
endgenerate

always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1) begin
        if (push && (write_pointer == i[2:0])) begin
            entry_tag[i] <= push_tag;
            entry_word[i] <= push_word;
            entry_lanes[i] <= push_lanes;
        end else if (take && (read_pointer == i[2:0])) begin
            entry_lanes[i] <= remaining;
        end
    end
end

endmodule
