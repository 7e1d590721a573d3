// Reset synchronizer that passes both edges of rst_n_in through two flops.
module reset_synchronizer (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst
);

// These two flops have no reset of their own and stay out of the scan chains.
reg stage1;
reg stage2;

always @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
end

assign rst = ~stage2;

endmodule
