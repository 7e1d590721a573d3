`timescale 1ns/1ps

module quay_nms_tb;

  // PORTS
  logic         clk_core = 1'b0;
  logic         clk_sys = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_head_tdata = '0;
  logic         s_head_tvalid = 1'b0;
  logic         s_head_tlast = 1'b0;
  logic         s_head_tuser = 1'b0;
  wire          s_head_tready;
  wire  [127:0] m_box_tdata;
  wire          m_box_tvalid;
  wire          m_box_tlast;
  wire          m_box_tuser;
  logic         m_box_tready = 1'b0;
  logic         vox_sync_req = 1'b0;
  wire          vox_sync_ack;
  wire          vox_done_req;
  logic         vox_done_ack = 1'b0;
  wire  [7:0]   scan_out;

  quay_nms dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .s_head_tdata  (s_head_tdata),
    .s_head_tvalid (s_head_tvalid),
    .s_head_tlast  (s_head_tlast),
    .s_head_tuser  (s_head_tuser),
    .s_head_tready (s_head_tready),
    .clk_sys       (clk_sys),
    .m_box_tdata   (m_box_tdata),
    .m_box_tvalid  (m_box_tvalid),
    .m_box_tlast   (m_box_tlast),
    .m_box_tuser   (m_box_tuser),
    .m_box_tready  (m_box_tready),
    .vox_sync_req  (vox_sync_req),
    .vox_sync_ack  (vox_sync_ack),
    .vox_done_req  (vox_done_req),
    .vox_done_ack  (vox_done_ack),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  localparam logic [127:0] BACKGROUND = 128'h808080;

  // RUN SETTINGS
  string test_name = "";
  string case_dir = "tests/cases";
  real   core_period = 0.909;
  real   sys_period = 1.25;
  real   watchdog_ns = 400000.0;
  int    gap_percent = 0;           // idle cycles on s_head, in percent of beats
  int    ready_mode = 0;            // m_box_tready: 0 high, 1 random, 2 long low stretches
  int    done_ack_delay = 2;        // clk_core cycles before vox_done_ack follows the request
  bit    done_ack_hold = 1'b0;
  bit    workload_mode = 1'b0;
  int    errors = 0;

  // CLOCKS
  longint core_edges = 0;
  longint sys_edges = 0;
  realtime core_rise_time = 0.0;
  realtime sys_rise_time = 0.0;

  task automatic run_core_clock();
    realtime high_time = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high_time);
      clk_core = 1'b1;
      core_rise_time = $realtime;
      #(high_time);
      clk_core = 1'b0;
    end
  endtask

  // The system clock starts 0.317 ns late so that its edges do not line up with clk_core at time zero.
  task automatic run_sys_clock();
    realtime high_time = $floor(sys_period * 500.0) / 1000.0;
    #0.317;
    forever begin
      #(sys_period - high_time);
      clk_sys = 1'b1;
      sys_rise_time = $realtime;
      #(high_time);
      clk_sys = 1'b0;
    end
  endtask

  always @(posedge clk_core) core_edges++;
  always @(posedge clk_sys) sys_edges++;

  // Asynchronous inputs change at least 30 ps away from either rising edge.
  task automatic wait_clear_of_edges();
    realtime now;
    realtime core_gap;
    realtime sys_gap;
    forever begin
      now = $realtime;
      core_gap = now - core_rise_time;
      if (core_rise_time + core_period - now < core_gap)
        core_gap = core_rise_time + core_period - now;
      sys_gap = now - sys_rise_time;
      if (sys_rise_time + sys_period - now < sys_gap)
        sys_gap = sys_rise_time + sys_period - now;
      if (core_gap > 0.03 && sys_gap > 0.03 && core_edges > 0 && sys_edges > 0)
        break;
      #0.011;
    end
  endtask

  task automatic core_cycles(input longint count);
    repeat (count) @(negedge clk_core);
  endtask

  // ERRORS
  task automatic fail(input string message);
    errors++;
    if (errors <= 12)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 24) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  // CASE DATA
  // Never read an associative array inside ?: here. Verilator evaluates both arms of a wide ?: and a read of a
  // missing key then adds it, so every later exists() is true.
  int           step_kind[$];       // 0 configuration beat, 1 frame
  logic [127:0] step_config[$];
  int           frame_width[$];
  int           frame_height[$];
  bit           frame_nolast[$];
  bit           early_at[longint];
  int           config_count[longint];
  logic [127:0] config_list[longint];  // key * 8 + n for the n-th beat before a cell
  logic [127:0] cell_at[longint];
  logic [127:0] expect_data[$];
  bit           expect_trailer[$];
  int           trailer_peaks[$];
  int           frame_count = 0;

  function automatic longint cell_key(input int frame, input int index);
    return (longint'(frame) << 20) | longint'(index);
  endfunction

  function automatic logic [127:0] config_word(input int thr0, input int thr1, input int thr2, input int iou,
                                               input int width, input int height, input int limit);
    logic [127:0] word = '0;
    word[7:0] = thr0[7:0];
    word[15:8] = thr1[7:0];
    word[23:16] = thr2[7:0];
    word[31:24] = iou[7:0];
    word[41:32] = width[9:0];
    word[57:48] = height[9:0];
    word[72:64] = limit[8:0];
    return word;
  endfunction

  task automatic clear_case();
    step_kind.delete();
    step_config.delete();
    frame_width.delete();
    frame_height.delete();
    frame_nolast.delete();
    early_at.delete();
    config_count.delete();
    config_list.delete();
    cell_at.delete();
    expect_data.delete();
    expect_trailer.delete();
    trailer_peaks.delete();
    frame_count = 0;
  endtask

  task automatic load_case(input string name);
    string path = {case_dir, "/", name, ".case"};
    string line;
    string word;
    int file;
    int fields;
    int numbers[13];
    int index;
    logic [127:0] value;
    logic [127:0] data;
    int frame = -1;
    int line_number = 0;
    longint key;

    clear_case();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end

    while ($fgets(line, file) > 0) begin
      line_number++;
      word = "";
      fields = $sscanf(line, "%s", word);
      if (fields < 1 || word.len() == 0 || word[0] == "#")
        continue;

      if (word == "config") begin
        fields = $sscanf(line, "config %d %d %d %d %d %d %d", numbers[0], numbers[1], numbers[2], numbers[3],
                         numbers[4], numbers[5], numbers[6]);
        step_kind.push_back(0);
        step_config.push_back(config_word(numbers[0], numbers[1], numbers[2], numbers[3], numbers[4], numbers[5], numbers[6]));
      end else if (word == "rawconfig") begin
        fields = $sscanf(line, "rawconfig %h", value);
        step_kind.push_back(0);
        step_config.push_back(value);
      end else if (word == "frame") begin
        fields = $sscanf(line, "frame %d %d", numbers[0], numbers[1]);
        frame = frame_count;
        frame_count++;
        frame_width.push_back(numbers[0]);
        frame_height.push_back(numbers[1]);
        frame_nolast.push_back(1'b0);
        step_kind.push_back(1);
        step_config.push_back('0);
      end else if (word == "earlylast") begin
        fields = $sscanf(line, "earlylast %d", index);
        early_at[cell_key(frame, index)] = 1'b1;
      end else if (word == "nolast") begin
        frame_nolast[frame] = 1'b1;
      end else if (word == "configat") begin
        fields = $sscanf(line, "configat %d %h", index, value);
        key = cell_key(frame, index);
        if (!config_count.exists(key))
          config_count[key] = 0;
        config_list[key * 8 + config_count[key]] = value;
        config_count[key]++;
      end else if (word == "cell") begin
        fields = $sscanf(line, "cell %d %d %d %d %d %d %d %d %d %d %d %d %d", numbers[0], numbers[1], numbers[2],
                         numbers[3], numbers[4], numbers[5], numbers[6], numbers[7], numbers[8], numbers[9], numbers[10],
                         numbers[11], numbers[12]);
        data = '0;
        for (int i = 0; i < 11; i++)
          data[8*i +: 8] = numbers[i+2][7:0];
        cell_at[cell_key(frame, numbers[0] * frame_width[frame] + numbers[1])] = data;
      end else if (word == "endframe") begin
        frame = -1;
      end else if (word == "expect") begin
        fields = $sscanf(line, "expect %s %h", word, value);
        expect_data.push_back(value);
        expect_trailer.push_back(word == "trailer");
        if (word == "trailer")
          trailer_peaks.push_back(int'(value[44:27]));
      end else begin
        fail($sformatf("%s line %0d: unknown keyword %s", path, line_number, word));
      end

      if (fields < 1 || (frame < 0 && (word == "cell" || word == "earlylast" || word == "nolast" || word == "configat")))
        fail($sformatf("%s line %0d cannot be read", path, line_number));
    end
    $fclose(file);

    if (trailer_peaks.size() != frame_count)
      fail($sformatf("%s: %0d frames but %0d expected trailers", path, frame_count, trailer_peaks.size()));
  endtask

  // Background frames are built here for the reset and handshake runs. Their trailer needs no model,
  // because score 0 is below every nonzero threshold, so nothing peaks.
  task automatic add_background_frames(input int count, input int width, input int height);
    step_kind.push_back(0);
    step_config.push_back(config_word(128, 128, 128, 128, width, height, 256));
    repeat (count) begin
      frame_width.push_back(width);
      frame_height.push_back(height);
      frame_nolast.push_back(1'b0);
      step_kind.push_back(1);
      step_config.push_back('0);
      expect_data.push_back('0);
      expect_trailer.push_back(1'b1);
      trailer_peaks.push_back(0);
      frame_count++;
    end
  endtask

  // BLOCK STATE SEEN BY THE BENCH
  int      frames_started = 0;      // first cell accepted since reset
  int      frames_ended = 0;        // last cell accepted since reset
  int      next_index = 0;          // next cell of the frame on s_head
  int      current_width = 0;
  int      expect_index = 0;
  int      trailers_seen = 0;
  int      queue_bound = 0;         // candidate queue entries that frames in flight can hold at most
  int      frame_tag[int];
  bit      frame_overflow[int];
  realtime last_accept_time[int];
  realtime trailer_valid_time[int];
  int      sync_count = 0;
  int      done_requests = 0;
  int      done_lost = 0;
  longint  stall_cycles = 0;
  bit      stall_count_on = 1'b0;
  bit      ready_rule_on = 1'b0;
  bit      check_first_accept = 1'b0;
  longint  fall_core_mark = 0;
  longint  fall_sys_mark = 0;
  longint  rise_core_mark = 0;
  bit      in_reset = 1'b1;
  bit      judging = 1'b0;            // off until the power-up reset has acted

  task automatic clear_block_state();
    frames_started = 0;
    frames_ended = 0;
    next_index = 0;
    current_width = 0;
    expect_index = 0;
    trailers_seen = 0;
    queue_bound = 0;
    frame_tag.delete();
    frame_overflow.delete();
    last_accept_time.delete();
    trailer_valid_time.delete();
    sync_count = 0;
    done_requests = 0;
    done_lost = 0;
  endtask

  // RESET
  task automatic reset_block(input realtime low_time);
    wait_clear_of_edges();
    rst_n = 1'b0;
    in_reset = 1'b1;
    ready_rule_on = 1'b0;
    fall_core_mark = core_edges;
    fall_sys_mark = sys_edges;
    #(low_time);

    wait_reset_acted();
    clear_block_state();
    s_head_tvalid = 1'b0;
    vox_sync_req = 1'b0;
    wait_clear_of_edges();
    rst_n = 1'b1;
    rise_core_mark = core_edges;
    @(negedge clk_core);
  endtask

  // Beats may still cross at the first three edges of either clock, so the bench state waits for four.
  task automatic wait_reset_acted();
    while (core_edges - fall_core_mark < 4 || sys_edges - fall_sys_mark < 4)
      @(negedge clk_core);
  endtask

  function automatic realtime minimum_reset();
    return 8.0 * (core_period > sys_period ? core_period : sys_period);
  endfunction

  // Present s_head_tdata before the release and hold tvalid high through it, then check the first accepting edge.
  task automatic reset_with_waiting_beat(input realtime low_time, input logic [127:0] data, input logic user,
                                         input logic last);
    realtime fall_time;
    wait_clear_of_edges();
    rst_n = 1'b0;
    fall_time = $realtime;
    in_reset = 1'b1;
    ready_rule_on = 1'b0;
    fall_core_mark = core_edges;
    fall_sys_mark = sys_edges;
    wait_reset_acted();

    clear_block_state();
    vox_sync_req = 1'b0;
    s_head_tdata = data;
    s_head_tuser = user;
    s_head_tlast = last;
    s_head_tvalid = 1'b1;
    if (fall_time + low_time > $realtime)
      #(fall_time + low_time - $realtime);
    wait_clear_of_edges();
    rst_n = 1'b1;
    rise_core_mark = core_edges;
    check_first_accept = 1'b1;
  endtask

  task automatic first_beat(output logic [127:0] data, output logic user, output logic last);
    longint key = cell_key(0, 0);
    if (step_kind[0] == 0) begin
      data = step_config[0];
      user = 1'b1;
      last = 1'b1;
    end else if (config_count.exists(key)) begin
      data = config_list[key * 8];
      user = 1'b1;
      last = 1'b1;
    end else begin
      data = BACKGROUND;
      if (cell_at.exists(key))
        data = cell_at[key];
      user = 1'b0;
      last = early_at.exists(key);
    end
  endtask

  // S_HEAD DRIVER
  task automatic send_beat(input logic [127:0] data, input logic user, input logic last, output realtime accepted_at);
    bit ready_seen;
    longint waited = 0;

    s_head_tdata = data;
    s_head_tuser = user;
    s_head_tlast = last;
    s_head_tvalid = 1'b1;
    forever begin
      ready_seen = s_head_tready;
      @(negedge clk_core);
      if (ready_seen)
        break;
      waited++;
      if (waited > 200000) begin
        fail("s_head_tready stayed low for 200000 cycles");
        break;
      end
    end
    accepted_at = core_rise_time;

    if (check_first_accept) begin
      check_first_accept = 1'b0;
      if (core_edges - rise_core_mark < 3 || core_edges - rise_core_mark > 4)
        fail($sformatf("first beat after reset accepted at clk_core edge %0d after release", core_edges - rise_core_mark));
      in_reset = 1'b0;
      ready_rule_on = 1'b1;
    end
  endtask

  task automatic idle_beats(input int count);
    s_head_tvalid = 1'b0;
    repeat (count) @(negedge clk_core);
  endtask

  task automatic random_gap();
    if (gap_percent > 0 && $urandom_range(99) < gap_percent)
      idle_beats($urandom_range(3, 1));
  endtask

  task automatic send_config(input logic [127:0] data);
    realtime accepted_at;
    send_beat(data, 1'b1, 1'b1, accepted_at);
  endtask

  // abort_beat stops the stream after that many beats of the case, for a reset in mid-traffic.
  task automatic play_case(input longint abort_beat);
    realtime accepted_at;
    longint beats = 0;
    int frame = 0;
    int cells;
    longint key;
    logic [127:0] data;
    logic last;

    for (int step = 0; step < step_kind.size(); step++) begin
      if (step_kind[step] == 0) begin
        random_gap();
        send_config(step_config[step]);
        beats++;
        if (abort_beat > 0 && beats >= abort_beat)
          return;
        continue;
      end

      cells = frame_width[frame] * frame_height[frame];
      current_width = frame_width[frame];
      for (int index = 0; index < cells; index++) begin
        key = cell_key(frame, index);
        random_gap();
        if (config_count.exists(key)) begin
          for (int n = 0; n < config_count[key]; n++) begin
            send_config(config_list[key * 8 + n]);
            beats++;
          end
        end

        data = BACKGROUND;
        if (cell_at.exists(key))
          data = cell_at[key];
        last = (index == cells - 1 && !frame_nolast[frame]) || early_at.exists(key);
        send_beat(data, 1'b0, last, accepted_at);
        beats++;
        next_index = index + 1;

        if (index == 0) begin
          frame_tag[frames_started] = sync_count;
          queue_bound++;
          if (frames_started < trailer_peaks.size())
            queue_bound += trailer_peaks[frames_started];
          frames_started++;
        end
        if (index == cells - 1) begin
          last_accept_time[frames_ended] = accepted_at;
          frames_ended++;
          next_index = 0;
        end
        if (abort_beat > 0 && beats >= abort_beat)
          return;
      end
      frame++;
    end
    s_head_tvalid = 1'b0;
  endtask

  // Drain and done count
  task automatic finish_case(input longint limit_cycles);
    longint waited = 0;
    s_head_tvalid = 1'b0;
    while (expect_index < expect_data.size() || done_requests + done_lost < frames_ended || vox_done_req || vox_done_ack) begin
      @(negedge clk_core);
      waited++;
      if (waited > limit_cycles) begin
        fail($sformatf("time-out: %0d of %0d beats out, %0d done requests for %0d frames", expect_index,
                       expect_data.size(), done_requests, frames_ended));
        return;
      end
    end
    core_cycles(64);
    if (done_requests + done_lost != trailers_seen)
      fail($sformatf("%0d done requests and %0d lost events for %0d trailers", done_requests, done_lost, trailers_seen));
  endtask

  task automatic run_case(input string name, input longint limit_cycles);
    reset_block(minimum_reset());
    load_case(name);
    play_case(-1);
    finish_case(limit_cycles);
  endtask

  // M_BOX MONITOR
  logic [127:0] held_data = '0;
  logic         held_last = 1'b0;
  logic         held_user = 1'b0;
  bit           beat_waiting = 1'b0;
  int           ready_run = 0;
  bit           ready_level = 1'b1;

  function automatic bit next_ready();
    if (ready_mode == 0)
      return 1'b1;
    if (ready_mode == 1)
      return $urandom_range(3) != 0;
    if (ready_run > 0) begin
      ready_run--;
      return ready_level;
    end
    ready_level = !ready_level;
    ready_run = ready_level ? $urandom_range(40, 1) : $urandom_range(1500, 100);
    return ready_level;
  endfunction

  task automatic take_beat();
    logic [127:0] expected;
    bit trailer;
    if (expect_index >= expect_data.size()) begin
      fail($sformatf("unexpected beat %h (tuser %b)", m_box_tdata, m_box_tuser));
      return;
    end

    expected = expect_data[expect_index];
    trailer = expect_trailer[expect_index];
    if (trailer) begin
      if (frame_tag.exists(trailers_seen))
        expected[7:0] = expected[7:0] + 8'(frame_tag[trailers_seen]);
      if (frame_overflow.exists(trailers_seen))
        expected[49] = 1'b1;
    end
    if (m_box_tdata !== expected || m_box_tuser !== trailer || m_box_tlast !== trailer)
      fail($sformatf("beat %0d: got %h tuser %b tlast %b, expected %h tuser/tlast %b", expect_index, m_box_tdata,
                     m_box_tuser, m_box_tlast, expected, trailer));
    if (trailer) begin
      queue_bound--;
      if (trailers_seen < trailer_peaks.size())
        queue_bound -= trailer_peaks[trailers_seen];
      if (queue_bound < 0)
        queue_bound = 0;
      trailers_seen++;
    end
    expect_index++;
  endtask

  always @(negedge clk_sys) begin
    bit falling_allowed;
    falling_allowed = !rst_n || in_reset || !judging;

    // Held beat
    if (beat_waiting && !falling_allowed) begin
      if (!m_box_tvalid)
        fail("m_box_tvalid fell while a beat waited");
      else if (m_box_tdata !== held_data || m_box_tlast !== held_last || m_box_tuser !== held_user)
        fail("m_box beat changed while it waited");
    end

    // Reset window
    if (judging && !rst_n && sys_edges - fall_sys_mark >= 3 && m_box_tvalid)
      fail($sformatf("m_box_tvalid high at clk_sys edge %0d after rst_n fell", sys_edges - fall_sys_mark));

    // New beat
    if (judging && m_box_tvalid && !beat_waiting && rst_n) begin
      if (trailers_seen >= frames_ended)
        fail("m_box_tvalid high before the frame was complete on s_head");
      if (m_box_tuser)
        trailer_valid_time[trailers_seen] = sys_rise_time;
    end

    m_box_tready = next_ready();
    beat_waiting = m_box_tvalid && !m_box_tready;
    held_data = m_box_tdata;
    held_last = m_box_tlast;
    held_user = m_box_tuser;
    if (judging && m_box_tvalid && m_box_tready)
      take_beat();
  end

  // S_HEAD AND HANDSHAKE MONITOR
  bit done_req_seen = 1'b0;
  bit sync_ack_seen = 1'b0;
  bit sync_busy = 1'b0;
  int done_wait = 0;

  always @(negedge clk_core) begin
    longint since_fall;
    longint since_rise;
    since_fall = core_edges - fall_core_mark;
    since_rise = core_edges - rise_core_mark;

    // Done requests
    if (judging && rst_n) begin
      if (vox_done_req && !done_req_seen) begin
        if (vox_done_ack)
          fail("vox_done_req rose while vox_done_ack was high");
        done_requests++;
        if (done_requests > frames_ended)
          fail($sformatf("done request %0d with only %0d frames complete on s_head", done_requests, frames_ended));
      end
      if (!vox_done_req && done_req_seen && !vox_done_ack && !in_reset)
        fail("vox_done_req fell before vox_done_ack");
    end
    done_req_seen = vox_done_req;

    // Done acknowledge
    if (vox_done_req != vox_done_ack && !(done_ack_hold && vox_done_req)) begin
      done_wait++;
      if (done_wait >= done_ack_delay) begin
        vox_done_ack = vox_done_req;
        done_wait = 0;
      end
    end else begin
      done_wait = 0;
    end

    // Sync acknowledge
    if (judging && rst_n && !sync_busy && vox_sync_ack != sync_ack_seen)
      fail("vox_sync_ack changed with no frame-sync request");
    sync_ack_seen = vox_sync_ack;

    // Reset window
    if (judging && !rst_n) begin
      if (since_fall >= 3 && s_head_tready)
        fail($sformatf("s_head_tready high at clk_core edge %0d after rst_n fell", since_fall));
      if (since_fall >= 4 && (vox_sync_ack || vox_done_req))
        fail("vox_sync_ack or vox_done_req high in reset");
    end else if (judging && in_reset) begin
      if (since_rise <= 1 && s_head_tready)
        fail($sformatf("s_head_tready high at clk_core edge %0d after rst_n rose", since_rise));
      if (since_rise >= 3 && !s_head_tready)
        fail($sformatf("s_head_tready still low at clk_core edge %0d after rst_n rose", since_rise));
      if (since_rise >= 3 && !check_first_accept) begin
        in_reset = 1'b0;
        ready_rule_on = 1'b1;
      end
    end
  end

  // Sample s_head a quarter period after the falling edge, when the driver has settled its beat.
  always @(negedge clk_core) begin
    bit row_one_wait;
    #(core_period / 4.0);
    if (stall_count_on && s_head_tvalid && !s_head_tready)
      stall_cycles++;
    if (ready_rule_on && rst_n && !s_head_tready) begin
      row_one_wait = next_index == current_width && frames_started - trailers_seen >= 2;
      if (workload_mode)
        fail("s_head_tready fell during the workload");
      else if (!row_one_wait && queue_bound < 7)
        fail($sformatf("s_head_tready low with at most %0d queue entries in flight, next cell %0d", queue_bound, next_index));
    end
  end

  // FRAME-SYNC HANDSHAKE
  task automatic sync_handshake();
    longint mark;
    wait_clear_of_edges();
    sync_busy = 1'b1;
    vox_sync_req = 1'b1;
    mark = core_edges;
    while (!vox_sync_ack && core_edges - mark < 8)
      @(negedge clk_core);
    if (!vox_sync_ack || core_edges - mark < 3 || core_edges - mark > 4)
      fail($sformatf("vox_sync_ack rose %0d clk_core edges after vox_sync_req", core_edges - mark));
    else
      sync_count++;

    wait_clear_of_edges();
    vox_sync_req = 1'b0;
    mark = core_edges;
    while (vox_sync_ack && core_edges - mark < 8)
      @(negedge clk_core);
    if (vox_sync_ack || core_edges - mark < 3 || core_edges - mark > 4)
      fail($sformatf("vox_sync_ack fell %0d clk_core edges after vox_sync_req", core_edges - mark));
    core_cycles(2);
    sync_busy = 1'b0;
  endtask

  // CASE LISTS
  string case_names[$];

  task automatic set_cases(input string defaults);
    string list = defaults;
    int start = 0;
    void'($value$plusargs("cases=%s", list));
    case_names.delete();
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          case_names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endtask

  task automatic run_listed_cases(input longint limit_cycles);
    foreach (case_names[i])
      run_case(case_names[i], limit_cycles);
  endtask

  // RESET RUNS
  task automatic reset_in_traffic();
    longint beats;
    longint abort_beat;
    logic [127:0] data;
    logic user;
    logic last;

    foreach (case_names[i]) begin
      reset_block(minimum_reset());
      load_case(case_names[i]);
      beats = step_kind.size();
      for (int frame = 0; frame < frame_count; frame++)
        beats += frame_width[frame] * frame_height[frame];

      abort_beat = $urandom_range(beats - 1, 1);
      play_case(abort_beat);
      first_beat(data, user, last);
      reset_with_waiting_beat(minimum_reset() + $urandom_range(20) * 0.1, data, user, last);

      // Words held in the output FIFO at the next reset
      ready_mode = 2;
      play_case(-1);
      core_cycles($urandom_range(400, 40));
      reset_block(minimum_reset() * 2.0);

      ready_mode = 1;
      play_case(-1);
      finish_case(400000);
      ready_mode = 0;
    end
  endtask

  // The sweep is timed from the reference run's last trailer, so the resets fall while its last words cross.
  task automatic reset_sweep(input string name, input int points);
    realtime delay;
    realtime offset;

    reset_block(minimum_reset());
    load_case(name);
    play_case(-1);
    finish_case(400000);
    delay = trailer_valid_time[frame_count-1] - last_accept_time[frame_count-1];

    for (int point = 0; point < points; point++) begin
      reset_block(minimum_reset());
      load_case(name);
      ready_mode = point % 3 == 2 ? 2 : 0;
      play_case(-1);
      offset = delay + (point - points + 4) * sys_period / 2.0;
      if (offset > 0.0)
        #(offset);
      reset_with_waiting_beat(minimum_reset(), config_word(128, 128, 128, 128, 3, 3, 256), 1'b1, 1'b1);
      ready_mode = 0;
      clear_case();
      add_background_frames(1, 3, 3);
      play_case(-1);
      finish_case(20000);
    end

    reset_block(minimum_reset());
    load_case(name);
    play_case(-1);
    finish_case(400000);
  endtask

  // HANDSHAKE RUN
  task automatic handshake_run();
    reset_block(minimum_reset());
    clear_case();
    add_background_frames(3, 16, 16);
    sync_handshake();
    for (int frame = 0; frame < 3; frame++) begin
      fork
        begin
          core_cycles(40);
          sync_handshake();
        end
      join_none
      play_case_frame(frame);
      sync_handshake();
    end
    finish_case(20000);
    if (trailers_seen != 3 || sync_count != 7)
      fail($sformatf("%0d trailers and %0d sync handshakes", trailers_seen, sync_count));

    // Tag wrap, slow acknowledge
    done_ack_delay = 60;
    reset_block(minimum_reset());
    clear_case();
    add_background_frames(4, 3, 3);
    repeat (254)
      sync_handshake();
    for (int frame = 0; frame < 4; frame++) begin
      play_case_frame(frame);
      sync_handshake();
    end
    finish_case(40000);

    // Fifteen waiting events, then the sixteenth lost
    done_ack_delay = 3;
    done_ack_hold = 1'b1;
    reset_block(minimum_reset());
    clear_case();
    add_background_frames(18, 3, 3);
    for (int frame = 0; frame < 16; frame++)
      play_case_frame(frame);
    wait_for_beats(16, 20000);
    core_cycles(20);
    if (done_requests != 1)
      fail($sformatf("%0d done requests while the acknowledge was held", done_requests));

    done_lost = 1;
    done_ack_hold = 1'b0;
    core_cycles(600);
    if (done_requests != 15 || vox_done_req)
      fail($sformatf("%0d done requests after release, 15 expected", done_requests));
    frame_overflow[16] = 1'b1;
    play_case_frame(16);
    wait_for_beats(17, 20000);
    play_case_frame(17);
    finish_case(20000);
    done_ack_delay = 2;
  endtask

  task automatic wait_for_beats(input int count, input longint limit_cycles);
    longint waited = 0;
    while (expect_index < count && waited < limit_cycles) begin
      @(negedge clk_core);
      waited++;
    end
    if (expect_index < count)
      fail($sformatf("time-out: %0d of %0d beats out", expect_index, count));
  endtask

  // Frame by frame, for handshakes between frames
  task automatic play_case_frame(input int frame);
    realtime accepted_at;
    int cells = frame_width[frame] * frame_height[frame];
    if (frame == 0)
      send_config(step_config[0]);
    current_width = frame_width[frame];
    for (int index = 0; index < cells; index++) begin
      send_beat(BACKGROUND, 1'b0, index == cells - 1, accepted_at);
      next_index = index + 1;
      if (index == 0) begin
        frame_tag[frames_started] = sync_count;
        queue_bound += 1;
        frames_started++;
      end
    end
    last_accept_time[frames_ended] = accepted_at;
    frames_ended++;
    next_index = 0;
    s_head_tvalid = 1'b0;
  endtask

  // WORKLOAD
  task automatic workload_run();
    realtime longest = 0.0;
    longint decide_cycles;

    reset_block(minimum_reset());
    load_case("workload");
    core_cycles(8);
    workload_mode = 1'b1;
    stall_count_on = 1'b1;
    play_case(-1);
    stall_count_on = 1'b0;
    finish_case(200000);

    for (int frame = 0; frame < frames_ended; frame++) begin
      if (!trailer_valid_time.exists(frame))
        fail($sformatf("no trailer time for workload frame %0d", frame));
      else if (trailer_valid_time[frame] - last_accept_time[frame] > longest)
        longest = trailer_valid_time[frame] - last_accept_time[frame];
    end
    decide_cycles = longint'($ceil(longest / core_period - 0.001));
    $display("FIGURE decide_cycles %0d", decide_cycles);
    $display("FIGURE input_stall_cycles %0d", stall_cycles);
    if (frames_ended != 2 || trailers_seen != 2)
      fail($sformatf("workload: %0d frames sent, %0d trailers", frames_ended, trailers_seen));
  endtask

  // WATCHDOG
  initial begin
    #1;
    #(watchdog_ns);
    $display("ERROR watchdog: no verdict after %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", core_period));
    watchdog_ns = test_name == "workload" ? 1500000.0 : 400000.0;
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));

    case (test_name)
      "slow_sys":  sys_period = 3.0;
      "fast_sys":  sys_period = 0.7;
      "reset_traffic": sys_period = 3.0;
      default:     sys_period = 1.25;
    endcase
    void'($value$plusargs("sys_ns=%f", sys_period));

    fork
      run_core_clock();
      run_sys_clock();
    join_none

    // Power-up reset, held from time zero
    repeat (10) @(negedge clk_sys);
    repeat (10) @(negedge clk_core);
    judging = 1'b1;

    case (test_name)
      "basic": begin
        gap_percent = 10;
        ready_mode = 1;
        set_cases("tie_rule,classes,limit");
        run_listed_cases(200000);
      end
      "malformed": begin
        set_cases("malformed");
        run_listed_cases(200000);
      end
      "evict": begin
        set_cases("eviction");
        run_listed_cases(400000);
      end
      "frames": begin
        gap_percent = 5;
        done_ack_delay = 25;
        set_cases("frame_idle,narrower_grid,config_change,short_frames");
        run_listed_cases(400000);
      end
      "geometry": begin
        set_cases("trucks,borders,zero_threshold,heading_duplicates,table_sweep,tight_pairs,shared_lines,slivers,far_crossing,thin_crossings");
        run_listed_cases(200000);
      end
      "backpressure": begin
        ready_mode = 2;
        set_cases("eviction,limit");
        run_listed_cases(2000000);
      end
      "slow_sys": begin
        ready_mode = 1;
        gap_percent = 20;
        set_cases("tie_rule,classes,limit,config_change,malformed,borders");
        run_listed_cases(400000);
      end
      "fast_sys": begin
        ready_mode = 1;
        set_cases("classes,short_frames,trucks,zero_threshold,heading_duplicates,narrower_grid,large_pairs");
        run_listed_cases(400000);
      end
      "reset_traffic": begin
        set_cases("tie_rule,short_frames");
        reset_in_traffic();
      end
      "reset_sweep": begin
        set_cases("classes");
        reset_sweep(case_names[0], 24);
      end
      "handshake": handshake_run();
      "workload": workload_run();
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
