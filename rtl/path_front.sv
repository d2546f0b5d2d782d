// Front of one path

module path_front (
    input  logic        clk_adc,
    input  logic        clk_h,
    input  logic        clk_q,
    input  logic        rst_adc,
    input  logic        rst_h,
    input  logic        rst_q,
    input  logic [11:0] adc_sample,
    input  logic [1:0]  q_phase,
    input  logic [63:0] now,
    input  logic        run,
    input  logic [63:0] start_at,
    input  logic [31:0] nco_freq,
    input  logic [3:0]  cic_factor,
    input  logic        retune_valid,
    input  logic [63:0] retune_at,
    input  logic [31:0] retune_word,
    output logic        retune_done,
    output logic        cic_valid,
    output logic [15:0] cic_i,
    output logic [15:0] cic_q,
    output logic        started
);

    // clk_q cycles from the start cycle to the first CIC input
    localparam int CIC_DELAY = 5;

    logic [61:0]        block_next1;
    logic [61:0]        block_next2;
    logic               start_due;
    logic               retune_due;
    logic               arm;
    logic [CIC_DELAY:0] start_delay;
    logic               retuned;
    logic [31:0]        start_word;
    logic               load_valid;
    logic [1:0]         load_position;
    logic [31:0]        load_word;
    logic               clear_adc;
    logic               clear_h;
    logic               clear_q;
    logic               cic_run;

    logic signed [15:0] cosine;
    logic signed [15:0] minus_sine;
    logic signed [15:0] mixer_i;
    logic signed [15:0] mixer_q;
    logic signed [15:0] halfband1_i;
    logic signed [15:0] halfband1_q;
    logic signed [15:0] halfband2_i;
    logic signed [15:0] halfband2_q;
    logic signed [15:0] decimated_i;
    logic signed [15:0] decimated_q;

    // Find the cycle before the one that holds a start or retune edge
    assign block_next1 = now[63:2] + 62'd1;
    assign block_next2 = now[63:2] + 62'd2;
    assign start_due   = (start_at[63:2] == block_next2);
    assign retune_due  = run && retune_valid && (retune_at[63:2] == (retune_at[1] ? block_next1 : block_next2));

    // Arm the clk_adc clear one clk_q cycle before the start sample
    always_ff @(posedge clk_q) begin
        if (rst_q || !run) begin
            arm <= 1'b0;
        end else if (start_due) begin
            arm <= 1'b1;
        end
    end

    // Follow the first sample down to the CIC
    always_ff @(posedge clk_q) begin
        if (rst_q || !run) begin
            start_delay <= '0;
        end else begin
            start_delay <= {start_delay[CIC_DELAY-1:0], arm};
        end
    end

    assign started = start_delay[1];
    assign cic_run = start_delay[CIC_DELAY] & run;

    // Stage a retune for the clk_adc edge before its sample
    always_ff @(posedge clk_q) begin
        if (rst_q || !run) begin
            load_valid  <= 1'b0;
            retune_done <= 1'b0;
            retuned     <= 1'b0;
        end else begin
            load_valid  <= retune_due;
            retune_done <= load_valid;
            if (retune_due) begin
                retuned <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk_q) begin
        if (rst_q) begin
            load_word     <= '0;
            load_position <= '0;
        end else if (retune_due) begin
            load_word     <= retune_word;
            load_position <= retune_at[1:0] - 2'd1;
        end
    end

    // Keep the word for the start, which a retune before it replaces
    always_ff @(posedge clk_q) begin
        if (rst_q) begin
            start_word <= '0;
        end else if (retune_due) begin
            start_word <= retune_word;
        end else if (!retuned) begin
            start_word <= nco_freq;
        end
    end

    // Clear each domain until the start
    always_ff @(posedge clk_adc) begin
        if (rst_adc || !run || !arm) begin
            clear_adc <= 1'b1;
        end else if (q_phase == 2'd0) begin
            clear_adc <= 1'b0;
        end
    end

    always_ff @(posedge clk_h) begin
        clear_h <= rst_h | ~run | ~arm;
    end

    always_ff @(posedge clk_q) begin
        clear_q <= rst_q | ~run | ~arm;
    end

    nco u_nco (
        .clk           (clk_adc),
        .clear         (clear_adc),
        .q_phase       (q_phase),
        .start_word    (start_word),
        .load_valid    (load_valid),
        .load_position (load_position),
        .load_word     (load_word),
        .cosine        (cosine),
        .minus_sine    (minus_sine)
    );

    mixer u_mixer (
        .clk        (clk_adc),
        .clear      (clear_adc),
        .adc_sample (adc_sample),
        .cosine     (cosine),
        .minus_sine (minus_sine),
        .mixer_i    (mixer_i),
        .mixer_q    (mixer_q)
    );

    halfband1 u_halfband1 (
        .clk_adc   (clk_adc),
        .clk_h     (clk_h),
        .clear_adc (clear_adc),
        .clear_h   (clear_h),
        .q_phase   (q_phase),
        .in_i      (mixer_i),
        .in_q      (mixer_q),
        .out_i     (halfband1_i),
        .out_q     (halfband1_q)
    );

    halfband2 u_halfband2 (
        .clk_h   (clk_h),
        .clk_q   (clk_q),
        .clear_h (clear_h),
        .clear_q (clear_q),
        .q_phase (q_phase),
        .in_i    (halfband1_i),
        .in_q    (halfband1_q),
        .out_i   (halfband2_i),
        .out_q   (halfband2_q)
    );

    cic u_cic (
        .clk    (clk_q),
        .clear  (clear_q),
        .run    (cic_run),
        .factor (cic_factor),
        .in_i   (halfband2_i),
        .in_q   (halfband2_q),
        .valid  (cic_valid),
        .out_i  (decimated_i),
        .out_q  (decimated_q)
    );

    assign cic_i = decimated_i;
    assign cic_q = decimated_q;

endmodule
