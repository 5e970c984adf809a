// caledonia_enc: Tight encoder block, top level
module caledonia_enc #(
    parameter int HASH_HEADS = 32
) (
    input  logic        core_clk,
    input  logic        out_clk,
    input  logic        core_rst_n,
    input  logic        out_rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [31:0] pix_data,
    input  logic        pix_valid,
    output logic        pix_ready,

    output logic [63:0] enc_tdata,
    output logic [7:0]  enc_tkeep,
    output logic        enc_tlast,
    output logic        enc_tuser,
    output logic        enc_tvalid,
    input  logic        enc_tready
);

    // Resets
    logic core_rst_n_sync;
    logic datapath_rst_n;
    logic out_rst_n_sync;
    logic out_rst_core_n;
    logic fifo_read_rst_n;
    logic fifo_write_rst_n;
    logic fifo_write_open;
    logic both_rst_n;

    // Input and configuration
    logic        config_write_valid;
    logic [7:0]  config_write_address;
    logic [23:0] config_write_data;
    logic [3:0]  config_enable;
    logic [6:0]  config_palette_limit;
    logic [9:0]  config_gradient_width;
    logic [3:0]  config_stream_reset;
    logic        config_stream_reset_take;

    logic        fill_buffer_ready;
    logic        fill_buffer;
    logic        rect_start;

    logic        pixel_valid;
    logic        pixel_ready;
    logic [23:0] pixel_color;
    logic        pixel_first;
    logic        pixel_last;
    logic        pixel_buffer;
    logic [9:0]  pixel_width;
    logic [9:0]  pixel_height;
    logic [3:0]  pixel_enable;
    logic [6:0]  pixel_palette_limit;
    logic [9:0]  pixel_gradient_width;
    logic [3:0]  pixel_stream_reset;

    // Color counter
    logic        fill_write_valid;
    logic        fill_write_buffer;
    logic [8:0]  fill_write_address;
    logic [31:0] fill_write_data;

    logic        count_done;
    logic        count_buffer;
    logic [2:0]  count_encoding;
    logic [6:0]  count_colors;
    logic [9:0]  count_width;
    logic [9:0]  count_height;
    logic [3:0]  count_stream_reset;

    logic        palette_read_buffer;
    logic [5:0]  palette_read_index;
    logic [23:0] palette_read_color;

    // Rectangle buffers
    logic [1:0]       buffer_writeback_ready;
    logic [1:0][31:0] buffer_read_data;

    // Scheduler to feeders and engines
    logic [3:0]  engine_start;
    logic        start_buffer;
    logic        start_reset_stream;
    logic        start_stored;
    logic        start_full_color;
    logic [9:0]  start_pixel_count;
    logic [9:0]  start_release_offset;
    logic [1:0]  start_filter;
    logic [9:0]  start_width;
    logic [9:0]  start_height;

    // Feeders
    logic [3:0]       feeder_read_valid;
    logic [3:0]       feeder_read_buffer;
    logic [3:0][8:0]  feeder_read_address;
    logic [3:0]       feeder_valid;
    logic [3:0][7:0]  feeder_data;
    logic [3:0]       feeder_last;
    logic [3:0][9:0]  feeder_pixel;
    logic [3:0]       feeder_finished;

    // Engines
    logic [3:0]       writeback_valid;
    logic [3:0]       writeback_buffer;
    logic [3:0][8:0]  writeback_address;
    logic [3:0][31:0] writeback_data;
    logic [3:0][3:0]  writeback_mask;
    logic [3:0]       writeback_ready;
    logic [3:0]       engine_done;
    logic [3:0][10:0] engine_done_length;
    logic [3:0][9:0]  engine_first_words;
    logic [3:0]       engine_busy;

    // Formatter
    logic        format_valid;
    logic        format_buffer;
    logic [2:0]  format_encoding;
    logic [6:0]  format_colors;
    logic [1:0]  format_stream;
    logic        format_reset;
    logic        format_compressed;
    logic [9:0]  format_first_words;
    logic [10:0] format_length;
    logic        format_take;
    logic        format_free;
    logic        format_free_buffer;

    logic        formatter_read_valid;
    logic        formatter_read_buffer;
    logic [8:0]  formatter_read_address;

    // Output FIFO
    logic        fifo_write_valid;
    logic        fifo_write_ready;
    logic [63:0] fifo_write_data;
    logic [7:0]  fifo_write_keep;
    logic        fifo_write_last;
    logic        fifo_read_valid;
    logic        fifo_read_take;
    logic [63:0] fifo_read_data;
    logic [7:0]  fifo_read_keep;
    logic        fifo_read_last;

    // Scan chains are stitched by the flow
    logic [7:0] unused_scan_in;

    assign scan_out = 8'd0;
    assign unused_scan_in = scan_in;

    // Reset synchronizers
    assign both_rst_n = core_rst_n && out_rst_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n_sync)
    );

    reset_sync u_out_reset (
        .clk       (out_clk),
        .rst_in_n  (out_rst_n),
        .test_mode (test_mode),
        .rst_out_n (out_rst_n_sync)
    );

    reset_sync u_core_out_reset (
        .clk       (core_clk),
        .rst_in_n  (out_rst_n),
        .test_mode (test_mode),
        .rst_out_n (out_rst_core_n)
    );

    reset_handshake u_reset_handshake (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n_sync),
        .out_clk          (out_clk),
        .out_rst_n        (out_rst_n_sync),
        .out_rst_core_n   (out_rst_core_n),
        .test_mode        (test_mode),
        .both_rst_n       (both_rst_n),
        .datapath_rst_n   (datapath_rst_n),
        .fifo_write_rst_n (fifo_write_rst_n),
        .fifo_write_open  (fifo_write_open),
        .fifo_read_rst_n  (fifo_read_rst_n)
    );

    // Input and configuration
    pixel_in u_pixel_in (
        .clk                      (core_clk),
        .rst_n                    (core_rst_n_sync),
        .datapath_rst_n           (datapath_rst_n),
        .pix_data                 (pix_data),
        .pix_valid                (pix_valid),
        .pix_ready                (pix_ready),
        .config_write_valid       (config_write_valid),
        .config_write_address     (config_write_address),
        .config_write_data        (config_write_data),
        .config_enable            (config_enable),
        .config_palette_limit     (config_palette_limit),
        .config_gradient_width    (config_gradient_width),
        .config_stream_reset      (config_stream_reset),
        .config_stream_reset_take (config_stream_reset_take),
        .fill_buffer_ready        (fill_buffer_ready),
        .fill_buffer              (fill_buffer),
        .rect_start               (rect_start),
        .pixel_valid              (pixel_valid),
        .pixel_ready              (pixel_ready),
        .pixel_color              (pixel_color),
        .pixel_first              (pixel_first),
        .pixel_last               (pixel_last),
        .pixel_buffer             (pixel_buffer),
        .pixel_width              (pixel_width),
        .pixel_height             (pixel_height),
        .pixel_enable             (pixel_enable),
        .pixel_palette_limit      (pixel_palette_limit),
        .pixel_gradient_width     (pixel_gradient_width),
        .pixel_stream_reset       (pixel_stream_reset)
    );

    config_regs u_config_regs (
        .clk                      (core_clk),
        .rst_n                    (core_rst_n_sync),
        .scan_en                  (scan_en),
        .config_write_valid       (config_write_valid),
        .config_write_address     (config_write_address),
        .config_write_data        (config_write_data),
        .config_stream_reset_take (config_stream_reset_take),
        .config_enable            (config_enable),
        .config_palette_limit     (config_palette_limit),
        .config_gradient_width    (config_gradient_width),
        .config_stream_reset      (config_stream_reset)
    );

    // Color counter
    color_counter u_color_counter (
        .clk                  (core_clk),
        .rst_n                (datapath_rst_n),
        .scan_en              (scan_en),
        .pixel_valid          (pixel_valid),
        .pixel_ready          (pixel_ready),
        .pixel_color          (pixel_color),
        .pixel_first          (pixel_first),
        .pixel_last           (pixel_last),
        .pixel_buffer         (pixel_buffer),
        .pixel_width          (pixel_width),
        .pixel_height         (pixel_height),
        .pixel_enable         (pixel_enable),
        .pixel_palette_limit  (pixel_palette_limit),
        .pixel_gradient_width (pixel_gradient_width),
        .pixel_stream_reset   (pixel_stream_reset),
        .fill_write_valid     (fill_write_valid),
        .fill_write_buffer    (fill_write_buffer),
        .fill_write_address   (fill_write_address),
        .fill_write_data      (fill_write_data),
        .count_done           (count_done),
        .count_buffer         (count_buffer),
        .count_encoding       (count_encoding),
        .count_colors         (count_colors),
        .count_width          (count_width),
        .count_height         (count_height),
        .count_stream_reset   (count_stream_reset),
        .palette_read_buffer  (palette_read_buffer),
        .palette_read_index   (palette_read_index),
        .palette_read_color   (palette_read_color)
    );

    // Rectangle buffers
    rect_buffer #(.INDEX(1'b0)) u_rect_buffer_0 (
        .clk                    (core_clk),
        .rst_n                  (datapath_rst_n),
        .fill_write_valid       (fill_write_valid),
        .fill_write_buffer      (fill_write_buffer),
        .fill_write_address     (fill_write_address),
        .fill_write_data        (fill_write_data),
        .writeback_valid        (writeback_valid),
        .writeback_buffer       (writeback_buffer),
        .writeback_address      (writeback_address),
        .writeback_data         (writeback_data),
        .writeback_mask         (writeback_mask),
        .writeback_ready        (buffer_writeback_ready[0]),
        .feeder_read_valid      (feeder_read_valid),
        .feeder_read_buffer     (feeder_read_buffer),
        .feeder_read_address    (feeder_read_address),
        .formatter_read_valid   (formatter_read_valid),
        .formatter_read_buffer  (formatter_read_buffer),
        .formatter_read_address (formatter_read_address),
        .read_data              (buffer_read_data[0])
    );

    rect_buffer #(.INDEX(1'b1)) u_rect_buffer_1 (
        .clk                    (core_clk),
        .rst_n                  (datapath_rst_n),
        .fill_write_valid       (fill_write_valid),
        .fill_write_buffer      (fill_write_buffer),
        .fill_write_address     (fill_write_address),
        .fill_write_data        (fill_write_data),
        .writeback_valid        (writeback_valid),
        .writeback_buffer       (writeback_buffer),
        .writeback_address      (writeback_address),
        .writeback_data         (writeback_data),
        .writeback_mask         (writeback_mask),
        .writeback_ready        (buffer_writeback_ready[1]),
        .feeder_read_valid      (feeder_read_valid),
        .feeder_read_buffer     (feeder_read_buffer),
        .feeder_read_address    (feeder_read_address),
        .formatter_read_valid   (formatter_read_valid),
        .formatter_read_buffer  (formatter_read_buffer),
        .formatter_read_address (formatter_read_address),
        .read_data              (buffer_read_data[1])
    );

    // Each engine hears the ready of the buffer it writes
    assign writeback_ready[0] = buffer_writeback_ready[writeback_buffer[0]];
    assign writeback_ready[1] = buffer_writeback_ready[writeback_buffer[1]];
    assign writeback_ready[2] = buffer_writeback_ready[writeback_buffer[2]];
    assign writeback_ready[3] = buffer_writeback_ready[writeback_buffer[3]];

    // Scheduler
    rect_scheduler u_scheduler (
        .clk                  (core_clk),
        .rst_n                (datapath_rst_n),
        .fill_buffer_ready    (fill_buffer_ready),
        .fill_buffer          (fill_buffer),
        .rect_start           (rect_start),
        .count_done           (count_done),
        .count_buffer         (count_buffer),
        .count_encoding       (count_encoding),
        .count_colors         (count_colors),
        .count_width          (count_width),
        .count_height         (count_height),
        .count_stream_reset   (count_stream_reset),
        .engine_start         (engine_start),
        .start_buffer         (start_buffer),
        .start_reset_stream   (start_reset_stream),
        .start_stored         (start_stored),
        .start_full_color     (start_full_color),
        .start_pixel_count    (start_pixel_count),
        .start_release_offset (start_release_offset),
        .start_filter         (start_filter),
        .start_width          (start_width),
        .start_height         (start_height),
        .engine_done          (engine_done),
        .engine_done_length   (engine_done_length),
        .engine_first_words   (engine_first_words),
        .engine_busy          (engine_busy),
        .format_valid         (format_valid),
        .format_buffer        (format_buffer),
        .format_encoding      (format_encoding),
        .format_colors        (format_colors),
        .format_stream        (format_stream),
        .format_reset         (format_reset),
        .format_compressed    (format_compressed),
        .format_first_words   (format_first_words),
        .format_length        (format_length),
        .format_take          (format_take),
        .format_free          (format_free),
        .format_free_buffer   (format_free_buffer)
    );

    // Feeders
    stream_feeder u_feeder_0 (
        .clk              (core_clk),
        .rst_n            (datapath_rst_n),
        .start            (engine_start[0]),
        .start_buffer     (start_buffer),
        .start_filter     (start_filter),
        .start_width      (start_width),
        .start_height     (start_height),
        .read_valid       (feeder_read_valid[0]),
        .read_buffer      (feeder_read_buffer[0]),
        .read_address     (feeder_read_address[0]),
        .buffer_read_data (buffer_read_data),
        .in_valid         (feeder_valid[0]),
        .in_data          (feeder_data[0]),
        .in_last          (feeder_last[0]),
        .feeder_pixel     (feeder_pixel[0]),
        .feeder_finished  (feeder_finished[0])
    );

    stream_feeder u_feeder_1 (
        .clk              (core_clk),
        .rst_n            (datapath_rst_n),
        .start            (engine_start[1]),
        .start_buffer     (start_buffer),
        .start_filter     (start_filter),
        .start_width      (start_width),
        .start_height     (start_height),
        .read_valid       (feeder_read_valid[1]),
        .read_buffer      (feeder_read_buffer[1]),
        .read_address     (feeder_read_address[1]),
        .buffer_read_data (buffer_read_data),
        .in_valid         (feeder_valid[1]),
        .in_data          (feeder_data[1]),
        .in_last          (feeder_last[1]),
        .feeder_pixel     (feeder_pixel[1]),
        .feeder_finished  (feeder_finished[1])
    );

    stream_feeder u_feeder_2 (
        .clk              (core_clk),
        .rst_n            (datapath_rst_n),
        .start            (engine_start[2]),
        .start_buffer     (start_buffer),
        .start_filter     (start_filter),
        .start_width      (start_width),
        .start_height     (start_height),
        .read_valid       (feeder_read_valid[2]),
        .read_buffer      (feeder_read_buffer[2]),
        .read_address     (feeder_read_address[2]),
        .buffer_read_data (buffer_read_data),
        .in_valid         (feeder_valid[2]),
        .in_data          (feeder_data[2]),
        .in_last          (feeder_last[2]),
        .feeder_pixel     (feeder_pixel[2]),
        .feeder_finished  (feeder_finished[2])
    );

    stream_feeder u_feeder_3 (
        .clk              (core_clk),
        .rst_n            (datapath_rst_n),
        .start            (engine_start[3]),
        .start_buffer     (start_buffer),
        .start_filter     (start_filter),
        .start_width      (start_width),
        .start_height     (start_height),
        .read_valid       (feeder_read_valid[3]),
        .read_buffer      (feeder_read_buffer[3]),
        .read_address     (feeder_read_address[3]),
        .buffer_read_data (buffer_read_data),
        .in_valid         (feeder_valid[3]),
        .in_data          (feeder_data[3]),
        .in_last          (feeder_last[3]),
        .feeder_pixel     (feeder_pixel[3]),
        .feeder_finished  (feeder_finished[3])
    );

    // Deflate engines
    deflate_engine #(.HASH_HEADS(HASH_HEADS)) u_engine_0 (
        .clk                  (core_clk),
        .rst_n                (datapath_rst_n),
        .scan_en              (scan_en),
        .start                (engine_start[0]),
        .start_buffer         (start_buffer),
        .start_reset_stream   (start_reset_stream),
        .start_stored         (start_stored),
        .start_full_color     (start_full_color),
        .start_pixel_count    (start_pixel_count),
        .start_release_offset (start_release_offset),
        .in_valid             (feeder_valid[0]),
        .in_data              (feeder_data[0]),
        .in_last              (feeder_last[0]),
        .feeder_pixel         (feeder_pixel[0]),
        .feeder_finished      (feeder_finished[0]),
        .writeback_valid      (writeback_valid[0]),
        .writeback_buffer     (writeback_buffer[0]),
        .writeback_address    (writeback_address[0]),
        .writeback_data       (writeback_data[0]),
        .writeback_mask       (writeback_mask[0]),
        .writeback_ready      (writeback_ready[0]),
        .done                 (engine_done[0]),
        .done_length          (engine_done_length[0]),
        .done_first_words     (engine_first_words[0]),
        .busy                 (engine_busy[0])
    );

    deflate_engine #(.HASH_HEADS(HASH_HEADS)) u_engine_1 (
        .clk                  (core_clk),
        .rst_n                (datapath_rst_n),
        .scan_en              (scan_en),
        .start                (engine_start[1]),
        .start_buffer         (start_buffer),
        .start_reset_stream   (start_reset_stream),
        .start_stored         (start_stored),
        .start_full_color     (start_full_color),
        .start_pixel_count    (start_pixel_count),
        .start_release_offset (start_release_offset),
        .in_valid             (feeder_valid[1]),
        .in_data              (feeder_data[1]),
        .in_last              (feeder_last[1]),
        .feeder_pixel         (feeder_pixel[1]),
        .feeder_finished      (feeder_finished[1]),
        .writeback_valid      (writeback_valid[1]),
        .writeback_buffer     (writeback_buffer[1]),
        .writeback_address    (writeback_address[1]),
        .writeback_data       (writeback_data[1]),
        .writeback_mask       (writeback_mask[1]),
        .writeback_ready      (writeback_ready[1]),
        .done                 (engine_done[1]),
        .done_length          (engine_done_length[1]),
        .done_first_words     (engine_first_words[1]),
        .busy                 (engine_busy[1])
    );

    deflate_engine #(.HASH_HEADS(HASH_HEADS)) u_engine_2 (
        .clk                  (core_clk),
        .rst_n                (datapath_rst_n),
        .scan_en              (scan_en),
        .start                (engine_start[2]),
        .start_buffer         (start_buffer),
        .start_reset_stream   (start_reset_stream),
        .start_stored         (start_stored),
        .start_full_color     (start_full_color),
        .start_pixel_count    (start_pixel_count),
        .start_release_offset (start_release_offset),
        .in_valid             (feeder_valid[2]),
        .in_data              (feeder_data[2]),
        .in_last              (feeder_last[2]),
        .feeder_pixel         (feeder_pixel[2]),
        .feeder_finished      (feeder_finished[2]),
        .writeback_valid      (writeback_valid[2]),
        .writeback_buffer     (writeback_buffer[2]),
        .writeback_address    (writeback_address[2]),
        .writeback_data       (writeback_data[2]),
        .writeback_mask       (writeback_mask[2]),
        .writeback_ready      (writeback_ready[2]),
        .done                 (engine_done[2]),
        .done_length          (engine_done_length[2]),
        .done_first_words     (engine_first_words[2]),
        .busy                 (engine_busy[2])
    );

    deflate_engine #(.HASH_HEADS(HASH_HEADS)) u_engine_3 (
        .clk                  (core_clk),
        .rst_n                (datapath_rst_n),
        .scan_en              (scan_en),
        .start                (engine_start[3]),
        .start_buffer         (start_buffer),
        .start_reset_stream   (start_reset_stream),
        .start_stored         (start_stored),
        .start_full_color     (start_full_color),
        .start_pixel_count    (start_pixel_count),
        .start_release_offset (start_release_offset),
        .in_valid             (feeder_valid[3]),
        .in_data              (feeder_data[3]),
        .in_last              (feeder_last[3]),
        .feeder_pixel         (feeder_pixel[3]),
        .feeder_finished      (feeder_finished[3]),
        .writeback_valid      (writeback_valid[3]),
        .writeback_buffer     (writeback_buffer[3]),
        .writeback_address    (writeback_address[3]),
        .writeback_data       (writeback_data[3]),
        .writeback_mask       (writeback_mask[3]),
        .writeback_ready      (writeback_ready[3]),
        .done                 (engine_done[3]),
        .done_length          (engine_done_length[3]),
        .done_first_words     (engine_first_words[3]),
        .busy                 (engine_busy[3])
    );

    // Formatter and output
    tight_formatter u_formatter (
        .clk                 (core_clk),
        .rst_n               (datapath_rst_n),
        .format_valid        (format_valid),
        .format_buffer       (format_buffer),
        .format_encoding     (format_encoding),
        .format_colors       (format_colors),
        .format_stream       (format_stream),
        .format_reset        (format_reset),
        .format_compressed   (format_compressed),
        .format_first_words  (format_first_words),
        .format_length       (format_length),
        .format_take         (format_take),
        .format_free         (format_free),
        .format_free_buffer  (format_free_buffer),
        .palette_read_buffer (palette_read_buffer),
        .palette_read_index  (palette_read_index),
        .palette_read_color  (palette_read_color),
        .read_valid          (formatter_read_valid),
        .read_buffer         (formatter_read_buffer),
        .read_address        (formatter_read_address),
        .buffer_read_data    (buffer_read_data),
        .fifo_write_valid    (fifo_write_valid),
        .fifo_write_data     (fifo_write_data),
        .fifo_write_keep     (fifo_write_keep),
        .fifo_write_last     (fifo_write_last),
        .fifo_write_ready    (fifo_write_ready)
    );

    output_fifo u_output_fifo (
        .write_clk   (core_clk),
        .write_rst_n (fifo_write_rst_n),
        .write_open  (fifo_write_open),
        .write_valid (fifo_write_valid),
        .write_ready (fifo_write_ready),
        .write_data  (fifo_write_data),
        .write_keep  (fifo_write_keep),
        .write_last  (fifo_write_last),
        .read_clk    (out_clk),
        .read_rst_n  (fifo_read_rst_n),
        .read_valid  (fifo_read_valid),
        .read_take   (fifo_read_take),
        .read_data   (fifo_read_data),
        .read_keep   (fifo_read_keep),
        .read_last   (fifo_read_last)
    );

    // The FIFO's read side changes only at out_clk edges, apart from the output reset
    always @(fifo_read_rst_n or fifo_read_valid) begin
        if (!test_mode && out_rst_n)
            assert (out_clk) else $error("FIFO read side changed between out_clk edges");
    end

    enc_out u_enc_out (
        .clk             (out_clk),
        .rst_n           (out_rst_n_sync),
        .fifo_read_rst_n (fifo_read_rst_n),
        .fifo_valid      (fifo_read_valid),
        .fifo_take       (fifo_read_take),
        .fifo_data       (fifo_read_data),
        .fifo_keep       (fifo_read_keep),
        .fifo_last       (fifo_read_last),
        .enc_tdata       (enc_tdata),
        .enc_tkeep       (enc_tkeep),
        .enc_tlast       (enc_tlast),
        .enc_tuser       (enc_tuser),
        .enc_tvalid      (enc_tvalid),
        .enc_tready      (enc_tready)
    );

endmodule
