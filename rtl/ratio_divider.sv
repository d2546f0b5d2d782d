// Farrow step divider
module ratio_divider (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [16:0] ratio,
  output logic        done,
  output logic [16:0] step
);

  // 2^32 / ratio fits 17 bits because ratio is at least 2^16, so the division starts at quotient bit 16
  // with the remainder 2^16.
  logic [15:0] divisor;
  logic [17:0] remainder;
  logic [4:0]  bit_count;
  logic [17:0] difference;
  logic        busy;

  // Restore bit 16 of the divisor, which every accepted ratio has set
  assign difference = remainder - {2'b01, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      divisor <= '0;
      remainder <= '0;
      bit_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      step <= '0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        divisor <= ratio[15:0];
        remainder <= 18'd65536;
        bit_count <= 5'd17;
        busy <= 1'b1;
      end else if (busy) begin
        // subtract where it fits, then shift
        if (!difference[17]) begin
          remainder <= {difference[16:0], 1'b0};
          step <= {step[15:0], 1'b1};
        end else begin
          remainder <= {remainder[16:0], 1'b0};
          step <= {step[15:0], 1'b0};
        end
        bit_count <= bit_count - 5'd1;
        if (bit_count == 5'd1) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

endmodule
