// Reset requests between the core and output domains. Each domain sees the other's reset only
// through a synchronized request, so every register changes at its own clock's edges apart
// from its own reset. Either reset holds the core data path and clears both output FIFO
// pointers in a four-phase handshake. The core raises flush_request, the output side holds its
// read side in reset (read_held) and marks that it has seen the request (read_armed), the core
// clears its write pointer while the read side is held and drops the request, and the read
// side lets go once it sees the request gone. The data path leaves reset, and the FIFO takes
// words again, only when the core has seen the read side let go and no reset is pending.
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
    logic datapath_held;
    logic read_held_seen;
    logic read_armed_seen;
    logic answered;
    logic output_reset;
    logic released;
    logic pending_next;
    logic request_next;
    logic cleared_next;

    logic read_held;
    logic read_armed;
    logic request_seen;

    // Core side
    // A core reset does not reset the handshake itself, only the data path and a pending
    // request. A handshake that a core reset cut would leave the output side answering a
    // request that the core no longer remembers, and the core could take that late answer for
    // one to a new request and clear the FIFO while words were going in. The handshake starts
    // from the output reset that comes with every power-up: read_held without read_armed makes
    // the core ask whatever its state. Its answer synchronizer keeps running through a core
    // reset for the same reason.
    sync_2ff #(
        .WIDTH (2)
    ) u_read_state_sync (
        .clk      (core_clk),
        .rst_n    (1'b1),
        .data_in  ({read_held, read_armed}),
        .data_out ({read_held_seen, read_armed_seen})
    );

    assign answered = read_held_seen && read_armed_seen;
    assign output_reset = read_held_seen && !read_armed_seen;
    assign released = !read_held_seen;
    assign pending_next = reset_pending && !flush_request;
    assign request_next = output_reset || (flush_request && !answered)
                        || (reset_pending && !flush_request && !write_cleared);
    assign cleared_next = (flush_request && answered) || (write_cleared && !output_reset && !released);

    always_ff @(posedge core_clk) begin
        flush_request <= request_next;
        write_cleared <= cleared_next;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            reset_pending <= 1'b1;
            datapath_held <= 1'b1;
        end else begin
            reset_pending <= pending_next;
            datapath_held <= pending_next || request_next || cleared_next;
        end
    end

    assign fifo_write_open = !datapath_held;

    // Output side
    // read_held and read_armed step through 00, 10, 11, 01 and back, one bit at a time, except
    // when out_rst_n forces 10. The core then reads 00 or 11 for a cycle at most, which it
    // takes as no change.
    sync_2ff #(
        .WIDTH (1)
    ) u_request_sync (
        .clk      (out_clk),
        .rst_n    (out_rst_n),
        .data_in  (flush_request),
        .data_out (request_seen)
    );

    always_ff @(posedge out_clk or negedge out_rst_n) begin
        if (!out_rst_n) begin
            read_held <= 1'b1;
            read_armed <= 1'b0;
        end else begin
            read_held <= request_seen || (read_held && !read_armed);
            read_armed <= read_held && (read_armed || request_seen);
        end
    end

    // In test mode the pins act on the registers directly, so scan controls them
    assign datapath_rst_n = test_mode ? both_rst_n : !datapath_held;
    assign fifo_write_rst_n = test_mode ? both_rst_n : !write_cleared;
    assign fifo_read_rst_n = test_mode ? both_rst_n : !read_held;

endmodule
