`timescale 1ps / 100fs

module infra_tb;

// SETTINGS
integer core_ps;
integer sys_ps;
integer seed;
integer slow_ps;
integer errors;
reg [31:0] rng;

task automatic check;
    input       condition;
    input [8*64-1:0] message;
    begin
        if (!condition) begin
            errors = errors + 1;
            if (errors <= 20) begin
                $display("FAIL at %0t: %0s", $realtime, message);
            end
        end
    end
endtask

function [31:0] random_word;
    input integer unused;
    begin
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        random_word = rng;
    end
endfunction

function chance;
    input integer percent;
    begin
        chance = (random_word(0) % 100) < percent;
    end
endfunction

// CLOCKS AND RESET
reg clk_core;
reg clk_sys;
reg rst_n;
wire rst_core;
wire rst_sys;

initial begin
    if (!$value$plusargs("core_ps=%d", core_ps)) begin
        core_ps = 909;
    end
    if (!$value$plusargs("sys_ps=%d", sys_ps)) begin
        sys_ps = 1250;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
    end
    rng = 32'h9e3779b9 ^ seed;
    slow_ps = (core_ps > sys_ps) ? core_ps : sys_ps;
    errors = 0;
    $timeformat(-12, 1, " ps", 0);
end

initial begin
    clk_core = 1'b0;
    #(1 + seed % 97);
    forever begin
        #(core_ps / 2.0) clk_core = ~clk_core;
    end
end

initial begin
    clk_sys = 1'b0;
    #(1 + (seed * 7) % 113);
    forever begin
        #(sys_ps / 2.0) clk_sys = ~clk_sys;
    end
end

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

// RESET LATENCY
integer core_edges;
integer sys_edges;
integer core_edge_at_change;
integer sys_edge_at_change;
reg     core_rst_seen;
reg     sys_rst_seen;

initial begin
    core_edges = 0;
    sys_edges = 0;
    core_edge_at_change = 0;
    sys_edge_at_change = 0;
end

always @(posedge clk_core) core_edges <= core_edges + 1;
always @(posedge clk_sys) sys_edges <= sys_edges + 1;

always @(rst_n) begin
    core_edge_at_change = core_edges;
    sys_edge_at_change = sys_edges;
end

// Both edges of rst_n must appear on rst after edge 2 or 3 of the domain.
always @(negedge clk_core) begin
    if (rst_core !== core_rst_seen) begin
        if (core_edge_at_change > 0) begin
            check(core_edges - core_edge_at_change >= 2 && core_edges - core_edge_at_change <= 3, "rst_core latency");
            check(rst_core === ~rst_n, "rst_core follows rst_n");
        end
        core_rst_seen = rst_core;
    end
end

always @(negedge clk_sys) begin
    if (rst_sys !== sys_rst_seen) begin
        if (sys_edge_at_change > 0) begin
            check(sys_edges - sys_edge_at_change >= 2 && sys_edges - sys_edge_at_change <= 3, "rst_sys latency");
            check(rst_sys === ~rst_n, "rst_sys follows rst_n");
        end
        sys_rst_seen = rst_sys;
    end
end

// MEMORY WRAPPERS
reg         ram_ce;
reg         ram_we;
reg  [7:0]  ram_addr;
reg  [127:0] ram_wdata;
wire [31:0] ram32_rdata;
wire [63:0] ram64_rdata;
wire [127:0] ram128_rdata;
reg  [31:0] ram32_ref [0:255];
reg  [63:0] ram64_ref [0:255];
reg  [127:0] ram128_ref [0:255];
reg  [31:0] ram32_expect;
reg  [63:0] ram64_expect;
reg  [127:0] ram128_expect;
reg         ram_known;

sram_256x32 u_ram32 (
    .clk   (clk_core),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[31:0]),
    .rdata (ram32_rdata)
);

sram_256x64 u_ram64 (
    .clk   (clk_core),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata[63:0]),
    .rdata (ram64_rdata)
);

sram_256x128 u_ram128 (
    .clk   (clk_core),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram128_rdata)
);

reg         rf_ren;
reg         rf_wen;
reg  [5:0]  rf_raddr;
reg  [5:0]  rf_waddr;
reg  [63:0] rf_wdata;
wire [63:0] rf_rdata;
reg  [63:0] rf_ref [0:63];
reg  [63:0] rf_expect;
reg         rf_known;

regfile_64x64 u_regfile (
    .clk   (clk_core),
    .ren   (rf_ren),
    .raddr (rf_raddr),
    .rdata (rf_rdata),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata (rf_wdata)
);

integer memory_ops;
integer memory_collisions;
integer k;

initial begin
    ram_ce = 1'b0;
    ram_we = 1'b0;
    ram_addr = 8'd0;
    ram_wdata = 128'd0;
    ram_known = 1'b0;
    rf_ren = 1'b0;
    rf_wen = 1'b0;
    rf_raddr = 6'd0;
    rf_waddr = 6'd0;
    rf_wdata = 64'd0;
    rf_known = 1'b0;
    memory_ops = 0;
    memory_collisions = 0;
    for (k = 0; k < 256; k = k + 1) begin
        ram32_ref[k] = 32'd0;
        ram64_ref[k] = 64'd0;
        ram128_ref[k] = 128'd0;
    end
    for (k = 0; k < 64; k = k + 1) begin
        rf_ref[k] = 64'd0;
    end
end

// Every word is written once before the random traffic, so reads never see X.
reg memory_filled;
integer fill_index;

initial begin
    memory_filled = 1'b0;
    fill_index = 0;
end

always @(negedge clk_core) begin
    if (ram_known) begin
        check(ram32_rdata === ram32_expect, "sram_256x32 read data");
        check(ram64_rdata === ram64_expect, "sram_256x64 read data");
        check(ram128_rdata === ram128_expect, "sram_256x128 read data");
    end
    if (rf_known) begin
        check(rf_rdata === rf_expect, "regfile_64x64 read data");
    end

    if (!memory_filled) begin
        ram_ce = 1'b1;
        ram_we = 1'b1;
        ram_addr = fill_index[7:0];
        ram_wdata = {random_word(0), random_word(0), random_word(0), random_word(0)};
        rf_ren = 1'b0;
        rf_wen = fill_index < 64;
        rf_waddr = fill_index[5:0];
        rf_wdata = {random_word(0), random_word(0)};
        fill_index = fill_index + 1;
    end else begin
        ram_ce = chance(80);
        ram_we = chance(40);
        ram_addr = chance(50) ? random_word(0) % 16 : random_word(0) % 256;
        ram_wdata = {random_word(0), random_word(0), random_word(0), random_word(0)};
        rf_ren = chance(80);
        rf_wen = chance(50);
        rf_raddr = chance(50) ? random_word(0) % 8 : random_word(0) % 64;
        rf_waddr = chance(50) ? random_word(0) % 8 : random_word(0) % 64;
        rf_wdata = {random_word(0), random_word(0)};
        memory_ops = memory_ops + 1;
    end

    // Reads return the word as it was before a write at the same edge, and
    // the output holds while ce or ren is low.
    if (ram_ce) begin
        ram32_expect = ram32_ref[ram_addr];
        ram64_expect = ram64_ref[ram_addr];
        ram128_expect = ram128_ref[ram_addr];
        ram_known = memory_filled;
        if (ram_we) begin
            ram32_ref[ram_addr] = ram_wdata[31:0];
            ram64_ref[ram_addr] = ram_wdata[63:0];
            ram128_ref[ram_addr] = ram_wdata;
        end
    end
    if (rf_ren) begin
        rf_expect = rf_ref[rf_raddr];
        rf_known = 1'b1;
        if (rf_wen && rf_waddr == rf_raddr) begin
            memory_collisions = memory_collisions + 1;
        end
    end
    if (rf_wen) begin
        rf_ref[rf_waddr] = rf_wdata;
    end
    memory_filled = fill_index == 256;
end

// CLOCK GATE
reg     gate_enable;
reg     gate_test;
wire    gated_clk;
integer gated_edges;
integer gated_expect;
integer gated_closed;

clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
);

initial begin
    gate_enable = 1'b0;
    gate_test = 1'b0;
    gated_edges = 0;
    gated_expect = 0;
    gated_closed = 0;
end

always @(posedge gated_clk) gated_edges = gated_edges + 1;

// The enable also moves while clk_core is high, when the cell's latch is
// closed, and that must not reach gated_clk.
always @(posedge clk_core) begin
    if (gate_enable || gate_test) begin
        gated_expect = gated_expect + 1;
    end else begin
        gated_closed = gated_closed + 1;
    end
    #(core_ps / 4.0);
    gate_enable = chance(50);
end

always @(negedge clk_core) begin
    check(gated_edges == gated_expect, "gated clock edge count");
    gate_enable = chance(50);
    gate_test = chance(10);
end

// BOX OUTPUT
reg          keep_valid;
reg  [15:0]  keep_cx;
reg  [15:0]  keep_cy;
reg  [15:0]  keep_ux;
reg  [15:0]  keep_uy;
reg  [15:0]  keep_vx;
reg  [15:0]  keep_vy;
reg  [11:0]  keep_size_z;
reg  [7:0]   keep_pos_z;
reg  [7:0]   keep_score;
reg  [1:0]   keep_class;
reg          trailer_valid;
reg  [7:0]   trailer_tag;
reg  [8:0]   trailer_kept;
reg  [9:0]   trailer_stored;
reg  [17:0]  trailer_peaks;
reg  [5:0]   trailer_flags;
wire [3:0]   fifo_free;
wire [127:0] m_box_tdata;
wire         m_box_tvalid;
wire         m_box_tlast;
wire         m_box_tuser;
reg          m_box_tready;

box_output u_box_output (
    .clk            (clk_core),
    .rst            (rst_core),
    .scan_en        (1'b0),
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

// Expected beats, trailer flag on top, in order of writing.
reg  [128:0] expected_beats [0:4095];
integer      expect_head;
integer      expect_tail;
integer      committed;
integer      delivered;
integer      produce_percent;
integer      ready_percent;
integer      ready_hold;
integer      full_seen;
integer      stalls_seen;
reg          producing;
reg          wrote_last;

initial begin
    keep_valid = 1'b0;
    trailer_valid = 1'b0;
    m_box_tready = 1'b0;
    expect_head = 0;
    expect_tail = 0;
    committed = 0;
    delivered = 0;
    produce_percent = 50;
    ready_percent = 70;
    ready_hold = 0;
    full_seen = 0;
    stalls_seen = 0;
    producing = 1'b0;
    wrote_last = 1'b0;
end

// Producer in clk_core, acting like the suppressor: a box needs two free
// words and a trailer one.
integer free_truth;

always @(negedge clk_core) begin
    if (wrote_last) begin
        committed = committed + 1;
    end
    if (rst_core) begin
        committed = 0;
    end
    free_truth = 8 - ((committed - u_box_output.read_pointer) & 15);
    if (!rst_core && !rst_sys) begin
        check(free_truth >= 0, "FIFO overfilled");
        check(fifo_free <= free_truth, "fifo_free above the truth");
        if (fifo_free == 0) begin
            full_seen = full_seen + 1;
        end
    end

    keep_valid = 1'b0;
    trailer_valid = 1'b0;
    if (producing && !rst_core && chance(produce_percent)) begin
        if (chance(80)) begin
            keep_valid = fifo_free >= 2;
        end else begin
            trailer_valid = fifo_free >= 1;
        end
    end
    keep_cx = random_word(0);
    keep_cy = random_word(0);
    keep_ux = random_word(0);
    keep_uy = random_word(0);
    keep_vx = random_word(0);
    keep_vy = random_word(0);
    keep_size_z = random_word(0);
    keep_pos_z = random_word(0);
    keep_score = random_word(0);
    keep_class = random_word(0) % 3;
    trailer_tag = random_word(0);
    trailer_kept = random_word(0);
    trailer_stored = random_word(0);
    trailer_peaks = random_word(0);
    trailer_flags = random_word(0);
    if (keep_valid) begin
        expected_beats[expect_tail % 4096] = {1'b0, 2'b00, keep_class, keep_score, keep_pos_z, keep_size_z, keep_vy, keep_vx, keep_uy, keep_ux, keep_cy, keep_cx};
    end else if (trailer_valid) begin
        expected_beats[expect_tail % 4096] = {1'b1, 77'd0, trailer_flags, trailer_peaks, trailer_stored, trailer_kept, trailer_tag};
    end
    wrote_last = keep_valid || trailer_valid;
    if (wrote_last) begin
        expect_tail = expect_tail + 1;
    end
end

// Consumer in clk_sys. The values seen at one falling edge are those that
// the next rising edge samples.
reg         seen_valid;
reg         seen_ready;
reg [128:0] seen_beat;
reg         reset_flushed;

initial begin
    seen_valid = 1'b0;
    seen_ready = 1'b0;
    seen_beat = 129'd0;
    reset_flushed = 1'b0;
end

always @(negedge clk_sys) begin
    if (seen_valid && seen_ready) begin
        check(expect_head < expect_tail, "beat with nothing written");
        check(seen_beat === expected_beats[expect_head % 4096], "beat lost, repeated or out of order");
        check(m_box_tlast === m_box_tuser || rst_sys, "tlast differs from tuser");
        expect_head = expect_head + 1;
        delivered = delivered + 1;
    end
    if (seen_valid && !seen_ready && !rst_sys) begin
        check(m_box_tvalid === 1'b1, "tvalid fell while waiting");
        check({m_box_tuser, m_box_tdata} === seen_beat, "data changed while waiting");
        stalls_seen = stalls_seen + 1;
    end

    // Words still waiting once both domains are in reset are lost. Until
    // then every beat must be the oldest word written.
    if (rst_sys) begin
        check(m_box_tvalid === 1'b0, "tvalid high in reset");
    end
    if (rst_sys && rst_core && !reset_flushed) begin
        expect_head = expect_tail;
        reset_flushed = 1'b1;
    end
    if (!rst_sys && !rst_core) begin
        reset_flushed = 1'b0;
    end

    if (ready_hold > 0) begin
        ready_hold = ready_hold - 1;
    end else begin
        m_box_tready = chance(ready_percent);
        if (chance(2)) begin
            ready_hold = random_word(0) % 64;
        end
    end
    seen_valid = m_box_tvalid;
    seen_ready = m_box_tready;
    seen_beat = {m_box_tuser, m_box_tdata};
end

// VOXELIZER HANDSHAKE
reg        vox_sync_req;
wire       vox_sync_ack;
wire       vox_done_req;
reg        vox_done_ack;
reg        done_event;
reg        done_overflow_clear;
wire [7:0] frame_tag;
wire       done_overflow;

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

reg     sync_ack_seen;
reg [7:0] tag_seen;
integer done_acked;
integer tag_steps;
reg     voxelizer_acks;

initial begin
    vox_sync_req = 1'b0;
    vox_done_ack = 1'b0;
    done_event = 1'b0;
    done_overflow_clear = 1'b0;
    sync_ack_seen = 1'b0;
    tag_seen = 8'd0;
    done_acked = 0;
    tag_steps = 0;
    voxelizer_acks = 1'b0;
end

// The tag moves by one exactly when vox_sync_ack rises, and otherwise holds.
always @(negedge clk_core) begin
    if (!rst_core) begin
        if (vox_sync_ack && !sync_ack_seen) begin
            check(frame_tag == tag_seen + 8'd1, "frame tag step on ack rise");
            tag_steps = tag_steps + 1;
        end else begin
            check(frame_tag == tag_seen, "frame tag moved without ack rise");
        end
    end
    sync_ack_seen = vox_sync_ack;
    tag_seen = frame_tag;
end

// Four-phase order of the frame-done handshake
reg done_ack_risen;

initial begin
    done_ack_risen = 1'b0;
end

always @(posedge vox_done_ack) done_ack_risen = 1'b1;

always @(posedge vox_done_req) begin
    check(vox_done_ack === 1'b0, "done request rose with ack high");
    done_ack_risen = 1'b0;
end

always @(negedge vox_done_req) begin
    if (!rst_core) begin
        check(done_ack_risen, "done request fell without ack");
    end
end

// Voxelizer side of the frame-done handshake, with its own delays.
initial begin
    forever begin
        wait (vox_done_req === 1'b1 && voxelizer_acks);
        #(100 + random_word(0) % 4000);
        vox_done_ack = 1'b1;
        done_acked = done_acked + 1;
        wait (vox_done_req === 1'b0);
        #(100 + random_word(0) % 4000);
        vox_done_ack = 1'b0;
    end
end

// Two synchronizer flops and the acknowledge register put vox_sync_ack
// three clk_core edges behind vox_sync_req, four after a metastable sample.
integer request_edge;

task sync_handshake;
    begin
        #(random_word(0) % 3000 + 0.3);
        vox_sync_req = 1'b1;
        request_edge = core_edges;
        wait (vox_sync_ack === 1'b1);
        @(negedge clk_core);
        check(core_edges - request_edge >= 3 && core_edges - request_edge <= 4, "vox_sync_ack rise latency");
        #(random_word(0) % 3000 + 0.3);
        vox_sync_req = 1'b0;
        request_edge = core_edges;
        wait (vox_sync_ack === 1'b0);
        @(negedge clk_core);
        check(core_edges - request_edge >= 3 && core_edges - request_edge <= 4, "vox_sync_ack fall latency");
    end
endtask

task pulse_done_events;
    input integer count;
    integer n;
    begin
        for (n = 0; n < count; n = n + 1) begin
            @(negedge clk_core);
            done_event = 1'b1;
            @(negedge clk_core);
            done_event = 1'b0;
        end
    end
endtask

task wait_core;
    input integer cycles;
    integer n;
    begin
        for (n = 0; n < cycles; n = n + 1) begin
            @(negedge clk_core);
        end
    end
endtask

integer handshakes;
integer acked_before;

task handshake_test;
    begin
        // Frame sync, past the tag's wrap
        for (handshakes = 0; handshakes < 300; handshakes = handshakes + 1) begin
            sync_handshake;
        end
        check(frame_tag == 8'd44, "frame tag after 300 handshakes");

        // Done events queue while the voxelizer is slow
        voxelizer_acks = 1'b0;
        acked_before = done_acked;
        pulse_done_events(15);
        wait_core(4);
        check(done_overflow === 1'b0, "overflow after 15 events");
        voxelizer_acks = 1'b1;
        wait_core(20);
        check(done_acked > acked_before, "first queued done acknowledged");
        while (u_voxelizer_handshake.done_count != 0 || vox_done_ack) begin
            wait_core(1);
        end
        wait_core(4);
        check(done_acked == acked_before + 15, "15 queued done events delivered");
        check(vox_done_req === 1'b0, "done request idle after queue drains");

        // The sixteenth waiting event is lost
        voxelizer_acks = 1'b0;
        acked_before = done_acked;
        pulse_done_events(16);
        wait_core(2);
        check(done_overflow === 1'b1, "overflow after 16 events");
        pulse_done_events(1);

        // A loss in the same cycle as the clear wins over it
        @(negedge clk_core);
        done_event = 1'b1;
        done_overflow_clear = 1'b1;
        @(negedge clk_core);
        done_event = 1'b0;
        done_overflow_clear = 1'b0;
        check(done_overflow === 1'b1, "overflow kept when lost with clear");
        @(negedge clk_core);
        done_overflow_clear = 1'b1;
        @(negedge clk_core);
        done_overflow_clear = 1'b0;
        check(done_overflow === 1'b0, "overflow cleared");
        voxelizer_acks = 1'b1;
        while (u_voxelizer_handshake.done_count != 0 || vox_done_ack) begin
            wait_core(1);
        end
        wait_core(4);
        check(done_acked == acked_before + 15, "only 15 of 18 done events delivered");

        // Events in the very cycle in which another is taken
        acked_before = done_acked;
        pulse_done_events(3);
        for (handshakes = 0; handshakes < 10; handshakes = handshakes + 1) begin
            @(negedge clk_core);
            while (!u_voxelizer_handshake.done_taken) begin
                @(negedge clk_core);
            end
            done_event = 1'b1;
            @(negedge clk_core);
            done_event = 1'b0;
        end
        while (u_voxelizer_handshake.done_count != 0 || vox_done_ack) begin
            wait_core(1);
        end
        wait_core(4);
        check(done_acked == acked_before + 13, "events met by a take delivered");
        check(done_overflow === 1'b0, "no overflow on a short queue");
    end
endtask

// RESET DURING TRAFFIC
integer resets;
integer reset_gap;

task reset_pulse;
    begin
        #(random_word(0) % (4 * slow_ps) + 0.3);
        rst_n = 1'b0;
        #(8 * slow_ps + 0.5);
        rst_n = 1'b1;
    end
endtask

task reset_test;
    begin
        for (resets = 0; resets < 24; resets = resets + 1) begin
            reset_gap = random_word(0) % 200;
            wait_core(reset_gap);
            reset_pulse;
            @(negedge rst_core);
            @(negedge clk_core);
            check(fifo_free == 4'd8, "fifo_free after reset");
            check(frame_tag == 8'd0, "frame tag after reset");
            check(vox_sync_ack === 1'b0 && vox_done_req === 1'b0, "handshake outputs after reset");
            check(done_overflow === 1'b0, "overflow after reset");
            if (rst_sys) begin
                @(negedge rst_sys);
            end
            @(negedge clk_sys);
            check(m_box_tvalid === 1'b0 || expect_head < expect_tail, "tvalid after reset with nothing written");
        end
    end
endtask

// MAIN SEQUENCE
integer drain_wait;

task drain;
    begin
        producing = 1'b0;
        ready_percent = 100;
        ready_hold = 0;
        drain_wait = 0;
        while (expect_head != expect_tail && drain_wait < 2000) begin
            @(negedge clk_sys);
            drain_wait = drain_wait + 1;
        end
        check(expect_head == expect_tail, "words left in the FIFO");
        wait_core(6);
        check(fifo_free == 4'd8, "fifo_free back to 8 when empty");
    end
endtask

initial begin
    rst_n = 1'b0;
    #(10 * slow_ps + 0.3);
    rst_n = 1'b1;
    @(negedge rst_core);
    if (rst_sys) begin
        @(negedge rst_sys);
    end

    // No control output unknown after reset
    @(negedge clk_sys);
    check(^{fifo_free, m_box_tvalid, m_box_tlast, m_box_tuser} !== 1'bx, "box output unknown after reset");
    check(^{vox_sync_ack, vox_done_req, frame_tag, done_overflow} !== 1'bx, "handshake unknown after reset");

    // Steady traffic with the handshakes alongside
    producing = 1'b1;
    produce_percent = 50;
    ready_percent = 70;
    handshake_test;
    drain;

    // Full FIFO, long ready stretches
    producing = 1'b1;
    produce_percent = 100;
    ready_percent = 20;
    wait_core(4000);
    drain;

    // Fast consumer
    producing = 1'b1;
    produce_percent = 100;
    ready_percent = 100;
    wait_core(2000);
    drain;

    // Resets in mid-traffic
    producing = 1'b1;
    produce_percent = 70;
    ready_percent = 60;
    reset_test;
    wait_core(500);
    drain;

    check(memory_ops > 1000, "memory traffic ran");
    check(memory_collisions > 10, "regfile read during write ran");
    check(gated_closed > 100, "clock gate was closed");
    check(full_seen > 10, "FIFO reached full");
    check(stalls_seen > 100, "stream stalls ran");
    check(tag_steps >= 300, "tag steps counted");
    $display("core %0d ps, sys %0d ps, seed %0d: %0d beats, %0d stalls, %0d full, %0d memory operations, %0d resets",
             core_ps, sys_ps, seed, delivered, stalls_seen, full_seen, memory_ops, resets);
    if (errors == 0) begin
        $display("INFRA PASS");
    end else begin
        $display("INFRA FAIL (%0d errors)", errors);
    end
    $finish;
end

initial begin
    #(200000000);
    $display("INFRA FAIL (watchdog)");
    $finish;
end

endmodule
