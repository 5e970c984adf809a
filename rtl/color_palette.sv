// Two banks of 64 palette colors, one for each rectangle buffer, and their read port. The
// color counter writes an entry when it gives a new color its index, and the formatter reads
// the palette back while the other bank is being filled. The module is kept whole through
// synthesis so that placement can hold its registers and read multiplexer together.
module color_palette (
    input  logic        clk,
    input  logic        scan_en,

    input  logic        write_enable,
    input  logic        write_buffer,
    input  logic [5:0]  write_index,
    input  logic [23:0] write_color,

    input  logic        read_buffer,
    input  logic [5:0]  read_index,
    output logic [23:0] read_color
);

    // Banks
    // The entries of a bank share a clock gate in groups of 2**GROUP_BITS, opened by a write
    // into the group, and each entry loads only when the write names it. One gate for each
    // entry gave 128 small clock trees over the same area, which global routing could not fit.
    localparam int GROUP_BITS = 4;
    localparam int GROUP_SIZE = 1 << GROUP_BITS;

    logic [23:0] palette [2][64];

    for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
        for (genvar group = 0; group < 64 / GROUP_SIZE; group++) begin : gen_group
            logic group_clock;
            logic group_write;

            assign group_write = write_enable & (write_buffer == 1'(bank))
                & (write_index[5:GROUP_BITS] == (6 - GROUP_BITS)'(group));

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (group_write),
                .test_enable (scan_en),
                .gated_clk   (group_clock)
            );

            for (genvar slot = 0; slot < GROUP_SIZE; slot++) begin : gen_entry
                logic [23:0] entry_color;

                always_ff @(posedge group_clock) begin
                    if (write_index[GROUP_BITS-1:0] == GROUP_BITS'(slot)) begin
                        entry_color <= write_color;
                    end
                end

                assign palette[bank][group * GROUP_SIZE + slot] = entry_color;
            end
        end
    end

    // Read port
    // The index is registered again beside the multiplexer and the color leaves from a
    // register, so the color comes two cycles after the index.
    logic       index_buffer;
    logic [5:0] index;

    always_ff @(posedge clk) begin
        index_buffer <= read_buffer;
        index <= read_index;
        read_color <= palette[index_buffer][index];
    end

endmodule
