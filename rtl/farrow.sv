// Transposed quadratic Farrow
module farrow (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic [63:0]        start_at,
  input  logic [3:0]         cic_factor,
  input  logic [1:0]         fir_decimation,
  input  logic [16:0]        ratio_word,
  input  logic [16:0]        ratio_step,
  input  logic               ratio_pending,
  output logic               ratio_taken,
  input  logic               flush_req,
  input  logic               break_valid,
  input  logic [63:0]        break_at,
  input  logic [4:0]         break_set,
  input  logic               overdue_valid,
  input  logic [4:0]         overdue_set,
  output logic               break_taken,
  output logic               break_later,
  output logic [4:0]         taken_set,
  input  logic               cic_valid,
  input  logic signed [15:0] cic_i,
  input  logic signed [15:0] cic_q,
  output logic               out_toggle,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_first,
  output logic               out_switch,
  output logic [4:0]         out_set,
  output logic               pkt_push,
  output logic [79:0]        pkt_ts,
  output logic [31:0]        pkt_spacing
);

  logic clear;
  logic accept;
  logic [5:0] four_r;
  logic [2:0] last_in_group;

  assign clear = rst || !run;
  assign accept = run && cic_valid;
  assign four_r = {cic_factor, 2'b00};
  assign last_in_group = 3'((1 << fir_decimation) - 1);

  // step the output grid
  // The step is held as bit 16 and bits 14:0, and the ratio without its bit 16. Every step
  // floor(2^32 / ratio) lies in [32768, 65536], so bit 15 is the inverse of bit 16.
  logic [15:0] mu;
  logic [15:0] delta_code;
  logic [16:0] delta;
  logic [15:0] ratio_fraction;
  logic [16:0] ratio;
  logic [61:0] stamp_block;
  logic [63:0] stamp;
  logic begun;
  logic signed [17:0] distance;
  logic produce;
  logic [32:0] mu_ratio;
  logic [21:0] fraction;
  logic signed [64:0] break_distance;
  logic break_hit;
  logic switch_due;

  assign delta = {delta_code[15], !delta_code[15], delta_code[14:0]};
  assign ratio = {1'b1, ratio_fraction};

  // Input instants end in 3 modulo 4, because a start is a multiple of 1024
  assign stamp = {stamp_block, 2'b11};

  assign distance = $signed({2'b00, mu}) - $signed({1'b0, delta});
  assign produce = distance < 0;
  assign mu_ratio = mu * ratio;
  assign fraction = 22'(mu_ratio[32:16]) * 22'(four_r);
  assign break_distance = $signed({1'b0, break_at}) - $signed({1'b0, stamp});
  assign break_hit = break_valid && break_distance <= $signed(65'(fraction[21:16]));

  // An overdue switch is taken by the next output, unless the staged one is due as well and replaces it
  assign switch_due = break_hit || overdue_valid;

  // decide packet starts on outputs qD
  logic [2:0] group;
  logic [6:0] packet_count;
  logic flush_pending;
  logic mark;
  logic packet_start;
  logic take_ratio;

  assign mark = produce && group == 3'd0;
  assign packet_start = mark && (packet_count == 7'd0 || packet_count == 7'd64 || flush_pending || flush_req || switch_due);
  assign take_ratio = packet_start && ratio_pending;

  always_ff @(posedge clk) begin
    if (clear) begin
      mu <= '0;
      delta_code <= {ratio_step[16], ratio_step[14:0]};
      ratio_fraction <= ratio_word[15:0];
      begun <= 1'b0;
      group <= '0;
      packet_count <= '0;
      flush_pending <= 1'b0;
      ratio_taken <= 1'b0;
      break_taken <= 1'b0;
      break_later <= 1'b0;
    end else begin
      ratio_taken <= accept && take_ratio;
      break_taken <= accept && mark && switch_due;
      break_later <= accept && mark && break_hit;
      if (accept) begin
        mu <= distance[15:0];
        begun <= 1'b1;
        if (produce) begin
          group <= (group == last_in_group) ? 3'd0 : group + 3'd1;
        end
        if (mark) begin
          packet_count <= packet_start ? 7'd1 : packet_count + 7'd1;
        end
        if (take_ratio) begin
          delta_code <= {ratio_step[16], ratio_step[14:0]};
          ratio_fraction <= ratio_word[15:0];
        end
      end else if (!begun) begin
        delta_code <= {ratio_step[16], ratio_step[14:0]};
        ratio_fraction <= ratio_word[15:0];
      end
      flush_pending <= (accept && packet_start) ? 1'b0 : flush_pending || flush_req;
    end
  end

  // count input instants
  always_ff @(posedge clk) begin
    if (accept) begin
      stamp_block <= stamp_block + 62'(cic_factor);
    end else if (!begun) begin
      stamp_block <= start_at[63:2] + 62'(cic_factor) - 62'd1;
    end
  end

  // stage 1: input registers
  logic s1_valid;
  logic s1_produce;
  logic s1_start;
  logic s1_switch;
  logic [4:0] s1_set;
  logic signed [15:0] s1_i;
  logic signed [15:0] s1_q;
  logic [15:0] s1_mu;
  logic [15:0] s1_delta;

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= accept;
    end
  end

  assign taken_set = s1_set;

  always_ff @(posedge clk) begin
    if (accept) begin
      s1_produce <= produce;
      s1_start <= packet_start;
      s1_switch <= mark && switch_due;
      s1_set <= break_hit ? break_set : overdue_set;
      s1_i <= cic_i;
      s1_q <= cic_q;
      s1_mu <= mu;
      s1_delta <= delta_code;
    end
  end

  // packet information
  always_ff @(posedge clk) begin
    if (clear) begin
      pkt_push <= 1'b0;
    end else begin
      pkt_push <= accept && packet_start;
    end
  end

  // The timestamp is stored without its two low fraction bits, which 4R clears, and the spacing as
  // bits 24:3. With R at most 8, D at least 2 and the ratio below 2^17, the spacing 4 x R x D x ratio
  // is a multiple of 8 below 2^25.
  logic [77:0] ts_stored;
  logic [21:0] spacing_stored;
  logic [16:0] spacing_ratio;
  logic [24:0] spacing_full;

  assign spacing_ratio = take_ratio ? ratio_word : ratio;
  assign spacing_full = (25'(spacing_ratio) * 25'(cic_factor)) << (3'(fir_decimation) + 3'd2);

  always_ff @(posedge clk) begin
    if (accept && packet_start) begin
      ts_stored <= {stamp + 64'(fraction[21:16]), fraction[15:2]};
      spacing_stored <= spacing_full[24:3];
    end
  end

  assign pkt_ts = {ts_stored, 2'b00};
  assign pkt_spacing = {7'b0, spacing_stored, 3'b000};

  // stage 2: weights
  logic [31:0] mu_square;
  logic [15:0] m2;
  logic s2_valid;
  logic s2_produce;
  logic s2_start;
  logic s2_switch;
  logic [4:0] s2_set;
  logic signed [15:0] s2_i;
  logic signed [15:0] s2_q;
  logic [15:0] s2_delta;
  logic [14:0] s2_weight_a;
  logic [14:0] s2_weight_b;
  logic s2_odd;

  assign mu_square = s1_mu * s1_mu;
  assign m2 = mu_square[31:16];

  always_ff @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_produce <= s1_produce;
      s2_start <= s1_start;
      s2_switch <= s1_switch;
      s2_set <= s1_set;
      s2_i <= s1_i;
      s2_q <= s1_q;
      s2_delta <= s1_delta;
      s2_weight_a <= m2[15:1];
      // Store the B weight less 32768, which never exceeds 16384
      s2_weight_b <= 15'(17'(s1_mu) - 17'(m2));
      s2_odd <= m2[0];
    end
  end

  // stage 3: weighted inputs
  logic s3_valid;
  logic s3_produce;
  logic s3_start;
  logic s3_switch;
  logic [4:0] s3_set;
  logic [15:0] s3_delta;
  logic signed [30:0] s3_a_i;
  logic signed [31:0] s3_b_i;
  logic signed [30:0] s3_c_i;
  logic signed [30:0] s3_a_q;
  logic signed [31:0] s3_b_q;
  logic signed [30:0] s3_c_q;
  logic signed [32:0] product_a_i;
  logic signed [32:0] product_b_i;
  logic signed [32:0] product_a_q;
  logic signed [32:0] product_b_q;

  // derive the third weight from the other two, because the three weights sum to 65536 less the low bit of m2
  // The A and C weights lie in [0, 32768] and B in [32768, 49152], so the A and C products fit
  // 31 bits and the B product 32.
  assign product_a_i = s2_i * $signed({2'b00, s2_weight_a});
  assign product_b_i = s2_i * $signed({2'b01, s2_weight_b});
  assign product_a_q = s2_q * $signed({2'b00, s2_weight_a});
  assign product_b_q = s2_q * $signed({2'b01, s2_weight_b});

  always_ff @(posedge clk) begin
    if (clear) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_produce <= s2_produce;
      s3_start <= s2_start;
      s3_switch <= s2_switch;
      s3_set <= s2_set;
      s3_delta <= s2_delta;
      s3_a_i <= 31'(product_a_i);
      s3_b_i <= 32'(product_b_i);
      s3_c_i <= 31'((33'(s2_i) <<< 16) - product_a_i - product_b_i - (s2_odd ? 33'(s2_i) : 33'sd0));
      s3_a_q <= 31'(product_a_q);
      s3_b_q <= 32'(product_b_q);
      s3_c_q <= 31'((33'(s2_q) <<< 16) - product_a_q - product_b_q - (s2_odd ? 33'(s2_q) : 33'sd0));
    end
  end

  // stage 4: accumulate
  // Size the accumulators for at most two inputs per output, since delta is at least 32768. C then
  // holds one C term, B two C terms and one B term, and A the rest of an output.
  logic signed [33:0] accumulator_a_i;
  logic signed [32:0] accumulator_b_i;
  logic signed [30:0] accumulator_c_i;
  logic signed [33:0] accumulator_a_q;
  logic signed [32:0] accumulator_b_q;
  logic signed [30:0] accumulator_c_q;
  logic s4_valid;
  logic s4_start;
  logic s4_switch;
  logic [4:0] s4_set;
  logic [15:0] s4_delta;
  logic signed [34:0] s4_result_i;
  logic signed [34:0] s4_result_q;

  always_ff @(posedge clk) begin
    if (clear) begin
      accumulator_a_i <= '0;
      accumulator_b_i <= '0;
      accumulator_c_i <= '0;
      accumulator_a_q <= '0;
      accumulator_b_q <= '0;
      accumulator_c_q <= '0;
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_produce;
      if (s3_valid && s3_produce) begin
        accumulator_a_i <= 34'(accumulator_b_i) + 34'(s3_b_i);
        accumulator_b_i <= 33'(accumulator_c_i) + 33'(s3_c_i);
        accumulator_c_i <= '0;
        accumulator_a_q <= 34'(accumulator_b_q) + 34'(s3_b_q);
        accumulator_b_q <= 33'(accumulator_c_q) + 33'(s3_c_q);
        accumulator_c_q <= '0;
      end else if (s3_valid) begin
        accumulator_a_i <= accumulator_a_i + 34'(s3_a_i);
        accumulator_b_i <= accumulator_b_i + 33'(s3_b_i);
        accumulator_c_i <= accumulator_c_i + s3_c_i;
        accumulator_a_q <= accumulator_a_q + 34'(s3_a_q);
        accumulator_b_q <= accumulator_b_q + 33'(s3_b_q);
        accumulator_c_q <= accumulator_c_q + s3_c_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid && s3_produce) begin
      s4_result_i <= 35'(accumulator_a_i) + 35'(s3_a_i);
      s4_result_q <= 35'(accumulator_a_q) + 35'(s3_a_q);
      s4_start <= s3_start;
      s4_switch <= s3_switch;
      s4_set <= s3_set;
      s4_delta <= s3_delta;
    end
  end

  // stage 5: scale by the step
  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;
  logic s5_valid;
  logic s5_start;
  logic s5_switch;
  logic [4:0] s5_set;
  logic signed [36:0] s5_scaled_i;
  logic signed [36:0] s5_scaled_q;

  assign rounded_i = 19'((s4_result_i + 35'sd32768) >>> 16);
  assign rounded_q = 19'((s4_result_q + 35'sd32768) >>> 16);

  always_ff @(posedge clk) begin
    if (clear) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_scaled_i <= rounded_i * $signed({1'b0, s4_delta[15], !s4_delta[15], s4_delta[14:0]});
      s5_scaled_q <= rounded_q * $signed({1'b0, s4_delta[15], !s4_delta[15], s4_delta[14:0]});
      s5_start <= s4_start;
      s5_switch <= s4_switch;
      s5_set <= s4_set;
    end
  end

  // stage 6: round, saturate and hand over
  function automatic logic signed [15:0] limit(input logic signed [36:0] value);
    logic signed [20:0] rounded;
    rounded = 21'((value + 37'sd32768) >>> 16);
    if (rounded > 21'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -21'sd32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      out_toggle <= 1'b0;
    end else if (s5_valid) begin
      out_toggle <= !out_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      out_i <= limit(s5_scaled_i);
      out_q <= limit(s5_scaled_q);
      out_first <= s5_start;
      out_switch <= s5_switch;
      out_set <= s5_set;
    end
  end

endmodule
