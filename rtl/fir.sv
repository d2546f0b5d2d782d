// Time-shared FIR
module fir #(
  parameter int MULTIPLIERS = dfe_pkg::FIR_MULTIPLIERS
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               run,
  input  logic [1:0]         fir_decimation,
  input  logic [5:0]         fir_taps,
  input  logic [4:0]         coef_set,
  input  logic               in_toggle,
  input  logic signed [15:0] in_i,
  input  logic signed [15:0] in_q,
  input  logic               in_first,
  input  logic               in_switch,
  input  logic [4:0]         in_set,
  output logic               coef_read,
  output logic [6:0]         coef_address,
  input  logic [63:0]        coef_word,
  output logic               switch_done,
  output logic               out_valid,
  output logic signed [15:0] out_i,
  output logic signed [15:0] out_q,
  output logic               out_first
);

  localparam int ENTRIES = 36;
  localparam int STEPS = 16 / MULTIPLIERS;
  localparam int WORD_STEPS = 4 / MULTIPLIERS;

  logic clear;
  logic [2:0] last_in_group;
  logic [4:0] threshold;

  assign clear = rst || !run;
  assign last_in_group = 3'((1 << fir_decimation) - 1);
  assign threshold = 5'd16 - 5'(fir_taps[5:1]);

  // delay line write
  logic [ENTRIES-1:0][31:0] line;
  logic [ENTRIES-1:0] filled;
  logic [5:0] write_pointer;
  logic seen_toggle;
  logic arrival;

  assign arrival = in_toggle != seen_toggle;

  // gate each line entry with its write strobe
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_line
    logic entry_write;
    logic entry_clk;

    assign entry_write = arrival && write_pointer == 6'(entry);

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line[entry] <= {in_q, in_i};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      seen_toggle <= 1'b0;
      write_pointer <= '0;
      filled <= '0;
    end else if (arrival) begin
      seen_toggle <= in_toggle;
      write_pointer <= (write_pointer == 6'(ENTRIES - 1)) ? 6'd0 : write_pointer + 6'd1;
      filled[write_pointer] <= 1'b1;
    end
  end

  // group counting and output flags
  logic [2:0] group;
  logic [1:0] arrive_index;
  logic [1:0] start_index;
  logic [2:0] ready;
  logic [3:0] flag_first;
  logic [3:0] flag_switch;
  logic [3:0][4:0] flag_set;
  logic group_done;
  logic launch;

  assign group_done = arrival && group == last_in_group;

  // gate each group's flags with the write at its first arrival
  for (genvar slot = 0; slot < 4; slot++) begin : g_flags
    logic slot_write;
    logic slot_clk;

    assign slot_write = arrival && group == 3'd0 && arrive_index == 2'(slot);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      flag_first[slot] <= in_first;
      flag_switch[slot] <= in_switch;
      flag_set[slot] <= in_set;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      group <= '0;
      arrive_index <= '0;
      ready <= '0;
    end else begin
      if (arrival) begin
        group <= group_done ? 3'd0 : group + 3'd1;
      end
      if (group_done) begin
        arrive_index <= arrive_index + 2'd1;
      end
      ready <= ready + 3'(group_done) - 3'(launch);
    end
  end

  // sequencer
  logic busy;
  logic [3:0] step;
  logic [5:0] pointer_a;
  logic [5:0] pointer_b;
  logic [5:0] next_base;
  logic [5:0] base_step;
  logic [4:0] current_set;
  logic sequence_first;
  logic sequence_switch;
  logic last_step;

  assign last_step = step == 4'(STEPS - 1);
  assign launch = ready != 3'd0 && (!busy || last_step);
  assign base_step = next_base + 6'(1 << fir_decimation);

  // gate the sequencer while it is idle
  logic sequencer_clk;

  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (clear || launch || busy),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (clear) begin
      busy <= 1'b0;
      step <= '0;
      start_index <= '0;
      next_base <= 6'(last_in_group);
      current_set <= coef_set;
      sequence_first <= 1'b0;
      sequence_switch <= 1'b0;
    end else if (launch) begin
      busy <= 1'b1;
      step <= '0;
      next_base <= (base_step >= 6'(ENTRIES)) ? base_step - 6'(ENTRIES) : base_step;
      start_index <= start_index + 2'd1;
      sequence_first <= flag_first[start_index];
      sequence_switch <= flag_switch[start_index];
      if (flag_switch[start_index]) begin
        current_set <= flag_set[start_index];
      end
    end else begin
      busy <= !last_step;
      step <= step + 4'd1;
    end
  end

  // The pointers also move while clear holds the gate open. Nothing reads them before the next launch
  // loads them again, so they take no hold path.
  always_ff @(posedge sequencer_clk) begin
    if (launch) begin
      pointer_a <= next_base;
      pointer_b <= (next_base >= 6'd31) ? next_base - 6'd31 : next_base + 6'd5;
    end else begin
      pointer_a <= (pointer_a < 6'(MULTIPLIERS)) ? pointer_a + 6'(ENTRIES - MULTIPLIERS) : pointer_a - 6'(MULTIPLIERS);
      pointer_b <= (pointer_b >= 6'(ENTRIES - MULTIPLIERS)) ? pointer_b - 6'(ENTRIES - MULTIPLIERS) : pointer_b + 6'(MULTIPLIERS);
    end
  end

  // coefficient word read
  assign coef_read = busy && (step % 4'(WORD_STEPS)) == 4'd0;
  assign coef_address = {current_set, 2'(step / 4'(WORD_STEPS))};

  // read the delay line
  logic [5:0] read_a [MULTIPLIERS];
  logic [5:0] read_b [MULTIPLIERS];
  logic s1_valid;
  logic s1_begin;
  logic s1_end;
  logic s1_fresh;
  logic [1:0] s1_slot;
  logic s1_first;
  logic s1_switch;
  logic [31:0] s1_a [MULTIPLIERS];
  logic [31:0] s1_b [MULTIPLIERS];
  logic s1_keep [MULTIPLIERS];

  always_comb begin
    for (int m = 0; m < MULTIPLIERS; m++) begin
      read_a[m] = (pointer_a < 6'(m)) ? pointer_a + 6'(ENTRIES - m) : pointer_a - 6'(m);
      read_b[m] = (pointer_b >= 6'(ENTRIES - m)) ? pointer_b - 6'(ENTRIES - m) : pointer_b + 6'(m);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    s1_begin <= step == 4'd0;
    s1_end <= last_step;
    s1_fresh <= coef_read;
    s1_slot <= 2'(step % 4'(WORD_STEPS));
    s1_first <= sequence_first;
    s1_switch <= sequence_switch;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      s1_a[m] <= filled[read_a[m]] ? line[read_a[m]] : 32'd0;
      s1_b[m] <= filled[read_b[m]] ? line[read_b[m]] : 32'd0;
      s1_keep[m] <= 5'(MULTIPLIERS * step + m) >= threshold;
    end
  end

  // select coefficients and pre-add
  logic [63:0] coef_hold;
  logic [63:0] word;
  logic s2_valid;
  logic s2_begin;
  logic s2_end;
  logic s2_first;
  logic s2_switch;
  logic signed [15:0] s2_coef [MULTIPLIERS];
  logic signed [16:0] s2_sum_i [MULTIPLIERS];
  logic signed [16:0] s2_sum_q [MULTIPLIERS];

  assign word = s1_fresh ? coef_word : coef_hold;

  // gate the held word with each fresh read
  logic coef_clk;

  clock_gate u_coef_hold_gate (
    .clk         (clk),
    .enable      (s1_fresh),
    .test_enable (scan_en),
    .gated_clk   (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_hold <= coef_word;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_begin <= s1_begin;
    s2_end <= s1_end;
    s2_first <= s1_first;
    s2_switch <= s1_switch;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      s2_coef[m] <= s1_keep[m] ? word[16 * (MULTIPLIERS * s1_slot + m) +: 16] : 16'sd0;
      s2_sum_i[m] <= $signed(s1_a[m][15:0]) + $signed(s1_b[m][15:0]);
      s2_sum_q[m] <= $signed(s1_a[m][31:16]) + $signed(s1_b[m][31:16]);
    end
  end

  // multiply
  logic s3_valid;
  logic s3_begin;
  logic s3_end;
  logic s3_first;
  logic s3_switch;
  logic signed [32:0] s3_product_i [MULTIPLIERS];
  logic signed [32:0] s3_product_q [MULTIPLIERS];

  always_ff @(posedge clk) begin
    if (clear) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_begin <= s2_begin;
    s3_end <= s2_end;
    s3_first <= s2_first;
    s3_switch <= s2_switch;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      s3_product_i[m] <= s2_coef[m] * s2_sum_i[m];
      s3_product_q[m] <= s2_coef[m] * s2_sum_q[m];
    end
  end

  // accumulate
  logic s4_done;
  logic s4_first;
  logic s4_switch;
  logic signed [36:0] accumulator_i;
  logic signed [36:0] accumulator_q;
  logic signed [36:0] sum_i;
  logic signed [36:0] sum_q;

  always_comb begin
    sum_i = s3_begin ? 37'sd0 : accumulator_i;
    sum_q = s3_begin ? 37'sd0 : accumulator_q;
    for (int m = 0; m < MULTIPLIERS; m++) begin
      sum_i = sum_i + 37'(s3_product_i[m]);
      sum_q = sum_q + 37'(s3_product_q[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      s4_done <= 1'b0;
    end else begin
      s4_done <= s3_valid && s3_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      accumulator_i <= sum_i;
      accumulator_q <= sum_q;
    end
    s4_first <= s3_first;
    s4_switch <= s3_switch;
  end

  // round and saturate
  function automatic logic signed [15:0] limit(input logic signed [36:0] value);
    logic signed [22:0] rounded;
    rounded = 23'((value + 37'sd16384) >>> 15);
    if (rounded > 23'sd32767) begin
      return 16'sd32767;
    end else if (rounded < -23'sd32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      switch_done <= 1'b0;
    end else begin
      out_valid <= s4_done;
      if (s4_done && s4_switch) begin
        switch_done <= !switch_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s4_done) begin
      out_i <= limit(accumulator_i);
      out_q <= limit(accumulator_q);
      out_first <= s4_first;
    end
  end

endmodule
