`timescale 1ns / 1ps

module front_end_tb;

// CLOCK AND RESET
reg clk = 1'b0;
reg rst = 1'b1;

always #0.4545 clk = ~clk;

// STIMULUS PROGRAM
// Every beat carries its own frame tag, so a record that takes the tag one beat
// late shows up as a wrong tag.
reg  [127:0] beat_data [0:16383];
reg          beat_user [0:16383];
reg          beat_last [0:16383];
reg  [7:0]   beat_gap [0:16383];
reg  [7:0]   beat_tag [0:16383];
reg          beat_row1 [0:16383];        // first cell of row 1
reg  [15:0]  beat_frame [0:16383];
integer      beat_count;
integer      current;
reg  [7:0]   gap_left;
reg          running;

// EXPECTED QUEUE ENTRIES
reg  [100:0] expect_data [0:16383];
reg          expect_eof [0:16383];
integer      expect_count;
integer      expect_index;

// REFERENCE STATE
reg  [7:0]   ref_thr0;
reg  [7:0]   ref_thr1;
reg  [7:0]   ref_thr2;
reg  [7:0]   ref_iou;
reg  [9:0]   ref_width;
reg  [9:0]   ref_height;
reg  [8:0]   ref_limit;
reg          ref_bad;
integer      frames_built;
integer      seed;
reg  [7:0]   heat [0:2][0:2047];
reg  [63:0]  regr [0:2047];
integer      forced_cell;               // cell given a score-255 peak, -1 for none
integer      forced_class;

// DUT PORTS
wire [127:0] s_head_tdata = beat_data[current];
wire         s_head_tvalid = running & (current < beat_count) & (gap_left == 8'd0);
wire         s_head_tlast = beat_last[current];
wire         s_head_tuser = beat_user[current];
wire         s_head_tready;
wire [7:0]   frame_tag = beat_tag[current];
reg          queue_above;
wire         cand_valid;
wire         cand_eof;
wire [100:0] cand_data;

wire         cell_write;
wire [1:0]   write_slot;
wire [8:0]   write_col;
wire [23:0]  write_scores;
wire [63:0]  write_regression;
wire         heat_read;
wire [1:0]   heat_top_slot;
wire [1:0]   heat_mid_slot;
wire [8:0]   heat_read_col;
wire         regr_read;
wire [1:0]   regr_read_slot;
wire [8:0]   regr_read_col;
wire         column_shift;
wire         column_top_pad;
wire         column_mid_pad;
wire [23:0]  column_bottom;
wire         window_valid;
wire         window_left_pad;
wire         window_right_pad;
wire [8:0]   window_row;
wire [8:0]   window_col;
wire [23:0]  window_thresholds;
wire         frame_end;
wire [72:0]  frame_end_record;
wire [23:0]  heat_top;
wire [23:0]  heat_mid;
wire [63:0]  regression;

head_input u_head_input (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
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
    .clk              (clk),
    .rst              (rst),
    .scan_en          (1'b0),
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

peak_picker u_peak_picker (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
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

// CHECK STATE
integer errors = 0;
integer cycle = 0;
integer ready_low = 0;
integer queue_count = 0;
integer queue_peak = 0;
integer drain_period = 2;
integer drain_phase = 0;
integer eof_seen = 0;
integer accept_cycle = -1;
integer depth_beat = -1;
integer first_entry_cycle = -1;
reg     queue_above_prev = 1'b0;
reg     bad_expectation = 1'b0;

task report_error;
    input [8*80-1:0] text;
    begin
        errors = errors + 1;
        if (errors <= 10) begin
            $display("ERROR at cycle %0d: %0s", cycle, text);
        end
    end
endtask

// DRIVER
always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
        gap_left <= beat_gap[current];
    end else if (s_head_tvalid & s_head_tready) begin
        if (current == depth_beat) begin
            accept_cycle <= cycle;
        end
        current <= current + 1;
        gap_left <= beat_gap[current + 1];
    end else if (running & (current < beat_count) & (gap_left != 8'd0)) begin
        gap_left <= gap_left - 8'd1;
    end
end

// QUEUE MODEL
// Entries leave every drain_period cycles. queue_above follows the count as the
// sorter registers it, and no more than 16 entries may ever wait.
reg drain;

always @(posedge clk) begin
    drain = 1'b0;
    if (rst) begin
        queue_count = 0;
        drain_phase = 0;
        queue_above <= 1'b0;
    end else begin
        drain_phase = drain_phase + 1;
        if (drain_phase >= drain_period) begin
            drain_phase = 0;
            drain = (queue_count != 0);
        end
        queue_count = queue_count + (cand_valid ? 1 : 0) - (drain ? 1 : 0);
        if (queue_count > 16) begin
            report_error("candidate queue overflow");
        end
        if (queue_count > queue_peak) begin
            queue_peak = queue_count;
        end
        queue_above <= (queue_count > 6);
    end
end

// READY RULE
// tready may be low only in reset, after queue_above, or while the next cell
// opens row 1 and the previous frame's end-of-frame entry is still to come.
always @(posedge clk) begin
    queue_above_prev <= queue_above;
    if (rst && s_head_tready) begin
        report_error("s_head_tready high in reset");
    end
    if (!rst && !s_head_tready) begin
        ready_low = ready_low + 1;
        if (!queue_above_prev && !(current < beat_count && beat_row1[current] && eof_seen < beat_frame[current])) begin
            report_error("s_head_tready low without a reason");
        end
    end
end

// MONITOR
always @(posedge clk) begin
    if (!rst && cand_valid) begin
        if (first_entry_cycle < 0) begin
            first_entry_cycle = cycle;
        end
        if (expect_index >= expect_count) begin
            report_error("unexpected queue entry");
        end else if (cand_eof !== expect_eof[expect_index] || cand_data !== expect_data[expect_index]) begin
            $display("  entry %0d: got eof %b data %h", expect_index, cand_eof, cand_data);
            $display("  entry %0d: exp eof %b data %h", expect_index, expect_eof[expect_index], expect_data[expect_index]);
            report_error("queue entry differs");
        end
        if (cand_eof) begin
            eof_seen = eof_seen + 1;
        end
        expect_index = expect_index + 1;
    end
end

// PROGRAM BUILDERS
task push_beat;
    input [127:0] data;
    input         user;
    input         last;
    input [7:0]   gap;
    input         row1;
    begin
        beat_data[beat_count] = data;
        beat_user[beat_count] = user;
        beat_last[beat_count] = last;
        beat_gap[beat_count] = gap;
        beat_tag[beat_count] = $random(seed);
        beat_row1[beat_count] = row1;
        beat_frame[beat_count] = frames_built;
        beat_count = beat_count + 1;
    end
endtask

task push_expect;
    input         eof;
    input [100:0] data;
    begin
        expect_eof[expect_count] = eof;
        expect_data[expect_count] = data;
        expect_count = expect_count + 1;
    end
endtask

function config_ok;
    input [9:0] width;
    input [9:0] height;
    input [8:0] limit;
    begin
        config_ok = width >= 3 && width <= 512 && height >= 3 && height <= 512 && limit >= 1 && limit <= 256;
    end
endfunction

// A configuration beat between frames. Reserved bits are set to show that
// they are ignored.
task push_config;
    input [7:0] thr0;
    input [7:0] thr1;
    input [7:0] thr2;
    input [7:0] iou;
    input [9:0] width;
    input [9:0] height;
    input [8:0] limit;
    reg [127:0] data;
    begin
        data = {55'h2a_5555_aaaa_5555, limit, 6'h15, height, 6'h2a, width, iou, thr2, thr1, thr0};
        push_beat(data, 1'b1, 1'b0, 8'd0, 1'b0);
        if (config_ok(width, height, limit)) begin
            ref_thr0 = thr0;
            ref_thr1 = thr1;
            ref_thr2 = thr2;
            ref_iou = iou;
            ref_width = width;
            ref_height = height;
            ref_limit = limit;
        end else begin
            ref_bad = 1'b1;
        end
    end
endtask

function [7:0] score;
    input integer k;
    input integer r;
    input integer c;
    begin
        if (r < 0 || c < 0 || r >= ref_height || c >= ref_width) begin
            score = 8'd0;
        end else begin
            score = heat[k][r * ref_width + c] ^ 8'h80;
        end
    end
endfunction

function is_peak;
    input integer k;
    input integer r;
    input integer c;
    input [7:0] threshold;
    reg [7:0] s;
    begin
        s = score(k, r, c);
        is_peak = s >= threshold
            && s > score(k, r - 1, c - 1) && s > score(k, r - 1, c) && s > score(k, r - 1, c + 1) && s > score(k, r, c - 1)
            && s >= score(k, r, c + 1) && s >= score(k, r + 1, c - 1) && s >= score(k, r + 1, c) && s >= score(k, r + 1, c + 1);
    end
endfunction

// Fill the grid. Pattern 0: low background and a few strong peaks. Pattern 1:
// every byte random. Pattern 2: negative bytes only, for low thresholds.
// Pattern 3: four values only, so that neighbours often tie.
task fill_grid;
    input integer pattern;
    input integer peaks_wanted;
    integer i;
    integer k;
    integer spot;
    begin
        for (i = 0; i < ref_width * ref_height; i = i + 1) begin
            for (k = 0; k < 3; k = k + 1) begin
                if (pattern == 1) begin
                    heat[k][i] = $random(seed);
                end else if (pattern == 2) begin
                    heat[k][i] = 8'h80 | ($random(seed) & 8'h3f);
                end else if (pattern == 3) begin
                    heat[k][i] = $random(seed) & 8'h30;
                end else begin
                    heat[k][i] = 8'h80 | ($random(seed) & 8'h1f);
                end
            end
            regr[i] = {$random(seed), $random(seed)};
        end
        for (i = 0; i < peaks_wanted; i = i + 1) begin
            spot = {$random(seed)} % (ref_width * ref_height);
            heat[{$random(seed)} % 3][spot] = 8'h10 | ($random(seed) & 8'h6f);
        end
        if (forced_cell >= 0) begin
            heat[forced_class][forced_cell] = 8'h7f;
        end
    end
endtask

// Push a frame of the current configuration and its expected entries. The
// reference evaluates every cell in raster order, as the picker does.
// last_mode 0: tlast on the last cell, 1: also on an earlier cell, 2: missing.
// config_cell >= 0 puts a configuration beat (out of range when config_bad)
// before that cell. It only sets config_in_frame.
task push_frame;
    input integer pattern;
    input integer peaks_wanted;
    input integer last_mode;
    input integer config_cell;
    input         config_bad;
    input integer max_gap;
    integer r;
    integer c;
    integer k;
    integer i;
    integer best;
    integer peaks;
    reg [7:0] first_tag;
    reg [23:0] thresholds;
    reg early;
    reg in_frame;
    reg bad;
    reg last;
    reg [7:0] gap;
    begin
        fill_grid(pattern, peaks_wanted);
        thresholds = {ref_thr2, ref_thr1, ref_thr0};
        early = (last_mode == 1);
        bad = ref_bad;
        ref_bad = 1'b0;
        in_frame = (config_cell >= 0);

        // Beats
        for (i = 0; i < ref_width * ref_height; i = i + 1) begin
            if (i == config_cell) begin
                push_beat({55'd0, 9'd256, 6'd0, 10'd8, 6'd0, config_bad ? 10'd2 : 10'd8, 32'h01010101}, 1'b1, 1'b0, 8'd0, 1'b0);
            end
            if (i == ref_width * ref_height - 1) begin
                last = (last_mode != 2);
            end else begin
                last = (last_mode == 1) && (i == ref_width + 1);
            end
            gap = (max_gap > 0) ? ({$random(seed)} % (max_gap + 1)) : 0;
            push_beat({40'd0, regr[i], heat[2][i], heat[1][i], heat[0][i]}, 1'b0, last, gap, i == ref_width);
            if (i == 0) begin
                first_tag = beat_tag[beat_count - 1];
            end
        end

        // Candidates
        peaks = 0;
        for (r = 0; r < ref_height; r = r + 1) begin
            for (c = 0; c < ref_width; c = c + 1) begin
                best = -1;
                for (k = 0; k < 3; k = k + 1) begin
                    if (is_peak(k, r, c, thresholds[8 * k +: 8])) begin
                        if (best < 0 || score(k, r, c) > score(best, r, c)) begin
                            best = k;
                        end
                    end
                end
                if (best >= 0) begin
                    peaks = peaks + 1;
                    push_expect(1'b0, {9'd0, regr[r * ref_width + c], score(best, r, c), best[1:0], r[8:0], c[8:0]});
                end
            end
        end

        // End of frame
        push_expect(1'b1, {10'd0, peaks[17:0], bad, last_mode == 2, early, in_frame, first_tag, ref_limit, ref_height, ref_width, ref_iou, ref_thr2, ref_thr1, ref_thr0});
        frames_built = frames_built + 1;
    end
endtask

// RUN CONTROL
task clear_program;
    begin
        beat_count = 0;
        expect_count = 0;
        expect_index = 0;
        frames_built = 0;
        eof_seen = 0;
        ready_low = 0;
        queue_peak = 0;
        accept_cycle = -1;
        depth_beat = -1;
        first_entry_cycle = -1;
        forced_cell = -1;
        forced_class = 0;
        ref_thr0 = 8'd128;
        ref_thr1 = 8'd128;
        ref_thr2 = 8'd128;
        ref_iou = 8'd128;
        ref_width = 10'd512;
        ref_height = 10'd512;
        ref_limit = 9'd256;
        ref_bad = 1'b0;
    end
endtask

task reset_dut;
    begin
        running = 1'b0;
        rst = 1'b1;
        current = 0;
        repeat (4) @(posedge clk);
        rst <= 1'b0;
    end
endtask

task run_program;
    input [8*40-1:0] name;
    integer timeout;
    begin
        @(posedge clk);
        running = 1'b1;
        timeout = 0;
        while ((current < beat_count || expect_index < expect_count) && timeout < 200000) begin
            @(posedge clk);
            timeout = timeout + 1;
        end
        repeat (20) @(posedge clk);
        running = 1'b0;
        if (expect_index != expect_count) begin
            report_error("queue entries missing");
        end
        $display("%0s: %0d beats, %0d entries, %0d frames, tready low %0d cycles, queue peak %0d", name, beat_count, expect_count, frames_built, ready_low, queue_peak);
    end
endtask

// TESTS
integer frame;

initial begin
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
        $display("seed %0d", seed);
    end
    bad_expectation = $test$plusargs("bad_expectation");
    current = 0;
    beat_count = 0;
    running = 1'b0;

    // Depth: one peak on a 5x4 grid, then idle, so that the pass alone ends
    // the frame. The window of (1, 1) is complete at cell (2, 2), beat 13.
    clear_program;
    push_config(8'd100, 8'd100, 8'd100, 8'd77, 10'd5, 10'd4, 9'd33);
    forced_cell = 6;
    forced_class = 1;
    depth_beat = 13;
    push_frame(0, 0, 0, -1, 1'b0, 0);
    if (bad_expectation) begin
        expect_data[0] = expect_data[0] ^ 101'd1;
    end
    reset_dut;
    run_program("5x4 then idle");
    $display("port to queue: cell accepted at edge %0d, its window's entry seen at edge %0d", accept_cycle, first_entry_cycle);

    // Dense 8x8 frames back to back with every field changed between them and a
    // slow queue, so that queue_above stops the input and holds the pass
    clear_program;
    drain_period = 5;
    for (frame = 0; frame < 4; frame = frame + 1) begin
        push_config($random(seed), $random(seed), $random(seed), $random(seed), 10'd8, 10'd8 + frame, 9'd1 + frame);
        push_frame(1, 0, 0, -1, 1'b0, frame % 2);
    end
    reset_dut;
    run_program("8x8 dense, slow queue");
    if (ready_low == 0) begin
        report_error("queue_above never stopped the input");
    end

    // Dense 6x5 frames with no beat between them and a peak at (0, 0), whose
    // entry meets the previous frame's end-of-frame entry
    clear_program;
    drain_period = 1;
    push_config(8'd60, 8'd60, 8'd60, 8'd128, 10'd6, 10'd5, 9'd256);
    forced_cell = 0;
    for (frame = 0; frame < 5; frame = frame + 1) begin
        push_frame(1, 0, 0, -1, 1'b0, 0);
    end
    reset_dut;
    run_program("6x5 dense, no gap");

    // Ties between neighbours and between classes
    clear_program;
    drain_period = 2;
    push_config(8'd140, 8'd150, 8'd130, 8'd128, 10'd9, 10'd7, 9'd256);
    for (frame = 0; frame < 3; frame = frame + 1) begin
        push_frame(3, 0, 0, -1, 1'b0, 0);
    end
    reset_dut;
    run_program("ties");

    // Reset early in the second frame, during the first one's last-row pass,
    // then a fresh program, which must find no trace of the old one
    clear_program;
    drain_period = 6;
    push_config(8'd30, 8'd30, 8'd30, 8'd128, 10'd8, 10'd6, 9'd256);
    push_frame(1, 0, 0, -1, 1'b0, 0);
    push_frame(1, 0, 0, -1, 1'b0, 0);
    reset_dut;
    @(posedge clk);
    running = 1'b1;
    repeat (70) @(posedge clk);
    $display("reset: at beat %0d of %0d", current, beat_count);
    rst <= 1'b1;
    @(posedge clk);
    running = 1'b0;
    repeat (3) @(posedge clk);
    clear_program;
    drain_period = 2;
    push_config(8'd40, 8'd40, 8'd40, 8'd128, 10'd7, 10'd4, 9'd256);
    push_frame(1, 0, 0, -1, 1'b0, 0);
    push_frame(1, 0, 0, -1, 1'b0, 0);
    reset_dut;
    run_program("after reset");

    // Narrower frames after wider ones, back to back
    clear_program;
    drain_period = 2;
    push_config(8'd20, 8'd20, 8'd20, 8'd128, 10'd12, 10'd5, 9'd256);
    push_frame(2, 0, 0, -1, 1'b0, 0);
    push_config(8'd20, 8'd20, 8'd20, 8'd128, 10'd5, 10'd6, 9'd256);
    push_frame(2, 0, 0, -1, 1'b0, 0);
    push_config(8'd20, 8'd20, 8'd20, 8'd128, 10'd9, 10'd3, 9'd256);
    push_frame(2, 0, 0, -1, 1'b0, 0);
    push_config(8'd20, 8'd20, 8'd20, 8'd128, 10'd3, 10'd3, 9'd256);
    push_frame(2, 0, 0, -1, 1'b0, 0);
    push_frame(1, 0, 0, -1, 1'b0, 0);
    reset_dut;
    run_program("narrower next frame");
    if (ready_low == 0) begin
        report_error("tready never fell before a narrower frame's row 1");
    end

    // Frame errors: configuration inside a frame, early and missing tlast, a bad
    // beat between frames and a bad beat inside a frame, with gaps in tvalid
    clear_program;
    drain_period = 2;
    push_config(8'd150, 8'd150, 8'd150, 8'd9, 10'd7, 10'd5, 9'd5);
    push_frame(0, 4, 0, 10, 1'b0, 2);
    push_frame(0, 4, 1, -1, 1'b0, 2);
    push_config(8'd150, 8'd150, 8'd150, 8'd9, 10'd7, 10'd5, 9'd0);
    push_frame(0, 4, 2, -1, 1'b0, 2);
    push_frame(0, 4, 0, 3, 1'b1, 0);
    push_frame(0, 4, 0, -1, 1'b0, 0);
    reset_dut;
    run_program("frame errors");

    // Equal widths back to back, both column halves: tready never falls
    clear_program;
    drain_period = 2;
    push_config(8'd140, 8'd140, 8'd140, 8'd128, 10'd512, 10'd3, 9'd256);
    push_frame(0, 12, 0, -1, 1'b0, 0);
    push_frame(0, 12, 0, -1, 1'b0, 0);
    push_frame(0, 12, 0, -1, 1'b0, 0);
    reset_dut;
    run_program("512 wide back to back");
    if (ready_low != 0) begin
        report_error("tready fell between equal-width frames");
    end

    clear_program;
    drain_period = 2;
    push_config(8'd140, 8'd140, 8'd140, 8'd128, 10'd300, 10'd4, 9'd256);
    push_frame(0, 12, 0, -1, 1'b0, 0);
    push_config(8'd135, 8'd145, 8'd140, 8'd60, 10'd300, 10'd5, 9'd256);
    push_frame(0, 12, 0, -1, 1'b0, 0);
    reset_dut;
    run_program("300 wide back to back");
    if (ready_low != 0) begin
        report_error("tready fell between equal-width frames");
    end

    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("BENCH FAIL");
    end
    $finish;
end

endmodule
