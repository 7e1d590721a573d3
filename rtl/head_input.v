// Head-map stream slave with configuration, frame records and the last-row pass.
module head_input (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire [127:0] s_head_tdata,
    input  wire         s_head_tvalid,
    input  wire         s_head_tlast,
    input  wire         s_head_tuser,
    output wire         s_head_tready,

    input  wire [7:0]   frame_tag,
    input  wire         queue_above,

    // ROW BUFFER ACCESS
    output wire         cell_write,
    output wire [1:0]   write_slot,
    output wire [8:0]   write_col,
    output wire [23:0]  write_scores,
    output wire [63:0]  write_regression,
    output wire         heat_read,
    output wire [1:0]   heat_top_slot,
    output wire [1:0]   heat_mid_slot,
    output wire [8:0]   heat_read_col,
    output wire         regr_read,
    output wire [1:0]   regr_read_slot,
    output wire [8:0]   regr_read_col,

    // PICKER EVENTS
    output wire         column_shift,
    output wire         column_top_pad,
    output wire         column_mid_pad,
    output wire [23:0]  column_bottom,
    output wire         window_valid,
    output wire         window_left_pad,
    output wire         window_right_pad,
    output wire [8:0]   window_row,
    output wire [8:0]   window_col,
    output wire [23:0]  window_thresholds,
    output wire         frame_end,
    output wire [72:0]  frame_end_record
);

// PORT FLOW CONTROL
reg  ready_reg;
reg  queue_above_q;                     // holds the stream and the pass
wire hold = queue_above_q;
wire accept = s_head_tvalid & s_head_tready;
wire accept_cell = accept & ~s_head_tuser;

assign s_head_tready = ready_reg & ~rst;

// CONFIGURATION
reg  [7:0] config_thr0;
reg  [7:0] config_thr1;
reg  [7:0] config_thr2;
reg  [7:0] config_iou;
reg  [9:0] config_width;
reg  [9:0] config_height;
reg  [8:0] config_limit;
reg        bad_pending;                 // bad beat since the last first cell

