// Capture writer

module capture #(
    parameter int   PATH = 0,
    parameter int   LANES = dfe_pkg::FIR_MULTIPLIERS,
    parameter int   INFO_BITS = (LANES > 1) ? 3 : 2
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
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

    input  logic             reader_idle,
    output logic             hand_valid,
    output logic [3:0]       hand_count,
    output logic             bank,
    output logic             ram_we,
    output logic [8:0]       ram_addr,
    output logic [63:0]      ram_data,

    output logic             drop_event,
    output logic [31:0]      drop_count,
    output logic             busy
);

    localparam int INFO_DEPTH = 1 << INFO_BITS;
    localparam logic PATH_BIT = 1'(PATH);
    localparam logic [3:0] SLOTS = 4'd15;

    // Follow run only once the last run has ended
    // A disable and enable back to back leave run low for a few cycles only. live stays low until
    // the old run's packet is closed and its timestamp queue is cleared, which takes far fewer
    // cycles than the 256 samples before the new run's first packet start.
    logic live;
    logic quiet;

    always_ff @(posedge clk) begin
        if (rst)
            live <= 1'b0;
        else
            live <= run && (live || quiet);
    end

    // Detect a new sample from the gain stage
    logic toggle_seen;
    logic take;

    always_ff @(posedge clk) begin
        toggle_seen <= smp_toggle;
    end

    assign take = run && live && !rst && (smp_toggle != toggle_seen);

    // Hold the sample until the writer takes it
    logic        in_pending;
    logic [31:0] in_sample;
    logic        in_first;
    logic        in_done;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_pending <= 1'b0;
        end else if (take) begin
            in_pending <= 1'b1;
        end else if (in_done) begin
            in_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            in_sample <= {smp_q, smp_i};
            in_first <= smp_first;
        end
    end

    // Queue the packet timestamps from the Farrow
    // A timestamp's fraction is a multiple of 4 and the spacing a multiple of 8 below 2^25, so their
    // constant bits are not stored. An entry is held from the Farrow's packet start until the packet's
    // first sample is taken, at most 3 entries with one FIR multiplier and 5 with two.
    logic [77:0]        info_ts [INFO_DEPTH];
    logic [21:0]        info_spacing [INFO_DEPTH];
    logic [INFO_BITS:0] info_write;
    logic [INFO_BITS:0] info_eval;
    logic               info_push;
    logic               info_next;
    logic               info_clear;

    assign info_push = live && pkt_push;

    always_ff @(posedge clk) begin
        if (info_push) begin
            info_ts[info_write[INFO_BITS-1:0]] <= pkt_ts[79:2];
            info_spacing[info_write[INFO_BITS-1:0]] <= pkt_spacing[24:3];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || info_clear) begin
            info_write <= '0;
            info_eval <= '0;
        end else begin
            if (info_push)
                info_write <= info_write + 1'b1;
            if (info_next)
                info_eval <= info_eval + 1'b1;
        end
    end

    // Step the sample timestamp
    logic [77:0] sample_stamp;
    logic [79:0] sample_ts;
    logic [21:0] spacing;

    assign info_next = take && smp_first;

    // Gate the timestamp with each sample taken, and the spacing with each packet start
    logic stamp_clk;
    logic spacing_clk;

    clock_gate u_stamp_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (stamp_clk)
    );

    clock_gate u_spacing_gate (
        .clk         (clk),
        .enable      (info_next),
        .test_enable (scan_en),
        .gated_clk   (spacing_clk)
    );

    always_ff @(posedge stamp_clk) begin
        if (smp_first)
            sample_stamp <= info_ts[info_eval[INFO_BITS-1:0]];
        else
            sample_stamp <= sample_stamp + 78'({spacing, 1'b0});
    end

    assign sample_ts = {sample_stamp, 2'b00};

    always_ff @(posedge spacing_clk) begin
        spacing <= info_spacing[info_eval[INFO_BITS-1:0]];
    end

    // Check LANES windows a cycle against the sample's integer timestamp
    // The check of a sample ends within 8 / LANES cycles, before the FIR can deliver the next one.
    logic             eval_busy;
    logic [2:0]       eval_window;
    logic             eval_hit;
    logic [5:0]       eval_index;
    logic [LANES-1:0] window_hit;
    logic             eval_done;
    logic             eval_flag;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic [2:0]  window;
        logic [23:0] guard;
        logic [64:0] reach_low;
        logic [64:0] reach_high;

        assign window = eval_window + 3'(lane);
        assign guard = (win_path[window] == PATH_BIT) ? 24'd0 : erase_guard;
        assign reach_low = {1'b0, sample_ts[79:16]} + 65'(guard);
        assign reach_high = {1'b0, win_end[window]} + 65'(guard);
        assign window_hit[lane] = win_valid[window]
                               && reach_low >= {1'b0, win_start[window]}
                               && {1'b0, sample_ts[79:16]} < reach_high;
    end

    assign eval_done = eval_busy && eval_window == 3'(8 - LANES);
    assign eval_flag = eval_hit || window_hit != '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            eval_busy <= 1'b0;
            eval_window <= '0;
            eval_hit <= 1'b0;
            eval_index <= '0;
        end else if (take) begin
            eval_busy <= 1'b1;
            eval_window <= '0;
            eval_hit <= 1'b0;
            eval_index <= smp_first ? 6'd0 : eval_index + 6'd1;
        end else if (eval_busy) begin
            eval_busy <= !eval_done;
            eval_window <= eval_window + 3'(LANES);
            eval_hit <= eval_flag;
        end
    end

    // Writer
    typedef enum logic [1:0] {
        WRITE_IDLE,
        WRITE_HEADER,
        WRITE_STAMP
    } write_state_t;

    write_state_t state;
    logic         open;
    logic         keep;
    logic [8:0]   base;
    logic [6:0]   count;
    logic [31:0]  half;
    logic [13:0]  fraction;
    logic         erase_present;
    logic [5:0]   erase_first;
    logic [5:0]   erase_last;
    logic [10:0]  sequence_number;
    logic         fresh;
    logic [3:0]   fill;
    logic         dropping;

    logic         owes;
    logic         hand;
    logic [3:0]   fill_now;
    logic         close_start;
    logic         open_start;
    logic         data_step;
    logic         stray;

    assign hand = reader_idle && fill != 4'd0 && state == WRITE_IDLE && !(open && keep);
    assign fill_now = hand ? 4'd0 : fill;

    // The open packet owes a check while its newest sample is being checked. A pending first sample
    // belongs to the next packet, and the check of the sample before it has ended by its take.
    assign owes = eval_busy && !eval_done && !(in_pending && in_first);

    assign close_start = state == WRITE_IDLE && open && !owes
                      && (count == 7'd64 || (in_pending && in_first) || (!live && !in_pending));
    assign data_step = state == WRITE_IDLE && open && in_pending && !in_first && count != 7'd64;
    assign open_start = state == WRITE_IDLE && !open && in_pending && in_first;
    assign stray = state == WRITE_IDLE && !open && in_pending && !in_first;
    assign in_done = data_step || open_start || stray;
    assign quiet = !open && !in_pending && !eval_busy && state == WRITE_IDLE;
    assign info_clear = !live && quiet;

    assign hand_valid = hand;
    assign hand_count = fill;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= WRITE_IDLE;
            open <= 1'b0;
            keep <= 1'b0;
            base <= '0;
            count <= '0;
            erase_present <= 1'b0;
            erase_first <= '0;
            erase_last <= '0;
            sequence_number <= '0;
            fresh <= 1'b1;
            fill <= '0;
            bank <= 1'b0;
            dropping <= 1'b0;
            drop_count <= '0;
            drop_event <= 1'b0;
        end else begin
            drop_event <= 1'b0;

            // Restart the numbering at each enable
            if (run && !live && quiet) begin
                fresh <= 1'b1;
                dropping <= 1'b0;
                drop_count <= '0;
            end

            // Give the bank to an idle reader between packets
            if (hand) begin
                bank <= !bank;
                fill <= '0;
            end

            // Fold the window result into the packet's erasure run
            // A check that ends as its sample opens the packet starts the new run.
            if (open_start) begin
                erase_present <= eval_done && eval_flag;
                erase_first <= eval_index;
                erase_last <= eval_index;
            end else if (eval_done && eval_flag) begin
                if (!erase_present)
                    erase_first <= eval_index;
                erase_present <= 1'b1;
                erase_last <= eval_index;
            end

            case (state)
                WRITE_IDLE: begin
                    if (close_start) begin
                        if (!keep)
                            open <= 1'b0;
                        else
                            state <= WRITE_HEADER;
                    end else if (open_start) begin
                        open <= 1'b1;
                        keep <= fill_now != SLOTS;
                        base <= {fill_now, 5'd0} + {4'd0, fill_now, 1'd0};
                        if (fill_now != SLOTS)
                            state <= WRITE_STAMP;
                        count <= 7'd1;
                        sequence_number <= fresh ? 11'd0 : sequence_number + 11'd1;
                        fresh <= 1'b0;
                        if (fill_now == SLOTS) begin
                            drop_count <= drop_count + 32'd1;
                            dropping <= 1'b1;
                        end else if (dropping) begin
                            drop_event <= 1'b1;
                            dropping <= 1'b0;
                        end
                    end else if (data_step) begin
                        count <= count + 7'd1;
                    end
                end
                WRITE_HEADER: begin
                    state <= WRITE_IDLE;
                    open <= 1'b0;
                    fill <= fill + 4'd1;
                end
                default: begin
                    // Return from WRITE_STAMP
                    state <= WRITE_IDLE;
                end
            endcase
        end
    end

    // Keep the earlier sample of each word
    always_ff @(posedge clk) begin
        if (open_start || (data_step && !count[0]))
            half <= in_sample;
    end

    // Keep the packet's timestamp fraction for the header
    always_ff @(posedge clk) begin
        if (open_start)
            fraction <= sample_stamp[13:0];
    end

    // Drive the RAM write port
    // The timestamp word is written in the cycle after the open, while the stamp still holds the
    // packet's first sample. The next sample is taken no earlier than that cycle's end.
    logic [63:0] header;

    assign header = {4'h1, PATH_BIT, sequence_number, count, erase_present, erase_first, erase_last,
                     12'd0, fraction, 2'b00};

    always_comb begin
        ram_we = 1'b0;
        ram_addr = base;
        ram_data = header;
        case (state)
            WRITE_IDLE: begin
                // Write each pair, and a last odd sample as the close starts
                ram_we = (data_step || close_start) && keep && count[0];
                ram_addr = base + 9'd2 + 9'(count[5:1]);
                ram_data = {close_start ? 32'd0 : in_sample, half};
            end
            WRITE_HEADER: begin
                ram_we = 1'b1;
                ram_addr = base;
                ram_data = header;
            end
            default: begin
                // Write the timestamp word in WRITE_STAMP
                ram_we = 1'b1;
                ram_addr = base + 9'd1;
                ram_data = sample_ts[79:16];
            end
        endcase
    end

    assign busy = open || in_pending || eval_busy || fill != 4'd0 || state != WRITE_IDLE
               || info_write != info_eval;

endmodule
