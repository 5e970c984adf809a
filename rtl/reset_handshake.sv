// Reset requests between the core and output domains. Either reset holds the core data path
// and clears both output FIFO pointers. The output side steps {read_held, read_armed} through
// 00, 10, 11 and 01, and the core echoes each state that it has seen one edge later, once it
// has acted on it. The output side takes a step only when the echo matches its present state,
// and the read side lets go (11 to 01) only on an echo of 11, which the core gives with the
// write pointer held clear since it saw 10.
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
    logic write_cleared;
    logic held_echo;
    logic armed_echo;
    logic datapath_held;
    logic read_held_seen;
    logic read_armed_seen;
    logic pending_next;

    logic read_held;
    logic read_armed;
    logic request_seen;
    logic held_echo_seen;
    logic armed_echo_seen;
    logic echo_matches;

    // Core side
    // An output reset, through its own synchronizer on core_clk, sets the core's view of the
    // read state to 10 and its echo to 00 at once, so no echo of a state from before the reset
    // is left on its way to the output side. A core reset leaves the view, the echo and the
    // write pointer's clear alone, and only holds the data path with a request pending. A
    // handshake that the core sees holding the read side takes that request, since it emptied
    // the FIFO and no word has gone in since.
    sync_2ff #(
        .WIDTH       (2),
        .RESET_VALUE (2'b10)
    ) u_read_state_sync (
        .clk      (core_clk),
        .rst_n    (out_rst_core_n),
        .data_in  ({read_held, read_armed}),
        .data_out ({read_held_seen, read_armed_seen})
    );

    assign pending_next = reset_pending && !read_held_seen;

    always_ff @(posedge core_clk) begin
        flush_request <= pending_next;
        write_cleared <= read_held_seen;
    end

    always_ff @(posedge core_clk or negedge out_rst_core_n) begin
        if (!out_rst_core_n) begin
            held_echo <= 1'b0;
            armed_echo <= 1'b0;
        end else begin
            held_echo <= read_held_seen;
            armed_echo <= read_armed_seen;
        end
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
    // An output reset forces 10, and the echo's synchronizer resets to 00, which matches no
    // held state.
    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (out_clk),
        .rst_n    (out_rst_n),
        .data_in  (flush_request),
        .data_out (request_seen)
    );

    sync_2ff #(
        .WIDTH (2)
    ) u_echo_sync (
        .clk      (out_clk),
        .rst_n    (out_rst_n),
        .data_in  ({held_echo, armed_echo}),
        .data_out ({held_echo_seen, armed_echo_seen})
    );

    assign echo_matches = {held_echo_seen, armed_echo_seen} == {read_held, read_armed};

    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            read_held <= 1'b1;
            read_armed <= 1'b0;
        end else begin
            read_held <= read_held ? !(read_armed && echo_matches) : !read_armed && request_seen;
            read_armed <= read_armed ? read_held || !echo_matches : read_held && echo_matches;
        end
    end

    // In test mode the pins act on the registers directly, so scan controls them
    assign datapath_rst_n = test_mode ? both_rst_n : !datapath_held;
    assign fifo_write_rst_n = test_mode ? both_rst_n : !write_cleared;
    assign fifo_read_rst_n = test_mode ? both_rst_n : !read_held;

endmodule
