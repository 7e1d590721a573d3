// Two-flop synchronizer for one bit, cleared by the receiving domain's reset.
module bit_synchronizer (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

reg stage1;
reg stage2;

always @(posedge clk) begin
    if (rst) begin
        stage1 <= 1'b0;
        stage2 <= 1'b0;
    end else begin
        stage1 <= d;
        stage2 <= stage1;
    end
end

assign q = stage2;

endmodule
