// Normalises the four edge denominators of a pair and looks up their reciprocals.
module clip_denominator (
    input  wire               clk,
    input  wire               load,
    input  wire         [1:0] index,
    input  wire signed [33:0] value,
    output wire       [139:0] magnitudes,   // 2|value| per entry, 35 bits each
    output wire        [23:0] shifts,       // leading one of the magnitude, 6 bits each
    output wire         [3:0] negatives,
    output wire         [3:0] zeros,
    output wire        [63:0] reciprocals   // RECIP entry, 16 bits each
);

    // ABSOLUTE VALUE
    reg        [33:0] absolute;
    reg               absolute_negative;
    reg         [1:0] absolute_index;
    reg               absolute_valid;

    always @(posedge clk) begin
        absolute <= value[33] ? -value : value;
        absolute_negative <= value[33];
        absolute_index <= index;
        absolute_valid <= load;
    end

    // LEADING ONE AND TABLE ADDRESS
    wire [34:0] doubled = {absolute, 1'b0};

    reg [5:0] leading;
    integer k;

    always @(*) begin
        leading = 6'd0;
        for (k = 1; k < 35; k = k + 1) begin
            if (doubled[k]) begin
                leading = k;
            end
        end
    end

    wire [45:0] normalised = {doubled, 11'b0} >> leading;

    reg  [7:0] address;
    reg  [1:0] address_index;
    reg        address_valid;

    reg [34:0] magnitude_store [0:3];
    reg  [5:0] shift_store [0:3];
    reg  [3:0] negative_store;
    reg  [3:0] zero_store;

    always @(posedge clk) begin
        address <= normalised[10:3];
        address_index <= absolute_index;
        address_valid <= absolute_valid;
        if (absolute_valid) begin
            magnitude_store[absolute_index] <= doubled;
            shift_store[absolute_index] <= leading;
            negative_store[absolute_index] <= absolute_negative;
            zero_store[absolute_index] <= (absolute == 34'd0);
        end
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
            assign magnitudes[35*i +: 35] = magnitude_store[i];
            assign shifts[6*i +: 6] = shift_store[i];
            assign reciprocals[16*i +: 16] = reciprocal_store[i];
        end
    endgenerate

    assign negatives = negative_store;
    assign zeros = zero_store;

endmodule
