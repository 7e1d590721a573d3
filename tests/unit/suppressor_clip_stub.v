// Clip unit stand-in with a fixed latency and a distance rule in place of the area.
module suppressor_clip_stub #(
    parameter LATENCY = 28
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        pair_start,
    input  wire        pair_cancel,
    input  wire [15:0] a_cx,
    input  wire [15:0] a_cy,
    input  wire [15:0] b_cx,
    input  wire [15:0] b_cy,
    input  wire [7:0]  iou,
    output reg         pair_busy,
    output reg         pair_done,
    output reg         pair_suppress,
    output reg         protocol_error
);

reg [7:0]  remaining;
reg        verdict;

// A pair suppresses when the centers are within iou/32 cells in the city-block sense.
function [17:0] distance;
    input [15:0] first_x;
    input [15:0] first_y;
    input [15:0] second_x;
    input [15:0] second_y;
    reg signed [16:0] dx;
    reg signed [16:0] dy;
    begin
        dx = $signed({first_x[15], first_x}) - $signed({second_x[15], second_x});
        dy = $signed({first_y[15], first_y}) - $signed({second_y[15], second_y});
        if (dx < 0) dx = -dx;
        if (dy < 0) dy = -dy;
        distance = {1'b0, dx} + {1'b0, dy};
    end
endfunction

always @(posedge clk) begin
    if (rst) begin
        pair_busy <= 1'b0;
        pair_done <= 1'b0;
        pair_suppress <= 1'b0;
        protocol_error <= 1'b0;
        remaining <= 8'd0;
    end else begin
        pair_done <= 1'b0;
        pair_suppress <= 1'b0;
        if (pair_start & pair_busy) begin
            protocol_error <= 1'b1;
        end
        if (pair_start) begin
            pair_busy <= 1'b1;
            remaining <= LATENCY - 1;
            verdict <= (distance(a_cx, a_cy, b_cx, b_cy) <= {10'd0, iou});
        end else if (pair_busy & pair_cancel) begin
            pair_busy <= 1'b0;
        end else if (pair_busy) begin
            if (remaining == 8'd1) begin
                pair_busy <= 1'b0;
                pair_done <= 1'b1;
                pair_suppress <= verdict;
            end
            remaining <= remaining - 8'd1;
        end
    end
end

endmodule
