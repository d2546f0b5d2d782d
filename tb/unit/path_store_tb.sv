// Capture and readback bench
`timescale 1ps / 1ps

module path_store_tb;

    localparam int Q_PERIOD = 3764;
    localparam int BB_PERIOD = 2000;

    // Clocks and the capture gate
    logic clk_q_free = 1'b0;
    logic clk_bb = 1'b0;
    logic gate_enable;
    logic gate_latched;
    logic clk_q;

    always #(Q_PERIOD / 2) clk_q_free = !clk_q_free;
    always #(BB_PERIOD / 2) clk_bb = !clk_bb;

    always_latch begin
        if (!clk_q_free)
            gate_latched = gate_enable;
    end

    assign clk_q = clk_q_free && gate_latched;

    // Stimulus
    logic             rst_q = 1'b1;
    logic             rst_bb = 1'b1;
    logic             run = 1'b0;
    logic             smp_toggle = 1'b0;
    logic [15:0]      smp_i = '0;
    logic [15:0]      smp_q = '0;
    logic             smp_first = 1'b0;
    logic             pkt_push = 1'b0;
    logic [79:0]      pkt_ts = '0;
    logic [31:0]      pkt_spacing = '0;
    logic [7:0]       win_valid = '0;
    logic [7:0]       win_path = '0;
    logic [0:7][63:0] win_start = '0;
    logic [0:7][63:0] win_end = '0;
    logic [23:0]      erase_guard = 24'd256;
    logic             out_tready = 1'b1;
    logic             status_push = 1'b0;
    logic [63:0]      status_beat0 = '0;
    logic [63:0]      status_beat1 = '0;

    // Device
    logic             drop_event;
    logic [31:0]      drop_count;
    logic             busy;
    logic             bb_flush_busy;
    logic             rb_packet_ready;
    logic             rb_valid;
    logic [63:0]      rb_data;
    logic             rb_last;
    logic [1:0]       rb_take;
    logic [1:0]       rb_accept;
    logic             rb_accept_last;
    logic             rb_clear_pending;
    logic             rb_lost_valid;
    logic [5:0]       rb_lost_count;
    logic [63:0]      out_tdata;
    logic             out_tvalid;
    logic             out_tlast;
    logic             status_full;

    assign gate_enable = run || rst_q || busy || bb_flush_busy;

    path_store #(
        .PATH (0)
    ) dut (
        .clk_q            (clk_q),
        .clk_q_free       (clk_q_free),
        .scan_en          (1'b0),
        .clk_bb           (clk_bb),
        .rst_q            (rst_q),
        .rst_bb           (rst_bb),
        .run              (run),
        .smp_toggle       (smp_toggle),
        .smp_i            (smp_i),
        .smp_q            (smp_q),
        .smp_first        (smp_first),
        .pkt_push         (pkt_push),
        .pkt_ts           (pkt_ts),
        .pkt_spacing      (pkt_spacing),
        .win_valid        (win_valid),
        .win_path         (win_path),
        .win_start        (win_start),
        .win_end          (win_end),
        .erase_guard      (erase_guard),
        .drop_event       (drop_event),
        .drop_count       (drop_count),
        .busy             (busy),
        .bb_flush_busy    (bb_flush_busy),
        .rb_packet_ready  (rb_packet_ready),
        .rb_valid         (rb_valid),
        .rb_data          (rb_data),
        .rb_last          (rb_last),
        .rb_take          (rb_take[0]),
        .rb_accept        (rb_accept[0]),
        .rb_accept_last   (rb_accept_last),
        .rb_clear_pending (rb_clear_pending),
        .rb_lost_valid    (rb_lost_valid),
        .rb_lost_count    (rb_lost_count)
    );

    stream_io u_stream (
        .clk_bb            (clk_bb),
        .rst_bb            (rst_bb),
        .adc_rst_n         (!rst_q),
        .bb_rst_n          (!rst_bb),
        .adc_rst_bb        (rst_q),
        .clk_q             (clk_q_free),
        .rst_q             (rst_q),
        .scan_en           (1'b0),
        .cfg_tdata         ('0),
        .cfg_tvalid        (1'b0),
        .cfg_tlast         (1'b0),
        .cfg_tready        (),
        .out_tdata         (out_tdata),
        .out_tvalid        (out_tvalid),
        .out_tlast         (out_tlast),
        .out_tready        (out_tready),
        .cfg_valid         (),
        .cfg_data          (),
        .cfg_last          (),
        .cfg_error         (),
        .cfg_pop           (1'b0),
        .status_push       (status_push),
        .status_beat0      (status_beat0),
        .status_beat1      (status_beat1),
        .status_full       (status_full),
        .rf_push           (1'b0),
        .rf_beat0          ('0),
        .rf_beat1          ('0),
        .rf_beat2          ('0),
        .rf_full           (),
        .rf_accepted_count (),
        .rf_lost_pulse     (),
        .control_ready     (!rst_q),
        .rb_packet_ready   ({1'b0, rb_packet_ready}),
        .rb_valid          ({1'b0, rb_valid}),
        .rb_data           ({64'd0, rb_data}),
        .rb_last           ({1'b0, rb_last}),
        .rb_take           (rb_take),
        .rb_accept         (rb_accept),
        .rb_accept_last    (rb_accept_last),
        .rb_clear_pending  ({1'b0, rb_clear_pending}),
        .rb_lost_valid     ({1'b0, rb_lost_valid}),
        .rb_lost_count     ({6'd0, rb_lost_count})
    );

    // Expected packets, by sequence number within an enable
    int          errors = 0;
    logic [79:0] expect_ts [int];
    logic [31:0] expect_spacing [int];
    int          expect_count [int];
    logic [31:0] expect_sample [int][64];
    int          packets_made = 0;

    function automatic logic sample_erased(logic [79:0] ts, logic [31:0] spacing, int index);
        logic [79:0] stamp;
        logic [63:0] whole;
        logic [64:0] low;
        logic [64:0] high;
        logic        hit;
        stamp = ts + 80'(spacing) * 80'(index);
        whole = stamp[79:16];
        hit = 1'b0;
        for (int window = 0; window < 8; window++) begin
            low = {1'b0, win_start[window]};
            high = {1'b0, win_end[window]};
            if (win_path[window] != 1'b0) begin
                low = (low > 65'(erase_guard)) ? low - 65'(erase_guard) : 65'd0;
                high = high + 65'(erase_guard);
            end
            if (win_valid[window] && {1'b0, whole} >= low && {1'b0, whole} < high)
                hit = 1'b1;
        end
        return hit;
    endfunction

    // Sample source, one packet after another
    logic [79:0] next_ts = 80'h0000_0000_0012_3456_8000;
    int          sequence_made = 0;
    int          sample_gap_min = 8;
    int          sample_gap_max = 12;
    int          flush_percent = 20;
    logic        source_stop = 1'b0;

    task automatic make_packet();
        int          length;
        logic [31:0] spacing;
        int          gap;
        // Keep to what the Farrow sends: spacing a multiple of 8, timestamp fraction a multiple of 4
        spacing = 32'd524288 + 32'(8 * $urandom_range(0, 8191));
        length = (sequence_made > 0 && $urandom_range(0, 99) < flush_percent) ? $urandom_range(1, 63) : 64;
        expect_ts[sequence_made] = next_ts;
        expect_spacing[sequence_made] = spacing;
        expect_count[sequence_made] = 0;
        for (int index = 0; index < length; index++) begin
            gap = $urandom_range(sample_gap_min, sample_gap_max);
            repeat (gap - 4) @(negedge clk_q_free);
            if (!run) begin
                if (index > 0)
                    sequence_made++;
                return;
            end
            if (index == 0) begin
                pkt_push <= 1'b1;
                pkt_ts <= next_ts;
                pkt_spacing <= spacing;
                @(negedge clk_q_free);
                pkt_push <= 1'b0;
                repeat (3) @(negedge clk_q_free);
            end else begin
                repeat (4) @(negedge clk_q_free);
            end
            #2;
            if (!run) begin
                if (index > 0)
                    sequence_made++;
                return;
            end
            smp_i <= 16'($urandom);
            smp_q <= 16'($urandom);
            smp_first <= index == 0;
            smp_toggle <= !smp_toggle;
            #1;
            expect_sample[sequence_made][index] = {smp_q, smp_i};
            expect_count[sequence_made] = index + 1;
        end
        next_ts = next_ts + 80'(spacing) * 80'(length) + 80'(4 * $urandom_range(0, 3));
        sequence_made++;
    endtask

    initial begin
        forever begin
            @(posedge clk_q_free);
            while (run && !source_stop)
                make_packet();
        end
    end

    // Output monitor
    logic [63:0] beats [$];
    int          received = 0;
    int          received_epoch = 0;
    int          last_sequence = -1;
    int          missing = 0;
    int          status_seen = 0;
    int          erased_packets = 0;
    int          bridged_packets = 0;
    logic [63:0] status_value;
    logic        in_sample_packet = 1'b0;

    task automatic check_packet();
        logic [63:0] header;
        int          sequence_number;
        int          count;
        logic        present;
        int          first_erased;
        int          last_erased;
        logic        want_present;
        int          want_first;
        int          want_last;
        header = beats[0];
        if (header[63:60] == 4'h2) begin
            status_seen++;
            status_value = beats[1];
            if (beats.size() != 2) begin
                $error("status packet of %0d beats", beats.size());
                errors++;
            end
            return;
        end
        sequence_number = int'(header[58:48]);
        count = int'(header[47:41]);
        present = header[40];
        first_erased = int'(header[39:34]);
        last_erased = int'(header[33:28]);
        received++;
        received_epoch++;
        if (header[63:60] != 4'h1 || header[59] != 1'b0) begin
            $error("bad header %h", header);
            errors++;
            return;
        end
        if (sequence_number <= last_sequence) begin
            $error("sequence %0d after %0d", sequence_number, last_sequence);
            errors++;
        end
        missing += sequence_number - last_sequence - 1;
        last_sequence = sequence_number;
        if (!expect_count.exists(sequence_number)) begin
            $error("unexpected sequence %0d", sequence_number);
            errors++;
            return;
        end
        if (count != expect_count[sequence_number] || beats.size() != 2 + (count + 1) / 2) begin
            $error("seq %0d count %0d beats %0d, expected count %0d", sequence_number, count, beats.size(),
                   expect_count[sequence_number]);
            errors++;
            return;
        end
        if (beats[1] != expect_ts[sequence_number][79:16] || header[15:0] != expect_ts[sequence_number][15:0]) begin
            $error("seq %0d timestamp %h.%h", sequence_number, beats[1], header[15:0]);
            errors++;
        end
        for (int index = 0; index < count; index++) begin
            logic [31:0] got;
            got = index[0] ? beats[2 + index / 2][63:32] : beats[2 + index / 2][31:0];
            if (got != expect_sample[sequence_number][index]) begin
                $error("seq %0d sample %0d is %h, expected %h", sequence_number, index, got,
                       expect_sample[sequence_number][index]);
                errors++;
                break;
            end
        end
        if (count[0] && beats[2 + count / 2][63:32] != 32'd0) begin
            $error("seq %0d odd count leaves upper half %h", sequence_number, beats[2 + count / 2][63:32]);
            errors++;
        end
        want_present = 1'b0;
        want_first = 0;
        want_last = 0;
        for (int index = 0; index < count; index++) begin
            if (sample_erased(expect_ts[sequence_number], expect_spacing[sequence_number], index)) begin
                if (!want_present)
                    want_first = index;
                want_present = 1'b1;
                want_last = index;
            end
        end
        if (present != want_present || (present && (first_erased != want_first || last_erased != want_last))) begin
            $error("seq %0d erasure %0b %0d..%0d, expected %0b %0d..%0d", sequence_number, present,
                   first_erased, last_erased, want_present, want_first, want_last);
            errors++;
        end
        if (present) begin
            erased_packets++;
            for (int index = first_erased; index <= last_erased; index++) begin
                if (!sample_erased(expect_ts[sequence_number], expect_spacing[sequence_number], index)) begin
                    bridged_packets++;
                    break;
                end
            end
        end
    endtask

    always @(posedge clk_bb) begin
        if (rst_bb) begin
            beats.delete();
        end else if (out_tvalid && out_tready) begin
            beats.push_back(out_tdata);
            if (out_tlast) begin
                check_packet();
                beats.delete();
            end
        end
    end

    // Stream rules: valid holds with its beat until accepted
    logic        held_valid = 1'b0;
    logic [64:0] held_beat;

    always @(posedge clk_bb) begin
        if (!rst_bb && held_valid && (!out_tvalid || {out_tlast, out_tdata} != held_beat)) begin
            $error("out beat changed before it was accepted");
            errors++;
        end
        held_valid <= !rst_bb && out_tvalid && !out_tready;
        held_beat <= {out_tlast, out_tdata};
    end

    // Random ready
    int ready_percent = 70;

    always @(negedge clk_bb) begin
        out_tready = $urandom_range(0, 99) < ready_percent;
    end

    // Drop events
    int drop_events = 0;

    always @(posedge clk_q_free) begin
        if (drop_event)
            drop_events++;
    end

    // Helpers
    task automatic enable_path();
        expect_ts.delete();
        expect_spacing.delete();
        expect_count.delete();
        expect_sample.delete();
        sequence_made = 0;
        last_sequence = -1;
        missing = 0;
        received_epoch = 0;
        @(posedge clk_q_free);
        run <= 1'b1;
    endtask

    task automatic drain(int limit_cycles);
        int waited;
        waited = 0;
        @(negedge clk_q_free);
        #1;
        run = 1'b0;
        while ((busy || out_tvalid) && waited < limit_cycles) begin
            @(posedge clk_q_free);
            waited++;
        end
        repeat (40) @(posedge clk_q_free);
        if (busy) begin
            $error("path still busy after %0d cycles", limit_cycles);
            errors++;
        end
    endtask

    task automatic wait_mid_packet();
        int beats_seen;
        beats_seen = 0;
        while (beats_seen < 5) begin
            @(posedge clk_bb);
            if (out_tvalid && out_tready && !out_tlast && out_tdata[63:60] != 4'h2)
                beats_seen++;
            else if (out_tvalid && out_tready)
                beats_seen = 0;
        end
    endtask

    int lost_expected;
    int published_total = 0;
    int published_before;
    int received_before;

    always @(posedge clk_q) begin
        if (dut.fifo_write && dut.fifo_last)
            published_total++;
    end

    // Windows: one of this path, one of the other path widened by the guard
    task automatic set_windows(logic [79:0] from_ts);
        logic [63:0] base;
        base = from_ts[79:16];
        win_valid <= 8'b0000_0101;
        win_path <= 8'b0000_0100;
        win_start[0] <= base + 64'd100;
        win_end[0] <= base + 64'd140;
        win_start[2] <= base + 64'd400;
        win_end[2] <= base + 64'd410;
    endtask

    initial begin
        $display("path_store_tb: start");
        repeat (20) @(posedge clk_q_free);
        rst_q <= 1'b0;
        @(posedge clk_bb);
        rst_bb <= 1'b0;
        repeat (20) @(posedge clk_q_free);

        $display("phase 1: back-to-back packets, random ready, erasure over two windows");
        erase_guard <= 24'd64;
        set_windows(next_ts);
        enable_path();
        wait (sequence_made >= 40);
        drain(20000);
        if (missing != 0 || drop_count != 0) begin
            $error("phase 1: %0d missing, %0d dropped", missing, drop_count);
            errors++;
        end
        if (received_epoch != sequence_made) begin
            $error("phase 1: %0d received of %0d", received_epoch, sequence_made);
            errors++;
        end
        if (erased_packets < 1 || bridged_packets < 1) begin
            $error("phase 1: %0d erasure runs, %0d over two windows", erased_packets, bridged_packets);
            errors++;
        end
        $display("phase 1: %0d packets, %0d with erasure runs, %0d over two windows", received_epoch,
                 erased_packets, bridged_packets);

        $display("phase 2: overflow");
        win_valid <= '0;
        flush_percent = 50;
        ready_percent = 0;
        enable_path();
        wait (sequence_made >= 60);
        ready_percent = 60;
        wait (sequence_made >= 70);
        drain(40000);
        $display("phase 2: %0d received, %0d missing, drop count %0d, %0d drop events", received_epoch, missing,
                 drop_count, drop_events);
        if (drop_count == 0 || missing != int'(drop_count) || drop_events == 0
            || received_epoch + missing != sequence_made) begin
            $error("phase 2: drop accounting wrong");
            errors++;
        end

        $display("phase 3: clk_q reset in mid-packet");
        flush_percent = 100;
        ready_percent = 2;
        published_before = published_total;
        received_before = received;
        enable_path();
        wait ((published_total - published_before) - (received - received_before) >= 4);
        wait_mid_packet();
        @(posedge clk_q_free);
        rst_q <= 1'b1;
        run <= 1'b0;
        wait (dut.u_rb_fifo.bb_ack);
        @(posedge clk_bb);
        lost_expected = (published_total - published_before) - (received - received_before);
        if (beats.size() != 0) begin
            $error("phase 3: packet in flight was not finished (%0d beats held)", beats.size());
            errors++;
        end
        rst_q <= 1'b0;
        wait (!status_full);
        @(posedge clk_q_free);
        status_push <= 1'b1;
        status_beat0 <= {4'h2, 1'b0, 3'd0, 8'h08, 48'd0};
        status_beat1 <= '0;
        @(posedge clk_q_free);
        status_push <= 1'b0;
        wait (status_seen == 1);
        $display("phase 3: RESET_DONE value %0d, expected %0d", status_value, lost_expected);
        if (status_value != 64'(lost_expected) || lost_expected == 0) begin
            $error("phase 3: lost count wrong");
            errors++;
        end
        ready_percent = 70;
        enable_path();
        wait (sequence_made >= 6);
        drain(20000);
        if (received_epoch != sequence_made || missing != 0) begin
            $error("phase 3: after reset %0d received of %0d", received_epoch, sequence_made);
            errors++;
        end

        $display("phase 4: clk_bb reset in mid-packet");
        ready_percent = 40;
        enable_path();
        wait (sequence_made >= 10);
        wait_mid_packet();
        @(posedge clk_bb);
        rst_bb <= 1'b1;
        repeat (3) @(posedge clk_bb);
        rst_bb <= 1'b0;
        wait (sequence_made >= 25);
        drain(40000);
        $display("phase 4: %0d received, %0d missing, drop count %0d", received_epoch, missing, drop_count);
        if (received_epoch + missing != sequence_made || received_epoch < 10) begin
            $error("phase 4: recovery wrong");
            errors++;
        end

        $display("phase 5: clk_bb reset on an idle path");
        repeat (50) @(posedge clk_q_free);
        if (gate_enable) begin
            $error("phase 5: capture gate still open on an idle path");
            errors++;
        end
        @(posedge clk_bb);
        rst_bb <= 1'b1;
        @(posedge clk_bb);
        rst_bb <= 1'b0;
        wait (bb_flush_busy);
        wait (!bb_flush_busy);
        repeat (20) @(posedge clk_q_free);
        if (!dut.u_rb_fifo.q_ready || !dut.u_rb_fifo.bb_ready || gate_enable) begin
            $error("phase 5: flush did not complete");
            errors++;
        end
        enable_path();
        wait (sequence_made >= 5);
        drain(20000);
        if (received_epoch != sequence_made) begin
            $error("phase 5: %0d received of %0d", received_epoch, sequence_made);
            errors++;
        end

        $display("phase 6: overlapping resets, both orders");
        for (int order = 0; order < 2; order++) begin
            enable_path();
            wait (sequence_made >= 8);
            wait_mid_packet();
            if (order == 0) begin
                @(posedge clk_q_free);
                rst_q <= 1'b1;
                run <= 1'b0;
                repeat (2) @(posedge clk_bb);
                rst_bb <= 1'b1;
            end else begin
                @(posedge clk_bb);
                rst_bb <= 1'b1;
                repeat (2) @(posedge clk_q_free);
                rst_q <= 1'b1;
                run <= 1'b0;
            end
            repeat (10) @(posedge clk_q_free);
            rst_bb <= 1'b0;
            repeat (5) @(posedge clk_q_free);
            rst_q <= 1'b0;
            repeat (40) @(posedge clk_q_free);
            enable_path();
            wait (sequence_made >= 6);
            drain(20000);
            if (received_epoch != sequence_made || missing != 0) begin
                $error("phase 6 order %0d: %0d received of %0d", order, received_epoch, sequence_made);
                errors++;
            end
        end

        if (errors != 0)
            $fatal(1, "path_store_tb: FAIL, %0d errors", errors);
        $display("path_store_tb: PASS");
        $finish;
    end

    // Give up on a hang
    initial begin
        #40ms;
        $fatal(1, "path_store_tb: timeout");
    end

endmodule
