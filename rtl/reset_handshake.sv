// Reset requests between the core and output domains. Either reset holds the core data path
// and clears both output FIFO pointers. The output side holds its read side (read_held) on an
// output reset or on the core's request, and lets it go once it sees the core's echo of the
// held state. The core's view of read_held holds the write pointer clear, and the data path
// held, while it shows the read side held, so an echo of held says that the pointer is clear
// and stays clear until the core sees the read side running again.
module reset_handshake (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic out_clk,
    input  logic out_rst_n,
    input  logic out_rst_core_n,
    input  logic test_mode,
    input  logic both_rst_n,

    output logic datapath_rst_n,
    output logic fifo_write_rst_n,
    output logic fifo_write_open,
    output logic fifo_read_rst_n
);

    logic reset_pending;
    logic flush_request;
    logic held_echo;
    logic datapath_held;
    logic read_held_seen;
    logic pending_next;

    logic read_held;
    logic request_seen;
    logic held_echo_seen;

    // Core side
    // An output reset, through its own synchronizer on core_clk, sets the core's view of the
    // read side to held and clears the echo at once. Every echo that the output side sees after
    // the reset is then made from a view taken after it, and the core never runs the data path
    // on a view of the read side running from before it. A core reset leaves the view and the
    // echo alone, and only holds the data path with a request pending. The first handshake that
    // the core sees holding the read side takes that request, since the write pointer has been
    // clear since and no word has gone in.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_read_state_sync (
        .clk      (core_clk),
        .rst_n    (out_rst_core_n),
        .data_in  (read_held),
        .data_out (read_held_seen)
    );

    assign pending_next = reset_pending && !read_held_seen;

    always_ff @(posedge core_clk)
        flush_request <= pending_next;

    always_ff @(posedge core_clk or negedge out_rst_core_n) begin
        if (!out_rst_core_n)
            held_echo <= 1'b0;
        else
            held_echo <= read_held_seen;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_pending <= 1'b1;
            datapath_held <= 1'b1;
        end else begin
            reset_pending <= pending_next;
            datapath_held <= pending_next || read_held_seen;
        end
    end

    assign fifo_write_open = !datapath_held;

    // Output side
    // The request's synchronizer needs no reset, since read_held ignores it while it is held,
    // and the core drops it before the echo can let the read side go.
    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (out_clk),
        .rst_n    (1'b1),
        .data_in  (flush_request),
        .data_out (request_seen)
    );

    sync_2ff #(
        .WIDTH (1)
    ) u_echo_sync (
        .clk      (out_clk),
        .rst_n    (out_rst_n),
        .data_in  (held_echo),
        .data_out (held_echo_seen)
    );

    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n)
            read_held <= 1'b1;
        else
            read_held <= read_held ? !held_echo_seen : request_seen;
    end

    // In test mode the pins act on the registers directly, so scan controls them
    assign datapath_rst_n = test_mode ? both_rst_n : !datapath_held;
    assign fifo_write_rst_n = test_mode ? both_rst_n : !read_held_seen;
    assign fifo_read_rst_n = test_mode ? both_rst_n : !read_held;

endmodule
