// Window table unit bench
`timescale 1ns / 1ps

module window_table_tb;
  import dfe_pkg::*;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [63:0]      now = '0;
  logic [31:0]      min_lead = 32'd16384;
  logic [31:0]      rf_lead = 32'd8192;
  logic [1:0][23:0] erase_guard = {24'd256, 24'd256};
  logic [1:0]       running = '0;
  logic [1:0][63:0] start_at = '0;

  logic        req_valid = 1'b0;
  logic        req_ready;
  logic        req_gap = 1'b0;
  logic        req_path = 1'b0;
  logic [2:0]  req_priority = '0;
  logic [7:0]  req_tag = '0;
  logic [4:0]  req_set = '0;
  logic [63:0] req_start = '0;
  logic [31:0] req_duration = '0;
  logic [63:0] req_deadline = '0;
  logic [31:0] req_word = '0;
  logic        busy;

  logic        status_valid;
  logic [63:0] status_beat0;
  logic [63:0] status_beat1;

  logic        rf_push;
  logic [63:0] rf_beat0;
  logic [63:0] rf_beat1;
  logic [63:0] rf_beat2;
  logic        rf_full = 1'b0;
  logic [7:0]  rf_accepted_count = '0;
  logic        rf_lost_pulse = 1'b0;

  logic [1:0]       retune_valid;
  logic [1:0][63:0] retune_at;
  logic [1:0][31:0] retune_word;
  logic [1:0]       retune_done = '0;
  logic [1:0]       break_valid;
  logic [1:0][63:0] break_at;
  logic [1:0][4:0]  break_set;
  logic [1:0]       overdue_valid;
  logic [1:0][4:0]  overdue_set;
  logic [1:0]       break_taken = '0;
  logic [1:0]       break_later = '0;
  logic             query_path = 1'b0;
  logic [4:0]       query_set = '0;
  logic             query_held;

  logic [7:0]       win_valid;
  logic [7:0]       win_path;
  logic [0:7][63:0] win_start;
  logic [0:7][63:0] win_end;

  window_table dut (
    .clk, .rst, .scan_en (1'b0), .now, .min_lead, .rf_lead, .erase_guard, .running, .start_at,
    .req_valid, .req_ready, .req_gap, .req_path, .req_priority, .req_tag, .req_set, .req_start,
    .req_duration, .req_deadline, .req_word, .busy,
    .status_valid, .status_beat0, .status_beat1, .status_ready (1'b1),
    .rf_push, .rf_beat0, .rf_beat1, .rf_beat2, .rf_full, .rf_accepted_count, .rf_lost_pulse,
    .retune_valid, .retune_at, .retune_word, .retune_done, .break_valid, .break_at, .break_set,
    .overdue_valid, .overdue_set, .break_taken, .break_later, .query_path, .query_set, .query_held,
    .win_valid, .win_path, .win_start, .win_end
  );

  always #2 clk = ~clk;

  // advance the sample index four samples a cycle, plus any jump
  logic [63:0] jump = '0;
  always @(posedge clk) now <= now + 64'd4 + jump;

  // record statuses and RF requests
  logic [63:0] status_log [$];
  logic [63:0] rf_log [$];
  logic [63:0] rf_time [$];
  int errors = 0;

  // The time of a push is taken here, in the push cycle. A process that waits on the log can wake at
  // the same edge before this block runs, and would then read the time one cycle late.
  always @(posedge clk) begin
    if (status_valid && !rst) begin
      status_log.push_back(status_beat0);
      status_log.push_back(status_beat1);
    end
    if (rf_push && !rst) begin
      rf_log.push_back(rf_beat0);
      rf_log.push_back(rf_beat1);
      rf_log.push_back(rf_beat2);
      rf_time.push_back(now);
    end
  end

  task automatic fail(input string text);
    $display("FAIL: %s", text);
    errors++;
  endtask

  task automatic request(input logic gap, input logic path, input logic [2:0] priority_level,
                         input logic [7:0] tag, input logic [63:0] start, input logic [31:0] duration,
                         input logic [63:0] deadline);
    while (!req_ready) @(posedge clk);
    req_valid <= 1'b1;
    req_gap <= gap;
    req_path <= path;
    req_priority <= priority_level;
    req_tag <= tag;
    req_set <= tag[4:0];
    req_start <= start;
    req_duration <= duration;
    req_deadline <= deadline;
    req_word <= {24'h5a5a5a, tag};
    @(posedge clk);
    req_valid <= 1'b0;
    @(posedge clk);
    while (busy) @(posedge clk);
    repeat (3) @(posedge clk);
  endtask

  task automatic expect_status(input logic [7:0] code, input logic [7:0] tag, input logic [63:0] value);
    logic [63:0] beat0;
    logic [63:0] beat1;
    if (status_log.size() < 2) begin
      fail($sformatf("no status, expected code %0h tag %0d", code, tag));
      return;
    end
    beat0 = status_log.pop_front();
    beat1 = status_log.pop_front();
    if (beat0[63:60] != 4'd2 || beat0[55:48] != code || beat0[47:40] != tag || beat1 != value)
      fail($sformatf("status %h %h, expected code %0h tag %0d value %0d", beat0, beat1, code, tag, value));
  endtask

  task automatic expect_no_status();
    if (status_log.size() != 0) begin
      fail($sformatf("unexpected status %h %h", status_log[0], status_log[1]));
      status_log.delete();
    end
  endtask

  function automatic int find_tag(input logic [7:0] tag);
    for (int i = 0; i < 8; i++) begin
      if (win_valid[i] && dut.entry_tag[i] == tag) return i;
    end
    return -1;
  endfunction

  task automatic expect_window(input logic [7:0] tag, input logic [63:0] start, input logic [63:0] finish);
    int slot;
    slot = find_tag(tag);
    if (slot < 0) fail($sformatf("window %0d missing", tag));
    else if (win_start[slot] != start || win_end[slot] != finish)
      fail($sformatf("window %0d at [%0d, %0d), expected [%0d, %0d)", tag, win_start[slot], win_end[slot],
                     start, finish));
  endtask

  task automatic expect_gone(input logic [7:0] tag);
    if (find_tag(tag) >= 0) fail($sformatf("window %0d still held", tag));
  endtask

  task automatic skip_ahead(input logic [63:0] samples);
    jump <= samples;
    @(posedge clk);
    jump <= '0;
    @(posedge clk);
  endtask

  task automatic clear_table();
    skip_ahead(64'd10_000_000);
    repeat (100) @(posedge clk);
    rf_accepted_count <= dut.issue_count;
    skip_ahead(64'd10_000_000);
    repeat (40) @(posedge clk);
    if (win_valid != '0) fail("table not empty after retirement");
    status_log.delete();
    rf_log.delete();
    rf_time.delete();
  endtask

  // The front takes the word 8 samples ahead and reports it at the start. The filter takes the switch at
  // the first output at or after the start, given here as the delay from the start to that output.
  task automatic pulse_retune_done(input int path);
    retune_done[path] <= 1'b1;
    @(posedge clk);
    retune_done[path] <= 1'b0;
  endtask

  task automatic front_takes_word(input int path, input logic [63:0] start);
    while (now + 64'd8 < start) @(posedge clk);
    pulse_retune_done(path);
  endtask

  task automatic pulse_break_taken(input int path, input bit later);
    break_taken[path] <= 1'b1;
    break_later[path] <= later;
    @(posedge clk);
    break_taken[path] <= 1'b0;
    break_later[path] <= 1'b0;
    @(posedge clk);
  endtask

  task automatic front_and_filter(input int path, input logic [63:0] start, input logic [63:0] output_delay);
    while (!retune_valid[path] && now + 64'd32 < start) @(posedge clk);
    if (!retune_valid[path] || retune_at[path] != start) fail($sformatf("no retune staged for %0d, %0d staged", start, retune_at[path]));
    if (!break_valid[path] || break_at[path] != start) fail($sformatf("no switch shown for %0d", start));
    front_takes_word(path, start);
    while (now < start + output_delay) @(posedge clk);

    // take the staged switch only when the output lies at or after its start, as the Farrow does
    pulse_break_taken(path, break_valid[path] && break_at[path] <= now);
  endtask

  task automatic expect_stage(input int path, input logic [63:0] start, input logic [4:0] shown_set);
    while (!retune_valid[path] && now + 64'd32 < start) @(posedge clk);
    if (!retune_valid[path] || retune_at[path] != start)
      fail($sformatf("retune at %0d not staged 32 samples ahead", start));
    if (break_set[path] != shown_set) fail($sformatf("switch to set %0d shown, expected %0d", break_set[path], shown_set));
  endtask

  logic [63:0] base;

  // Request retunes of path 1 at base + 20000 and base + 20128, with tags and sets first and first + 1, and
  // skip ahead to 1000 samples before the first start.
  task automatic request_retune_pair(input logic [7:0] first);
    base = now;
    request(1'b0, 1'b1, 3'd2, first, base + 64'd20000, 32'd100, base + 64'd90000);
    request(1'b0, 1'b1, 3'd2, first + 8'd1, base + 64'd20128, 32'd100, base + 64'd90000);
    skip_ahead(base + 64'd19000 - now);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    $display("late request");
    base = now;
    request(1'b1, 1'b0, 3'd3, 8'd1, base + 64'd1000, 32'd100, base + 64'd90000);
    expect_status(STATUS_LATE, 8'd1, base + 64'd1000);
    expect_gone(8'd1);

    $display("equal priority, deadline and path: the new window moves");
    base = now + 64'd100_000;
    request(1'b1, 1'b0, 3'd3, 8'd2, base, 32'd1000, base + 64'd50000);
    expect_no_status();
    request(1'b1, 1'b0, 3'd3, 8'd3, base + 64'd500, 32'd1000, base + 64'd50000);
    expect_status(STATUS_MOVED, 8'd3, base + 64'd1000);
    expect_window(8'd2, base, base + 64'd1000);
    expect_window(8'd3, base + 64'd1000, base + 64'd2000);

    $display("equal priority and deadline: path 0 wins over a held path 1 window");
    request(1'b1, 1'b1, 3'd3, 8'd4, base + 64'd10000, 32'd1000, base + 64'd60000);
    request(1'b1, 1'b0, 3'd3, 8'd5, base + 64'd10500, 32'd1000, base + 64'd60000);
    expect_status(STATUS_MOVED, 8'd4, base + 64'd11500);
    expect_window(8'd5, base + 64'd10500, base + 64'd11500);
    expect_window(8'd4, base + 64'd11500, base + 64'd12500);

    $display("earlier deadline wins at equal priority");
    request(1'b1, 1'b1, 3'd3, 8'd6, base + 64'd20000, 32'd1000, base + 64'd70000);
    request(1'b1, 1'b1, 3'd3, 8'd7, base + 64'd20200, 32'd500, base + 64'd69000);
    expect_status(STATUS_MOVED, 8'd6, base + 64'd20700);
    expect_window(8'd7, base + 64'd20200, base + 64'd20700);

    $display("deadline refusal of a losing new window");
    request(1'b1, 1'b0, 3'd1, 8'd8, base + 64'd300, 32'd100, base + 64'd1500);
    expect_status(STATUS_REFUSED, 8'd8, base + 64'd300);
    expect_gone(8'd8);

    $display("new window moved across two held windows");
    request(1'b1, 1'b0, 3'd1, 8'd9, base + 64'd1500, 32'd5000, base + 64'd80000);
    expect_status(STATUS_MOVED, 8'd9, base + 64'd2000);
    expect_window(8'd9, base + 64'd2000, base + 64'd7000);

    $display("table full for path 1");
    request(1'b1, 1'b1, 3'd0, 8'd10, base + 64'd40000, 32'd10, base + 64'd90000);
    request(1'b1, 1'b1, 3'd0, 8'd11, base + 64'd41000, 32'd10, base + 64'd90000);
    expect_status(STATUS_TABLE_FULL, 8'd11, base + 64'd41000);
    expect_gone(8'd11);
    expect_no_status();
    clear_table();

    $display("eviction of a held unsent window, re-checked after the new one");
    base = now + 64'd100_000;
    request(1'b1, 1'b1, 3'd2, 8'd20, base, 32'd1000, base + 64'd50000);
    request(1'b0, 1'b0, 3'd5, 8'd21, base + 64'd500, 32'd2000, base + 64'd50000);
    expect_status(STATUS_MOVED, 8'd20, base + 64'd2500);
    expect_window(8'd21, base + 64'd500, base + 64'd2500);
    expect_window(8'd20, base + 64'd2500, base + 64'd3500);

    $display("eviction that pushes the held window past its deadline");
    request(1'b1, 1'b0, 3'd1, 8'd22, base + 64'd10000, 32'd1000, base + 64'd10200);
    request(1'b1, 1'b1, 3'd6, 8'd23, base + 64'd9800, 32'd1000, base + 64'd60000);
    expect_status(STATUS_REFUSED, 8'd22, base + 64'd10000);
    expect_gone(8'd22);
    expect_window(8'd23, base + 64'd9800, base + 64'd10800);
    expect_no_status();
    clear_table();

    $display("statuses of a request come once each, in the order first checked");
    base = now + 64'd100_000;
    request(1'b1, 1'b0, 3'd1, 8'd40, base + 64'd1000, 32'd1000, base + 64'd5000);
    request(1'b1, 1'b1, 3'd1, 8'd41, base + 64'd2500, 32'd500, base + 64'd4000);
    request(1'b1, 1'b0, 3'd5, 8'd42, base + 64'd1500, 32'd1300, base + 64'd90000);
    expect_status(STATUS_MOVED, 8'd40, base + 64'd3300);
    expect_status(STATUS_MOVED, 8'd41, base + 64'd2800);
    expect_no_status();
    expect_window(8'd42, base + 64'd1500, base + 64'd2800);
    expect_window(8'd41, base + 64'd2800, base + 64'd3300);
    expect_window(8'd40, base + 64'd3300, base + 64'd4300);

    $display("a held window refused after a move reports its requested start");
    request(1'b1, 1'b1, 3'd6, 8'd43, base + 64'd3500, 32'd2000, base + 64'd90000);
    expect_status(STATUS_REFUSED, 8'd40, base + 64'd1000);
    expect_no_status();
    expect_gone(8'd40);
    clear_table();

    $display("collision scenario of the reference model");
    min_lead <= 32'd2048;
    rf_lead <= 32'd1024;
    base = now;
    skip_ahead(64'd8000);
    request(1'b1, 1'b0, 3'd2, 8'h0a, base + 64'd20000, 32'd2000, base + 64'd30000);
    request(1'b1, 1'b1, 3'd5, 8'h0b, base + 64'd21000, 32'd1000, base + 64'd40000);
    request(1'b0, 1'b1, 3'd1, 8'h0c, base + 64'd22500, 32'd500, base + 64'd22600);
    request(1'b1, 1'b0, 3'd4, 8'h0d, base + 64'd30000, 32'd1000, base + 64'd40000);
    request(1'b1, 1'b1, 3'd4, 8'h0e, base + 64'd30500, 32'd1000, base + 64'd40000);
    expect_status(STATUS_MOVED, 8'h0a, base + 64'd22000);
    expect_status(STATUS_REFUSED, 8'h0c, base + 64'd22500);
    expect_status(STATUS_MOVED, 8'h0e, base + 64'd31000);
    skip_ahead(base + 64'd21200 - now);
    request(1'b1, 1'b1, 3'd7, 8'h0f, base + 64'd23900, 32'd300, base + 64'd33000);
    expect_status(STATUS_MOVED, 8'h0f, base + 64'd24000);
    repeat (60) @(posedge clk);
    skip_ahead(base + 64'd24100 - now);
    repeat (60) @(posedge clk);
    skip_ahead(base + 64'd29990 - now);
    repeat (60) @(posedge clk);
    if (rf_log.size() != 15) fail($sformatf("%0d RF request beats", rf_log.size()));
    else begin
      for (int i = 0; i < 5; i++) $display("  RF request tag %h start %0d", rf_log[3 * i][47:40], rf_log[3 * i + 1] - base);
      if (rf_log[1] != base + 64'd21000 || rf_log[0][47:40] != 8'h0b) fail("first RF request");
      if (rf_log[4] != base + 64'd22000 || rf_log[3][47:40] != 8'h0a) fail("second RF request");
      if (rf_log[7] != base + 64'd24000 || rf_log[6][47:40] != 8'h0f) fail("third RF request");
      if (rf_log[10] != base + 64'd30000 || rf_log[9][47:40] != 8'h0d) fail("fourth RF request");
      if (rf_log[13] != base + 64'd31000 || rf_log[12][47:40] != 8'h0e) fail("fifth RF request");
    end
    expect_no_status();
    clear_table();
    min_lead <= 32'd16384;
    rf_lead <= 32'd8192;

    $display("a sent window wins against a higher priority");
    base = now;
    request(1'b0, 1'b1, 3'd0, 8'd30, base + 64'd17000, 32'd30000, base + 64'd90000);
    rf_log.delete();
    rf_time.delete();
    while (rf_log.size() == 0) @(posedge clk);
    if (rf_log[0] != {4'd3, 1'b1, 1'b0, 3'd0, 7'd0, 8'd30, 8'd0, 32'd30000} || rf_log[1] != base + 64'd17000
        || rf_log[2] != 64'h5a5a5a1e)
      fail($sformatf("RF request %h %h %h", rf_log[0], rf_log[1], rf_log[2]));
    if (rf_time[0] + 64'd8192 < base + 64'd17000 || rf_time[0] + 64'd8192 > base + 64'd17000 + 64'd96)
      fail($sformatf("RF request sent at %0d for start %0d", rf_time[0], base + 64'd17000));
    request(1'b1, 1'b0, 3'd7, 8'd31, now + 64'd17000, 32'd100, now + 64'd90000);
    expect_status(STATUS_MOVED, 8'd31, base + 64'd47000);
    expect_window(8'd30, base + 64'd17000, base + 64'd47000);
    clear_table();

    $display("lost RF requests are sent again or reported");
    base = now;
    request(1'b1, 1'b0, 3'd0, 8'd32, base + 64'd20000, 32'd100, base + 64'd90000);
    request(1'b1, 1'b1, 3'd0, 8'd33, base + 64'd22000, 32'd100, base + 64'd90000);
    while (rf_log.size() < 6) @(posedge clk);
    rf_accepted_count <= rf_accepted_count + 8'd1;
    repeat (2) @(posedge clk);
    if (!dut.entry_accepted[find_tag(8'd32)]) fail("first request not accepted");
    if (dut.entry_accepted[find_tag(8'd33)]) fail("second request accepted early");
    rf_log.delete();
    rf_time.delete();
    rf_lost_pulse <= 1'b1;
    @(posedge clk);
    rf_lost_pulse <= 1'b0;
    repeat (20) @(posedge clk);
    expect_status(STATUS_RF_RESENT, 8'd33, base + 64'd22000);
    if (rf_log.size() != 3 || rf_log[1] != base + 64'd22000) fail("RF request not sent again");
    rf_lost_pulse <= 1'b1;
    @(posedge clk);
    rf_lost_pulse <= 1'b0;
    skip_ahead(base + 64'd22200 - now);
    repeat (20) @(posedge clk);
    expect_status(STATUS_RF_LOST, 8'd33, base + 64'd22000);
    expect_no_status();
    clear_table();

    $display("due requests that waited in the table are sent again or reported at a flush");
    base = now;
    rf_full <= 1'b1;
    request(1'b1, 1'b0, 3'd0, 8'd34, base + 64'd17000, 32'd100, base + 64'd90000);
    request(1'b1, 1'b1, 3'd0, 8'd35, base + 64'd19000, 32'd5000, base + 64'd90000);
    request(1'b1, 1'b0, 3'd0, 8'd36, base + 64'd40000, 32'd100, base + 64'd90000);
    skip_ahead(base + 64'd17200 - now);
    repeat (20) @(posedge clk);
    if (rf_log.size() != 0) fail("RF request pushed into a full FIFO");
    rf_lost_pulse <= 1'b1;
    rf_full <= 1'b0;
    @(posedge clk);
    rf_lost_pulse <= 1'b0;
    repeat (20) @(posedge clk);
    expect_status(STATUS_RF_LOST, 8'd34, base + 64'd17000);
    expect_status(STATUS_RF_RESENT, 8'd35, base + 64'd19000);
    expect_no_status();
    if (rf_log.size() != 3 || rf_log[1] != base + 64'd19000) fail("waiting RF request not sent again");
    rf_log.delete();
    skip_ahead(base + 64'd40000 - 64'd8192 - now);
    repeat (20) @(posedge clk);
    expect_no_status();
    if (rf_log.size() != 3 || rf_log[1] != base + 64'd40000) fail("RF request due after the flush not sent");
    clear_table();

    $display("a due request that cannot be sent before its window ends is reported lost");
    base = now;
    request(1'b0, 1'b1, 3'd0, 8'd37, base + 64'd17000, 32'd200, base + 64'd90000);
    rf_full <= 1'b1;
    skip_ahead(base + 64'd17000 - 64'd8192 - now);
    repeat (20) @(posedge clk);
    expect_no_status();
    skip_ahead(base + 64'd17200 - now);
    repeat (20) @(posedge clk);
    expect_status(STATUS_RF_LOST, 8'd37, base + 64'd17000);
    rf_full <= 1'b0;
    repeat (20) @(posedge clk);
    expect_no_status();
    if (rf_log.size() != 0) fail("RF request sent for an ended window");
    clear_table();

    $display("retune staging to the path");
    running <= 2'b01;
    start_at[0] <= now;
    base = now;
    request(1'b0, 1'b0, 3'd2, 8'd9, base + 64'd20000, 32'd300, base + 64'd90000);
    while (!retune_valid[0]) @(posedge clk);
    if (retune_at[0] != base + 64'd20000 || retune_word[0] != 32'h5a5a5a09 || !break_valid[0]
        || break_at[0] != base + 64'd20000 || break_set[0] != 5'd9)
      fail("retune staged with the wrong values");
    query_set <= 5'd9;
    @(posedge clk);
    if (!query_held) fail("retune set not protected");
    query_set <= 5'd8;
    @(posedge clk);
    if (query_held) fail("another set protected");
    if (now + 64'd64 > base + 64'd20000) fail("retune staged late");
    front_and_filter(0, base + 64'd20000, 64'd20);
    repeat (40) @(posedge clk);
    if (retune_valid[0] || break_valid[0]) fail("retune staged twice");
    running <= 2'b00;
    clear_table();
    expect_no_status();

    $display("retunes 128 samples apart, the first switch taken before the second start");
    running <= 2'b10;
    start_at[1] <= now;
    request_retune_pair(8'd11);
    front_and_filter(1, base + 64'd20000, 64'd60);
    expect_stage(1, base + 64'd20128, 5'd12);
    front_and_filter(1, base + 64'd20128, 64'd100);
    repeat (40) @(posedge clk);
    if (retune_valid[1] || break_valid[1]) fail("retune staged twice");
    clear_table();

    $display("retunes 128 samples apart, the first switch overdue at the second start");
    request_retune_pair(8'd13);
    front_takes_word(1, base + 64'd20000);
    while (now < base + 64'd20064) @(posedge clk);
    if (!overdue_valid[1] || overdue_set[1] != 5'd13) fail("overdue switch not shown");
    expect_stage(1, base + 64'd20128, 5'd14);
    if (retune_at[1] != base + 64'd20128 || retune_word[1] != 32'h5a5a5a0e) fail("second retune not staged");
    if (!break_valid[1] || break_at[1] != base + 64'd20128) fail("second switch not shown beside the overdue one");
    pulse_break_taken(1, 1'b0);
    if (overdue_valid[1] || !break_valid[1] || break_at[1] != base + 64'd20128 || break_set[1] != 5'd14)
      fail("second switch not kept after the overdue one");
    front_and_filter(1, base + 64'd20128, 64'd200);
    repeat (40) @(posedge clk);
    if (retune_valid[1] || break_valid[1]) fail("retune staged twice");
    clear_table();

    $display("two starts before one output: the overdue switch takes the later set");
    request_retune_pair(8'd15);
    front_takes_word(1, base + 64'd20000);
    front_takes_word(1, base + 64'd20128);
    while (now < base + 64'd20200) @(posedge clk);
    if (!overdue_valid[1] || overdue_set[1] != 5'd16 || break_valid[1]) fail("overdue switches not merged");
    pulse_break_taken(1, 1'b0);
    if (overdue_valid[1] || break_valid[1] || retune_valid[1]) fail("merged switch still shown");
    clear_table();

    $display("two starts before one output: the output takes the staged switch and the overdue one");
    request_retune_pair(8'd17);
    front_takes_word(1, base + 64'd20000);
    front_takes_word(1, base + 64'd20128);
    while (now < base + 64'd20140) @(posedge clk);
    if (!overdue_valid[1] || overdue_set[1] != 5'd17) fail("first switch not overdue");
    if (!break_valid[1] || break_at[1] != base + 64'd20128 || break_set[1] != 5'd18) fail("second switch not staged");
    pulse_break_taken(1, 1'b1);
    while (now < base + 64'd20200) @(posedge clk);
    if (overdue_valid[1] || break_valid[1] || retune_valid[1]) fail("a switch is still shown after both were taken");
    running <= 2'b00;
    clear_table();
    expect_no_status();

    if (errors != 0) $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #2_000_000;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
