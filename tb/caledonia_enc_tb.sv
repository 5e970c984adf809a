`timescale 1ns/1ps

// Top-level testbench of caledonia_enc, checked byte for byte against tests/cases
module caledonia_enc_tb;

    localparam int MaxEntries = 1 << 20;
    localparam int MaxPackets = 1 << 16;
    localparam int MaxPacketBytes = 8192;
    localparam int MaxErrors = 20;
    localparam int WatchdogCycles = 20000;
    localparam longint RunLimitCycles = 64'd4000000;
    localparam real OutPeriod = 16.0;

    typedef enum int {Fill, Copy, Gradient, Bitmap, Indexed, Unknown} encoding_t;

    typedef struct {
        int        width;
        int        height;
        int        pixels_taken;
        real       first_ns;
        real       last_ns;
        real       beat_ns;
        real       end_ns;
        encoding_t encoding;
        int        stream;
        bit        reset_taken;
        int        filtered;
        bit        isolated;
        bit        reference;
        bit        done;
    } rect_record_t;

    // Ports
    logic        core_clk = 1'b0;
    logic        out_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        out_rst_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = 8'h00;
    logic [7:0]  scan_out;
    logic [31:0] pix_data = 32'h0;
    logic        pix_valid = 1'b0;
    logic        pix_ready;
    logic [63:0] enc_tdata;
    logic [7:0]  enc_tkeep;
    logic        enc_tlast;
    logic        enc_tuser;
    logic        enc_tvalid;
    logic        enc_tready = 1'b0;

    caledonia_enc dut (
        .core_clk   (core_clk),
        .out_clk    (out_clk),
        .core_rst_n (core_rst_n),
        .out_rst_n  (out_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .pix_data   (pix_data),
        .pix_valid  (pix_valid),
        .pix_ready  (pix_ready),
        .enc_tdata  (enc_tdata),
        .enc_tkeep  (enc_tkeep),
        .enc_tlast  (enc_tlast),
        .enc_tuser  (enc_tuser),
        .enc_tvalid (enc_tvalid),
        .enc_tready (enc_tready)
    );

    // Run settings
    string test_name = "";
    string case_name = "";
    int    seed = 1;
    real   core_period = 13.333;
    int    gap_percent = 0;
    int    ready_percent = 100;
    int    errors = 0;

    // Test vectors, one set for each phase
    logic [31:0] in_first [MaxEntries + 1];
    logic [31:0] out_first [MaxEntries + 1];
    logic [31:0] in_second [MaxEntries + 1];
    logic [31:0] out_second [MaxEntries + 1];
    string       phase_name [2];
    int          word_count [2];
    int          packet_count [2];
    int          packet_limit [2];
    int          packet_offset [2][MaxPackets];
    int          packet_length [2][MaxPackets];
    int          rect_count [2];
    int          rect_header [2][MaxPackets];
    int          rect_end [2][MaxPackets];

    // Sequencing flags
    bit input_cut = 1'b0;
    bit output_cut = 1'b0;
    bit core_cut = 1'b0;
    bit drive_finished = 1'b0;
    int drive_next = 1;
    bit calibrating = 1'b0;
    bit measuring = 1'b0;
    int input_phase = 0;
    int output_phase = 0;

    // Input side state
    longint core_cycle = 0;
    longint last_progress = 0;
    int     words_taken = 0;
    int     stall_cycles = 0;
    int     parse_remaining = 0;
    bit     parse_in_rect = 1'b0;
    int     parse_rect = -1;
    int     record_phase = 0;
    int     core_low_edges = 0;
    int     core_high_edges = 0;
    int     out_low_core_edges = 0;
    int     out_high_core_edges = 0;
    bit     core_reset_seen = 1'b0;
    bit     datapath_reset_seen = 1'b0;
    longint ready_deadline = -1;
    realtime core_edge_ns = -1.0;
    rect_record_t records [$];

    // Output side state
    int          out_low_edges = 0;
    int          out_high_edges = 0;
    bit          out_reset_seen = 1'b0;
    bit          out_reset_acted = 1'b0;
    logic [7:0]  received [MaxPacketBytes];
    int          received_length = 0;
    int          received_beats = 0;
    real         packet_offer_ns = 0.0;
    real         beat_offer_ns = 0.0;
    bit          beat_offered = 1'b0;
    bit          held_valid = 1'b0;
    logic [63:0] held_data = 64'h0;
    logic [7:0]  held_keep = 8'h0;
    logic        held_last = 1'b0;
    logic        held_user = 1'b0;
    int          next_packet [2] = '{0, 0};
    int          bytes_out = 0;
    real         last_beat_ns = 0.0;
    int          packets_before_cut = 0;
    int          cut_after_bytes = -1;

    // Seeded generators, one for each clock domain
    int unsigned input_random = 32'h2545_f491;
    int unsigned output_random = 32'h9e37_79b9;

    function automatic bit chance(inout int unsigned state, input int percent);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return (state % 100) < percent;
    endfunction

    task automatic fail(input string message);
        errors++;
        $display("BENCH FAIL: %s, at %.1f ns", message, $realtime);
        if (errors >= MaxErrors) begin
            $display("BENCH FAIL: stopped after %0d errors", errors);
            $finish;
        end
    endtask

    function automatic logic [31:0] input_word(input int phase, input int index);
        return (phase == 0) ? in_first[index] : in_second[index];
    endfunction

    function automatic logic [31:0] output_entry(input int phase, input int index);
        return (phase == 0) ? out_first[index] : out_second[index];
    endfunction

    function automatic logic [7:0] expected_byte(input int phase, input int packet, input int index);
        logic [31:0] entry;
        entry = output_entry(phase, packet_offset[phase][packet] + index);
        return entry[7:0];
    endfunction

    function automatic int filtered_bytes(input encoding_t encoding, input int width, input int height);
        case (encoding)
            Copy, Gradient: return 3 * width * height;
            Indexed: return width * height;
            Bitmap: return height * ((width + 7) / 8);
            default: return 0;
        endcase
    endfunction

    // Case files
    task automatic load_case(input int phase, input string name);
        string path_in;
        string path_out;
        int count;
        int start;
        int index;
        logic [31:0] entry;

        phase_name[phase] = name;
        path_in = {"tests/cases/", name, ".in.hex"};
        path_out = {"tests/cases/", name, ".out.hex"};
        if (phase == 0) begin
            in_first[0] = 32'hffff_ffff;
            out_first[0] = 32'hffff_ffff;
            $readmemh(path_in, in_first);
            $readmemh(path_out, out_first);
        end else begin
            in_second[0] = 32'hffff_ffff;
            out_second[0] = 32'hffff_ffff;
            $readmemh(path_in, in_second);
            $readmemh(path_out, out_second);
        end

        // output packets
        count = output_entry(phase, 0);
        packet_count[phase] = 0;
        if (count < 0 || count > MaxEntries) begin
            fail($sformatf("%s: cannot read or bad entry count", path_out));
            return;
        end
        start = 1;
        for (index = 1; index <= count; index++) begin
            entry = output_entry(phase, index);
            if (entry[31:9] != 0)
                fail($sformatf("%s: entry %0d has bits above 8 set", path_out, index));
            if (entry[8] && packet_count[phase] >= MaxPackets) begin
                fail($sformatf("%s: more than %0d packets", path_out, MaxPackets));
                return;
            end
            if (entry[8]) begin
                packet_offset[phase][packet_count[phase]] = start;
                packet_length[phase][packet_count[phase]] = index - start + 1;
                packet_count[phase]++;
                start = index + 1;
            end
        end
        if (start != count + 1)
            fail($sformatf("%s: the last packet has no end mark", path_out));
        packet_limit[phase] = packet_count[phase];

        // input framing, following the header rules
        count = input_word(phase, 0);
        word_count[phase] = 0;
        rect_count[phase] = 0;
        if (count < 0 || count > MaxEntries) begin
            fail($sformatf("%s: cannot read or bad entry count", path_in));
            return;
        end
        word_count[phase] = count;
        index = 1;
        while (index <= count) begin
            entry = input_word(phase, index);
            if (entry[31:28] == 4'h1) begin
                if (entry[9:0] != 0 && entry[25:16] != 0 && entry[9:0] * entry[25:16] <= 512) begin
                    if (rect_count[phase] >= MaxPackets) begin
                        fail($sformatf("%s: more than %0d rectangles", path_in, MaxPackets));
                        return;
                    end
                    rect_header[phase][rect_count[phase]] = index;
                    rect_end[phase][rect_count[phase]] = index + entry[9:0] * entry[25:16];
                    rect_count[phase]++;
                    index += entry[9:0] * entry[25:16];
                end
            end else if (entry[31:28] == 4'h2) begin
                index += int'(entry[3:0]);
            end
            index++;
        end
        if (index != count + 1)
            fail($sformatf("%s: the last packet is incomplete", path_in));
        if (rect_count[phase] != packet_count[phase])
            fail($sformatf("%s: %0d rectangles for %0d packets", name, rect_count[phase], packet_count[phase]));
    endtask

    // Clocks
    initial begin : core_clock
        real high;
        real low;
        string test;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 13.333;
        // the slow-clock reset test runs core_clk at 40 MHz against out_clk at 62.5 MHz, which
        // the interface allows ("either clock may run slower")
        if ($value$plusargs("test=%s", test) && test == "reset_slow")
            core_period = 25.0;
        // the burst test runs core_clk at 25 MHz, 2.5 out_clk periods
        if ($value$plusargs("test=%s", test) && test == "reset_burst")
            core_period = 40.0;
        high = $rtoi(core_period * 500.0 + 0.5) / 1000.0;
        low = core_period - high;
        forever begin
            #(low) core_clk = 1'b1;
            #(high) core_clk = 1'b0;
        end
    end

    initial begin : out_clock
        #3.1;
        forever #(OutPeriod / 2.0) out_clk = ~out_clk;
    end

    always @(posedge out_clk)
        enc_tready <= chance(output_random, ready_percent);

    // Input monitor: resets, pix_ready rules, framing and records
    task automatic take_word(input logic [31:0] word);
        rect_record_t record;

        if (input_phase != record_phase) begin
            if (parse_remaining != 0)
                fail("bench: the next phase starts inside a packet");
            records.delete();
            parse_rect = -1;
            record_phase = input_phase;
        end

        if (parse_remaining > 0) begin
            parse_remaining--;
            if (parse_in_rect && parse_rect >= 0) begin
                if (records[parse_rect].pixels_taken == 0)
                    records[parse_rect].first_ns = $realtime;
                records[parse_rect].pixels_taken++;
                if (parse_remaining == 0)
                    records[parse_rect].last_ns = $realtime;
            end
            if (parse_remaining == 0)
                parse_in_rect = 1'b0;
        end else if (word[31:28] == 4'h1) begin
            if (word[9:0] != 0 && word[25:16] != 0 && word[9:0] * word[25:16] <= 512) begin
                record = '{width: int'(word[9:0]), height: int'(word[25:16]), pixels_taken: 0,
                           first_ns: 0.0, last_ns: 0.0, beat_ns: 0.0, end_ns: 0.0, encoding: Unknown,
                           stream: -1, reset_taken: 1'b0, filtered: 0, isolated: calibrating,
                           reference: calibrating && !measuring, done: 1'b0};
                parse_rect = records.size();
                records.push_back(record);
                parse_remaining = word[9:0] * word[25:16];
                parse_in_rect = 1'b1;
            end
        end else if (word[31:28] == 4'h2) begin
            parse_remaining = int'(word[3:0]);
            parse_in_rect = 1'b0;

            // in the calibration case, the rectangles after a configuration packet hold matches
            if (calibrating)
                measuring = 1'b1;
        end
    endtask

    bit reset_pin_rose = 1'b0;

    always @(posedge core_rst_n or posedge out_rst_n)
        reset_pin_rose = 1'b1;

    always @(posedge core_clk) begin : input_monitor
        bit in_reset;

        core_cycle++;

        // reset ages
        if (!core_rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
            core_reset_seen = 1'b1;
        end else begin
            core_high_edges++;
            core_low_edges = 0;
        end
        if (!out_rst_n) begin
            out_low_core_edges++;
            out_high_core_edges = 0;
            datapath_reset_seen = 1'b1;
        end else begin
            out_high_core_edges++;
            out_low_core_edges = 0;
        end

        // pix_ready low while the core or the data path is in reset, which in test mode ends at
        // the pin's release. An output reset reaches the input within four core_clk cycles.
        in_reset = core_low_edges >= 2 || out_low_core_edges >= (test_mode ? 2 : 5)
                || (!test_mode && core_reset_seen && core_high_edges >= 1 && core_high_edges <= 2)
                || (!test_mode && datapath_reset_seen && out_high_core_edges >= 1 && out_high_core_edges <= 2);
        if (core_cycle > 2 && $isunknown(pix_ready))
            fail("pix_ready is unknown");
        if (in_reset && pix_ready !== 1'b0)
            fail("pix_ready high while the core or the data path is in reset");

        // pix_ready rises within fourteen out_clk cycles and eighteen core_clk cycles of the
        // later reset ending, counted together, or four core_clk cycles in test mode. A pulse
        // that no core_clk edge samples ends too.
        if (core_rst_n && out_rst_n && (core_high_edges == 1 || out_high_core_edges == 1 || reset_pin_rose))
            ready_deadline = core_cycle + ready_cycles();
        reset_pin_rose = 1'b0;
        if (ready_deadline >= 0) begin
            if (pix_ready === 1'b1)
                ready_deadline = -1;
            else if (core_cycle >= ready_deadline) begin
                fail("pix_ready still low after the reset ended");
                ready_deadline = -1;
            end
        end

        // transfers
        if (!core_rst_n) begin
            parse_remaining = 0;
            parse_in_rect = 1'b0;
            parse_rect = -1;
        end else if (pix_valid && pix_ready === 1'b1) begin
            words_taken++;
            last_progress = core_cycle;
            take_word(pix_data);
        end else if (pix_valid && out_rst_n) begin
            stall_cycles++;
        end

        // watchdog
        if (core_cycle - last_progress > longint'(WatchdogCycles) || core_cycle > RunLimitCycles) begin
            fail($sformatf("watchdog: no progress, %0d words taken, packets %0d/%0d and %0d/%0d received",
                           words_taken, next_packet[0], packet_limit[0], next_packet[1], packet_limit[1]));
            $display("BENCH FAIL: watchdog");
            $finish;
        end
    end

    // pix_ready comes from a core_clk register, so outside test mode it changes only at a rising
    // edge of core_clk or when core_rst_n asserts. A frame reader that uses its whole budget has
    // already seen the old level at the next edge.
    always @(posedge core_clk)
        core_edge_ns = $realtime;

    always @(pix_ready) begin
        if (!test_mode && core_rst_n === 1'b1 && $realtime != core_edge_ns)
            fail($sformatf("pix_ready changed to %b between core_clk edges", pix_ready));
    end

    function automatic int ready_cycles();
        if (test_mode)
            return 6;
        return $rtoi($ceil((14.0 * OutPeriod + 18.0 * core_period) / core_period));
    endfunction

    // Output monitor: AXI4-Stream rules and packet comparison
    function automatic bit packet_matches(input int phase, input int packet);
        if (packet >= packet_limit[phase] || received_length != packet_length[phase][packet])
            return 1'b0;
        for (int index = 0; index < received_length; index++)
            if (received[index] != expected_byte(phase, packet, index))
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit is_prefix(input int phase, input int packet);
        if (packet >= packet_limit[phase] || received_length >= packet_length[phase][packet])
            return 1'b0;
        for (int index = 0; index < received_length; index++)
            if (received[index] != expected_byte(phase, packet, index))
                return 1'b0;
        return 1'b1;
    endfunction

    task automatic compare_packet(input int phase, input int packet);
        int length;
        length = packet_length[phase][packet];
        for (int index = 0; index < received_length && index < length; index++) begin
            if (received[index] != expected_byte(phase, packet, index)) begin
                fail($sformatf("case %s packet %0d byte %0d: expected 0x%02x, received 0x%02x",
                               phase_name[phase], packet, index, expected_byte(phase, packet, index),
                               received[index]));
                return;
            end
        end
        if (received_length != length)
            fail($sformatf("case %s packet %0d: expected %0d bytes, received %0d",
                           phase_name[phase], packet, length, received_length));
    endtask

    task automatic record_packet(input int phase, input int packet);
        rect_record_t record;
        logic [7:0] control;
        if (phase != record_phase || packet >= records.size())
            return;
        record = records[packet];
        control = received[0];
        record.beat_ns = packet_offer_ns;
        record.end_ns = $realtime;
        record.done = 1'b1;
        if (control == 8'h80) begin
            record.encoding = Fill;
        end else begin
            record.stream = int'(control[5:4]);
            record.reset_taken = |control[3:0];
            if (!control[6])
                record.encoding = Copy;
            else if (received[1] == 8'd2)
                record.encoding = Gradient;
            else if (received[2] == 8'd1)
                record.encoding = Bitmap;
            else
                record.encoding = Indexed;
        end
        record.filtered = filtered_bytes(record.encoding, record.width, record.height);
        records[packet] = record;
    endtask

    task automatic end_packet();
        int phase;
        int packet;

        phase = output_phase;

        // after a core reset, whole phase-1 packets may still come before phase 2
        if (phase == 0 && core_cut && !packet_matches(0, next_packet[0])) begin
            output_phase = 1;
            phase = 1;
        end

        packet = next_packet[phase];
        if (packet >= packet_limit[phase]) begin
            fail($sformatf("case %s: packet %0d of %0d bytes after the last one expected",
                           phase_name[phase], packet, received_length));
        end else begin
            compare_packet(phase, packet);
            record_packet(phase, packet);
        end
        next_packet[phase]++;
    endtask

    task automatic cut_packet();
        if (!core_cut || output_phase != 0) begin
            fail("packet ended with enc_tuser without a core reset");
        end else begin
            if (received_beats == 0)
                fail("enc_tuser beat ends a packet that was not open");
            else if (!is_prefix(0, next_packet[0]))
                fail($sformatf("case %s packet %0d: the cut packet is not a prefix of the expected one",
                               phase_name[0], next_packet[0]));
            cut_after_bytes = received_length;
            output_phase = 1;
        end
    endtask

    task automatic drop_packet();
        if (received_beats > 0 && output_phase == 0 && !is_prefix(0, next_packet[0]))
            fail($sformatf("case %s packet %0d: the dropped packet is not a prefix of the expected one",
                           phase_name[0], next_packet[0]));
        if (received_beats > 0)
            cut_after_bytes = received_length;
        received_length = 0;
        received_beats = 0;
        output_phase = 1;
    endtask

    task automatic take_beat();
        int kept;
        kept = $countones(enc_tkeep);

        // beat format
        if (enc_tuser && !enc_tlast)
            fail("enc_tuser without enc_tlast");
        if (!enc_tlast && enc_tkeep != 8'hff)
            fail($sformatf("enc_tkeep 0x%02x on a beat that is not the last", enc_tkeep));
        if ((enc_tkeep & (enc_tkeep + 8'd1)) != 8'h00)
            fail($sformatf("enc_tkeep 0x%02x is not contiguous from bit 0", enc_tkeep));
        if (enc_tlast && enc_tuser && enc_tkeep != 8'h00)
            fail($sformatf("cut beat has enc_tkeep 0x%02x", enc_tkeep));
        if (enc_tlast && !enc_tuser && enc_tkeep == 8'h00)
            fail("last beat keeps no byte");
        for (int lane = kept; lane < 8; lane++)
            if (enc_tdata[8 * lane +: 8] != 8'h00) begin
                fail($sformatf("enc_tdata byte %0d is 0x%02x above the kept bytes", lane, enc_tdata[8 * lane +: 8]));
                break;
            end

        if (received_beats == 0)
            packet_offer_ns = beat_offer_ns;
        if (enc_tlast && enc_tuser) begin
            cut_packet();
        end else begin
            for (int lane = 0; lane < kept; lane++)
                if (received_length < MaxPacketBytes)
                    received[received_length++] = enc_tdata[8 * lane +: 8];
            received_beats++;
            bytes_out += kept;
            if (received_length >= MaxPacketBytes)
                fail("packet longer than any expected packet");
            if (enc_tlast)
                end_packet();
        end
        if (enc_tlast) begin
            received_length = 0;
            received_beats = 0;
        end
        last_beat_ns = $realtime;
    endtask

    // Beats of the burst test, which gives one fill at a time and expects exactly its beat
    bit          burst_test = 1'b0;
    bit          fill_expected = 1'b0;
    bit          fill_taken = 1'b0;
    logic [23:0] fill_color;

    task automatic take_burst_beat();
        if (!fill_expected)
            fail($sformatf("beat offered with no rectangle given since the output resets: enc_tdata 0x%016x, enc_tkeep 0x%02x, enc_tlast %b, enc_tuser %b",
                           enc_tdata, enc_tkeep, enc_tlast, enc_tuser));
        else if (enc_tdata !== {32'h0, fill_color[7:0], fill_color[15:8], fill_color[23:16], 8'h80}
                 || enc_tkeep !== 8'h0f || enc_tlast !== 1'b1 || enc_tuser !== 1'b0)
            fail($sformatf("fill beat: enc_tdata 0x%016x, enc_tkeep 0x%02x, enc_tlast %b, enc_tuser %b",
                           enc_tdata, enc_tkeep, enc_tlast, enc_tuser));
        fill_expected = 1'b0;
        fill_taken = 1'b1;
    endtask

    always @(posedge out_clk) begin : output_monitor
        bit in_reset;

        if (!out_rst_n) begin
            out_low_edges++;
            out_high_edges = 0;
        end else begin
            out_high_edges++;
            out_low_edges = 0;
        end
        if (out_low_edges >= 2)
            out_reset_acted = 1'b1;

        // enc_tvalid low while the output side is in reset
        in_reset = out_low_edges >= 2
                || (!test_mode && out_reset_acted && out_high_edges >= 1 && out_high_edges <= 2);
        if (out_reset_acted && $isunknown(enc_tvalid))
            fail("enc_tvalid is unknown");
        if (in_reset && enc_tvalid !== 1'b0)
            fail("enc_tvalid high while the output side is in reset");

        // an output reset drops the packet in progress
        if (!out_rst_n) begin
            if (out_reset_seen && out_low_edges == 1)
                drop_packet();
            held_valid = 1'b0;
            beat_offered = 1'b0;
        end else begin
            out_reset_seen = 1'b1;

            // a beat stays offered, unchanged, until taken
            if (held_valid && !(enc_tvalid === 1'b1 && enc_tdata === held_data && enc_tkeep === held_keep
                                && enc_tlast === held_last && enc_tuser === held_user))
                fail("enc_* beat withdrawn or changed before it was taken");
            held_valid = 1'b0;

            if (enc_tvalid === 1'b1) begin
                if ($isunknown({enc_tkeep, enc_tlast, enc_tuser, enc_tdata}))
                    fail("unknown bits on an offered beat");
                if (!beat_offered) begin
                    beat_offered = 1'b1;
                    beat_offer_ns = $realtime;
                end
                if (enc_tready) begin
                    beat_offered = 1'b0;
                    last_progress = core_cycle;
                    if (burst_test)
                        take_burst_beat();
                    else
                        take_beat();
                end else begin
                    held_valid = 1'b1;
                    held_data = enc_tdata;
                    held_keep = enc_tkeep;
                    held_last = enc_tlast;
                    held_user = enc_tuser;
                end
            end
        end
    end

    // Engine rate. The calibration pass sends every rectangle alone, with enc_tready high, so
    // the time from its last pixel to its packet's first beat is a latency plus the engine's
    // time for the filtered bytes: compression starts only once the encoding is known, and the
    // compact length comes before the data. The calibration rectangles hold literals only, so
    // that the latency does not depend on the data, at three sizes for each engine and with each
    // size repeated while the out_clk phase drifts. We fit one slope for each engine by least
    // squares, with an intercept for each encoding, over those that take no zlib header. The
    // resolution printed is the half-width of a 95% interval of the fitted rate, from the
    // scatter about the fit, which holds the out_clk and FIFO synchronizer quantization.
    // Bitmap rectangles are left out, because a bitmap byte packs up to eight pixels and its
    // feeder may offer bytes less often than once a cycle.
    //
    // Rectangles with matches follow, after a configuration packet, among them data whose
    // write-back would end behind the engine. Each rectangle of the pass must send its first
    // beat within LineTolerance of its engine's line for its encoding. Its own rate is its
    // filtered bytes over its time less the intercept and the tolerance, and at most one byte a
    // cycle. The figure is the lowest rectangle's rate. The tolerance holds one out_clk period
    // of quantization (1.2 cycles), and the cycle by which a rectangle's last write-back write or
    // a one-byte compact length can differ from the calibration's.
    localparam real LineTolerance = 2.0;

    typedef struct {
        int  samples;
        int  sizes;
        real rate;
        real error;
        real slope;
        real latency [3];
        bit  present [3];
        real scatter;
    } engine_fit_t;

    function automatic bit usable(input int r, input int engine);
        return records[r].done && records[r].reference && records[r].stream == engine
            && !records[r].reset_taken && records[r].filtered >= 12
            && records[r].encoding inside {Copy, Gradient, Indexed};
    endfunction

    function automatic real cycles_after(input int r);
        return (records[r].beat_ns - records[r].last_ns) / core_period;
    endfunction

    function automatic int fit_class(input encoding_t encoding);
        case (encoding)
            Copy: return 0;
            Gradient: return 1;
            default: return 2;
        endcase
    endfunction

    function automatic engine_fit_t fit_engine(input int engine);
        engine_fit_t fit;
        int  chosen [$];
        int  lengths [$];
        int  count [3];
        real sum_x [3];
        real sum_y [3];
        int  classes;
        int  freedom;
        int  c;
        real x;
        real y;
        real sxx;
        real sxy;
        real slope;
        real residual;
        real squares;
        real spread;
        real quantile;

        fit.samples = 0;
        fit.sizes = 0;
        fit.rate = 0.0;
        fit.error = 0.0;
        fit.slope = 0.0;
        fit.scatter = 0.0;
        count = '{0, 0, 0};
        sum_x = '{0.0, 0.0, 0.0};
        sum_y = '{0.0, 0.0, 0.0};
        foreach (fit.latency[k]) begin
            fit.latency[k] = 0.0;
            fit.present[k] = 1'b0;
        end
        foreach (records[r]) begin
            if (!usable(r, engine))
                continue;
            chosen.push_back(r);
            c = fit_class(records[r].encoding);
            count[c]++;
            sum_x[c] += records[r].filtered;
            sum_y[c] += cycles_after(r);
            if (!(records[r].filtered inside {lengths}))
                lengths.push_back(records[r].filtered);
        end
        fit.samples = chosen.size();
        fit.sizes = lengths.size();
        classes = 0;
        foreach (count[k])
            if (count[k] > 0)
                classes++;
        freedom = fit.samples - classes - 1;
        if (freedom < 2 || fit.sizes < 2)
            return fit;

        // common slope about each class's mean
        sxx = 0.0;
        sxy = 0.0;
        foreach (chosen[i]) begin
            c = fit_class(records[chosen[i]].encoding);
            x = records[chosen[i]].filtered - sum_x[c] / count[c];
            y = cycles_after(chosen[i]) - sum_y[c] / count[c];
            sxx += x * x;
            sxy += x * y;
        end
        slope = sxy / sxx;
        if (slope <= 0.0)
            return fit;

        squares = 0.0;
        foreach (chosen[i]) begin
            c = fit_class(records[chosen[i]].encoding);
            residual = cycles_after(chosen[i]) - sum_y[c] / count[c]
                     - slope * (records[chosen[i]].filtered - sum_x[c] / count[c]);
            squares += residual * residual;
        end
        fit.scatter = $sqrt(squares / freedom);
        spread = fit.scatter / $sqrt(sxx);

        // Student's t at 97.5%, close enough from 5 degrees of freedom up
        quantile = 1.96 + 2.4 / freedom;
        fit.rate = 1000.0 / slope;
        fit.error = 1000.0 * quantile * spread / (slope * slope);
        fit.slope = slope;
        foreach (count[k]) begin
            if (count[k] > 0) begin
                fit.present[k] = 1'b1;
                fit.latency[k] = sum_y[k] / count[k] - slope * sum_x[k] / count[k];
            end
        end
        return fit;
    endfunction

    task automatic report_engine_rate();
        engine_fit_t fits [4];
        int  fitted;
        real lowest_fit;
        real worst_error;
        int  rectangles;
        int  checked;
        int  measured;
        int  latest;
        real latest_late;
        int  lowest;
        real lowest_rate;
        int  engine;
        int  c;
        real late;
        real time_cycles;
        real rate;

        fitted = 0;
        lowest_fit = 0.0;
        worst_error = 0.0;
        rectangles = 0;
        foreach (records[r])
            if (records[r].done)
                rectangles++;
        for (int e = 0; e < 4; e++) begin
            fits[e] = fit_engine(e);
            if (fits[e].rate == 0.0) begin
                $display("engine %0d: not measured (%0d rectangles, %0d sizes)", e, fits[e].samples, fits[e].sizes);
                continue;
            end
            c = fits[e].present[0] ? 0 : (fits[e].present[1] ? 1 : 2);
            $display("engine %0d: %0d rectangles, %0d sizes, rate %.2f +/- %.2f, latency %.1f cycles",
                     e, fits[e].samples, fits[e].sizes, fits[e].rate, fits[e].error, fits[e].latency[c]);
            $display("engine %0d: scatter about the fit %.2f cycles", e, fits[e].scatter);
            if (fitted == 0 || fits[e].rate < lowest_fit)
                lowest_fit = fits[e].rate;
            if (fits[e].error > worst_error)
                worst_error = fits[e].error;
            fitted++;
        end

        // every rectangle against its engine's line
        checked = 0;
        measured = 0;
        latest = -1;
        latest_late = 0.0;
        lowest = -1;
        lowest_rate = 1000.0;
        foreach (records[r]) begin
            if (!records[r].done || !records[r].isolated)
                continue;
            if (!records[r].reference)
                measured++;
            engine = records[r].stream;
            c = fit_class(records[r].encoding);
            if (records[r].reset_taken || records[r].filtered < 12 || engine < 0
                || !(records[r].encoding inside {Copy, Gradient, Indexed}) || !fits[engine].present[c]) begin
                if (!records[r].reference)
                    fail($sformatf("engine rate: packet %0d (%0dx%0d, stream %0d) has no calibration to measure it by",
                                   r, records[r].width, records[r].height, engine));
                continue;
            end
            late = cycles_after(r) - fits[engine].latency[c] - fits[engine].slope * records[r].filtered;
            if (latest < 0 || late > latest_late) begin
                latest = r;
                latest_late = late;
            end
            if (late > LineTolerance)
                fail($sformatf("engine rate: packet %0d (%0dx%0d %s, engine %0d, %0d bytes) first beat %.1f cycles after its line",
                               r, records[r].width, records[r].height, records[r].encoding.name(), engine,
                               records[r].filtered, late));
            time_cycles = cycles_after(r) - fits[engine].latency[c] - LineTolerance;
            rate = (time_cycles > records[r].filtered) ? 1000.0 * records[r].filtered / time_cycles : 1000.0;
            if (lowest < 0 || rate < lowest_rate) begin
                lowest = r;
                lowest_rate = rate;
            end
            checked++;
        end
        if (latest >= 0)
            $display("rectangles: %0d against their lines, %0d with matches, the latest %.2f cycles after it (packet %0d)",
                     checked, measured, latest_late, latest);
        if (lowest >= 0 && lowest_rate < 1000.0)
            $display("lowest rate: packet %0d, %0dx%0d %s on engine %0d, %0d bytes, %.2f",
                     lowest, records[lowest].width, records[lowest].height, records[lowest].encoding.name(),
                     records[lowest].stream, records[lowest].filtered, lowest_rate);

        $display("FIGURE calibration_rectangles %0d", rectangles);
        $display("FIGURE engine_rate_engines %0d", fitted);
        $display("FIGURE engine_rate_rectangles %0d", measured);
        if (fitted == 4 && measured > 0) begin
            $display("FIGURE engine_rate_milli %0d", $rtoi(lowest_rate + 0.5));
            $display("FIGURE engine_rate_fit_milli %0d", $rtoi(lowest_fit + 0.5));
            $display("FIGURE engine_rate_resolution_milli %0d", $rtoi(worst_error + 0.999));
        end else begin
            fail($sformatf("engine rate: %0d of 4 engines fitted, %0d rectangles with matches", fitted, measured));
        end
    endtask

    // Input driver. The driver changes pix_* a skew after the rising edge, and the input
    // monitor, which samples at the edge, decides the handshake. Verilator makes a nonblocking
    // assignment in an initial block a blocking one, so driving at the edge would race the design.
    localparam real DriveSkew = 1.0;

    task automatic step();
        @(posedge core_clk);
        #(DriveSkew);
    endtask

    task automatic offer(input logic [31:0] word, output bit taken);
        int taken_before;
        taken = 1'b0;
        while (gap_percent > 0 && chance(input_random, gap_percent)) begin
            pix_valid = 1'b0;
            step();
        end
        if (input_cut)
            return;
        pix_data = word;
        pix_valid = 1'b1;
        taken_before = words_taken;
        forever begin
            step();
            if (words_taken != taken_before)
                break;
            if (input_cut)
                return;
        end
        taken = 1'b1;
    endtask

    task automatic wait_packets(input int phase, input int count);
        while (next_packet[phase] < count || received_beats > 0)
            step();
    endtask

    // Sends words first .. last of a phase; stops early when the input is cut. In calibration
    // each rectangle goes alone: nothing follows its last pixel until its packet is out.
    task automatic drive(input int phase, input int first, input int last);
        int index;
        int rect;
        bit taken;

        drive_finished = 1'b0;
        rect = 0;
        for (index = first; index <= last; index++) begin
            if (input_cut || output_cut)
                break;
            offer(input_word(phase, index), taken);
            if (!taken)
                break;
            while (rect < rect_count[phase] && rect_end[phase][rect] < index)
                rect++;
            if (calibrating && rect < rect_count[phase] && rect_end[phase][rect] == index) begin
                pix_valid = 1'b0;
                wait_packets(phase, rect + 1);
            end
        end
        pix_valid = 1'b0;
        drive_next = index;
        drive_finished = 1'b1;
    endtask

    // Concurrency. A compressed rectangle's engine takes at most one byte a cycle and ends before
    // the packet's first beat. It cannot end before the last pixel, and a palette rectangle
    // cannot start before it, since its encoding is known only then. Two rectangles that cannot
    // be placed one after the other inside those bounds were compressing at once.
    function automatic real earliest_start(input int r);
        if (records[r].encoding inside {Bitmap, Indexed})
            return records[r].last_ns / core_period;
        return records[r].first_ns / core_period;
    endfunction

    function automatic bit fits_before(input int first, input int second);
        real first_end;
        real second_start;
        real second_end;
        first_end = earliest_start(first) + records[first].filtered - 1;
        if (first_end < records[first].last_ns / core_period)
            first_end = records[first].last_ns / core_period;
        second_start = earliest_start(second);
        if (second_start < first_end + 1)
            second_start = first_end + 1;
        second_end = second_start + records[second].filtered - 1;
        if (second_end < records[second].last_ns / core_period)
            second_end = records[second].last_ns / core_period;
        return second_end <= records[second].beat_ns / core_period;
    endfunction

    function automatic bit overlap(input int first, input int second);
        return !fits_before(first, second) && !fits_before(second, first);
    endfunction

    function automatic int concurrency();
        int compressed [$];
        int most;
        int pairs;
        int a;
        int b;
        int c;

        pairs = 0;
        foreach (records[r])
            if (records[r].done && records[r].encoding != Fill && records[r].filtered >= 12)
                compressed.push_back(r);
        most = (compressed.size() > 0) ? 1 : 0;
        for (int i = 0; i < compressed.size(); i++) begin
            for (int j = i + 1; j < compressed.size() && j <= i + 6; j++) begin
                a = compressed[i];
                b = compressed[j];
                if (!overlap(a, b))
                    continue;
                if (records[a].stream == records[b].stream)
                    $display("note: rectangles %0d and %0d of stream %0d appear to overlap", a, b, records[a].stream);
                else begin
                    pairs++;
                    if (most < 2)
                        most = 2;
                end
                for (int k = j + 1; k < compressed.size() && k <= i + 6; k++) begin
                    c = compressed[k];
                    if (overlap(a, c) && overlap(b, c) && records[c].stream != records[a].stream
                        && records[c].stream != records[b].stream)
                        most = 3;
                end
            end
        end
        $display("FIGURE overlapping_pairs %0d", pairs);
        return most;
    endfunction

    // Compression at once. The rectangles in the two buffers are compressed at once, so a
    // packet's first beat comes no later than a fixed latency after its last pixel and its work,
    // or soon after the packet before it ends. Both latencies are budgets, which every run meets
    // with 50 cycles or more to spare.
    localparam real PacketLatency = 150.0;
    localparam real TurnLatency = 100.0;

    // one filtered byte or one pixel a cycle, in the engine or, for stored data, the formatter
    function automatic int work_cycles(input int r);
        if (records[r].encoding == Fill)
            return 0;
        return (records[r].filtered > records[r].width * records[r].height)
             ? records[r].filtered : records[r].width * records[r].height;
    endfunction

    task automatic check_start_times();
        real base;
        real after;
        real late;
        real worst;
        int  checked;

        worst = -1.0e9;
        checked = 0;
        foreach (records[r]) begin
            if (!records[r].done)
                continue;
            base = records[r].last_ns / core_period + work_cycles(r);
            after = 0.0;
            if (r > 0 && records[r - 1].done)
                after = records[r - 1].end_ns / core_period;
            late = records[r].beat_ns / core_period - ((base + PacketLatency > after + TurnLatency)
                                                       ? base + PacketLatency : after + TurnLatency);
            if (late > worst)
                worst = late;
            checked++;
            if (late > 0.0)
                fail($sformatf("case %s packet %0d: first beat %.0f cycles late for compression at once",
                               phase_name[record_phase], r, late));
        end
        $display("start times: %0d packets, the latest %.1f cycles inside its bound", checked, -worst);
    endtask

    // Figures of a single phase
    real    phase_start_ns = 0.0;
    int     phase_start_stalls = 0;
    int     phase_start_words = 0;
    int     phase_start_bytes = 0;

    task automatic start_figures();
        phase_start_ns = $realtime;
        phase_start_stalls = stall_cycles;
        phase_start_words = words_taken;
        phase_start_bytes = bytes_out;
    endtask

    task automatic report_figures(input bit with_concurrency);
        $display("FIGURE cycles %0d", $rtoi((last_beat_ns - phase_start_ns) / core_period + 0.5));
        $display("FIGURE rectangles %0d", records.size());
        $display("FIGURE input_words %0d", words_taken - phase_start_words);
        $display("FIGURE input_stall_cycles %0d", stall_cycles - phase_start_stalls);
        $display("FIGURE output_bytes %0d", bytes_out - phase_start_bytes);
        if (with_concurrency)
            $display("FIGURE concurrent_max %0d", concurrency());
    endtask

    // Sequences
    task automatic idle(input int cycles);
        repeat (cycles) step();
    endtask

    task automatic release_reset();
        repeat (6) @(posedge out_clk);
        #(0.4 * OutPeriod);
        out_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
        #(0.45 * core_period);
        core_rst_n = 1'b1;
    endtask

    task automatic run_single(input bit with_concurrency);
        start_figures();
        drive(0, 1, word_count[0]);
        wait_packets(0, packet_limit[0]);
        idle(300);
        check_start_times();
        report_figures(with_concurrency);
    endtask

    // Workload: the case at full rate for the figures, then the calibration case after a core
    // reset, with every rectangle on its own. The workload itself cannot calibrate engine 1,
    // which gets little but bitmap rectangles there.
    task automatic run_workload();
        run_single(1'b1);

        #(0.3 * core_period);
        if (received_beats != 0)
            fail("packet open before the calibration reset");
        core_rst_n = 1'b0;
        last_progress = core_cycle;
        repeat (8) @(posedge core_clk);
        #(0.55 * core_period);
        input_phase = 1;
        output_phase = 1;
        calibrating = 1'b1;
        pix_data = input_word(1, 1);
        pix_valid = 1'b1;
        core_rst_n = 1'b1;
        drive(1, 1, word_count[1]);
        wait_packets(1, packet_limit[1]);
        idle(300);
        report_engine_rate();
    endtask

    // Probe stalls. After another core reset, the probes case takes the place of phase 0, whose
    // packets are all out, and each rectangle goes alone with pix_valid high from its header to
    // its last pixel. A lookup that reads further hash entries may stall the input for one cycle
    // for each of them, so a rectangle's stall cycles are bounded by the further entries that its
    // lookups read, counted below by the specification's rule, plus a few cycles for the header
    // and for the lookups just after a new color.
    localparam int SpareStallCycles = 8;

    function automatic int further_entries(input int phase, input int first, input int last);
        logic [23:0] colors [256];
        bit          taken [256];
        logic [23:0] color;
        logic [31:0] word;
        logic [7:0]  entry;
        int          probe;
        int          counted;
        int          further;

        foreach (taken[e])
            taken[e] = 1'b0;
        counted = 0;
        further = 0;
        for (int index = first; index <= last; index++) begin
            word = input_word(phase, index);
            color = word[23:0];
            for (probe = 0; probe < 4; probe++) begin
                entry = (color[23:16] ^ rotate_left(color[15:8], 3) ^ rotate_left(color[7:0], 6)) + 8'(probe);
                if (!taken[entry] || colors[entry] == color)
                    break;
            end

            // no lookup after a probe overflow or the palette limit's reset value
            if (probe == 4)
                return further + 3;
            further += probe;
            if (!taken[entry]) begin
                if (counted == 64)
                    return further;
                taken[entry] = 1'b1;
                colors[entry] = color;
                counted++;
            end
        end
        return further;
    endfunction

    task automatic run_probe_stalls();
        string names [2] = '{"checkerboard", "four_colors"};
        int    words;
        int    stalls;
        int    further;
        int    bound;

        #(0.3 * core_period);
        core_rst_n = 1'b0;
        last_progress = core_cycle;
        repeat (8) @(posedge core_clk);
        #(0.55 * core_period);
        core_rst_n = 1'b1;
        load_case(0, "probes");
        if (rect_count[0] != 2) begin
            fail($sformatf("probes: %0d rectangles in the case, 2 expected", rect_count[0]));
            return;
        end
        input_phase = 0;
        output_phase = 0;
        next_packet[0] = 0;
        while (pix_ready !== 1'b1)
            step();

        for (int rect = 0; rect < 2; rect++) begin
            words = rect_end[0][rect] - rect_header[0][rect] + 1;
            further = further_entries(0, rect_header[0][rect] + 1, rect_end[0][rect]);
            bound = further + SpareStallCycles;
            stalls = stall_cycles;
            drive(0, rect_header[0][rect], rect_end[0][rect]);
            stalls = stall_cycles - stalls;
            wait_packets(0, rect + 1);
            idle(10);
            $display("probes: %s, %0d words in %0d cycles, %0d further entries read, at most %0d stall cycles",
                     names[rect], words, words + stalls, further, bound);
            $display("FIGURE probe_stall_cycles_%s %0d", names[rect], stalls);
            if (stalls > bound)
                fail($sformatf("probes: %s stalled the input %0d cycles, over its bound of %0d",
                               names[rect], stalls, bound));
        end
    endtask

    // Reset runs: phase 1 is cut by the reset while a rectangle comes in and a packet after
    // the first goes out
    task automatic cut_phase_one(input bit core);
        forever begin
            step();
            if (parse_in_rect && records.size() > 0 && parse_rect >= 0
                && records[parse_rect].pixels_taken > 0 && parse_remaining > 0
                && next_packet[0] > 0 && received_beats > 0)
                break;
            if (drive_finished) begin
                fail("phase 1 ended before a rectangle and a packet were both in progress");
                return;
            end
        end
        last_progress = core_cycle;
        if (core) begin
            // late in an out_clk cycle, inside the setup window of its next rising edge
            @(negedge out_clk);
            #(OutPeriod / 2.0 - 1.6);
            core_rst_n = 1'b0;
            pix_valid = 1'b0;
            input_cut = 1'b1;
            core_cut = 1'b1;
            packets_before_cut = next_packet[0];
            repeat (8) @(posedge core_clk);
            #(0.61 * core_period);
            input_cut = 1'b0;
            input_phase = 1;
            pix_data = input_word(1, 1);
            pix_valid = 1'b1;
            core_rst_n = 1'b1;
        end else begin
            // with pix_ready high, 1.4 ns before the next core_clk edge
            while (pix_ready !== 1'b1)
                step();
            #(core_period - DriveSkew - 1.4);
            out_rst_n = 1'b0;
            output_cut = 1'b1;
            parse_rect = -1;
            repeat (8) @(posedge out_clk);
            #(0.43 * OutPeriod);
            out_rst_n = 1'b1;
        end
    endtask

    task automatic run_reset(input bit core);
        bit taken;

        ready_percent = 25;
        fork
            drive(0, 1, word_count[0]);
            cut_phase_one(core);
        join
        if (errors > 0)
            return;

        // the output reset leaves the parser inside the cut rectangle: finish it with words
        // whose header bits are zero
        if (!core) begin
            for (int rect = 0; rect < rect_count[0]; rect++) begin
                if (rect_header[0][rect] < drive_next && drive_next <= rect_end[0][rect]) begin
                    for (int index = drive_next; index <= rect_end[0][rect]; index++) begin
                        offer(input_word(0, index) & 32'h00ff_ffff, taken);
                    end
                end
            end
            input_phase = 1;
            output_cut = 1'b0;
        end

        ready_percent = 70;
        start_figures();
        drive(1, 1, word_count[1]);
        wait_packets(1, packet_limit[1]);
        idle(300);
        if (core_cut)
            $display("phase 1: %0d packets whole, %0d of them after the reset; cut packet ended after %0d bytes",
                     next_packet[0], next_packet[0] - packets_before_cut, cut_after_bytes);
        else
            $display("phase 1: %0d packets whole; dropped packet had %0d bytes", next_packet[0], cut_after_bytes);
        report_figures(1'b0);
    endtask

    // Resets while colors probe. A core reset comes while a color is probing three hash
    // entries, and a fill rectangle follows at once. Its beat is held, and out_rst_n must clear
    // it. This is done in functional mode, then in test mode, where the reset synchronizers are
    // bypassed and each reset ends at its pin's release.
    localparam int ProbeWords = 12;
    localparam int FillWords = 16;

    function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
        return (value << amount) | (value >> (8 - amount));
    endfunction

    // four colors of hash 0x5a, so that the fourth finds the other three in its way
    function automatic logic [23:0] probed_color(input int k);
        logic [7:0] green;
        logic [7:0] blue;
        green = 8'h11 + 8'(k) * 8'h22;
        blue = 8'h22 + 8'(k) * 8'h22;
        return {8'h5a ^ rotate_left(green, 3) ^ rotate_left(blue, 6), green, blue};
    endfunction

    task automatic reset_while_probing(input logic [23:0] color);
        logic [31:0] header;
        longint      released;
        bit          taken;
        int          waited;

        // same-hash colors, the last one repeated, cut by the reset
        offer(32'h1000_0000 | 32'(1 << 16) | 32'(4 * ProbeWords), taken);
        for (int k = 0; k < ProbeWords; k++)
            offer({8'h00, probed_color(k < 4 ? k : 3)}, taken);
        header = 32'h1000_0000 | 32'(1 << 16) | 32'(FillWords);
        #(0.2 * core_period);
        core_rst_n = 1'b0;
        pix_data = header;
        repeat (2) @(posedge core_clk);
        #(0.45 * core_period);
        core_rst_n = 1'b1;
        released = core_cycle;
        last_progress = core_cycle;

        // pix_ready rises after the reset's end as above, and the word goes at the edge after
        offer(header, taken);
        if (core_cycle - released > ready_cycles() + 1)
            fail($sformatf("first word taken %0d cycles after core_rst_n rose", core_cycle - released));
        for (int k = 0; k < FillWords; k++)
            offer({8'h00, color}, taken);
        pix_valid = 1'b0;

        // its beat, held with enc_tready low
        waited = 0;
        while (enc_tvalid !== 1'b1 && waited < 300) begin
            step();
            waited++;
        end
        if (enc_tvalid !== 1'b1 || enc_tdata !== {32'h0, color[7:0], color[15:8], color[23:16], 8'h80}
            || enc_tkeep !== 8'h0f || enc_tlast !== 1'b1 || enc_tuser !== 1'b0)
            fail($sformatf("fill after a reset: enc_tvalid %b, enc_tdata 0x%016x, enc_tkeep 0x%02x, last %b, user %b",
                           enc_tvalid, enc_tdata, enc_tkeep, enc_tlast, enc_tuser));

        // out_rst_n takes it away at the next out_clk edge at the latest
        #(0.3 * OutPeriod);
        out_rst_n = 1'b0;
        @(posedge out_clk);
        #(0.1);
        if (enc_tvalid !== 1'b0)
            fail("enc_tvalid still high an out_clk edge after out_rst_n fell");
        repeat (3) @(posedge out_clk);
        #(0.4 * OutPeriod);
        out_rst_n = 1'b1;
        last_progress = core_cycle;
        idle(10);
    endtask

    // Two short core resets, the second one at a delay that steps through the first one's
    // handshake, each followed by a fill rectangle that must come out whole. A second reset
    // must not make the block drop a word that it took after pix_ready rose.
    localparam int DoubleResetSteps = 60;

    // A one-pixel fill after a reset: its header is taken within the bound after the reset's
    // end (released), and its beat, held with enc_tready low, must come out whole.
    task automatic one_pixel_fill(input string label, input int trial, input logic [23:0] color,
                                  input longint released);
        bit taken;
        int waited;

        offer(32'h1000_0000 | 32'(1 << 16) | 32'(1), taken);
        if (core_cycle - released > ready_cycles() + 1)
            fail($sformatf("%s %0d: first word taken %0d cycles after the second reset",
                           label, trial, core_cycle - released));
        offer({8'h00, color}, taken);
        pix_valid = 1'b0;

        waited = 0;
        while (enc_tvalid !== 1'b1 && waited < 300) begin
            step();
            waited++;
        end
        if (enc_tvalid !== 1'b1 || enc_tdata !== {32'h0, color[7:0], color[15:8], color[23:16], 8'h80}
            || enc_tkeep !== 8'h0f || enc_tlast !== 1'b1 || enc_tuser !== 1'b0)
            fail($sformatf("%s %0d: fill after the resets: enc_tvalid %b, enc_tdata 0x%016x",
                           label, trial, enc_tvalid, enc_tdata));
    endtask

    // An output reset over the given number of out_clk edges takes a held beat away
    task automatic drop_held_beat(input int out_edges);
        #(0.3 * OutPeriod);
        out_rst_n = 1'b0;
        repeat (out_edges) @(posedge out_clk);
        #(0.4 * OutPeriod);
        out_rst_n = 1'b1;
        last_progress = core_cycle;
    endtask

    task automatic run_double_resets();
        logic [23:0] color;
        longint      released;

        ready_percent = 0;
        for (int trial = 0; trial < DoubleResetSteps; trial++) begin
            color = 24'h20_0000 | 24'(trial * 24'h0103);
            #(0.3 * core_period);
            core_rst_n = 1'b0;
            #0.5;
            core_rst_n = 1'b1;
            #(4.1 * trial);
            core_rst_n = 1'b0;
            #0.5;
            core_rst_n = 1'b1;
            released = core_cycle;
            last_progress = core_cycle;

            one_pixel_fill("double reset", trial, color, released);

            // the held beat goes with an output reset
            drop_held_beat(3);
            idle(4);
        end
        ready_percent = 100;
        idle(20);
    endtask

    // Two short output resets at core_clk 40 MHz against out_clk 62.5 MHz, the second at a
    // delay that steps through the first one's handshake, each pair followed by a fill
    // rectangle offered once the second reset has reached the data path. Its header is taken
    // within the bound after the second reset, and its beat must come out whole.
    localparam int SlowResetSteps = 64;

    task automatic run_double_output_resets();
        logic [23:0] color;
        longint      released;

        ready_percent = 0;
        for (int trial = 0; trial < SlowResetSteps; trial++) begin
            color = 24'h40_0000 | 24'(trial * 24'h0107);
            #(0.3 * core_period);
            out_rst_n = 1'b0;
            #0.3;
            out_rst_n = 1'b1;
            #(7.3 * trial);
            out_rst_n = 1'b0;
            #0.3;
            out_rst_n = 1'b1;
            released = core_cycle;
            idle(5);
            last_progress = core_cycle;

            one_pixel_fill("double output reset", trial, color, released);

            // the held beat goes with an output reset long enough for three core_clk edges to
            // sample it, and the block is idle again before the next pair
            drop_held_beat(6);
            idle(ready_cycles() + 4);
        end
        $display("double output resets: %0d pairs at core_clk %.3f ns", SlowResetSteps, core_period);
        ready_percent = 100;
        idle(20);
    endtask

    // Bursts of three to five short output resets, each within twelve out_clk cycles of the one
    // before, at core_clk 25 MHz against out_clk 62.5 MHz. Each burst follows a one-pixel fill
    // that has been sent whole and taken, and no beat may come out after it until the next fill
    // is given, which must come out whole. The first trials take the pulse times and widths of
    // a case in which the FIFO's read side once let go with the write pointer not cleared, with
    // the burst's start stepped by 0.5 ns across the 80 ns in which both clocks' phases repeat;
    // the others are random.
    localparam int BurstTrials = 400;
    localparam int SteppedBurstTrials = 160;

    task automatic run_output_reset_bursts();
        real         starts [$];
        real         widths [$];
        realtime     t0;
        bit          taken;
        int          waited;
        int unsigned burst_random;

        burst_random = 32'h2545_f491 ^ seed;
        burst_test = 1'b1;
        ready_percent = 100;
        for (int trial = 0; trial < BurstTrials; trial++) begin
            // a fill, sent whole and taken
            fill_color = 24'h50_0000 | 24'(trial * 24'h0109);
            fill_taken = 1'b0;
            fill_expected = 1'b1;
            offer(32'h1000_0000 | 32'(1 << 16) | 32'(1), taken);
            offer({8'h00, fill_color}, taken);
            pix_valid = 1'b0;
            waited = 0;
            while (!fill_taken && waited < 400) begin
                step();
                waited++;
            end
            if (!fill_taken)
                fail($sformatf("burst %0d: the fill before the burst did not come out", trial));
            fill_expected = 1'b0;
            idle(3);

            // the burst
            starts = {};
            widths = {};
            if (trial < SteppedBurstTrials) begin
                starts = {0.0, 36.6, 142.9, 160.8, 288.4};
                widths = {0.77, 0.19, 0.85, 0.20, 0.30};
                #(0.5 * trial);
            end else begin
                automatic int  count = 3 + int'(burst_random % 3);
                automatic real start = 0.0;
                for (int i = 0; i < count; i++) begin
                    void'(chance(burst_random, 50));
                    starts.push_back(start);
                    widths.push_back(chance(burst_random, 80) ? 0.2 + 0.01 * (burst_random % 80)
                                                              : 1.0 + 0.01 * (burst_random % 3000));
                    start += 0.01 * (burst_random % 19200) + widths[i];
                end
            end
            t0 = $realtime;
            foreach (starts[i]) begin
                #(t0 + starts[i] - $realtime);
                out_rst_n = 1'b0;
                #(widths[i]);
                out_rst_n = 1'b1;
            end
            last_progress = core_cycle;

            // no beat until the next fill, and the data path released within the bound
            idle(ready_cycles() + 100);
            if (pix_ready !== 1'b1)
                fail($sformatf("burst %0d: pix_ready low %0d core_clk cycles after the burst", trial, ready_cycles() + 100));
        end
        $display("output reset bursts: %0d bursts at core_clk %.3f ns", BurstTrials, core_period);
        burst_test = 1'b0;
        idle(20);
    endtask

    task automatic run_probe_resets();
        ready_percent = 0;
        idle(20);
        reset_while_probing(24'h30_4050);

        // into test mode and back under both resets, since test_mode is static outside them
        #(0.3 * core_period);
        core_rst_n = 1'b0;
        out_rst_n = 1'b0;
        test_mode = 1'b1;
        repeat (4) @(posedge core_clk);
        #(0.45 * core_period);
        out_rst_n = 1'b1;
        core_rst_n = 1'b1;
        idle(8);
        reset_while_probing(24'h60_7080);
        #(0.3 * core_period);
        core_rst_n = 1'b0;
        out_rst_n = 1'b0;
        repeat (3) @(posedge core_clk);
        test_mode = 1'b0;
        repeat (3) @(posedge core_clk);
        #(0.45 * core_period);
        out_rst_n = 1'b1;
        core_rst_n = 1'b1;
        ready_percent = 100;
        idle(20);
    endtask

    initial begin : main
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        input_random ^= seed * 32'h9e37_79b9;
        output_random ^= seed * 32'h85eb_ca6b;
        if (input_random == 0)
            input_random = 1;
        if (output_random == 0)
            output_random = 1;

        case (test_name)
            "encodings", "streams", "incompressible", "workload", "overlap": case_name = test_name;
            "backpressure": begin
                case_name = "encodings";
                gap_percent = 30;
                ready_percent = 40;
            end
            "random": begin
                case_name = $sformatf("random_%0d", seed);
                gap_percent = 10;
                ready_percent = 75;
            end
            "reset_core", "reset_out": case_name = test_name;
            "reset_slow", "reset_burst": case_name = "reset_out";
            default: ;
        endcase
        $display("test %s, case %s, seed %0d, core_clk %.3f ns, out_clk %.1f ns",
                 test_name, case_name, seed, core_period, OutPeriod);
        if (case_name == "") begin
            fail($sformatf("unknown test %s", test_name));
            $finish;
        end

        if (test_name inside {"reset_core", "reset_out", "reset_slow", "reset_burst"}) begin
            load_case(0, {case_name, ".p1"});
            load_case(1, {case_name, ".p2"});
        end else begin
            load_case(0, case_name);
            if (test_name == "workload")
                load_case(1, "calibration");
        end
        if (errors > 0)
            $finish;

        release_reset();
        last_progress = core_cycle;

        case (test_name)
            "workload": begin
                run_workload();
                run_probe_stalls();
            end
            "reset_core": begin
                run_reset(1'b1);
                run_probe_resets();
                run_double_resets();
            end
            "reset_out": run_reset(1'b0);
            "reset_slow": run_double_output_resets();
            "reset_burst": run_output_reset_bursts();
            default: run_single(1'b0);
        endcase

        if (received_beats != 0)
            fail("a packet is still open at the end");
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish;
    end

endmodule
