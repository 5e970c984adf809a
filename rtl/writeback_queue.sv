// The write-back queue holds packed bytes in 20 rows of four, written up to five and read up to
// four at a time, and writes them into the rectangle buffer where the formatter reads them back.
// Full-color data goes to lane 3, which the feeder never reads, until the feeder has passed the
// word. From that word on it fills whole words to the end of the buffer, then lanes 0 to 2 of
// words the feeder has passed. Palette data goes to lanes 0 to 2, then to free whole words. A
// write waits until the queue holds the rest of its word's lanes, except at the end of the data.
// The count of first-region words goes out with the length, for the formatter's read-back.
module writeback_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        start_buffer,
    input  logic        start_full_color,
    input  logic [9:0]  start_pixel_count,
    input  logic [9:0]  start_release_offset,
    input  logic        packed_valid,
    input  logic [39:0] packed_bytes,
    input  logic [2:0]  packed_count,
    input  logic        packed_final,
    input  logic [9:0]  feeder_pixel,
    input  logic        feeder_finished,
    output logic        writeback_valid,
    output logic        writeback_buffer,
    output logic [8:0]  writeback_address,
    output logic [31:0] writeback_data,
    output logic [3:0]  writeback_mask,
    input  logic        writeback_ready,
    output logic        complete,
    output logic [10:0] length,
    output logic [9:0]  first_words
);

    localparam int ROWS = 20;
    localparam logic [6:0] CAPACITY = 7'(4 * ROWS);
    localparam logic [4:0] LAST_ROW = 5'(ROWS - 1);
    localparam logic [8:0] LANE3_PREFIX = 9'd8;

    typedef enum logic [1:0] {
        REGION_LANE3,
        REGION_THREE_LANES,
        REGION_WORDS,
        REGION_PASSED
    } region_t;

    // Rectangle
    logic [9:0] pixel_count;
    logic [9:0] release_offset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_buffer <= 1'b0;
        end else if (start) begin
            writeback_buffer <= start_buffer;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            pixel_count <= start_pixel_count;
            release_offset <= start_release_offset;
        end
    end

    // Queue storage
    logic [31:0] queue_row [ROWS];
    logic [4:0]  write_row;
    logic [1:0]  write_column;
    logic [4:0]  read_row;
    logic [1:0]  read_column;
    logic [6:0]  queue_count;
    logic        data_complete;
    logic [4:0]  write_next_row;
    logic [4:0]  write_after_next_row;
    logic [4:0]  read_next_row;
    logic [63:0] write_window;
    logic [7:0]  write_window_enable;
    logic [3:0]  write_advance;

    assign write_next_row = (write_row == LAST_ROW) ? 5'd0 : write_row + 5'd1;
    assign write_after_next_row = (write_next_row == LAST_ROW) ? 5'd0 : write_next_row + 5'd1;
    assign read_next_row = (read_row == LAST_ROW) ? 5'd0 : read_row + 5'd1;
    assign write_window = {24'd0, packed_bytes} << {write_column, 3'b000};
    assign write_window_enable = {3'd0, (5'd1 << packed_count) - 5'd1} << write_column;
    assign write_advance = {2'd0, write_column} + {1'b0, packed_count};

    always_ff @(posedge clk) begin
        for (int row = 0; row < ROWS; row++) begin
            for (int column = 0; column < 4; column++) begin
                if (packed_valid && 5'(row) == write_row && write_window_enable[column]) begin
                    queue_row[row][8*column +: 8] <= write_window[8*column +: 8];
                end else if (packed_valid && 5'(row) == write_next_row && write_window_enable[4 + column]) begin
                    queue_row[row][8*column +: 8] <= write_window[32 + 8*column +: 8];
                end
            end
        end
    end

    // Write-back position
    region_t     region;
    logic [8:0]  word;
    logic [1:0]  lane;
    logic [10:0] release_bound;
    logic [9:0]  feeder_pixel_seen;
    logic        feeder_finished_seen;
    logic        word_free;
    logic        passed;
    logic        leave_lane3;
    logic [2:0]  room;
    logic [2:0]  take;
    logic        enough;
    logic        released;
    logic        load;
    logic [1:0]  lane_end;
    logic        word_end;
    logic        region_end;

    always_comb begin
        case (region)
            REGION_LANE3: room = 3'd1;
            REGION_WORDS: room = 3'd4 - {1'b0, lane};
            default: room = 3'd3 - {1'b0, lane};
        endcase
    end

    // Lane 3 takes one byte a write, less than the engine can give, so full-color data leaves it
    // once the feeder has passed the word, and the rest goes four bytes a write. The first eight
    // bytes stay in lane 3 unless the data ends sooner, so that a packet's first beat is read back
    // in the same time whatever the data.
    assign leave_lane3 = (region == REGION_LANE3) & passed
                       & ((word >= LANE3_PREFIX) | (data_complete & (word != 9'd0)));

    // A partial word is written only once every byte of the rectangle is in the queue
    assign take = (queue_count < {4'd0, room}) ? queue_count[2:0] : room;
    assign enough = (queue_count >= {4'd0, room}) | (data_complete & (queue_count != 7'd0));
    assign passed = feeder_finished_seen | ({1'b0, feeder_pixel_seen} >= release_bound);
    assign released = (region == REGION_LANE3) | (region == REGION_THREE_LANES)
                    | (region == REGION_WORDS & word_free) | passed;
    assign load = (~writeback_valid | writeback_ready) & enough & released & ~leave_lane3;
    assign lane_end = lane + take[1:0];
    assign word_end = take == room;
    assign region_end = ({1'b0, word} + 10'd1 == pixel_count) & (region == REGION_LANE3 || region == REGION_THREE_LANES);

    always_ff @(posedge clk) begin
        feeder_pixel_seen <= feeder_pixel;
        feeder_finished_seen <= feeder_finished;
    end

    // Queue pointers
    // Both outcomes of a write-back are ready early, because writeback_ready arrives late from
    // the rectangle buffer and should only pick one.
    logic [2:0]  read_advance;
    logic [6:0]  queue_count_kept;
    logic [6:0]  queue_count_taken;

    assign read_advance = {1'b0, read_column} + take;
    assign queue_count_kept = queue_count + (packed_valid ? {4'd0, packed_count} : 7'd0);
    assign queue_count_taken = queue_count_kept - {4'd0, take};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_row <= '0;
            write_column <= '0;
            read_row <= '0;
            read_column <= '0;
            queue_count <= '0;
            data_complete <= 1'b0;
        end else begin
            if (packed_valid) begin
                write_column <= write_advance[1:0];
                case (write_advance[3:2])
                    2'd0: write_row <= write_row;
                    2'd1: write_row <= write_next_row;
                    default: write_row <= write_after_next_row;
                endcase
            end
            if (load) begin
                read_column <= read_advance[1:0];
                if (read_advance[2]) begin
                    read_row <= read_next_row;
                end
                queue_count <= queue_count_taken;
            end else begin
                queue_count <= queue_count_kept;
            end
            if (start) begin
                data_complete <= 1'b0;
            end else if (packed_valid && packed_final) begin
                data_complete <= 1'b1;
            end
        end
    end

    // Region and word
    // The feeder has passed the word once its pixel count reaches release_bound, which is the
    // word plus one, plus the row above for gradient. Whole words from the pixel count on are free.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            region <= REGION_LANE3;
            word <= '0;
            lane <= '0;
            length <= '0;
            release_bound <= '0;
            word_free <= 1'b0;
            first_words <= '0;
        end else if (start) begin
            region <= start_full_color ? REGION_LANE3 : REGION_THREE_LANES;
            word <= '0;
            lane <= start_full_color ? 2'd3 : 2'd0;
            length <= '0;
            release_bound <= {1'b0, start_release_offset} + 11'd1;
            word_free <= 1'b0;
            first_words <= start_pixel_count;
        end else if (leave_lane3) begin
            region <= REGION_WORDS;
            lane <= 2'd0;
            first_words <= {1'b0, word};
        end else if (load) begin
            length <= length + {8'd0, take};
            if (!word_end) begin
                lane <= lane_end;
            end else if (region_end) begin
                word <= pixel_count[8:0];
                lane <= 2'd0;
                release_bound <= {1'b0, release_offset} + 11'd1;
                word_free <= 1'b1;
                if (region == REGION_LANE3 && pixel_count[9]) begin
                    region <= REGION_PASSED;
                end else begin
                    region <= REGION_WORDS;
                end
            end else begin
                word <= word + 9'd1;
                if (region != REGION_LANE3) begin
                    lane <= 2'd0;
                end
                if ({1'b0, word} + 10'd1 == pixel_count) begin
                    word_free <= 1'b1;
                end
                if (region == REGION_WORDS && word == 9'd511) begin
                    region <= REGION_PASSED;
                    release_bound <= {1'b0, release_offset} + 11'd1;
                end else begin
                    release_bound <= release_bound + 11'd1;
                end
            end
        end
    end

    // Output register
    logic [63:0] read_window;
    logic [31:0] read_bytes;

    assign read_window = {queue_row[read_next_row], queue_row[read_row]};
    assign read_bytes = 32'(read_window >> {read_column, 3'b000});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_valid <= 1'b0;
        end else if (load) begin
            writeback_valid <= 1'b1;
        end else if (writeback_ready) begin
            writeback_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load) begin
            writeback_address <= word;
            writeback_data <= read_bytes << {lane, 3'b000};
            writeback_mask <= 4'(((4'd1 << take) - 4'd1) << lane);
        end
    end

    assign complete = data_complete & (queue_count == 7'd0) & (~writeback_valid | writeback_ready);

    // Queue bound
    assert property (@(posedge clk) disable iff (!rst_n)
        (load ? queue_count_taken : queue_count_kept) <= CAPACITY)
    else $error("write-back queue overflow");

endmodule
