// Feeder of one deflate engine. It walks the rectangle in raster order, reads pixel words
// from the buffer's port 1 and turns them into the filtered bytes, at most one a cycle. Each
// read sends a tag down a pipeline as long as the read latency, which says what to do with
// the word when it comes back. Gradient reads the pixel and the one above and keeps left and
// above-left in registers.
module stream_feeder (
    input  logic            clk,
    input  logic            rst_n,

    input  logic            start,
    input  logic            start_buffer,
    input  logic [1:0]      start_filter,
    input  logic [9:0]      start_width,
    input  logic [9:0]      start_height,

    output logic            read_valid,
    output logic            read_buffer,
    output logic [8:0]      read_address,
    input  logic [1:0][31:0] buffer_read_data,

    output logic            in_valid,
    output logic [7:0]      in_data,
    output logic            in_last,
    output logic [9:0]      feeder_pixel,
    output logic            feeder_finished
);

    localparam logic [1:0] FILTER_COPY = 2'd0;
    localparam logic [1:0] FILTER_BITMAP = 2'd1;
    localparam logic [1:0] FILTER_INDEX = 2'd2;
    localparam logic [1:0] FILTER_GRADIENT = 2'd3;

    localparam logic [2:0] KIND_COPY = 3'd0;
    localparam logic [2:0] KIND_CURRENT = 3'd1;
    localparam logic [2:0] KIND_ABOVE = 3'd2;
    localparam logic [2:0] KIND_INDEX = 3'd3;
    localparam logic [2:0] KIND_BIT = 3'd4;

    typedef struct packed {
        logic       valid;
        logic [2:0] kind;
        logic       first_row;
        logic       first_column;
        logic [2:0] bit_position;
        logic       byte_end;
        logic       last;
    } tag_t;

    logic       reading;
    logic [1:0] filter;
    logic [9:0] last_x;
    logic [9:0] last_y;
    logic [9:0] column;
    logic [9:0] row;
    logic [8:0] above;
    logic [1:0] phase;
    logic       last_column;
    logic       last_row;
    logic       pixel_done;

    tag_t       issue;
    logic       issue_read;
    logic [8:0] issue_address;
    tag_t       tag [5];

    logic [29:0] word;
    logic [23:0] current;
    logic [23:0] left;
    logic [23:0] above_left;
    logic [23:0] above_word;
    logic [7:0]  bits;
    logic [7:0]  bit_byte;
    logic [15:0] spare;
    logic [1:0]  spare_count;
    logic        spare_last;

    logic [23:0] gradient_current;
    logic [23:0] gradient_above;
    logic [23:0] gradient_left;
    logic [23:0] gradient_above_left;
    logic        gradient_active;
    logic [1:0]  gradient_step;
    logic        gradient_last;
    logic        sum_valid;
    logic        sum_last;
    logic [9:0]  sum;
    logic [7:0]  sum_current;
    logic [7:0]  prediction;

    // Raster walk
    assign last_column = column == last_x;
    assign last_row = row == last_y;

    always_comb begin
        issue = '0;
        issue_read = 1'b0;
        issue_address = feeder_pixel[8:0];
        pixel_done = 1'b0;
        if (reading) begin
            issue.first_row = row == 10'd0;
            issue.first_column = column == 10'd0;
            issue.bit_position = column[2:0];
            issue.byte_end = last_column || column[2:0] == 3'd7;
            case (filter)
                FILTER_COPY: begin
                    issue.valid = phase == 2'd0;
                    issue.kind = KIND_COPY;
                    issue_read = phase == 2'd0;
                    pixel_done = phase == 2'd2;
                end
                FILTER_GRADIENT: begin
                    issue.valid = phase != 2'd2;
                    issue.kind = phase == 2'd0 ? KIND_CURRENT : KIND_ABOVE;
                    issue_read = phase == 2'd0 || (phase == 2'd1 && row != 10'd0);
                    if (phase == 2'd1) begin
                        issue_address = above;
                    end
                    pixel_done = phase == 2'd2;
                end
                FILTER_INDEX: begin
                    issue.valid = 1'b1;
                    issue.kind = KIND_INDEX;
                    issue_read = 1'b1;
                    pixel_done = 1'b1;
                end
                FILTER_BITMAP: begin
                    issue.valid = 1'b1;
                    issue.kind = KIND_BIT;
                    issue_read = 1'b1;
                    pixel_done = 1'b1;
                end
            endcase
            issue.last = last_column && last_row;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue_read;
            if (start) begin
                reading <= 1'b1;
            end else if (pixel_done && last_column && last_row) begin
                reading <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        read_address <= issue_address;
        if (start) begin
            read_buffer <= start_buffer;
            filter <= start_filter;
            last_x <= start_width - 10'd1;
            last_y <= start_height - 10'd1;
            column <= '0;
            row <= '0;
            feeder_pixel <= '0;
            above <= '0;
            phase <= '0;
        end else if (reading) begin
            phase <= pixel_done ? 2'd0 : phase + 2'd1;
            if (pixel_done) begin
                feeder_pixel <= feeder_pixel + 10'd1;
                if (row != 10'd0) begin
                    above <= above + 9'd1;
                end
                if (last_column) begin
                    column <= '0;
                    row <= row + 10'd1;
                end else begin
                    column <= column + 10'd1;
                end
            end
        end
    end

    // Tags follow the read to the returning word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 5; i++) begin
                tag[i] <= '0;
            end
        end else begin
            tag[0] <= issue;
            for (int i = 1; i < 5; i++) begin
                tag[i] <= tag[i - 1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tag[3].valid) begin
            word <= buffer_read_data[read_buffer][29:0];
        end
    end

    // Returning words
    assign above_word = tag[4].first_row ? 24'd0 : word[23:0];
    assign bit_byte = (tag[4].bit_position == 3'd0 ? 8'd0 : bits) | ({word[24], 7'd0} >> tag[4].bit_position);

    always_ff @(posedge clk) begin
        if (tag[4].valid) begin
            case (tag[4].kind)
                KIND_COPY: begin
                    spare <= word[15:0];
                    spare_last <= tag[4].last;
                end
                KIND_CURRENT: begin
                    current <= word[23:0];
                end
                KIND_ABOVE: begin
                    gradient_current <= current;
                    gradient_above <= above_word;
                    gradient_left <= tag[4].first_column ? 24'd0 : left;
                    gradient_above_left <= tag[4].first_column ? 24'd0 : above_left;
                    gradient_last <= tag[4].last;
                    left <= current;
                    above_left <= above_word;
                end
                KIND_BIT: begin
                    bits <= bit_byte;
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_count <= '0;
            gradient_active <= 1'b0;
            gradient_step <= '0;
        end else begin
            if (tag[4].valid && tag[4].kind == KIND_COPY) begin
                spare_count <= 2'd2;
            end else if (spare_count != 2'd0) begin
                spare_count <= spare_count - 2'd1;
            end

            if (tag[4].valid && tag[4].kind == KIND_ABOVE) begin
                gradient_active <= 1'b1;
                gradient_step <= 2'd0;
            end else if (gradient_active) begin
                gradient_active <= gradient_step != 2'd2;
                gradient_step <= gradient_step + 2'd1;
            end
        end
    end

    // Gradient prediction, one component a cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= gradient_active;
        end
    end

    always_ff @(posedge clk) begin
        sum_last <= gradient_last && gradient_step == 2'd2;
        case (gradient_step)
            2'd0: begin
                sum <= {2'd0, gradient_left[23:16]} + {2'd0, gradient_above[23:16]} - {2'd0, gradient_above_left[23:16]};
                sum_current <= gradient_current[23:16];
            end
            2'd1: begin
                sum <= {2'd0, gradient_left[15:8]} + {2'd0, gradient_above[15:8]} - {2'd0, gradient_above_left[15:8]};
                sum_current <= gradient_current[15:8];
            end
            default: begin
                sum <= {2'd0, gradient_left[7:0]} + {2'd0, gradient_above[7:0]} - {2'd0, gradient_above_left[7:0]};
                sum_current <= gradient_current[7:0];
            end
        endcase
    end

    always_comb begin
        if (sum[9]) begin
            prediction = 8'd0;
        end else if (sum[8]) begin
            prediction = 8'd255;
        end else begin
            prediction = sum[7:0];
        end
    end

    // Bytes to the engine
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_last <= 1'b0;
            feeder_finished <= 1'b0;
        end else begin
            in_valid <= 1'b0;
            in_last <= 1'b0;
            if (tag[4].valid && tag[4].kind == KIND_COPY) begin
                in_valid <= 1'b1;
            end else if (tag[4].valid && tag[4].kind == KIND_INDEX) begin
                in_valid <= 1'b1;
                in_last <= tag[4].last;
            end else if (tag[4].valid && tag[4].kind == KIND_BIT && tag[4].byte_end) begin
                in_valid <= 1'b1;
                in_last <= tag[4].last;
            end else if (spare_count != 2'd0) begin
                in_valid <= 1'b1;
                in_last <= spare_count == 2'd1 && spare_last;
            end else if (sum_valid) begin
                in_valid <= 1'b1;
                in_last <= sum_last;
            end

            if (start) begin
                feeder_finished <= 1'b0;
            end else if (in_valid && in_last) begin
                feeder_finished <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (tag[4].valid && tag[4].kind == KIND_COPY) begin
            in_data <= word[23:16];
        end else if (tag[4].valid && tag[4].kind == KIND_INDEX) begin
            in_data <= {2'd0, word[29:24]};
        end else if (tag[4].valid && tag[4].kind == KIND_BIT) begin
            in_data <= bit_byte;
        end else if (spare_count == 2'd2) begin
            in_data <= spare[15:8];
        end else if (spare_count == 2'd1) begin
            in_data <= spare[7:0];
        end else begin
            in_data <= sum_current - prediction;
        end
    end

endmodule
