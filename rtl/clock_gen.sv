// Clock and reset generation

module clock_gen (
    input  logic       clk_adc,
    input  logic       adc_rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [1:0] run_adc,
    input  logic [1:0] run_h,
    input  logic [1:0] run_q,
    input  logic [1:0] run_cap,
    input  logic [1:0] run_coef,
    output logic       clk_h,
    output logic       clk_q,
    output logic [1:0] clk_adc_p,
    output logic [1:0] clk_h_p,
    output logic [1:0] clk_q_p,
    output logic [1:0] clk_cap_p,
    output logic [1:0] clk_coef_p,
    output logic       rst_adc,
    output logic       rst_h,
    output logic       rst_q,
    output logic [1:0] q_phase
);

    localparam int DIVIDE_CYCLES = 12;

    logic                     reset_request;
    logic [DIVIDE_CYCLES-1:0] request_history;
    logic                     hold;
    logic [1:0]               divider_count;
    logic                     divider_reset;
    logic                     enable_h;
    logic                     enable_q;

    // Synchronize the pin
    reset_sync u_reset_sync (
        .clk         (clk_adc),
        .rst_n_async (adc_rst_n),
        .rst         (reset_request)
    );

    // Count the request's first cycles
    always_ff @(posedge clk_adc) begin
        request_history <= {request_history[DIVIDE_CYCLES-2:0], reset_request};
    end

    // Hold the dividers only after twelve cycles of dividing, so that the
    // clk_h and clk_q resets reach their flops at the divided rate first
    assign hold = request_history[DIVIDE_CYCLES-1] & reset_request;

    // Run the divider counter
    always_ff @(posedge clk_adc) begin
        if (hold) begin
            divider_count <= 2'd0;
        end else begin
            divider_count <= divider_count + 2'd1;
        end
    end

    assign q_phase = divider_count;

    // End the reset on the edge before a clk_q edge, so that all three
    // domains leave it together on the edge of sample 0
    always_ff @(posedge clk_adc) begin
        if (reset_request) begin
            divider_reset <= 1'b1;
        end else if (divider_count == 2'd3) begin
            divider_reset <= 1'b0;
        end
    end

    assign rst_adc = divider_reset;

    // Open the dividers
    assign enable_h = hold | ~divider_count[0];
    assign enable_q = hold | (divider_count == 2'd0);

    clock_gate u_gate_h (
        .clk         (clk_adc),
        .enable      (enable_h),
        .test_enable (test_mode),
        .gated_clk   (clk_h)
    );

    clock_gate u_gate_q (
        .clk         (clk_adc),
        .enable      (enable_q),
        .test_enable (test_mode),
        .gated_clk   (clk_q)
    );

    // Retime the divided resets
    always_ff @(posedge clk_h) begin
        rst_h <= divider_reset;
    end

    always_ff @(posedge clk_q) begin
        rst_q <= divider_reset;
    end

    // Keep each path gate open two clk_q cycles after its run bit falls, so
    // that the stopped units take their clear before the clock stops
    logic [9:0] run_all;
    logic [9:0] run_drain1;
    logic [9:0] run_drain2;
    logic [9:0] run_open;

    assign run_all = {run_coef, run_cap, run_q, run_h, run_adc};

    always_ff @(posedge clk_q) begin
        if (rst_q) begin
            run_drain1 <= '0;
            run_drain2 <= '0;
        end else begin
            run_drain1 <= run_all;
            run_drain2 <= run_drain1;
        end
    end

    assign run_open = run_all | run_drain1 | run_drain2;

    // Gate each path
    clock_gate u_gate_adc_p0 (
        .clk         (clk_adc),
        .enable      (run_open[0] | rst_adc),
        .test_enable (scan_en),
        .gated_clk   (clk_adc_p[0])
    );

    clock_gate u_gate_adc_p1 (
        .clk         (clk_adc),
        .enable      (run_open[1] | rst_adc),
        .test_enable (scan_en),
        .gated_clk   (clk_adc_p[1])
    );

    clock_gate u_gate_h_p0 (
        .clk         (clk_h),
        .enable      (run_open[2] | rst_h),
        .test_enable (scan_en),
        .gated_clk   (clk_h_p[0])
    );

    clock_gate u_gate_h_p1 (
        .clk         (clk_h),
        .enable      (run_open[3] | rst_h),
        .test_enable (scan_en),
        .gated_clk   (clk_h_p[1])
    );

    clock_gate u_gate_q_p0 (
        .clk         (clk_q),
        .enable      (run_open[4] | rst_q),
        .test_enable (scan_en),
        .gated_clk   (clk_q_p[0])
    );

    clock_gate u_gate_q_p1 (
        .clk         (clk_q),
        .enable      (run_open[5] | rst_q),
        .test_enable (scan_en),
        .gated_clk   (clk_q_p[1])
    );

    clock_gate u_gate_cap_p0 (
        .clk         (clk_q),
        .enable      (run_open[6] | rst_q),
        .test_enable (scan_en),
        .gated_clk   (clk_cap_p[0])
    );

    clock_gate u_gate_cap_p1 (
        .clk         (clk_q),
        .enable      (run_open[7] | rst_q),
        .test_enable (scan_en),
        .gated_clk   (clk_cap_p[1])
    );

    clock_gate u_gate_coef_p0 (
        .clk         (clk_h),
        .enable      (run_open[8] | rst_h),
        .test_enable (scan_en),
        .gated_clk   (clk_coef_p[0])
    );

    clock_gate u_gate_coef_p1 (
        .clk         (clk_h),
        .enable      (run_open[9] | rst_h),
        .test_enable (scan_en),
        .gated_clk   (clk_coef_p[1])
    );

endmodule
