// Four-state check that no control output is unknown once reset has acted.
`timescale 1ns/1ps
module xcheck_tb;

reg          clk_core = 1'b0;
reg          clk_sys = 1'b0;
reg          rst_n = 1'b0;
reg  [127:0] s_head_tdata = 128'd0;
reg          s_head_tvalid = 1'b0;
reg          s_head_tlast = 1'b0;
reg          s_head_tuser = 1'b0;
reg          m_box_tready = 1'b0;
reg          vox_sync_req = 1'b0;
reg          vox_done_ack = 1'b0;
reg          scan_en = 1'b0;
reg  [7:0]   scan_in = 8'd0;
wire         s_head_tready;
wire [127:0] m_box_tdata;
wire         m_box_tvalid;
wire         m_box_tlast;
wire         m_box_tuser;
wire         vox_sync_ack;
wire         vox_done_req;
wire [7:0]   scan_out;

quay_nms dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .s_head_tdata  (s_head_tdata),
    .s_head_tvalid (s_head_tvalid),
    .s_head_tlast  (s_head_tlast),
    .s_head_tuser  (s_head_tuser),
    .s_head_tready (s_head_tready),
    .clk_sys       (clk_sys),
    .m_box_tdata   (m_box_tdata),
    .m_box_tvalid  (m_box_tvalid),
    .m_box_tlast   (m_box_tlast),
    .m_box_tuser   (m_box_tuser),
    .m_box_tready  (m_box_tready),
    .vox_sync_req  (vox_sync_req),
    .vox_sync_ack  (vox_sync_ack),
    .vox_done_req  (vox_done_req),
    .vox_done_ack  (vox_done_ack),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
);

always #0.4545 clk_core = ~clk_core;
always #0.625 clk_sys = ~clk_sys;

// CHECKS
integer errors = 0;
reg     checking = 1'b0;

task check_known(input [255:0] name, input [7:0] value);
    if (^value === 1'bx) begin
        errors = errors + 1;
        if (errors < 20)
            $display("XCHECK unknown %0s = %b at %0t", name, value, $time);
    end
endtask

always @(posedge clk_core) begin
    if (checking) begin
        check_known("s_head_tready", {7'd0, s_head_tready});
        check_known("vox_sync_ack", {7'd0, vox_sync_ack});
        check_known("vox_done_req", {7'd0, vox_done_req});
        check_known("scan_out", scan_out);
    end
end

always @(posedge clk_sys) begin
    if (checking) begin
        check_known("m_box_tvalid", {7'd0, m_box_tvalid});
        check_known("m_box_tlast", {7'd0, m_box_tlast & m_box_tvalid});
        check_known("m_box_tuser", {7'd0, m_box_tuser & m_box_tvalid});
    end
end

// STIMULUS
// A 3x3 frame with one peak, then a handshake on each voxelizer port, so the outputs are also seen in use.
task send_beat(input [127:0] data, input last, input user);
    begin
        s_head_tdata = data;
        s_head_tlast = last;
        s_head_tuser = user;
        s_head_tvalid = 1'b1;
        @(posedge clk_core);
        while (s_head_tready !== 1'b1)
            @(posedge clk_core);
        #0.1;
        s_head_tvalid = 1'b0;
    end
endtask

integer beat_index;
integer cycle;
// Checking starts four edges into reset, once both synchronisers have acted, and m_box_tready stays low
// until the frame is in, so an output register without a reset shows as unknown.
initial begin
    repeat (4) @(posedge clk_sys);
    #0.1;
    checking = 1'b1;
    repeat (12) @(posedge clk_sys);
    @(posedge clk_core);
    #0.1;
    rst_n = 1'b1;
    repeat (100) @(posedge clk_core);

    send_beat({55'd0, 9'd4, 6'd0, 10'd3, 6'd0, 10'd3, 8'd128, 8'd100, 8'd100, 8'd100}, 1'b1, 1'b1);
    for (beat_index = 0; beat_index < 9; beat_index = beat_index + 1)
        send_beat((beat_index == 4) ? {104'd0, 8'h80, 8'h80, 8'h40} : {104'd0, 8'h80, 8'h80, 8'h80}, beat_index == 8, 1'b0);

    m_box_tready = 1'b1;
    vox_sync_req = 1'b1;
    for (cycle = 0; cycle < 3000 && m_box_tlast !== 1'b1; cycle = cycle + 1)
        @(posedge clk_sys);
    $display("XCHECK trailer %h at %0t", m_box_tdata, $time);
    vox_sync_req = 1'b0;
    repeat (200) @(posedge clk_core);
    vox_done_ack = vox_done_req;
    repeat (50) @(posedge clk_core);
    vox_done_ack = 1'b0;
    repeat (50) @(posedge clk_core);

    if (errors == 0 && cycle < 3000)
        $display("XCHECK PASS");
    else
        $display("XCHECK FAIL: %0d unknown samples, trailer %0s", errors, (cycle < 3000) ? "seen" : "not seen");
    $finish;
end

endmodule
