// Configuration registers, held at their clamped values, and the waiting stream-reset requests
module config_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        config_write_valid,
    input  logic [7:0]  config_write_address,
    input  logic [23:0] config_write_data,
    input  logic        config_stream_reset_take,

    output logic [3:0]  config_enable,
    output logic [6:0]  config_palette_limit,
    output logic [9:0]  config_gradient_width,
    output logic [3:0]  config_stream_reset
);

    localparam logic [7:0] ADDRESS_ENABLE = 8'h00;
    localparam logic [7:0] ADDRESS_PALETTE_LIMIT = 8'h01;
    localparam logic [7:0] ADDRESS_GRADIENT_WIDTH = 8'h02;
    localparam logic [7:0] ADDRESS_STREAM_RESET = 8'h03;

    logic       register_clock;
    logic [6:0] limit_value;
    logic [9:0] width_value;
    logic [6:0] limit_clamped;
    logic [9:0] width_clamped;

    // The gate also opens during reset. A simulator that starts with the reset already low sees
    // no edge on it, so the registers take their reset values at a clock edge instead.
    clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (config_write_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (register_clock)
    );

    // Clamping
    assign limit_value = config_write_data[6:0];
    assign width_value = config_write_data[9:0];

    always_comb begin
        if (limit_value < 7'd3) begin
            limit_clamped = 7'd2;
        end else if (limit_value > 7'd64) begin
            limit_clamped = 7'd64;
        end else begin
            limit_clamped = limit_value;
        end
        if (width_value > 10'd96) begin
            width_clamped = 10'd96;
        end else begin
            width_clamped = width_value;
        end
    end

    always_ff @(posedge register_clock or negedge rst_n) begin
        if (!rst_n) begin
            config_enable <= 4'hF;
            config_palette_limit <= 7'd64;
            config_gradient_width <= 10'd96;
        end else begin
            case (config_write_address)
                ADDRESS_ENABLE: config_enable <= config_write_data[3:0];
                ADDRESS_PALETTE_LIMIT: config_palette_limit <= limit_clamped;
                ADDRESS_GRADIENT_WIDTH: config_gradient_width <= width_clamped;
                default: ;
            endcase
        end
    end

    // Stream-reset requests wait until a rectangle header takes them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_stream_reset <= 4'd0;
        end else if (config_stream_reset_take) begin
            config_stream_reset <= 4'd0;
        end else if (config_write_valid && config_write_address == ADDRESS_STREAM_RESET) begin
            config_stream_reset <= config_stream_reset | config_write_data[3:0];
        end
    end

endmodule
