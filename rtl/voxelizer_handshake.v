// Frame-sync and frame-done handshakes with the voxelizer, frame tag and done count.
module voxelizer_handshake (
    input  wire       clk,
    input  wire       rst,
    input  wire       vox_sync_req,
    output reg        vox_sync_ack,
    output reg        vox_done_req,
    input  wire       vox_done_ack,
    input  wire       done_event,
    input  wire       done_overflow_clear,
    output reg  [7:0] frame_tag,
    output reg        done_overflow
);

// SYNCHRONIZERS
wire sync_req;
wire done_ack;

bit_synchronizer u_sync_req (
    .clk (clk),
    .rst (rst),
    .d   (vox_sync_req),
    .q   (sync_req)
);

bit_synchronizer u_done_ack (
    .clk (clk),
    .rst (rst),
    .d   (vox_done_ack),
    .q   (done_ack)
);

// FRAME SYNC
always @(posedge clk) begin
    if (rst) begin
        vox_sync_ack <= 1'b0;
        frame_tag <= 8'd0;
    end else begin
        vox_sync_ack <= sync_req;
        if (sync_req && !vox_sync_ack) begin
            frame_tag <= frame_tag + 8'd1;
        end
    end
end

// FRAME DONE
reg  [3:0] done_count;  // events waiting, the one in flight included
wire       done_taken;
wire       done_full;

assign done_taken = vox_done_req && done_ack;
assign done_full = (done_count == 4'd15) && !done_taken;

always @(posedge clk) begin
    if (rst) begin
        done_count <= 4'd0;
        vox_done_req <= 1'b0;
        done_overflow <= 1'b0;
    end else begin
        if (done_event && !done_full && !done_taken) begin
            done_count <= done_count + 4'd1;
        end else if (done_taken && !done_event) begin
            done_count <= done_count - 4'd1;
        end

        if (done_taken) begin
            vox_done_req <= 1'b0;
        end else if (!vox_done_req && !done_ack && done_count != 4'd0) begin
            vox_done_req <= 1'b1;
        end

        // A loss in the cycle of the clear must still reach the next trailer.
        if (done_event && done_full) begin
            done_overflow <= 1'b1;
        end else if (done_overflow_clear) begin
            done_overflow <= 1'b0;
        end
    end
end

endmodule
