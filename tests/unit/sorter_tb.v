`timescale 1ns/1ps

module sorter_tb;

// DUT PORTS
reg          clk;
reg          rst;
reg          cand_valid;
reg          cand_eof;
reg  [100:0] cand_data;
wire         queue_above;
reg          walk_ready;
wire         walk_valid;
wire         walk_end;
wire [91:0]  walk_data;
wire [90:0]  walk_record;
wire [9:0]   walk_stored;
reg          walk_stop;
reg          bank_release;

// TEST SETTINGS
reg  [8*16-1:0] test_name;
integer      corrupt;
integer      ready_mode;
integer      release_delay;
integer      stop_after;
integer      errors;
integer      cycle;
integer      seed;

// REFERENCE BANK
reg  [91:0]  candidate_word [0:8191];
integer      model_count;
integer      model_id [0:511];
integer      model_score [0:511];
integer      model_sequence [0:511];
integer      next_id;

// EXPECTED FRAMES
integer      expect_id [0:4095];      // frame * 512 + position
integer      expect_count [0:7];
reg  [90:0]  expect_record [0:7];
integer      expect_stored [0:7];
integer      frames_sent;
integer      eof_sent_cycle [0:7];

// WALK CHECKER
integer      check_frame;
integer      check_position;
integer      release_count;
integer      release_cycle [0:7];
integer      end_cycle [0:7];
integer      first_walk_cycle [0:7];
reg          waiting_release;
integer      countdown;
integer      stop_position;

// CYCLE COUNTS
integer      insert_first;
integer      insert_last;
integer      insert_total;
integer      drop_first;
integer      drop_last;
integer      drop_total;
integer      evict_first;
integer      evict_last;
integer      evict_total;
integer      same_score_gap;
integer      same_score_pairs;
integer      new_score_gap;
integer      new_score_pairs;
integer      last_take_cycle;
integer      last_take_score;

candidate_sorter dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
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

initial clk = 1'b0;
always #0.4545 clk = ~clk;

always @(posedge clk)
    cycle <= cycle + 1;

// REFERENCE MODEL
task model_insert;
    input integer id;
    input integer score;
    integer j;
    integer victim;
    integer lowest;
    begin
        if (model_count < 512) begin
            model_id[model_count] = id;
            model_score[model_count] = score;
            model_sequence[model_count] = id;
            model_count = model_count + 1;
        end else begin
            lowest = 256;
            for (j = 0; j < 512; j = j + 1)
                if (model_score[j] < lowest)
                    lowest = model_score[j];
            if (score > lowest) begin
                // the newest of the lowest goes, or the oldest when the expectation is corrupted
                victim = -1;
                for (j = 0; j < 512; j = j + 1)
                    if (model_score[j] == lowest) begin
                        if (victim < 0)
                            victim = j;
                        else if ((corrupt == 0) && (model_sequence[j] > model_sequence[victim]))
                            victim = j;
                        else if ((corrupt != 0) && (model_sequence[j] < model_sequence[victim]))
                            victim = j;
                    end
                model_id[victim] = id;
                model_score[victim] = score;
                model_sequence[victim] = id;
            end
        end
    end
endtask

// Descending score, newest first within a score.
task model_close_frame;
    input [90:0] record;
    integer j;
    integer k;
    integer best;
    integer taken [0:511];
    begin
        for (j = 0; j < model_count; j = j + 1)
            taken[j] = 0;
        for (k = 0; k < model_count; k = k + 1) begin
            best = -1;
            for (j = 0; j < model_count; j = j + 1)
                if (taken[j] == 0) begin
                    if (best < 0)
                        best = j;
                    else if (model_score[j] > model_score[best])
                        best = j;
                    else if ((model_score[j] == model_score[best]) && (model_sequence[j] > model_sequence[best]))
                        best = j;
                end
            taken[best] = 1;
            expect_id[frames_sent * 512 + k] = model_id[best];
        end
        expect_count[frames_sent] = model_count;
        expect_stored[frames_sent] = model_count;
        expect_record[frames_sent] = record;
        eof_sent_cycle[frames_sent] = cycle;
        frames_sent = frames_sent + 1;
        model_count = 0;
    end
endtask

// STIMULUS
task send_entry;
    input          eof;
    input [100:0] data;
    begin
        while (queue_above)
            @(negedge clk);
        cand_valid = 1'b1;
        cand_eof = eof;
        cand_data = data;
        @(negedge clk);
        cand_valid = 1'b0;
        cand_eof = 1'b0;
    end
endtask

task send_candidate;
    input integer score;
    reg [91:0] word;
    begin
        word = {$random(seed), $random(seed), $random(seed)};
        word[8:0] = next_id[8:0];
        word[17:9] = next_id[17:9];
        word[19:18] = word[19:18] % 3;
        word[27:20] = score[7:0];
        candidate_word[next_id] = word;
        model_insert(next_id, score);
        next_id = next_id + 1;
        send_entry(1'b0, {9'd0, word});
    end
endtask

task send_eof;
    reg [90:0] record;
    begin
        record = {$random(seed), $random(seed), $random(seed)};
        model_close_frame(record);
        send_entry(1'b1, {10'd0, record});
    end
endtask

// WALK CONSUMER
always @(negedge clk) begin
    if (ready_mode == 0)
        walk_ready <= 1'b1;
    else if (ready_mode == 1)
        walk_ready <= $random(seed) & 1;
    else
        walk_ready <= ~walk_ready;
end

// A release follows each end token after release_delay cycles.
always @(negedge clk) begin
    bank_release <= 1'b0;
    if (countdown > 0) begin
        countdown <= countdown - 1;
        if (countdown == 1)
            bank_release <= 1'b1;
    end
end

always @(negedge clk) begin
    walk_stop <= 1'b0;
    if ((stop_after >= 0) && (check_position == stop_after) && !waiting_release && (stop_position < 0) && walk_valid) begin
        walk_stop <= 1'b1;
        if (corrupt == 0)
            stop_position <= stop_after;
    end
end

always @(posedge clk) begin
    if (!rst && ((^{queue_above, walk_valid, walk_end}) === 1'bx)) begin
        $display("ERROR cycle %0d: unknown control output after reset", cycle);
        errors = errors + 1;
    end

    if (bank_release) begin
        release_cycle[check_frame] = cycle;
        waiting_release = 1'b0;
        check_frame = check_frame + 1;
        check_position = 0;
        stop_position = -1;
    end

    if (walk_valid & waiting_release) begin
        $display("ERROR cycle %0d: walk offers frame %0d before the release of frame %0d", cycle, check_frame + 1, check_frame);
        errors = errors + 1;
    end

    if (walk_valid & !waiting_release) begin
        if (walk_record !== expect_record[check_frame]) begin
            $display("ERROR cycle %0d: frame %0d record %h, expected %h", cycle, check_frame, walk_record, expect_record[check_frame]);
            errors = errors + 1;
        end
        if (walk_stored !== expect_stored[check_frame]) begin
            $display("ERROR cycle %0d: frame %0d stored %0d, expected %0d", cycle, check_frame, walk_stored, expect_stored[check_frame]);
            errors = errors + 1;
        end
    end

    if (walk_valid & walk_ready & !waiting_release) begin
        if (first_walk_cycle[check_frame] < 0)
            first_walk_cycle[check_frame] = cycle;
        if (walk_end) begin
            if (stop_position >= 0) begin
                if ((check_position < stop_position) || (check_position > stop_position + 3)) begin
                    $display("ERROR frame %0d: end after %0d candidates, stop given after %0d", check_frame, check_position, stop_position);
                    errors = errors + 1;
                end
            end else if (check_position != expect_count[check_frame]) begin
                $display("ERROR frame %0d: end after %0d candidates, expected %0d", check_frame, check_position, expect_count[check_frame]);
                errors = errors + 1;
            end
            end_cycle[check_frame] = cycle;
            waiting_release = 1'b1;
            countdown = release_delay;
        end else begin
            if (check_position >= expect_count[check_frame]) begin
                $display("ERROR frame %0d: candidate %0d beyond the expected %0d", check_frame, check_position, expect_count[check_frame]);
                errors = errors + 1;
            end else if (walk_data !== candidate_word[expect_id[check_frame * 512 + check_position]]) begin
                $display("ERROR frame %0d position %0d: got id %0d score %0d, expected id %0d score %0d", check_frame, check_position,
                         {walk_data[17:9], walk_data[8:0]}, walk_data[27:20],
                         expect_id[check_frame * 512 + check_position],
                         candidate_word[expect_id[check_frame * 512 + check_position]][27:20]);
                errors = errors + 1;
            end
            if (last_take_cycle >= 0) begin
                if (walk_data[27:20] == last_take_score) begin
                    same_score_gap = same_score_gap + cycle - last_take_cycle;
                    same_score_pairs = same_score_pairs + 1;
                end else begin
                    new_score_gap = new_score_gap + cycle - last_take_cycle;
                    new_score_pairs = new_score_pairs + 1;
                end
            end
            last_take_cycle = cycle;
            last_take_score = walk_data[27:20];
            check_position = check_position + 1;
        end
    end
end

// OPERATION COUNTS
always @(posedge clk) begin
    if (dut.insert_go) begin
        if (insert_first < 0)
            insert_first = cycle;
        insert_last = cycle;
        insert_total = insert_total + 1;
    end
    if (dut.drop_go) begin
        if (drop_first < 0)
            drop_first = cycle;
        drop_last = cycle;
        drop_total = drop_total + 1;
    end
    if (dut.evict_go) begin
        if (evict_first < 0)
            evict_first = cycle;
        evict_last = cycle;
        evict_total = evict_total + 1;
    end
end

// WATCHDOG
initial begin
    #4000000;
    $display("ERROR watchdog expired");
    $display("TEST FAIL %0s", test_name);
    $finish;
end

task wait_released;
    input integer frames;
    begin
        while (check_frame < frames)
            @(posedge clk);
        repeat (20) @(posedge clk);
        @(negedge clk);
    end
endtask

task finish;
    begin
        if (errors == 0)
            $display("TEST PASS %0s", test_name);
        else
            $display("TEST FAIL %0s (%0d errors)", test_name, errors);
        $finish;
    end
endtask

// TESTS
integer n;
integer score;

initial begin
    rst = 1'b1;
    cand_valid = 1'b0;
    cand_eof = 1'b0;
    cand_data = 101'd0;
    walk_ready = 1'b0;
    walk_stop = 1'b0;
    bank_release = 1'b0;
    cycle = 0;
    errors = 0;
    model_count = 0;
    next_id = 0;
    frames_sent = 0;
    check_frame = 0;
    check_position = 0;
    waiting_release = 1'b0;
    countdown = 0;
    stop_after = -1;
    stop_position = -1;
    release_delay = 5;
    ready_mode = 1;
    corrupt = 0;
    seed = 1;
    insert_first = -1;
    insert_last = -1;
    insert_total = 0;
    drop_first = -1;
    drop_last = -1;
    drop_total = 0;
    evict_first = -1;
    evict_last = -1;
    evict_total = 0;
    same_score_gap = 0;
    same_score_pairs = 0;
    new_score_gap = 0;
    new_score_pairs = 0;
    last_take_cycle = -1;
    last_take_score = -1;
    for (n = 0; n < 8; n = n + 1)
        first_walk_cycle[n] = -1;
    if (!$value$plusargs("test=%s", test_name))
        test_name = "overflow";
    if ($test$plusargs("corrupt"))
        corrupt = 1;
    if ($value$plusargs("seed=%d", seed))
        seed = seed;

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk);

    if (test_name == "overflow") begin
        // a full bank of mid scores, then rising scores that evict, with low ones dropped
        for (n = 0; n < 512; n = n + 1)
            send_candidate(40 + ($random(seed) & 63));
        for (n = 0; n < 700; n = n + 1) begin
            if ((n % 5) == 0)
                send_candidate($random(seed) & 31);
            else
                send_candidate(60 + n / 4);
        end
        send_eof;
        wait_released(1);
    end else if (test_name == "empty") begin
        send_eof;
        if (corrupt)
            expect_count[0] = 1;
        send_candidate(7);
        send_eof;
        wait_released(2);
    end else if (test_name == "back_to_back") begin
        // frame 1 ends while frame 0 is still deciding, so its swap waits for the release
        release_delay = 400;
        for (n = 0; n < 40; n = n + 1)
            send_candidate($random(seed) & 15);
        send_eof;
        for (n = 0; n < 30; n = n + 1)
            send_candidate(200 + ($random(seed) & 7));
        send_eof;
        if (corrupt)
            expect_record[1] = expect_record[0];
        send_eof;
        for (n = 0; n < 12; n = n + 1)
            send_candidate(100);
        send_eof;
        wait_released(4);
        if (eof_sent_cycle[1] >= release_cycle[0]) begin
            $display("ERROR frame 1 ended after the release of frame 0, so the swap never waited");
            errors = errors + 1;
        end
        if (first_walk_cycle[1] <= release_cycle[0]) begin
            $display("ERROR frame 1 walked before the release of frame 0");
            errors = errors + 1;
        end
        $display("frame 1 ended at cycle %0d, frame 0 released at %0d, frame 1 walk began at %0d",
                 eof_sent_cycle[1], release_cycle[0], first_walk_cycle[1]);
    end else if (test_name == "stop") begin
        stop_after = 10;
        for (n = 0; n < 100; n = n + 1)
            send_candidate($random(seed) & 255);
        send_eof;
        wait_released(1);
        stop_after = -1;
        stop_position = -1;
        for (n = 0; n < 20; n = n + 1)
            send_candidate(3);
        send_eof;
        wait_released(2);
    end else if (test_name == "cycles") begin
        ready_mode = 0;
        for (n = 0; n < 512; n = n + 1)
            send_candidate(100);
        for (n = 0; n < 100; n = n + 1)
            send_candidate(50);
        for (n = 0; n < 100; n = n + 1)
            send_candidate(101 + n);
        send_eof;
        wait_released(1);
        $display("CYCLES insert %0d.%02d over %0d", (insert_last - insert_first) / (insert_total - 1),
                 ((insert_last - insert_first) * 100 / (insert_total - 1)) % 100, insert_total);
        $display("CYCLES drop %0d.%02d over %0d", (drop_last - drop_first) / (drop_total - 1),
                 ((drop_last - drop_first) * 100 / (drop_total - 1)) % 100, drop_total);
        $display("CYCLES evict %0d.%02d over %0d", (evict_last - evict_first) / (evict_total - 1),
                 ((evict_last - evict_first) * 100 / (evict_total - 1)) % 100, evict_total);
        $display("CYCLES walk same score %0d.%02d over %0d", same_score_gap / same_score_pairs,
                 (same_score_gap * 100 / same_score_pairs) % 100, same_score_pairs);
        $display("CYCLES walk next score %0d.%02d over %0d", new_score_gap / new_score_pairs,
                 (new_score_gap * 100 / new_score_pairs) % 100, new_score_pairs);
        if ((insert_last - insert_first) > (corrupt ? 1 : 2) * (insert_total - 1)) begin
            $display("ERROR inserts do not follow every 2 cycles");
            errors = errors + 1;
        end
        if ((drop_last - drop_first) > (drop_total - 1)) begin
            $display("ERROR drops do not follow every cycle");
            errors = errors + 1;
        end
        if ((evict_last - evict_first) > 5 * (evict_total - 1)) begin
            $display("ERROR evictions do not follow every 5 cycles");
            errors = errors + 1;
        end
        if (same_score_gap > 2 * same_score_pairs) begin
            $display("ERROR walk within a score is not 2 cycles per candidate");
            errors = errors + 1;
        end
    end else begin
        $display("ERROR unknown test %0s", test_name);
        errors = errors + 1;
    end
    finish;
end

endmodule
