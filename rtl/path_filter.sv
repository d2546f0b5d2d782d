// Filter back end of one path
module path_filter #(
  parameter int FIR_MULTIPLIERS = dfe_pkg::FIR_MULTIPLIERS
) (
  input  logic               clk_q,
  input  logic               clk_h,
  input  logic               clk_coef,
  input  logic               scan_en,
  input  logic               rst_q,
  input  logic               rst_h,
  input  logic               run,
  input  logic [63:0]        start_at,
  input  logic [3:0]         cic_factor,
  input  logic [1:0]         fir_decimation,
  input  logic [5:0]         fir_taps,
  input  logic [4:0]         coef_set,
  input  logic [15:0]        gain,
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
  input  logic               cic_valid,
  input  logic signed [15:0] cic_i,
  input  logic signed [15:0] cic_q,
  input  logic               coef_wr_valid,
  input  logic [6:0]         coef_wr_addr,
  input  logic [63:0]        coef_wr_data,
  output logic               coef_wr_done,
  output logic [4:0]         set_in_use,
  output logic               old_set_busy,
  output logic [4:0]         old_set,
  output logic               smp_toggle,
  output logic signed [15:0] smp_i,
  output logic signed [15:0] smp_q,
  output logic               smp_first,
  output logic               pkt_push,
  output logic [79:0]        pkt_ts,
  output logic [31:0]        pkt_spacing
);

  // Farrow
  logic farrow_toggle;
  logic signed [15:0] farrow_i;
  logic signed [15:0] farrow_q;
  logic farrow_first;
  logic farrow_switch;
  logic [4:0] farrow_set;
  logic [4:0] taken_set;

  farrow u_farrow (
    .clk            (clk_q),
    .rst            (rst_q),
    .run            (run),
    .start_at       (start_at),
    .cic_factor     (cic_factor),
    .fir_decimation (fir_decimation),
    .ratio_word     (ratio_word),
    .ratio_step     (ratio_step),
    .ratio_pending  (ratio_pending),
    .ratio_taken    (ratio_taken),
    .flush_req      (flush_req),
    .break_valid    (break_valid),
    .break_at       (break_at),
    .break_set      (break_set),
    .overdue_valid  (overdue_valid),
    .overdue_set    (overdue_set),
    .break_taken    (break_taken),
    .break_later    (break_later),
    .taken_set      (taken_set),
    .cic_valid      (cic_valid),
    .cic_i          (cic_i),
    .cic_q          (cic_q),
    .out_toggle     (farrow_toggle),
    .out_i          (farrow_i),
    .out_q          (farrow_q),
    .out_first      (farrow_first),
    .out_switch     (farrow_switch),
    .out_set        (farrow_set),
    .pkt_push       (pkt_push),
    .pkt_ts         (pkt_ts),
    .pkt_spacing    (pkt_spacing)
  );

  // FIR
  logic coef_read;
  logic [6:0] coef_address;
  logic [63:0] coef_word;
  logic switch_done;
  logic fir_valid;
  logic signed [15:0] fir_i;
  logic signed [15:0] fir_q;
  logic fir_first;

  fir #(
    .MULTIPLIERS (FIR_MULTIPLIERS)
  ) u_fir (
    .clk            (clk_h),
    .rst            (rst_h),
    .scan_en        (scan_en),
    .run            (run),
    .fir_decimation (fir_decimation),
    .fir_taps       (fir_taps),
    .coef_set       (coef_set),
    .in_toggle      (farrow_toggle),
    .in_i           (farrow_i),
    .in_q           (farrow_q),
    .in_first       (farrow_first),
    .in_switch      (farrow_switch),
    .in_set         (farrow_set),
    .coef_read      (coef_read),
    .coef_address   (coef_address),
    .coef_word      (coef_word),
    .switch_done    (switch_done),
    .out_valid      (fir_valid),
    .out_i          (fir_i),
    .out_q          (fir_q),
    .out_first      (fir_first)
  );

  // gain
  gain u_gain (
    .clk        (clk_h),
    .rst        (rst_h),
    .scan_en    (scan_en),
    .run        (run),
    .gain_word  (gain),
    .in_valid   (fir_valid),
    .in_i       (fir_i),
    .in_q       (fir_q),
    .in_first   (fir_first),
    .out_toggle (smp_toggle),
    .out_i      (smp_i),
    .out_q      (smp_q),
    .out_first  (smp_first)
  );

  // coefficient writes in the FIR's free cycles
  logic [1:0] write_phase;
  logic write_now;
  logic write_done;

  assign write_now = !rst_h && write_phase == 2'd0 && coef_wr_valid && !coef_read;

  // Hold the done flag for two clk_h cycles so that exactly one clk_q edge sees it, then wait one
  // more cycle because control updates the request only on that edge.
  always_ff @(posedge clk_coef) begin
    if (rst_h) begin
      write_phase <= '0;
      write_done <= 1'b0;
    end else begin
      write_done <= write_now || write_phase == 2'd1;
      if (write_now || write_phase != 2'd0) begin
        write_phase <= write_phase + 2'd1;
      end
    end
  end

  // Qualify with the request, because the coefficient gate can stop this clock while the flag is high.
  assign coef_wr_done = write_done && coef_wr_valid;

  // coefficient RAM
  sram_coef u_coef_ram (
    .clk        (clk_coef),
    .scan_en    (scan_en),
    .enable     (!rst_h && (coef_read || write_now)),
    .write      (write_now),
    .address    (coef_read ? coef_address : coef_wr_addr),
    .write_data (coef_wr_data),
    .read_data  (coef_word)
  );

  // protected coefficient sets
  logic switch_toggle;
  logic switch_seen;

  always_ff @(posedge clk_q) begin
    if (rst_q || !run) begin
      set_in_use <= coef_set;
      old_set <= coef_set;
      switch_toggle <= 1'b0;
      switch_seen <= 1'b0;
    end else begin
      switch_seen <= switch_done;
      if (break_taken) begin
        set_in_use <= taken_set;
        old_set <= set_in_use;
        switch_toggle <= !switch_toggle;
      end
    end
  end

  assign old_set_busy = switch_toggle != switch_seen;

endmodule
