// Normalised denominators of a pair and their reciprocals after one Newton step.
module clip_denominator (
    input  wire               clk,
    input  wire               absolute_load,
    input  wire signed [23:0] value,
    input  wire               normal_load,
    input  wire         [1:0] normal_index,
    input  wire               seed_load,
    input  wire         [1:0] seed_index,
    input  wire               hold_load,
    input  wire         [1:0] hold_index,
    input  wire               correction_load,
    input  wire         [1:0] correction_index,
    input  wire signed [16:0] correction,        // rnd(seed * error, 23)
    input  wire         [1:0] read_index,
    output reg         [15:0] mantissa,          // D'
    output wire        [15:0] seed,              // RECIP entry of the mantissa
    output wire        [23:0] inverse,           // about 2^39 / D' once corrected
    output wire         [4:0] position,          // leading one of |den|
    output wire         [3:0] zeros
);

    // ABSOLUTE VALUE
    // The largest denominator is q2, below 2^23 in magnitude.
    reg [22:0] absolute;

    always @(posedge clk) begin
        if (absolute_load) begin
            absolute <= value[23] ? -value[22:0] : value[22:0];
        end
    end

    // LEADING ONE AND SHIFT
    reg [4:0] leading;
    integer k;

    always @(*) begin
        leading = 5'd0;
        for (k = 1; k < 23; k = k + 1) begin
            if (absolute[k]) begin
                leading = k;
            end
        end
    end

    wire [37:0] spread = {absolute, 15'd0} >> leading;

    reg [4:0] position_store [0:3];
    reg [3:0] zero_store;

    always @(posedge clk) begin
        if (normal_load) begin
            mantissa <= spread[15:0];
            position_store[normal_index] <= leading;
            zero_store[normal_index] <= (absolute == 23'd0);
        end
    end

    // RECIPROCAL SEED
    recip_table u_recip_table (
        .index (mantissa[14:7]),
        .value (seed)
    );

    // NEWTON STEP
    // The seed waits here until its correction arrives, and is read out a step ahead of it.
    reg [23:0] inverse_store [0:3];
    reg [15:0] seed_hold;

    always @(posedge clk) begin
        if (hold_load) begin
            seed_hold <= inverse_store[hold_index][23:8];
        end
    end

    always @(posedge clk) begin
        if (seed_load) begin
            inverse_store[seed_index] <= {seed, 8'd0};
        end
        if (correction_load) begin
            inverse_store[correction_index] <= {seed_hold + {{7{correction[16]}}, correction[16:8]}, correction[7:0]};
        end
    end

    // OUTPUTS
    assign inverse = inverse_store[read_index];
    assign position = position_store[read_index];
    assign zeros = zero_store;

endmodule
