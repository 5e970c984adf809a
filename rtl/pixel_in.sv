// Input stream parser. Accepted words pass through an input register, where the area of a
// rectangle header is checked, into a two-word skid buffer whose head is read as a header, a
// register write or a pixel. The skid buffer lets pix_ready come from a flop while the color
// counter or the wait for a free rectangle buffer holds the head. Words accepted before a data
// path reset are marked stale, and a rectangle with a stale header is counted through but not sent.
module pixel_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        datapath_rst_n,

    input  logic [31:0] pix_data,
    input  logic        pix_valid,
    output logic        pix_ready,

    output logic        config_write_valid,
    output logic [7:0]  config_write_address,
    output logic [23:0] config_write_data,
    input  logic [3:0]  config_enable,
    input  logic [6:0]  config_palette_limit,
    input  logic [9:0]  config_gradient_width,
    input  logic [3:0]  config_stream_reset,
    output logic        config_stream_reset_take,

    input  logic        fill_buffer_ready,
    input  logic        fill_buffer,
    output logic        rect_start,

    output logic        pixel_valid,
    input  logic        pixel_ready,
    output logic [23:0] pixel_color,
    output logic        pixel_first,
    output logic        pixel_last,
    output logic        pixel_buffer,
    output logic [9:0]  pixel_width,
    output logic [9:0]  pixel_height,
    output logic [3:0]  pixel_enable,
    output logic [6:0]  pixel_palette_limit,
    output logic [9:0]  pixel_gradient_width,
    output logic [3:0]  pixel_stream_reset
);

    typedef enum logic [1:0] {
        PARSE_HEADER,
        PARSE_CONFIG,
        PARSE_PIXELS
    } parse_state_t;

    // Longest side allowed with a given short side, so that the area stays within 512 pixels
    function automatic logic [9:0] longest_side(input logic [4:0] side);
        case (side)
            5'd1: longest_side = 10'd512;
            5'd2: longest_side = 10'd256;
            5'd3: longest_side = 10'd170;
            5'd4: longest_side = 10'd128;
            5'd5: longest_side = 10'd102;
            5'd6: longest_side = 10'd85;
            5'd7: longest_side = 10'd73;
            5'd8: longest_side = 10'd64;
            5'd9: longest_side = 10'd56;
            5'd10: longest_side = 10'd51;
            5'd11: longest_side = 10'd46;
            5'd12: longest_side = 10'd42;
            5'd13: longest_side = 10'd39;
            5'd14: longest_side = 10'd36;
            5'd15: longest_side = 10'd34;
            5'd16: longest_side = 10'd32;
            5'd17: longest_side = 10'd30;
            5'd18: longest_side = 10'd28;
            5'd19: longest_side = 10'd26;
            5'd20: longest_side = 10'd25;
            5'd21: longest_side = 10'd24;
            5'd22: longest_side = 10'd23;
            default: longest_side = 10'd0;
        endcase
    endfunction

    // Data path reset seen from here
    logic datapath_running;

    sync_2ff #(
        .WIDTH (1)
    ) u_datapath_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (datapath_rst_n),
        .data_out (datapath_running)
    );

    // Input register
    logic        accept;
    logic        input_valid;
    logic [31:0] input_word;
    logic        input_stale;
    logic [9:0]  input_width;
    logic [9:0]  input_height;
    logic        input_area_ok;

    assign accept = pix_valid & pix_ready;
    assign input_width = input_word[9:0];
    assign input_height = input_word[25:16];

    // Area check
    // A rectangle of 512 pixels or fewer has a side of 22 or less (23 x 23 is 529), so one of the
    // two tests below covers it without a multiplier.
    always_comb begin
        logic narrow_ok;
        logic short_ok;
        narrow_ok = (input_width[9:5] == 5'd0) & (input_height <= longest_side(input_width[4:0]));
        short_ok = (input_height[9:5] == 5'd0) & (input_width <= longest_side(input_height[4:0]));
        input_area_ok = (input_width != 10'd0) & (input_height != 10'd0) & (narrow_ok | short_ok);
    end

    // Skid buffer, head in entry 0
    logic [1:0]  skid_valid;
    logic [31:0] skid_word [2];
    logic [1:0]  skid_stale;
    logic [1:0]  skid_area_ok;
    logic        pop;
    logic        move;
    logic        after_pop_full;

    assign after_pop_full = skid_valid[1] & ~pop;
    assign move = input_valid & ~after_pop_full;

    // Head of the stream
    parse_state_t state;
    logic [3:0]  writes_left;
    logic [9:0]  column_left;
    logic [9:0]  row_left;
    logic        drop;
    logic [31:0] head;
    logic        head_valid;
    logic        head_stale;
    logic        rect_header;
    logic        rect_ok;
    logic        config_header;
    logic        take;
    logic        skip;
    logic        waiting;
    logic        pixel_consumed;

    assign head = skid_word[0];
    assign head_valid = skid_valid[0];
    assign head_stale = skid_stale[0] | ~datapath_running;
    assign rect_header = head[31:28] == 4'h1;
    assign rect_ok = rect_header & skid_area_ok[0];
    assign config_header = (head[31:28] == 4'h2) & (head[3:0] != 4'd0);

    assign take = (state == PARSE_HEADER) & head_valid & rect_ok & ~head_stale & fill_buffer_ready;
    assign skip = (state == PARSE_HEADER) & head_valid & rect_ok & head_stale;
    assign waiting = (state == PARSE_HEADER) & rect_ok & ~head_stale & ~fill_buffer_ready;

    assign pixel_valid = (state == PARSE_PIXELS) & head_valid & ~drop & datapath_running;
    assign pixel_consumed = (state == PARSE_PIXELS) & head_valid & (drop | (pixel_ready & datapath_running));
    assign pixel_color = head[23:0];
    assign pixel_last = (column_left == 10'd0) & (row_left == 10'd0);

    assign config_write_valid = (state == PARSE_CONFIG) & head_valid;
    assign config_write_address = head[31:24];
    assign config_write_data = head[23:0];

    assign rect_start = take;
    assign config_stream_reset_take = take;

    always_comb begin
        case (state)
            PARSE_HEADER: pop = head_valid & ~waiting;
            PARSE_CONFIG: pop = head_valid;
            PARSE_PIXELS: pop = pixel_consumed;
            default: pop = 1'b0;
        endcase
    end

    // Input ready
    // pix_ready promises room for one more word whatever the head does next. The word accepted
    // in this cycle comes in last because pix_valid arrives late. The data path reset clears
    // the flop directly, so no word is taken once that reset asserts.
    logic       input_valid_next;
    logic [1:0] held_after_pop;

    assign input_valid_next = accept | (input_valid & ~move);
    assign held_after_pop = 2'(input_valid) + 2'(skid_valid[0]) + 2'(skid_valid[1]) - 2'(pop);

    always_ff @(posedge clk or negedge datapath_rst_n) begin
        if (!datapath_rst_n) begin
            pix_ready <= 1'b0;
        end else begin
            pix_ready <= datapath_running & ((held_after_pop <= 2'd1) | ((held_after_pop == 2'd2) & ~accept));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_word <= 32'd0;
            input_stale <= 1'b0;
        end else begin
            input_valid <= input_valid_next;
            if (accept) begin
                input_word <= pix_data;
                input_stale <= 1'b0;
            end else if (!datapath_running) begin
                input_stale <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_valid <= 2'b00;
            skid_word[0] <= 32'd0;
            skid_word[1] <= 32'd0;
            skid_stale <= 2'b00;
            skid_area_ok <= 2'b00;
        end else begin
            if (pop) begin
                skid_valid[0] <= skid_valid[1] | move;
                skid_valid[1] <= skid_valid[1] & move;
                if (skid_valid[1]) begin
                    skid_word[0] <= skid_word[1];
                    skid_stale[0] <= skid_stale[1] | ~datapath_running;
                    skid_area_ok[0] <= skid_area_ok[1];
                end else begin
                    skid_word[0] <= input_word;
                    skid_stale[0] <= input_stale | ~datapath_running;
                    skid_area_ok[0] <= input_area_ok;
                end
                skid_word[1] <= input_word;
                skid_stale[1] <= input_stale | ~datapath_running;
                skid_area_ok[1] <= input_area_ok;
            end else begin
                skid_valid[0] <= skid_valid[0] | move;
                skid_valid[1] <= skid_valid[1] | (skid_valid[0] & move);
                if (!skid_valid[0]) begin
                    skid_word[0] <= input_word;
                    skid_stale[0] <= input_stale | ~datapath_running;
                    skid_area_ok[0] <= input_area_ok;
                end else begin
                    skid_stale[0] <= skid_stale[0] | ~datapath_running;
                end
                if (!skid_valid[1]) begin
                    skid_word[1] <= input_word;
                    skid_stale[1] <= input_stale | ~datapath_running;
                    skid_area_ok[1] <= input_area_ok;
                end else begin
                    skid_stale[1] <= skid_stale[1] | ~datapath_running;
                end
            end
        end
    end

    // Parser
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= PARSE_HEADER;
            writes_left <= 4'd0;
            column_left <= 10'd0;
            row_left <= 10'd0;
            drop <= 1'b0;
            pixel_first <= 1'b0;
            pixel_buffer <= 1'b0;
            pixel_width <= 10'd0;
            pixel_height <= 10'd0;
            pixel_enable <= 4'd0;
            pixel_palette_limit <= 7'd0;
            pixel_gradient_width <= 10'd0;
            pixel_stream_reset <= 4'd0;
        end else begin
            case (state)
                PARSE_HEADER: begin
                    if (take || skip) begin
                        state <= PARSE_PIXELS;
                        column_left <= head[9:0] - 10'd1;
                        row_left <= head[25:16] - 10'd1;
                        drop <= skip;
                        pixel_first <= 1'b1;
                        pixel_width <= head[9:0];
                        pixel_height <= head[25:16];
                    end else if (head_valid && config_header) begin
                        state <= PARSE_CONFIG;
                        writes_left <= head[3:0];
                    end
                    if (take) begin
                        pixel_buffer <= fill_buffer;
                        pixel_enable <= config_enable;
                        pixel_palette_limit <= config_palette_limit;
                        pixel_gradient_width <= config_gradient_width;
                        pixel_stream_reset <= config_stream_reset;
                    end
                end
                PARSE_CONFIG: begin
                    if (head_valid) begin
                        writes_left <= writes_left - 4'd1;
                        if (writes_left == 4'd1) begin
                            state <= PARSE_HEADER;
                        end
                    end
                end
                PARSE_PIXELS: begin
                    if (!datapath_running) begin
                        drop <= 1'b1;
                    end
                    if (pixel_consumed) begin
                        pixel_first <= 1'b0;
                        if (column_left != 10'd0) begin
                            column_left <= column_left - 10'd1;
                        end else if (row_left != 10'd0) begin
                            column_left <= pixel_width - 10'd1;
                            row_left <= row_left - 10'd1;
                        end else begin
                            state <= PARSE_HEADER;
                        end
                    end
                end
                default: begin
                    state <= PARSE_HEADER;
                end
            endcase
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !accept || !input_valid || move)
        else $error("pixel_in: word accepted with the input register full");

endmodule
