// Candidate queue, two score-bucketed frame banks and the descending-score walk.
module candidate_sorter (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         cand_valid,
    input  wire         cand_eof,
    input  wire [100:0] cand_data,
    output reg          queue_above,
    input  wire         walk_ready,
    output wire         walk_valid,
    output wire         walk_end,
    output wire [91:0]  walk_data,
    output reg  [90:0]  walk_record,
    output reg  [9:0]   walk_stored,
    input  wire         walk_stop,
    input  wire         bank_release
);

localparam WALK_IDLE   = 3'd0;
localparam WALK_FIND   = 3'd1;
localparam WALK_LIST   = 3'd2;
localparam WALK_HEAD   = 3'd3;
localparam WALK_STORE  = 3'd4;
localparam WALK_OFFER  = 3'd5;
localparam WALK_END    = 3'd6;
localparam WALK_DONE   = 3'd7;

// CANDIDATE QUEUE
reg  [92:0]  queue_entry [0:15];   // link bits of an entry are always zero
reg  [3:0]   queue_write_pointer;
reg  [3:0]   queue_read_pointer;
reg  [4:0]   queue_count;
wire         queue_push;
wire         queue_pop;
wire [4:0]   queue_count_next;

// HEAD ENTRY
reg          head_valid;
reg          head_eof;
reg  [91:0]  head_data;
wire         head_done;
wire [7:0]   head_score;

// FILLING BANK
reg          fill_bank;
reg          fill_complete;
reg          fill_full;
reg  [9:0]   fill_stored;
reg  [90:0]  fill_record;
reg          deciding_free;
wire         swap;
wire [255:0] fill_bits;
wire         read_score_set;
wire         head_score_set;
wire [7:0]   fill_pick;
wire         fill_pick_valid;
wire         fill_idle;
wire         insert_go;
wire         full_ready;
wire         evict_go;
wire         drop_go;
wire         eof_go;

// INSERT PIPELINE
reg          read_valid;
reg  [7:0]   read_score;
reg  [8:0]   read_slot;
reg  [91:0]  read_data;
reg          write_valid;
reg  [7:0]   write_score;
reg  [8:0]   write_slot;
reg  [91:0]  write_data;
reg          write_was_set;
reg          last_valid;
reg  [7:0]   last_score;
reg  [8:0]   last_head;
reg  [9:0]   last_count;
wire         forward;
wire [8:0]   old_head;
wire [9:0]   old_count;
wire [9:0]   new_count;

// EVICTION
reg  [2:0]   evict_step;
reg  [7:0]   evict_low;
reg  [8:0]   evict_head;
reg  [9:0]   evict_count;
reg          evict_was_set;
wire [9:0]   evict_score_count;
wire         score_was_set;

// FILL SIDE MEMORY ACCESS
reg          fill_list_ce;
reg          fill_list_we;
reg  [7:0]   fill_list_addr;
reg  [31:0]  fill_list_wdata;
reg  [1:0]   fill_store_ce;
reg          fill_store_we;
reg  [7:0]   fill_store_addr;
reg  [127:0] fill_store_wdata;
reg          fill_set_enable;
reg  [7:0]   fill_set_index;
reg          fill_clear_enable;
wire [18:0]  fill_list_word;
wire [100:0] fill_store_word;

// WALK
reg  [2:0]   walk_state;
reg  [9:0]   walk_remaining;
reg          walk_macro;
reg          walk_stop_seen;
wire [7:0]   walk_pick;
wire         walk_pick_valid;
wire         walk_any;
reg          walk_list_ce;
reg  [1:0]   walk_store_ce;
reg  [7:0]   walk_store_addr;
reg          walk_clear;
wire [18:0]  walk_list_word;
wire [100:0] walk_store_word;
wire         walk_take;

