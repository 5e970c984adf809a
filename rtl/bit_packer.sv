// Bit packer: variable-length beats in, whole bytes out, least significant bit first
module bit_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        beat_valid,
    input  logic [35:0] beat_bits,
    input  logic [5:0]  beat_size,
    input  logic        beat_align,
    input  logic        beat_final,
    output logic        packed_valid,
    output logic [39:0] packed_bytes,
    output logic [2:0]  packed_count,
    output logic        packed_final
);

    logic [6:0]  held_bits;
    logic [2:0]  held_size;
    logic [46:0] joined;
    logic [5:0]  total;
    logic [5:0]  total_aligned;
    logic [2:0]  byte_count;
    logic [6:0]  leftover;

    // Bits above a beat's size are zero, and so are held bits above the held size
    assign joined = ({11'd0, beat_bits} << held_size) | {40'd0, held_bits};
    assign total = beat_size + {3'd0, held_size};
    assign total_aligned = beat_align ? ((total + 6'd7) & 6'b111000) : total;
    assign byte_count = total_aligned[5:3];
    assign leftover = 7'(joined >> {byte_count, 3'b000});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_bits <= '0;
            held_size <= '0;
            packed_valid <= 1'b0;
        end else begin
            packed_valid <= beat_valid;
            if (beat_valid) begin
                held_bits <= leftover;
                held_size <= total_aligned[2:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_valid) begin
            packed_bytes <= joined[39:0];
            packed_count <= byte_count;
            packed_final <= beat_final;
        end
    end

endmodule
