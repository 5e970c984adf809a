// Output FIFO from the formatter (core_clk) to enc_out (out_clk)
// Sixteen beats held in flops, with Gray-coded pointers that cross through two-flop
// synchronizers. Each side's reset comes from the reset handshake, which clears the write
// pointer only while the read side is held, and write_open stays low until both sides run.
module output_fifo (
    input  logic        write_clk,
    input  logic        write_rst_n,
    input  logic        write_open,
    input  logic        write_valid,
    output logic        write_ready,
    input  logic [63:0] write_data,
    input  logic [7:0]  write_keep,
    input  logic        write_last,

    input  logic        read_clk,
    input  logic        read_rst_n,
    output logic        read_valid,
    input  logic        read_take,
    output logic [63:0] read_data,
    output logic [7:0]  read_keep,
    output logic        read_last
);

    logic [72:0] entry [16];

    logic [4:0] write_pointer;
    logic [4:0] write_pointer_gray;
    logic [4:0] write_pointer_next;
    logic [4:0] read_pointer_synced;
    logic       write;

    logic [4:0] read_pointer;
    logic [4:0] read_pointer_gray;
    logic [4:0] read_pointer_next;
    logic [4:0] write_pointer_synced;
    logic       read;

    // Write side
    assign write_ready = write_open && (write_pointer_gray != {~read_pointer_synced[4:3], read_pointer_synced[2:0]});
    assign write = write_valid && write_ready;
    assign write_pointer_next = write_pointer + 5'd1;

    always_ff @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            write_pointer <= '0;
            write_pointer_gray <= '0;
        end else if (write) begin
            write_pointer <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    always_ff @(posedge write_clk) begin
        if (write) begin
            entry[write_pointer[3:0]] <= {write_last, write_keep, write_data};
        end
    end

    sync_2ff #(.WIDTH(5)) u_read_pointer_sync (
        .clk      (write_clk),
        .rst_n    (write_rst_n),
        .data_in  (read_pointer_gray),
        .data_out (read_pointer_synced)
    );

    // Read side
    assign read_valid = read_pointer_gray != write_pointer_synced;
    assign read = read_valid && read_take;
    assign read_pointer_next = read_pointer + 5'd1;
    assign {read_last, read_keep, read_data} = entry[read_pointer[3:0]];

    always_ff @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= '0;
            read_pointer_gray <= '0;
        end else if (read) begin
            read_pointer <= read_pointer_next;
            read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    sync_2ff #(.WIDTH(5)) u_write_pointer_sync (
        .clk      (read_clk),
        .rst_n    (read_rst_n),
        .data_in  (write_pointer_gray),
        .data_out (write_pointer_synced)
    );

endmodule
