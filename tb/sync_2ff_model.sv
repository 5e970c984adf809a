// Bench model of sync_2ff for the reset path bench. A bit that changed less than a window
// before a rising edge, and after the edge before it, is taken as its old or its new value at
// random, as a real first stage may resolve either way. The next edge takes the new value.
// The window is 2 ns unless +sync_window_ns= sets it.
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
    logic [WIDTH-1:0] previous;
    realtime          changed [WIDTH];
    realtime          last_edge = -1000.0;
    real              window;

    initial begin
        if (!$value$plusargs("sync_window_ns=%f", window))
            window = 2.0;
        previous = data_in;
        for (int i = 0; i < WIDTH; i++)
            changed[i] = -1000.0;
    end

    always @(data_in) begin
        for (int i = 0; i < WIDTH; i++)
            if (data_in[i] !== previous[i])
                changed[i] = $realtime;
        previous = data_in;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= RESET_VALUE;
            data_out <= RESET_VALUE;
        end else begin
            for (int i = 0; i < WIDTH; i++)
                if (changed[i] > last_edge && $realtime - changed[i] < window && $urandom_range(1) == 1)
                    stage1[i] <= !data_in[i];
                else
                    stage1[i] <= data_in[i];
            data_out <= stage1;
        end
        last_edge = $realtime;
    end

endmodule
