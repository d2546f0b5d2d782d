// Capture banks and readback of one path

module path_store #(
    parameter int PATH = 0
) (
    input  logic             clk_q,
    input  logic             clk_q_free,
    input  logic             scan_en,
    input  logic             clk_bb,
    input  logic             rst_q,
    input  logic             rst_bb,
    input  logic             run,

    input  logic             smp_toggle,
    input  logic [15:0]      smp_i,
    input  logic [15:0]      smp_q,
    input  logic             smp_first,
    input  logic             pkt_push,
    input  logic [79:0]      pkt_ts,
    input  logic [31:0]      pkt_spacing,

    input  logic [7:0]       win_valid,
    input  logic [7:0]       win_path,
    input  logic [0:7][63:0] win_start,
    input  logic [0:7][63:0] win_end,
    input  logic [23:0]      erase_guard,

    output logic             drop_event,
    output logic [31:0]      drop_count,
    output logic             busy,
    output logic             bb_flush_busy,

    output logic             rb_packet_ready,
    output logic             rb_valid,
    output logic [63:0]      rb_data,
    output logic             rb_last,
    input  logic             rb_take,
    input  logic             rb_accept,
    input  logic             rb_accept_last,
    output logic             rb_clear_pending,
    output logic             rb_lost_valid,
    output logic [5:0]       rb_lost_count
);

    // Writer
    logic        reader_idle;
    logic        hand_valid;
    logic [3:0]  hand_count;
    logic        write_bank;
    logic        write_we;
    logic [8:0]  write_addr;
    logic [63:0] write_data;
    logic        capture_busy;

    capture #(
        .PATH (PATH)
    ) u_capture (
        .clk         (clk_q),
        .rst         (rst_q),
        .scan_en     (scan_en),
        .run         (run),
        .smp_toggle  (smp_toggle),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_first   (smp_first),
        .pkt_push    (pkt_push),
        .pkt_ts      (pkt_ts),
        .pkt_spacing (pkt_spacing),
        .win_valid   (win_valid),
        .win_path    (win_path),
        .win_start   (win_start),
        .win_end     (win_end),
        .erase_guard (erase_guard),
        .reader_idle (reader_idle),
        .hand_valid  (hand_valid),
        .hand_count  (hand_count),
        .bank        (write_bank),
        .ram_we      (write_we),
        .ram_addr    (write_addr),
        .ram_data    (write_data),
        .drop_event  (drop_event),
        .drop_count  (drop_count),
        .busy        (capture_busy)
    );

    // Reader
    logic        read_re;
    logic        read_bank;
    logic [8:0]  read_addr;
    logic [1:0]  read_select;
    logic [63:0] read_data;
    logic [6:0]  fifo_free;
    logic        fifo_clear;
    logic        fifo_write;
    logic [63:0] fifo_data;
    logic        fifo_last;
    logic        reader_busy;

    readback u_readback (
        .clk         (clk_q),
        .rst         (rst_q),
        .hand_valid  (hand_valid),
        .hand_count  (hand_count),
        .hand_bank   (write_bank),
        .reader_idle (reader_idle),
        .ram_re      (read_re),
        .ram_bank    (read_bank),
        .ram_addr    (read_addr),
        .data_select (read_select),
        .ram_data    (read_data),
        .fifo_free   (fifo_free),
        .fifo_clear  (fifo_clear),
        .fifo_write  (fifo_write),
        .fifo_data   (fifo_data),
        .fifo_last   (fifo_last),
        .busy        (reader_busy)
    );

    // Route each RAM to the writer's or the reader's port by bank
    logic [3:0]       ram_ce;
    logic [3:0]       ram_we;
    logic [3:0][7:0]  ram_addr;
    logic [3:0][63:0] ram_rd;

    always_comb begin
        for (int ram = 0; ram < 4; ram++) begin
            ram_we[ram] = write_we && write_bank == ram[1] && write_addr[8] == ram[0];
            ram_ce[ram] = ram_we[ram] || (read_re && read_bank == ram[1] && read_addr[8] == ram[0]);
            ram_addr[ram] = (write_bank == ram[1]) ? write_addr[7:0] : read_addr[7:0];
        end
    end

    assign read_data = ram_rd[read_select];

    sram_capture u_capture_ram0 (
        .clk     (clk_q),
        .scan_en (scan_en),
        .ce_in   (ram_ce[0]),
        .we_in   (ram_we[0]),
        .addr_in (ram_addr[0]),
        .wd_in   (write_data),
        .rd_out  (ram_rd[0])
    );

    sram_capture u_capture_ram1 (
        .clk     (clk_q),
        .scan_en (scan_en),
        .ce_in   (ram_ce[1]),
        .we_in   (ram_we[1]),
        .addr_in (ram_addr[1]),
        .wd_in   (write_data),
        .rd_out  (ram_rd[1])
    );

    sram_capture u_capture_ram2 (
        .clk     (clk_q),
        .scan_en (scan_en),
        .ce_in   (ram_ce[2]),
        .we_in   (ram_we[2]),
        .addr_in (ram_addr[2]),
        .wd_in   (write_data),
        .rd_out  (ram_rd[2])
    );

    sram_capture u_capture_ram3 (
        .clk     (clk_q),
        .scan_en (scan_en),
        .ce_in   (ram_ce[3]),
        .we_in   (ram_we[3]),
        .addr_in (ram_addr[3]),
        .wd_in   (write_data),
        .rd_out  (ram_rd[3])
    );

    // Two-clock FIFO
    logic fifo_busy;

    readback_fifo u_rb_fifo (
        .clk_q            (clk_q),
        .clk_q_free       (clk_q_free),
        .scan_en          (scan_en),
        .rst_q            (rst_q),
        .wr_valid         (fifo_write),
        .wr_data          (fifo_data),
        .wr_last          (fifo_last),
        .wr_free          (fifo_free),
        .wr_clear         (fifo_clear),
        .q_busy           (fifo_busy),
        .flush_busy       (bb_flush_busy),
        .clk_bb           (clk_bb),
        .rst_bb           (rst_bb),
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

    assign busy = capture_busy || reader_busy || fifo_busy;

endmodule
