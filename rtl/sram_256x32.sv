// 256 x 32 two-port SRAM: port 0 writes with byte masks or reads, port 1 reads
module sram_256x32 (
    input  logic        clk,
    input  logic        port0_enable,
    input  logic        port0_write,
    input  logic [3:0]  port0_mask,
    input  logic [7:0]  port0_address,
    input  logic [31:0] port0_write_data,
    output logic [31:0] port0_read_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~port0_enable),
        .web0   (~port0_write),
        .wmask0 (port0_mask),
        .addr0  (port0_address),
        .din0   (port0_write_data),
        .dout0  (port0_read_data),
        .clk1   (clk),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

endmodule
