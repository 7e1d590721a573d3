// Quay-NMS, rotated 3-D box decode and non-maximum suppression.
module quay_nms #(
    parameter CLIP_UNITS = 1
) (
    input  wire         clk_core,
    input  wire         rst_n,

    input  wire [127:0] s_head_tdata,
    input  wire         s_head_tvalid,
    input  wire         s_head_tlast,
    input  wire         s_head_tuser,
    output wire         s_head_tready,

    input  wire         clk_sys,
    output wire [127:0] m_box_tdata,
    output wire         m_box_tvalid,
    output wire         m_box_tlast,
    output wire         m_box_tuser,
    input  wire         m_box_tready,

    input  wire         vox_sync_req,
    output wire         vox_sync_ack,
    output wire         vox_done_req,
    input  wire         vox_done_ack,

    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out
);

// RESETS
wire rst_core;
wire rst_sys;

reset_synchronizer u_reset_core (
    .clk      (clk_core),
    .rst_n_in (rst_n),
    .rst      (rst_core)
);

reset_synchronizer u_reset_sys (
    .clk      (clk_sys),
    .rst_n_in (rst_n),
    .rst      (rst_sys)
);

// The chains are stitched after placement, which also drives scan_out.
assign scan_out = 8'd0;

// FRONT END
wire [7:0]  frame_tag;
wire        queue_above;
wire        cell_write;
wire [1:0]  write_slot;
wire [8:0]  write_col;
wire [23:0] write_scores;
wire [63:0] write_regression;
wire        heat_read;
wire [1:0]  heat_top_slot;
wire [1:0]  heat_mid_slot;
wire [8:0]  heat_read_col;
wire        regr_read;
wire [1:0]  regr_read_slot;
wire [8:0]  regr_read_col;
wire        column_shift;
wire        column_top_pad;
wire        column_mid_pad;
wire [23:0] column_bottom;
wire        window_valid;
wire        window_left_pad;
wire        window_right_pad;
wire [8:0]  window_row;
wire [8:0]  window_col;
wire [23:0] window_thresholds;
wire        frame_end;
wire [72:0] frame_end_record;
wire [23:0] heat_top;
wire [23:0] heat_mid;
wire [63:0] regression;

head_input u_head_input (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .s_head_tdata      (s_head_tdata),
    .s_head_tvalid     (s_head_tvalid),
    .s_head_tlast      (s_head_tlast),
    .s_head_tuser      (s_head_tuser),
    .s_head_tready     (s_head_tready),
    .frame_tag         (frame_tag),
    .queue_above       (queue_above),
    .cell_write        (cell_write),
    .write_slot        (write_slot),
    .write_col         (write_col),
    .write_scores      (write_scores),
    .write_regression  (write_regression),
    .heat_read         (heat_read),
    .heat_top_slot     (heat_top_slot),
    .heat_mid_slot     (heat_mid_slot),
    .heat_read_col     (heat_read_col),
    .regr_read         (regr_read),
    .regr_read_slot    (regr_read_slot),
    .regr_read_col     (regr_read_col),
    .column_shift      (column_shift),
    .column_top_pad    (column_top_pad),
    .column_mid_pad    (column_mid_pad),
    .column_bottom     (column_bottom),
    .window_valid      (window_valid),
    .window_left_pad   (window_left_pad),
    .window_right_pad  (window_right_pad),
    .window_row        (window_row),
    .window_col        (window_col),
    .window_thresholds (window_thresholds),
    .frame_end         (frame_end),
    .frame_end_record  (frame_end_record)
);

row_buffers u_row_buffers (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .cell_write       (cell_write),
    .write_slot       (write_slot),
    .write_col        (write_col),
    .write_scores     (write_scores),
    .write_regression (write_regression),
    .heat_read        (heat_read),
    .heat_top_slot    (heat_top_slot),
    .heat_mid_slot    (heat_mid_slot),
    .heat_read_col    (heat_read_col),
    .regr_read        (regr_read),
    .regr_read_slot   (regr_read_slot),
    .regr_read_col    (regr_read_col),
    .heat_top         (heat_top),
    .heat_mid         (heat_mid),
    .regression       (regression)
);

wire         cand_valid;
wire         cand_eof;
wire [100:0] cand_data;

peak_picker u_peak_picker (
    .clk               (clk_core),
    .rst               (rst_core),
    .scan_en           (scan_en),
    .column_shift      (column_shift),
    .column_top_pad    (column_top_pad),
    .column_mid_pad    (column_mid_pad),
    .column_bottom     (column_bottom),
    .window_valid      (window_valid),
    .window_left_pad   (window_left_pad),
    .window_right_pad  (window_right_pad),
    .window_row        (window_row),
    .window_col        (window_col),
    .window_thresholds (window_thresholds),
    .frame_end         (frame_end),
    .frame_end_record  (frame_end_record),
    .heat_top          (heat_top),
    .heat_mid          (heat_mid),
    .regression        (regression),
    .cand_valid        (cand_valid),
    .cand_eof          (cand_eof),
    .cand_data         (cand_data)
);

