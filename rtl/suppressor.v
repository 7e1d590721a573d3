// Greedy suppressor that decides decoded boxes one at a time against the frame's kept list.
module suppressor #(
    parameter CLIP_UNITS = 2
) (
    input  wire                     clk,
    input  wire                     rst,
    input  wire                     scan_en,

    input  wire                     box_valid,
    output wire                     box_ready,
    input  wire                     box_end,
    input  wire [15:0]              box_cx,
    input  wire [15:0]              box_cy,
    input  wire [15:0]              box_ux,
    input  wire [15:0]              box_uy,
    input  wire [15:0]              box_vx,
    input  wire [15:0]              box_vy,
    input  wire [31:0]              box_area,
    input  wire [15:0]              box_xmin,
    input  wire [15:0]              box_xmax,
    input  wire [15:0]              box_ymin,
    input  wire [15:0]              box_ymax,
    input  wire [11:0]              box_size_z,
    input  wire [7:0]               box_pos_z,
    input  wire [7:0]               box_score,
    input  wire [1:0]               box_class,

    input  wire [90:0]              frame_record,
    input  wire [9:0]               frame_stored,
    output wire                     walk_stop,
    output wire                     bank_release,

    output wire [CLIP_UNITS-1:0]    clip_start,
    output wire [CLIP_UNITS-1:0]    clip_cancel,
    output wire [15:0]              clip_a_cx,
    output wire [15:0]              clip_a_cy,
    output wire [15:0]              clip_a_ux,
    output wire [15:0]              clip_a_uy,
    output wire [15:0]              clip_a_vx,
    output wire [15:0]              clip_a_vy,
    output wire [31:0]              clip_a_area,
    output wire [16*CLIP_UNITS-1:0] clip_b_cx,
    output wire [16*CLIP_UNITS-1:0] clip_b_cy,
    output wire [16*CLIP_UNITS-1:0] clip_b_ux,
    output wire [16*CLIP_UNITS-1:0] clip_b_uy,
    output wire [16*CLIP_UNITS-1:0] clip_b_vx,
    output wire [16*CLIP_UNITS-1:0] clip_b_vy,
    output wire [32*CLIP_UNITS-1:0] clip_b_area,
    output wire [7:0]               clip_iou,
    input  wire [CLIP_UNITS-1:0]    clip_busy,
    input  wire [CLIP_UNITS-1:0]    clip_done,
    input  wire [CLIP_UNITS-1:0]    clip_suppress,

    input  wire [3:0]               fifo_free,
    input  wire                     done_overflow,
    output wire                     keep_valid,
    output wire [15:0]              keep_cx,
    output wire [15:0]              keep_cy,
    output wire [15:0]              keep_ux,
    output wire [15:0]              keep_uy,
    output wire [15:0]              keep_vx,
    output wire [15:0]              keep_vy,
    output wire [11:0]              keep_size_z,
    output wire [7:0]               keep_pos_z,
    output wire [7:0]               keep_score,
    output wire [1:0]               keep_class,
    output wire                     trailer_valid,
    output wire [7:0]               trailer_tag,
    output wire [8:0]               trailer_kept,
    output wire [9:0]               trailer_stored,
    output wire [17:0]              trailer_peaks,
    output wire [5:0]               trailer_flags,
    output wire                     done_event,
    output wire                     done_overflow_clear
);

// PREFILTER SLOT
reg          p_valid;
reg          p_end;
reg          p_scanned;
reg          p_extra;                // bypass hit on the box kept just after loading
reg  [2:0]   p_tag;
reg  [8:0]   p_snapshot;             // kept count when loaded
reg  [127:0] p_shape;                // kept-box word layout
reg  [63:0]  p_bounds;               // bounds word layout
reg  [29:0]  p_info;                 // class, score, pos_z, size_z

// DECISION SLOT
reg          d_valid;
reg          d_extra;
reg  [7:0]   d_extra_index;
reg          d_suppressed;
reg          d_resolved;
reg  [2:0]   d_tag;
reg  [127:0] d_shape;
reg  [63:0]  d_bounds;
reg  [29:0]  d_info;

