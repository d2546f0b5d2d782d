// Control unit bench
`timescale 1ns / 1ps

module control_tb;
  import dfe_pkg::*;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] now = 64'd5000;

  logic        cfg_valid;
  logic [31:0] cfg_data;
  logic        cfg_last;
  logic        cfg_error;
  logic        cfg_pop;

  logic        status_push;
  logic [63:0] status_beat0;
  logic [63:0] status_beat1;
  logic        status_full = 1'b0;

  logic        table_req_valid;
  logic        table_req_gap;
  logic        table_req_path;
  logic [2:0]  table_req_priority;
  logic [7:0]  table_req_tag;
  logic [4:0]  table_req_set;
  logic [63:0] table_req_start;
  logic [31:0] table_req_duration;
  logic [63:0] table_req_deadline;
  logic [31:0] table_req_word;
  logic        table_status_ready;
  logic [1:0][31:0] retune_sets = '0;
  logic             query_path;
  logic [4:0]       query_set;

  logic [31:0]      min_lead;
  logic [31:0]      rf_lead;
  logic [1:0]       running;
  logic [1:0][63:0] start_at;
  logic [1:0][31:0] nco_freq;
  logic [1:0][3:0]  cic_factor;
  logic [1:0][1:0]  fir_decimation;
  logic [1:0][5:0]  fir_taps;
  logic [1:0][4:0]  coef_set;
  logic [1:0][16:0] ratio_word;
  logic [1:0][16:0] ratio_step;
  logic [1:0]       ratio_pending;
  logic [1:0]       ratio_taken = '0;
  logic [1:0][15:0] gain;
  logic [1:0][23:0] erase_guard;
  logic [1:0]       flush_req;

  logic [1:0]       coef_wr_valid;
  logic [6:0]       coef_wr_addr;
  logic [63:0]      coef_wr_data;
  logic [1:0]       coef_wr_done = '0;
  logic [1:0][4:0]  set_in_use = '0;
  logic [1:0]       old_set_busy = '0;
  logic [1:0][4:0]  old_set = '0;
  logic [1:0]       break_taken = '0;

  logic [1:0]       drop_event = '0;
  logic [1:0][31:0] drop_count = '0;
  logic [1:0]       store_busy = '0;
  logic [1:0]       bb_flush_busy = '0;

  logic [1:0] run_adc;
  logic [1:0] run_h;
  logic [1:0] run_q;
  logic [1:0] run_cap;
  logic [1:0] run_coef;

  control dut (
    .clk, .rst, .now, .ready (),
    .cfg_valid, .cfg_data, .cfg_last, .cfg_error, .cfg_pop,
    .status_push, .status_beat0, .status_beat1, .status_full,
    .table_req_valid, .table_req_ready (1'b1), .table_req_gap, .table_req_path, .table_req_priority,
    .table_req_tag, .table_req_set, .table_req_start, .table_req_duration, .table_req_deadline, .table_req_word,
    .table_busy (1'b0), .table_status_valid (1'b0), .table_status_beat0 ('0), .table_status_beat1 ('0),
    .table_status_ready, .query_path, .query_set, .query_held (retune_sets[query_path][query_set]),
    .min_lead, .rf_lead,
    .running, .start_at, .nco_freq, .cic_factor, .fir_decimation, .fir_taps, .coef_set, .ratio_word,
    .ratio_step, .ratio_pending, .ratio_taken, .gain, .erase_guard, .flush_req,
    .coef_wr_valid, .coef_wr_addr, .coef_wr_data, .coef_wr_done, .set_in_use, .old_set_busy, .old_set,
    .break_taken,
    .drop_event, .drop_count, .store_busy, .bb_flush_busy,
    .run_adc, .run_h, .run_q, .run_cap, .run_coef
  );

  always #2 clk = ~clk;
  always @(posedge clk) now <= now + 64'd4;

  // configuration FIFO model
  logic [33:0] cfg_queue [$];

  assign cfg_valid = cfg_queue.size() != 0;
  assign cfg_data = cfg_valid ? cfg_queue[0][31:0] : '0;
  assign cfg_last = cfg_valid && cfg_queue[0][32];
  assign cfg_error = cfg_valid && cfg_queue[0][33];

  always @(posedge clk) if (cfg_pop) void'(cfg_queue.pop_front());

  // record statuses, table requests and coefficient writes
  logic [63:0] status_log [$];
  logic [63:0] table_log [$];
  logic [70:0] coef_log [$];
  int errors = 0;

  always @(posedge clk) begin
    if (status_push && !rst) begin
      status_log.push_back(status_beat0);
      status_log.push_back(status_beat1);
    end
    if (table_req_valid && !rst) begin
      table_log.push_back({59'b0, table_req_gap, table_req_path, table_req_priority});
      table_log.push_back({51'b0, table_req_tag, table_req_set});
      table_log.push_back(table_req_start);
      table_log.push_back({32'b0, table_req_duration});
      table_log.push_back(table_req_deadline);
      table_log.push_back({32'b0, table_req_word});
    end
  end

  // coefficient RAM answers two cycles after a request
  int coef_wait = 0;
  always @(posedge clk) begin
    coef_wr_done <= '0;
    if (coef_wr_valid != '0 && coef_wr_done == '0) begin
      coef_wait <= coef_wait + 1;
      if (coef_wait == 2) begin
        coef_log.push_back({coef_wr_addr, coef_wr_data});
        coef_wr_done <= coef_wr_valid;
        coef_wait <= 0;
      end
    end
  end

  task automatic fail(input string text);
    $display("FAIL: %s", text);
    errors++;
  endtask

  task automatic send(input logic [31:0] beats [], input logic error_beat = 1'b0);
    for (int i = 0; i < beats.size(); i++) begin
      cfg_queue.push_back({error_beat && i == beats.size() - 1, i == beats.size() - 1, beats[i]});
    end
    while (cfg_queue.size() != 0) @(posedge clk);
    repeat (30) @(posedge clk);
  endtask

  function automatic logic [31:0] header(input logic [3:0] packet_type, input logic path,
                                         input logic [7:0] address, input logic [7:0] tag);
    return {packet_type, path, 3'b0, address, tag, 8'b0};
  endfunction

  task automatic write(input logic path, input logic [7:0] address, input logic [31:0] value,
                       input logic [7:0] tag = 8'd0);
    send('{header(CFG_REGISTER, path, address, tag), value});
  endtask

  task automatic expect_status(input logic [7:0] code, input logic path, input logic [7:0] tag,
                               input logic [39:0] detail, input logic [63:0] value);
    logic [63:0] beat0;
    logic [63:0] beat1;
    if (status_log.size() < 2) begin
      fail($sformatf("no status, expected code %0h", code));
      return;
    end
    beat0 = status_log.pop_front();
    beat1 = status_log.pop_front();
    if (beat0 != {4'd2, path, 3'b0, code, tag, detail} || beat1 != value)
      fail($sformatf("status %h %h, expected code %0h detail %0h value %0h", beat0, beat1, code, detail, value));
  endtask

  task automatic expect_no_status();
    if (status_log.size() != 0) begin
      fail($sformatf("unexpected status %h %h", status_log[0], status_log[1]));
      status_log.delete();
    end
  endtask

  logic [63:0] enable_time;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    $display("reset report");
    expect_status(STATUS_RESET_DONE, 1'b0, 8'd0, 40'd0, 64'd0);
    if (gain[1] != 16'd4096 || cic_factor[0] != 4'd4 || ratio_step[0] != 17'd65536 || min_lead != 32'd16384)
      fail("reset values");

    $display("plain writes");
    write(1'b1, REG_GAIN, 32'd1234);
    write(1'b0, REG_ERASE_GUARD, 32'd999);
    write(1'b0, REG_NCO_FREQ, 32'h12345678);
    expect_no_status();
    if (gain[1] != 16'd1234 || gain[0] != 16'd4096 || erase_guard[0] != 24'd999 || nco_freq[0] != 32'h12345678)
      fail("register values after writes");

    $display("range checks");
    write(1'b0, REG_CIC_FACTOR, 32'd9, 8'd3);
    expect_status(STATUS_WRITE_REFUSED, 1'b0, 8'd3, 40'h02, 64'd9);
    write(1'b0, REG_FIR_TAPS, 32'd7, 8'd4);
    expect_status(STATUS_WRITE_REFUSED, 1'b0, 8'd4, 40'h04, 64'd7);
    write(1'b0, REG_FARROW_RATIO, 32'd65535, 8'd5);
    expect_status(STATUS_WRITE_REFUSED, 1'b0, 8'd5, 40'h06, 64'd65535);
    write(1'b0, 8'h33, 32'd1, 8'd6);
    expect_status(STATUS_WRITE_REFUSED, 1'b0, 8'd6, 40'h33, 64'd1);
    write(1'b0, REG_MIN_LEAD, 32'd8448, 8'd7);
    expect_status(STATUS_WRITE_REFUSED, 1'b0, 8'd7, 40'h10, 64'd8448);
    write(1'b0, REG_MIN_LEAD, 32'd8449);
    write(1'b0, REG_RF_LEAD, 32'd8193, 8'd8);
    expect_status(STATUS_WRITE_REFUSED, 1'b0, 8'd8, 40'h11, 64'd8193);
    write(1'b0, REG_RF_LEAD, 32'd8192);
    expect_no_status();
    if (min_lead != 32'd8449) fail("MIN_LEAD not written");

    $display("rate rule on enable");
    write(1'b0, REG_CIC_FACTOR, 32'd3);
    write(1'b0, REG_FIR_DECIMATION, 32'd1);
    write(1'b0, REG_FARROW_RATIO, 32'd80000);
    write(1'b0, REG_PATH_ENABLE, 32'd1, 8'd9);
    expect_status(STATUS_WRITE_REFUSED, 1'b0, 8'd9, 40'h00, 64'd1);
    if (running[0]) fail("path enabled against the rule");
    write(1'b0, REG_FARROW_RATIO, 32'd90000);
    if (ratio_step[0] != 17'd47721 || ratio_word[0] != 17'd90000) fail($sformatf("ratio step %0d", ratio_step[0]));
    if (ratio_pending[0]) fail("ratio pending on a stopped path");
    enable_time = now;
    write(1'b0, REG_PATH_ENABLE, 32'd1);
    expect_no_status();
    if (!running[0] || start_at[0][9:0] != 10'd0 || start_at[0] < enable_time + 64'd256
        || start_at[0] > enable_time + 64'd256 + 64'd1024 + 64'd64)
      fail($sformatf("path start %0d for enable near %0d", start_at[0], enable_time));
    if (run_adc != 2'b01 || run_h != 2'b01 || run_q != 2'b01 || run_cap != 2'b01) fail("gate enables");

    $display("writes to a running path");
    write(1'b0, REG_NCO_FREQ, 32'd1, 8'd10);
    expect_status(STATUS_WRITE_REFUSED, 1'b0, 8'd10, 40'h01, 64'd1);
    write(1'b0, REG_FARROW_RATIO, 32'd80000, 8'd11);
    expect_status(STATUS_WRITE_REFUSED, 1'b0, 8'd11, 40'h06, 64'd80000);
    write(1'b0, REG_FARROW_RATIO, 32'd131071);
    expect_no_status();
    if (!ratio_pending[0] || ratio_step[0] != 17'd32768) fail("ratio change on a running path");
    ratio_taken <= 2'b01;
    @(posedge clk);
    ratio_taken <= 2'b00;
    @(posedge clk);
    if (ratio_pending[0]) fail("ratio still pending after it was taken");
    write(1'b0, REG_PATH_ENABLE, 32'd1);
    expect_no_status();

    $display("status report and overflow");
    drop_count[0] <= 32'd17;
    write(1'b0, REG_STATUS_REQUEST, 32'd0, 8'd12);
    expect_status(STATUS_REPORT, 1'b0, 8'd12, 40'd1, 64'd17);
    drop_event <= 2'b10;
    drop_count[1] <= 32'd5;
    @(posedge clk);
    drop_event <= 2'b00;
    repeat (4) @(posedge clk);
    expect_status(STATUS_OVERFLOW, 1'b1, 8'd0, 40'd0, 64'd5);

    $display("malformed packets");
    send('{32'h5000_0000, 32'd1});
    expect_status(STATUS_MALFORMED, 1'b0, 8'd0, 40'd0, 64'h5000_0000);
    send('{header(CFG_REGISTER, 1'b1, REG_GAIN, 8'd13), 32'd1, 32'd2});
    expect_status(STATUS_MALFORMED, 1'b1, 8'd13, 40'd0, {32'b0, header(CFG_REGISTER, 1'b1, REG_GAIN, 8'd13)});
    send('{header(CFG_REGISTER, 1'b1, REG_GAIN, 8'd14), 32'd1}, 1'b1);
    expect_status(STATUS_MALFORMED, 1'b1, 8'd14, 40'd0, {32'b0, header(CFG_REGISTER, 1'b1, REG_GAIN, 8'd14)});
    if (gain[1] != 16'd1234) fail("malformed write took effect");

    $display("coefficient loads");
    send('{header(CFG_COEF, 1'b1, 8'd0, 8'd15) | 32'd7, 32'h0001_0000, 32'h0003_0002, 32'h0005_0004,
           32'h0007_0006, 32'h0009_0008, 32'h000b_000a, 32'h000d_000c, 32'h000f_000e});
    expect_no_status();
    if (coef_log.size() != 4) fail($sformatf("%0d coefficient words written", coef_log.size()));
    else begin
      for (int w = 0; w < 4; w++) begin
        logic [70:0] entry;
        entry = coef_log.pop_front();
        if (entry != {5'd7, 2'(w), 16'(4 * w + 3), 16'(4 * w + 2), 16'(4 * w + 1), 16'(4 * w)})
          fail($sformatf("coefficient word %0d is %h", w, entry));
      end
    end
    set_in_use[0] <= 5'd4;
    old_set_busy[0] <= 1'b1;
    old_set[0] <= 5'd6;
    retune_sets[0] <= 32'h100;
    for (int s = 0; s < 10; s++) begin
      send('{header(CFG_COEF, 1'b0, 8'd0, 8'(s)) | 32'(s), 32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'd6, 32'd7, 32'd8});
      if (s == 0 || s == 4 || s == 6 || s == 8) expect_status(STATUS_COEF_REFUSED, 1'b0, 8'(s), 40'(s), 64'd0);
      else expect_no_status();
    end
    if (coef_log.size() != 24) fail($sformatf("%0d words for unprotected sets", coef_log.size()));
    coef_log.delete();
    break_taken <= 2'b01;
    @(posedge clk);
    break_taken <= 2'b00;
    send('{header(CFG_COEF, 1'b0, 8'd0, 8'd0), 32'd1, 32'd2, 32'd3, 32'd4, 32'd5, 32'd6, 32'd7, 32'd8});
    expect_no_status();
    if (coef_log.size() != 4) fail("start set still protected after a retune break");

    $display("retune and gap requests");
    send('{32'h3_5_00_21_09, 32'h1111_2222, 32'h0000_0003, 32'hcafe_f00d, 32'd700, 32'h3333_4444, 32'h0000_0005});
    send('{32'h4_a_00_22_00, 32'h5555_6666, 32'h0000_0007, 32'd900, 32'h7777_8888, 32'h0000_0009});
    if (table_log.size() != 12) fail("window requests not passed on");
    else if (table_log[0] != 64'd5 || table_log[1] != {8'h21, 5'd9} || table_log[2] != 64'h3_1111_2222
             || table_log[3] != 64'd700 || table_log[4] != 64'h5_3333_4444 || table_log[5] != 64'hcafe_f00d
             || table_log[6] != 64'b1_1_010 || table_log[7] != {8'h22, 5'd0} || table_log[8] != 64'h7_5555_6666
             || table_log[9] != 64'd900 || table_log[10] != 64'h9_7777_8888)
      fail("window request fields");

    $display("disable and capture drain");
    store_busy <= 2'b01;
    write(1'b0, REG_PATH_ENABLE, 32'd0);
    if (running[0] || run_adc[0] || !run_cap[0]) fail("gates after disable");
    store_busy <= 2'b00;
    repeat (3) @(posedge clk);
    if (run_cap[0]) fail("capture gate open after drain");
    expect_no_status();

    if (errors != 0) $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #500_000;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
