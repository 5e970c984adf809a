// Reset requests between the core and output domains. Each domain sees the other's reset only
// through a synchronized request, so every register changes at its own clock's edges apart
// from its own reset. Either reset holds the core data path and clears both output FIFO
// pointers in a four-phase handshake. The core raises flush_request, the output side holds its
// read side in reset (read_held) and marks that it has seen the request (read_armed), the core
// clears its write pointer while the read side is held and drops the request, and the read
// side lets go once it sees the request gone. The data path leaves reset, and the FIFO takes
// words again, only when the core has seen the read side let go and no reset is pending.
//
// An output reset makes the output side forget the request it was answering, so before it
// answers again it has the core acknowledge the reset. It sets read_fresh, waits until it
// sees reset_ack low, sets read_ack_wait, and clears both once it sees reset_ack high. The core
// keeps its request low while it sees either of them, and raises reset_ack only while it sees
// read_ack_wait and its request is low. Each answer that the core takes is therefore made for
// a request that the core raised after the latest output reset.
module reset_handshake (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic out_clk,
    input  logic out_rst_n,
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
    logic reset_ack;
    logic datapath_held;
    logic read_held_seen;
    logic read_armed_seen;
    logic read_fresh_seen;
    logic read_ack_wait_seen;
    logic out_resetting;
    logic answered;
    logic output_reset;
    logic released;
    logic pending_next;
    logic request_next;
    logic cleared_next;

    logic read_held;
    logic read_armed;
    logic read_fresh;
    logic read_ack_wait;
    logic request_seen;
    logic reset_ack_seen;

    // Core side
    // A core reset does not reset the handshake itself, only the data path and a pending
    // request. A handshake that a core reset cut would leave the output side answering a
    // request that the core no longer remembers, and the core could take that late answer for
    // one to a new request and clear the FIFO while words were going in. The handshake starts
    // from the output reset that comes with every power-up: read_fresh drops the request, the
    // write side's clear and reset_ack whatever their state. The core's synchronizer of the
    // answer keeps running through a core reset for the same reason.
    sync_2ff #(
        .WIDTH (4)
    ) u_read_state_sync (
        .clk      (core_clk),
        .rst_n    (1'b1),
        .data_in  ({read_held, read_armed, read_fresh, read_ack_wait}),
        .data_out ({read_held_seen, read_armed_seen, read_fresh_seen, read_ack_wait_seen})
    );

    assign out_resetting = read_fresh_seen || read_ack_wait_seen;
    assign answered = read_held_seen && read_armed_seen && !out_resetting;
    assign output_reset = read_held_seen && !read_armed_seen;
    assign released = !read_held_seen;
    assign pending_next = reset_pending && !flush_request;
    assign request_next = !out_resetting && (output_reset || (flush_request && !answered)
                        || (reset_pending && !flush_request && !write_cleared));
    assign cleared_next = !out_resetting
                        && ((flush_request && answered) || (write_cleared && !output_reset && !released));

    always_ff @(posedge core_clk) begin
        flush_request <= request_next;
        write_cleared <= cleared_next;
        reset_ack <= read_ack_wait_seen && !flush_request;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_pending <= 1'b1;
            datapath_held <= 1'b1;
        end else begin
            reset_pending <= pending_next;
            datapath_held <= pending_next || request_next || cleared_next || read_held_seen;
        end
    end

    assign fifo_write_open = !datapath_held;

    // Output side
    // read_held and read_armed step through 00, 10, 11, 01 and back, one bit at a time, and
    // read_fresh and read_ack_wait through 10, 11, 01 and 00 while read_held alone is high,
    // except when out_rst_n forces 1010. The core can then read a mix of the old and new bits
    // for a cycle at most. A mix with read_held low stands for the release before the reset,
    // and one with read_held high comes while the reset holds the read side already, so a
    // write side cleared on it is cleared while the read side is held; the core then reads
    // read_fresh and drops its request. reset_ack's synchronizer resets high, so that the
    // output side waits for a low sampled after the reset.
    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (out_clk),
        .rst_n    (out_rst_n),
        .data_in  (flush_request),
        .data_out (request_seen)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_reset_ack_sync (
        .clk      (out_clk),
        .rst_n    (out_rst_n),
        .data_in  (reset_ack),
        .data_out (reset_ack_seen)
    );

    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            read_held <= 1'b1;
            read_armed <= 1'b0;
            read_fresh <= 1'b1;
            read_ack_wait <= 1'b0;
        end else begin
            read_held <= request_seen || (read_held && !read_armed);
            read_armed <= read_held && !read_fresh && !read_ack_wait && (read_armed || request_seen);
            read_fresh <= read_fresh && !(read_ack_wait && reset_ack_seen);
            read_ack_wait <= read_fresh && (read_ack_wait || !reset_ack_seen);
        end
    end

    // In test mode the pins act on the registers directly, so scan controls them
    assign datapath_rst_n = test_mode ? both_rst_n : !datapath_held;
    assign fifo_write_rst_n = test_mode ? both_rst_n : !write_cleared;
    assign fifo_read_rst_n = test_mode ? both_rst_n : !read_held;

endmodule