// FRAME STATE
reg  [2:0]   load_tag;
reg  [8:0]   kept_count;
reg  [8:0]   limit;
reg  [7:0]   iou;
reg          below_limit;
reg          last_slot;
reg          limit_hit;
reg          bypass_pending;
reg          fifo_two;
reg          fifo_one;
reg          write_late;

// PAIR ISSUE
reg  [CLIP_UNITS-1:0] reserved;
reg  [CLIP_UNITS-1:0] started;
reg  [CLIP_UNITS-1:0] start_pulse;
reg  [CLIP_UNITS-1:0] cancel_pulse;
reg                   issue_valid;
reg  [CLIP_UNITS-1:0] issue_unit;
reg  [2:0]            issue_tag;
reg  [7:0]            issue_index;
reg                   fetch_valid;
reg  [CLIP_UNITS-1:0] fetch_unit;
reg  [2:0]            fetch_tag;
reg  [127:0]          kept_box;

// OUTPUTS
reg          keep_pulse;
reg          trailer_pulse;
reg          release_pulse;
reg          walk_stop_pulse;
reg  [7:0]   trailer_tag_q;
reg  [8:0]   trailer_kept_q;
reg  [9:0]   trailer_stored_q;
reg  [17:0]  trailer_peaks_q;
reg  [5:0]   trailer_flags_q;

wire         scan_busy;
wire [2:0]   scan_tag;
wire         scan_read_enable;
wire [5:0]   scan_read_word;
wire         found;
wire [5:0]   found_word;
wire [3:0]   found_lanes;
wire [255:0] bounds_read;
wire [127:0] kept_box_read;
wire         head_valid;
wire [2:0]   head_tag;
wire [5:0]   head_word;
wire [3:0]   head_lanes;
wire         queue_hit;
wire [3:0]   queue_count;
wire         bypass_overlap;

