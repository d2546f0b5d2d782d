// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

    parameter int CHAINS = 24;
    parameter int MAX_LENGTH = 700;
    parameter int TAIL = 256;
    localparam int CYCLES = MAX_LENGTH + TAIL;
    localparam real HALF_PERIOD = 5.0;

    logic clk_adc = 1'b0;
    logic clk_bb = 1'b0;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;

    logic [CYCLES-1:0] sent [CHAINS];
    logic [CYCLES-1:0] seen [CHAINS];

    // Resets stay released: the scan inputs bypass every reset term
    lyndhurst_dfe dut (
        .clk_adc(clk_adc),
        .clk_bb(clk_bb),
        .adc_rst_n(1'b1),
        .bb_rst_n(1'b1),
        .adc_data('0),
        .cfg_tdata('0),
        .cfg_tvalid(1'b0),
        .cfg_tlast(1'b0),
        .cfg_tready(),
        .out_tdata(),
        .out_tvalid(),
        .out_tlast(),
        .out_tready(1'b0),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Both scan clocks at 100 MHz, in phase
    always #(HALF_PERIOD) begin
        clk_adc = ~clk_adc;
        clk_bb = ~clk_bb;
    end

    // Make a different pseudo-random pattern for each chain
    function automatic logic [CYCLES-1:0] pattern(input int chain);
        logic [31:0] state;
        logic [CYCLES-1:0] bits;
        state = 32'h9e3779b9 ^ (32'(chain) * 32'h85ebca6b);
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            bits[cycle] = state[0];
        end
        return bits;
    endfunction

    int failures = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            sent[chain] = pattern(chain);
        end
        $display("scan: shifting %0d cycles through %0d chains at 100 MHz", CYCLES, CHAINS);

        // Shift the patterns in, changing inputs while the clocks are low
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = sent[chain][cycle];
            end
            @(posedge clk_adc);
            @(negedge clk_adc);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
            end
        end

        // Find the delay and polarity at which each chain returns its pattern
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            logic inverted;
            logic polarity;
            logic match;
            length = -1;
            inverted = 1'b0;
            for (int delay = 0; delay < MAX_LENGTH && length < 0; delay++) begin
                polarity = seen[chain][delay] ^ sent[chain][0];
                match = 1'b1;
                for (int cycle = delay; cycle < CYCLES && match; cycle++) begin
                    if ((seen[chain][cycle] ^ sent[chain][cycle - delay]) != polarity) begin
                        match = 1'b0;
                    end
                end
                if (match) begin
                    length = delay + 1;
                    inverted = polarity;
                end
            end
            if (length < 0) begin
                $display("scan: chain %0d broken, scan_out never returns the pattern", chain);
                failures++;
            end else begin
                $display("scan: chain %0d length %0d inverted %0d", chain, length, inverted);
            end
        end

        if (failures > 0) begin
            $fatal(1, "scan: %0d of %0d chains broken", failures, CHAINS);
        end
        $display("scan: every chain returns its pattern");
        $finish;
    end

endmodule
