// Filter back end unit bench
`timescale 1ns / 1ps
module path_filter_tb;

  parameter int FIR_MULTIPLIERS = 1;

  // clocks: clk_q rises on every second clk_h edge
  logic clk_h = 1'b0;
  logic clk_q = 1'b0;
  logic phase = 1'b0;

  initial begin
    forever begin
      #1;
      clk_h = 1'b1;
      clk_q = !phase;
      phase = !phase;
      #1;
      clk_h = 1'b0;
    end
  end

  // case files
  logic [63:0] config_word [20];
  logic [31:0] input_word [4096];
  logic [63:0] coef_word [128];
  logic [63:0] late_word [128];
  logic [33:0] farrow_expected [4096];
  logic [32:0] sample_expected [1024];
  logic [111:0] packet_expected [256];
  string folder;

  // DUT
  logic rst_q = 1'b1;
  logic rst_h = 1'b1;
  logic run = 1'b0;
  logic [63:0] start_at = '0;
  logic [3:0] cic_factor = 4'd4;
  logic [1:0] fir_decimation = 2'd1;
  logic [5:0] fir_taps = 6'd32;
  logic [4:0] coef_set = '0;
  logic [15:0] gain = 16'd4096;
  logic [16:0] ratio_word = 17'd65536;
  logic [16:0] ratio_step = 17'd65536;
  logic ratio_pending = 1'b0;
  logic ratio_taken;
  logic flush_req = 1'b0;
  logic break_valid = 1'b0;
  logic [63:0] break_at = '0;
  logic [4:0] break_set = '0;
  logic overdue_valid = 1'b0;
  logic [4:0] overdue_set = '0;
  logic break_taken;
  logic break_later;
  logic cic_valid = 1'b0;
  logic signed [15:0] cic_i = '0;
  logic signed [15:0] cic_q = '0;
  logic coef_wr_valid = 1'b0;
  logic [6:0] coef_wr_addr = '0;
  logic [63:0] coef_wr_data = '0;
  logic coef_wr_done;
  logic [4:0] set_in_use;
  logic old_set_busy;
  logic [4:0] old_set;
  logic smp_toggle;
  logic signed [15:0] smp_i;
  logic signed [15:0] smp_q;
  logic smp_first;
  logic pkt_push;
  logic [79:0] pkt_ts;
  logic [31:0] pkt_spacing;

  path_filter #(
    .FIR_MULTIPLIERS (FIR_MULTIPLIERS)
  ) dut (
    .clk_q          (clk_q),
    .clk_h          (clk_h),
    .clk_coef       (clk_h),
    .scan_en        (1'b0),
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

  int errors = 0;
  int decimation;

  // count Farrow outputs
  int farrow_count = 0;
  logic farrow_seen = 1'b0;
  int switch_output = -1;
  longint h_cycle = 0;
  longint arrival_cycle [3] = '{-1000, -1000, -1000};
  longint tightest = 1000;

  always @(posedge clk_h) begin
    h_cycle++;
    if (dut.u_farrow.out_toggle != farrow_seen) begin
      farrow_seen <= dut.u_farrow.out_toggle;
      arrival_cycle[0] = arrival_cycle[1];
      arrival_cycle[1] = arrival_cycle[2];
      arrival_cycle[2] = h_cycle;
      if (arrival_cycle[2] - arrival_cycle[0] < tightest) begin
        tightest = arrival_cycle[2] - arrival_cycle[0];
      end
      if ({dut.u_farrow.out_first, dut.u_farrow.out_switch, dut.u_farrow.out_q, dut.u_farrow.out_i} !== farrow_expected[farrow_count]) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH farrow %0d: got %h expected %h", farrow_count,
                   {dut.u_farrow.out_first, dut.u_farrow.out_switch, dut.u_farrow.out_q, dut.u_farrow.out_i}, farrow_expected[farrow_count]);
        end
      end
      if (dut.u_farrow.out_switch && switch_output < 0) begin
        switch_output = farrow_count / decimation;
      end
      farrow_count++;
    end
  end

  // compare samples
  int sample_count = 0;
  logic sample_seen = 1'b0;

  always @(posedge clk_h) begin
    if (smp_toggle != sample_seen) begin
      sample_seen <= smp_toggle;
      if ({smp_first, smp_q, smp_i} !== sample_expected[sample_count]) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH sample %0d: got %h expected %h", sample_count, {smp_first, smp_q, smp_i}, sample_expected[sample_count]);
        end
      end
      sample_count++;
    end
  end

  // compare packet information
  int packet_count = 0;

  always @(posedge clk_q) begin
    if (pkt_push) begin
      if ({pkt_ts, pkt_spacing} !== packet_expected[packet_count]) begin
        errors++;
        $display("MISMATCH packet %0d: got %h expected %h", packet_count, {pkt_ts, pkt_spacing}, packet_expected[packet_count]);
      end
      packet_count++;
    end
  end

  // check the delay line for overrun
  int written = 0;
  int started = 0;
  int needed;
  int overruns = 0;
  int most_ahead = -100;

  always @(posedge clk_h) begin
    if (run && !rst_h) begin
      if (dut.u_fir.busy) begin
        needed = (started - 1) * decimation + decimation - 32 + FIR_MULTIPLIERS * (int'(dut.u_fir.step) + 1);
        if (started * decimation + decimation - 32 < needed) begin
          needed = started * decimation + decimation - 32;
        end
      end else begin
        needed = started * decimation + decimation - 32;
      end
      if (dut.u_fir.arrival) begin
        if (written - 36 - needed > most_ahead) begin
          most_ahead = written - 36 - needed;
        end
        assert (written - 36 < needed)
        else begin
          overruns++;
          $error("delay line overrun: input %0d overwrites a sample still needed from %0d", written, needed);
        end
        written++;
      end
      if (dut.u_fir.launch) begin
        started++;
      end
    end
  end

  // count FIR outputs and check set protection
  int fir_count = 0;
  int busy_cycles = 0;
  logic busy_before = 1'b0;
  int protection_errors = 0;

  always @(posedge clk_q) begin
    busy_before <= old_set_busy;
    if (old_set_busy) begin
      busy_cycles++;
    end
    if (busy_before && !old_set_busy && fir_count <= switch_output) begin
      protection_errors++;
      $error("old set released after %0d FIR outputs, the first new-set output is %0d", fir_count, switch_output);
    end
  end

  always @(posedge clk_h) begin
    if (dut.u_fir.out_valid) begin
      fir_count++;
    end
  end

  // follow control's handshakes
  always @(posedge clk_q) begin
    if (ratio_taken) begin
      ratio_pending <= 1'b0;
    end
    if (break_taken) begin
      break_valid <= 1'b0;
      if (break_set != 5'(config_word[15]) || !break_later) begin
        errors++;
      end
    end
  end

  int write_waits = 0;

  task automatic write_word(input logic [6:0] address, input logic [63:0] data);
    coef_wr_valid <= 1'b1;
    coef_wr_addr <= address;
    coef_wr_data <= data;
    do begin
      @(posedge clk_q);
      write_waits++;
    end while (!coef_wr_done);
  endtask

  // run the case
  int inputs;
  int late_at;
  int late_done = 0;

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      $fatal(1, "no +case=FOLDER given");
    end
    $readmemh({folder, "/config.hex"}, config_word);
    $readmemh({folder, "/input.hex"}, input_word);
    $readmemh({folder, "/coef.hex"}, coef_word);
    $readmemh({folder, "/late_coef.hex"}, late_word);
    $readmemh({folder, "/farrow.hex"}, farrow_expected);
    $readmemh({folder, "/samples.hex"}, sample_expected);
    $readmemh({folder, "/packets.hex"}, packet_expected);
    inputs = int'(config_word[8]);
    decimation = 1 << config_word[1];
    $display("case %s: R %0d, D %0d, ratio %0d, taps %0d, %0d inputs, %0d multiplier(s)", folder,
             config_word[0], decimation, config_word[5], config_word[2], inputs, FIR_MULTIPLIERS);

    // reset
    repeat (8) @(posedge clk_q);
    rst_q <= 1'b0;
    rst_h <= 1'b0;
    repeat (4) @(posedge clk_q);

    // load every coefficient set back to back
    $display("loading coefficients");
    for (int address = 0; address < 128; address++) begin
      write_word(7'(address), coef_word[address]);
    end
    coef_wr_valid <= 1'b0;
    $display("loaded 128 words in %0d clk_q cycles", write_waits);

    // configure and start
    cic_factor <= 4'(config_word[0]);
    fir_decimation <= 2'(config_word[1]);
    fir_taps <= 6'(config_word[2]);
    coef_set <= 5'(config_word[3]);
    gain <= 16'(config_word[4]);
    ratio_word <= 17'(config_word[5]);
    ratio_step <= 17'(config_word[6]);
    start_at <= config_word[7];
    break_valid <= config_word[13][0];
    break_at <= config_word[14];
    break_set <= 5'(config_word[15]);
    @(posedge clk_q);
    run <= 1'b1;
    repeat (20) @(posedge clk_q);
    if (set_in_use != coef_set || old_set_busy) begin
      errors++;
      $display("set in use %0d, expected %0d", set_in_use, coef_set);
    end

    // feed CIC outputs every R clk_q cycles
    $display("feeding %0d inputs", inputs);
    late_at = inputs / 2;
    for (int k = 0; k < inputs; k++) begin
      cic_valid <= 1'b1;
      cic_i <= input_word[k][15:0];
      cic_q <= input_word[k][31:16];
      if (64'(k) == config_word[9]) begin
        ratio_word <= 17'(config_word[10]);
        ratio_step <= 17'(config_word[11]);
        ratio_pending <= 1'b1;
      end
      flush_req <= 64'(k) == config_word[12];
      @(posedge clk_q);
      cic_valid <= 1'b0;
      flush_req <= 1'b0;
      if (k == late_at && config_word[16] != '1) begin
        fork
          begin
            for (int w = 0; w < 4; w++) begin
              write_word(7'(4 * config_word[16] + 64'(w)), late_word[4 * config_word[16] + 64'(w)]);
            end
            coef_wr_valid <= 1'b0;
            late_done = 1;
          end
        join_none
      end
      repeat (int'(config_word[0]) - 1) @(posedge clk_q);
    end
    repeat (300) @(posedge clk_q);

    // report
    $display("Farrow outputs %0d of %0d, samples %0d of %0d, packets %0d of %0d", farrow_count, config_word[17],
             sample_count, config_word[18], packet_count, config_word[19]);
    $display("delay line: three inputs within %0d clk_h at the closest, %0d entries spare at the least, %0d overruns",
             tightest, -most_ahead - 1, overruns);
    if (config_word[13][0]) begin
      $display("set switch at output %0d, old set %0d busy for %0d clk_q cycles, set in use %0d", switch_output, old_set,
               busy_cycles, set_in_use);
      if (set_in_use != 5'(config_word[15]) || old_set != 5'(config_word[3]) || busy_cycles == 0 || old_set_busy) begin
        errors++;
      end
    end
    if (config_word[16] != '1 && late_done == 0) begin
      errors++;
      $display("coefficient write during the run did not finish");
    end
    if (64'(farrow_count) != config_word[17] || 64'(sample_count) != config_word[18] || 64'(packet_count) != config_word[19]) begin
      errors++;
    end
    if (errors + overruns + protection_errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors, %0d overruns, %0d protection errors", folder, errors, overruns, protection_errors);
    end
    $display("PASS %s", folder);
    $finish;
  end

  // fail a run that hangs
  initial begin
    #2_000_000;
    $fatal(1, "FAIL %s: bench timed out", folder);
  end

endmodule
