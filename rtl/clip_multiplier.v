// Shared 17 by 25 bit multiplier of the clipping unit, as registered 17 by 12 and 17 by 14 bit parts.
module clip_multiplier (
    input  wire               clk,
    input  wire               factor_load,
    input  wire signed [16:0] factor_next,
    input  wire               low_load,
    input  wire signed [11:0] low_next,
    input  wire               high_load,
    input  wire signed [13:0] high_next,
    input  wire               product_load,
    input  wire        [13:0] round,
    input  wire               result_load,
    output reg  signed [27:0] low_product,    // factor times low part
    output reg  signed [29:0] high_product,   // factor times high part
    output wire signed [30:0] sum,            // high + (low >>> 11) + round
    output reg         [41:0] result          // registered sum above the low 11 bits
);

    // OPERANDS
    reg signed [16:0] factor;
    reg signed [11:0] low_part;
    reg signed [13:0] high_part;

    always @(posedge clk) begin
        if (factor_load) begin
            factor <= factor_next;
        end
        if (low_load) begin
            low_part <= low_next;
        end
        if (high_load) begin
            high_part <= high_next;
        end
    end

    // PARTIAL PRODUCTS
    // Every use keeps the low part below 2^27 and the high part below 2^29 in magnitude.
    wire signed [28:0] low_full = factor * low_part;
    wire signed [30:0] high_full = factor * high_part;

    always @(posedge clk) begin
        if (product_load) begin
            low_product <= low_full[27:0];
            high_product <= high_full[29:0];
        end
    end

    // SUM OF PARTS
    wire [30:0] high_term = {high_product[29], high_product};
    wire [30:0] low_term = {{14{low_product[27]}}, low_product[27:11]};
    wire [30:0] round_term = {17'd0, round};

    // Carry-save stage
    wire [30:0] save_sum = high_term ^ low_term ^ round_term;
    wire [30:0] save_carry = (high_term & low_term) | (high_term & round_term) | (low_term & round_term);

    assign sum = save_sum + {save_carry[29:0], 1'b0};

    always @(posedge clk) begin
        if (result_load) begin
            result <= {sum, low_product[10:0]};
        end
    end

endmodule
