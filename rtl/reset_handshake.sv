// Reset requests between the core and output domains. Each domain sees the other's reset only
// through a synchronized request, so every register changes at its own clock's edges apart
// from its own reset. Either reset holds the core data path and clears both output FIFO
// pointers in a four-phase handshake: the core asks (flush_request), the output side holds its
// read side in reset and answers (read_held, then read_armed once it has seen the request),
// the core clears its write pointer while the read side is held, and the read side lets go
// only after the request has dropped. Neither pointer synchronizer can see the other pointer
// jump, and the FIFO takes no word until the core has seen the read side let go.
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

    logic flush_request;
    logic write_cleared;
    logic read_held_seen;
    logic read_armed_seen;

    logic read_held;
    logic read_armed;
    logic request_seen;

    // Core side
    // An output reset shows as read_held without read_armed. The request stays up until the
    // write pointer is clear and the output side has seen it.
    sync_2ff #(
        .WIDTH (2)
    ) u_read_state_sync (
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .data_in  ({read_held, read_armed}),
        .data_out ({read_held_seen, read_armed_seen})
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            flush_request <= 1'b1;
            write_cleared <= 1'b0;
        end else begin
            flush_request <= (read_held_seen && !read_armed_seen) || (flush_request && !write_cleared);
            write_cleared <= flush_request && read_held_seen;
        end
    end

    assign fifo_write_open = !flush_request && !read_held_seen;

    // Output side
    // read_held and read_armed step through 00, 10, 11, 01 and back, one bit at a time, so
    // the core's two-bit synchronizer reads a state of the sequence.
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
    assign datapath_rst_n = test_mode ? both_rst_n : !flush_request;
    assign fifo_write_rst_n = test_mode ? both_rst_n : !write_cleared;
    assign fifo_read_rst_n = test_mode ? both_rst_n : !read_held;

endmodule
