// Lyndhurst-DFE top
module lyndhurst_dfe (
  // ADC side
  input  logic        clk_adc,
  input  logic        adc_rst_n,
  input  logic [11:0] adc_data,

  // modem fabric side
  input  logic        clk_bb,
  input  logic        bb_rst_n,
  input  logic [31:0] cfg_tdata,
  input  logic        cfg_tvalid,
  input  logic        cfg_tlast,
  output logic        cfg_tready,
  output logic [63:0] out_tdata,
  output logic        out_tvalid,
  output logic        out_tlast,
  input  logic        out_tready,

  // test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [29:0] scan_in,
  output logic [29:0] scan_out
);

  // Scan chains are stitched after synthesis, which connects scan_in and drives scan_out.
  assign scan_out = '0;

  // clocks and resets
  logic       clk_h;
  logic       clk_q;
  logic [1:0] clk_adc_p;
  logic [1:0] clk_h_p;
  logic [1:0] clk_q_p;
  logic [1:0] clk_cap_p;
  logic [1:0] clk_coef_p;
  logic       rst_adc;
  logic       rst_h;
  logic       rst_q;
  logic       rst_bb;
  logic       adc_rst_bb;
  logic [1:0] q_phase;
  logic [1:0] run_adc;
  logic [1:0] run_h;
  logic [1:0] run_q;
  logic [1:0] run_cap;
  logic [1:0] run_coef;

  clock_gen u_clock_gen (
    .clk_adc    (clk_adc),
    .adc_rst_n  (adc_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .run_adc    (run_adc),
    .run_h      (run_h),
    .run_q      (run_q),
    .run_cap    (run_cap),
    .run_coef   (run_coef),
    .clk_h      (clk_h),
    .clk_q      (clk_q),
    .clk_adc_p  (clk_adc_p),
    .clk_h_p    (clk_h_p),
    .clk_q_p    (clk_q_p),
    .clk_cap_p  (clk_cap_p),
    .clk_coef_p (clk_coef_p),
    .rst_adc    (rst_adc),
    .rst_h      (rst_h),
    .rst_q      (rst_q),
    .q_phase    (q_phase)
  );

  reset_sync u_bb_reset (
    .clk         (clk_bb),
    .rst_n_async (bb_rst_n),
    .rst         (rst_bb)
  );

  // adc_rst_n seen on clk_bb, released one edge late so that the control unit's
  // ready flag has been seen low by then
  reset_sync #(
    .STAGES (3)
  ) u_adc_bb_reset (
    .clk         (clk_bb),
    .rst_n_async (adc_rst_n),
    .rst         (adc_rst_bb)
  );

  // ADC sample and time
  logic [11:0] adc_sample;
  logic [63:0] now;

  adc_input u_adc_input (
    .clk        (clk_adc),
    .rst        (rst_adc),
    .adc_data   (adc_data),
    .adc_sample (adc_sample)
  );

  timebase u_timebase (
    .clk (clk_q),
    .rst (rst_q),
    .now (now)
  );

  // configuration, status and RF request FIFOs
  logic        control_ready;
  logic        cfg_valid;
  logic [31:0] cfg_data;
  logic        cfg_last;
  logic        cfg_error;
  logic        cfg_pop;
  logic        status_push;
  logic [63:0] status_beat0;
  logic [63:0] status_beat1;
  logic        status_full;
  logic        rf_push;
  logic [63:0] rf_beat0;
  logic [63:0] rf_beat1;
  logic [63:0] rf_beat2;
  logic        rf_full;
  logic [7:0]  rf_accepted_count;
  logic        rf_lost_pulse;

  // readback FIFO read sides
  logic [1:0]       rb_packet_ready;
  logic [1:0]       rb_valid;
  logic [1:0][63:0] rb_data;
  logic [1:0]       rb_last;
  logic [1:0]       rb_take;
  logic [1:0]       rb_accept;
  logic             rb_accept_last;
  logic [1:0]       rb_clear_pending;
  logic [1:0]       rb_lost_valid;
  logic [1:0][5:0]  rb_lost_count;

  stream_io u_stream (
    .clk_bb            (clk_bb),
    .rst_bb            (rst_bb),
    .adc_rst_n         (adc_rst_n),
    .bb_rst_n          (bb_rst_n),
    .adc_rst_bb        (adc_rst_bb),
    .clk_q             (clk_q),
    .rst_q             (rst_q),
    .scan_en           (scan_en),
    .cfg_tdata         (cfg_tdata),
    .cfg_tvalid        (cfg_tvalid),
    .cfg_tlast         (cfg_tlast),
    .cfg_tready        (cfg_tready),
    .out_tdata         (out_tdata),
    .out_tvalid        (out_tvalid),
    .out_tlast         (out_tlast),
    .out_tready        (out_tready),
    .cfg_valid         (cfg_valid),
    .cfg_data          (cfg_data),
    .cfg_last          (cfg_last),
    .cfg_error         (cfg_error),
    .cfg_pop           (cfg_pop),
    .status_push       (status_push),
    .status_beat0      (status_beat0),
    .status_beat1      (status_beat1),
    .status_full       (status_full),
    .rf_push           (rf_push),
    .rf_beat0          (rf_beat0),
    .rf_beat1          (rf_beat1),
    .rf_beat2          (rf_beat2),
    .rf_full           (rf_full),
    .rf_accepted_count (rf_accepted_count),
    .rf_lost_pulse     (rf_lost_pulse),
    .control_ready     (control_ready),
    .rb_packet_ready   (rb_packet_ready),
    .rb_valid          (rb_valid),
    .rb_data           (rb_data),
    .rb_last           (rb_last),
    .rb_take           (rb_take),
    .rb_accept         (rb_accept),
    .rb_accept_last    (rb_accept_last),
    .rb_clear_pending  (rb_clear_pending),
    .rb_lost_valid     (rb_lost_valid),
    .rb_lost_count     (rb_lost_count)
  );

  // control registers
  logic [31:0]      min_lead;
  logic [31:0]      rf_lead;
  logic [1:0]       running;
  logic [1:0]       path_run;
  logic [1:0][63:0] start_at;
  logic [1:0][31:0] nco_freq;
  logic [1:0][3:0]  cic_factor;
  logic [1:0][1:0]  fir_decimation;
  logic [1:0][5:0]  fir_taps;
  logic [1:0][4:0]  coef_set;
  logic [1:0][16:0] ratio_word;
  logic [1:0][16:0] ratio_step;
  logic [1:0]       ratio_pending;
  logic [1:0]       ratio_taken;
  logic [1:0][15:0] gain;
  logic [1:0][23:0] erase_guard;
  logic [1:0]       flush_req;

  // coefficient port and protection
  logic [1:0]       coef_wr_valid;
  logic [6:0]       coef_wr_addr;
  logic [63:0]      coef_wr_data;
  logic [1:0]       coef_wr_done;
  logic [1:0][4:0]  set_in_use;
  logic [1:0]       old_set_busy;
  logic [1:0][4:0]  old_set;

  // capture state
  logic [1:0]       drop_event;
  logic [1:0][31:0] drop_count;
  logic [1:0]       store_busy;
  logic [1:0]       bb_flush_busy;

  // window table links
  logic             table_req_valid;
  logic             table_req_ready;
  logic             table_req_gap;
  logic             table_req_path;
  logic [2:0]       table_req_priority;
  logic [7:0]       table_req_tag;
  logic [4:0]       table_req_set;
  logic [63:0]      table_req_start;
  logic [31:0]      table_req_duration;
  logic [63:0]      table_req_deadline;
  logic [31:0]      table_req_word;
  logic             table_busy;
  logic             table_status_valid;
  logic [63:0]      table_status_beat0;
  logic [63:0]      table_status_beat1;
  logic             table_status_ready;
  logic             query_path;
  logic [4:0]       query_set;
  logic             query_held;
  logic [1:0]       retune_valid;
  logic [1:0][63:0] retune_at;
  logic [1:0][31:0] retune_word;
  logic [1:0]       retune_done;
  logic [1:0]       break_valid;
  logic [1:0][63:0] break_at;
  logic [1:0][4:0]  break_set;
  logic [1:0]       overdue_valid;
  logic [1:0][4:0]  overdue_set;
  logic [1:0]       break_taken;
  logic [1:0]       break_later;
  logic [7:0]       win_valid;
  logic [7:0]       win_path;
  logic [0:7][63:0] win_start;
  logic [0:7][63:0] win_end;

  control u_control (
    .clk                (clk_q),
    .rst                (rst_q),
    .now                (now),
    .ready              (control_ready),
    .cfg_valid          (cfg_valid),
    .cfg_data           (cfg_data),
    .cfg_last           (cfg_last),
    .cfg_error          (cfg_error),
    .cfg_pop            (cfg_pop),
    .status_push        (status_push),
    .status_beat0       (status_beat0),
    .status_beat1       (status_beat1),
    .status_full        (status_full),
    .table_req_valid    (table_req_valid),
    .table_req_ready    (table_req_ready),
    .table_req_gap      (table_req_gap),
    .table_req_path     (table_req_path),
    .table_req_priority (table_req_priority),
    .table_req_tag      (table_req_tag),
    .table_req_set      (table_req_set),
    .table_req_start    (table_req_start),
    .table_req_duration (table_req_duration),
    .table_req_deadline (table_req_deadline),
    .table_req_word     (table_req_word),
    .table_busy         (table_busy),
    .table_status_valid (table_status_valid),
    .table_status_beat0 (table_status_beat0),
    .table_status_beat1 (table_status_beat1),
    .table_status_ready (table_status_ready),
    .query_path         (query_path),
    .query_set          (query_set),
    .query_held         (query_held),
    .min_lead           (min_lead),
    .rf_lead            (rf_lead),
    .running            (running),
    .path_run           (path_run),
    .start_at           (start_at),
    .nco_freq           (nco_freq),
    .cic_factor         (cic_factor),
    .fir_decimation     (fir_decimation),
    .fir_taps           (fir_taps),
    .coef_set           (coef_set),
    .ratio_word         (ratio_word),
    .ratio_step         (ratio_step),
    .ratio_pending      (ratio_pending),
    .ratio_taken        (ratio_taken),
    .gain               (gain),
    .erase_guard        (erase_guard),
    .flush_req          (flush_req),
    .coef_wr_valid      (coef_wr_valid),
    .coef_wr_addr       (coef_wr_addr),
    .coef_wr_data       (coef_wr_data),
    .coef_wr_done       (coef_wr_done),
    .set_in_use         (set_in_use),
    .old_set_busy       (old_set_busy),
    .old_set            (old_set),
    .break_taken        (break_taken),
    .drop_event         (drop_event),
    .drop_count         (drop_count),
    .store_busy         (store_busy),
    .bb_flush_busy      (bb_flush_busy),
    .run_adc            (run_adc),
    .run_h              (run_h),
    .run_q              (run_q),
    .run_cap            (run_cap),
    .run_coef           (run_coef)
  );

  window_table u_windows (
    .clk               (clk_q),
    .rst               (rst_q),
    .scan_en           (scan_en),
    .now               (now),
    .min_lead          (min_lead),
    .rf_lead           (rf_lead),
    .erase_guard       (erase_guard),
    .running           (running),
    .start_at          (start_at),
    .req_valid         (table_req_valid),
    .req_ready         (table_req_ready),
    .req_gap           (table_req_gap),
    .req_path          (table_req_path),
    .req_priority      (table_req_priority),
    .req_tag           (table_req_tag),
    .req_set           (table_req_set),
    .req_start         (table_req_start),
    .req_duration      (table_req_duration),
    .req_deadline      (table_req_deadline),
    .req_word          (table_req_word),
    .busy              (table_busy),
    .status_valid      (table_status_valid),
    .status_beat0      (table_status_beat0),
    .status_beat1      (table_status_beat1),
    .status_ready      (table_status_ready),
    .rf_push           (rf_push),
    .rf_beat0          (rf_beat0),
    .rf_beat1          (rf_beat1),
    .rf_beat2          (rf_beat2),
    .rf_full           (rf_full),
    .rf_accepted_count (rf_accepted_count),
    .rf_lost_pulse     (rf_lost_pulse),
    .retune_valid      (retune_valid),
    .retune_at         (retune_at),
    .retune_word       (retune_word),
    .retune_done       (retune_done),
    .break_valid       (break_valid),
    .break_at          (break_at),
    .break_set         (break_set),
    .overdue_valid     (overdue_valid),
    .overdue_set       (overdue_set),
    .break_taken       (break_taken),
    .break_later       (break_later),
    .query_path        (query_path),
    .query_set         (query_set),
    .query_held        (query_held),
    .win_valid         (win_valid),
    .win_path          (win_path),
    .win_start         (win_start),
    .win_end           (win_end)
  );

  // the two receive paths
  dfe_path #(
    .PATH (0)
  ) u_path0 (
    .clk_adc         (clk_adc_p[0]),
    .clk_h           (clk_h_p[0]),
    .clk_q           (clk_q_p[0]),
    .clk_cap         (clk_cap_p[0]),
    .clk_coef        (clk_coef_p[0]),
    .clk_q_free      (clk_q),
    .scan_en         (scan_en),
    .clk_bb          (clk_bb),
    .rst_adc         (rst_adc),
    .rst_h           (rst_h),
    .rst_q           (rst_q),
    .rst_bb          (rst_bb),
    .adc_sample      (adc_sample),
    .q_phase         (q_phase),
    .now             (now),
    .run             (path_run[0]),
    .start_at        (start_at[0]),
    .nco_freq        (nco_freq[0]),
    .cic_factor      (cic_factor[0]),
    .fir_decimation  (fir_decimation[0]),
    .fir_taps        (fir_taps[0]),
    .coef_set        (coef_set[0]),
    .gain            (gain[0]),
    .ratio_word      (ratio_word[0]),
    .ratio_step      (ratio_step[0]),
    .ratio_pending   (ratio_pending[0]),
    .ratio_taken     (ratio_taken[0]),
    .flush_req       (flush_req[0]),
    .erase_guard     (erase_guard[0]),
    .retune_valid    (retune_valid[0]),
    .retune_at       (retune_at[0]),
    .retune_word     (retune_word[0]),
    .retune_done     (retune_done[0]),
    .break_valid     (break_valid[0]),
    .break_at        (break_at[0]),
    .break_set       (break_set[0]),
    .overdue_valid   (overdue_valid[0]),
    .overdue_set     (overdue_set[0]),
    .break_taken     (break_taken[0]),
    .break_later     (break_later[0]),
    .coef_wr_valid   (coef_wr_valid[0]),
    .coef_wr_addr    (coef_wr_addr),
    .coef_wr_data    (coef_wr_data),
    .coef_wr_done    (coef_wr_done[0]),
    .set_in_use      (set_in_use[0]),
    .old_set_busy    (old_set_busy[0]),
    .old_set         (old_set[0]),
    .win_valid       (win_valid),
    .win_path        (win_path),
    .win_start       (win_start),
    .win_end         (win_end),
    .drop_event      (drop_event[0]),
    .drop_count      (drop_count[0]),
    .store_busy      (store_busy[0]),
    .bb_flush_busy   (bb_flush_busy[0]),
    .rb_packet_ready  (rb_packet_ready[0]),
    .rb_valid         (rb_valid[0]),
    .rb_data          (rb_data[0]),
    .rb_last          (rb_last[0]),
    .rb_take          (rb_take[0]),
    .rb_accept        (rb_accept[0]),
    .rb_accept_last   (rb_accept_last),
    .rb_clear_pending (rb_clear_pending[0]),
    .rb_lost_valid    (rb_lost_valid[0]),
    .rb_lost_count    (rb_lost_count[0])
  );

  dfe_path #(
    .PATH (1)
  ) u_path1 (
    .clk_adc         (clk_adc_p[1]),
    .clk_h           (clk_h_p[1]),
    .clk_q           (clk_q_p[1]),
    .clk_cap         (clk_cap_p[1]),
    .clk_coef        (clk_coef_p[1]),
    .clk_q_free      (clk_q),
    .scan_en         (scan_en),
    .clk_bb          (clk_bb),
    .rst_adc         (rst_adc),
    .rst_h           (rst_h),
    .rst_q           (rst_q),
    .rst_bb          (rst_bb),
    .adc_sample      (adc_sample),
    .q_phase         (q_phase),
    .now             (now),
    .run             (path_run[1]),
    .start_at        (start_at[1]),
    .nco_freq        (nco_freq[1]),
    .cic_factor      (cic_factor[1]),
    .fir_decimation  (fir_decimation[1]),
    .fir_taps        (fir_taps[1]),
    .coef_set        (coef_set[1]),
    .gain            (gain[1]),
    .ratio_word      (ratio_word[1]),
    .ratio_step      (ratio_step[1]),
    .ratio_pending   (ratio_pending[1]),
    .ratio_taken     (ratio_taken[1]),
    .flush_req       (flush_req[1]),
    .erase_guard     (erase_guard[1]),
    .retune_valid    (retune_valid[1]),
    .retune_at       (retune_at[1]),
    .retune_word     (retune_word[1]),
    .retune_done     (retune_done[1]),
    .break_valid     (break_valid[1]),
    .break_at        (break_at[1]),
    .break_set       (break_set[1]),
    .overdue_valid   (overdue_valid[1]),
    .overdue_set     (overdue_set[1]),
    .break_taken     (break_taken[1]),
    .break_later     (break_later[1]),
    .coef_wr_valid   (coef_wr_valid[1]),
    .coef_wr_addr    (coef_wr_addr),
    .coef_wr_data    (coef_wr_data),
    .coef_wr_done    (coef_wr_done[1]),
    .set_in_use      (set_in_use[1]),
    .old_set_busy    (old_set_busy[1]),
    .old_set         (old_set[1]),
    .win_valid       (win_valid),
    .win_path        (win_path),
    .win_start       (win_start),
    .win_end         (win_end),
    .drop_event      (drop_event[1]),
    .drop_count      (drop_count[1]),
    .store_busy      (store_busy[1]),
    .bb_flush_busy   (bb_flush_busy[1]),
    .rb_packet_ready  (rb_packet_ready[1]),
    .rb_valid         (rb_valid[1]),
    .rb_data          (rb_data[1]),
    .rb_last          (rb_last[1]),
    .rb_take          (rb_take[1]),
    .rb_accept        (rb_accept[1]),
    .rb_accept_last   (rb_accept_last),
    .rb_clear_pending (rb_clear_pending[1]),
    .rb_lost_valid    (rb_lost_valid[1]),
    .rb_lost_count    (rb_lost_count[1])
  );

endmodule
