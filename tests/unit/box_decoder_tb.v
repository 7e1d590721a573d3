`timescale 1ns/1ps

module box_decoder_tb;

// DUT PORTS
reg          clk;
reg          rst;
reg          walk_valid;
reg          walk_end;
reg  [91:0]  walk_data;
wire         walk_ready;
reg          box_ready;
wire         box_valid;
wire         box_end;
wire [15:0]  box_cx;
wire [15:0]  box_cy;
wire [15:0]  box_ux;
wire [15:0]  box_uy;
wire [15:0]  box_vx;
wire [15:0]  box_vy;
wire [31:0]  box_area;
wire [15:0]  box_xmin;
wire [15:0]  box_xmax;
wire [15:0]  box_ymin;
wire [15:0]  box_ymax;
wire [11:0]  box_size_z;
wire [7:0]   box_pos_z;
wire [7:0]   box_score;
wire [1:0]   box_class;

// EXPECTED BOXES
// Each entry is the end flag and the box fields in port order.
localparam BOX_BITS = 1 + 16 * 6 + 32 + 16 * 4 + 12 + 8 + 8 + 2;
reg  [91:0]         stimulus [0:4095];
reg                 stimulus_end [0:4095];
reg  [BOX_BITS-1:0] expected [0:4095];
integer             total;
integer             sent;
integer             received;
integer             errors;
integer             corrupt;
integer             ready_mode;
integer             seed;
integer             cycle;
reg                 accepted;
integer             first_box_cycle;
integer             last_box_cycle;
integer             boxes_checked;
wire [BOX_BITS-1:0] observed;

box_decoder dut (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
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

assign observed = {box_end, box_cx, box_cy, box_ux, box_uy, box_vx, box_vy, box_area,
                   box_xmin, box_xmax, box_ymin, box_ymax, box_size_z, box_pos_z, box_score, box_class};

initial clk = 1'b0;
always #0.4545 clk = ~clk;

always @(posedge clk)
    cycle <= cycle + 1;

// CASE TABLE
function [91:0] candidate;
    input [8:0] col;
    input [8:0] row;
    input [1:0] class_number;
    input [7:0] score;
    input [7:0] off_x;
    input [7:0] off_y;
    input [7:0] pos_z;
    input [7:0] log_l;
    input [7:0] log_w;
    input [7:0] log_h;
    input [7:0] sin;
    input [7:0] cos;
    begin
        candidate = {cos, sin, log_h, log_w, log_l, pos_z, off_y, off_x, score, class_number, row, col};
    end
endfunction

task add_box;
    input [91:0] data;
    input [15:0] cx;
    input [15:0] cy;
    input [15:0] ux;
    input [15:0] uy;
    input [15:0] vx;
    input [15:0] vy;
    input [31:0] area;
    input [15:0] xmin;
    input [15:0] xmax;
    input [15:0] ymin;
    input [15:0] ymax;
    input [11:0] size_z;
    begin
        stimulus[total] = data;
        stimulus_end[total] = 1'b0;
        expected[total] = {1'b0, cx, cy, ux, uy, vx, vy, area, xmin, xmax, ymin, ymax, size_z,
                           data[51:44], data[27:20], data[19:18]};
        total = total + 1;
    end
endtask

task add_end;
    begin
        stimulus[total] = 92'd0;
        stimulus_end[total] = 1'b1;
        expected[total] = {1'b1, {(BOX_BITS - 1){1'bx}}};
        total = total + 1;
    end
endtask

// Reads the model's vectors, with an end token after every 97 boxes.
task read_vectors;
    input [8*256-1:0] path;
    integer file;
    integer status;
    integer character;
    reg [91:0] data;
    reg [15:0] cx;
    reg [15:0] cy;
    reg [15:0] ux;
    reg [15:0] uy;
    reg [15:0] vx;
    reg [15:0] vy;
    reg [31:0] area;
    reg [15:0] xmin;
    reg [15:0] xmax;
    reg [15:0] ymin;
    reg [15:0] ymax;
    reg [11:0] size_z;
    reg [7:0] pos_z;
    reg [7:0] score;
    reg [1:0] class_number;
    integer lines;
    begin
        lines = 0;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR cannot open %0s", path);
            errors = errors + 1;
        end else begin
            while (!$feof(file)) begin
                character = $fgetc(file);
                if (character == "#") begin
                    while ((character != "\n") && (character != -1))
                        character = $fgetc(file);
                end else if (character != -1) begin
                    status = $ungetc(character, file);
                    status = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                                     data, cx, cy, ux, uy, vx, vy, area, xmin, xmax, ymin, ymax,
                                     size_z, pos_z, score, class_number);
                    if (status == 16) begin
                        if ((data[51:44] !== pos_z) || (data[27:20] !== score) || (data[19:18] !== class_number)) begin
                            $display("ERROR vector %0d: pass-through fields disagree with its walk word", lines);
                            errors = errors + 1;
                        end
                        add_box(data, cx, cy, ux, uy, vx, vy, area, xmin, xmax, ymin, ymax, size_z);
                        lines = lines + 1;
                        if ((lines % 97) == 0)
                            add_end;
                    end else if (status > 0) begin
                        $display("ERROR vector %0d: %0d fields read", lines, status);
                        errors = errors + 1;
                    end
                end
            end
            $fclose(file);
            $display("read %0d vectors from %0s", lines, path);
            if (lines == 0)
                errors = errors + 1;
        end
    end
endtask

// STIMULUS
always @(posedge clk) begin
    accepted = 1'b0;
    if (!rst && walk_valid && walk_ready) begin
        sent = sent + 1;
        accepted = 1'b1;
    end
end

always @(negedge clk) begin
    if (rst) begin
        walk_valid <= 1'b0;
    end else begin
        if (!walk_valid || accepted) begin
            if ((sent < total) && ((ready_mode == 0) || (($random(seed) & 7) != 0))) begin
                walk_valid <= 1'b1;
                walk_end <= stimulus_end[sent];
                walk_data <= stimulus[sent];
            end else begin
                walk_valid <= 1'b0;
            end
        end
        if (ready_mode == 0)
            box_ready <= 1'b1;
        else
            box_ready <= ($random(seed) & 3) != 0;
    end
end

// CHECK
always @(posedge clk) begin
    if (!rst && ((^{box_valid, box_end, walk_ready}) === 1'bx)) begin
        $display("ERROR cycle %0d: unknown control output after reset", cycle);
        errors = errors + 1;
    end
    if (!rst && box_valid && box_ready) begin
        if (received >= total) begin
            $display("ERROR box %0d beyond the %0d sent", received, total);
            errors = errors + 1;
        end else if (box_end !== expected[received][BOX_BITS-1]) begin
            $display("ERROR box %0d: end flag %b, expected %b", received, box_end, expected[received][BOX_BITS-1]);
            errors = errors + 1;
        end else if (!box_end && (observed !== expected[received])) begin
            $display("ERROR box %0d for %h", received, stimulus[received]);
            $display("  got      %h", observed);
            $display("  expected %h", expected[received]);
            errors = errors + 1;
        end
        if (!box_end) begin
            if (first_box_cycle < 0)
                first_box_cycle = cycle;
            last_box_cycle = cycle;
            boxes_checked = boxes_checked + 1;
        end
        received = received + 1;
    end
end

// WATCHDOG
initial begin
    #200000;
    $display("ERROR watchdog expired after %0d of %0d boxes", received, total);
    $display("TEST FAIL decoder");
    $finish;
end

// TESTS
reg [8*256-1:0] vector_path;

initial begin
    rst = 1'b1;
    walk_valid = 1'b0;
    walk_end = 1'b0;
    walk_data = 92'd0;
    box_ready = 1'b0;
    total = 0;
    sent = 0;
    accepted = 1'b0;
    received = 0;
    errors = 0;
    cycle = 0;
    first_box_cycle = -1;
    last_box_cycle = -1;
    boxes_checked = 0;
    seed = 3;
    corrupt = $test$plusargs("corrupt");
    ready_mode = $test$plusargs("full_rate") ? 0 : 1;
    if (!$value$plusargs("vectors=%s", vector_path))
        vector_path = "tests/cases/decode.vec";

    // no heading, so cs = 1024 and sn = 0
    add_box(candidate(9'd10, 9'd20, 2'd2, 8'h40, 8'h00, 8'h00, 8'h12, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00),
            16'h0150, 16'h0290, 16'h0100, 16'h0000, 16'h0000, 16'h0070, corrupt ? 32'h0001c001 : 32'h0001c000,
            16'h0050, 16'h0250, 16'h0220, 16'h0300, 12'h0c0);
    add_end;

    // heading along y, negative offsets at the grid corner
    add_box(candidate(9'd0, 9'd0, 2'd1, 8'h41, 8'hff, 8'h80, 8'h34, 8'h00, 8'h00, 8'h7f, 8'h7f, 8'h00),
            16'h000f, 16'hfff0, 16'h0000, 16'h0100, 16'hff90, 16'h0000, 32'h0001c000,
            16'hff9f, 16'h007f, 16'hfef0, 16'h00f0, 12'h575);

    // vx is the negated rounding of an exact half (45, where rounding -vx would give 46)
    add_box(candidate(9'd3, 9'd4, 2'd1, 8'h99, 8'h05, 8'hfa, 8'h12, 8'h00, 8'hdc, 8'h00, 8'h80, 8'h82),
            16'h0071, 16'h008e, 16'hff4d, 16'hff4a, 16'h002d, 16'hffd3, 32'h0000fdd4,
            16'hff91, 16'h0151, 16'hffab, 16'h0171, 12'h0c0);
    add_end;
    add_end;

    read_vectors(vector_path);
    add_end;

    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    while (received < total)
        @(posedge clk);
    repeat (20) @(posedge clk);

    if (received != total) begin
        $display("ERROR %0d boxes out, %0d expected", received, total);
        errors = errors + 1;
    end
    $display("CYCLES decoder %0d boxes in %0d cycles", boxes_checked, last_box_cycle - first_box_cycle + 1);
    if (errors == 0)
        $display("TEST PASS decoder");
    else
        $display("TEST FAIL decoder (%0d errors)", errors);
    $finish;
end

endmodule
