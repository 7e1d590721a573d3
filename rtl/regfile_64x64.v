// Register file wrapper, one read and one write port, around fakeregfile_64x64.
module regfile_64x64 (
    input  wire        clk,
    input  wire        ren,
    input  wire [5:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [5:0]  waddr,
    input  wire [63:0] wdata
);

fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
);

endmodule
