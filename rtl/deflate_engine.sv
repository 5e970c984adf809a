// The deflate engine compresses one rectangle at a time on its zlib stream and takes a filtered
// byte in every cycle its feeder offers one. Each byte is written into the 2 KB window, its head
// index is looked up and inserted once two more bytes have arrived, and exactly one window byte is
// compared for it, so the token procedure never needs a second read. The tokens are coded with
// the fixed Huffman codes, packed into bytes and queued for write-back into the rectangle buffer.
module deflate_engine #(
    parameter int HASH_HEADS = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        start,
    input  logic        start_buffer,
    input  logic        start_reset_stream,
    input  logic        start_stored,
    input  logic        start_full_color,
    input  logic [9:0]  start_pixel_count,
    input  logic [9:0]  start_release_offset,
    input  logic        in_valid,
    input  logic [7:0]  in_data,
    input  logic        in_last,
    input  logic [9:0]  feeder_pixel,
    input  logic        feeder_finished,
    output logic        writeback_valid,
    output logic        writeback_buffer,
    output logic [8:0]  writeback_address,
    output logic [31:0] writeback_data,
    output logic [3:0]  writeback_mask,
    input  logic        writeback_ready,
    output logic        done,
    output logic [10:0] done_length,
    output logic [9:0]  done_first_words,
    output logic        busy
);

    localparam int HASH_BITS = (HASH_HEADS >= 128) ? 7 : ((HASH_HEADS >= 64) ? 6 : 5);
    localparam logic [10:0] DISTANCE_LIMIT = 11'd2032;
    localparam logic [8:0] LENGTH_CAP = 9'd258;

    function automatic logic [HASH_BITS-1:0] head_index(
        input logic [7:0] first,
        input logic [7:0] second,
        input logic [7:0] third
    );
        logic [7:0] mixed;
        mixed = first ^ {second[4:0], second[7:5]} ^ {third[1:0], third[7:2]};
        mixed = mixed ^ (mixed >> HASH_BITS);
        return mixed[HASH_BITS-1:0];
    endfunction

    logic gated_clk;
    logic writeback_complete;

    // Clock gate
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (start | busy),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Busy and done
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= busy & writeback_complete;
            if (start) begin
                busy <= 1'b1;
            end else if (writeback_complete) begin
                busy <= 1'b0;
            end
        end
    end

    // Rectangle mode
    logic stream_restart;
    logic rectangle_stored;
    logic rectangle_header;

    assign stream_restart = start & start_reset_stream & ~start_stored;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rectangle_stored <= 1'b0;
            rectangle_header <= 1'b0;
        end else if (start) begin
            rectangle_stored <= start_stored;
            rectangle_header <= stream_restart;
        end
    end

    // Input register
    // The first byte may come in the same cycle as start, since the gate is open then.
    logic       input_valid;
    logic [7:0] input_byte;
    logic       input_last;
    logic       stream_byte;
    logic       stored_byte;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= in_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        input_byte <= in_data;
        input_last <= in_last;
    end

    assign stream_byte = input_valid & ~rectangle_stored;
    assign stored_byte = input_valid & rectangle_stored;

    // Window
    // A byte is written the cycle after it arrives, at least three positions ahead of the byte
    // being compared. Even a distance of 1 therefore reads a word written cycles earlier, and the
    // distance limit keeps the other end three words clear, so no register copy of recent bytes
    // is needed.
    logic [10:0] write_position;
    logic        window_read_enable;
    logic [8:0]  window_read_address;
    logic [31:0] window_read_data;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_position <= '0;
        end else if (stream_restart) begin
            write_position <= '0;
        end else if (stream_byte) begin
            write_position <= write_position + 11'd1;
        end
    end

    sram_512x32 u_window (
        .clk           (gated_clk),
        .write_enable  (stream_byte),
        .write_mask    (4'b0001 << write_position[1:0]),
        .write_address (write_position[10:2]),
        .write_data    ({4{input_byte}}),
        .read_enable   (window_read_enable),
        .read_address  (window_read_address),
        .read_data     (window_read_data)
    );

    // Lookahead and head index
    logic [7:0]           look_older;
    logic [7:0]           look_recent;
    logic [1:0]           look_count;
    logic [1:0]           drain_count;
    logic                 lookup_valid;
    logic                 lookup_hashable;
    logic                 lookup_last;
    logic [7:0]           lookup_byte;
    logic [HASH_BITS-1:0] lookup_hash;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            look_count <= '0;
            drain_count <= '0;
            lookup_valid <= 1'b0;
        end else if (start) begin
            look_count <= '0;
            drain_count <= '0;
            lookup_valid <= 1'b0;
        end else if (stream_byte) begin
            lookup_valid <= look_count == 2'd2;
            if (look_count != 2'd2) begin
                look_count <= look_count + 2'd1;
            end
            drain_count <= input_last ? 2'd2 : 2'd0;
        end else begin
            lookup_valid <= drain_count != 2'd0;
            if (drain_count != 2'd0) begin
                drain_count <= drain_count - 2'd1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (stream_byte) begin
            lookup_hashable <= 1'b1;
            lookup_last <= 1'b0;
            lookup_byte <= look_older;
            lookup_hash <= head_index(look_older, look_recent, input_byte);
            look_older <= look_recent;
            look_recent <= input_byte;
        end else if (drain_count != 2'd0) begin
            lookup_hashable <= 1'b0;
            lookup_last <= drain_count == 2'd1;
            lookup_byte <= look_older;
            look_older <= look_recent;
        end
    end

    // Head table lookup and insert
    logic [10:0]           head_position [HASH_HEADS];
    logic [HASH_HEADS-1:0] head_valid;
    logic [10:0]           lookup_position;
    logic [10:0]           history_limit;
    logic                  check_valid;
    logic                  check_usable;
    logic                  check_last;
    logic [7:0]            check_byte;
    logic [10:0]           check_candidate;
    logic [10:0]           check_distance;
    logic [10:0]           check_limit;
    logic                  candidate_ok;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid <= '0;
            lookup_position <= '0;
            history_limit <= '0;
        end else if (stream_restart) begin
            head_valid <= '0;
            lookup_position <= '0;
            history_limit <= '0;
        end else if (lookup_valid) begin
            if (lookup_hashable) begin
                head_valid[lookup_hash] <= 1'b1;
            end
            lookup_position <= lookup_position + 11'd1;
            if (history_limit != DISTANCE_LIMIT) begin
                history_limit <= history_limit + 11'd1;
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        if (lookup_valid && lookup_hashable) begin
            head_position[lookup_hash] <= lookup_position;
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= lookup_valid;
        end
    end

    // The candidate's distance is kept minus one, the form its Huffman code needs
    always_ff @(posedge gated_clk) begin
        if (lookup_valid) begin
            check_usable <= lookup_hashable & head_valid[lookup_hash];
            check_candidate <= head_position[lookup_hash];
            check_distance <= lookup_position + ~head_position[lookup_hash];
            check_limit <= history_limit;
            check_byte <= lookup_byte;
            check_last <= lookup_last;
        end
    end

    assign candidate_ok = check_usable & (check_distance < check_limit);

    // Match loop
    // The window data comes after the falling edge, so it only picks one of two outcomes that are
    // ready long before: a hit extends the match at the next position, a miss reads the candidate
    // of the next byte. Each match_select compares the window word with the byte in the lanes of a
    // registered one-hot select and muxes the two outcomes, and one copy drives only port 1.
    logic        compare_valid;
    logic        compare_enable;
    logic        compare_last;
    logic [7:0]  compare_byte;
    logic [10:0] compare_position;
    logic [10:0] compare_distance;
    logic [8:0]  match_length;
    logic [10:0] match_distance;
    logic [3:0]  compare_lane;
    logic [3:0]  lane_select;
    logic        compare_open;
    logic        match_held;
    logic [10:0] hit_position;
    logic [10:0] miss_position;
    logic        miss_read;
    logic        miss_enable;
    logic [8:0]  hit_length;
    logic [8:0]  miss_length;
    logic [3:0]  hit_lane;
    logic [3:0]  miss_lane;
    logic [3:0]  hit_select;
    logic [3:0]  miss_select;
    logic [28:0] hit_state;
    logic [28:0] miss_state;
    logic        window_hit;
    logic        next_enable;
    logic [10:0] next_position;
    logic [8:0]  next_length;
    logic [3:0]  next_lane;
    logic [3:0]  next_select;

    // Hit and miss outcomes
    // A match is held over a cycle without a byte, and its next position is read once the byte
    // comes. The lanes are decoded for the next compare: compare_lane while a window byte is
    // compared, lane_select only while the match can also extend.
    assign compare_open = ~compare_last & (match_length != LENGTH_CAP - 9'd1);
    assign match_held = ~compare_valid & (match_length != 9'd0);
    assign hit_position = compare_position + 11'd1;
    assign miss_position = (check_valid & ~match_held) ? check_candidate : (compare_valid ? hit_position : compare_position);
    assign miss_read = check_valid & (candidate_ok | match_held);
    assign miss_enable = check_valid ? (candidate_ok | match_held) : compare_enable;
    assign hit_length = match_length + 9'd1;
    assign miss_length = compare_valid ? 9'd0 : match_length;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            hit_lane[lane] = check_valid & (hit_position[1:0] == 2'(lane));
            miss_lane[lane] = miss_read & (miss_position[1:0] == 2'(lane));
        end
    end

    assign hit_select = hit_lane & {4{~check_last & (match_length != LENGTH_CAP - 9'd2)}};
    assign miss_select = miss_lane & {4{~check_last & (miss_length != LENGTH_CAP - 9'd1)}};
    assign hit_state = {1'b1, hit_position, hit_length, hit_lane, hit_select};
    assign miss_state = {miss_enable, miss_position, miss_length, miss_lane, miss_select};

    // Port-1 address
    match_select #(
        .WIDTH (10)
    ) u_address_select (
        .window_data  (window_read_data),
        .compare_byte (compare_byte),
        .lane_select  (lane_select),
        .hit_value    ({check_valid, hit_position[10:2]}),
        .miss_value   ({miss_read, miss_position[10:2]}),
        .value        ({window_read_enable, window_read_address})
    );

    // Loop state
    // This copy compares in every lane of compare_lane, because the token stage needs the hit
    // of the last byte and of the byte at the length cap too. Those hits end the match.
    match_select #(
        .WIDTH (30)
    ) u_state_select (
        .window_data  (window_read_data),
        .compare_byte (compare_byte),
        .lane_select  (compare_lane),
        .hit_value    ({1'b1, compare_open ? hit_state : miss_state}),
        .miss_value   ({1'b0, miss_state}),
        .value        ({window_hit, next_enable, next_position, next_length, next_lane, next_select})
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid <= 1'b0;
            compare_enable <= 1'b0;
            match_length <= '0;
            compare_lane <= '0;
            lane_select <= '0;
        end else begin
            compare_valid <= check_valid;
            compare_enable <= next_enable;
            match_length <= next_length;
            compare_lane <= next_lane;
            lane_select <= next_select;
        end
    end

    always_ff @(posedge gated_clk) begin
        compare_position <= next_position;
        if (check_valid) begin
            compare_byte <= check_byte;
            compare_last <= check_last;
            compare_distance <= check_distance;
        end
        if (compare_valid && match_length == 9'd0) begin
            match_distance <= compare_distance;
        end
    end

    // Compare outcome
    logic        token_valid;
    logic        token_hit;
    logic        token_last;
    logic [8:0]  token_length;
    logic [10:0] token_distance;
    logic [7:0]  token_byte;
    logic [7:0]  previous_first;
    logic [7:0]  previous_second;
    logic [7:0]  token_previous_first;
    logic [7:0]  token_previous_second;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            token_valid <= 1'b0;
        end else begin
            token_valid <= compare_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (compare_valid) begin
            token_hit <= window_hit;
            token_last <= compare_last;
            token_length <= match_length;
            token_distance <= match_distance;
            token_byte <= compare_byte;
            token_previous_first <= previous_first;
            token_previous_second <= previous_second;
            previous_first <= compare_byte;
            previous_second <= previous_first;
        end
    end

    // Token group
    // A group is a match, a match and the literal that ended it, or up to three literals
    // (a match of one or two bytes that broke, and the byte that broke it).
    logic        group_emit;
    logic        group_match_next;
    logic [7:0]  group_length_next;
    logic [1:0]  group_count_next;
    logic [23:0] group_literals_next;
    logic        group_valid;
    logic        group_match;
    logic [7:0]  group_length;
    logic [10:0] group_distance;
    logic [1:0]  group_literal_count;
    logic [23:0] group_literals;
    logic        group_last;

    always_comb begin
        group_emit = 1'b1;
        group_match_next = 1'b0;
        group_length_next = token_length[7:0] - 8'd3;
        group_count_next = 2'd1;
        group_literals_next = {16'd0, token_byte};
        if (token_length == 9'd0) begin
            group_emit = ~token_hit | token_last;
        end else if (token_hit) begin
            if (token_length == LENGTH_CAP - 9'd1) begin
                group_match_next = 1'b1;
                group_length_next = 8'd255;
                group_count_next = 2'd0;
            end else if (!token_last) begin
                group_emit = 1'b0;
            end else if (token_length >= 9'd2) begin
                group_match_next = 1'b1;
                group_length_next = token_length[7:0] - 8'd2;
                group_count_next = 2'd0;
            end else begin
                group_count_next = 2'd2;
                group_literals_next = {8'd0, token_byte, token_previous_first};
            end
        end else if (token_length >= 9'd3) begin
            group_match_next = 1'b1;
        end else if (token_length == 9'd2) begin
            group_count_next = 2'd3;
            group_literals_next = {token_byte, token_previous_first, token_previous_second};
        end else begin
            group_count_next = 2'd2;
            group_literals_next = {8'd0, token_byte, token_previous_first};
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
        end else begin
            group_valid <= token_valid & group_emit;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (token_valid) begin
            group_match <= group_match_next;
            group_length <= group_length_next;
            group_distance <= token_distance;
            group_literal_count <= group_count_next;
            group_literals <= group_literals_next;
            group_last <= token_last;
        end
    end

    // Huffman coding
    logic        coded_valid;
    logic [35:0] coded_bits;
    logic [5:0]  coded_size;
    logic        coded_last;

    huffman_encoder u_huffman_encoder (
        .clk                 (gated_clk),
        .rst_n               (rst_n),
        .group_valid         (group_valid),
        .group_match         (group_match),
        .group_length        (group_length),
        .group_distance      (group_distance),
        .group_literal_count (group_literal_count),
        .group_literals      (group_literals),
        .group_last          (group_last),
        .beat_valid          (coded_valid),
        .beat_bits           (coded_bits),
        .beat_size           (coded_size),
        .beat_last           (coded_last)
    );

    // Headers, sync flush and stored bytes
    // The zlib header goes out only when the rectangle takes the stream reset. The sync flush is
    // the end-of-block code and an empty stored block, in two beats so the second starts on a
    // byte boundary.
    logic        header_pending;
    logic        flush_first;
    logic        flush_second;
    logic        beat_valid;
    logic [35:0] beat_bits;
    logic [5:0]  beat_size;
    logic        beat_align;
    logic        beat_final;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            header_pending <= 1'b0;
            flush_first <= 1'b0;
            flush_second <= 1'b0;
        end else begin
            header_pending <= start & ~start_stored;
            flush_first <= coded_valid & coded_last;
            flush_second <= flush_first;
        end
    end

    always_comb begin
        beat_valid = 1'b1;
        beat_bits = coded_bits;
        beat_size = coded_size;
        beat_align = 1'b0;
        beat_final = 1'b0;
        if (header_pending) begin
            beat_bits = rectangle_header ? 36'h0_0002_1138 : 36'h0_0000_0002;
            beat_size = rectangle_header ? 6'd19 : 6'd3;
        end else if (flush_first) begin
            beat_bits = '0;
            beat_size = 6'd10;
            beat_align = 1'b1;
        end else if (flush_second) begin
            beat_bits = 36'h0_FFFF_0000;
            beat_size = 6'd32;
            beat_final = 1'b1;
        end else if (stored_byte) begin
            beat_bits = {28'd0, input_byte};
            beat_size = 6'd8;
            beat_final = input_last;
        end else begin
            beat_valid = coded_valid;
        end
    end

    // Bit packer
    logic        packed_valid;
    logic [39:0] packed_bytes;
    logic [2:0]  packed_count;
    logic        packed_final;

    bit_packer u_bit_packer (
        .clk          (gated_clk),
        .rst_n        (rst_n),
        .beat_valid   (beat_valid),
        .beat_bits    (beat_bits),
        .beat_size    (beat_size),
        .beat_align   (beat_align),
        .beat_final   (beat_final),
        .packed_valid (packed_valid),
        .packed_bytes (packed_bytes),
        .packed_count (packed_count),
        .packed_final (packed_final)
    );

    // Write-back
    writeback_queue u_writeback_queue (
        .clk                  (gated_clk),
        .rst_n                (rst_n),
        .start                (start),
        .start_buffer         (start_buffer),
        .start_full_color     (start_full_color),
        .start_pixel_count    (start_pixel_count),
        .start_release_offset (start_release_offset),
        .packed_valid         (packed_valid),
        .packed_bytes         (packed_bytes),
        .packed_count         (packed_count),
        .packed_final         (packed_final),
        .feeder_pixel         (feeder_pixel),
        .feeder_finished      (feeder_finished),
        .writeback_valid      (writeback_valid),
        .writeback_buffer     (writeback_buffer),
        .writeback_address    (writeback_address),
        .writeback_data       (writeback_data),
        .writeback_mask       (writeback_mask),
        .writeback_ready      (writeback_ready),
        .complete             (writeback_complete),
        .length               (done_length),
        .first_words          (done_first_words)
    );

    // Invariants
    // The beat sources take turns by construction: the header follows start, the flush follows
    // the last token group, and stored bytes never meet either.
    assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(stream_byte && window_read_enable && window_read_address == write_position[10:2]))
    else $error("window ports address one word");

    assert property (@(posedge gated_clk) disable iff (!rst_n)
        (32'(header_pending) + 32'(flush_first) + 32'(flush_second) + 32'(stored_byte) + 32'(coded_valid)) <= 1)
    else $error("two beats for the bit packer in one cycle");

    assert property (@(posedge gated_clk) disable iff (!rst_n)
        compare_lane == ({4{compare_valid & compare_enable}} & (4'b0001 << compare_position[1:0])))
    else $error("compare lane out of step with the compare position");

    assert property (@(posedge gated_clk) disable iff (!rst_n)
        lane_select == (compare_lane & {4{compare_open}}))
    else $error("lane select out of step with the compare");

    assert property (@(posedge clk) disable iff (!rst_n)
        !in_valid || busy || start)
    else $error("byte offered while the engine is idle");

endmodule
