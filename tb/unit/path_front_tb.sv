// Path front unit bench

`timescale 1ps / 1ps

module path_front_tb;

    localparam int SAMPLES  = 16384;
    localparam int LATENCY_LIMIT = 48;
    localparam int RUNS     = 2;
    localparam int FIELDS   = 7;
    localparam int MAX_ROWS = 4096;

    logic        clk_adc = 1'b0;
    logic        adc_rst_n = 1'b0;
    logic [11:0] adc_data = '0;
    logic [1:0]  run = '0;
    logic [63:0] start_at [2];
    logic [31:0] nco_freq [2];
    logic [3:0]  cic_factor [2];
    logic [1:0]  retune_valid = '0;
    logic [63:0] retune_at [2];
    logic [31:0] retune_word [2];
    logic [1:0]  retune_done;
    logic [1:0]  cic_valid;
    logic [15:0] cic_i [2];
    logic [15:0] cic_q [2];
    logic [1:0]  started;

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
    logic [11:0] adc_sample;
    logic [63:0] now;

    logic [11:0] adc_memory [SAMPLES];
    logic [63:0] scenario [2*RUNS*FIELDS+3];
    logic [95:0] expected0 [MAX_ROWS];
    logic [95:0] expected1 [MAX_ROWS];

    int          edge_count = -1;
    bit          released = 1'b0;
    int          errors = 0;
    int          row [2] = '{0, 0};
    int          run_index [2] = '{0, 0};
    int          retunes_done [2] = '{0, 0};
    bit          started_before [2] = '{1'b0, 1'b0};
    logic [63:0] current_start [2];
    longint      latency [2] = '{-1, -1};
    string       vectors;

    always #470 clk_adc = ~clk_adc;

    clock_gen u_clock_gen (
        .clk_adc    (clk_adc),
        .adc_rst_n  (adc_rst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .run_adc    (run),
        .run_h      (run),
        .run_q      (run),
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

    adc_input u_adc_input (
        .clk        (clk_adc),
        .rst        (rst_adc),
        .adc_data   (adc_data),
        .adc_sample (adc_sample)
    );

    timebase u_timebase (
        .clk (clk_q),
        .rst (rst_q),
        .now (now)
    );

    for (genvar path = 0; path < 2; path++) begin : g_path
        path_front u_front (
            .clk_adc      (clk_adc_p[path]),
            .clk_h        (clk_h_p[path]),
            .clk_q        (clk_q_p[path]),
            .rst_adc      (rst_adc),
            .rst_h        (rst_h),
            .rst_q        (rst_q),
            .adc_sample   (adc_sample),
            .q_phase      (q_phase),
            .now          (now),
            .run          (run[path]),
            .start_at     (start_at[path]),
            .nco_freq     (nco_freq[path]),
            .cic_factor   (cic_factor[path]),
            .retune_valid (retune_valid[path]),
            .retune_at    (retune_at[path]),
            .retune_word  (retune_word[path]),
            .retune_done  (retune_done[path]),
            .cic_valid    (cic_valid[path]),
            .cic_i        (cic_i[path]),
            .cic_q        (cic_q[path]),
            .started      (started[path])
        );
    end

    function automatic logic [63:0] plan(int path, int run_number, int field);
        return scenario[(path * RUNS + run_number) * FIELDS + field];
    endfunction

    function automatic logic [95:0] expected_row(int path, int index);
        return (path == 0) ? expected0[index] : expected1[index];
    endfunction

    // Count clk_adc edges from the first one that sees the reset released
    always @(posedge clk_adc) begin
        if (released) begin
            edge_count <= edge_count + 1;
        end
    end

    // Drive the sample that the next edge takes, sample 0 on edge 6
    always @(negedge clk_adc) begin
        int index;
        index = edge_count + 1 - 6;
        if (released && index >= 0 && index < SAMPLES) begin
            adc_data <= adc_memory[index];
        end else begin
            adc_data <= 12'(index * 1237 + 5);
        end
    end

    // Play the control unit's part
    always @(posedge clk_q) begin
        for (int path = 0; path < 2; path++) begin
            int r;
            r = run_index[path];
            if (r < RUNS) begin
                if (now + 4 == plan(path, r, 0)) begin
                    run[path]        <= 1'b1;
                    start_at[path]   <= plan(path, r, 1);
                    current_start[path] = plan(path, r, 1);
                    nco_freq[path]   <= plan(path, r, 2)[31:0];
                    cic_factor[path] <= plan(path, r, 3)[3:0];
                    $display("%0d: path %0d enabled, start %0d, R = %0d", now + 4, path, plan(path, r, 1), plan(path, r, 3));
                end
                if (now + 4 == (plan(path, r, 4) & ~64'd3) - 128) begin
                    retune_valid[path] <= 1'b1;
                    retune_at[path]    <= plan(path, r, 4);
                    retune_word[path]  <= plan(path, r, 5)[31:0];
                end
                if (now + 4 == plan(path, r, 6)) begin
                    run[path]        <= 1'b0;
                    run_index[path]  <= r + 1;
                    $display("%0d: path %0d stopped", now + 4, path);
                end
            end
            if (retune_done[path]) begin
                retune_valid[path] <= 1'b0;
                retunes_done[path]++;
                $display("%0d: path %0d retune to %0d done", now, path, retune_at[path]);
            end
        end
    end

    // Check the outputs, and measure the latency on the first of each path
    always @(posedge clk_q) begin
        if (rst_q === 1'b0 && $isunknown({cic_valid, started, retune_done})) begin
            $error("unknown control output of a path front at %0d", now);
            errors++;
        end
        for (int path = 0; path < 2; path++) begin
            if (started[path] && !started_before[path] && now != current_start[path] + 4) begin
                $error("path %0d started seen at %0d, start %0d", path, now, current_start[path]);
                errors++;
            end
            started_before[path] = started[path];
            if (cic_valid[path]) begin
                logic [95:0] want;
                want = expected_row(path, row[path]);
                if (64'(row[path]) >= scenario[2*RUNS*FIELDS+path]) begin
                    $error("path %0d: output beyond the expected %0d", path, row[path]);
                    errors++;
                end else begin
                    if (latency[path] < 0) begin
                        latency[path] = longint'(now - want[95:32]);
                        $display("%0d: path %0d latency %0d clk_adc cycles from sample %0d", now, path, latency[path],
                                 want[95:32]);
                    end
                    if (cic_i[path] !== want[31:16] || cic_q[path] !== want[15:0] ||
                        longint'(now - want[95:32]) != latency[path]) begin
                        if (errors < 10) begin
                            $error("path %0d output %0d: got %0d %0d after %0d, want %0d %0d after %0d",
                                   path, row[path], $signed(cic_i[path]), $signed(cic_q[path]), now - want[95:32],
                                   $signed(want[31:16]), $signed(want[15:0]), latency[path]);
                        end
                        errors++;
                    end
                end
                row[path]++;
            end
        end
    end

    // Fail a run that hangs
    initial begin
        #40_000_000;
        $fatal(1, "bench timed out");
    end

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
        $readmemh({vectors, "/front_adc.hex"}, adc_memory);
        $readmemh({vectors, "/front_scenario.hex"}, scenario);
        $readmemh({vectors, "/front_expected0.hex"}, expected0);
        $readmemh({vectors, "/front_expected1.hex"}, expected1);
        $display("path front bench: %0d and %0d outputs expected", scenario[2*RUNS*FIELDS], scenario[2*RUNS*FIELDS+1]);

        // Reset long enough for the dividers to hold
        repeat (40) @(posedge clk_adc);
        @(negedge clk_adc);
        adc_rst_n = 1'b1;
        released = 1'b1;

        // Sample 0 is the clk_q edge that ends the divided resets
        @(negedge rst_q);
        if (edge_count != 6) begin
            $error("rst_q released after edge %0d, not 6", edge_count);
            errors++;
        end

        // Stop between the last expected output and the next one
        wait (edge_count == int'(scenario[2*RUNS*FIELDS+2]) + 12);
        for (int path = 0; path < 2; path++) begin
            $display("path %0d: %0d outputs checked, %0d retunes", path, row[path], retunes_done[path]);
            if (row[path] != int'(scenario[2*RUNS*FIELDS+path]) || retunes_done[path] != RUNS) begin
                $error("path %0d: %0d outputs and %0d retunes, want %0d and %0d", path, row[path],
                       retunes_done[path], scenario[2*RUNS*FIELDS+path], RUNS);
                errors++;
            end
        end

        // The latency is fixed, alike on both paths and under the specification's limit
        if (latency[0] < 0 || latency[0] != latency[1] || latency[0] >= LATENCY_LIMIT) begin
            $error("latency %0d and %0d clk_adc cycles, one value under %0d expected", latency[0], latency[1],
                   LATENCY_LIMIT);
            errors++;
        end
        if (latency[0] >= 0) begin
            $display("latency, adc_data pin to CIC output (Farrow input): %0d clk_adc cycles, %0.2f clk_q cycles",
                     latency[0], real'(latency[0]) / 4.0);
        end
        if (errors != 0) begin
            $fatal(1, "path front bench FAILED with %0d errors", errors);
        end
        $display("path front bench PASSED");
        $finish;
    end

endmodule
