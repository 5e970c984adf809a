// One rectangle buffer. Port 0 takes the color counter's pixel words while the rectangle
// fills, then the write-back of the engine compressing it, through a two-entry queue whose
// ready is a register. Port 1 reads for whichever feeder or the formatter addresses this
// buffer. A queued write waits while port 1 reads its word in the same cycle.
module rect_buffer #(
    parameter logic INDEX = 1'b0
) (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             fill_write_valid,
    input  logic             fill_write_buffer,
    input  logic [8:0]       fill_write_address,
    input  logic [31:0]      fill_write_data,

    input  logic [3:0]       writeback_valid,
    input  logic [3:0]       writeback_buffer,
    input  logic [3:0][8:0]  writeback_address,
    input  logic [3:0][31:0] writeback_data,
    input  logic [3:0][3:0]  writeback_mask,
    output logic             writeback_ready,

    input  logic [3:0]       feeder_read_valid,
    input  logic [3:0]       feeder_read_buffer,
    input  logic [3:0][8:0]  feeder_read_address,
    input  logic             formatter_read_valid,
    input  logic             formatter_read_buffer,
    input  logic [8:0]       formatter_read_address,
    output logic [31:0]      read_data
);

    logic [3:0]  writeback_select;
    logic        incoming_valid;
    logic        push;
    logic [8:0]  incoming_address;
    logic [31:0] incoming_data;
    logic [3:0]  incoming_mask;

    logic [1:0]  queue_count;
    logic [1:0]  queue_count_next;
    logic [8:0]  head_address;
    logic [31:0] head_data;
    logic [3:0]  head_mask;
    logic [8:0]  tail_address;
    logic [31:0] tail_data;
    logic [3:0]  tail_mask;

    logic        fill_select;
    logic        hold;
    logic        pop;

    logic [3:0]  feeder_select;
    logic        formatter_select;
    logic        port1_valid;
    logic [8:0]  port1_address;
    logic [8:0]  port1_address_next;
    logic        port1_done;

    logic        sram_write_enable;
    logic [3:0]  sram_write_mask;
    logic [8:0]  sram_write_address;
    logic [31:0] sram_write_data;
    logic [31:0] sram_read_data;

    // Write-back of the engine on this buffer
    always_comb begin
        incoming_address = '0;
        incoming_data = '0;
        incoming_mask = '0;
        for (int s = 0; s < 4; s++) begin
            writeback_select[s] = writeback_valid[s] && (writeback_buffer[s] == INDEX);
            if (writeback_select[s]) begin
                incoming_address = incoming_address | writeback_address[s];
                incoming_data = incoming_data | writeback_data[s];
                incoming_mask = incoming_mask | writeback_mask[s];
            end
        end
        incoming_valid = |writeback_select;
    end

    // Port 0
    assign fill_select = fill_write_valid && (fill_write_buffer == INDEX);
    assign hold = port1_valid && (port1_address == head_address);
    assign pop = (queue_count != 2'd0) && !hold && !fill_select;

    assign sram_write_enable = fill_select || pop;
    assign sram_write_mask = fill_select ? 4'hF : head_mask;
    assign sram_write_address = fill_select ? fill_write_address : head_address;
    assign sram_write_data = fill_select ? fill_write_data : head_data;

    // Write-back queue
    assign push = incoming_valid && writeback_ready;

    always_comb begin
        queue_count_next = queue_count;
        if (push && !pop) begin
            queue_count_next = queue_count + 2'd1;
        end else if (pop && !push) begin
            queue_count_next = queue_count - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
            writeback_ready <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            writeback_ready <= queue_count_next != 2'd2;
        end
    end

    always_ff @(posedge clk) begin
        if (pop) begin
            if (queue_count == 2'd2) begin
                head_address <= tail_address;
                head_data <= tail_data;
                head_mask <= tail_mask;
            end else begin
                head_address <= incoming_address;
                head_data <= incoming_data;
                head_mask <= incoming_mask;
            end
        end else if (queue_count == 2'd0 && push) begin
            head_address <= incoming_address;
            head_data <= incoming_data;
            head_mask <= incoming_mask;
        end

        if (push) begin
            tail_address <= incoming_address;
            tail_data <= incoming_data;
            tail_mask <= incoming_mask;
        end
    end

    // Port 1
    always_comb begin
        port1_address_next = '0;
        for (int s = 0; s < 4; s++) begin
            feeder_select[s] = feeder_read_valid[s] && (feeder_read_buffer[s] == INDEX);
            if (feeder_select[s]) begin
                port1_address_next = port1_address_next | feeder_read_address[s];
            end
        end
        formatter_select = formatter_read_valid && (formatter_read_buffer == INDEX);
        if (formatter_select) begin
            port1_address_next = port1_address_next | formatter_read_address;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port1_valid <= 1'b0;
            port1_done <= 1'b0;
        end else begin
            port1_valid <= (|feeder_select) || formatter_select;
            port1_done <= port1_valid;
        end
    end

    always_ff @(posedge clk) begin
        port1_address <= port1_address_next;
        if (port1_done) begin
            read_data <= sram_read_data;
        end
    end

    sram_512x32 u_sram (
        .clk           (clk),
        .write_enable  (sram_write_enable),
        .write_mask    (sram_write_mask),
        .write_address (sram_write_address),
        .write_data    (sram_write_data),
        .read_enable   (port1_valid),
        .read_address  (port1_address),
        .read_data     (sram_read_data)
    );

    // One writer and one reader at a time
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(writeback_select))
        else $error("two engines write one buffer");
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0({feeder_select, formatter_select}))
        else $error("two readers on one buffer");
    assert property (@(posedge clk) disable iff (!rst_n) !(fill_select && queue_count != 2'd0))
        else $error("fill write while write-back is queued");
    assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_count == 2'd2))
        else $error("write-back queue overflow");

endmodule
