// Clock generation unit bench

`timescale 1ps / 1ps

module clock_gen_tb;

    logic        clk_adc = 1'b0;
    logic        adc_rst_n = 1'b0;
    logic [1:0]  run_q = 2'b00;
    logic        clk_h;
    logic        clk_q;
    logic [1:0]  clk_adc_p;
    logic [1:0]  clk_h_p;
    logic [1:0]  clk_q_p;
    logic [1:0]  clk_cap_p;
    logic [1:0]  clk_coef_p;
    logic        rst_adc;
    logic        rst_h;
    logic        rst_q;
    logic [1:0]  q_phase;
    logic [63:0] now;

    int          edge_count = 0;
    int          errors = 0;
    int          last_h_edge = -1;
    int          last_q_edge = -1;
    int          gated_q_edges = 0;

    always #470 clk_adc = ~clk_adc;

    clock_gen u_clock_gen (
        .clk_adc    (clk_adc),
        .adc_rst_n  (adc_rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .run_adc    (2'b00),
        .run_h      (2'b00),
        .run_q      (run_q),
        .run_cap    (2'b00),
        .run_coef   (2'b00),
        .clk_h      (clk_h),
        .clk_q      (clk_q),
        .clk_adc_p  (clk_adc_p),
        .clk_h_p    (clk_h_p),
        .clk_q_p    (clk_q_p),
        .clk_cap_p  (clk_cap_p),
        .clk_coef_p (clk_coef_p),
        .rst_adc    (rst_adc),
        .rst_h      (rst_h),
        .rst_q      (rst_q),
        .q_phase    (q_phase)
    );

    timebase u_timebase (
        .clk (clk_q),
        .rst (rst_q),
        .now (now)
    );

    always @(posedge clk_adc) begin
        edge_count <= edge_count + 1;
    end

    always @(posedge clk_h) begin
        last_h_edge = edge_count;
    end

    always @(posedge clk_q) begin
        last_q_edge = edge_count;
    end

    always @(posedge clk_q_p[0]) begin
        gated_q_edges++;
    end

    task automatic fail(input string message);
        $error("%s", message);
        errors++;
    endtask

    // Check that every generated clock and reset is known
    task automatic check_known(input string moment);
        if ($isunknown({clk_h, clk_q, clk_adc_p, clk_h_p, clk_q_p, clk_cap_p, clk_coef_p, rst_adc, rst_h, rst_q, q_phase})) begin
            fail($sformatf("unknown clock or reset %s", moment));
        end
    endtask

    // Count the edges of each clock over some clk_adc cycles
    task automatic count_edges(input int cycles, output int h_edges, output int q_edges);
        int h_start;
        int q_start;
        h_start = 0;
        q_start = 0;
        h_edges = 0;
        q_edges = 0;
        repeat (cycles) begin
            @(posedge clk_adc);
            #1;
            h_edges += (last_h_edge == edge_count - 1) ? 1 : 0;
            q_edges += (last_q_edge == edge_count - 1) ? 1 : 0;
        end
    endtask

    // Fail a run that hangs
    initial begin
        #1_000_000;
        $fatal(1, "bench timed out");
    end

    initial begin
        int h_edges;
        int q_edges;
        int release_edge;

        $display("clock generation bench: reset from power-up");
        repeat (30) @(posedge clk_adc);
        #1;
        check_known("after 30 cycles of reset");
        if (rst_adc !== 1'b1 || rst_h !== 1'b1 || rst_q !== 1'b1) begin
            fail("resets not asserted during reset");
        end

        // Run every clock at the clk_adc rate while held
        count_edges(8, h_edges, q_edges);
        if (h_edges != 8 || q_edges != 8) begin
            fail($sformatf("held dividers gave %0d clk_h and %0d clk_q edges in 8 cycles", h_edges, q_edges));
        end
        repeat (4) begin
            @(negedge clk_adc);
            check_known("while held");
            if (clk_adc_p !== 2'b00 || clk_q_p !== 2'b00 || clk_cap_p !== 2'b00) begin
                fail("path gate closed in reset");
            end
            @(posedge clk_adc);
            #1;
            if (clk_adc_p !== 2'b11 || clk_h_p !== 2'b11 || clk_q_p !== 2'b11 || clk_cap_p !== 2'b11 || clk_coef_p !== 2'b11) begin
                fail("path gate closed in reset");
            end
        end

        // Release and find sample 0 on the sixth edge
        $display("releasing adc_rst_n");
        @(negedge clk_adc);
        adc_rst_n = 1'b1;
        release_edge = edge_count;
        @(negedge rst_q);
        if (edge_count - release_edge != 7) begin
            fail($sformatf("rst_q released on edge %0d after the release edge", edge_count - release_edge - 1));
        end
        if (rst_h !== 1'b0 || rst_adc !== 1'b0) begin
            fail("rst_h or rst_adc still asserted at the sample 0 edge");
        end
        if (last_q_edge != edge_count - 1 || last_h_edge != edge_count - 1) begin
            fail("sample 0 edge is not a clk_h and clk_q edge");
        end
        @(negedge clk_adc);
        gated_q_edges = 0;
        if (now !== 64'd0 || q_phase !== 2'd1) begin
            fail($sformatf("now %0d and q_phase %0d after the sample 0 edge", now, q_phase));
        end

        // Divide by two and four
        count_edges(64, h_edges, q_edges);
        if (h_edges != 32 || q_edges != 16) begin
            fail($sformatf("running dividers gave %0d clk_h and %0d clk_q edges in 64 cycles", h_edges, q_edges));
        end
        check_known("after the release");
        if (gated_q_edges != 0 || clk_adc_p !== 2'b00 || clk_h_p !== 2'b00) begin
            fail("idle path gate open after the release");
        end
        if (now !== 64'd64) begin
            fail($sformatf("now is %0d after 16 clk_q cycles", now));
        end

        // Keep the gate open two clk_q cycles after run falls
        $display("running path 0 on clk_q for four cycles");
        @(posedge clk_q);
        @(negedge clk_adc);
        run_q = 2'b01;
        repeat (4) @(posedge clk_q);
        @(negedge clk_adc);
        run_q = 2'b00;
        gated_q_edges = 0;
        repeat (6) @(posedge clk_q);
        if (gated_q_edges != 2) begin
            fail($sformatf("path 0 gate gave %0d edges after run fell, want 2", gated_q_edges));
        end

        // Divide for twelve cycles after a new reset, then hold
        $display("asserting adc_rst_n again");
        @(negedge clk_adc);
        adc_rst_n = 1'b0;
        repeat (2) @(posedge clk_adc);
        #1;
        count_edges(12, h_edges, q_edges);
        if (h_edges != 6 || q_edges != 3) begin
            fail($sformatf("%0d clk_h and %0d clk_q edges in the 12 cycles after the request", h_edges, q_edges));
        end
        if (rst_q !== 1'b1 || rst_h !== 1'b1) begin
            fail("divided resets not asserted before the hold");
        end
        count_edges(8, h_edges, q_edges);
        if (q_edges != 8) begin
            fail($sformatf("held dividers gave %0d clk_q edges in 8 cycles", q_edges));
        end
        check_known("after the second reset");

        if (errors != 0) begin
            $fatal(1, "clock generation bench FAILED with %0d errors", errors);
        end
        $display("clock generation bench PASSED");
        $finish;
    end

endmodule
