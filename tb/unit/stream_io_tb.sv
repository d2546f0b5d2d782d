// Stream ports bench
`timescale 1ps / 1ps

module stream_io_tb;

    localparam int Q_PERIOD = 3764;
    localparam int BB_PERIOD = 2000;

    logic clk_q = 1'b0;
    logic clk_bb = 1'b0;

    always #(Q_PERIOD / 2) clk_q = !clk_q;
    always #(BB_PERIOD / 2) clk_bb = !clk_bb;

    logic        rst_q = 1'b1;
    logic        rst_bb = 1'b1;
    logic        control_ready = 1'b0;
    logic [31:0] cfg_tdata = '0;
    logic        cfg_tvalid = 1'b0;
    logic        cfg_tlast = 1'b0;
    logic        cfg_tready;
    logic [63:0] out_tdata;
    logic        out_tvalid;
    logic        out_tlast;
    logic        out_tready = 1'b1;
    logic        cfg_valid;
    logic [31:0] cfg_data;
    logic        cfg_last;
    logic        cfg_error;
    logic        cfg_pop;
    logic        status_push = 1'b0;
    logic [63:0] status_beat0 = '0;
    logic [63:0] status_beat1 = '0;
    logic        status_full;
    logic        rf_push = 1'b0;
    logic [63:0] rf_beat0 = '0;
    logic [63:0] rf_beat1 = '0;
    logic [63:0] rf_beat2 = '0;
    logic        rf_full;
    logic [7:0]  rf_accepted_count;
    logic        rf_lost_pulse;

    stream_io dut (
        .clk_bb            (clk_bb),
        .rst_bb            (rst_bb),
        .adc_rst_n         (!rst_q),
        .bb_rst_n          (!rst_bb),
        .adc_rst_bb        (rst_q),
        .clk_q             (clk_q),
        .rst_q             (rst_q),
        .scan_en           (1'b0),
        .cfg_tdata         (cfg_tdata),
        .cfg_tvalid        (cfg_tvalid),
        .cfg_tlast         (cfg_tlast),
        .cfg_tready        (cfg_tready),
        .out_tdata         (out_tdata),
        .out_tvalid        (out_tvalid),
        .out_tlast         (out_tlast),
        .out_tready        (out_tready),
        .cfg_valid         (cfg_valid),
        .cfg_data          (cfg_data),
        .cfg_last          (cfg_last),
        .cfg_error         (cfg_error),
        .cfg_pop           (cfg_pop),
        .status_push       (status_push),
        .status_beat0      (status_beat0),
        .status_beat1      (status_beat1),
        .status_full       (status_full),
        .rf_push           (rf_push),
        .rf_beat0          (rf_beat0),
        .rf_beat1          (rf_beat1),
        .rf_beat2          (rf_beat2),
        .rf_full           (rf_full),
        .rf_accepted_count (rf_accepted_count),
        .rf_lost_pulse     (rf_lost_pulse),
        .control_ready     (control_ready),
        .rb_packet_ready   ('0),
        .rb_valid          ('0),
        .rb_data           ('0),
        .rb_last           ('0),
        .rb_take           (),
        .rb_accept         (),
        .rb_accept_last    (),
        .rb_clear_pending  ('0),
        .rb_lost_valid     ('0),
        .rb_lost_count     ('0)
    );

    int errors = 0;

    // Expected entries on the clk_q side
    logic [33:0] expected [$];

    // Control side pops at random, or waits and pops first in the cycle that sees a flush request
    logic pop_enable = 1'b0;
    bit   pop_at_flush = 1'b0;

    assign cfg_pop = cfg_valid && pop_enable;

    always @(negedge clk_q) begin
        if (pop_at_flush) begin
            pop_enable = dut.u_cfg_fifo.u_flush_r.req_seen;
            pop_at_flush = !pop_enable;
        end else begin
            pop_enable = $urandom_range(0, 99) < 60;
        end
    end

    always @(posedge clk_q) begin
        if (!rst_q && cfg_valid && pop_enable) begin
            if (expected.size() == 0) begin
                $error("unexpected entry %h last %0b error %0b", cfg_data, cfg_last, cfg_error);
                errors++;
            end else if (expected[0] != {cfg_error, cfg_last, cfg_data}) begin
                $error("entry %h last %0b error %0b, expected %h", cfg_data, cfg_last, cfg_error, expected[0]);
                errors++;
                void'(expected.pop_front());
            end else begin
                void'(expected.pop_front());
            end
        end
    end

    // Send one packet, with random gaps
    task automatic send(logic [31:0] header, int beats);
        for (int beat = 0; beat < beats; beat++) begin
            @(negedge clk_bb);
            while ($urandom_range(0, 99) < 30)
                @(negedge clk_bb);
            cfg_tvalid = 1'b1;
            cfg_tdata = (beat == 0) ? header : 32'(beat * 32'h0101_0101 + 32'h1000);
            cfg_tlast = beat == beats - 1;
            while (!cfg_tready)
                @(negedge clk_bb);
            @(posedge clk_bb);
            @(negedge clk_bb);
            cfg_tvalid = 1'b0;
        end
    endtask

    task automatic expect_good(logic [31:0] header, int beats);
        for (int beat = 0; beat < beats; beat++)
            expected.push_back({1'b0, beat == beats - 1, (beat == 0) ? header : 32'(beat * 32'h0101_0101 + 32'h1000)});
    endtask

    task automatic expect_malformed(logic [31:0] header);
        expected.push_back({2'b11, header});
    endtask

    task automatic push_rf(logic [7:0] tag);
        @(negedge clk_q);
        rf_push <= 1'b1;
        rf_beat0 <= {4'h3, 12'd0, tag, 40'd0};
        rf_beat1 <= 64'd1234;
        rf_beat2 <= 64'd99;
        @(negedge clk_q);
        rf_push <= 1'b0;
    endtask

    task automatic push_status(logic [7:0] code);
        @(negedge clk_q);
        status_push <= 1'b1;
        status_beat0 <= {4'h2, 4'h0, code, 48'd1};
        status_beat1 <= 64'd5;
        @(negedge clk_q);
        status_push <= 1'b0;
    endtask

    // Output monitor
    logic [63:0] out_beats [$];
    logic [63:0] packets [$];

    always @(posedge clk_bb) begin
        if (rst_bb) begin
            out_beats.delete();
        end else if (out_tvalid && out_tready) begin
            out_beats.push_back(out_tdata);
            if (out_tlast) begin
                packets.push_back(out_beats[0]);
                out_beats.delete();
            end
        end
    end

    // Both resets close the ports at once, at the pin levels that the bench drives
    always @(posedge clk_bb) begin
        if ((rst_q || rst_bb) && cfg_tready) begin
            $error("cfg_tready high during a reset");
            errors++;
        end
        if (rst_bb && out_tvalid) begin
            $error("out_tvalid high during the clk_bb reset");
            errors++;
        end
    end

    initial begin
        $display("stream_io_tb: start");
        repeat (10) @(posedge clk_q);
        rst_q <= 1'b0;
        rst_bb <= 1'b0;
        repeat (6) @(posedge clk_q);
        control_ready <= 1'b1;

        $display("well-formed packets of each type");
        expect_good(32'h1000_0700, 2);
        send(32'h1000_0700, 2);
        expect_good(32'h2800_0003, 9);
        send(32'h2800_0003, 9);
        expect_good(32'h3700_1104, 7);
        send(32'h3700_1104, 7);
        expect_good(32'h4300_2200, 6);
        send(32'h4300_2200, 6);

        $display("malformed packets: unknown type, early tlast, late tlast");
        expect_malformed(32'h7000_0000);
        send(32'h7000_0000, 3);
        expect_malformed(32'h2000_0001);
        send(32'h2000_0001, 5);
        expect_malformed(32'h1000_0800);
        send(32'h1000_0800, 4);
        expect_malformed(32'h3000_0000);
        send(32'h3000_0000, 1);
        expect_good(32'h1000_0900, 2);
        send(32'h1000_0900, 2);
        repeat (100) @(posedge clk_q);
        if (expected.size() != 0) begin
            $error("%0d entries never arrived", expected.size());
            errors++;
        end

        $display("packet cut by a clk_q reset");
        fork
            send(32'h2000_0005, 9);
            begin
                repeat (4) @(posedge clk_bb iff (cfg_tvalid && cfg_tready));
                @(posedge clk_q);
                rst_q <= 1'b1;
                control_ready <= 1'b0;
                repeat (12) @(posedge clk_q);
                rst_q <= 1'b0;
                repeat (8) @(posedge clk_q);
                control_ready <= 1'b1;
            end
        join
        expected.delete();
        expect_good(32'h1000_0a00, 2);
        send(32'h1000_0a00, 2);
        repeat (100) @(posedge clk_q);
        if (expected.size() != 0) begin
            $error("packet after the cut did not arrive whole");
            errors++;
        end

        $display("whole packets waiting at a clk_bb reset, the first popped as the flush is seen");
        pop_at_flush = 1'b1;
        @(negedge clk_q);
        send(32'h1000_0b00, 2);
        send(32'h2800_0c03, 9);
        send(32'h1000_0d00, 2);
        repeat (20) @(posedge clk_q);
        expect_good(32'h1000_0b00, 2);
        @(posedge clk_bb);
        rst_bb <= 1'b1;
        repeat (3) @(posedge clk_bb);
        rst_bb <= 1'b0;
        wait (!pop_at_flush);
        repeat (40) @(posedge clk_q);
        expect_good(32'h1000_0e00, 2);
        send(32'h1000_0e00, 2);
        repeat (100) @(posedge clk_q);
        if (expected.size() != 0) begin
            $error("%0d entries missing after the clk_bb reset", expected.size());
            errors++;
            expected.delete();
        end

        $display("RF before status, RF bookkeeping");
        out_tready <= 1'b0;
        wait (!status_full && !rf_full);
        push_status(8'h0c);
        wait (out_tvalid);
        push_status(8'h0d);
        @(negedge clk_q);
        rf_push <= 1'b1;
        rf_beat0 <= {4'h3, 60'd0};
        rf_beat1 <= 64'd1234;
        rf_beat2 <= 64'd99;
        @(negedge clk_q);
        rf_push <= 1'b0;
        repeat (20) @(posedge clk_bb);
        out_tready <= 1'b1;
        repeat (40) @(posedge clk_q);
        if (packets.size() != 3 || packets[0][55:48] != 8'h0c || packets[1][63:60] != 4'h3
            || packets[2][55:48] != 8'h0d) begin
            $error("RF request did not go out ahead of the waiting status packet");
            errors++;
        end
        if (rf_accepted_count != 8'd1) begin
            $error("rf_accepted_count %0d after one accepted request", rf_accepted_count);
            errors++;
        end
        out_tready <= 1'b0;
        @(negedge clk_q);
        rf_push <= 1'b1;
        @(negedge clk_q);
        rf_push <= 1'b0;
        repeat (10) @(posedge clk_bb);
        rst_bb <= 1'b1;
        repeat (2) @(posedge clk_bb);
        rst_bb <= 1'b0;
        out_tready <= 1'b1;
        wait (rf_lost_pulse);
        @(posedge clk_q);
        if (rf_accepted_count != 8'd0) begin
            $error("rf_accepted_count %0d after the clk_bb flush", rf_accepted_count);
            errors++;
        end

        $display("RF request that arrives while out is stalled goes ahead of a waiting status packet");
        repeat (40) @(posedge clk_q);
        packets.delete();
        out_tready <= 1'b0;
        push_rf(8'h21);
        wait (out_tvalid);
        push_status(8'h0e);
        push_rf(8'h22);
        repeat (20) @(posedge clk_bb);
        out_tready <= 1'b1;
        repeat (40) @(posedge clk_q);
        if (packets.size() != 3 || packets[0][47:40] != 8'h21 || packets[1][47:40] != 8'h22
            || packets[2][55:48] != 8'h0e) begin
            $error("packets after the stall: %p, expected RF 21, RF 22, status 0e", packets);
            errors++;
        end

        $display("status packet waiting behind a stalled RF request at a clk_q reset");
        packets.delete();
        out_tready <= 1'b0;
        push_rf(8'h23);
        wait (out_tvalid);
        push_status(8'h0f);
        repeat (20) @(posedge clk_bb);
        @(posedge clk_q);
        rst_q <= 1'b1;
        control_ready <= 1'b0;
        repeat (12) @(posedge clk_q);
        rst_q <= 1'b0;
        repeat (20) @(posedge clk_bb);
        out_tready <= 1'b1;
        repeat (8) @(posedge clk_q);
        control_ready <= 1'b1;
        repeat (40) @(posedge clk_q);
        if (packets.size() != 1 || packets[0][63:60] != 4'h3 || packets[0][47:40] != 8'h23) begin
            $error("packets after the clk_q reset: %p, expected RF 23 alone", packets);
            errors++;
        end

        if (errors != 0)
            $fatal(1, "stream_io_tb: FAIL, %0d errors", errors);
        $display("stream_io_tb: PASS");
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "stream_io_tb: timeout");
    end

endmodule
