// Three rotating row slots of heatmap scores and regression bytes, two column halves each.
module row_buffers (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        cell_write,
    input  wire [1:0]  write_slot,
    input  wire [8:0]  write_col,
    input  wire [23:0] write_scores,
    input  wire [63:0] write_regression,
    input  wire        heat_read,
    input  wire [1:0]  heat_top_slot,
    input  wire [1:0]  heat_mid_slot,
    input  wire [8:0]  heat_read_col,
    input  wire        regr_read,
    input  wire [1:0]  regr_read_slot,
    input  wire [8:0]  regr_read_col,

    output wire [23:0] heat_top,
    output wire [23:0] heat_mid,
    output wire [63:0] regression
);

// MACRO CONTROLS
// Index i = 2 * slot + half. A slot is either written or read in a cycle.
wire [5:0]  write_enable;
wire [5:0]  heat_ce;
wire [5:0]  regr_ce;
wire [2:0]  write_select = {write_slot == 2'd2, write_slot == 2'd1, write_slot == 2'd0};
wire [2:0]  top_select = {heat_top_slot == 2'd2, heat_top_slot == 2'd1, heat_top_slot == 2'd0};
wire [2:0]  mid_select = {heat_mid_slot == 2'd2, heat_mid_slot == 2'd1, heat_mid_slot == 2'd0};
wire [2:0]  regr_select = {regr_read_slot == 2'd2, regr_read_slot == 2'd1, regr_read_slot == 2'd0};
wire [31:0] heat_wdata = {8'd0, write_scores};
wire [7:0]  write_addr = write_col[7:0];
wire [7:0]  heat_read_addr = heat_read_col[7:0];
wire [7:0]  regr_read_addr = regr_read_col[7:0];
wire [5:0]  write_half = write_col[8] ? 6'b101010 : 6'b010101;
wire [5:0]  heat_read_half = heat_read_col[8] ? 6'b101010 : 6'b010101;
wire [5:0]  regr_read_half = regr_read_col[8] ? 6'b101010 : 6'b010101;

genvar i;

generate
    for (i = 0; i < 6; i = i + 1) begin : gen_control
        assign write_enable[i] = cell_write & write_select[i / 2] & write_half[i];
        assign heat_ce[i] = write_enable[i] | (heat_read & (top_select[i / 2] | mid_select[i / 2]) & heat_read_half[i]);
        assign regr_ce[i] = write_enable[i] | (regr_read & regr_select[i / 2] & regr_read_half[i]);
    end
endgenerate

// HEATMAP MACROS
wire [31:0] heat_rdata_0;
wire [31:0] heat_rdata_1;
wire [31:0] heat_rdata_2;
wire [31:0] heat_rdata_3;
wire [31:0] heat_rdata_4;
wire [31:0] heat_rdata_5;

sram_256x32 u_heat_s0_h0 (
    .clk   (clk),
    .ce    (heat_ce[0]),
    .we    (write_enable[0]),
    .addr  (write_enable[0] ? write_addr : heat_read_addr),
    .wdata (heat_wdata),
    .rdata (heat_rdata_0)
);

sram_256x32 u_heat_s0_h1 (
    .clk   (clk),
    .ce    (heat_ce[1]),
    .we    (write_enable[1]),
    .addr  (write_enable[1] ? write_addr : heat_read_addr),
    .wdata (heat_wdata),
    .rdata (heat_rdata_1)
);

sram_256x32 u_heat_s1_h0 (
    .clk   (clk),
    .ce    (heat_ce[2]),
    .we    (write_enable[2]),
    .addr  (write_enable[2] ? write_addr : heat_read_addr),
    .wdata (heat_wdata),
    .rdata (heat_rdata_2)
);

sram_256x32 u_heat_s1_h1 (
    .clk   (clk),
    .ce    (heat_ce[3]),
    .we    (write_enable[3]),
    .addr  (write_enable[3] ? write_addr : heat_read_addr),
    .wdata (heat_wdata),
    .rdata (heat_rdata_3)
);

sram_256x32 u_heat_s2_h0 (
    .clk   (clk),
    .ce    (heat_ce[4]),
    .we    (write_enable[4]),
    .addr  (write_enable[4] ? write_addr : heat_read_addr),
    .wdata (heat_wdata),
    .rdata (heat_rdata_4)
);

sram_256x32 u_heat_s2_h1 (
    .clk   (clk),
    .ce    (heat_ce[5]),
    .we    (write_enable[5]),
    .addr  (write_enable[5] ? write_addr : heat_read_addr),
    .wdata (heat_wdata),
    .rdata (heat_rdata_5)
);

// REGRESSION MACROS
wire [63:0] regr_rdata_0;
wire [63:0] regr_rdata_1;
wire [63:0] regr_rdata_2;
wire [63:0] regr_rdata_3;
wire [63:0] regr_rdata_4;
wire [63:0] regr_rdata_5;

sram_256x64 u_regr_s0_h0 (
    .clk   (clk),
    .ce    (regr_ce[0]),
    .we    (write_enable[0]),
    .addr  (write_enable[0] ? write_addr : regr_read_addr),
    .wdata (write_regression),
    .rdata (regr_rdata_0)
);

sram_256x64 u_regr_s0_h1 (
    .clk   (clk),
    .ce    (regr_ce[1]),
    .we    (write_enable[1]),
    .addr  (write_enable[1] ? write_addr : regr_read_addr),
    .wdata (write_regression),
    .rdata (regr_rdata_1)
);

sram_256x64 u_regr_s1_h0 (
    .clk   (clk),
    .ce    (regr_ce[2]),
    .we    (write_enable[2]),
    .addr  (write_enable[2] ? write_addr : regr_read_addr),
    .wdata (write_regression),
    .rdata (regr_rdata_2)
);

sram_256x64 u_regr_s1_h1 (
    .clk   (clk),
    .ce    (regr_ce[3]),
    .we    (write_enable[3]),
    .addr  (write_enable[3] ? write_addr : regr_read_addr),
    .wdata (write_regression),
    .rdata (regr_rdata_3)
);

sram_256x64 u_regr_s2_h0 (
    .clk   (clk),
    .ce    (regr_ce[4]),
    .we    (write_enable[4]),
    .addr  (write_enable[4] ? write_addr : regr_read_addr),
    .wdata (write_regression),
    .rdata (regr_rdata_4)
);

sram_256x64 u_regr_s2_h1 (
    .clk   (clk),
    .ce    (regr_ce[5]),
    .we    (write_enable[5]),
    .addr  (write_enable[5] ? write_addr : regr_read_addr),
    .wdata (write_regression),
    .rdata (regr_rdata_5)
);

// READ DATA REGISTERS
reg [143:0] heat_data;
reg [383:0] regr_data;

always @(posedge clk) begin
    heat_data[23:0] <= heat_rdata_0[23:0];
    heat_data[47:24] <= heat_rdata_1[23:0];
    heat_data[71:48] <= heat_rdata_2[23:0];
    heat_data[95:72] <= heat_rdata_3[23:0];
    heat_data[119:96] <= heat_rdata_4[23:0];
    heat_data[143:120] <= heat_rdata_5[23:0];
    regr_data[63:0] <= regr_rdata_0;
    regr_data[127:64] <= regr_rdata_1;
    regr_data[191:128] <= regr_rdata_2;
    regr_data[255:192] <= regr_rdata_3;
    regr_data[319:256] <= regr_rdata_4;
    regr_data[383:320] <= regr_rdata_5;
end

// READ SELECTS
// The selects follow the address by two cycles, to the registered read data.
reg [2:0] top_index_1;
reg [2:0] mid_index_1;
reg [2:0] regr_index_1;
reg [2:0] top_index_2;
reg [2:0] mid_index_2;
reg [2:0] regr_index_2;

always @(posedge clk) begin
    top_index_1 <= {heat_top_slot, heat_read_col[8]};
    mid_index_1 <= {heat_mid_slot, heat_read_col[8]};
    regr_index_1 <= {regr_read_slot, regr_read_col[8]};
    top_index_2 <= top_index_1;
    mid_index_2 <= mid_index_1;
    regr_index_2 <= regr_index_1;
end

assign heat_top = heat_data[top_index_2 * 24 +: 24];
assign heat_mid = heat_data[mid_index_2 * 24 +: 24];
assign regression = regr_data[regr_index_2 * 64 +: 64];

endmodule
