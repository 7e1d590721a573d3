// Occupancy bitmap over the 256 scores with a two-stage priority encoder.
module sorter_bitmap #(
    parameter HIGHEST = 0
) (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear_all,
    input  wire         load_enable,
    input  wire [255:0] load_bits,
    input  wire         set_enable,
    input  wire [7:0]   set_index,
    input  wire         clear_enable,
    input  wire [7:0]   clear_index,
    output reg  [255:0] bits,
    output wire         any,
    output reg  [7:0]   pick,
    output wire         pick_valid
);

// GROUP SUMMARY
reg  [15:0]  group_any;    // one bit per 16 scores, always in step with bits
reg  [3:0]   pick_group;
reg  [15:0]  pick_word;
reg          changed_1;    // bits changed at the last edge
reg          changed_2;    // bits changed at the edge before

wire [255:0] set_mask;
wire [255:0] clear_mask;
wire [255:0] bits_next;
wire         update;
reg  [15:0]  group_next;
reg  [15:0]  group_choice;
reg  [255:0] group_words;
reg  [15:0]  word_next;
integer      g;

function [3:0] encode;
    input [15:0] word;
    integer j;
    begin
        encode = 4'd0;
        if (HIGHEST) begin
            for (j = 0; j < 16; j = j + 1)
                if (word[j])
                    encode = j[3:0];
        end else begin
            for (j = 15; j >= 0; j = j - 1)
                if (word[j])
                    encode = j[3:0];
        end
    end
endfunction

assign set_mask = set_enable ? (256'd1 << set_index) : 256'd0;
assign clear_mask = clear_enable ? (256'd1 << clear_index) : 256'd0;
assign bits_next = clear_all ? 256'd0 : (load_enable ? load_bits : ((bits & ~clear_mask) | set_mask));
assign update = clear_all | load_enable | set_enable | clear_enable;

always @(*) begin
    for (g = 0; g < 16; g = g + 1)
        group_next[g] = |bits_next[16 * g +: 16];
end

always @(posedge clk) begin
    if (rst) begin
        bits <= 256'd0;
        group_any <= 16'd0;
    end else begin
        bits <= bits_next;
        group_any <= group_next;
    end
end

assign any = |group_any;

// ENCODER
// The word is selected by a one-hot form of the group that encode picks, group 0 when none is set, so that no
// binary select fans out over the 256 bits.
always @(*) begin
    for (g = 0; g < 16; g = g + 1) begin
        if (HIGHEST)
            group_choice[g] = (group_any[g] || (g == 0 && group_any == 16'd0)) && ((group_any >> g) >> 1) == 16'd0;
        else
            group_choice[g] = (group_any[g] || (g == 0 && group_any == 16'd0)) && (group_any << (16 - g)) == 16'd0;
    end
end

always @(*) begin
    for (g = 0; g < 16; g = g + 1)
        group_words[16 * g +: 16] = bits[16 * g +: 16] & {16{group_choice[g]}};
    word_next = 16'd0;
    for (g = 0; g < 16; g = g + 1)
        word_next = word_next | group_words[16 * g +: 16];
end

// The pick lags bits by two edges, so users wait for pick_valid after every change.
always @(posedge clk) begin
    pick_group <= encode(group_any);
    pick_word <= word_next;
    pick <= {pick_group, encode(pick_word)};
end

always @(posedge clk) begin
    if (rst) begin
        changed_1 <= 1'b1;
        changed_2 <= 1'b1;
    end else begin
        changed_1 <= update;
        changed_2 <= changed_1;
    end
end

assign pick_valid = ~changed_1 & ~changed_2;

endmodule
