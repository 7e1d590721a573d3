// Behavioural model of the kit's ICGx1 clock gate for Verilator and Icarus.
module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire ENA,
    input  wire SE,
    input  wire CLK
);

reg enable_latch;

/* verilator lint_off LATCH */
always @(CLK or ENA or SE) begin
    if (!CLK) begin
        enable_latch = ENA | SE;
    end
end
/* verilator lint_on LATCH */

assign GCLK = CLK & enable_latch;

endmodule
