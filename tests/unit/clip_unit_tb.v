`timescale 1ns/1ps

module clip_unit_tb;

    localparam LATENCY = 36;
    localparam MAX_PAIRS = 8192;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         pair_start = 1'b0;
    reg         pair_cancel = 1'b0;
    reg  [15:0] a_cx;
    reg  [15:0] a_cy;
    reg  [15:0] a_ux;
    reg  [15:0] a_uy;
    reg  [15:0] a_vx;
    reg  [15:0] a_vy;
    reg  [31:0] a_area;
    reg  [15:0] b_cx;
    reg  [15:0] b_cy;
    reg  [15:0] b_ux;
    reg  [15:0] b_uy;
    reg  [15:0] b_vx;
    reg  [15:0] b_vy;
    reg  [31:0] b_area;
    reg   [7:0] iou;
    wire        pair_busy;
    wire        pair_done;
    wire        pair_suppress;
    wire [31:0] pair_inter;

    always #0.5 clk = ~clk;

    clip_unit dut (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .pair_start    (pair_start),
        .pair_cancel   (pair_cancel),
        .a_cx          (a_cx),
        .a_cy          (a_cy),
        .a_ux          (a_ux),
        .a_uy          (a_uy),
        .a_vx          (a_vx),
        .a_vy          (a_vy),
        .a_area        (a_area),
        .b_cx          (b_cx),
        .b_cy          (b_cy),
        .b_ux          (b_ux),
        .b_uy          (b_uy),
        .b_vx          (b_vx),
        .b_vy          (b_vy),
        .b_area        (b_area),
        .iou           (iou),
        .pair_busy     (pair_busy),
        .pair_done     (pair_done),
        .pair_suppress (pair_suppress),
        .pair_inter    (pair_inter)
    );

    // VECTORS
    reg [15:0] box_a [0:MAX_PAIRS-1][0:5];
    reg [15:0] box_b [0:MAX_PAIRS-1][0:5];
    reg [31:0] area_a [0:MAX_PAIRS-1];
    reg [31:0] area_b [0:MAX_PAIRS-1];
    reg  [7:0] threshold [0:MAX_PAIRS-1];
    reg [31:0] expect_inter [0:MAX_PAIRS-1];
    reg        expect_suppress [0:MAX_PAIRS-1];

    integer pair_count;
    integer errors;
    integer suppressed;

    reg [8*1024-1:0] path;
    reg [8*1024-1:0] skipped;
    reg [15:0] field [0:11];
    reg [31:0] wide_a;
    reg [31:0] wide_b;
    reg  [7:0] field_iou;
    reg [31:0] field_inter;
    reg        field_suppress;
    integer file;
    integer character;
    integer matched;
    integer k;

    task load_vectors;
        begin
            if (!$value$plusargs("vectors=%s", path)) begin
                path = "tests/cases/clip_pairs.vec";
            end
            file = $fopen(path, "r");
            if (file == 0) begin
                $display("BENCH FAIL cannot open %0s", path);
                $finish;
            end
            pair_count = 0;
            character = $fgetc(file);
            while (character != -1) begin
                if (character == "#" || character == "\n" || character == " ") begin
                    if (character == "#") begin
                        matched = $fgets(skipped, file);
                    end
                end else begin
                    matched = $ungetc(character, file);
                    matched = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        field[0], field[1], field[2], field[3], field[4], field[5], wide_a,
                        field[6], field[7], field[8], field[9], field[10], field[11], wide_b,
                        field_iou, field_inter, field_suppress);
                    if (matched != 17) begin
                        $display("BENCH FAIL malformed line after pair %0d", pair_count);
                        $finish;
                    end
                    for (k = 0; k < 6; k = k + 1) begin
                        box_a[pair_count][k] = field[k];
                        box_b[pair_count][k] = field[k + 6];
                    end
                    area_a[pair_count] = wide_a;
                    area_b[pair_count] = wide_b;
                    threshold[pair_count] = field_iou;
                    expect_inter[pair_count] = field_inter;
                    expect_suppress[pair_count] = field_suppress;
                    pair_count = pair_count + 1;
                end
                character = $fgetc(file);
            end
            $fclose(file);
        end
    endtask

    // DRIVE
    task drive_pair(input integer index);
        begin
            a_cx = box_a[index][0];
            a_cy = box_a[index][1];
            a_ux = box_a[index][2];
            a_uy = box_a[index][3];
            a_vx = box_a[index][4];
            a_vy = box_a[index][5];
            a_area = area_a[index];
            b_cx = box_b[index][0];
            b_cy = box_b[index][1];
            b_ux = box_b[index][2];
            b_uy = box_b[index][3];
            b_vx = box_b[index][4];
            b_vy = box_b[index][5];
            b_area = area_b[index];
            iou = threshold[index];
        end
    endtask

    // Inputs change every cycle after the start, to show that they are sampled only there.
    task scramble_inputs;
        begin
            {a_cx, a_cy, a_ux, a_uy} = {$random, $random};
            {a_vx, a_vy, a_area} = {$random, $random};
            {b_cx, b_cy, b_ux, b_uy} = {$random, $random};
            {b_vx, b_vy, b_area} = {$random, $random};
            iou = $random;
        end
    endtask

    task fail(input [8*64-1:0] what, input integer index, input integer cycle);
        begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("ERROR pair %0d cycle %0d: %0s (busy %b done %b inter %h suppress %b, expected %h %b)",
                    index, cycle, what, pair_busy, pair_done, pair_inter, pair_suppress,
                    expect_inter[index], expect_suppress[index]);
            end
        end
    endtask

    // Called at a falling edge with the unit idle or in its done cycle; returns in the done
    // cycle, so the next pair starts back to back. cancel_at 0 runs the pair to completion.
    task run_pair(input integer index, input integer cancel_at);
        integer cycle;
        begin
            drive_pair(index);
            pair_start = 1'b1;
            cycle = 0;
            while (cycle < LATENCY) begin
                @(negedge clk);
                pair_start = 1'b0;
                pair_cancel = 1'b0;
                cycle = cycle + 1;
                scramble_inputs;
                if (cancel_at != 0 && cycle > cancel_at) begin
                    if (pair_busy || pair_done) begin
                        fail("activity after cancel", index, cycle);
                    end
                end else if (cycle < LATENCY) begin
                    if (!pair_busy || pair_done) begin
                        fail("busy low or early done", index, cycle);
                    end
                end else begin
                    if (pair_busy || !pair_done) begin
                        fail("no done at the latency", index, cycle);
                    end else if (pair_inter !== expect_inter[index] || pair_suppress !== expect_suppress[index]) begin
                        fail("wrong result", index, cycle);
                    end
                    if (pair_suppress) begin
                        suppressed = suppressed + 1;
                    end
                end
                if (cycle == cancel_at) begin
                    pair_cancel = 1'b1;
                end
            end
        end
    endtask

    task idle(input integer cycles);
        integer i;
        begin
            for (i = 0; i < cycles; i = i + 1) begin
                @(negedge clk);
                pair_start = 1'b0;
                pair_cancel = 1'b0;
                if (pair_busy || pair_done) begin
                    fail("activity while idle", 0, i);
                end
            end
        end
    endtask

    // SEQUENCE
    integer index;
    integer position;

    initial begin
        errors = 0;
        suppressed = 0;
        load_vectors;
        scramble_inputs;
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        // Every pair, back to back
        for (index = 0; index < pair_count; index = index + 1) begin
            run_pair(index, 0);
        end
        idle(3);

        // Cancel in each busy cycle, then a clean pair
        for (position = 1; position < LATENCY; position = position + 1) begin
            run_pair(position % pair_count, position);
            if (position % 3 == 0) begin
                run_pair((position * 7) % pair_count, 0);
            end else begin
                idle(position % 3);
                run_pair((position * 7) % pair_count, 0);
            end
            idle(1);
        end

        // Cancel while idle
        pair_cancel = 1'b1;
        idle(2);
        run_pair(0, 0);
        idle(2);

        $display("FIGURE clip_pairs %0d", pair_count);
        $display("FIGURE clip_suppressed %0d", suppressed);
        $display("FIGURE clip_latency %0d", LATENCY);
        if (errors == 0 && pair_count > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
