// Output gain
module gain (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               run,
  input  logic [15:0]        gain_word,
  input  logic               in_valid,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_first,
  output logic               out_toggle,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_first
);

  // share one multiplier between I and Q, because a sample arrives at most every 8 cycles
  logic [1:0] phase;
  logic [15:0]        factor;
  logic signed [15:0] held_q;
  logic held_first;
  logic signed [15:0] operand;
  logic signed [32:0] product;
  logic signed [15:0] result_i;

  assign operand = phase[0] ? held_q : in_i;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      phase <= '0;
    end else begin
      phase <= {phase[0], in_valid};
    end
  end

  // gate the held input with each sample
  logic input_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    factor <= gain_word;
    held_q <= in_q;
    held_first <= in_first;
  end

  // gate the product for its two cycles
  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (in_valid || phase[0]),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= operand * $signed({1'b0, in_valid ? gain_word : factor});
  end

  // round and saturate
  function automatic logic signed [15:0] limit(input logic signed [32:0] value);
    logic signed [21:0] rounded;
    rounded = 22'((value + 33'sd2048) >>> 12);
    if (rounded > 22'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -22'sd32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  // gate the I result
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (phase[0]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i <= limit(product);
  end

  // hold the sample for capture
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (rst || (run && phase[1])),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst) begin
      out_i <= '0;
      out_q <= '0;
      out_first <= 1'b0;
    end else begin
      out_i <= result_i;
      out_q <= limit(product);
      out_first <= held_first;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      out_toggle <= 1'b0;
    end else if (phase[1]) begin
      out_toggle <= !out_toggle;
    end
  end

endmodule
