// Counts the distinct colors of each rectangle and writes every pixel, with its palette index, to
// the rectangle buffer. A pixel reads its hash-table entry through port 1 as it enters the lookup
// pipeline, and the entry after it through port 0 when no insert writes there, and compares both
// two cycles later, with the last three inserts forwarded because the table has not taken them
// yet. A pixel that finds other colors in both entries reads the next two at once and is compared
// again two cycles later, and the pixels behind it are replayed after it.
module color_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        pixel_valid,
    output logic        pixel_ready,
    input  logic [23:0] pixel_color,
    input  logic        pixel_first,
    input  logic        pixel_last,
    input  logic        pixel_buffer,
    input  logic [9:0]  pixel_width,
    input  logic [9:0]  pixel_height,
    input  logic [3:0]  pixel_enable,
    input  logic [6:0]  pixel_palette_limit,
    input  logic [9:0]  pixel_gradient_width,
    input  logic [3:0]  pixel_stream_reset,

    output logic        fill_write_valid,
    output logic        fill_write_buffer,
    output logic [8:0]  fill_write_address,
    output logic [31:0] fill_write_data,

    output logic        count_done,
    output logic        count_buffer,
    output logic [2:0]  count_encoding,
    output logic [6:0]  count_colors,
    output logic [9:0]  count_width,
    output logic [9:0]  count_height,
    output logic [3:0]  count_stream_reset,

    input  logic        palette_read_buffer,
    input  logic [5:0]  palette_read_index,
    output logic [23:0] palette_read_color
);

    localparam logic [2:0] ENCODING_FILL = 3'd0;
    localparam logic [2:0] ENCODING_BITMAP = 3'd1;
    localparam logic [2:0] ENCODING_PALETTE = 3'd2;
    localparam logic [2:0] ENCODING_GRADIENT = 3'd3;
    localparam logic [2:0] ENCODING_COPY = 3'd4;

    typedef struct packed {
        logic        valid;
        logic [23:0] color;
        logic [7:0]  address;
        logic [1:0]  probe;
        logic        first;
        logic        last;
        logic        buffer;
    } lookup_slot_t;

    typedef struct packed {
        logic        live;
        logic [7:0]  address;
        logic [23:0] color;
        logic [5:0]  index;
        logic        buffer;
    } table_insert_t;

    function automatic logic [7:0] color_hash(input logic [23:0] color);
        logic [7:0] red;
        logic [7:0] green;
        logic [7:0] blue;
        red = color[23:16];
        green = color[15:8];
        blue = color[7:0];
        color_hash = red ^ {green[4:0], green[7:5]} ^ {blue[1:0], blue[7:2]};
    endfunction

    lookup_slot_t  input_slot;
    lookup_slot_t  read_slot;
    lookup_slot_t  wait_slot;
    lookup_slot_t  compare_slot;
    lookup_slot_t  retry_slot;
    lookup_slot_t  replay_slot [2];
    logic [1:0]    replay_count;
    logic          wait_ahead;
    logic          compare_ahead;

    table_insert_t insert_1;
    table_insert_t insert_2;
    table_insert_t insert_3;

    logic [255:0]  table_valid;
    logic [29:0]   table_data;
    logic [29:0]   ahead_data;
    logic [31:0]   table_read_data;
    logic [31:0]   ahead_read_data;
    logic          table_read_enable;
    logic [7:0]    table_read_address;
    logic          ahead_read;
    logic [7:0]    ahead_address;

    logic          compare_taken_early;
    logic [2:0]    compare_match;
    logic [2:0]    compare_equal;
    logic          ahead_taken_early;
    logic [2:0]    ahead_match;

    logic          accept;
    logic          retry;
    logic          restart;

    // Rectangle records, one for each buffer
    logic [9:0]    record_width [2];
    logic [9:0]    record_height [2];
    logic [3:0]    record_enable [2];
    logic [6:0]    record_palette_limit [2];
    logic [9:0]    record_gradient_width [2];
    logic [3:0]    record_stream_reset [2];

    assign accept = pixel_valid & pixel_ready;

    always_comb begin
        input_slot.valid = accept;
        input_slot.color = pixel_color;
        input_slot.address = color_hash(pixel_color);
        input_slot.probe = 2'd0;
        input_slot.first = pixel_first;
        input_slot.last = pixel_last;
        input_slot.buffer = pixel_buffer;
    end

    always_ff @(posedge clk) begin
        if (accept && pixel_first) begin
            record_width[pixel_buffer] <= pixel_width;
            record_height[pixel_buffer] <= pixel_height;
            record_enable[pixel_buffer] <= pixel_enable;
            record_palette_limit[pixel_buffer] <= pixel_palette_limit;
            record_gradient_width[pixel_buffer] <= pixel_gradient_width;
            record_stream_reset[pixel_buffer] <= pixel_stream_reset;
        end
    end

    // Hash table
    // A read takes two cycles to reach the compare, so a retry reads the next two entries at
    // once. The compare ends late in the cycle, so the retry only switches the SRAM addresses
    // at the pins, both prepared from registers. Port 1 is turned off when it would address the
    // word being written, so the two ports never meet, and forwarding supplies that entry instead.
    logic read_clash;
    logic retry_clash;

    assign read_clash = insert_1.live & (insert_1.address == read_slot.address);
    assign retry_clash = insert_1.live & (insert_1.address == retry_slot.address);

    assign table_read_address = retry ? retry_slot.address : read_slot.address;
    assign table_read_enable = retry ? ~retry_clash : read_slot.valid & ~read_clash;
    assign ahead_address = retry ? retry_slot.address + 8'd1 : read_slot.address + 8'd1;
    assign ahead_read = ~insert_1.live & (retry | read_slot.valid);

    sram_256x32 u_hash_table (
        .clk              (clk),
        .port0_enable     (insert_1.live | ahead_read),
        .port0_write      (insert_1.live),
        .port0_mask       (4'hF),
        .port0_address    (insert_1.live ? insert_1.address : ahead_address),
        .port0_write_data ({2'b00, insert_1.index, insert_1.color}),
        .port0_read_data  (ahead_read_data),
        .read_enable      (table_read_enable),
        .read_address     (table_read_address),
        .read_data        (table_read_data)
    );

    always_ff @(posedge clk) begin
        table_data <= table_read_data[29:0];
        ahead_data <= ahead_read_data[29:0];
    end

    // Compare stage
    logic          forward_1;
    logic          forward_2;
    logic          forward_3;
    logic          table_equal;
    logic          same_color;
    logic [5:0]    entry_index;
    logic          entry_taken;
    logic          ahead_forward_1;
    logic          ahead_forward_2;
    logic          ahead_forward_3;
    logic          ahead_equal;
    logic          ahead_same_color;
    logic [5:0]    ahead_index;
    logic          ahead_taken;
    logic          ahead_known;
    logic          lookup;
    logic          second;
    logic [1:0]    last_probe;
    logic          hit_first;
    logic          empty_first;
    logic          collide_first;
    logic          hit;
    logic          empty;
    logic          exhausted;
    logic [7:0]    insert_address;
    logic          insert;
    logic          stop;
    logic          resolve;
    logic [5:0]    new_index;
    logic [5:0]    pixel_index;

    logic [6:0]    colors;
    logic          room;
    logic          overflow;
    logic [8:0]    pixel_count;
    logic [6:0]    compare_limit;
    logic          room_after_insert;
    logic [6:0]    colors_next;
    logic          overflow_next;

    assign forward_1 = compare_match[0] & insert_1.live;
    assign forward_2 = compare_match[1] & insert_2.live;
    assign forward_3 = compare_match[2] & insert_3.live;
    assign table_equal = table_data[23:0] == compare_slot.color;

    always_comb begin
        if (forward_1) begin
            same_color = compare_equal[0];
            entry_index = insert_1.index;
        end else if (forward_2) begin
            same_color = compare_equal[1];
            entry_index = insert_2.index;
        end else if (forward_3) begin
            same_color = compare_equal[2];
            entry_index = insert_3.index;
        end else begin
            same_color = table_equal;
            entry_index = table_data[29:24];
        end
    end

    // The first pixel of a rectangle sees an empty table, whatever the valid bits still hold
    assign entry_taken = ~compare_slot.first & (compare_taken_early | forward_1);

    // Next entry, read through port 0
    assign ahead_forward_1 = ahead_match[0] & insert_1.live;
    assign ahead_forward_2 = ahead_match[1] & insert_2.live;
    assign ahead_forward_3 = ahead_match[2] & insert_3.live;
    assign ahead_equal = ahead_data[23:0] == compare_slot.color;

    always_comb begin
        if (ahead_forward_1) begin
            ahead_same_color = compare_equal[0];
            ahead_index = insert_1.index;
        end else if (ahead_forward_2) begin
            ahead_same_color = compare_equal[1];
            ahead_index = insert_2.index;
        end else if (ahead_forward_3) begin
            ahead_same_color = compare_equal[2];
            ahead_index = insert_3.index;
        end else begin
            ahead_same_color = ahead_equal;
            ahead_index = ahead_data[29:24];
        end
    end

    // An empty or forwarded entry needs no read, so the next entry is unknown only when it holds
    // an older color and an insert took port 0 in the cycle of the read.
    assign ahead_taken = ahead_taken_early | ahead_forward_1;
    assign ahead_known = compare_ahead | ~ahead_taken | ahead_forward_1 | ahead_forward_2 | ahead_forward_3;

    // Outcome of both entries
    assign lookup = compare_slot.valid & (compare_slot.first | ~overflow);
    assign second = ahead_known & (compare_slot.probe != 2'd3);
    assign last_probe = compare_slot.probe + 2'(second);
    assign hit_first = lookup & entry_taken & same_color;
    assign empty_first = lookup & ~entry_taken;
    assign collide_first = lookup & entry_taken & ~same_color;
    assign hit = hit_first | (collide_first & second & ahead_taken & ahead_same_color);
    assign empty = empty_first | (collide_first & second & ~ahead_taken);
    assign exhausted = collide_first & ~(second & (~ahead_taken | ahead_same_color));
    assign retry = exhausted & (last_probe != 2'd3);
    assign insert = empty & (compare_slot.first | room);
    assign stop = (exhausted & (last_probe == 2'd3)) | (empty & ~compare_slot.first & ~room);
    assign resolve = compare_slot.valid & ~retry;
    assign insert_address = empty_first ? compare_slot.address : compare_slot.address + 8'd1;

    assign new_index = compare_slot.first ? 6'd0 : colors[5:0];
    assign pixel_index = hit ? (hit_first ? entry_index : ahead_index) : new_index;

    assign compare_limit = record_palette_limit[compare_slot.buffer];
    assign room_after_insert = (colors + 7'd1) < compare_limit;

    always_comb begin
        colors_next = colors;
        overflow_next = overflow;
        if (compare_slot.valid && compare_slot.first) begin
            colors_next = 7'd1;
            overflow_next = 1'b0;
        end else if (insert) begin
            colors_next = colors + 7'd1;
        end else if (stop) begin
            overflow_next = 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            colors <= 7'd0;
            room <= 1'b0;
            overflow <= 1'b0;
            pixel_count <= 9'd0;
        end else begin
            colors <= colors_next;
            overflow <= overflow_next;
            if (compare_slot.valid && compare_slot.first) begin
                room <= 1'b1;
            end else if (insert) begin
                room <= room_after_insert;
            end
            if (resolve) begin
                pixel_count <= (compare_slot.first ? 9'd0 : pixel_count) + 9'd1;
            end
        end
    end

    // Valid bits, cleared when the first pixel of a rectangle is compared
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 256; entry++) begin
            if (compare_slot.valid && compare_slot.first) begin
                table_valid[entry] <= compare_slot.address == 8'(entry);
            end else if (insert && insert_address == 8'(entry)) begin
                table_valid[entry] <= 1'b1;
            end
        end
    end

    // Inserts not yet seen by the table
    // The inserts of a rectangle stop being forwarded once the first pixel of the next one has
    // been compared, as the valid bits are cleared then.
    logic kill;

    assign kill = compare_slot.valid & compare_slot.first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert_1 <= '0;
            insert_2 <= '0;
            insert_3 <= '0;
        end else begin
            insert_1.live <= insert;
            insert_1.address <= insert_address;
            insert_1.color <= compare_slot.color;
            insert_1.index <= new_index;
            insert_1.buffer <= compare_slot.buffer;
            insert_2 <= insert_1;
            insert_2.live <= insert_1.live & ~kill;
            insert_3 <= insert_2;
            insert_3.live <= insert_2.live & ~kill;
        end
    end

    // Lookup pipeline and replay
    // A retry reads the compared pixel's next two entries in the same cycle and puts it back in
    // the wait stage. The pixel in the wait stage reads again from the read stage, and the one
    // in the read stage and one accepted in the same cycle wait in the replay slots. The replay
    // slots copy the stages whenever they are idle, so a retry only has to set the count.
    always_comb begin
        retry_slot = compare_slot;
        retry_slot.address = compare_slot.address + (second ? 8'd2 : 8'd1);
        retry_slot.probe = last_probe + 2'd1;
    end

    assign restart = replay_count != 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= '0;
            wait_slot <= '0;
            compare_slot <= '0;
            replay_slot[0] <= '0;
            replay_slot[1] <= '0;
            replay_count <= 2'd0;
            pixel_ready <= 1'b0;
            wait_ahead <= 1'b0;
            compare_ahead <= 1'b0;
            compare_taken_early <= 1'b0;
            compare_match <= 3'b000;
            compare_equal <= 3'b000;
            ahead_taken_early <= 1'b0;
            ahead_match <= 3'b000;
        end else begin
            if (retry) begin
                read_slot <= wait_slot;
            end else if (restart) begin
                read_slot <= replay_slot[0];
            end else begin
                read_slot <= input_slot;
            end

            wait_slot <= retry ? retry_slot : read_slot;
            wait_ahead <= ahead_read;
            compare_slot <= wait_slot;
            compare_slot.valid <= wait_slot.valid & ~retry;
            compare_ahead <= wait_ahead;

            if (replay_count <= 2'd1) begin
                replay_slot[0] <= read_slot;
                replay_slot[1] <= restart ? replay_slot[0] : input_slot;
            end else begin
                replay_slot[0] <= replay_slot[1];
            end

            if (retry) begin
                replay_count <= 2'd2;
            end else if (restart) begin
                replay_count <= replay_count - 2'd1;
            end
            pixel_ready <= ~retry & (replay_count <= 2'd1);

            // Early half of the next compare, for the pixel now in the wait stage
            // While the first pixel of a rectangle is compared, the valid bits still belong to the
            // rectangle before, so they are masked for the pixel behind it.
            compare_taken_early <= table_valid[wait_slot.address] & ~kill;
            compare_match[0] <= wait_slot.address == insert_address;
            compare_equal[0] <= wait_slot.color == compare_slot.color;
            compare_match[1] <= wait_slot.address == insert_1.address;
            compare_equal[1] <= wait_slot.color == insert_1.color;
            compare_match[2] <= wait_slot.address == insert_2.address;
            compare_equal[2] <= wait_slot.color == insert_2.color;
            ahead_taken_early <= table_valid[wait_slot.address + 8'd1] & ~kill;
            ahead_match[0] <= wait_slot.address + 8'd1 == insert_address;
            ahead_match[1] <= wait_slot.address + 8'd1 == insert_1.address;
            ahead_match[2] <= wait_slot.address + 8'd1 == insert_2.address;
        end
    end

    // Buffer words and end of rectangle
    logic       done_pending;
    logic       done_buffer;
    logic [6:0] done_colors;
    logic       done_overflow;
    logic [2:0] done_encoding;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_write_valid <= 1'b0;
            fill_write_buffer <= 1'b0;
            fill_write_address <= 9'd0;
            fill_write_data <= 32'd0;
            done_pending <= 1'b0;
            done_buffer <= 1'b0;
            done_colors <= 7'd0;
            done_overflow <= 1'b0;
        end else begin
            fill_write_valid <= resolve;
            if (resolve) begin
                fill_write_buffer <= compare_slot.buffer;
                fill_write_address <= compare_slot.first ? 9'd0 : pixel_count;
                fill_write_data <= {2'b00, pixel_index, compare_slot.color};
            end
            done_pending <= resolve & compare_slot.last;
            if (resolve && compare_slot.last) begin
                done_buffer <= compare_slot.buffer;
                done_colors <= colors_next;
                done_overflow <= overflow_next;
            end
        end
    end

    always_comb begin
        logic [3:0] enable;
        enable = record_enable[done_buffer];
        if (!done_overflow && done_colors == 7'd1 && enable[0]) begin
            done_encoding = ENCODING_FILL;
        end else if (!done_overflow && done_colors == 7'd2 && enable[1]) begin
            done_encoding = ENCODING_BITMAP;
        end else if (!done_overflow && done_colors >= 7'd3 && enable[2]) begin
            done_encoding = ENCODING_PALETTE;
        end else if (enable[3] && record_width[done_buffer] <= record_gradient_width[done_buffer]) begin
            done_encoding = ENCODING_GRADIENT;
        end else begin
            done_encoding = ENCODING_COPY;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_done <= 1'b0;
            count_buffer <= 1'b0;
            count_encoding <= ENCODING_COPY;
            count_colors <= 7'd0;
            count_width <= 10'd0;
            count_height <= 10'd0;
            count_stream_reset <= 4'd0;
        end else begin
            count_done <= done_pending;
            if (done_pending) begin
                count_buffer <= done_buffer;
                count_encoding <= done_encoding;
                count_colors <= done_colors;
                count_width <= record_width[done_buffer];
                count_height <= record_height[done_buffer];
                count_stream_reset <= record_stream_reset[done_buffer];
            end
        end
    end

    // Palette
    color_palette u_palette (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_enable (insert_1.live),
        .write_buffer (insert_1.buffer),
        .write_index  (insert_1.index),
        .write_color  (insert_1.color),
        .read_buffer  (palette_read_buffer),
        .read_index   (palette_read_index),
        .read_color   (palette_read_color)
    );

    // Checks
    logic [1:0] counting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counting <= 2'b00;
        end else begin
            for (int buffer = 0; buffer < 2; buffer++) begin
                if (accept && pixel_first && pixel_buffer == 1'(buffer)) begin
                    counting[buffer] <= 1'b1;
                end else if (done_pending && done_buffer == 1'(buffer)) begin
                    counting[buffer] <= 1'b0;
                end
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(accept && pixel_first) || !counting[pixel_buffer])
        else $error("color_counter: buffer %0d refilled before its count finished", pixel_buffer);

    assert property (@(posedge clk) disable iff (!rst_n) !retry || replay_count <= 2'd1)
        else $error("color_counter: retry while the replay slots are full");

endmodule
