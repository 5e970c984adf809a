// Two-flop synchronizer; its reset sets both stages to RESET_VALUE
module sync_2ff #(
    parameter int WIDTH = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] data_in,
    output logic [WIDTH-1:0] data_out
);

    logic [WIDTH-1:0] stage1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            data_out <= RESET_VALUE;
        end else begin
            stage1 <= data_in;
            data_out <= stage1;
        end
    end

endmodule