// ACCEPT-SIDE POSITION
// The position of the next cell is kept at the port so that tready can look
// ahead to row 1. The configuration cannot change inside a frame, and the first
// wrap comes at least two cells after a frame's first cell, so the
// configuration registers give the right width and height here.
reg  [8:0] next_row;
reg  [8:0] next_col;
wire       next_row_end = ({1'b0, next_col} == config_width - 10'd1);
wire       next_frame_end = next_row_end & ({1'b0, next_row} == config_height - 10'd1);
wire       next_first = (next_row == 9'd0) & (next_col == 9'd0);
reg  [8:0] after_row;
reg  [8:0] after_col;

always @* begin
    after_row = next_row;
    after_col = next_col;
    if (accept_cell) begin
        if (next_row_end) begin
            after_col = 9'd0;
            if (next_frame_end) begin
                after_row = 9'd0;
            end else begin
                after_row = next_row + 9'd1;
            end
        end else begin
            after_col = next_col + 9'd1;
        end
    end
end

always @(posedge clk) begin
    if (rst) begin
        next_row <= 9'd0;
        next_col <= 9'd0;
    end else begin
        next_row <= after_row;
        next_col <= after_col;
    end
end

// PORT REGISTER
reg         port_valid;
reg  [87:0] port_data;
reg         port_config;
reg         port_tlast;
reg  [8:0]  port_row;
reg  [8:0]  port_col;
reg         port_first;
reg         port_row_end;
reg         port_final;
reg         port_inside;                // a frame is open at this beat
reg  [7:0]  port_tag;

wire stream_issue = port_valid & ~hold;
wire cell_issue = stream_issue & ~port_config;
wire config_issue = stream_issue & port_config;

always @(posedge clk) begin
    if (rst) begin
        port_valid <= 1'b0;
    end else if (accept) begin
        port_valid <= 1'b1;
    end else if (stream_issue) begin
        port_valid <= 1'b0;
    end
end

// Loaded whenever tready is high, with or without a beat, so the wide enable
// comes from a register and not from s_head_tvalid. With tready high the
// register is empty or issues in this cycle, so nothing is lost.
always @(posedge clk) begin
    if (s_head_tready) begin
        port_data <= s_head_tdata[87:0];
        port_config <= s_head_tuser;
        port_tlast <= s_head_tlast;
        port_row <= next_row;
        port_col <= next_col;
        port_first <= next_first;
        port_row_end <= next_row_end;
        port_final <= next_frame_end;
        port_inside <= ~next_first;
        port_tag <= frame_tag;
    end
end

// CONFIGURATION BEAT
wire [7:0] beat_thr0 = port_data[7:0];
wire [7:0] beat_thr1 = port_data[15:8];
wire [7:0] beat_thr2 = port_data[23:16];
wire [7:0] beat_iou = port_data[31:24];
wire [9:0] beat_width = port_data[41:32];
wire [9:0] beat_height = port_data[57:48];
wire [8:0] beat_limit = port_data[72:64];
wire       width_ok = (beat_width >= 10'd3) & (beat_width <= 10'd512);
wire       height_ok = (beat_height >= 10'd3) & (beat_height <= 10'd512);
wire       limit_ok = (beat_limit != 9'd0) & (beat_limit <= 9'd256);
wire       beat_ok = width_ok & height_ok & limit_ok;

always @(posedge clk) begin
    if (rst) begin
        config_thr0 <= 8'd128;
        config_thr1 <= 8'd128;
        config_thr2 <= 8'd128;
        config_iou <= 8'd128;
        config_width <= 10'd512;
        config_height <= 10'd512;
        config_limit <= 9'd256;
    end else if (config_issue & ~port_inside & beat_ok) begin
        config_thr0 <= beat_thr0;
        config_thr1 <= beat_thr1;
        config_thr2 <= beat_thr2;
        config_iou <= beat_iou;
        config_width <= beat_width;
        config_height <= beat_height;
        config_limit <= beat_limit;
    end
end

// A beat inside a frame only sets config_in_frame, whatever its fields hold.
always @(posedge clk) begin
    if (rst) begin
        bad_pending <= 1'b0;
    end else if (config_issue & ~port_inside & ~beat_ok) begin
        bad_pending <= 1'b1;
    end else if (cell_issue & port_first) begin
        bad_pending <= 1'b0;
    end
end

// FRAME RECORDS
reg  [72:0] record;                     // frame whose cells are arriving
reg  [72:0] pass_record;                // frame in its last-row pass
wire [9:0]  record_width = record[41:32];
wire [8:0]  record_last_col = record_width[8:0] - 9'd1;

always @(posedge clk) begin
    if (cell_issue & port_first) begin
        record[23:0] <= {config_thr2, config_thr1, config_thr0};
        record[31:24] <= config_iou;
        record[41:32] <= config_width;
        record[51:42] <= config_height;
        record[60:52] <= config_limit;
        record[68:61] <= port_tag;
        record[69] <= 1'b0;
        record[70] <= port_tlast;
        record[71] <= 1'b0;
        record[72] <= bad_pending;
    end else if (cell_issue & port_tlast & ~port_final) begin
        record[70] <= 1'b1;
    end else if (config_issue & port_inside) begin
        record[69] <= 1'b1;
    end
end

always @(posedge clk) begin
    if (cell_issue & port_final) begin
        pass_record[70:0] <= record[70:0];
        pass_record[71] <= ~port_tlast;
        pass_record[72] <= record[72];
    end
end

// ROW SLOTS
// The slot counter runs on across frames, so the next frame's row 0 lands in
// the slot that the last-row pass does not read.
reg  [1:0] slot;
wire [1:0] slot_up = (slot == 2'd0) ? 2'd2 : slot - 2'd1;
wire [1:0] slot_up2 = (slot == 2'd2) ? 2'd0 : slot + 2'd1;

always @(posedge clk) begin
    if (rst) begin
        slot <= 2'd0;
    end else if (cell_issue & port_row_end) begin
        slot <= slot_up2;
    end
end

// LAST-ROW PASS
reg        pass_active;
reg        pass_ending;                 // next pass step is the end-of-frame entry
reg  [9:0] pass_col;
reg  [9:0] pass_width;
reg  [9:0] pass_limit;                  // width - 2
reg        pass_early;                  // pass_col below width - 1
reg  [8:0] pass_row;
reg  [1:0] pass_top_slot;
reg  [1:0] pass_mid_slot;
wire       pass_issue = pass_active & ~hold;
wire       pass_step = pass_issue & ~pass_ending;
wire       pass_right = (pass_col == pass_width);
wire       pass_start = cell_issue & port_final;
reg        pass_active_next;
reg        pass_ending_next;
reg  [9:0] pass_col_next;

always @* begin
    pass_active_next = pass_active;
    pass_ending_next = pass_ending;
    pass_col_next = pass_col;
    if (pass_start) begin
        pass_active_next = 1'b1;
        pass_ending_next = 1'b0;
        pass_col_next = 10'd0;
    end else if (pass_issue & pass_ending) begin
        pass_active_next = 1'b0;
        pass_ending_next = 1'b0;
    end else if (pass_step & pass_right) begin
        pass_ending_next = 1'b1;
    end else if (pass_step) begin
        pass_col_next = pass_col + 10'd1;
    end
end

// Kept as a flag, so that tready does not wait for a compare on the next column.
wire pass_early_next = pass_start | (pass_step ? (pass_col < pass_limit) : pass_early);

always @(posedge clk) begin
    if (rst) begin
        pass_active <= 1'b0;
        pass_ending <= 1'b0;
        pass_early <= 1'b0;
    end else begin
        pass_active <= pass_active_next;
        pass_ending <= pass_ending_next;
        pass_early <= pass_early_next;
    end
end

always @(posedge clk) begin
    pass_col <= pass_col_next;
    if (pass_start) begin
        pass_width <= record_width;
        pass_limit <= record_width - 10'd2;
        pass_row <= port_row;
        pass_top_slot <= slot_up;
        pass_mid_slot <= slot;
    end
end

// READY LOOKAHEAD
// The next frame's row 1 overwrites a slot that the pass still reads. Its first
// cell is taken only if it will issue no earlier than the pass's last window,
// which reads no memory. The queue term matches hold one cycle later, so a
// beat accepted with tready high never finds the port register held.
wire now_row1 = (next_row == 9'd1) & (next_col == 9'd0);
wire step_row1 = (next_row == 9'd0) & next_row_end;
wire next_is_row1 = accept_cell ? step_row1 : now_row1;

always @(posedge clk) begin
    if (rst) begin
        ready_reg <= 1'b1;
        queue_above_q <= 1'b0;
    end else begin
        ready_reg <= ~queue_above & ~(next_is_row1 & pass_early_next);
        queue_above_q <= queue_above;
    end
end

// MEMORY ACCESSES
wire stream_shift = cell_issue & (port_row != 9'd0);
wire stream_window = stream_shift & ((port_col != 9'd0) | (port_row != 9'd1));
wire stream_deferred = (port_col == 9'd0);
wire pass_read = pass_step & ~pass_right;
wire pass_deferred = (pass_col == 10'd0);

assign cell_write = cell_issue;
assign write_slot = slot;
assign write_col = port_col;
assign write_scores = {port_data[23:16] ^ 8'h80, port_data[15:8] ^ 8'h80, port_data[7:0] ^ 8'h80};
assign write_regression = port_data[87:24];

assign heat_read = stream_shift | pass_read;
assign heat_top_slot = stream_shift ? slot_up2 : pass_top_slot;
assign heat_mid_slot = stream_shift ? slot_up : pass_mid_slot;
assign heat_read_col = stream_shift ? port_col : pass_col[8:0];

// COLUMN EVENT
assign column_shift = stream_shift | pass_step;
assign column_top_pad = stream_shift ? (port_row == 9'd1) : pass_right;
assign column_mid_pad = stream_shift ? 1'b0 : pass_right;
assign column_bottom = stream_shift ? write_scores : 24'd0;

// WINDOW EVENT
wire [8:0] stream_window_row = stream_deferred ? port_row - 9'd2 : port_row - 9'd1;
wire [8:0] stream_window_col = stream_deferred ? record_last_col : port_col - 9'd1;
wire [8:0] pass_window_row = pass_deferred ? pass_row - 9'd1 : pass_row;
wire [8:0] pass_window_col = pass_deferred ? pass_width[8:0] - 9'd1 : pass_col[8:0] - 9'd1;

assign window_valid = stream_window | pass_step;
assign window_left_pad = stream_window ? (port_col == 9'd1) : (pass_col == 10'd1);
assign window_right_pad = stream_window ? stream_deferred : (pass_deferred | pass_right);
assign window_row = stream_window ? stream_window_row : pass_window_row;
assign window_col = stream_window ? stream_window_col : pass_window_col;
assign window_thresholds = stream_window ? record[23:0] : pass_record[23:0];

assign regr_read = window_valid;
assign regr_read_slot = stream_window ? (stream_deferred ? slot_up2 : slot_up) : (pass_deferred ? pass_top_slot : pass_mid_slot);
assign regr_read_col = window_col;

// END OF FRAME
assign frame_end = pass_issue & pass_ending;
assign frame_end_record = pass_record;

endmodule