// MACRO PORTS
wire         list_ce_0;
wire         list_ce_1;
wire         list_we_0;
wire         list_we_1;
wire [7:0]   list_addr_0;
wire [7:0]   list_addr_1;
wire [31:0]  list_rdata_0;
wire [31:0]  list_rdata_1;
wire [1:0]   store_ce_0;
wire [1:0]   store_ce_1;
wire         store_we_0;
wire         store_we_1;
wire [7:0]   store_addr_0;
wire [7:0]   store_addr_1;
wire [127:0] store_rdata_0_0;
wire [127:0] store_rdata_0_1;
wire [127:0] store_rdata_1_0;
wire [127:0] store_rdata_1_1;
reg  [1:0]   list_read_last;
reg  [3:0]   store_read_last;
reg  [18:0]  list_capture_0;
reg  [18:0]  list_capture_1;
reg  [100:0] store_capture_0_0;
reg  [100:0] store_capture_0_1;
reg  [100:0] store_capture_1_0;
reg  [100:0] store_capture_1_1;

// QUEUE
assign queue_push = cand_valid & (queue_count != 5'd16);
assign queue_pop = (queue_count != 5'd0) & (~head_valid | head_done);
assign queue_count_next = queue_count + {4'd0, queue_push} - {4'd0, queue_pop};

always @(posedge clk) begin
    if (queue_push)
        queue_entry[queue_write_pointer] <= {cand_eof, cand_data[91:0]};
end

always @(posedge clk) begin
    if (rst) begin
        queue_write_pointer <= 4'd0;
        queue_read_pointer <= 4'd0;
        queue_count <= 5'd0;
        queue_above <= 1'b0;
    end else begin
        if (queue_push)
            queue_write_pointer <= queue_write_pointer + 4'd1;
        if (queue_pop)
            queue_read_pointer <= queue_read_pointer + 4'd1;
        queue_count <= queue_count_next;
        queue_above <= queue_count_next > 5'd6;
    end
end

// HEAD
always @(posedge clk) begin
    if (rst)
        head_valid <= 1'b0;
    else if (queue_pop)
        head_valid <= 1'b1;
    else if (head_done)
        head_valid <= 1'b0;
end

always @(posedge clk) begin
    if (queue_pop) begin
        head_eof <= queue_entry[queue_read_pointer][92];
        head_data <= queue_entry[queue_read_pointer][91:0];
    end
end

assign head_score = head_data[27:20];

// DECISION
// An insert may read the list while the previous insert waits for its data, but
// not in the cycle in which an earlier insert writes it back.
assign fill_idle = ~read_valid & ~write_valid & (evict_step == 3'd0);
assign insert_go = head_valid & ~head_eof & ~fill_complete & ~fill_full & ~write_valid;
assign full_ready = head_valid & ~head_eof & ~fill_complete & fill_full & fill_idle & fill_pick_valid;
assign evict_go = full_ready & (head_score > fill_pick);
assign drop_go = full_ready & (head_score <= fill_pick);
assign eof_go = head_valid & head_eof & ~fill_complete & fill_idle;
assign head_done = insert_go | drop_go | eof_go | (evict_step == 3'd4);

// BANK STATE
assign swap = fill_complete & deciding_free & ((walk_state == WALK_IDLE) | (walk_state == WALK_DONE));

always @(posedge clk) begin
    if (rst) begin
        fill_bank <= 1'b0;
        fill_complete <= 1'b0;
        fill_full <= 1'b0;
        fill_stored <= 10'd0;
        deciding_free <= 1'b1;
    end else if (swap) begin
        fill_bank <= ~fill_bank;
        fill_complete <= 1'b0;
        fill_full <= 1'b0;
        fill_stored <= 10'd0;
        deciding_free <= 1'b0;
    end else begin
        if (eof_go)
            fill_complete <= 1'b1;
        if (insert_go) begin
            fill_stored <= fill_stored + 10'd1;
            fill_full <= fill_stored == 10'd511;
        end
        if (bank_release)
            deciding_free <= 1'b1;
    end
end

always @(posedge clk) begin
    if (eof_go)
        fill_record <= head_data[90:0];
end

always @(posedge clk) begin
    if (rst) begin
        walk_record <= 91'd0;
        walk_stored <= 10'd0;
    end else if (swap) begin
        walk_record <= fill_record;
        walk_stored <= fill_stored;
    end
end

// INSERT STAGES
always @(posedge clk) begin
    if (rst) begin
        read_valid <= 1'b0;
        write_valid <= 1'b0;
        last_valid <= 1'b0;
    end else begin
        read_valid <= insert_go;
        write_valid <= read_valid;
        last_valid <= write_valid;
    end
end

always @(posedge clk) begin
    if (insert_go) begin
        read_score <= head_score;
        read_slot <= fill_stored[8:0];
        read_data <= head_data;
    end
    if (read_valid) begin
        write_score <= read_score;
        write_slot <= read_slot;
        write_data <= read_data;
        write_was_set <= score_was_set;
    end else if (evict_step == 3'd2) begin
        write_data <= head_data;
    end
    if (write_valid) begin
        last_score <= write_score;
        last_head <= write_slot;
        last_count <= new_count;
    end
end

// The list word read for this insert is stale when the insert just before it
// wrote the same score, so that word is taken from the forwarding registers.
assign forward = last_valid & (last_score == write_score);
assign old_head = forward ? last_head : fill_list_word[8:0];
assign old_count = forward ? last_count : (write_was_set ? fill_list_word[18:9] : 10'd0);
assign new_count = old_count + 10'd1;

// EVICTION STEPS
// The evicting candidate is copied into write_data, which the insert stages leave
// idle during an eviction, so the store write data needs no wide multiplexer.
always @(posedge clk) begin
    if (rst)
        evict_step <= 3'd0;
    else if (evict_go)
        evict_step <= 3'd1;
    else if (evict_step == 3'd4)
        evict_step <= 3'd0;
    else if (evict_step != 3'd0)
        evict_step <= evict_step + 3'd1;
end

always @(posedge clk) begin
    if (evict_go)
        evict_low <= fill_pick;
    if (evict_step == 3'd1)
        evict_was_set <= score_was_set;
    if (evict_step == 3'd2) begin
        evict_head <= fill_list_word[8:0];
        evict_count <= fill_list_word[18:9];
    end
end

assign evict_score_count = evict_was_set ? fill_list_word[18:9] : 10'd0;

// BITMAP LOOKUPS
// The insert stage and the eviction look up their scores in parallel, and read_valid only picks the result, so
// it no longer selects the index of the 256-bit lookup (the worst setup path of run signoff-1). The pick is
// written as and-or, because synthesis folds two lookups that feed one multiplexer back into a single one.
assign read_score_set = fill_bits[read_score];
assign head_score_set = fill_bits[head_score];
assign score_was_set = (read_valid & read_score_set) | (~read_valid & head_score_set);

// FILL ACCESS
always @(*) begin
    fill_list_ce = 1'b0;
    fill_list_we = 1'b0;
    fill_list_addr = head_score;
    fill_list_wdata = 32'd0;
    fill_store_ce = 2'b00;
    fill_store_we = 1'b0;
    fill_store_addr = write_slot[7:0];
    fill_store_wdata = {27'd0, old_head, write_data};
    fill_set_enable = 1'b0;
    fill_set_index = write_score;
    fill_clear_enable = 1'b0;

    if (insert_go)
        fill_list_ce = 1'b1;

    if (write_valid) begin
        fill_list_ce = 1'b1;
        fill_list_we = 1'b1;
        fill_list_addr = write_score;
        fill_list_wdata = {13'd0, new_count, write_slot};
        fill_store_ce[write_slot[8]] = 1'b1;
        fill_store_we = 1'b1;
        fill_set_enable = 1'b1;
    end

    // lowest list word, then the candidate's own list word
    if (evict_go) begin
        fill_list_ce = 1'b1;
        fill_list_addr = fill_pick;
    end

    if (evict_step == 3'd1)
        fill_list_ce = 1'b1;

    // victim's store word for its link, and the bitmap update
    if (evict_step == 3'd2) begin
        fill_store_ce[fill_list_word[8]] = 1'b1;
        fill_store_addr = fill_list_word[7:0];
        fill_set_enable = 1'b1;
        fill_set_index = head_score;
        fill_clear_enable = fill_list_word[18:9] == 10'd1;
    end

    // candidate into the victim's slot
    if (evict_step == 3'd3) begin
        fill_list_ce = 1'b1;
        fill_list_we = 1'b1;
        fill_list_wdata = {13'd0, evict_score_count + 10'd1, evict_head};
        fill_store_ce[evict_head[8]] = 1'b1;
        fill_store_we = 1'b1;
        fill_store_addr = evict_head[7:0];
        fill_store_wdata[100:92] = fill_list_word[8:0];
    end

    // lowest list loses its head
    if (evict_step == 3'd4) begin
        fill_list_ce = 1'b1;
        fill_list_we = 1'b1;
        fill_list_addr = evict_low;
        fill_list_wdata = {13'd0, evict_count - 10'd1, fill_store_word[100:92]};
    end
end

sorter_bitmap #(.HIGHEST(0)) u_fill_bitmap (
    .clk          (clk),
    .rst          (rst),
    .clear_all    (swap),
    .load_enable  (1'b0),
    .load_bits    (256'd0),
    .set_enable   (fill_set_enable),
    .set_index    (fill_set_index),
    .clear_enable (fill_clear_enable),
    .clear_index  (evict_low),
    .bits         (fill_bits),
    .any          (),
    .pick         (fill_pick),
    .pick_valid   (fill_pick_valid)
);

// WALK
assign walk_take = walk_ready & (walk_state == WALK_OFFER);

always @(posedge clk) begin
    if (rst)
        walk_state <= WALK_IDLE;
    else if (swap)
        walk_state <= WALK_FIND;
    else begin
        case (walk_state)
            WALK_FIND: begin
                if (walk_stop_seen | ~walk_any)
                    walk_state <= WALK_END;
                else if (walk_pick_valid)
                    walk_state <= WALK_LIST;
            end
            WALK_LIST:
                walk_state <= WALK_HEAD;
            WALK_HEAD: begin
                if (walk_stop_seen)
                    walk_state <= WALK_END;
                else
                    walk_state <= WALK_STORE;
            end
            WALK_STORE:
                walk_state <= WALK_OFFER;
            WALK_OFFER: begin
                if (walk_ready) begin
                    if (walk_stop_seen)
                        walk_state <= WALK_END;
                    else if (walk_remaining != 10'd0)
                        walk_state <= WALK_STORE;
                    else
                        walk_state <= WALK_FIND;
                end
            end
            WALK_END: begin
                if (walk_ready)
                    walk_state <= WALK_DONE;
            end
            default:
                walk_state <= walk_state;
        endcase
    end
end

always @(posedge clk) begin
    if (rst)
        walk_stop_seen <= 1'b0;
    else if (swap)
        walk_stop_seen <= 1'b0;
    else if (walk_stop)
        walk_stop_seen <= 1'b1;
end

always @(*) begin
    walk_list_ce = 1'b0;
    walk_clear = 1'b0;
    walk_store_ce = 2'b00;
    walk_store_addr = walk_store_word[99:92];

    // Reading and clearing with an empty bitmap is harmless, and leaving walk_any
    // out keeps the group summary off its own update path.
    if ((walk_state == WALK_FIND) & ~walk_stop_seen & walk_pick_valid) begin
        walk_list_ce = 1'b1;
        walk_clear = 1'b1;
    end

    if ((walk_state == WALK_HEAD) & ~walk_stop_seen) begin
        walk_store_ce[walk_list_word[8]] = 1'b1;
        walk_store_addr = walk_list_word[7:0];
    end

    if (walk_take & ~walk_stop_seen & (walk_remaining != 10'd0))
        walk_store_ce[walk_store_word[100]] = 1'b1;
end

always @(posedge clk) begin
    if ((walk_state == WALK_HEAD) & ~walk_stop_seen) begin
        walk_macro <= walk_list_word[8];
        walk_remaining <= walk_list_word[18:9] - 10'd1;
    end else if (walk_take & (walk_remaining != 10'd0)) begin
        walk_macro <= walk_store_word[100];
        walk_remaining <= walk_remaining - 10'd1;
    end
end

sorter_bitmap #(.HIGHEST(1)) u_walk_bitmap (
    .clk          (clk),
    .rst          (rst),
    .clear_all    (1'b0),
    .load_enable  (swap),
    .load_bits    (fill_bits),
    .set_enable   (1'b0),
    .set_index    (8'd0),
    .clear_enable (walk_clear),
    .clear_index  (walk_pick),
    .bits         (),
    .any          (walk_any),
    .pick         (walk_pick),
    .pick_valid   (walk_pick_valid)
);

assign walk_valid = (walk_state == WALK_OFFER) | (walk_state == WALK_END);
assign walk_end = walk_state == WALK_END;
assign walk_data = walk_store_word[91:0];

// BANK PORTS
assign list_ce_0 = fill_bank ? walk_list_ce : fill_list_ce;
assign list_ce_1 = fill_bank ? fill_list_ce : walk_list_ce;
assign list_we_0 = ~fill_bank & fill_list_we;
assign list_we_1 = fill_bank & fill_list_we;
assign list_addr_0 = fill_bank ? walk_pick : fill_list_addr;
assign list_addr_1 = fill_bank ? fill_list_addr : walk_pick;
assign store_ce_0 = fill_bank ? walk_store_ce : fill_store_ce;
assign store_ce_1 = fill_bank ? fill_store_ce : walk_store_ce;
assign store_we_0 = ~fill_bank & fill_store_we;
assign store_we_1 = fill_bank & fill_store_we;
assign store_addr_0 = fill_bank ? walk_store_addr : fill_store_addr;
assign store_addr_1 = fill_bank ? fill_store_addr : walk_store_addr;

sram_256x32 u_list_b0 (
    .clk   (clk),
    .ce    (list_ce_0),
    .we    (list_we_0),
    .addr  (list_addr_0),
    .wdata (fill_list_wdata),
    .rdata (list_rdata_0)
);

sram_256x32 u_list_b1 (
    .clk   (clk),
    .ce    (list_ce_1),
    .we    (list_we_1),
    .addr  (list_addr_1),
    .wdata (fill_list_wdata),
    .rdata (list_rdata_1)
);

sram_256x128 u_store_b0_m0 (
    .clk   (clk),
    .ce    (store_ce_0[0]),
    .we    (store_we_0),
    .addr  (store_addr_0),
    .wdata (fill_store_wdata),
    .rdata (store_rdata_0_0)
);

sram_256x128 u_store_b0_m1 (
    .clk   (clk),
    .ce    (store_ce_0[1]),
    .we    (store_we_0),
    .addr  (store_addr_0),
    .wdata (fill_store_wdata),
    .rdata (store_rdata_0_1)
);

sram_256x128 u_store_b1_m0 (
    .clk   (clk),
    .ce    (store_ce_1[0]),
    .we    (store_we_1),
    .addr  (store_addr_1),
    .wdata (fill_store_wdata),
    .rdata (store_rdata_1_0)
);

sram_256x128 u_store_b1_m1 (
    .clk   (clk),
    .ce    (store_ce_1[1]),
    .we    (store_we_1),
    .addr  (store_addr_1),
    .wdata (fill_store_wdata),
    .rdata (store_rdata_1_1)
);

// READ CAPTURE
// Each macro has its own capture register, loaded only in the cycle after a read,
// so the read data passes no logic before its first flip-flop.
always @(posedge clk) begin
    if (rst) begin
        list_read_last <= 2'b00;
        store_read_last <= 4'b0000;
    end else begin
        list_read_last <= {list_ce_1 & ~list_we_1, list_ce_0 & ~list_we_0};
        store_read_last <= {store_ce_1 & {2{~store_we_1}}, store_ce_0 & {2{~store_we_0}}};
    end
end

always @(posedge clk) begin
    if (list_read_last[0])
        list_capture_0 <= list_rdata_0[18:0];
    if (list_read_last[1])
        list_capture_1 <= list_rdata_1[18:0];
    if (store_read_last[0])
        store_capture_0_0 <= store_rdata_0_0[100:0];
    if (store_read_last[1])
        store_capture_0_1 <= store_rdata_0_1[100:0];
    if (store_read_last[2])
        store_capture_1_0 <= store_rdata_1_0[100:0];
    if (store_read_last[3])
        store_capture_1_1 <= store_rdata_1_1[100:0];
end

assign fill_list_word = fill_bank ? list_capture_1 : list_capture_0;
assign walk_list_word = fill_bank ? list_capture_0 : list_capture_1;
assign fill_store_word = fill_bank ? (evict_head[8] ? store_capture_1_1 : store_capture_1_0) : (evict_head[8] ? store_capture_0_1 : store_capture_0_0);
assign walk_store_word = fill_bank ? (walk_macro ? store_capture_0_1 : store_capture_0_0) : (walk_macro ? store_capture_1_1 : store_capture_1_0);

endmodule
