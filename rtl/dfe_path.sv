// One receive path
module dfe_path #(
  parameter int PATH = 0
) (
  // clocks and resets
  input  logic              clk_adc,
  input  logic              clk_h,
  input  logic              clk_q,
  input  logic              clk_cap,
  input  logic              clk_coef,
  input  logic              clk_q_free,
  input  logic              scan_en,
  input  logic              clk_bb,
  input  logic              rst_adc,
  input  logic              rst_h,
  input  logic              rst_q,
  input  logic              rst_bb,

  // shared inputs
  input  logic [11:0]       adc_sample,
  input  logic [1:0]        q_phase,
  input  logic [63:0]       now,

  // path registers
  input  logic              run,
  input  logic [63:0]       start_at,
  input  logic [31:0]       nco_freq,
  input  logic [3:0]        cic_factor,
  input  logic [1:0]        fir_decimation,
  input  logic [5:0]        fir_taps,
  input  logic [4:0]        coef_set,
  input  logic [15:0]       gain,
  input  logic [16:0]       ratio_word,
  input  logic [16:0]       ratio_step,
  input  logic              ratio_pending,
  output logic              ratio_taken,
  input  logic              flush_req,
  input  logic [23:0]       erase_guard,

  // retunes
  input  logic              retune_valid,
  input  logic [63:0]       retune_at,
  input  logic [31:0]       retune_word,
  output logic              retune_done,
  input  logic              break_valid,
  input  logic [63:0]       break_at,
  input  logic [4:0]        break_set,
  input  logic              overdue_valid,
  input  logic [4:0]        overdue_set,
  output logic              break_taken,
  output logic              break_later,

  // coefficient writes
  input  logic              coef_wr_valid,
  input  logic [6:0]        coef_wr_addr,
  input  logic [63:0]       coef_wr_data,
  output logic              coef_wr_done,
  output logic [4:0]        set_in_use,
  output logic              old_set_busy,
  output logic [4:0]        old_set,

  // windows
  input  logic [7:0]        win_valid,
  input  logic [7:0]        win_path,
  input  logic [0:7][63:0]  win_start,
  input  logic [0:7][63:0]  win_end,

  // capture state
  output logic              drop_event,
  output logic [31:0]       drop_count,
  output logic              store_busy,
  output logic              bb_flush_busy,

  // readback FIFO read side
  output logic              rb_packet_ready,
  output logic              rb_valid,
  output logic [63:0]       rb_data,
  output logic              rb_last,
  input  logic              rb_take,
  input  logic              rb_accept,
  input  logic              rb_accept_last,
  output logic              rb_clear_pending,
  output logic              rb_lost_valid,
  output logic [5:0]        rb_lost_count
);

  // mixer to CIC
  logic        cic_valid;
  logic [15:0] cic_i;
  logic [15:0] cic_q;

  path_front u_front (
    .clk_adc      (clk_adc),
    .clk_h        (clk_h),
    .clk_q        (clk_q),
    .rst_adc      (rst_adc),
    .rst_h        (rst_h),
    .rst_q        (rst_q),
    .adc_sample   (adc_sample),
    .q_phase      (q_phase),
    .now          (now),
    .run          (run),
    .start_at     (start_at),
    .nco_freq     (nco_freq),
    .cic_factor   (cic_factor),
    .retune_valid (retune_valid),
    .retune_at    (retune_at),
    .retune_word  (retune_word),
    .retune_done  (retune_done),
    .cic_valid    (cic_valid),
    .cic_i        (cic_i),
    .cic_q        (cic_q),
    .started      ()
  );

  // Farrow to gain
  logic        smp_toggle;
  logic [15:0] smp_i;
  logic [15:0] smp_q;
  logic        smp_first;
  logic        pkt_push;
  logic [79:0] pkt_ts;
  logic [31:0] pkt_spacing;

  path_filter u_filter (
    .clk_q          (clk_q),
    .clk_h          (clk_h),
    .clk_coef       (clk_coef),
    .scan_en        (scan_en),
    .rst_q          (rst_q),
    .rst_h          (rst_h),
    .run            (run),
    .start_at       (start_at),
    .cic_factor     (cic_factor),
    .fir_decimation (fir_decimation),
    .fir_taps       (fir_taps),
    .coef_set       (coef_set),
    .gain           (gain),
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
    .cic_valid      (cic_valid),
    .cic_i          (cic_i),
    .cic_q          (cic_q),
    .coef_wr_valid  (coef_wr_valid),
    .coef_wr_addr   (coef_wr_addr),
    .coef_wr_data   (coef_wr_data),
    .coef_wr_done   (coef_wr_done),
    .set_in_use     (set_in_use),
    .old_set_busy   (old_set_busy),
    .old_set        (old_set),
    .smp_toggle     (smp_toggle),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_first      (smp_first),
    .pkt_push       (pkt_push),
    .pkt_ts         (pkt_ts),
    .pkt_spacing    (pkt_spacing)
  );

  // capture and readback
  path_store #(
    .PATH (PATH)
  ) u_store (
    .clk_q           (clk_cap),
    .clk_q_free      (clk_q_free),
    .scan_en         (scan_en),
    .clk_bb          (clk_bb),
    .rst_q           (rst_q),
    .rst_bb          (rst_bb),
    .run             (run),
    .smp_toggle      (smp_toggle),
    .smp_i           (smp_i),
    .smp_q           (smp_q),
    .smp_first       (smp_first),
    .pkt_push        (pkt_push),
    .pkt_ts          (pkt_ts),
    .pkt_spacing     (pkt_spacing),
    .win_valid       (win_valid),
    .win_path        (win_path),
    .win_start       (win_start),
    .win_end         (win_end),
    .erase_guard     (erase_guard),
    .drop_event      (drop_event),
    .drop_count      (drop_count),
    .busy            (store_busy),
    .bb_flush_busy   (bb_flush_busy),
    .rb_packet_ready  (rb_packet_ready),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data),
    .rb_last          (rb_last),
    .rb_take          (rb_take),
    .rb_accept        (rb_accept),
    .rb_accept_last   (rb_accept_last),
    .rb_clear_pending (rb_clear_pending),
    .rb_lost_valid    (rb_lost_valid),
    .rb_lost_count    (rb_lost_count)
  );

endmodule
