// Window compare of the match loop and the select between its two outcomes

// We keep this module apart until mapping is done, so that synthesis maps the compare and the mux
// for delay. Inside the engine the window data would look early, and the path would be mapped
// for area with small cells.
(* keep_hierarchy *)
module match_select #(
    parameter int WIDTH = 1
) (
    input  logic [31:0]      window_data,
    input  logic [7:0]       compare_byte,
    input  logic [3:0]       lane_select,
    input  logic [WIDTH-1:0] hit_value,
    input  logic [WIDTH-1:0] miss_value,
    output logic [WIDTH-1:0] value
);

    logic [3:0] lane_equal;
    logic       hit;

    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            lane_equal[lane] = window_data[8*lane +: 8] == compare_byte;
        end
    end

    assign hit = |(lane_equal & lane_select);
    assign value = hit ? hit_value : miss_value;

endmodule
