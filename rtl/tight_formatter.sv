// Tight formatter. A sequencer walks each rectangle in arrival order and issues chunks of
// one to four packet bytes a cycle: the header bytes, palette colors read from the color
// counter, and data words read back from the buffer by the write-back mapping. Every chunk
// runs down a pipeline as long as the buffer read, waits in a queue sized by credits, and
// a packer merges the chunks into 64-bit beats for the output FIFO.
module tight_formatter (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             format_valid,
    input  logic             format_buffer,
    input  logic [2:0]       format_encoding,
    input  logic [6:0]       format_colors,
    input  logic [1:0]       format_stream,
    input  logic             format_reset,
    input  logic             format_compressed,
    input  logic [9:0]       format_first_words,
    input  logic [10:0]      format_length,
    output logic             format_take,
    output logic             format_free,
    output logic             format_free_buffer,

    output logic             palette_read_buffer,
    output logic [5:0]       palette_read_index,
    input  logic [23:0]      palette_read_color,

    output logic             read_valid,
    output logic             read_buffer,
    output logic [8:0]       read_address,
    input  logic [1:0][31:0] buffer_read_data,

    output logic             fifo_write_valid,
    output logic [63:0]      fifo_write_data,
    output logic [7:0]       fifo_write_keep,
    output logic             fifo_write_last,
    input  logic             fifo_write_ready
);

    localparam logic [2:0] ENCODING_FILL = 3'd0;
    localparam logic [2:0] ENCODING_BITMAP = 3'd1;
    localparam logic [2:0] ENCODING_INDEXED = 3'd2;
    localparam logic [2:0] ENCODING_GRADIENT = 3'd3;

    localparam logic [2:0] STEP_IDLE = 3'd0;
    localparam logic [2:0] STEP_HEAD = 3'd1;
    localparam logic [2:0] STEP_PALETTE = 3'd2;
    localparam logic [2:0] STEP_LENGTH = 3'd3;
    localparam logic [2:0] STEP_DATA = 3'd4;

    localparam logic [1:0] SOURCE_CONSTANT = 2'd0;
    localparam logic [1:0] SOURCE_PALETTE = 2'd1;
    localparam logic [1:0] SOURCE_FILL = 2'd2;
    localparam logic [1:0] SOURCE_BUFFER = 2'd3;

    localparam logic [1:0] LANES_TOP = 2'd0;
    localparam logic [1:0] LANES_LOW = 2'd1;
    localparam logic [1:0] LANES_ALL = 2'd2;

    localparam logic [1:0] REGION_FIRST = 2'd0;
    localparam logic [1:0] REGION_SECOND = 2'd1;
    localparam logic [1:0] REGION_THIRD = 2'd2;

    localparam int QUEUE_DEPTH = 8;

    typedef struct packed {
        logic [1:0]  source;
        logic [1:0]  lanes;
        logic [31:0] payload;
        logic [3:0]  keep;
        logic [2:0]  count;
        logic        last;
        logic        buffer;
    } chunk_t;

    typedef struct packed {
        logic [31:0] payload;
        logic [2:0]  count;
        logic        last;
        logic        buffer;
    } entry_t;

    // Current rectangle
    logic [2:0]  step;
    logic        buffer;
    logic [2:0]  encoding;
    logic [6:0]  colors;
    logic [1:0]  stream;
    logic        reset_taken;
    logic        compressed;
    logic        full_color;
    logic [10:0] length;
    logic [5:0]  color_index;

    logic [1:0]  region;
    logic [8:0]  word;
    logic [9:0]  region_words;
    logic [9:0]  second_region_words;
    logic [10:0] bytes_left;
    logic [2:0]  chunk_size;

    logic [3:0]  outstanding;
    logic        can_issue;
    logic        issue_valid;
    chunk_t      issue;
    logic [2:0]  step_next;
    logic        stage_valid [5];
    chunk_t      stage [5];
    logic [31:0] returned_bytes;

    // Queue and packer
    entry_t      queue [QUEUE_DEPTH];
    logic [2:0]  queue_write;
    logic [2:0]  queue_read;
    logic [3:0]  queue_count;
    entry_t      queued;
    entry_t      head;
    logic        head_valid;

    logic [95:0] accumulator;
    logic [3:0]  accumulator_count;
    logic        closing;
    logic        closing_buffer;
    logic        final_beat;
    logic        emit;
    logic [95:0] base;
    logic [3:0]  base_count;
    logic        base_closing;
    logic        accept;
    logic [95:0] placed;

    logic [7:0]  control;
    logic        has_filter;
    logic        palette;

    // Header fields
    assign palette = encoding == ENCODING_BITMAP || encoding == ENCODING_INDEXED;
    assign has_filter = encoding != ENCODING_FILL && !encoding[2];
    assign control = {1'b0, has_filter, stream, reset_taken ? 4'(1) << stream : 4'd0};
    assign can_issue = !outstanding[3];

    always_comb begin
        case (region)
            REGION_FIRST: chunk_size = full_color ? 3'd1 : 3'd3;
            REGION_SECOND: chunk_size = 3'd4;
            default: chunk_size = 3'd3;
        endcase
    end

    // Chunk sequencer
    always_comb begin
        issue = '0;
        issue_valid = 1'b0;
        issue.source = SOURCE_CONSTANT;
        issue.buffer = buffer;
        step_next = step;
        case (step)
            STEP_IDLE: begin
                if (format_valid) begin
                    step_next = STEP_HEAD;
                end
            end
            STEP_HEAD: begin
                if (can_issue) begin
                    issue_valid = 1'b1;
                    if (encoding == ENCODING_FILL) begin
                        issue.source = SOURCE_FILL;
                        issue.payload = 32'h80;
                        issue.keep = 4'hF;
                        issue.count = 3'd4;
                        issue.last = 1'b1;
                        step_next = STEP_IDLE;
                    end else if (palette) begin
                        issue.payload = {8'd0, 1'b0, colors - 7'd1, 8'd1, control};
                        issue.keep = 4'h7;
                        issue.count = 3'd3;
                        step_next = STEP_PALETTE;
                    end else if (encoding == ENCODING_GRADIENT) begin
                        issue.payload = {16'd0, 8'd2, control};
                        issue.keep = 4'h3;
                        issue.count = 3'd2;
                        step_next = compressed ? STEP_LENGTH : STEP_DATA;
                    end else begin
                        issue.payload = {24'd0, control};
                        issue.keep = 4'h1;
                        issue.count = 3'd1;
                        step_next = compressed ? STEP_LENGTH : STEP_DATA;
                    end
                end
            end
            STEP_PALETTE: begin
                if (can_issue) begin
                    issue_valid = 1'b1;
                    issue.source = SOURCE_PALETTE;
                    issue.keep = 4'h7;
                    issue.count = 3'd3;
                    if ({1'b0, color_index} == colors - 7'd1) begin
                        step_next = compressed ? STEP_LENGTH : STEP_DATA;
                    end
                end
            end
            STEP_LENGTH: begin
                if (can_issue) begin
                    issue_valid = 1'b1;
                    if (length[10:7] == 4'd0) begin
                        issue.payload = {24'd0, 1'b0, length[6:0]};
                        issue.keep = 4'h1;
                        issue.count = 3'd1;
                    end else begin
                        issue.payload = {16'd0, 4'd0, length[10:7], 1'b1, length[6:0]};
                        issue.keep = 4'h3;
                        issue.count = 3'd2;
                    end
                    step_next = STEP_DATA;
                end
            end
            default: begin
                if (can_issue) begin
                    issue_valid = 1'b1;
                    issue.source = SOURCE_BUFFER;
                    if (region == REGION_FIRST && full_color) begin
                        issue.lanes = LANES_TOP;
                    end else if (region == REGION_SECOND) begin
                        issue.lanes = LANES_ALL;
                    end else begin
                        issue.lanes = LANES_LOW;
                    end
                    if (bytes_left <= 11'(chunk_size)) begin
                        issue.count = bytes_left[2:0];
                        issue.last = 1'b1;
                        step_next = STEP_IDLE;
                    end else begin
                        issue.count = chunk_size;
                    end
                    issue.keep = 4'((5'd1 << issue.count) - 5'd1);
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= STEP_IDLE;
            format_take <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            step <= step_next;
            format_take <= step == STEP_IDLE && format_valid;
            read_valid <= issue_valid && issue.source == SOURCE_BUFFER;
        end
    end

    always_ff @(posedge clk) begin
        if (step == STEP_IDLE) begin
            buffer <= format_buffer;
            encoding <= format_encoding;
            colors <= format_colors;
            stream <= format_stream;
            reset_taken <= format_reset;
            compressed <= format_compressed;
            full_color <= format_encoding[2] || format_encoding == ENCODING_GRADIENT;
            length <= format_length;
            color_index <= '0;
            region <= REGION_FIRST;
            word <= '0;
            region_words <= format_first_words;
            second_region_words <= 10'd512 - format_first_words;
            bytes_left <= format_length;
        end else if (issue_valid) begin
            if (step == STEP_PALETTE) begin
                color_index <= color_index + 6'd1;
            end
            if (step == STEP_DATA) begin
                bytes_left <= bytes_left - 11'(chunk_size);
                word <= word + 9'd1;
                region_words <= region_words - 10'd1;
                if (region == REGION_FIRST && region_words == 10'd1) begin
                    region_words <= second_region_words;
                    if (second_region_words != 10'd0 || !full_color) begin
                        region <= REGION_SECOND;
                    end else begin
                        region <= REGION_THIRD;
                        word <= '0;
                    end
                end else if (region == REGION_SECOND && region_words == 10'd1 && full_color) begin
                    region <= REGION_THIRD;
                    word <= '0;
                end
            end
        end

        read_buffer <= buffer;
        read_address <= word;
        palette_read_buffer <= buffer;
        palette_read_index <= step == STEP_HEAD ? 6'd0 : color_index;
    end

    // Chunk pipeline, as long as a buffer read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 5; i++) begin
                stage_valid[i] <= 1'b0;
            end
        end else begin
            stage_valid[0] <= issue_valid;
            for (int i = 1; i < 5; i++) begin
                stage_valid[i] <= stage_valid[i - 1];
            end
        end
    end

    always_comb begin
        case (stage[3].lanes)
            LANES_TOP: returned_bytes = {24'd0, buffer_read_data[stage[3].buffer][31:24]};
            LANES_LOW: returned_bytes = {8'd0, buffer_read_data[stage[3].buffer][23:0]};
            default: returned_bytes = buffer_read_data[stage[3].buffer];
        endcase
    end

    always_ff @(posedge clk) begin
        stage[0] <= issue;
        for (int i = 1; i < 5; i++) begin
            stage[i] <= stage[i - 1];
        end

        // Palette color in TPIXEL order, after the control byte for a fill. The color counter
        // returns it two cycles after the index, which is registered with stage 0.
        if (stage[2].source == SOURCE_PALETTE) begin
            stage[3].payload <= {8'd0, palette_read_color[7:0], palette_read_color[15:8], palette_read_color[23:16]};
        end else if (stage[2].source == SOURCE_FILL) begin
            stage[3].payload <= {palette_read_color[7:0], palette_read_color[15:8], palette_read_color[23:16], stage[2].payload[7:0]};
        end

        if (stage[3].source == SOURCE_BUFFER) begin
            stage[4].payload <= returned_bytes;
        end
    end

    // Chunk queue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= '0;
            queue_read <= '0;
            queue_count <= '0;
            outstanding <= '0;
        end else begin
            if (stage_valid[4]) begin
                queue_write <= queue_write + 3'd1;
            end
            if (accept) begin
                queue_read <= queue_read + 3'd1;
            end
            queue_count <= queue_count + 4'(stage_valid[4]) - 4'(accept);
            outstanding <= outstanding + 4'(issue_valid) - 4'(accept);
        end
    end

    always_comb begin
        queued.count = stage[4].count;
        queued.last = stage[4].last;
        queued.buffer = stage[4].buffer;
        for (int k = 0; k < 4; k++) begin
            queued.payload[8 * k +: 8] = stage[4].keep[k] ? stage[4].payload[8 * k +: 8] : 8'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid[4]) begin
            queue[queue_write] <= queued;
        end
    end

    assign head = queue[queue_read];
    assign head_valid = queue_count != 4'd0;

    // Packer
    assign final_beat = closing && accumulator_count <= 4'd8;
    assign fifo_write_valid = accumulator_count >= 4'd8 || (closing && accumulator_count != 4'd0);
    assign fifo_write_data = accumulator[63:0];
    assign fifo_write_keep = final_beat ? 8'((9'd1 << accumulator_count) - 9'd1) : 8'hFF;
    assign fifo_write_last = final_beat;
    assign emit = fifo_write_valid && fifo_write_ready;

    always_comb begin
        if (emit) begin
            base = {64'd0, accumulator[95:64]};
            base_count = final_beat ? 4'd0 : accumulator_count - 4'd8;
            base_closing = closing && !final_beat;
        end else begin
            base = accumulator;
            base_count = accumulator_count;
            base_closing = closing;
        end
        accept = head_valid && !base_closing && !base_count[3];
        placed = 96'(head.payload) << {base_count[2:0], 3'd0};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accumulator <= '0;
            accumulator_count <= '0;
            closing <= 1'b0;
            format_free <= 1'b0;
        end else begin
            accumulator <= accept ? base | placed : base;
            accumulator_count <= base_count + (accept ? {1'b0, head.count} : 4'd0);
            closing <= base_closing || (accept && head.last);
            format_free <= emit && final_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (accept && head.last) begin
            closing_buffer <= head.buffer;
        end
        format_free_buffer <= closing_buffer;
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(stage_valid[4] && queue_count == 4'(QUEUE_DEPTH)))
        else $error("formatter chunk queue overflow");

endmodule
