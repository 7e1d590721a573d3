// Kept-box and trailer formatting, asynchronous FIFO to clk_sys and the m_box stream master.
module box_output (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         keep_valid,
    input  wire [15:0]  keep_cx,
    input  wire [15:0]  keep_cy,
    input  wire [15:0]  keep_ux,
    input  wire [15:0]  keep_uy,
    input  wire [15:0]  keep_vx,
    input  wire [15:0]  keep_vy,
    input  wire [11:0]  keep_size_z,
    input  wire [7:0]   keep_pos_z,
    input  wire [7:0]   keep_score,
    input  wire [1:0]   keep_class,

    input  wire         trailer_valid,
    input  wire [7:0]   trailer_tag,
    input  wire [8:0]   trailer_kept,
    input  wire [9:0]   trailer_stored,
    input  wire [17:0]  trailer_peaks,
    input  wire [5:0]   trailer_flags,

    output reg  [3:0]   fifo_free,

    input  wire         clk_sys,
    input  wire         rst_sys,
    output wire [127:0] m_box_tdata,
    output wire         m_box_tvalid,
    output wire         m_box_tlast,
    output wire         m_box_tuser,
    input  wire         m_box_tready
);

// BEAT FORMATS
wire [127:0] box_word;
wire [127:0] trailer_word;
wire         write_request;

assign box_word = {2'b00, keep_class, keep_score, keep_pos_z, keep_size_z, keep_vy, keep_vx, keep_uy, keep_ux, keep_cy, keep_cx};
assign trailer_word = {77'd0, trailer_flags, trailer_peaks, trailer_stored, trailer_kept, trailer_tag};
assign write_request = keep_valid | trailer_valid;

// STAGING REGISTER
wire         stage_clk;
reg          stage_valid;
reg          stage_trailer;
reg  [127:0] stage_word;

clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (write_request | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
);

always @(posedge clk) begin
    if (rst) begin
        stage_valid <= 1'b0;
    end else begin
        stage_valid <= write_request;
    end
end

// The suppressor never asks for a box and a trailer in one cycle. If it did,
// the box would be written and the trailer lost.
always @(posedge stage_clk) begin
    stage_trailer <= !keep_valid;
    stage_word <= keep_valid ? box_word : trailer_word;
end

// WRITE SIDE
reg  [3:0]    write_pointer;
reg  [3:0]    write_gray;
reg  [3:0]    commit_count;     // words taken from the suppressor, staged ones included
wire [3:0]    write_next;
wire [3:0]    commit_next;
wire [3:0]    read_gray_sync;
wire [3:0]    read_sync;
reg  [1031:0] fifo_words;       // eight words of 129 bits, trailer flag on top

assign write_next = write_pointer + 4'd1;
assign commit_next = commit_count + {3'd0, write_request};

always @(posedge clk) begin
    if (rst) begin
        write_pointer <= 4'd0;
        write_gray <= 4'd0;
        commit_count <= 4'd0;
        fifo_free <= 4'd8;
    end else begin
        if (stage_valid) begin
            write_pointer <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
        end
        commit_count <= commit_next;
        fifo_free <= 4'd8 - (commit_next - read_sync);
    end
end

genvar i;
generate
    for (i = 0; i < 8; i = i + 1) begin : gen_word
        always @(posedge clk) begin
            if (stage_valid && write_pointer[2:0] == i) begin
                fifo_words[i*129 +: 129] <= {stage_trailer, stage_word};
            end
        end
    end
endgenerate

// POINTER SYNCHRONIZERS
reg  [3:0] read_pointer;
reg  [3:0] read_gray;
wire [3:0] write_gray_sync;

generate
    for (i = 0; i < 4; i = i + 1) begin : gen_sync
        bit_synchronizer u_read_gray (
            .clk (clk),
            .rst (rst),
            .d   (read_gray[i]),
            .q   (read_gray_sync[i])
        );

        bit_synchronizer u_write_gray (
            .clk (clk_sys),
            .rst (rst_sys),
            .d   (write_gray[i]),
            .q   (write_gray_sync[i])
        );
    end
endgenerate

assign read_sync[3] = read_gray_sync[3];
assign read_sync[2] = read_sync[3] ^ read_gray_sync[2];
assign read_sync[1] = read_sync[2] ^ read_gray_sync[1];
assign read_sync[0] = read_sync[1] ^ read_gray_sync[0];

// READ SIDE
reg  [127:0] out_data;
reg          out_trailer;
reg          out_valid;
wire [3:0]   read_next;
wire         fifo_empty;
wire         out_load;
wire [128:0] read_word;

assign read_next = read_pointer + 4'd1;
assign fifo_empty = (read_gray == write_gray_sync);
assign out_load = !fifo_empty && (!out_valid || m_box_tready);
assign read_word = fifo_words[read_pointer[2:0]*129 +: 129];

always @(posedge clk_sys) begin
    if (rst_sys) begin
        read_pointer <= 4'd0;
        read_gray <= 4'd0;
        out_valid <= 1'b0;
        out_trailer <= 1'b0;
    end else if (out_load) begin
        read_pointer <= read_next;
        read_gray <= read_next ^ {1'b0, read_next[3:1]};
        out_valid <= 1'b1;
        out_trailer <= read_word[128];
    end else if (m_box_tready) begin
        out_valid <= 1'b0;
    end
end

always @(posedge clk_sys) begin
    if (out_load) begin
        out_data <= read_word[127:0];
    end
end

// STREAM PORTS
assign m_box_tdata = out_data;
assign m_box_tvalid = out_valid & ~rst_sys;
assign m_box_tlast = out_trailer;
assign m_box_tuser = out_trailer;

endmodule