// SLOT CONTROL
wire p_live = p_valid & ~p_end;
wire load = box_valid & box_ready;
wire scan_skip = (p_snapshot == 9'd0);
wire scan_start = p_live & ~p_scanned & ~limit_hit & (scan_skip | ~scan_busy);
wire move = p_live & p_scanned & ~d_valid & ~limit_hit;
// The box kept while a candidate waits here lies beyond its snapshot, so the
// banks never show it to that candidate and the bypass comparator pairs it instead.
wire bypass_hit = bypass_pending & p_live & bypass_overlap;

assign box_ready = ~(p_valid | trailer_pulse);

// KEEP LOOP
wire keep = d_valid & d_resolved & ~d_suppressed & fifo_two & below_limit & ~limit_hit;
wire drop = d_valid & d_suppressed;

// TRAILER CONDITION
wire pairs_idle = ~(|reserved) & ~issue_valid & ~fetch_valid & ~(|start_pulse);
wire trailer_fire = p_valid & p_end & ~d_valid & ~scan_busy & pairs_idle & fifo_one;

always @(posedge clk) begin
    if (rst) begin
        p_valid <= 1'b0;
    end else if (load & (box_end | ~limit_hit)) begin
        p_valid <= 1'b1;
    end else if (move | (p_live & limit_hit) | trailer_fire) begin
        p_valid <= 1'b0;
    end
end

always @(posedge clk) begin
    if (load) begin
        p_end <= box_end;
        p_tag <= load_tag;
        p_snapshot <= kept_count;
        p_shape <= {box_area, box_vy, box_vx, box_uy, box_ux, box_cy, box_cx};
        p_bounds <= {box_ymax, box_ymin, box_xmax, box_xmin};
        p_info <= {box_class, box_score, box_pos_z, box_size_z};
    end
end

always @(posedge clk) begin
    if (rst | load) begin
        p_scanned <= 1'b0;
    end else if (scan_start) begin
        p_scanned <= 1'b1;
    end
end

always @(posedge clk) begin
    if (rst | load) begin
        p_extra <= 1'b0;
    end else if (bypass_hit) begin
        p_extra <= 1'b1;
    end
end

always @(posedge clk) begin
    if (rst) begin
        load_tag <= 3'd0;
    end else if (load) begin
        load_tag <= load_tag + 3'd1;
    end
end

// BYPASS COMPARE
suppressor_overlap u_bypass (
    .first   (p_bounds),
    .second  (d_bounds),
    .overlap (bypass_overlap)
);

// DECISION SLOT
always @(posedge clk) begin
    if (rst) begin
        d_valid <= 1'b0;
    end else if (move) begin
        d_valid <= 1'b1;
    end else if (keep | drop) begin
        d_valid <= 1'b0;
    end
end

always @(posedge clk) begin
    if (move) begin
        d_tag <= p_tag;
        d_extra_index <= p_snapshot[7:0];
        d_shape <= p_shape;
        d_bounds <= p_bounds;
        d_info <= p_info;
    end
end

wire [CLIP_UNITS-1:0] free_units = ~reserved & ~clip_busy;
wire [CLIP_UNITS-1:0] unit_pick = free_units & ~(free_units - 1'b1);
wire any_free = |free_units;
wire d_active = d_valid & ~d_suppressed;
wire head_mine = head_valid & d_valid & (head_tag == d_tag);
wire head_next = head_valid & p_valid & (head_tag == p_tag);
wire issue_extra = d_active & d_extra & any_free;
wire issue_queue = d_active & ~d_extra & head_mine & any_free;
wire issue = issue_extra | issue_queue;
// An entry that belongs to neither slot is left over from a suppressed or dropped candidate.
wire discard = head_valid & ~head_mine & ~head_next;
wire [3:0] lane_pick = head_lanes & ~(head_lanes - 4'd1);
wire [1:0] lane_number = {lane_pick[3] | lane_pick[2], lane_pick[3] | lane_pick[1]};
wire [3:0] take_lanes = issue_queue ? lane_pick : 4'b0000;
wire scan_for_d = scan_busy & (scan_tag == d_tag);

always @(posedge clk) begin
    if (rst) begin
        d_extra <= 1'b0;
    end else if (move) begin
        d_extra <= p_extra | bypass_hit;
    end else if (issue_extra | drop) begin
        d_extra <= 1'b0;
    end
end

always @(posedge clk) begin
    if (rst | move) begin
        d_suppressed <= 1'b0;
    end else if (|(clip_done & clip_suppress & reserved)) begin
        d_suppressed <= 1'b1;
    end
end

// Resolution is registered so that the verdict sees only flip-flops. It
// costs one cycle per candidate but keeps the keep loop a few gates deep.
always @(posedge clk) begin
    if (rst) begin
        d_resolved <= 1'b0;
    end else begin
        d_resolved <= d_valid & ~scan_for_d & ~d_extra & ~queue_hit & ~(|reserved);
    end
end

// PAIR ISSUE
always @(posedge clk) begin
    if (rst | drop) begin
        reserved <= {CLIP_UNITS{1'b0}};
    end else begin
        reserved <= (reserved & ~clip_done) | (issue ? unit_pick : {CLIP_UNITS{1'b0}});
    end
end

always @(posedge clk) begin
    if (rst) begin
        issue_valid <= 1'b0;
        fetch_valid <= 1'b0;
    end else begin
        issue_valid <= issue;
        fetch_valid <= issue_valid;
    end
end

always @(posedge clk) begin
    issue_unit <= unit_pick;
    issue_tag <= d_tag;
    issue_index <= issue_extra ? d_extra_index : {head_word, lane_number};
    fetch_unit <= issue_unit;
    fetch_tag <= issue_tag;
end

always @(posedge clk) begin
    kept_box <= kept_box_read;
end

// A pair whose candidate was dropped while its kept box was being read is not started.
always @(posedge clk) begin
    if (rst) begin
        start_pulse <= {CLIP_UNITS{1'b0}};
    end else if (fetch_valid & d_active & (fetch_tag == d_tag)) begin
        start_pulse <= fetch_unit;
    end else begin
        start_pulse <= {CLIP_UNITS{1'b0}};
    end
end

always @(posedge clk) begin
    if (rst | drop) begin
        started <= {CLIP_UNITS{1'b0}};
    end else begin
        started <= (started & ~clip_done) | start_pulse;
    end
end

always @(posedge clk) begin
    if (rst) begin
        cancel_pulse <= {CLIP_UNITS{1'b0}};
    end else if (drop) begin
        cancel_pulse <= (started | start_pulse) & ~clip_done;
    end else begin
        cancel_pulse <= {CLIP_UNITS{1'b0}};
    end
end

// KEPT COUNT AND LIMIT
always @(posedge clk) begin
    if (rst | trailer_pulse) begin
        kept_count <= 9'd0;
    end else if (keep) begin
        kept_count <= kept_count + 9'd1;
    end
end

always @(posedge clk) begin
    limit <= frame_record[60:52];
    iou <= frame_record[31:24];
    below_limit <= (kept_count < limit);
    last_slot <= ((kept_count + 9'd1) == limit);
end

always @(posedge clk) begin
    if (rst | trailer_pulse) begin
        limit_hit <= 1'b0;
    end else if (keep & last_slot) begin
        limit_hit <= 1'b1;
    end
end

// OUTPUT SPACE
// Writes made in the last three cycles may not show in fifo_free yet, so the
// room terms stay low until the count has caught up with them.
wire recent_write = keep | trailer_fire | keep_pulse | trailer_pulse | write_late;

always @(posedge clk) begin
    if (rst) begin
        fifo_two <= 1'b0;
        fifo_one <= 1'b0;
        write_late <= 1'b0;
    end else begin
        fifo_two <= (fifo_free >= 4'd2) & ~recent_write;
        fifo_one <= (fifo_free != 4'd0) & ~recent_write;
        write_late <= keep_pulse | trailer_pulse;
    end
end

// PULSES
always @(posedge clk) begin
    if (rst) begin
        keep_pulse <= 1'b0;
        trailer_pulse <= 1'b0;
        release_pulse <= 1'b0;
        walk_stop_pulse <= 1'b0;
        bypass_pending <= 1'b0;
    end else begin
        keep_pulse <= keep;
        trailer_pulse <= trailer_fire;
        release_pulse <= trailer_pulse;
        walk_stop_pulse <= keep & last_slot;
        bypass_pending <= keep;
    end
end

// TRAILER
always @(posedge clk) begin
    if (trailer_fire) begin
        trailer_tag_q <= frame_record[68:61];
        trailer_kept_q <= kept_count;
        trailer_stored_q <= frame_stored;
        trailer_peaks_q <= frame_record[90:73];
        trailer_flags_q <= {limit_hit, done_overflow, frame_record[72:69]};
    end
end

// PREFILTER
// Up to four scanned words are in flight behind the read, so the scan pauses
// while more than three entries wait and the queue of eight never overflows.
wire queue_stall = (queue_count > 4'd3);

suppressor_prefilter u_prefilter (
    .clk          (clk),
    .rst          (rst),
    .start        (scan_start & ~scan_skip),
    .snapshot     (p_snapshot),
    .start_tag    (p_tag),
    .start_bounds (p_bounds),
    .stall        (queue_stall),
    .abort        (limit_hit | (drop & scan_for_d)),
    .read_enable  (scan_read_enable),
    .read_word    (scan_read_word),
    .read_data    (bounds_read),
    .busy         (scan_busy),
    .tag          (scan_tag),
    .found        (found),
    .found_word   (found_word),
    .found_lanes  (found_lanes)
);

suppressor_pair_queue u_pair_queue (
    .clk        (clk),
    .rst        (rst),
    .flush      (trailer_pulse),
    .push       (found),
    .push_tag   (scan_tag),
    .push_word  (found_word),
    .push_lanes (found_lanes),
    .take_lanes (take_lanes),
    .discard    (discard),
    .query_tag  (d_tag),
    .head_valid (head_valid),
    .head_tag   (head_tag),
    .head_word  (head_word),
    .head_lanes (head_lanes),
    .query_hit  (queue_hit),
    .count      (queue_count)
);

// KEPT BOUNDS BANKS
regfile_64x64 u_bounds_0 (
    .clk   (clk),
    .ren   (scan_read_enable),
    .raddr (scan_read_word),
    .rdata (bounds_read[63:0]),
    .wen   (keep & (kept_count[1:0] == 2'd0)),
    .waddr (kept_count[7:2]),
    .wdata (d_bounds)
);

regfile_64x64 u_bounds_1 (
    .clk   (clk),
    .ren   (scan_read_enable),
    .raddr (scan_read_word),
    .rdata (bounds_read[127:64]),
    .wen   (keep & (kept_count[1:0] == 2'd1)),
    .waddr (kept_count[7:2]),
    .wdata (d_bounds)
);

regfile_64x64 u_bounds_2 (
    .clk   (clk),
    .ren   (scan_read_enable),
    .raddr (scan_read_word),
    .rdata (bounds_read[191:128]),
    .wen   (keep & (kept_count[1:0] == 2'd2)),
    .waddr (kept_count[7:2]),
    .wdata (d_bounds)
);

regfile_64x64 u_bounds_3 (
    .clk   (clk),
    .ren   (scan_read_enable),
    .raddr (scan_read_word),
    .rdata (bounds_read[255:192]),
    .wen   (keep & (kept_count[1:0] == 2'd3)),
    .waddr (kept_count[7:2]),
    .wdata (d_bounds)
);

// KEPT BOXES
// A keep never meets a pair read, because the verdict waits until the last
// pair of the candidate has been issued and finished.
sram_256x128 u_kept_box (
    .clk   (clk),
    .ce    (keep | issue_valid),
    .we    (keep),
    .addr  (keep ? kept_count[7:0] : issue_index),
    .wdata (d_shape),
    .rdata (kept_box_read)
);

// CLIP UNIT OPERANDS
assign clip_start = start_pulse;
assign clip_cancel = cancel_pulse;
assign clip_a_cx = d_shape[15:0];
assign clip_a_cy = d_shape[31:16];
assign clip_a_ux = d_shape[47:32];
assign clip_a_uy = d_shape[63:48];
assign clip_a_vx = d_shape[79:64];
assign clip_a_vy = d_shape[95:80];
assign clip_a_area = d_shape[127:96];
assign clip_b_cx = {CLIP_UNITS{kept_box[15:0]}};
assign clip_b_cy = {CLIP_UNITS{kept_box[31:16]}};
assign clip_b_ux = {CLIP_UNITS{kept_box[47:32]}};
assign clip_b_uy = {CLIP_UNITS{kept_box[63:48]}};
assign clip_b_vx = {CLIP_UNITS{kept_box[79:64]}};
assign clip_b_vy = {CLIP_UNITS{kept_box[95:80]}};
assign clip_b_area = {CLIP_UNITS{kept_box[127:96]}};
assign clip_iou = iou;

// KEPT BOX AND TRAILER
assign keep_valid = keep_pulse;
assign keep_cx = d_shape[15:0];
assign keep_cy = d_shape[31:16];
assign keep_ux = d_shape[47:32];
assign keep_uy = d_shape[63:48];
assign keep_vx = d_shape[79:64];
assign keep_vy = d_shape[95:80];
assign keep_size_z = d_info[11:0];
assign keep_pos_z = d_info[19:12];
assign keep_score = d_info[27:20];
assign keep_class = d_info[29:28];
assign trailer_valid = trailer_pulse;
assign trailer_tag = trailer_tag_q;
assign trailer_kept = trailer_kept_q;
assign trailer_stored = trailer_stored_q;
assign trailer_peaks = trailer_peaks_q;
assign trailer_flags = trailer_flags_q;
assign done_event = trailer_pulse;
assign done_overflow_clear = trailer_pulse & trailer_flags_q[4];
assign walk_stop = walk_stop_pulse;
assign bank_release = release_pulse;

endmodule
