`timescale 1ns/1ps

module suppressor_tb;

parameter UNITS = 2;
parameter LATENCY = 28;

// DUT PORTS
reg          clk;
reg          rst;
reg          box_valid;
wire         box_ready;
reg          box_end;
reg  [15:0]  box_cx;
reg  [15:0]  box_cy;
reg  [15:0]  box_ux;
reg  [15:0]  box_uy;
reg  [15:0]  box_vx;
reg  [15:0]  box_vy;
reg  [31:0]  box_area;
reg  [15:0]  box_xmin;
reg  [15:0]  box_xmax;
reg  [15:0]  box_ymin;
reg  [15:0]  box_ymax;
reg  [11:0]  box_size_z;
reg  [7:0]   box_pos_z;
reg  [7:0]   box_score;
reg  [1:0]   box_class;
reg  [90:0]  frame_record;
reg  [9:0]   frame_stored;
wire         walk_stop;
wire         bank_release;
wire [UNITS-1:0]    clip_start;
wire [UNITS-1:0]    clip_cancel;
wire [15:0]         clip_a_cx;
wire [15:0]         clip_a_cy;
wire [15:0]         clip_a_ux;
wire [15:0]         clip_a_uy;
wire [15:0]         clip_a_vx;
wire [15:0]         clip_a_vy;
wire [31:0]         clip_a_area;
wire [16*UNITS-1:0] clip_b_cx;
wire [16*UNITS-1:0] clip_b_cy;
wire [16*UNITS-1:0] clip_b_ux;
wire [16*UNITS-1:0] clip_b_uy;
wire [16*UNITS-1:0] clip_b_vx;
wire [16*UNITS-1:0] clip_b_vy;
wire [32*UNITS-1:0] clip_b_area;
wire [7:0]          clip_iou;
wire [UNITS-1:0]    clip_busy;
wire [UNITS-1:0]    clip_done;
wire [UNITS-1:0]    clip_suppress;
wire [UNITS-1:0]    clip_error;
wire [3:0]   fifo_free;
reg          done_overflow;
wire         keep_valid;
wire [15:0]  keep_cx;
wire [15:0]  keep_cy;
wire [15:0]  keep_ux;
wire [15:0]  keep_uy;
wire [15:0]  keep_vx;
wire [15:0]  keep_vy;
wire [11:0]  keep_size_z;
wire [7:0]   keep_pos_z;
wire [7:0]   keep_score;
wire [1:0]   keep_class;
wire         trailer_valid;
wire [7:0]   trailer_tag;
wire [8:0]   trailer_kept;
wire [9:0]   trailer_stored;
wire [17:0]  trailer_peaks;
wire [5:0]   trailer_flags;
wire         done_event;
wire         done_overflow_clear;

// BOX LIST
integer      b_cx [0:2047];
integer      b_cy [0:2047];
integer      b_ux [0:2047];
integer      b_uy [0:2047];
integer      b_vx [0:2047];
integer      b_vy [0:2047];
integer      b_xmin [0:2047];
integer      b_xmax [0:2047];
integer      b_ymin [0:2047];
integer      b_ymax [0:2047];
integer      box_total;

// FRAME LIST
integer      frame_first [0:15];
integer      frame_count [0:15];
integer      frame_iou [0:15];
integer      frame_limit [0:15];
integer      frame_gaps [0:15];        // 0 none, 1 random
integer      frame_drain [0:15];       // 0 always, 1 random, 2 stopped for a while
integer      frame_hold_length [0:15];
integer      frame_hold_value [0:15];
integer      frame_hold_at_start [0:15];
integer      frame_overflow [0:15];
integer      frame_total;

// EXPECTED RESULT
integer      expect_index [0:511];
integer      expect_kept;
integer      expect_limit_hit;
integer      received;
integer      trailers;
integer      releases;
integer      walk_stops;
integer      current_frame;
integer      frame_start_cycle;
integer      frame_cycles [0:15];
integer      pairs;
integer      bypass_hits;
integer      pairs_of [0:2047];

// OUTPUT FIFO MODEL
integer      occupancy;
integer      model_free;
integer      hold_start;
integer      hold_end;
integer      drain_stop_end;

integer      errors;
integer      cycle;
integer      seed;
integer      bad_expectation;
integer      i;
integer      f;

// DUT
suppressor #(
    .CLIP_UNITS (UNITS)
) dut (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (1'b0),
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
    .frame_record        (frame_record),
    .frame_stored        (frame_stored),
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

genvar u;
generate
    for (u = 0; u < UNITS; u = u + 1) begin : gen_clip
        suppressor_clip_stub #(
            .LATENCY (LATENCY)
        ) u_clip (
            .clk            (clk),
            .rst            (rst),
            .pair_start     (clip_start[u]),
            .pair_cancel    (clip_cancel[u]),
            .a_cx           (clip_a_cx),
            .a_cy           (clip_a_cy),
            .b_cx           (clip_b_cx[16*u +: 16]),
            .b_cy           (clip_b_cy[16*u +: 16]),
            .iou            (clip_iou),
            .pair_busy      (clip_busy[u]),
            .pair_done      (clip_done[u]),
            .pair_suppress  (clip_suppress[u]),
            .protocol_error (clip_error[u])
        );
    end
endgenerate

// CLOCK
initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
end

// FIELDS DERIVED FROM THE INDEX
function [31:0] area_of;
    input integer index;
    begin
        area_of = 4 * (b_ux[index] * b_vy[index] - b_uy[index] * b_vx[index]);
    end
endfunction

function [29:0] info_of;
    input integer index;
    begin
        info_of = {index[1:0] % 2'd3, index[9:2], index[7:0] ^ 8'h5a, index[11:0] * 12'd7};
    end
endfunction

function integer magnitude;
    input integer value;
    begin
        magnitude = (value < 0) ? -value : value;
    end
endfunction

function overlaps;
    input integer first;
    input integer second;
    begin
        overlaps = (b_xmin[first] <= b_xmax[second]) && (b_xmin[second] <= b_xmax[first]) && (b_ymin[first] <= b_ymax[second]) && (b_ymin[second] <= b_ymax[first]);
    end
endfunction

function suppresses;
    input integer candidate;
    input integer kept;
    input integer threshold;
    begin
        suppresses = overlaps(candidate, kept) && (magnitude(b_cx[candidate] - b_cx[kept]) + magnitude(b_cy[candidate] - b_cy[kept]) <= threshold);
    end
endfunction

// BOX AND FRAME BUILDERS
task add_box;
    input integer cx;
    input integer cy;
    input integer ux;
    input integer uy;
    input integer vx;
    input integer vy;
    begin
        b_cx[box_total] = cx;
        b_cy[box_total] = cy;
        b_ux[box_total] = ux;
        b_uy[box_total] = uy;
        b_vx[box_total] = vx;
        b_vy[box_total] = vy;
        b_xmin[box_total] = cx - magnitude(ux) - magnitude(vx);
        b_xmax[box_total] = cx + magnitude(ux) + magnitude(vx);
        b_ymin[box_total] = cy - magnitude(uy) - magnitude(vy);
        b_ymax[box_total] = cy + magnitude(uy) + magnitude(vy);
        box_total = box_total + 1;
    end
endtask

// Small upright box, centre in cells.
task add_cell_box;
    input integer x;
    input integer y;
    begin
        add_box(x * 32, y * 32, 32, 0, 0, 24);
    end
endtask

task open_frame;
    input integer iou;
    input integer limit;
    input integer gaps;
    input integer drain;
    begin
        frame_first[frame_total] = box_total;
        frame_iou[frame_total] = iou;
        frame_limit[frame_total] = limit;
        frame_gaps[frame_total] = gaps;
        frame_drain[frame_total] = drain;
        frame_hold_length[frame_total] = 0;
        frame_hold_value[frame_total] = 0;
        frame_hold_at_start[frame_total] = 0;
        frame_overflow[frame_total] = 0;
    end
endtask

task close_frame;
    begin
        frame_count[frame_total] = box_total - frame_first[frame_total];
        frame_total = frame_total + 1;
    end
endtask

// REFERENCE
task compute_expected;
    input integer frame;
    integer c;
    integer k;
    integer suppressed;
    begin
        expect_kept = 0;
        expect_limit_hit = 0;
        for (c = frame_first[frame]; c < frame_first[frame] + frame_count[frame]; c = c + 1) begin
            if (!expect_limit_hit) begin
                suppressed = 0;
                for (k = 0; k < expect_kept; k = k + 1) begin
                    if (suppresses(c, expect_index[k], frame_iou[frame])) begin
                        suppressed = 1;
                    end
                end
                if (!suppressed) begin
                    expect_index[expect_kept] = c;
                    expect_kept = expect_kept + 1;
                    if (expect_kept == frame_limit[frame]) begin
                        expect_limit_hit = 1;
                    end
                end
            end
        end
    end
endtask

// DECODER SIDE
task present_box;
    input integer index;
    begin
        box_end = 1'b0;
        box_cx = b_cx[index];
        box_cy = b_cy[index];
        box_ux = b_ux[index];
        box_uy = b_uy[index];
        box_vx = b_vx[index];
        box_vy = b_vy[index];
        box_area = area_of(index);
        box_xmin = b_xmin[index];
        box_xmax = b_xmax[index];
        box_ymin = b_ymin[index];
        box_ymax = b_ymax[index];
        {box_class, box_score, box_pos_z, box_size_z} = info_of(index);
    end
endtask

task send;
    input integer index;       // negative for the end token
    input integer gaps;
    begin
        if (gaps != 0) begin
            repeat ($unsigned($random(seed)) % 4) @(negedge clk);
        end
        if (index < 0) begin
            present_box(0);
            box_end = 1'b1;
        end else begin
            present_box(index);
        end
        box_valid = 1'b1;
        while (!box_ready) begin
            @(negedge clk);
        end
        @(negedge clk);
        box_valid = 1'b0;
        box_end = 1'b0;
    end
endtask

task run_frame;
    input integer frame;
    integer index;
    integer after_stop;
    begin
        current_frame = frame;
        frame_record = 91'd0;
        frame_record[31:24] = frame_iou[frame];
        frame_record[60:52] = frame_limit[frame];
        frame_record[68:61] = 8'd17 * frame + 8'd3;
        frame_record[72:69] = frame[3:0];
        frame_record[90:73] = 18'd1000 + frame * 18'd4099;
        frame_stored = frame_count[frame] + 10'd5;
        done_overflow = frame_overflow[frame][0];
        compute_expected(frame);
        received = 0;
        hold_start = -1;
        hold_end = -1;
        drain_stop_end = (frame_drain[frame] == 2) ? cycle + 300 : -1;
        frame_start_cycle = cycle;
        if (frame_hold_at_start[frame] != 0) begin
            hold_start = cycle;
            hold_end = cycle + frame_hold_length[frame];
        end
        after_stop = 0;
        for (index = frame_first[frame]; index < frame_first[frame] + frame_count[frame]; index = index + 1) begin
            if (walk_stops == 0 || after_stop < 2) begin
                if (walk_stops != 0) begin
                    after_stop = after_stop + 1;
                end
                send(index, frame_gaps[frame]);
            end
        end
        send(-1, frame_gaps[frame]);
        while (releases == 0) begin
            @(negedge clk);
        end
        frame_cycles[frame] = cycle - frame_start_cycle;
        if (received != expect_kept) begin
            $display("ERROR frame %0d: %0d kept boxes received, %0d expected", frame, received, expect_kept);
            errors = errors + 1;
        end
        if (walk_stops != expect_limit_hit) begin
            $display("ERROR frame %0d: %0d walk_stop pulses, %0d expected", frame, walk_stops, expect_limit_hit);
            errors = errors + 1;
        end
        if (trailers != 1) begin
            $display("ERROR frame %0d: %0d trailers", frame, trailers);
            errors = errors + 1;
        end
        $display("frame %0d: %0d boxes, %0d kept, %0d pairs, %0d cycles", frame, frame_count[frame], received, pairs, frame_cycles[frame]);
        trailers = 0;
        releases = 0;
        walk_stops = 0;
        pairs = 0;
        repeat (3) @(negedge clk);
    end
endtask

// OUTPUT FIFO MODEL
// fifo_free counts a write one cycle late, the worst that a registered count can do.
assign fifo_free = (hold_start >= 0 && cycle >= hold_start && cycle < hold_end) ? frame_hold_value[current_frame] : model_free;

always @(posedge clk) begin
    if (rst) begin
        occupancy <= 0;
        model_free <= 8;
    end else begin
        if (keep_valid && occupancy > 6) begin
            $display("ERROR cycle %0d: kept box written with %0d words in the FIFO", cycle, occupancy);
            errors = errors + 1;
        end
        if (occupancy + keep_valid + trailer_valid > 8) begin
            $display("ERROR cycle %0d: output FIFO overflow", cycle);
            errors = errors + 1;
        end
        model_free <= 8 - occupancy;
        if (occupancy > 0 && !(drain_stop_end >= 0 && cycle < drain_stop_end) && (frame_drain[current_frame] != 1 || $random(seed) % 2 == 0)) begin
            occupancy <= occupancy + keep_valid + trailer_valid - 1;
        end else begin
            occupancy <= occupancy + keep_valid + trailer_valid;
        end
    end
end

// OUTPUT CHECKS
always @(posedge clk) begin : output_check
    integer k;
    integer expected_pairs;
    cycle <= cycle + 1;
    if (!rst) begin
        if (keep_valid) begin
            if (hold_start < 0 && frame_hold_length[current_frame] > 0) begin
                hold_start = cycle + 1;
                hold_end = cycle + 1 + frame_hold_length[current_frame];
            end
            if (hold_start >= 0 && cycle >= hold_start + 2 && cycle <= hold_end) begin
                $display("ERROR cycle %0d: box kept while fifo_free was held at %0d", cycle, frame_hold_value[current_frame]);
                errors = errors + 1;
            end
            if (received >= expect_kept) begin
                $display("ERROR cycle %0d: unexpected kept box at (%0d, %0d)", cycle, $signed(keep_cx), $signed(keep_cy));
                errors = errors + 1;
            end else begin
                i = expect_index[received];
                expected_pairs = 0;
                for (k = 0; k < received; k = k + 1) begin
                    if (overlaps(i, expect_index[k])) begin
                        expected_pairs = expected_pairs + 1;
                    end
                end
                if (pairs_of[i] != expected_pairs) begin
                    $display("ERROR cycle %0d: kept box %0d was paired %0d times, %0d overlapping kept boxes", cycle, i, pairs_of[i], expected_pairs);
                    errors = errors + 1;
                end
                if (keep_cx !== b_cx[i][15:0] || keep_cy !== b_cy[i][15:0] || keep_ux !== b_ux[i][15:0] || keep_uy !== b_uy[i][15:0] || keep_vx !== b_vx[i][15:0] || keep_vy !== b_vy[i][15:0] || {keep_class, keep_score, keep_pos_z, keep_size_z} !== info_of(i)) begin
                    $display("ERROR cycle %0d: kept box %0d is (%0d, %0d), box %0d at (%0d, %0d) expected", cycle, received, $signed(keep_cx), $signed(keep_cy), i, b_cx[i], b_cy[i]);
                    errors = errors + 1;
                end
            end
            received = received + 1;
        end
        if (trailer_valid) begin
            if (hold_start >= 0 && frame_hold_value[current_frame] == 0 && cycle >= hold_start + 2 && cycle <= hold_end) begin
                $display("ERROR cycle %0d: trailer written while fifo_free was held at 0", cycle);
                errors = errors + 1;
            end
            if (trailer_kept !== expect_kept + bad_expectation || trailer_tag !== frame_record[68:61] || trailer_stored !== frame_stored || trailer_peaks !== frame_record[90:73] || trailer_flags !== {expect_limit_hit[0], done_overflow, frame_record[72:69]}) begin
                $display("ERROR cycle %0d: trailer tag %0d kept %0d stored %0d peaks %0d flags %b, expected kept %0d flags %b", cycle, trailer_tag, trailer_kept, trailer_stored, trailer_peaks, trailer_flags, expect_kept + bad_expectation, {expect_limit_hit[0], done_overflow, frame_record[72:69]});
                errors = errors + 1;
            end
            if (!done_event || done_overflow_clear !== done_overflow) begin
                $display("ERROR cycle %0d: done_event %b done_overflow_clear %b with the trailer", cycle, done_event, done_overflow_clear);
                errors = errors + 1;
            end
            trailers = trailers + 1;
        end else if (done_event || done_overflow_clear) begin
            $display("ERROR cycle %0d: done pulse without a trailer", cycle);
            errors = errors + 1;
        end
        if (bank_release) begin
            if (trailers != 1) begin
                $display("ERROR cycle %0d: bank_release without a trailer", cycle);
                errors = errors + 1;
            end
            releases = releases + 1;
        end
        if (walk_stop) begin
            walk_stops = walk_stops + 1;
        end
        if (dut.bypass_hit) begin
            bypass_hits = bypass_hits + 1;
        end
    end
end

// PAIR CHECKS
// A pair that outlives its candidate shows as a done with other A operands.
reg  [31:0]  pair_owner [0:UNITS-1];

always @(posedge clk) begin : pair_check
    integer unit;
    integer k;
    integer found;
    integer candidate;
    if (!rst) begin
        for (unit = 0; unit < UNITS; unit = unit + 1) begin
            if (clip_start[unit]) begin
                pairs = pairs + 1;
                found = 0;
                candidate = -1;
                for (k = frame_first[current_frame]; k < frame_first[current_frame] + frame_count[current_frame]; k = k + 1) begin
                    if (clip_a_cx == b_cx[k][15:0] && clip_a_cy == b_cy[k][15:0] && clip_a_ux == b_ux[k][15:0] && clip_a_vy == b_vy[k][15:0]) begin
                        candidate = k;
                    end
                end
                for (k = 0; k < received; k = k + 1) begin
                    i = expect_index[k];
                    if (clip_b_cx[16*unit +: 16] == b_cx[i][15:0] && clip_b_cy[16*unit +: 16] == b_cy[i][15:0] && clip_b_ux[16*unit +: 16] == b_ux[i][15:0] && clip_b_uy[16*unit +: 16] == b_uy[i][15:0] && clip_b_vx[16*unit +: 16] == b_vx[i][15:0] && clip_b_vy[16*unit +: 16] == b_vy[i][15:0] && clip_b_area[32*unit +: 32] == area_of(i)) begin
                        if (candidate >= 0 && overlaps(candidate, i)) begin
                            found = 1;
                        end
                    end
                end
                if (candidate >= 0) begin
                    pairs_of[candidate] = pairs_of[candidate] + 1;
                end
                if (!found || clip_a_area !== area_of(candidate) || clip_iou !== frame_iou[current_frame]) begin
                    $display("ERROR cycle %0d: unit %0d started a pair that is not a kept box overlapping the candidate", cycle, unit);
                    errors = errors + 1;
                end
            end
            if (clip_start[unit]) begin
                pair_owner[unit] <= {clip_a_cy, clip_a_cx};
            end
            if (clip_done[unit] && pair_owner[unit] !== {clip_a_cy, clip_a_cx}) begin
                $display("ERROR cycle %0d: unit %0d finished a pair after its candidate was decided", cycle, unit);
                errors = errors + 1;
            end
            if (clip_error[unit]) begin
                $display("ERROR cycle %0d: unit %0d started while busy", cycle, unit);
                errors = errors + 1;
                disable pair_check;
            end
        end
    end
end

// WATCHDOG
initial begin
    #2000000;
    $display("ERROR watchdog expired in frame %0d", current_frame);
    $display("BENCH FAIL");
    $finish;
end

// FRAMES
task build_frames;
    integer x;
    integer y;
    integer n;
    begin
        box_total = 0;
        frame_total = 0;

        // mixed overlaps, suppressed and kept pairs
        open_frame(128, 256, 1, 1);
        add_cell_box(10, 10);
        add_cell_box(12, 10);
        add_cell_box(11, 11);
        add_cell_box(30, 10);
        add_box(30 * 32, 14 * 32, 320, 0, 0, 40);
        add_box(34 * 32, 14 * 32, 32, 32, -24, 24);
        add_cell_box(50, 50);
        add_box(10 * 32, 40 * 32, 200, 200, -100, 100);
        add_box(14 * 32, 44 * 32, 40, 0, 0, 40);
        add_box(22 * 32, 52 * 32, 40, 0, 0, 40);
        add_cell_box(12, 12);
        add_cell_box(60, 10);
        close_frame;

        // bypass: each odd box overlaps only the box just before it
        open_frame(128, 256, 0, 0);
        for (n = 0; n < 6; n = n + 1) begin
            add_cell_box(5 + 10 * n, 5);
            add_cell_box(7 + 10 * n, 5);
        end
        add_cell_box(100, 100);
        add_box(101 * 32, 101 * 32, 64, 0, 0, 64);
        add_box(110 * 32, 100 * 32, 64, 0, 0, 64);
        add_box(112 * 32, 100 * 32, 200, 0, 0, 64);
        close_frame;

        // limit of three, then dropped boxes
        open_frame(128, 3, 1, 0);
        for (n = 0; n < 9; n = n + 1) begin
            add_cell_box(20 * n, 3);
        end
        frame_overflow[frame_total] = 1;
        close_frame;

        // empty frame, its trailer held back by fifo_free at zero
        open_frame(64, 256, 0, 0);
        frame_hold_length[frame_total] = 60;
        frame_hold_value[frame_total] = 0;
        frame_hold_at_start[frame_total] = 1;
        close_frame;

        // fifo_free held at one after the first keep, and the FIFO not drained
        open_frame(128, 256, 0, 2);
        for (n = 0; n < 20; n = n + 1) begin
            add_cell_box(8 * n, 70);
        end
        frame_hold_length[frame_total] = 200;
        frame_hold_value[frame_total] = 1;
        close_frame;

        // fifo_free held at zero after the only keep, which must hold back the trailer
        open_frame(128, 256, 0, 0);
        add_cell_box(0, 0);
        frame_hold_length[frame_total] = 120;
        frame_hold_value[frame_total] = 0;
        close_frame;

        // one large box overlapping forty kept ones, more than the pair queue holds
        open_frame(96, 256, 1, 1);
        for (y = 0; y < 5; y = y + 1) begin
            for (x = 0; x < 8; x = x + 1) begin
                add_cell_box(10 * x, 10 * y);
            end
        end
        add_box(35 * 32 + 16, 25 * 32, 2000, 0, 0, 2000);
        add_box(36 * 32, 26 * 32, 2000, 0, 0, 2000);
        add_box(21 * 32, 20 * 32, 1000, 0, 0, 1000);
        add_cell_box(36, 25);
        close_frame;

        // random scene
        open_frame(100, 256, 1, 1);
        for (n = 0; n < 90; n = n + 1) begin
            add_box(($unsigned($random(seed)) % 1600) - 200, ($unsigned($random(seed)) % 1600) - 200, ($random(seed) % 90), ($random(seed) % 90), ($random(seed) % 50), ($random(seed) % 50));
        end
        close_frame;

        // random scene with a limit
        open_frame(200, 25, 1, 1);
        for (n = 0; n < 90; n = n + 1) begin
            add_box(($unsigned($random(seed)) % 1200), ($unsigned($random(seed)) % 1200), ($random(seed) % 120), ($random(seed) % 120), ($random(seed) % 60), ($random(seed) % 60));
        end
        close_frame;

        // 64 disjoint boxes, for the per-candidate cost
        open_frame(128, 256, 0, 0);
        for (n = 0; n < 64; n = n + 1) begin
            add_cell_box(5 * (n % 8), 5 * (n / 8));
        end
        close_frame;

        // throughput frame: 128 kept first, then 384 with two exact pairs each
        open_frame(128, 256, 0, 0);
        for (n = 0; n < 128; n = n + 1) begin
            add_box(20 * 32 * (n % 16), 20 * 32 * (n / 16), 48, 0, 0, 32);
        end
        for (n = 0; n < 384; n = n + 1) begin
            x = n % 15;
            y = (n / 15) % 8;
            add_box(20 * 32 * x + 64 + (n / 120) * 8, 20 * 32 * y, 17 * 32, 0, 0, 32);
        end
        close_frame;
    end
endtask

// SEQUENCE
initial begin
    errors = 0;
    cycle = 0;
    seed = 7;
    if ($value$plusargs("seed=%d", seed)) begin
        $display("seed %0d", seed);
    end
    bad_expectation = 0;
    if ($test$plusargs("bad_expectation")) begin
        bad_expectation = 1;
    end
    trailers = 0;
    releases = 0;
    walk_stops = 0;
    pairs = 0;
    bypass_hits = 0;
    current_frame = 0;
    hold_start = -1;
    hold_end = -1;
    drain_stop_end = -1;
    rst = 1'b1;
    box_valid = 1'b0;
    box_end = 1'b0;
    present_box(0);
    frame_record = 91'd0;
    frame_stored = 10'd0;
    done_overflow = 1'b0;
    build_frames;
    for (i = 0; i < box_total; i = i + 1) begin
        pairs_of[i] = 0;
    end
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (f = 0; f < frame_total; f = f + 1) begin
        run_frame(f);
        if (f == 1 && bypass_hits == 0) begin
            $display("ERROR the bypass frame never used the bypass comparator");
            errors = errors + 1;
        end
    end

    $display("bypass hits %0d", bypass_hits);
    $display("64 disjoint boxes: %0d cycles, of which %0d scan words", frame_cycles[frame_total - 2], 528);
    $display("workload frame: %0d cycles", frame_cycles[frame_total - 1]);
    if (errors == 0) begin
        $display("BENCH PASS");
    end else begin
        $display("%0d errors", errors);
        $display("BENCH FAIL");
    end
    $finish;
end

endmodule