// SORTER AND DECODER
wire        walk_ready;
wire        walk_valid;
wire        walk_end;
wire [91:0] walk_data;
wire [90:0] walk_record;
wire [9:0]  walk_stored;
wire        walk_stop;
wire        bank_release;

candidate_sorter u_candidate_sorter (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .cand_valid   (cand_valid),
    .cand_eof     (cand_eof),
    .cand_data    (cand_data),
    .queue_above  (queue_above),
    .walk_ready   (walk_ready),
    .walk_valid   (walk_valid),
    .walk_end     (walk_end),
    .walk_data    (walk_data),
    .walk_record  (walk_record),
    .walk_stored  (walk_stored),
    .walk_stop    (walk_stop),
    .bank_release (bank_release)
);

wire        box_ready;
wire        box_valid;
wire        box_end;
wire [15:0] box_cx;
wire [15:0] box_cy;
wire [15:0] box_ux;
wire [15:0] box_uy;
wire [15:0] box_vx;
wire [15:0] box_vy;
wire [31:0] box_area;
wire [15:0] box_xmin;
wire [15:0] box_xmax;
wire [15:0] box_ymin;
wire [15:0] box_ymax;
wire [11:0] box_size_z;
wire [7:0]  box_pos_z;
wire [7:0]  box_score;
wire [1:0]  box_class;

box_decoder u_box_decoder (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .walk_valid (walk_valid),
    .walk_end   (walk_end),
    .walk_data  (walk_data),
    .walk_ready (walk_ready),
    .box_ready  (box_ready),
    .box_valid  (box_valid),
    .box_end    (box_end),
    .box_cx     (box_cx),
    .box_cy     (box_cy),
    .box_ux     (box_ux),
    .box_uy     (box_uy),
    .box_vx     (box_vx),
    .box_vy     (box_vy),
    .box_area   (box_area),
    .box_xmin   (box_xmin),
    .box_xmax   (box_xmax),
    .box_ymin   (box_ymin),
    .box_ymax   (box_ymax),
    .box_size_z (box_size_z),
    .box_pos_z  (box_pos_z),
    .box_score  (box_score),
    .box_class  (box_class)
);

// SUPPRESSOR AND CLIPPING UNITS
wire [CLIP_UNITS-1:0]    clip_start;
wire [CLIP_UNITS-1:0]    clip_cancel;
wire [15:0]              clip_a_cx;
wire [15:0]              clip_a_cy;
wire [15:0]              clip_a_ux;
wire [15:0]              clip_a_uy;
wire [15:0]              clip_a_vx;
wire [15:0]              clip_a_vy;
wire [31:0]              clip_a_area;
wire [16*CLIP_UNITS-1:0] clip_b_cx;
wire [16*CLIP_UNITS-1:0] clip_b_cy;
wire [16*CLIP_UNITS-1:0] clip_b_ux;
wire [16*CLIP_UNITS-1:0] clip_b_uy;
wire [16*CLIP_UNITS-1:0] clip_b_vx;
wire [16*CLIP_UNITS-1:0] clip_b_vy;
wire [32*CLIP_UNITS-1:0] clip_b_area;
wire [7:0]               clip_iou;
wire [CLIP_UNITS-1:0]    clip_busy;
wire [CLIP_UNITS-1:0]    clip_done;
wire [CLIP_UNITS-1:0]    clip_suppress;

wire [3:0]  fifo_free;
wire        done_overflow;
wire        keep_valid;
wire [15:0] keep_cx;
wire [15:0] keep_cy;
wire [15:0] keep_ux;
wire [15:0] keep_uy;
wire [15:0] keep_vx;
wire [15:0] keep_vy;
wire [11:0] keep_size_z;
wire [7:0]  keep_pos_z;
wire [7:0]  keep_score;
wire [1:0]  keep_class;
wire        trailer_valid;
wire [7:0]  trailer_tag;
wire [8:0]  trailer_kept;
wire [9:0]  trailer_stored;
wire [17:0] trailer_peaks;
wire [5:0]  trailer_flags;
wire        done_event;
wire        done_overflow_clear;

