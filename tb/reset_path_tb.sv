// Bench of the reset path alone, as the top level connects it: the three reset synchronizers
// and the reset handshake, outside test mode. It drives the reset pins and both clocks and judges
// the four reset outputs against the design plan's rules for the handshake (section Clocks,
// resets and modes) and the interface specification's bounds (section Resets):
//   - the data path is held again only after a reset pin has been asserted since its release,
//     or in the four core_clk cycles before it
//   - the write pointer is cleared only while the read side is held
//   - the read side lets go only while the write pointer is clear, and after an output reset
//     only once a core_clk edge has seen the pointer held clear with the read side held
//   - the data path leaves reset only while the read side runs
//   - the FIFO's write side is open while its read side is held only in the four core_clk
//     cycles after an output reset's assertion, and the data path is held by then
//   - after the later reset ends, the data path and the read side are released within fourteen
//     out_clk and eighteen core_clk cycles counted together, and stay so until the next reset
// Cases: the case of the design review's second review of the handshake (case 1) at its stated
// times, three output resets in quick succession at core_clk 20.45 MHz at their stated times,
// sweeps of a second output reset across the first one's handshake at core_clk 40 MHz and
// 33 MHz against out_clk 62.5 MHz and at the nominal clocks, random bursts of three to five
// output resets within twelve out_clk cycles at core_clk periods of 1.2 to 5 out_clk periods,
// and random cases of both resets at random clock periods (core_clk from 13.333 ns to 3.2
// out_clk periods) and phases. Built with the synchronizer model of tb/sync_2ff_model.sv, a bit
// that changes near an edge resolves either way. It prints RESET PATH PASS or RESET PATH FAIL
// as its last line.
`timescale 1ns/1ps

module reset_path_tb;

    logic core_clk = 1'b0;
    logic out_clk = 1'b0;
    // Both pins start high for an instant, so that the asynchronous resets see their assertion
    logic core_rst_n = 1'b1;
    logic out_rst_n = 1'b1;
    logic core_rst_n_sync;
    logic out_rst_n_sync;
    logic out_rst_core_n;
    logic datapath_rst_n;
    logic fifo_write_rst_n;
    logic fifo_write_open;
    logic fifo_read_rst_n;

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n_sync)
    );

    reset_sync u_out_reset (
        .clk       (out_clk),
        .rst_in_n  (out_rst_n),
        .test_mode (1'b0),
        .rst_out_n (out_rst_n_sync)
    );

    reset_sync u_core_out_reset (
        .clk       (core_clk),
        .rst_in_n  (out_rst_n),
        .test_mode (1'b0),
        .rst_out_n (out_rst_core_n)
    );

    reset_handshake u_reset_handshake (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n_sync),
        .out_clk          (out_clk),
        .out_rst_n        (out_rst_n_sync),
        .out_rst_core_n   (out_rst_core_n),
        .test_mode        (1'b0),
        .both_rst_n       (core_rst_n && out_rst_n),
        .datapath_rst_n   (datapath_rst_n),
        .fifo_write_rst_n (fifo_write_rst_n),
        .fifo_write_open  (fifo_write_open),
        .fifo_read_rst_n  (fifo_read_rst_n)
    );

    // Clocks: each runs from a first rising edge at a set time with a set period, and stops low
    // between cases, which the interface allows outside a reset
    real     core_period = 13.333;
    real     out_period = 16.0;
    realtime core_first = 0.0;
    realtime out_first = 0.0;
    bit      clocks_on = 1'b0;

    int      errors = 0;
    int      case_errors = 0;
    string   case_name = "";

    task automatic fail(input string text);
        errors++;
        case_errors++;
        if (case_errors <= 4)
            $display("%.1f ns %s: %s", $realtime, case_name, text);
    endtask

    // Monitors
    bit      pin_reset_since_release = 1'b1;
    int      core_edges_since_out_assert = 1000;
    realtime release_deadline = -1.0;
    bit      released_once = 1'b0;

    realtime last_assert = 0.0;
    realtime last_release = 0.0;

    always @(negedge core_rst_n or negedge out_rst_n) begin
        pin_reset_since_release = 1'b1;
        last_assert = $realtime;
    end

    realtime out_assert = 0.0;

    // an output reset reaches the data path by the fourth core_clk edge after its assertion
    always @(negedge out_rst_n) begin
        #0.0005;
        repeat (4) @(posedge core_clk);
        #0.001;
        if (datapath_rst_n !== 1'b0)
            fail("an output reset has not reached the data path four core_clk cycles after its assertion");
    end

    // A reset asserted up to four core_clk cycles before a release may still hold the data path
    // after it (the interface specification's bound on an output reset reaching the data path)
    always @(posedge datapath_rst_n)
        if (core_rst_n === 1'b1 && out_rst_n === 1'b1) begin
            pin_reset_since_release = $realtime - last_assert <= 4.0 * core_period + 0.01;
            last_release = $realtime;
            released_once = 1'b1;
        end

    // the data path leaves reset only while the FIFO's read side runs
    always @(posedge datapath_rst_n) begin
        #0.001;
        if (fifo_read_rst_n !== 1'b1)
            fail("the data path leaves reset while the read side is held");
    end

    always @(negedge datapath_rst_n) begin
        #0.001;
        if (!pin_reset_since_release && core_rst_n === 1'b1 && out_rst_n === 1'b1)
            fail("the data path is held again with no reset pin asserted since four core_clk cycles before its release");
    end

    // Pins that start low give the simulator no falling edge, so a register with an
    // asynchronous reset takes it at its first clock edge; the rule counts from then on
    bit powered_up = 1'b0;

    initial begin
        @(posedge out_clk);
        powered_up = 1'b1;
    end

    always @(negedge fifo_write_rst_n) begin
        #0.001;
        if (powered_up && fifo_read_rst_n !== 1'b0)
            fail("the write pointer is cleared while the read side runs");
    end

    // After an output reset the write pointer must be held clear at a core_clk edge before the
    // read side lets go, so that the core has acted on the reset
    bit cleared_since_out_reset = 1'b1;

    always @(negedge out_rst_n)
        cleared_since_out_reset = 1'b0;

    always @(posedge core_clk) begin
        #0.0005;
        if (fifo_write_rst_n === 1'b0 && fifo_read_rst_n === 1'b0)
            cleared_since_out_reset = 1'b1;
    end

    always @(posedge fifo_read_rst_n) begin
        #0.001;
        if (fifo_write_rst_n !== 1'b0)
            fail("the read side lets go while the write pointer is not held clear");
        if (!cleared_since_out_reset)
            fail("the read side lets go with no core_clk edge since the latest output reset at which the write pointer was held clear");
    end

    // an edge at the assertion's own time is not counted
    always @(posedge core_clk) begin
        realtime edge_time;
        edge_time = $realtime;
        #0.001;
        if (core_edges_since_out_assert < 1000 && edge_time > out_assert)
            core_edges_since_out_assert++;
        if (fifo_write_open === 1'b1 && fifo_read_rst_n !== 1'b1 && core_edges_since_out_assert > 4)
            fail("the FIFO's write side is open while its read side is held");
        if (clocks_on && core_rst_n === 1'b1 && out_rst_n === 1'b1 && released_once
            && ($isunknown(datapath_rst_n) || $isunknown(fifo_write_rst_n) || $isunknown(fifo_read_rst_n)))
            fail("a reset output is unknown");
    end

    // the later reset's end starts the bound
    realtime later_end = -1.0;
    real     worst_share = 0.0;
    string   worst_case = "";

    always @(posedge core_rst_n or posedge out_rst_n)
        if (core_rst_n === 1'b1 && out_rst_n === 1'b1) begin
            release_deadline = $realtime + 14.0 * out_period + 18.0 * core_period;
            later_end = $realtime;
        end

    // the longest release after a reset's end, as a share of the bound
    always @(posedge datapath_rst_n)
        if (later_end >= 0.0 && core_rst_n === 1'b1 && out_rst_n === 1'b1) begin
            automatic real share = ($realtime - later_end) / (14.0 * out_period + 18.0 * core_period);
            if (share > worst_share) begin
                worst_share = share;
                worst_case = case_name;
            end
            later_end = -1.0;
        end

    always @(negedge core_rst_n or negedge out_rst_n)
        release_deadline = -1.0;

    initial forever begin
        #1;
        if (release_deadline >= 0.0 && $realtime >= release_deadline) begin
            if (datapath_rst_n !== 1'b1 || fifo_read_rst_n !== 1'b1 || fifo_write_rst_n !== 1'b1)
                fail($sformatf("not released %.1f ns after the later reset ended (data path %b, read side %b, write pointer %b)",
                               14.0 * out_period + 18.0 * core_period,
                               datapath_rst_n, fifo_read_rst_n, fifo_write_rst_n));
            release_deadline = -1.0;
        end
    end

    // Clock generators for one case; both end when clocks_on falls
    task automatic run_core_clock();
        int k;
        k = 0;
        while (core_first + k * core_period < $realtime)
            k++;
        while (clocks_on) begin
            #(core_first + k * core_period - $realtime);
            if (!clocks_on)
                break;
            core_clk = 1'b1;
            #(core_period / 2.0);
            core_clk = 1'b0;
            k++;
        end
    endtask

    task automatic run_out_clock();
        int k;
        k = 0;
        while (out_first + k * out_period < $realtime)
            k++;
        while (clocks_on) begin
            #(out_first + k * out_period - $realtime);
            if (!clocks_on)
                break;
            out_clk = 1'b1;
            #(out_period / 2.0);
            out_clk = 1'b0;
            k++;
        end
    endtask

    // A reset pulse on a pin, relative to t0
    typedef struct {
        bit  is_out;
        real start;
        real width;
    } pulse_t;

    // One case: clocks from their first edges, idle until t0, the pulses, then a settling time
    // in which everything must be released and stay so
    task automatic run_case(input string name, input real core_p, input real out_p,
                            input real core_phase, input real out_phase, input pulse_t pulses[$]);
        realtime t0;
        real     last_end;
        int      core_errors_before;

        case_name = name;
        case_errors = 0;
        core_period = core_p;
        out_period = out_p;
        // t0 lies 60 core_clk periods into the case; the phases give each clock's first rising
        // edge at or after t0 relative to t0
        t0 = $realtime + 60.0 * core_p + 20.0;
        core_first = t0 + core_phase - 61.0 * core_p;
        while (core_first < $realtime + 1.0)
            core_first += core_p;
        out_first = t0 + out_phase - $ceil(60.0 * core_p / out_p + 1.0) * out_p;
        while (out_first < $realtime + 1.0)
            out_first += out_p;
        clocks_on = 1'b1;
        fork
            run_core_clock();
            run_out_clock();
        join_none

        #(t0 - $realtime);
        if (datapath_rst_n !== 1'b1 || fifo_read_rst_n !== 1'b1 || fifo_write_rst_n !== 1'b1)
            fail("not idle and released at t0");
        last_end = 0.0;
        foreach (pulses[i]) begin
            if (pulses[i].start + pulses[i].width > last_end)
                last_end = pulses[i].start + pulses[i].width;
        end
        fork
            begin : drive
                foreach (pulses[i]) begin
                    automatic pulse_t p = pulses[i];
                    fork
                        begin
                            #(p.start);
                            // the monitors' record of the assertion comes first
                            if (p.is_out) begin
                                out_assert = $realtime;
                                core_edges_since_out_assert = 0;
                                out_rst_n = 1'b0;
                            end else
                                core_rst_n = 1'b0;
                            #(p.width);
                            if (p.is_out) out_rst_n = 1'b1; else core_rst_n = 1'b1;
                        end
                    join_none
                end
                wait fork;
            end
        join

        // settle: the bound, then as long again with everything released
        #(2.0 * (14.0 * out_p + 18.0 * core_p) + 4.0 * core_p);
        if (datapath_rst_n !== 1'b1 || fifo_read_rst_n !== 1'b1 || fifo_write_rst_n !== 1'b1)
            fail("not released at the case's end");
        clocks_on = 1'b0;
        #(core_p + out_p + 2.0);
    endtask

    function automatic pulse_t pulse(input bit is_out, input real start, input real width);
        pulse_t p;
        p.is_out = is_out;
        p.start = start;
        p.width = width;
        return p;
    endfunction

    int unsigned seed = 1;
    function automatic real uniform(input real low, input real high);
        seed = seed * 32'd1664525 + 32'd1013904223;
        return low + (high - low) * (real'(seed >> 8) / 16777216.0);
    endfunction

    int cases_run = 0;
    int cases_failed = 0;

    task automatic count_case();
        cases_run++;
        if (case_errors > 0)
            cases_failed++;
    endtask

    initial begin : main
        pulse_t pulses[$];
        int     random_cases;
        int     burst_cases;
        string  only;

        if (!$value$plusargs("random_cases=%d", random_cases))
            random_cases = 3000;
        if (!$value$plusargs("burst_cases=%d", burst_cases))
            burst_cases = 2000;
        if (!$value$plusargs("only=%s", only))
            only = "";

        // power-up: both resets asserted with the clocks running, every register unknown
        case_name = "power-up";
        core_period = 13.333;
        out_period = 16.0;
        core_first = 1.3;
        out_first = 4.1;
        clocks_on = 1'b1;
        fork
            run_core_clock();
            run_out_clock();
        join_none
        #100;
        core_rst_n = 1'b1;
        out_rst_n = 1'b1;
        #(2.0 * (14.0 * 16.0 + 18.0 * 13.333));
        if (datapath_rst_n !== 1'b1 || fifo_read_rst_n !== 1'b1 || fifo_write_rst_n !== 1'b1)
            fail("not released after power-up");
        clocks_on = 1'b0;
        #40;
        count_case();

        // The design review's case: core_clk 25 ns with rising edges at t0 - 1.86 ns + k x 25 ns,
        // out_clk 16 ns with rising edges at t0 + 5.26 ns + k x 16 ns, out_rst_n low from t0 to
        // t0 + 0.3 ns and from t0 + 128.2 ns to t0 + 128.5 ns
        pulses = {pulse(1'b1, 0.0, 0.3), pulse(1'b1, 128.2, 0.3)};
        run_case("review case", 25.0, 16.0, 25.0 - 1.86, 5.26, pulses);
        count_case();

        // Three output resets in quick succession: core_clk 48.891 ns with rising edges at
        // t0 + 9.879 ns + k x 48.891 ns, out_clk 16 ns with rising edges at t0 + 12.2 ns +
        // k x 16 ns, out_rst_n low for 0.29 ns from t0, 0.57 ns from t0 + 144.83 ns and 0.94 ns
        // from t0 + 312.52 ns
        pulses = {pulse(1'b1, 0.0, 0.29), pulse(1'b1, 144.83, 0.57), pulse(1'b1, 312.52, 0.94)};
        run_case("three output resets", 48.891, 16.0, 9.879, 12.2, pulses);
        count_case();

        // Sweeps of a second output reset across the first one's handshake
        if (only != "review") begin
            for (int j = 0; j < 3; j++) begin
                automatic real core_p = j == 0 ? 25.0 : j == 1 ? 30.0 : 13.333;
                for (int step = 0; step < 200; step++) begin
                    automatic real offset = 2.0 + step * 2.37;
                    pulses = {pulse(1'b1, 0.0, 0.3), pulse(1'b1, offset, 0.3)};
                    run_case($sformatf("sweep core %.3f ns, second output reset at +%.2f ns", core_p, offset),
                             core_p, 16.0, uniform(0.0, core_p), uniform(0.0, 16.0), pulses);
                    count_case();
                end
            end

            // Bursts of output resets: three to five pulses, each within twelve out_clk cycles
            // of the one before, most of them shorter than a clock period
            for (int n = 0; n < burst_cases; n++) begin
                automatic real out_p = uniform(16.0, 20.0);
                automatic real core_p = out_p * uniform(1.2, 5.0);
                automatic int  count = 3 + (seed >> 9) % 3;
                automatic real start = 0.0;
                pulses = {};
                for (int i = 0; i < count; i++) begin
                    pulses.push_back(pulse(1'b1, start,
                                           uniform(0.0, 1.0) < 0.8 ? uniform(0.2, 1.0) : uniform(1.0, 2.0 * out_p)));
                    start += uniform(0.0, 12.0 * out_p);
                end
                run_case($sformatf("burst %0d, core %.3f ns, out %.3f ns", n, core_p, out_p),
                         core_p, out_p, uniform(0.0, core_p), uniform(0.0, out_p), pulses);
                count_case();
            end

            // Random cases: up to three pulses of either reset, short or long
            for (int n = 0; n < random_cases; n++) begin
                automatic real core_p = uniform(13.333, 3.2 * 16.0);
                automatic real out_p = uniform(16.0, 24.0);
                automatic int  count = 1 + (seed >> 9) % 3;
                pulses = {};
                for (int i = 0; i < count; i++)
                    pulses.push_back(pulse(uniform(0.0, 1.0) < 0.6, uniform(0.0, 30.0 * core_p),
                                           uniform(0.0, 1.0) < 0.7 ? uniform(0.2, 1.0) : uniform(1.0, 6.0 * core_p)));
                run_case($sformatf("random %0d, core %.3f ns, out %.3f ns", n, core_p, out_p),
                         core_p, out_p, uniform(0.0, core_p), uniform(0.0, out_p), pulses);
                count_case();
            end
        end

        $display("longest release after the later reset's end: %.1f%% of the bound, in %s", 100.0 * worst_share, worst_case);
        $display("%0d cases, %0d failed, %0d errors", cases_run, cases_failed, errors);
        if (errors == 0)
            $display("RESET PATH PASS");
        else
            $display("RESET PATH FAIL");
        $finish;
    end

endmodule
