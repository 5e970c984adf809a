// Rectangle scheduler. It hands the two buffers to the input in strict turn, and when the
// color counter reports a rectangle it works out the pixel count, whether the filtered data
// is long enough to compress, the zlib stream by the arrival-order rule and whether the
// rectangle takes its stream's waiting reset. It then starts the stream's feeder and engine,
// and offers finished rectangles to the formatter in arrival order until it frees them.
module rect_scheduler (
    input  logic             clk,
    input  logic             rst_n,

    output logic             fill_buffer_ready,
    output logic             fill_buffer,
    input  logic             rect_start,

    input  logic             count_done,
    input  logic             count_buffer,
    input  logic [2:0]       count_encoding,
    input  logic [6:0]       count_colors,
    input  logic [9:0]       count_width,
    input  logic [9:0]       count_height,
    input  logic [3:0]       count_stream_reset,

    output logic [3:0]       engine_start,
    output logic             start_buffer,
    output logic             start_reset_stream,
    output logic             start_stored,
    output logic             start_full_color,
    output logic [9:0]       start_pixel_count,
    output logic [9:0]       start_release_offset,
    output logic [1:0]       start_filter,
    output logic [9:0]       start_width,
    output logic [9:0]       start_height,
    input  logic [3:0]       engine_done,
    input  logic [3:0][10:0] engine_done_length,
    input  logic [3:0][9:0]  engine_first_words,
    input  logic [3:0]       engine_busy,

    output logic             format_valid,
    output logic             format_buffer,
    output logic [2:0]       format_encoding,
    output logic [6:0]       format_colors,
    output logic [1:0]       format_stream,
    output logic             format_reset,
    output logic             format_compressed,
    output logic [9:0]       format_first_words,
    output logic [10:0]      format_length,
    input  logic             format_take,
    input  logic             format_free,
    input  logic             format_free_buffer
);

    localparam logic [2:0] ENCODING_FILL = 3'd0;
    localparam logic [2:0] ENCODING_BITMAP = 3'd1;
    localparam logic [2:0] ENCODING_INDEXED = 3'd2;
    localparam logic [2:0] ENCODING_GRADIENT = 3'd3;

    localparam logic [2:0] STATE_FREE = 3'd0;
    localparam logic [2:0] STATE_FILLING = 3'd1;
    localparam logic [2:0] STATE_COUNTED = 3'd2;
    localparam logic [2:0] STATE_COMPRESSING = 3'd3;
    localparam logic [2:0] STATE_READY = 3'd4;
    localparam logic [2:0] STATE_OUTPUT = 3'd5;

    logic [2:0]  state [2];
    logic [2:0]  record_encoding [2];
    logic [6:0]  record_colors [2];
    logic [9:0]  record_width [2];
    logic [9:0]  record_height [2];
    logic [9:0]  record_pixel_count [2];
    logic [1:0]  record_stream [2];
    logic        record_reset [2];
    logic        record_compressed [2];
    logic [10:0] record_length [2];
    logic [9:0]  record_first_words [2];

    logic        fill_turn;
    logic        output_turn;
    logic        output_turn_next;
    logic        newest;

    // Arrival stage
    logic        arrival_valid;
    logic        arrival_buffer;
    logic [2:0]  arrival_encoding;
    logic [6:0]  arrival_colors;
    logic [9:0]  arrival_width;
    logic [9:0]  arrival_height;
    logic [3:0]  arrival_request;

    // Size stage
    logic        size_valid;
    logic        size_buffer;
    logic [2:0]  size_encoding;
    logic [6:0]  size_colors;
    logic [9:0]  size_width;
    logic [9:0]  size_height;
    logic [3:0]  size_request;
    logic [9:0]  product_low;
    logic [4:0]  product_high;
    logic        arrival_bitmap_long;
    logic        bitmap_long;
    logic [6:0]  bitmap_row_bytes;
    logic [7:0]  bitmap_small_product;

    // Assignment
    logic [9:0]  pixel_count;
    logic        fill;
    logic        compressed;
    logic [1:0]  usual_stream;
    logic [1:0]  stream;
    logic        take;
    logic [3:0]  pending_merged;
    logic [3:0]  stream_pending;
    logic        previous_valid;
    logic [1:0]  previous_stream;

    logic [3:0]  done_seen;
    logic [10:0] done_length [4];
    logic [9:0]  done_first_words [4];
    logic [3:0]  busy_seen;

    logic [3:0]  engine_free;
    logic [1:0]  can_start;
    logic        start_pick;
    logic        start_now;

    // Arrival and size stages
    assign bitmap_row_bytes = 7'((count_width + 10'd7) >> 3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_valid <= 1'b0;
            size_valid <= 1'b0;
        end else begin
            arrival_valid <= count_done;
            size_valid <= arrival_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (count_done) begin
            arrival_buffer <= count_buffer;
            arrival_encoding <= count_encoding;
            arrival_colors <= count_colors;
            arrival_width <= count_width;
            arrival_height <= count_height;
            arrival_request <= count_stream_reset;
            bitmap_small_product <= 8'(bitmap_row_bytes[3:0]) * 8'(count_height[3:0]);
            arrival_bitmap_long <= bitmap_row_bytes >= 7'd12 || count_height >= 10'd12;
        end

        if (arrival_valid) begin
            size_buffer <= arrival_buffer;
            size_encoding <= arrival_encoding;
            size_colors <= arrival_colors;
            size_width <= arrival_width;
            size_height <= arrival_height;
            size_request <= arrival_request;
            product_low <= 10'(arrival_width * arrival_height[4:0]);
            product_high <= 5'(arrival_width[4:0] * arrival_height[9:5]);
            bitmap_long <= arrival_bitmap_long || bitmap_small_product >= 8'd12;
        end
    end

    // Stream assignment, in arrival order
    assign pixel_count = product_low + {product_high, 5'd0};
    assign fill = size_encoding == ENCODING_FILL;
    assign usual_stream = size_encoding[1:0];

    always_comb begin
        case (size_encoding)
            ENCODING_FILL: compressed = 1'b0;
            ENCODING_BITMAP: compressed = bitmap_long;
            ENCODING_INDEXED: compressed = pixel_count >= 10'd12;
            default: compressed = pixel_count >= 10'd4;
        endcase

        if (previous_valid && previous_stream == usual_stream) begin
            stream = usual_stream == 2'd0 ? 2'd1 : 2'd0;
        end else begin
            stream = usual_stream;
        end

        pending_merged = stream_pending | size_request;
        take = compressed && pending_merged[stream];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_pending <= 4'hF;
            previous_valid <= 1'b0;
            previous_stream <= '0;
            newest <= 1'b0;
        end else if (size_valid) begin
            stream_pending <= pending_merged & ~(4'(take) << stream);
            previous_valid <= !fill;
            previous_stream <= stream;
            newest <= size_buffer;
        end
    end

    // Engine events
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_seen <= '0;
            busy_seen <= '0;
        end else begin
            done_seen <= engine_done;
            busy_seen <= engine_busy;
        end
    end

    always_ff @(posedge clk) begin
        for (int s = 0; s < 4; s++) begin
            if (engine_done[s]) begin
                done_length[s] <= engine_done_length[s];
                done_first_words[s] <= engine_first_words[s];
            end
        end
    end

    // Engine and feeder start, the older rectangle first
    always_comb begin
        for (int s = 0; s < 4; s++) begin
            engine_free[s] = !busy_seen[s];
            for (int b = 0; b < 2; b++) begin
                if (state[b] == STATE_COMPRESSING && record_stream[b] == 2'(s)) begin
                    engine_free[s] = 1'b0;
                end
            end
        end
        for (int b = 0; b < 2; b++) begin
            can_start[b] = state[b] == STATE_COUNTED && engine_free[record_stream[b]];
        end
        start_pick = can_start[!newest] ? !newest : newest;
        start_now = can_start[start_pick];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_start <= '0;
        end else begin
            engine_start <= start_now ? 4'(1) << record_stream[start_pick] : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (start_now) begin
            start_buffer <= start_pick;
            start_reset_stream <= record_reset[start_pick];
            start_stored <= !record_compressed[start_pick];
            start_full_color <= record_encoding[start_pick][2] || record_encoding[start_pick] == ENCODING_GRADIENT;
            start_pixel_count <= record_pixel_count[start_pick];
            start_release_offset <= record_encoding[start_pick] == ENCODING_GRADIENT ? record_width[start_pick] : 10'd0;
            start_filter <= record_encoding[start_pick][1:0];
            start_width <= record_width[start_pick];
            start_height <= record_height[start_pick];
        end
    end

    // Buffer states
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 2; b++) begin
                state[b] <= STATE_FREE;
            end
            fill_turn <= 1'b0;
            output_turn <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                case (state[b])
                    STATE_FREE: begin
                        if (rect_start && fill_turn == 1'(b)) begin
                            state[b] <= STATE_FILLING;
                        end
                    end
                    STATE_FILLING: begin
                        if (size_valid && size_buffer == 1'(b)) begin
                            state[b] <= fill ? STATE_READY : STATE_COUNTED;
                        end
                    end
                    STATE_COUNTED: begin
                        if (start_now && start_pick == 1'(b)) begin
                            state[b] <= STATE_COMPRESSING;
                        end
                    end
                    STATE_COMPRESSING: begin
                        if (done_seen[record_stream[b]]) begin
                            state[b] <= STATE_READY;
                        end
                    end
                    STATE_READY: begin
                        if (format_take && output_turn == 1'(b)) begin
                            state[b] <= STATE_OUTPUT;
                        end
                    end
                    default: begin
                        if (format_free && format_free_buffer == 1'(b)) begin
                            state[b] <= STATE_FREE;
                        end
                    end
                endcase
            end
            if (rect_start) begin
                fill_turn <= !fill_turn;
            end
            output_turn <= output_turn_next;
        end
    end

    // Records
    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            if (size_valid && size_buffer == 1'(b)) begin
                record_encoding[b] <= size_encoding;
                record_colors[b] <= size_colors;
                record_width[b] <= size_width;
                record_height[b] <= size_height;
                record_pixel_count[b] <= pixel_count;
                record_stream[b] <= stream;
                record_reset[b] <= take;
                record_compressed[b] <= compressed;
            end
            if (state[b] == STATE_COMPRESSING && done_seen[record_stream[b]]) begin
                record_length[b] <= done_length[record_stream[b]];
                record_first_words[b] <= done_first_words[record_stream[b]];
            end
        end
    end

    // Input and formatter views, registered. The formatter view counts this cycle's take, so
    // it is right again in the cycle after the take pulse, when the formatter next looks.
    assign output_turn_next = format_take ? !output_turn : output_turn;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_buffer_ready <= 1'b0;
            format_valid <= 1'b0;
        end else begin
            fill_buffer_ready <= !rect_start && state[fill_turn] == STATE_FREE;
            format_valid <= state[output_turn_next] == STATE_READY;
        end
    end

    always_ff @(posedge clk) begin
        fill_buffer <= rect_start ? !fill_turn : fill_turn;
        format_buffer <= output_turn_next;
        format_encoding <= record_encoding[output_turn_next];
        format_colors <= record_colors[output_turn_next];
        format_stream <= record_stream[output_turn_next];
        format_reset <= record_reset[output_turn_next];
        format_compressed <= record_compressed[output_turn_next];
        format_first_words <= record_first_words[output_turn_next];
        format_length <= record_length[output_turn_next];
    end

    // Protocol checks
    assert property (@(posedge clk) disable iff (!rst_n) !(rect_start && state[fill_turn] != STATE_FREE))
        else $error("rectangle started on a busy buffer");
    assert property (@(posedge clk) disable iff (!rst_n) !(size_valid && state[size_buffer] != STATE_FILLING))
        else $error("count reported for a buffer that is not filling");
    assert property (@(posedge clk) disable iff (!rst_n) !(format_take && state[output_turn] != STATE_READY))
        else $error("formatter took a rectangle that is not ready");

endmodule
