// The Huffman encoder turns a token group (a match, a match and one literal, or up to three
// literals) into one beat of at most 36 bits in sending order, first bit in bit 0, with the fixed
// codes. The first stage forms the codes and extra bits as five fields, the second adds up their
// offsets and the third places them.
module huffman_encoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        group_valid,
    input  logic        group_match,
    input  logic [7:0]  group_length,
    input  logic [10:0] group_distance,
    input  logic [1:0]  group_literal_count,
    input  logic [23:0] group_literals,
    input  logic        group_last,
    output logic        beat_valid,
    output logic [35:0] beat_bits,
    output logic [5:0]  beat_size,
    output logic        beat_last
);

    localparam int FIELDS = 5;

    function automatic logic [7:0] reverse8(input logic [7:0] value);
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            reverse8[bit_index] = value[7 - bit_index];
        end
    endfunction

    // Huffman codes are sent most significant bit first, so they are stored reversed
    function automatic logic [8:0] literal_code(input logic [7:0] value);
        if (value < 8'd144) begin
            return {1'b0, reverse8(value + 8'h30)};
        end
        return {reverse8(value), 1'b1};
    endfunction

    function automatic logic [3:0] literal_size(input logic [7:0] value);
        return (value < 8'd144) ? 4'd8 : 4'd9;
    endfunction

    // Length symbol and extra bits
    // The length arrives minus 3, so 255 is the length 258 with its own symbol.
    logic [2:0] length_extra_size;
    logic [4:0] length_symbol;
    logic [4:0] length_extra;
    logic [7:0] length_code;
    logic [3:0] length_code_size;

    always_comb begin
        if (group_length == 8'd255) begin
            length_extra_size = 3'd0;
        end else if (group_length[7]) begin
            length_extra_size = 3'd5;
        end else if (group_length[6]) begin
            length_extra_size = 3'd4;
        end else if (group_length[5]) begin
            length_extra_size = 3'd3;
        end else if (group_length[4]) begin
            length_extra_size = 3'd2;
        end else if (group_length[3]) begin
            length_extra_size = 3'd1;
        end else begin
            length_extra_size = 3'd0;
        end

        if (group_length == 8'd255) begin
            length_symbol = 5'd29;
        end else if (length_extra_size == 3'd0) begin
            length_symbol = group_length[4:0] + 5'd1;
        end else begin
            length_symbol = {length_extra_size, 2'b00} + 5'd5 + {3'd0, 2'(group_length >> length_extra_size)};
        end

        length_extra = group_length[4:0] & ((5'd1 << length_extra_size) - 5'd1);

        if (length_symbol < 5'd24) begin
            length_code = reverse8({2'b00, length_symbol, 1'b0});
            length_code_size = 4'd7;
        end else begin
            length_code = reverse8(8'hC0 + {3'd0, length_symbol} - 8'd24);
            length_code_size = 4'd8;
        end
    end

    // Distance symbol and extra bits
    logic [3:0]  distance_extra_size;
    logic [4:0]  distance_symbol;
    logic [8:0]  distance_extra;

    always_comb begin
        distance_extra_size = 4'd0;
        for (int bit_index = 2; bit_index < 11; bit_index++) begin
            if (group_distance[bit_index]) begin
                distance_extra_size = 4'(bit_index - 1);
            end
        end

        if (distance_extra_size == 4'd0) begin
            distance_symbol = {3'd0, group_distance[1:0]};
        end else begin
            distance_symbol = {distance_extra_size, 1'b0} + 5'd2 + {4'd0, 1'(group_distance >> distance_extra_size)};
        end

        distance_extra = group_distance[8:0] & ((9'd1 << distance_extra_size) - 9'd1);
    end

    // Fields
    logic [8:0] field_next [FIELDS];
    logic [3:0] size_next [FIELDS];
    logic [8:0] literal_first;
    logic [3:0] literal_first_size;

    assign literal_first = literal_code(group_literals[7:0]);
    assign literal_first_size = group_literal_count != 2'd0 ? literal_size(group_literals[7:0]) : 4'd0;

    always_comb begin
        if (group_match) begin
            field_next[0] = {1'b0, length_code};
            size_next[0] = length_code_size;
            field_next[1] = {4'd0, length_extra};
            size_next[1] = {1'b0, length_extra_size};
            field_next[2] = {1'b0, reverse8({distance_symbol, 3'b000})};
            size_next[2] = 4'd5;
            field_next[3] = distance_extra;
            size_next[3] = distance_extra_size;
            field_next[4] = literal_first;
            size_next[4] = literal_first_size;
        end else begin
            field_next[0] = literal_first;
            size_next[0] = literal_first_size;
            field_next[1] = literal_code(group_literals[15:8]);
            size_next[1] = group_literal_count >= 2'd2 ? literal_size(group_literals[15:8]) : 4'd0;
            field_next[2] = literal_code(group_literals[23:16]);
            size_next[2] = group_literal_count == 2'd3 ? literal_size(group_literals[23:16]) : 4'd0;
            field_next[3] = '0;
            size_next[3] = 4'd0;
            field_next[4] = '0;
            size_next[4] = 4'd0;
        end
    end

    // Code stage
    logic       code_valid;
    logic       code_last;
    logic [8:0] code_field [FIELDS];
    logic [3:0] code_size [FIELDS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_valid <= 1'b0;
        end else begin
            code_valid <= group_valid;
        end
    end

    // A field past the group's count is zeroed, so the fields can simply be ORed together later
    always_ff @(posedge clk) begin
        if (group_valid) begin
            code_last <= group_last;
            for (int field = 0; field < FIELDS; field++) begin
                code_field[field] <= size_next[field] != 4'd0 ? field_next[field] : 9'd0;
                code_size[field] <= size_next[field];
            end
        end
    end

    // Offset stage
    logic       offset_valid;
    logic       offset_last;
    logic [8:0] offset_field [FIELDS];
    logic [5:0] offset [FIELDS];
    logic [5:0] offset_total;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_valid <= 1'b0;
        end else begin
            offset_valid <= code_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (code_valid) begin
            offset_last <= code_last;
            offset_field <= code_field;
            offset[0] <= 6'd0;
            offset[1] <= {2'd0, code_size[0]};
            offset[2] <= {2'd0, code_size[0]} + {2'd0, code_size[1]};
            offset[3] <= {2'd0, code_size[0]} + {2'd0, code_size[1]} + {2'd0, code_size[2]};
            offset[4] <= {2'd0, code_size[0]} + {2'd0, code_size[1]} + {2'd0, code_size[2]} + {2'd0, code_size[3]};
            offset_total <= {2'd0, code_size[0]} + {2'd0, code_size[1]} + {2'd0, code_size[2]} + {2'd0, code_size[3]} + {2'd0, code_size[4]};
        end
    end

    // Placement stage
    logic [35:0] placed;

    always_comb begin
        placed = '0;
        for (int field = 0; field < FIELDS; field++) begin
            placed = placed | ({27'd0, offset_field[field]} << offset[field]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= offset_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (offset_valid) begin
            beat_bits <= placed;
            beat_size <= offset_total;
            beat_last <= offset_last;
        end
    end

endmodule