suppressor #(
    .CLIP_UNITS (CLIP_UNITS)
) u_suppressor (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .scan_en             (scan_en),
    .box_valid           (box_valid),
    .box_ready           (box_ready),
    .box_end             (box_end),
    .box_cx              (box_cx),
    .box_cy              (box_cy),
    .box_ux              (box_ux),
    .box_uy              (box_uy),
    .box_vx              (box_vx),
    .box_vy              (box_vy),
    .box_area            (box_area),
    .box_xmin            (box_xmin),
    .box_xmax            (box_xmax),
    .box_ymin            (box_ymin),
    .box_ymax            (box_ymax),
    .box_size_z          (box_size_z),
    .box_pos_z           (box_pos_z),
    .box_score           (box_score),
    .box_class           (box_class),
    .frame_record        (walk_record),
    .frame_stored        (walk_stored),
    .walk_stop           (walk_stop),
    .bank_release        (bank_release),
    .clip_start          (clip_start),
    .clip_cancel         (clip_cancel),
    .clip_a_cx           (clip_a_cx),
    .clip_a_cy           (clip_a_cy),
    .clip_a_ux           (clip_a_ux),
    .clip_a_uy           (clip_a_uy),
    .clip_a_vx           (clip_a_vx),
    .clip_a_vy           (clip_a_vy),
    .clip_a_area         (clip_a_area),
    .clip_b_cx           (clip_b_cx),
    .clip_b_cy           (clip_b_cy),
    .clip_b_ux           (clip_b_ux),
    .clip_b_uy           (clip_b_uy),
    .clip_b_vx           (clip_b_vx),
    .clip_b_vy           (clip_b_vy),
    .clip_b_area         (clip_b_area),
    .clip_iou            (clip_iou),
    .clip_busy           (clip_busy),
    .clip_done           (clip_done),
    .clip_suppress       (clip_suppress),
    .fifo_free           (fifo_free),
    .done_overflow       (done_overflow),
    .keep_valid          (keep_valid),
    .keep_cx             (keep_cx),
    .keep_cy             (keep_cy),
    .keep_ux             (keep_ux),
    .keep_uy             (keep_uy),
    .keep_vx             (keep_vx),
    .keep_vy             (keep_vy),
    .keep_size_z         (keep_size_z),
    .keep_pos_z          (keep_pos_z),
    .keep_score          (keep_score),
    .keep_class          (keep_class),
    .trailer_valid       (trailer_valid),
    .trailer_tag         (trailer_tag),
    .trailer_kept        (trailer_kept),
    .trailer_stored      (trailer_stored),
    .trailer_peaks       (trailer_peaks),
    .trailer_flags       (trailer_flags),
    .done_event          (done_event),
    .done_overflow_clear (done_overflow_clear)
);

// The suppressor needs only the verdict, so pair_inter stays open.
genvar i;
generate
    for (i = 0; i < CLIP_UNITS; i = i + 1) begin : gen_clip
        clip_unit u_clip_unit (
            .clk           (clk_core),
            .rst           (rst_core),
            .scan_en       (scan_en),
            .pair_start    (clip_start[i]),
            .pair_cancel   (clip_cancel[i]),
            .a_cx          (clip_a_cx),
            .a_cy          (clip_a_cy),
            .a_ux          (clip_a_ux),
            .a_uy          (clip_a_uy),
            .a_vx          (clip_a_vx),
            .a_vy          (clip_a_vy),
            .a_area        (clip_a_area),
            .b_cx          (clip_b_cx[16*i +: 16]),
            .b_cy          (clip_b_cy[16*i +: 16]),
            .b_ux          (clip_b_ux[16*i +: 16]),
            .b_uy          (clip_b_uy[16*i +: 16]),
            .b_vx          (clip_b_vx[16*i +: 16]),
            .b_vy          (clip_b_vy[16*i +: 16]),
            .b_area        (clip_b_area[32*i +: 32]),
            .iou           (clip_iou),
            .pair_busy     (clip_busy[i]),
            .pair_done     (clip_done[i]),
            .pair_suppress (clip_suppress[i]),
            .pair_inter    ()
        );
    end
endgenerate

// OUTPUT
box_output u_box_output (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (scan_en),
    .keep_valid     (keep_valid),
    .keep_cx        (keep_cx),
    .keep_cy        (keep_cy),
    .keep_ux        (keep_ux),
    .keep_uy        (keep_uy),
    .keep_vx        (keep_vx),
    .keep_vy        (keep_vy),
    .keep_size_z    (keep_size_z),
    .keep_pos_z     (keep_pos_z),
    .keep_score     (keep_score),
    .keep_class     (keep_class),
    .trailer_valid  (trailer_valid),
    .trailer_tag    (trailer_tag),
    .trailer_kept   (trailer_kept),
    .trailer_stored (trailer_stored),
    .trailer_peaks  (trailer_peaks),
    .trailer_flags  (trailer_flags),
    .fifo_free      (fifo_free),
    .clk_sys        (clk_sys),
    .rst_sys        (rst_sys),
    .m_box_tdata    (m_box_tdata),
    .m_box_tvalid   (m_box_tvalid),
    .m_box_tlast    (m_box_tlast),
    .m_box_tuser    (m_box_tuser),
    .m_box_tready   (m_box_tready)
);

// VOXELIZER HANDSHAKE
voxelizer_handshake u_voxelizer_handshake (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .vox_sync_req        (vox_sync_req),
    .vox_sync_ack        (vox_sync_ack),
    .vox_done_req        (vox_done_req),
    .vox_done_ack        (vox_done_ack),
    .done_event          (done_event),
    .done_overflow_clear (done_overflow_clear),
    .frame_tag           (frame_tag),
    .done_overflow       (done_overflow)
);

endmodule
