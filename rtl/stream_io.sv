// Stream ports and their FIFOs

module stream_io (
    input  logic              clk_bb,
    input  logic              rst_bb,
    input  logic              adc_rst_n,
    input  logic              bb_rst_n,
    input  logic              adc_rst_bb,
    input  logic              clk_q,
    input  logic              rst_q,
    input  logic              scan_en,

    input  logic [31:0]       cfg_tdata,
    input  logic              cfg_tvalid,
    input  logic              cfg_tlast,
    output logic              cfg_tready,

    output logic [63:0]       out_tdata,
    output logic              out_tvalid,
    output logic              out_tlast,
    input  logic              out_tready,

    output logic              cfg_valid,
    output logic [31:0]       cfg_data,
    output logic              cfg_last,
    output logic              cfg_error,
    input  logic              cfg_pop,

    input  logic              status_push,
    input  logic [63:0]       status_beat0,
    input  logic [63:0]       status_beat1,
    output logic              status_full,

    input  logic              rf_push,
    input  logic [63:0]       rf_beat0,
    input  logic [63:0]       rf_beat1,
    input  logic [63:0]       rf_beat2,
    output logic              rf_full,
    output logic [7:0]        rf_accepted_count,
    output logic              rf_lost_pulse,

    input  logic              control_ready,

    input  logic [1:0]        rb_packet_ready,
    input  logic [1:0]        rb_valid,
    input  logic [1:0][63:0]  rb_data,
    input  logic [1:0]        rb_last,
    output logic [1:0]        rb_take,
    output logic [1:0]        rb_accept,
    output logic              rb_accept_last,
    input  logic [1:0]        rb_clear_pending,
    input  logic [1:0]        rb_lost_valid,
    input  logic [1:0][5:0]   rb_lost_count
);

    // Control readiness, seen on clk_bb
    logic control_seen;

    sync_2ff #(
        .WIDTH (1)
    ) u_sync_control (
        .clk (clk_bb),
        .rst (rst_bb),
        .d   (control_ready),
        .q   (control_seen)
    );

    // Configuration FIFO, clk_bb to clk_q
    logic        cfg_fifo_ready;
    logic [4:0]  cfg_fifo_free;
    logic        cfg_write;
    logic [33:0] cfg_write_data;
    logic        cfg_restart;
    logic        cfg_publish;
    logic [33:0] cfg_entry;

    cfg_receiver u_receiver (
        .clk           (clk_bb),
        .rst           (rst_bb),
        .adc_rst_n     (adc_rst_n),
        .bb_rst_n      (bb_rst_n),
        .adc_reset     (adc_rst_bb),
        .cfg_tdata     (cfg_tdata),
        .cfg_tvalid    (cfg_tvalid),
        .cfg_tlast     (cfg_tlast),
        .cfg_tready    (cfg_tready),
        .control_ready (control_seen),
        .fifo_ready    (cfg_fifo_ready),
        .fifo_free     (cfg_fifo_free),
        .fifo_write    (cfg_write),
        .fifo_data     (cfg_write_data),
        .fifo_restart  (cfg_restart),
        .fifo_publish  (cfg_publish)
    );

    async_fifo #(
        .WIDTH      (34),
        .ADDR_BITS  (4),
        .COUNT_BITS (5)
    ) u_cfg_fifo (
        .wclk        (clk_bb),
        .wrst        (rst_bb),
        .scan_en     (scan_en),
        .wr_valid    (cfg_write),
        .wr_data     (cfg_write_data),
        .wr_restart  (cfg_restart),
        .wr_publish  (cfg_publish),
        .wr_free     (cfg_fifo_free),
        .wr_ready    (cfg_fifo_ready),
        .wr_popped   (),
        .wr_flushed  (),
        .rclk        (clk_q),
        .rrst        (rst_q),
        .rd_valid    (cfg_valid),
        .rd_data     (cfg_entry),
        .rd_pop      (cfg_pop),
        .rd_pop_last (cfg_last),
        .rd_hold     (1'b0),
        .rd_ready    ()
    );

    assign cfg_error = cfg_entry[33];
    assign cfg_last = cfg_entry[32];
    assign cfg_data = cfg_entry[31:0];

    // Status FIFO, clk_q to clk_bb
    logic [2:0]   status_free;
    logic         status_ready;
    logic         status_valid;
    logic [127:0] status_data;
    logic         status_pop;
    logic         status_hold;

    async_fifo #(
        .WIDTH      (128),
        .ADDR_BITS  (2),
        .COUNT_BITS (3)
    ) u_status_fifo (
        .wclk        (clk_q),
        .wrst        (rst_q),
        .scan_en     (scan_en),
        .wr_valid    (status_push),
        .wr_data     ({status_beat1, status_beat0}),
        .wr_restart  (1'b0),
        .wr_publish  (1'b1),
        .wr_free     (status_free),
        .wr_ready    (status_ready),
        .wr_popped   (),
        .wr_flushed  (),
        .rclk        (clk_bb),
        .rrst        (rst_bb),
        .rd_valid    (status_valid),
        .rd_data     (status_data),
        .rd_pop      (status_pop),
        .rd_pop_last (1'b1),
        .rd_hold     (status_hold),
        .rd_ready    ()
    );

    assign status_full = !status_ready || status_free == 3'd0;

    // RF request FIFO, clk_q to clk_bb
    logic [7:0]   rf_free;
    logic         rf_ready;
    logic         rf_valid;
    logic [191:0] rf_data;
    logic         rf_pop;
    logic         rf_hold;

    async_fifo #(
        .WIDTH      (192),
        .ADDR_BITS  (2),
        .COUNT_BITS (8)
    ) u_rf_fifo (
        .wclk        (clk_q),
        .wrst        (rst_q),
        .scan_en     (scan_en),
        .wr_valid    (rf_push),
        .wr_data     ({rf_beat2, rf_beat1, rf_beat0}),
        .wr_restart  (1'b0),
        .wr_publish  (1'b1),
        .wr_free     (rf_free),
        .wr_ready    (rf_ready),
        .wr_popped   (rf_accepted_count),
        .wr_flushed  (rf_lost_pulse),
        .rclk        (clk_bb),
        .rrst        (rst_bb),
        .rd_valid    (rf_valid),
        .rd_data     (rf_data),
        .rd_pop      (rf_pop),
        .rd_pop_last (1'b1),
        .rd_hold     (rf_hold),
        .rd_ready    ()
    );

    assign rf_full = !rf_ready || rf_free == 8'd0;

    // Transmitter
    transmitter u_transmitter (
        .clk              (clk_bb),
        .rst              (rst_bb),
        .bb_rst_n         (bb_rst_n),
        .adc_reset        (adc_rst_bb),
        .out_tdata        (out_tdata),
        .out_tvalid       (out_tvalid),
        .out_tlast        (out_tlast),
        .out_tready       (out_tready),
        .rf_valid         (rf_valid),
        .rf_data          (rf_data),
        .rf_pop           (rf_pop),
        .rf_hold          (rf_hold),
        .status_valid     (status_valid),
        .status_data      (status_data),
        .status_pop       (status_pop),
        .status_hold      (status_hold),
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
