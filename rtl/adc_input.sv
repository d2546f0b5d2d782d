// ADC input register

module adc_input (
    input  logic        clk,
    input  logic        rst,
    input  logic [11:0] adc_data,
    output logic [11:0] adc_sample
);

    always_ff @(posedge clk) begin
        if (rst) begin
            adc_sample <= '0;
        end else begin
            adc_sample <= adc_data;
        end
    end

endmodule
