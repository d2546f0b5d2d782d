// Four-state reset testbench

`timescale 1ns / 1ps

module four_state_tb;

    localparam int RESET_CYCLES = 64;
    localparam int RUN_CYCLES = 400;

    logic clk_adc = 1'b0;
    logic clk_bb = 1'b0;
    logic adc_rst_n = 1'b0;
    logic bb_rst_n = 1'b0;
    logic [11:0] adc_data = '0;
    logic [31:0] cfg_tdata = '0;
    logic cfg_tvalid = 1'b0;
    logic cfg_tlast = 1'b0;
    logic out_tready = 1'b1;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic [29:0] scan_in = '0;
    wire cfg_tready;
    wire [63:0] out_tdata;
    wire out_tvalid;
    wire out_tlast;
    wire [29:0] scan_out;

    // Set once both resets have been released
    logic checking = 1'b0;
    int gates = 0;
    int unknowns = 0;

    lyndhurst_dfe dut (.*);

    // clk_adc at 1062.5 MHz, clk_bb at 500 MHz
    always #0.4706 clk_adc = ~clk_adc;
    always #1.0 clk_bb = ~clk_bb;

    // Give the ADC input a changing sample, which idle paths must ignore
    always @(posedge clk_adc) adc_data <= adc_data + 12'd37;

    // Check the control outputs on every edge of their clock
    always @(posedge clk_bb) begin
        if (checking && $isunknown({cfg_tready, out_tvalid, out_tlast, scan_out})) begin
            unknowns++;
            if (unknowns <= 10) begin
                $display("four-state: %t unknown output, cfg_tready %b out_tvalid %b out_tlast %b scan_out %b",
                         $time, cfg_tready, out_tvalid, out_tlast, scan_out);
            end
        end
    end

    initial begin
        $display("four-state: both resets asserted for %0d clk_adc cycles with both paths idle", RESET_CYCLES);
        repeat (RESET_CYCLES) @(posedge clk_adc);

        // Release the resets apart, as the two pins are asynchronous
        #0.3 adc_rst_n = 1'b1;
        repeat (3) @(posedge clk_bb);
        #0.2 bb_rst_n = 1'b1;
        checking = 1'b1;
        $display("four-state: resets released at %t, running %0d clk_adc cycles", $time, RUN_CYCLES);

        repeat (RUN_CYCLES) @(posedge clk_adc);
        $display("four-state: %0d clock gates watched", gates);
        if (gates == 0) begin
            $fatal(1, "four-state: no clock gate was found to watch");
        end
        if (unknowns > 0) begin
            $fatal(1, "four-state: %0d unknown values after reset", unknowns);
        end
        $display("four-state: no control output and no clock gate output is unknown after reset");
        $finish;
    end

endmodule

// Gate output watch, bound into every clock gate
module four_state_gate_watch (
    input logic clk,
    input logic enable,
    input logic gated_clk
);

    initial four_state_tb.gates++;

    always @(clk or gated_clk) begin
        if (four_state_tb.checking && $isunknown(gated_clk)) begin
            four_state_tb.unknowns++;
            if (four_state_tb.unknowns <= 10) begin
                $display("four-state: %t unknown gated clock in %m, enable %b", $time, enable);
            end
        end
    end

endmodule

bind clock_gate four_state_gate_watch gate_watch (.clk(clk), .enable(enable), .gated_clk(gated_clk));
