// One corner coordinate of a pair per cycle, then its place against the bound of the other box.
module clip_vertex (
    input  wire               clk,
    input  wire               load,
    input  wire signed [25:0] base,
    input  wire signed [23:0] first,
    input  wire               first_negative,
    input  wire signed [23:0] second,
    input  wire               second_negative,
    input  wire        [20:0] bound,
    output reg  signed [26:0] value,
    output wire         [3:0] place   // above, at top, below, at bottom
);

    // COORDINATE
    // The signs come from flip-flops. The two carries of the negated terms enter as the free low bit of the carry
    // row and as the adder's carry in.
    wire [26:0] base_term = {base[25], base};
    wire [26:0] first_term = {{3{first[23]}}, first} ^ {27{first_negative}};
    wire [26:0] second_term = {{3{second[23]}}, second} ^ {27{second_negative}};

    // Carry-save stage
    wire [26:0] save_sum = base_term ^ first_term ^ second_term;
    wire [26:0] save_carry = (base_term & first_term) | (base_term & second_term) | (first_term & second_term);

    always @(posedge clk) begin
        if (load) begin
            value <= save_sum + {save_carry[25:0], first_negative} + second_negative;
        end
    end

    // PLACE
    wire signed [26:0] top = {6'd0, bound};
    wire signed [26:0] bottom = -top;

    assign place[0] = (value > top);
    assign place[1] = (value == top);
    assign place[2] = (value < bottom);
    assign place[3] = (value == bottom);

endmodule
