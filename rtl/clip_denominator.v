// Normalises the four edge denominators of a pair and looks up their reciprocals.
module clip_denominator (
    input  wire               clk,
    input  wire               load,
    input  wire         [1:0] index,
    input  wire signed [23:0] value,
    output wire        [95:0] magnitudes,   // 2|value| per entry, 24 bits each
    output wire        [19:0] shifts,       // leading one of the magnitude, 5 bits each
    output wire         [3:0] negatives,
    output wire         [3:0] zeros,
    output wire        [63:0] reciprocals   // RECIP entry, 16 bits each
);

    // ABSOLUTE VALUE
    // The largest slope is 2 q2, below 2^24, so |value| fits 23 bits.
    reg        [22:0] absolute;
    reg               absolute_negative;
    reg         [1:0] absolute_index;
    reg               absolute_valid;

    always @(posedge clk) begin
        if (load) begin
            absolute <= value[23] ? -value[22:0] : value[22:0];
            absolute_negative <= value[23];
            absolute_index <= index;
        end
    end

    always @(posedge clk) begin
        absolute_valid <= load;
    end

    // LEADING ONE AND TABLE ADDRESS
    wire [23:0] doubled = {absolute, 1'b0};

    reg [4:0] leading;
    integer k;

    always @(*) begin
        leading = 5'd0;
        for (k = 1; k < 24; k = k + 1) begin
            if (doubled[k]) begin
                leading = k;
            end
        end
    end

    wire [34:0] normalised = {doubled, 11'b0} >> leading;

    reg  [7:0] address;
    reg  [1:0] address_index;
    reg        address_valid;

    reg [23:0] magnitude_store [0:3];
    reg  [4:0] shift_store [0:3];
    reg  [3:0] negative_store;
    reg  [3:0] zero_store;

    always @(posedge clk) begin
        if (absolute_valid) begin
            address <= normalised[10:3];
            address_index <= absolute_index;
            magnitude_store[absolute_index] <= doubled;
            shift_store[absolute_index] <= leading;
            negative_store[absolute_index] <= absolute_negative;
            zero_store[absolute_index] <= (absolute == 23'd0);
        end
    end

    always @(posedge clk) begin
        address_valid <= absolute_valid;
    end

    // RECIPROCAL TABLE
    wire [15:0] table_value;

    recip_table u_recip_table (
        .index (address),
        .value (table_value)
    );

    reg [15:0] reciprocal_store [0:3];

    always @(posedge clk) begin
        if (address_valid) begin
            reciprocal_store[address_index] <= table_value;
        end
    end

    // OUTPUTS
    genvar i;

    generate
        for (i = 0; i < 4; i = i + 1) begin : gen_entry
            assign magnitudes[24*i +: 24] = magnitude_store[i];
            assign shifts[5*i +: 5] = shift_store[i];
            assign reciprocals[16*i +: 16] = reciprocal_store[i];
        end
    endgenerate

    assign negatives = negative_store;
    assign zeros = zero_store;

endmodule
