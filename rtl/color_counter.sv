// Counts the distinct colors of each rectangle and writes every pixel, with its palette index, to
// the rectangle buffer. A pixel reads its hash-table entry through port 1 and compares it in the
// next cycle, straight from the SRAM's output, with the inserts the table has not taken yet
// forwarded. A pixel that finds another color there stays in the compare stage and reads the next
// entry in the following cycle, while the pixels behind it wait, and the outcome is counted one
// stage later.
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
    lookup_slot_t  skid_slot;
    lookup_slot_t  read_slot;
    lookup_slot_t  compare_slot;
    lookup_slot_t  resolve_slot;

    table_insert_t insert_1;
    table_insert_t insert_2;

    logic [255:0]  table_valid;
    logic [31:0]   table_read_data;
    logic          table_read_enable;
    logic [7:0]    table_read_address;

    logic          accept;
    logic          retry;
    logic          kill;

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
    // A retry is known only late in the compare, after the read data, so it just switches
    // port 1 between two addresses made from registers. Port 1 is turned off when it would
    // address the word being written, so the two ports never meet, and forwarding supplies that
    // entry instead.
    logic [7:0]    retry_address;
    logic          read_clash;
    logic          retry_clash;

    assign retry_address = compare_slot.address + 8'd1;
    assign read_clash = insert_1.live & (insert_1.address == read_slot.address);
    assign retry_clash = insert_1.live & (insert_1.address == retry_address);
    assign table_read_address = retry ? retry_address : read_slot.address;
    assign table_read_enable = retry ? ~retry_clash : read_slot.valid & ~read_clash;

    sram_256x32 u_hash_table (
        .clk           (clk),
        .write_enable  (insert_1.live),
        .write_mask    (4'hF),
        .write_address (insert_1.address),
        .write_data    ({2'b00, insert_1.index, insert_1.color}),
        .read_enable   (table_read_enable),
        .read_address  (table_read_address),
        .read_data     (table_read_data)
    );

    // Resolve stage outcome, needed early by the compare stage
    logic          resolve_taken;
    logic          resolve_same;
    logic [5:0]    resolve_index;
    logic          lookup;
    logic          hit;
    logic          empty;
    logic          collide;
    logic          insert;
    logic          stop;
    logic          resolve;
    logic [5:0]    new_index;
    logic [5:0]    pixel_index;

    logic [6:0]    colors;
    logic          room;
    logic          overflow;
    logic [8:0]    pixel_count;
    logic [6:0]    resolve_limit;
    logic          room_after_insert;
    logic [6:0]    colors_next;
    logic          overflow_next;

    assign kill = resolve_slot.valid & resolve_slot.first;
    assign lookup = resolve_slot.valid & (resolve_slot.first | ~overflow);
    assign hit = lookup & resolve_taken & resolve_same;
    assign empty = lookup & ~resolve_taken;
    assign collide = lookup & resolve_taken & ~resolve_same;
    assign insert = empty & (resolve_slot.first | room);
    assign stop = collide | (empty & ~resolve_slot.first & ~room);
    assign resolve = resolve_slot.valid;

    assign new_index = resolve_slot.first ? 6'd0 : colors[5:0];
    assign pixel_index = hit ? resolve_index : new_index;

    assign resolve_limit = record_palette_limit[resolve_slot.buffer];
    assign room_after_insert = (colors + 7'd1) < resolve_limit;

    always_comb begin
        colors_next = colors;
        overflow_next = overflow;
        if (kill) begin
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
            if (kill) begin
                room <= 1'b1;
            end else if (insert) begin
                room <= room_after_insert;
            end
            if (resolve) begin
                pixel_count <= (resolve_slot.first ? 9'd0 : pixel_count) + 9'd1;
            end
        end
    end

    // Valid bits, cleared when the first pixel of a rectangle is resolved
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 256; entry++) begin
            if (kill) begin
                table_valid[entry] <= resolve_slot.address == 8'(entry);
            end else if (insert && resolve_slot.address == 8'(entry)) begin
                table_valid[entry] <= 1'b1;
            end
        end
    end

    // Inserts not yet seen by the table
    // The inserts of a rectangle stop being forwarded once the first pixel of the next one has
    // been resolved, as the valid bits are cleared then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert_1 <= '0;
            insert_2 <= '0;
        end else begin
            insert_1.live <= insert;
            insert_1.address <= resolve_slot.address;
            insert_1.color <= resolve_slot.color;
            insert_1.index <= new_index;
            insert_1.buffer <= resolve_slot.buffer;
            insert_2 <= insert_1;
            insert_2.live <= insert_1.live & ~kill;
        end
    end

    // Compare stage
    // A read sees only the inserts decided three or more cycles before, so the insert being
    // decided now and the last two are forwarded. While the first pixel of a
    // rectangle is resolved, the valid bits and the last two inserts still belong to the
    // rectangle before, so they are masked.
    logic          taken_early;
    logic          forward_0;
    logic          forward_1;
    logic          forward_2;
    logic          same_color;
    logic [5:0]    entry_index;
    logic          entry_taken;

    assign forward_0 = insert & (resolve_slot.address == compare_slot.address);
    assign forward_1 = insert_1.live & ~kill & (insert_1.address == compare_slot.address);
    assign forward_2 = insert_2.live & ~kill & (insert_2.address == compare_slot.address);

    always_comb begin
        if (forward_0) begin
            same_color = resolve_slot.color == compare_slot.color;
            entry_index = new_index;
        end else if (forward_1) begin
            same_color = insert_1.color == compare_slot.color;
            entry_index = insert_1.index;
        end else if (forward_2) begin
            same_color = insert_2.color == compare_slot.color;
            entry_index = insert_2.index;
        end else begin
            same_color = table_read_data[23:0] == compare_slot.color;
            entry_index = table_read_data[29:24];
        end
    end

    // The first pixel of a rectangle sees an empty table, whatever the valid bits still hold
    assign entry_taken = ~compare_slot.first & ((taken_early & ~kill) | forward_0 | forward_1);

    assign retry = compare_slot.valid & ~overflow_next & entry_taken & ~same_color
                 & (compare_slot.probe != 2'd3);

    // Lookup pipeline
    // A retry holds the compared pixel in the compare stage with the next entry, and takes
    // port 1 from the pixel in the read stage, which stays there and reads in the cycle after.
    // No pixel behind the retry has read data yet, so nothing is replayed. pix_ready comes
    // from a flop, so the pixel accepted in the cycle of a retry waits in the skid slot.
    lookup_slot_t  next_slot;

    assign next_slot = pixel_ready ? input_slot : skid_slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            skid_slot <= '0;
            read_slot <= '0;
            compare_slot <= '0;
            resolve_slot <= '0;
            pixel_ready <= 1'b0;
            taken_early <= 1'b0;
            resolve_taken <= 1'b0;
            resolve_same <= 1'b0;
            resolve_index <= 6'd0;
        end else begin
            if (pixel_ready) begin
                skid_slot <= input_slot;
            end
            pixel_ready <= ~retry;

            if (retry) begin
                compare_slot.address <= retry_address;
                compare_slot.probe <= compare_slot.probe + 2'd1;
                taken_early <= table_valid[retry_address] & ~kill;
            end else begin
                read_slot <= next_slot;
                compare_slot <= read_slot;
                taken_early <= table_valid[read_slot.address] & ~kill;
            end

            resolve_slot <= compare_slot;
            resolve_slot.valid <= compare_slot.valid & ~retry;
            resolve_taken <= entry_taken;
            resolve_same <= same_color;
            resolve_index <= entry_index;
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
                fill_write_buffer <= resolve_slot.buffer;
                fill_write_address <= resolve_slot.first ? 9'd0 : pixel_count;
                fill_write_data <= {2'b00, pixel_index, resolve_slot.color};
            end
            done_pending <= resolve & resolve_slot.last;
            if (resolve && resolve_slot.last) begin
                done_buffer <= resolve_slot.buffer;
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

endmodule
