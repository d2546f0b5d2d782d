// Lyndhurst-DFE top-level testbench
`timescale 1ns/1ps

module lyndhurst_dfe_tb;

  // configuration packet types
  localparam logic [3:0] TYPE_REGISTER = 4'd1;
  localparam logic [3:0] TYPE_COEF = 4'd2;
  localparam logic [3:0] TYPE_RETUNE = 4'd3;
  localparam logic [3:0] TYPE_GAP = 4'd4;

  // output packet types
  localparam logic [3:0] OUT_SAMPLE = 4'd1;
  localparam logic [3:0] OUT_STATUS = 4'd2;
  localparam logic [3:0] OUT_RF = 4'd3;

  // register addresses
  localparam logic [7:0] REG_PATH_ENABLE = 8'h00;
  localparam logic [7:0] REG_NCO_FREQ = 8'h01;
  localparam logic [7:0] REG_CIC_FACTOR = 8'h02;
  localparam logic [7:0] REG_FIR_DECIMATION = 8'h03;
  localparam logic [7:0] REG_FIR_TAPS = 8'h04;
  localparam logic [7:0] REG_COEF_SET = 8'h05;
  localparam logic [7:0] REG_FARROW_RATIO = 8'h06;
  localparam logic [7:0] REG_GAIN = 8'h07;
  localparam logic [7:0] REG_ERASE_GUARD = 8'h08;
  localparam logic [7:0] REG_FLUSH = 8'h09;
  localparam logic [7:0] REG_MIN_LEAD = 8'h10;
  localparam logic [7:0] REG_RF_LEAD = 8'h11;
  localparam logic [7:0] REG_STATUS_REQUEST = 8'h12;

  // status codes
  localparam logic [7:0] WRITE_REFUSED = 8'h01;
  localparam logic [7:0] MALFORMED = 8'h02;
  localparam logic [7:0] LATE = 8'h03;
  localparam logic [7:0] REFUSED = 8'h04;
  localparam logic [7:0] MOVED = 8'h05;
  localparam logic [7:0] COEF_REFUSED = 8'h06;
  localparam logic [7:0] OVERFLOW = 8'h07;
  localparam logic [7:0] RESET_DONE = 8'h08;
  localparam logic [7:0] TABLE_FULL = 8'h09;
  localparam logic [7:0] RF_RESENT = 8'h0A;
  localparam logic [7:0] RF_LOST = 8'h0B;
  localparam logic [7:0] STATUS_REPORT = 8'h0C;

  // carrier and retune frequency words
  localparam logic [31:0] FREQ_0 = 32'd37 << 22;
  localparam logic [31:0] FREQ_1 = 32'd301 << 22;
  localparam logic [31:0] FREQ_2 = 32'd122 << 22;

  // path 1 ratio of the retune run
  localparam int RETUNE_RATIO = 70000;

  // path 1 ratio of the fractional run
  localparam int FRACTIONAL_RATIO = 100000;

  localparam int PACKET_SAMPLES = 64;
  localparam int SEQUENCE_RANGE = 2048;
  localparam longint START_ALIGN = 1024;
  localparam longint START_MARGIN = 256;

  // Bounds on latencies that the specification leaves open, in ADC samples.
  // They only widen acceptance windows and never move an expected value.
  localparam longint CONTROL_DELAY = 256;
  localparam longint CUT_BEFORE = 256;
  localparam longint CUT_AFTER = 512;
  localparam longint DRAIN_WAIT = 1000;
  localparam longint RF_DELAY = 256;
  localparam longint RESET_REPORT_DELAY = 1000;

  // grace in clk_bb cycles for a pin reset to pass its synchronizers
  localparam int BB_RESET_GRACE = 4;
  localparam int ADC_RESET_GRACE = 8;

  // ports
  logic clk_adc = 1'b0;
  logic clk_bb = 1'b0;
  logic adc_rst_n = 1'b0;
  logic bb_rst_n = 1'b0;
  logic [11:0] adc_data = '0;
  logic [31:0] cfg_tdata = '0;
  logic cfg_tvalid = 1'b0;
  logic cfg_tlast = 1'b0;
  wire cfg_tready;
  wire [63:0] out_tdata;
  wire out_tvalid;
  wire out_tlast;
  logic out_tready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [29:0] scan_in = '0;
  wire [29:0] scan_out;

  lyndhurst_dfe dut (
    .clk_adc(clk_adc),
    .adc_rst_n(adc_rst_n),
    .adc_data(adc_data),
    .clk_bb(clk_bb),
    .bb_rst_n(bb_rst_n),
    .cfg_tdata(cfg_tdata),
    .cfg_tvalid(cfg_tvalid),
    .cfg_tlast(cfg_tlast),
    .cfg_tready(cfg_tready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tready(out_tready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test_name;
  string cases_dir;
  real period_ns;
  longint watchdog_cycles = 0;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    forever begin
      #(period_ns / 2.0) clk_adc = 1'b1;
      #(period_ns - period_ns / 2.0) clk_adc = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #1.0 clk_bb = ~clk_bb;
  end

  // ADC stimulus and sample index
  logic [11:0] adc_wave [1024];
  longint adc_edge = -1;
  longint adc_cycles = 0;

  function automatic longint adc_now();
    return adc_edge - 6;
  endfunction

  always @(posedge clk_adc) begin
    adc_cycles++;
    if (!adc_rst_n) adc_edge = -1;
    else adc_edge = adc_edge + 1;
    adc_data <= adc_wave[int'(((adc_edge - 5) % 1024 + 1024) % 1024)];
  end

  // failure and progress
  // Print the verdict before $error, because $error ends a Verilator run at once.
  task automatic fail(input string reason);
    $display("[%0.3f ns] sample %0d: %s", $realtime, adc_now(), reason);
    $display("BENCH FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  function automatic void note(input string text);
    $display("[%0.3f ns] sample %0d: %s", $realtime, adc_now(), text);
  endfunction

  // bench copy of the settings
  int cic_factor [2] = '{4, 4};
  int fir_code [2] = '{1, 1};
  int farrow_ratio [2] = '{65536, 65536};
  longint erase_guard [2] = '{256, 256};
  longint rf_lead = 8192;

  function automatic void reset_settings();
    cic_factor = '{4, 4};
    fir_code = '{1, 1};
    farrow_ratio = '{65536, 65536};
    erase_guard = '{256, 256};
    rf_lead = 8192;
  endfunction

  function automatic longint spacing_of(int path);
    return longint'(4 * cic_factor[path] * (1 << fir_code[path])) * longint'(farrow_ratio[path]);
  endfunction

  // vector files
  logic [15:0] coef_table [32][16];
  logic [67:0] window_outcome [$];
  string slot_name [2];
  int slot_need [2] = '{0, 0};
  int slot_count [2][$];
  logic [79:0] slot_time [2][$];
  logic [19:0] slot_erase [2][$];
  logic [31:0] slot_value [2][$];
  logic [127:0] file_lines [$];

  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return int'(character) - 48;
    if (character >= "a" && character <= "f") return int'(character) - 87;
    if (character >= "A" && character <= "F") return int'(character) - 55;
    return -1;
  endfunction

  task automatic read_hex(input string name, input int digits);
    int fd;
    int line_number;
    string line;
    file_lines.delete();
    fd = $fopen(name, "r");
    if (fd == 0) fail($sformatf("vector file %s is missing", name));
    line_number = 0;
    while ($fgets(line, fd) > 0) begin
      logic [127:0] value;
      int used;
      line_number++;
      value = '0;
      used = 0;
      for (int position = 0; position < line.len(); position++) begin
        byte character = line[position];
        if (character == "/" && position + 1 < line.len() && line[position + 1] == "/") break;
        if (character == " " || character == "\n" || character == "\r" || character == "\t") continue;
        if (hex_digit(character) < 0)
          fail($sformatf("%s line %0d is not hexadecimal: %s", name, line_number, line));
        value = (value << 4) | 128'(hex_digit(character));
        used++;
      end
      if (used == 0) continue;
      if (used != digits)
        fail($sformatf("%s line %0d has %0d digits, %0d expected", name, line_number, used, digits));
      file_lines.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_files();
    string names [$];
    int digits [$];
    int slots [$];
    names = {"adc_input", "coef_sets"};
    digits = {3, 4};
    slots = {0, 0};
    if (test_name == "collisions") begin
      names.push_back("collisions_windows");
      digits.push_back(17);
      slots.push_back(0);
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_name[slot] == "") continue;
      names.push_back({slot_name[slot], "_packets"});
      digits.push_back(27);
      slots.push_back(slot);
      names.push_back({slot_name[slot], "_samples"});
      digits.push_back(8);
      slots.push_back(slot);
    end

    foreach (names[file]) begin
      string name = {cases_dir, "/", names[file], ".hex"};
      int slot = slots[file];
      read_hex(name, digits[file]);
      case (digits[file])
        3: begin
          if (file_lines.size() != 1024) fail($sformatf("%s holds %0d samples, 1024 expected", name, file_lines.size()));
          foreach (adc_wave[index]) adc_wave[index] = file_lines[index][11:0];
        end
        4: begin
          if (file_lines.size() != 512) fail($sformatf("%s holds %0d lines, 512 expected", name, file_lines.size()));
          for (int set = 0; set < 32; set++)
            for (int index = 0; index < 16; index++) coef_table[set][index] = file_lines[set * 16 + index][15:0];
        end
        17: begin
          if (file_lines.size() < 9) fail($sformatf("%s holds %0d requests, 9 expected", name, file_lines.size()));
          foreach (file_lines[index]) window_outcome.push_back(file_lines[index][67:0]);
        end
        27: begin
          if (file_lines.size() < slot_need[slot])
            fail($sformatf("%s holds %0d packets, the run compares %0d", name, file_lines.size(), slot_need[slot]));
          foreach (file_lines[packet]) begin
            int count = int'(file_lines[packet][107:100]);
            if (count < 1 || count > PACKET_SAMPLES)
              fail($sformatf("%s line %0d has sample count %0d", name, packet + 1, count));
            slot_count[slot].push_back(count);
            slot_time[slot].push_back(file_lines[packet][99:20]);
            slot_erase[slot].push_back(file_lines[packet][19:0]);
          end
        end
        default: begin
          int total = 0;
          foreach (slot_count[slot][packet]) total += slot_count[slot][packet];
          if (file_lines.size() < total)
            fail($sformatf("%s holds %0d samples, its packets name %0d", name, file_lines.size(), total));
          // the files give {I, Q}, the packets put I in the low half
          for (int index = 0; index < total; index++)
            slot_value[slot].push_back({file_lines[index][15:0], file_lines[index][31:16]});
        end
      endcase
    end
  endtask

  // reference stream of each path's session
  logic [31:0] model_value [2][$];
  logic [79:0] model_time [2][$];
  int model_packet_of [2][$];
  int mp_count [2][$];
  logic [79:0] mp_time [2][$];
  logic [19:0] mp_erase [2][$];
  int mp_first [2][$];
  longint mp_spacing [2][$];
  string model_name [2];

  function automatic void rebuild_times(int path);
    model_time[path].delete();
    for (int packet = 0; packet < mp_count[path].size(); packet++)
      for (int position = 0; position < mp_count[path][packet]; position++)
        model_time[path].push_back(mp_time[path][packet] + 80'(position) * 80'(mp_spacing[path][packet]));
  endfunction

  // path sessions
  int session_slot [2] = '{0, 0};
  bit live [2] = '{0, 0};
  bit closing [2] = '{0, 0};
  bit drained [2] = '{0, 0};
  longint enable_index [2] = '{0, 0};
  longint disable_index [2] = '{0, 0};
  bit start_known [2] = '{0, 0};
  longint start_index [2] = '{0, 0};
  int next_seq [2] = '{0, 0};
  int cursor [2] = '{0, 0};
  bit aligned [2] = '{0, 0};
  int compared [2] = '{0, 0};
  bit allow_skip [2] = '{0, 0};
  int seq_skipped [2] = '{0, 0};
  bit erase_from_model [2] = '{0, 0};
  int erase_reference [2] = '{-1, -1};
  realtime stale_after [2] = '{0, 0};
  logic [79:0] log_time [2][$];
  int log_count [2][$];
  longint log_spacing [2][$];
  longint cut_index [2][$];
  bit cut_used [2][$];
  bit cut_is_disable [2][$];
  int cut_split [2][$];

  function automatic void open_session(int path);
    int slot = session_slot[path];
    int total = 0;
    model_name[path] = slot_name[slot];
    mp_count[path] = slot_count[slot];
    mp_time[path] = slot_time[slot];
    mp_erase[path] = slot_erase[slot];
    model_value[path] = slot_value[slot];
    mp_first[path].delete();
    mp_spacing[path].delete();
    model_packet_of[path].delete();
    for (int packet = 0; packet < mp_count[path].size(); packet++) begin
      mp_first[path].push_back(total);
      mp_spacing[path].push_back(spacing_of(path));
      for (int position = 0; position < mp_count[path][packet]; position++) model_packet_of[path].push_back(packet);
      total += mp_count[path][packet];
    end
    rebuild_times(path);
    live[path] = 1'b1;
    closing[path] = 1'b0;
    drained[path] = 1'b0;
    start_known[path] = 1'b0;
    next_seq[path] = 0;
    cursor[path] = 0;
    aligned[path] = 1'b1;
    compared[path] = 0;
    seq_skipped[path] = 0;
    stale_after[path] = 0;
    log_time[path].delete();
    log_count[path].delete();
    log_spacing[path].delete();
    cut_index[path].delete();
    cut_used[path].delete();
    cut_is_disable[path].delete();
    cut_split[path].delete();
  endfunction

  function automatic void add_cut(int path, bit is_disable);
    cut_index[path].push_back(adc_now());
    cut_used[path].push_back(1'b0);
    cut_is_disable[path].push_back(is_disable);
    cut_split[path].push_back(-1);
  endfunction

  // RF windows that the bench expects to be granted
  int window_path [$];
  longint window_start [$];
  longint window_end [$];

  function automatic void add_window(int path, longint start, longint duration);
    window_path.push_back(path);
    window_start.push_back(start);
    window_end.push_back(start + duration);
  endfunction

  // status and RF request expectations, -1 where a field is not checked
  typedef struct {
    logic [7:0] code;
    int path;
    int tag;
    longint detail;
    longint detail_mask;
    logic [63:0] value;
    bit value_checked;
    bit optional;
    bit repeatable;
    bit seen;
    string what;
  } status_expectation_t;

  typedef struct {
    int path;
    int kind;
    int priority_level;
    int tag;
    longint duration;
    longint start;
    logic [31:0] freq;
    bit timed;
    bit forbidden;
    bit seen;
  } rf_expectation_t;

  typedef struct {
    logic [7:0] code;
    int path;
    int tag;
    longint detail;
    logic [63:0] value;
  } status_t;

  status_expectation_t wanted [$];
  rf_expectation_t wanted_rf [$];
  status_t received [$];

  function automatic void expect_status(logic [7:0] code, int path, int tag, longint detail, logic [63:0] value,
                                        bit value_checked, string what, bit optional = 1'b0, bit repeatable = 1'b0,
                                        longint detail_mask = 64'hFF_FFFF_FFFF);
    wanted.push_back('{code, path, tag, detail, detail_mask, value, value_checked, optional, repeatable, 1'b0, what});
  endfunction

  function automatic void expect_rf(int path, int kind, int priority_level, int tag, longint duration, longint start,
                                    logic [31:0] freq, bit timed, bit forbidden = 1'b0);
    wanted_rf.push_back('{path, kind, priority_level, tag, duration, start, freq, timed, forbidden, 1'b0});
  endfunction

  function automatic int last_status(logic [7:0] code, int path);
    for (int index = received.size() - 1; index >= 0; index--)
      if (received[index].code == code && (path < 0 || received[index].path == path)) return index;
    return -1;
  endfunction

  function automatic int last_status_tagged(logic [7:0] code, int path, int tag);
    for (int index = received.size() - 1; index >= 0; index--)
      if (received[index].code == code && received[index].path == path && received[index].tag == tag) return index;
    return -1;
  endfunction

  function automatic bit rf_received(int path, int tag);
    foreach (wanted_rf[index])
      if (wanted_rf[index].path == path && wanted_rf[index].tag == tag && wanted_rf[index].seen) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit rf_outstanding();
    foreach (wanted_rf[index])
      if (!wanted_rf[index].seen && !wanted_rf[index].forbidden) return 1'b1;
    return 1'b0;
  endfunction

  // configuration stream master
  logic [31:0] cfg_queue [$];
  bit cfg_queue_last [$];
  longint cfg_queue_hold [$];
  bit cfg_queue_effective [$];
  logic [31:0] cfg_current [$];
  int cfg_posted = 0;
  int cfg_done = 0;
  int cfg_beats_accepted = 0;
  int cfg_idle_percent = 0;
  longint cfg_accept_index = 0;
  int tag_counter = 0;

  function automatic logic [31:0] header_word(logic [3:0] kind, int path, int priority_level, logic [7:0] address,
                                              logic [7:0] tag, int set);
    return {kind, 1'(path), 3'(priority_level), address, tag, 3'b000, 5'(set)};
  endfunction

  function automatic logic [7:0] new_tag();
    tag_counter = tag_counter % 250 + 1;
    return 8'(tag_counter);
  endfunction

  function automatic void post(logic [31:0] beats [$], longint hold_last_until = -1, bit effective = 1'b1);
    foreach (beats[index]) begin
      cfg_queue.push_back(beats[index]);
      cfg_queue_last.push_back(index == beats.size() - 1);
      cfg_queue_hold.push_back(index == beats.size() - 1 ? hold_last_until : -1);
      cfg_queue_effective.push_back(effective);
    end
    cfg_posted++;
  endfunction

  always @(posedge clk_bb) begin
    if (cfg_tvalid && cfg_tready) begin
      cfg_beats_accepted++;
      cfg_current.push_back(cfg_queue[0]);
      if (cfg_queue_last[0]) begin
        cfg_accept_index = adc_now();
        if (cfg_queue_effective[0]) packet_accepted();
        cfg_current.delete();
        cfg_done++;
      end
      void'(cfg_queue.pop_front());
      void'(cfg_queue_last.pop_front());
      void'(cfg_queue_hold.pop_front());
      void'(cfg_queue_effective.pop_front());
    end
    if (!cfg_tvalid || cfg_tready) begin
      if (cfg_queue.size() > 0 && bb_rst_n && (cfg_queue_hold[0] < 0 || adc_now() >= cfg_queue_hold[0]) &&
          !(cfg_idle_percent > 0 && int'($urandom % 100) < cfg_idle_percent)) begin
        cfg_tdata <= cfg_queue[0];
        cfg_tlast <= cfg_queue_last[0];
        cfg_tvalid <= 1'b1;
      end else begin
        cfg_tvalid <= 1'b0;
        cfg_tlast <= 1'b0;
      end
    end
  end

  // bookkeeping of an accepted register write
  function automatic void packet_accepted();
    int path;
    logic [7:0] address;
    logic [31:0] value;
    if (cfg_current[0][31:28] != TYPE_REGISTER || cfg_current.size() != 2) return;
    path = int'(cfg_current[0][27]);
    address = cfg_current[0][23:16];
    value = cfg_current[1];
    case (address)
      REG_PATH_ENABLE:
        if (value[0]) begin
          open_session(path);
          enable_index[path] = cfg_accept_index;
          note($sformatf("path %0d enabled, compared against %s", path, model_name[path]));
        end else begin
          disable_index[path] = cfg_accept_index;
          closing[path] = 1'b1;
          add_cut(path, 1'b1);
          note($sformatf("path %0d disabled", path));
        end
      REG_FLUSH: add_cut(path, 1'b0);
      REG_CIC_FACTOR: cic_factor[path] = int'(value);
      REG_FIR_DECIMATION: fir_code[path] = int'(value);
      REG_FARROW_RATIO: begin
        farrow_ratio[path] = int'(value);
        // A running path takes the new spacing from its next packet start.
        if (live[path] && start_known[path]) begin
          for (int packet = 0; packet < mp_time[path].size(); packet++)
            if (start_index[path] + longint'(mp_time[path][packet] >> 16) > cfg_accept_index + 64)
              mp_spacing[path][packet] = spacing_of(path);
          rebuild_times(path);
        end
      end
      REG_ERASE_GUARD: erase_guard[path] = longint'(value);
      REG_RF_LEAD: rf_lead = longint'(value);
      default: ;
    endcase
  endfunction

  // configuration packets
  function automatic void write_register(int path, logic [7:0] address, logic [31:0] value);
    post('{header_word(TYPE_REGISTER, path, 0, address, new_tag(), 0), value});
  endfunction

  function automatic void write_refused(int path, logic [7:0] address, logic [31:0] value, string why);
    logic [7:0] tag = new_tag();
    expect_status(WRITE_REFUSED, path, tag, longint'(address), 64'(value), 1'b1, why);
    post('{header_word(TYPE_REGISTER, path, 0, address, tag, 0), value}, -1, 1'b0);
  endfunction

  function automatic void request_status(int path, bit enabled, logic [63:0] value, bit value_checked);
    logic [7:0] tag = new_tag();
    expect_status(STATUS_REPORT, path, tag, longint'(enabled), value, value_checked, "status report", 1'b0, 1'b0, 1);
    post('{header_word(TYPE_REGISTER, path, 0, REG_STATUS_REQUEST, tag, 0), 32'd0});
  endfunction

  function automatic void load_coefficients(int path, int set, int source, bit refused = 1'b0,
                                            longint hold_last_until = -1);
    logic [7:0] tag = new_tag();
    logic [31:0] beats [$];
    if (refused)
      expect_status(COEF_REFUSED, path, tag, longint'(set), 64'd0, 1'b1, $sformatf("load into set %0d", set));
    beats.push_back(header_word(TYPE_COEF, path, 0, 8'h00, tag, set));
    for (int pair = 0; pair < 8; pair++) beats.push_back({coef_table[source][2 * pair + 1], coef_table[source][2 * pair]});
    post(beats, hold_last_until);
  endfunction

  function automatic void send_window(int kind, int path, int priority_level, logic [7:0] tag, int set, longint start,
                                      logic [31:0] freq, longint duration, longint deadline);
    if (kind == 0)
      post('{header_word(TYPE_RETUNE, path, priority_level, 8'h00, tag, set), start[31:0], start[63:32], freq,
             duration[31:0], deadline[31:0], deadline[63:32]});
    else
      post('{header_word(TYPE_GAP, path, priority_level, 8'h00, tag, 0), start[31:0], start[63:32], duration[31:0],
             deadline[31:0], deadline[63:32]});
  endfunction

  function automatic void configure(int path, logic [31:0] freq, int cic, int fir, int set, int ratio);
    write_register(path, REG_NCO_FREQ, freq);
    write_register(path, REG_CIC_FACTOR, cic);
    write_register(path, REG_FIR_DECIMATION, fir);
    write_register(path, REG_FIR_TAPS, 32);
    write_register(path, REG_COEF_SET, set);
    write_register(path, REG_FARROW_RATIO, ratio);
    write_register(path, REG_GAIN, 4096);
    load_coefficients(path, set, set);
  endfunction

  function automatic void configure_workload(int path);
    configure(path, path == 0 ? FREQ_0 : FREQ_1, 4, 1, 0, 65536);
  endfunction

  function automatic void set_leads();
    write_register(0, REG_RF_LEAD, 1024);
    write_register(0, REG_MIN_LEAD, 2048);
  endfunction

  function automatic void enable_path(int path, int slot);
    session_slot[path] = slot;
    write_register(path, REG_PATH_ENABLE, 1);
  endfunction

  // waits
  task automatic cfg_sync();
    while (cfg_done < cfg_posted) @(posedge clk_bb);
  endtask

  task automatic wait_index(input longint index);
    while (adc_now() < index) @(posedge clk_bb);
  endtask

  task automatic wait_start(input int path);
    cfg_sync();
    while (!start_known[path]) @(posedge clk_bb);
  endtask

  task automatic wait_packets(input int path, input int count);
    cfg_sync();
    while (compared[path] < count) @(posedge clk_bb);
  endtask

  // A STATUS_REPORT leaves after every status that the packets before it caused.
  task automatic status_barrier(input int path, input bit enabled);
    int reports = received.size();
    request_status(path, enabled, 64'd0, 1'b0);
    cfg_sync();
    while (last_status(STATUS_REPORT, path) < reports) @(posedge clk_bb);
  endtask

  task automatic wait_drained(input int path);
    longint next_moment;
    cfg_sync();
    while (!drained[path] && adc_now() < disable_index[path] + DRAIN_WAIT) @(posedge clk_bb);
    while (packet_beats.size() > 0) @(posedge clk_bb);
    if (cursor[path] < model_time[path].size()) begin
      next_moment = start_index[path] + longint'(model_time[path][cursor[path]] >> 16);
      if (!start_known[path] || next_moment < disable_index[path] - CUT_BEFORE)
        fail($sformatf("path %0d disabled at sample %0d, samples from reference %0d (time %0d) never arrived",
                       path, disable_index[path], cursor[path], next_moment));
    end
    live[path] = 1'b0;
    note($sformatf("path %0d drained after %0d compared packets", path, compared[path]));
  endtask

  // output stream slave
  logic [15:0] ready_mask = 16'hFFFF;
  int ready_phase = 0;
  bit ready_hold_low = 1'b0;
  bit monitor_on = 1'b0;

  // packet decoder
  logic [63:0] packet_beats [$];
  int packet_length = 0;
  bit previous_valid = 0;
  bit previous_ready = 0;
  logic [63:0] previous_data = 0;
  logic previous_last = 0;
  int bb_low_cycles = 0;
  int adc_low_cycles = 0;
  realtime header_offered = 0;
  bit header_pending = 0;
  int sample_headers = 0;
  int sample_beats [2] = '{0, 0};

  always @(posedge clk_bb) begin
    if (monitor_on) monitor_edge();
    ready_phase = (ready_phase + 1) % 16;
    out_tready <= bb_rst_n && !ready_hold_low && ready_mask[ready_phase];
  end

  task automatic monitor_edge();
    if (!bb_rst_n) begin
      bb_low_cycles++;
      if (bb_low_cycles > BB_RESET_GRACE && (out_tvalid || cfg_tready))
        fail($sformatf("bb_rst_n low for %0d cycles with out_tvalid %0b and cfg_tready %0b",
                       bb_low_cycles, out_tvalid, cfg_tready));
      if (packet_beats.size() > 0) note("partial output packet dropped by the clk_bb reset");
      packet_beats.delete();
      previous_valid = 1'b0;
      header_pending = 1'b0;
      return;
    end
    bb_low_cycles = 0;
    if ($isunknown({out_tvalid, cfg_tready}) || (out_tvalid && $isunknown({out_tdata, out_tlast})))
      fail($sformatf("unknown value on out_tvalid %b, cfg_tready %b, out_tdata %h or out_tlast %b",
                     out_tvalid, cfg_tready, out_tdata, out_tlast));

    if (!adc_rst_n) begin
      adc_low_cycles++;
      if (adc_low_cycles > ADC_RESET_GRACE && cfg_tready)
        fail($sformatf("adc_rst_n low for %0d clk_bb cycles with cfg_tready high", adc_low_cycles));
    end else begin
      adc_low_cycles = 0;
    end

    // hold rule of the output stream
    if (previous_valid && !previous_ready) begin
      if (!out_tvalid) fail("out_tvalid fell before its beat was accepted");
      if (out_tdata !== previous_data || out_tlast !== previous_last)
        fail($sformatf("out beat changed while stalled: %h/%0b became %h/%0b",
                       previous_data, previous_last, out_tdata, out_tlast));
    end
    if (out_tvalid && packet_beats.size() == 0 && !header_pending) begin
      header_pending = 1'b1;
      header_offered = $realtime;
    end
    previous_valid = out_tvalid;
    previous_ready = out_tready;
    previous_data = out_tdata;
    previous_last = out_tlast;
    if (!(out_tvalid && out_tready)) return;

    // packet framing
    packet_beats.push_back(out_tdata);
    if (packet_beats[0][63:60] == OUT_SAMPLE) sample_beats[int'(packet_beats[0][59])]++;
    if (packet_beats.size() == 1) begin
      header_pending = 1'b0;
      case (out_tdata[63:60])
        OUT_SAMPLE: begin
          int count = int'(out_tdata[47:41]);
          if (count < 1 || count > PACKET_SAMPLES)
            fail($sformatf("sample packet header %h has sample count %0d", out_tdata, count));
          packet_length = 2 + (count + 1) / 2;
          sample_headers++;
        end
        OUT_STATUS: packet_length = 2;
        OUT_RF: packet_length = 3;
        default: fail($sformatf("output packet header %h has unknown type %0d", out_tdata, out_tdata[63:60]));
      endcase
    end
    if (out_tlast != (packet_beats.size() == packet_length))
      fail($sformatf("out_tlast %0b on beat %0d of a %0d-beat packet with header %h",
                     out_tlast, packet_beats.size() - 1, packet_length, packet_beats[0]));
    if (out_tlast) begin
      case (packet_beats[0][63:60])
        OUT_SAMPLE: check_sample_packet();
        OUT_STATUS: check_status_packet();
        default: check_rf_packet();
      endcase
      packet_beats.delete();
    end
  endtask

  // sample packets
  function automatic int find_sample(int path, logic [79:0] relative);
    for (int index = 0; index < model_time[path].size(); index++)
      if (model_time[path][index] == relative) return index;
    return -1;
  endfunction

  function automatic bit cut_allowed(int path, longint next_moment, int split);
    for (int index = 0; index < cut_index[path].size(); index++) begin
      if (!cut_used[path][index] && next_moment >= cut_index[path][index] - CUT_BEFORE &&
          next_moment <= cut_index[path][index] + CUT_AFTER) begin
        cut_used[path][index] = 1'b1;
        cut_split[path][index] = split;
        if (cut_is_disable[path][index]) drained[path] = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void bench_erasure(int path, logic [79:0] stamp, int count, longint spacing,
                                        output bit present, output int first, output int last);
    present = 1'b0;
    first = 0;
    last = 0;
    for (int position = 0; position < count; position++) begin
      longint moment = longint'((stamp + 80'(position) * 80'(spacing)) >> 16);
      bit hit = 1'b0;
      foreach (window_path[window]) begin
        longint low = window_start[window];
        longint high = window_end[window];
        if (window_path[window] != path) begin
          low -= erase_guard[path];
          high += erase_guard[path];
        end
        if (moment >= low && moment < high) hit = 1'b1;
      end
      if (hit) begin
        if (!present) first = position;
        present = 1'b1;
        last = position;
      end
    end
  endfunction

  task automatic check_sample_packet();
    logic [63:0] header;
    logic [79:0] stamp;
    logic [79:0] relative;
    int path;
    int seq_number;
    int count;
    int skip;
    int first_index;
    int end_index;
    int model_packet;
    bit starts_model;
    bit ends_model;
    bit dut_present;
    int dut_first;
    int dut_last;
    bit bench_present;
    int bench_first;
    int bench_last;
    longint spacing;
    longint next_moment;
    string where;
    int mismatches;
    string first_mismatch;

    header = packet_beats[0];
    path = int'(header[59]);
    seq_number = int'(header[58:48]);
    count = int'(header[47:41]);
    dut_present = header[40];
    dut_first = int'(header[39:34]);
    dut_last = int'(header[33:28]);
    stamp = {packet_beats[1], header[15:0]};
    where = $sformatf("path %0d packet seq %0d", path, seq_number);

    if (!live[path]) fail($sformatf("%s arrived while the path is neither running nor draining", where));
    if (stale_after[path] > 0 && header_offered > stale_after[path])
      fail($sformatf("%s was first offered at %0.3f ns, after the adc reset had cleared the path",
                     where, header_offered));
    if (count % 2 == 1 && packet_beats[packet_beats.size() - 1][63:32] != 0)
      fail($sformatf("%s has an odd count and a nonzero upper half %h in its last beat",
                     where, packet_beats[packet_beats.size() - 1][63:32]));

    // sequence number
    skip = 0;
    if (seq_number != next_seq[path]) begin
      skip = (seq_number - next_seq[path] + SEQUENCE_RANGE) % SEQUENCE_RANGE;
      if (!allow_skip[path] || !start_known[path])
        fail($sformatf("%s, sequence %0d expected", where, next_seq[path]));
      seq_skipped[path] += skip;
      note($sformatf("%s: %0d sequence numbers skipped", where, skip));
    end
    next_seq[path] = (seq_number + 1) % SEQUENCE_RANGE;

    // start sample from the first packet
    if (!start_known[path]) begin
      longint start = longint'(stamp >> 16) - longint'(mp_time[path][0] >> 16);
      if (start % START_ALIGN != 0)
        fail($sformatf("%s: timestamp %0d.%05d gives start sample %0d, not a multiple of %0d",
                       where, stamp >> 16, stamp[15:0], start, START_ALIGN));
      if (start < enable_index[path] + START_MARGIN ||
          start > enable_index[path] + START_MARGIN + START_ALIGN + CONTROL_DELAY)
        fail($sformatf("%s: start sample %0d does not follow the enable accepted at sample %0d",
                       where, start, enable_index[path]));
      start_index[path] = start;
      start_known[path] = 1'b1;
      note($sformatf("path %0d started at sample %0d (enable accepted at %0d)", path, start, enable_index[path]));
    end
    if (stamp < (80'(start_index[path]) << 16))
      fail($sformatf("%s: timestamp %0d lies before the path start %0d", where, stamp >> 16, start_index[path]));
    relative = stamp - (80'(start_index[path]) << 16);

    // place in the reference stream
    first_index = find_sample(path, relative);
    if (first_index < 0) begin
      if (model_time[path].size() > 0 &&
          relative > model_time[path][model_time[path].size() - 1]) begin
        note($sformatf("%s at relative time %0d lies beyond %s, not compared", where, relative >> 16,
                       model_name[path]));
        if (closing[path]) void'(cut_allowed(path, longint'(stamp >> 16), -1));
        return;
      end
      fail($sformatf("%s: relative timestamp %0d.%05d is no sample time of %s", where, relative >> 16,
                     relative[15:0], model_name[path]));
    end
    end_index = first_index + count;
    if (end_index > model_value[path].size()) begin
      note($sformatf("%s runs past the end of %s, not compared", where, model_name[path]));
      if (closing[path]) void'(cut_allowed(path, longint'(stamp >> 16), -1));
      return;
    end
    if (first_index < cursor[path])
      fail($sformatf("%s repeats reference samples %0d..%0d", where, first_index, cursor[path] - 1));
    if (first_index > cursor[path] && skip == 0)
      fail($sformatf("%s begins at reference sample %0d, samples from %0d are missing", where, first_index,
                     cursor[path]));
    if (first_index == cursor[path] && skip > 0)
      fail($sformatf("%s skipped %0d sequence numbers but no samples are missing", where, skip));

    model_packet = model_packet_of[path][first_index];
    starts_model = first_index == mp_first[path][model_packet];
    ends_model = end_index == model_value[path].size() ||
                 model_packet_of[path][end_index] != model_packet_of[path][end_index - 1];
    spacing = mp_spacing[path][model_packet];
    if (end_index < model_time[path].size())
      next_moment = start_index[path] + longint'(model_time[path][end_index] >> 16);
    else
      next_moment = start_index[path] + longint'((model_time[path][end_index - 1] + 80'(spacing)) >> 16);

    // sample count
    if (starts_model && aligned[path]) begin
      if (count != mp_count[path][model_packet]) begin
        if (count < mp_count[path][model_packet] && cut_allowed(path, next_moment, end_index)) aligned[path] = 1'b0;
        else fail($sformatf("%s holds %0d samples, %s packet %0d holds %0d", where, count, model_name[path],
                            model_packet, mp_count[path][model_packet]));
      end
    end else begin
      bit forced_end = ends_model && mp_count[path][model_packet_of[path][end_index - 1]] < PACKET_SAMPLES;
      if (count != PACKET_SAMPLES && !forced_end && !cut_allowed(path, next_moment, end_index))
        fail($sformatf("%s holds %0d samples and was closed without a flush, disable or retune", where, count));
      aligned[path] = starts_model && ends_model;
    end

    // timestamp
    if (starts_model && relative != mp_time[path][model_packet])
      fail($sformatf("%s: relative timestamp %0d.%05d, %s packet %0d has %0d.%05d", where, relative >> 16,
                     relative[15:0], model_name[path], model_packet, mp_time[path][model_packet] >> 16,
                     mp_time[path][model_packet][15:0]));

    // erasure run
    bench_erasure(path, stamp, count, spacing, bench_present, bench_first, bench_last);
    if (dut_present != bench_present || (bench_present && (dut_first != bench_first || dut_last != bench_last)))
      fail($sformatf("%s: erasure run %0b %0d..%0d, the requested windows give %0b %0d..%0d", where,
                     dut_present, dut_first, dut_last, bench_present, bench_first, bench_last));
    if (erase_from_model[path] && starts_model && count == mp_count[path][model_packet] &&
        (erase_reference[path] < 0 || start_index[path] == start_index[erase_reference[path]])) begin
      logic [19:0] model_erase = mp_erase[path][model_packet];
      bit model_present = model_erase[19:16] != 0;
      if (dut_present != model_present ||
          (model_present && (dut_first != int'(model_erase[15:8]) || dut_last != int'(model_erase[7:0]))))
        fail($sformatf("%s: erasure run %0b %0d..%0d, %s packet %0d has %0b %0d..%0d", where, dut_present,
                       dut_first, dut_last, model_name[path], model_packet, model_present, model_erase[15:8],
                       model_erase[7:0]));
    end

    // sample values
    mismatches = 0;
    for (int position = 0; position < count; position++) begin
      logic [63:0] beat = packet_beats[2 + position / 2];
      logic [31:0] sample = position % 2 == 0 ? beat[31:0] : beat[63:32];
      logic [31:0] expected = model_value[path][first_index + position];
      if (sample !== expected) begin
        if (mismatches == 0)
          first_mismatch = $sformatf("%s sample %0d (reference %0d, time %0d): I %0d Q %0d, expected I %0d Q %0d",
                                     where, position, first_index + position,
                                     longint'((stamp + 80'(position) * 80'(spacing)) >> 16),
                                     $signed(sample[15:0]), $signed(sample[31:16]), $signed(expected[15:0]),
                                     $signed(expected[31:16]));
        mismatches++;
        if (mismatches <= 16)
          note($sformatf("  sample %0d: I %0d Q %0d, expected I %0d Q %0d", position, $signed(sample[15:0]),
                         $signed(sample[31:16]), $signed(expected[15:0]), $signed(expected[31:16])));
      end
    end
    if (mismatches > 0) fail($sformatf("%s, %0d of %0d samples differ", first_mismatch, mismatches, count));

    cursor[path] = end_index;
    compared[path]++;
    log_time[path].push_back(stamp);
    log_count[path].push_back(count);
    log_spacing[path].push_back(spacing);
    note($sformatf("%s: %0d samples from %0d.%05d match %s%s", where, count, relative >> 16, relative[15:0],
                   model_name[path], bench_present ? $sformatf(", erased %0d..%0d", bench_first, bench_last) : ""));
  endtask

  // status packets
  task automatic check_status_packet();
    status_t got;
    int match;
    got.code = packet_beats[0][55:48];
    got.path = int'(packet_beats[0][59]);
    got.tag = int'(packet_beats[0][47:40]);
    got.detail = longint'(packet_beats[0][39:0]);
    got.value = packet_beats[1];
    received.push_back(got);
    note($sformatf("status %02h path %0d tag %02h detail %0h value %0d", got.code, got.path, got.tag, got.detail,
                   got.value));
    match = -1;
    foreach (wanted[index])
      if (match < 0 && wanted[index].code == got.code && (!wanted[index].seen || wanted[index].repeatable) &&
          (wanted[index].path < 0 || wanted[index].path == got.path) &&
          (wanted[index].tag < 0 || wanted[index].tag == got.tag))
        match = index;
    if (match < 0)
      fail($sformatf("unexpected status packet: code %02h path %0d tag %02h detail %0h value %0d",
                     got.code, got.path, got.tag, got.detail, got.value));
    if (wanted[match].detail >= 0 && (got.detail & wanted[match].detail_mask) != wanted[match].detail)
      fail($sformatf("status %02h (%s) has detail %0h, %0h expected", got.code, wanted[match].what, got.detail,
                     wanted[match].detail));
    if (wanted[match].value_checked && got.value != wanted[match].value)
      fail($sformatf("status %02h (%s) has value %0d, %0d expected", got.code, wanted[match].what, got.value,
                     wanted[match].value));
    wanted[match].seen = 1'b1;
  endtask

  // RF retune requests
  task automatic check_rf_packet();
    logic [63:0] header;
    int path;
    int tag;
    int match;
    header = packet_beats[0];
    path = int'(header[59]);
    tag = int'(header[47:40]);
    note($sformatf("RF request path %0d kind %0d priority %0d tag %02h duration %0d start %0d freq %h", path,
                   header[58], header[57:55], tag, header[31:0], packet_beats[1], packet_beats[2][31:0]));
    match = -1;
    foreach (wanted_rf[index])
      if (match < 0 && !wanted_rf[index].seen && wanted_rf[index].path == path && wanted_rf[index].tag == tag)
        match = index;
    if (match < 0) fail($sformatf("unexpected RF request: path %0d tag %02h start %0d", path, tag, packet_beats[1]));
    if (wanted_rf[match].forbidden)
      fail($sformatf("RF request for the window at %0d arrived, it had to be reported lost", wanted_rf[match].start));
    if (int'(header[58]) != wanted_rf[match].kind || int'(header[57:55]) != wanted_rf[match].priority_level ||
        longint'(header[31:0]) != wanted_rf[match].duration || longint'(packet_beats[1]) != wanted_rf[match].start ||
        packet_beats[2][31:0] != wanted_rf[match].freq)
      fail($sformatf("RF request tag %02h: kind %0d priority %0d duration %0d start %0d freq %h, expected %0d %0d %0d %0d %h",
                     tag, header[58], header[57:55], header[31:0], packet_beats[1], packet_beats[2][31:0],
                     wanted_rf[match].kind, wanted_rf[match].priority_level, wanted_rf[match].duration,
                     wanted_rf[match].start, wanted_rf[match].freq));
    if (wanted_rf[match].timed && (adc_now() < wanted_rf[match].start - rf_lead - 8 ||
                                   adc_now() > wanted_rf[match].start - rf_lead + RF_DELAY))
      fail($sformatf("RF request for the window at %0d arrived at sample %0d, RF_LEAD %0d puts it at %0d",
                     wanted_rf[match].start, adc_now(), rf_lead, wanted_rf[match].start - rf_lead));
    wanted_rf[match].seen = 1'b1;
  endtask

  // resets
  int power_on_status = 0;

  task automatic power_on();
    adc_rst_n = 1'b0;
    bb_rst_n = 1'b0;
    reset_settings();
    repeat (64) @(posedge clk_adc);
    monitor_on = 1'b1;
    @(negedge clk_bb);
    bb_rst_n = 1'b1;
    repeat (4) @(posedge clk_bb);
    @(negedge clk_adc);
    adc_rst_n = 1'b1;
    power_on_status = wanted.size();
    expect_status(RESET_DONE, -1, -1, 0, 64'd0, 1'b1, "power-on reset", 1'b1);
    note("resets released");
  endtask

  task automatic adc_reset_pulse(input int cycles);
    wanted[power_on_status].seen = 1'b1;
    adc_rst_n = 1'b0;
    note("adc_rst_n asserted");
    repeat (cycles) @(posedge clk_adc);
    @(negedge clk_adc);
    adc_rst_n = 1'b1;
    reset_settings();
    note("adc_rst_n released");
  endtask

  // runs
  task automatic run_workload();
    longint worst_interval;
    longint lost;
    ready_mask = 16'b1011_1101_1110_0111;
    cfg_idle_percent = 20;
    configure_workload(0);
    configure_workload(1);
    enable_path(0, 0);
    enable_path(1, 1);
    wait_packets(0, 6);
    wait_packets(1, 6);

    // throughput and lost samples from packet timestamps
    worst_interval = 0;
    lost = 0;
    for (int path = 0; path < 2; path++) begin
      int last = log_time[path].size() - 1;
      longint samples = 0;
      longint interval;
      for (int packet = 0; packet < last; packet++) begin
        logic [79:0] expected = log_time[path][packet] +
                                80'(log_count[path][packet]) * 80'(log_spacing[path][packet]);
        samples += log_count[path][packet];
        if (log_time[path][packet + 1] > expected) lost += longint'((log_time[path][packet + 1] - expected) >> 16);
      end
      interval = longint'(log_time[path][last] - log_time[path][0]) / samples;
      if (interval > worst_interval) worst_interval = interval;
    end
    $display("FIGURE output_interval_clk_h %0.3f", real'(worst_interval) / 65536.0 / 2.0);
    $display("FIGURE adc_samples_lost %0d", lost);
  endtask

  task automatic run_rates();
    configure(0, FREQ_0, 1, 3, 1, 65536);
    configure(1, FREQ_1, 2, 2, 1, 65536);
    enable_path(0, 0);
    enable_path(1, 1);
    wait_packets(0, 3);
    wait_packets(1, 3);
  endtask

  // Both paths at R = 3, D = 2 and a fractional ratio, where two samples
  // reach the capture writer 6, 9 or 12 clk_q cycles apart. Gaps of path 1
  // begin and end inside its packets, so every erasure run is placed after
  // odd intervals too, and they erase path 0 within ERASE_GUARD.
  task automatic run_fractional();
    longint start;
    longint gap_start [3] = '{5000, 7600, 10100};
    longint gap_duration [3] = '{300, 500, 200};
    configure(0, FREQ_0, 3, 1, 0, 94444);
    configure(1, FREQ_1, 3, 1, 0, FRACTIONAL_RATIO);
    set_leads();
    enable_path(0, 0);
    enable_path(1, 1);
    erase_from_model = '{1'b1, 1'b1};
    erase_reference = '{1, 0};
    wait_start(1);
    start = start_index[1];
    for (int gap = 0; gap < 3; gap++) begin
      logic [7:0] tag = new_tag();
      expect_rf(1, 1, 2, tag, gap_duration[gap], start + gap_start[gap], 32'd0, 1'b1);
      add_window(1, start + gap_start[gap], gap_duration[gap]);
      send_window(1, 1, 2, tag, 0, start + gap_start[gap], 32'd0, gap_duration[gap],
                  start + gap_start[gap] + 4000);
    end
    wait_packets(0, 5);
    wait_packets(1, 5);
    if (start_index[1] != start_index[0])
      note("the paths started on different samples, so their erasures are checked against the window rule only");
  endtask

  task automatic run_retune();
    logic [7:0] tag;
    longint start;
    longint start_path1;
    configure_workload(0);
    load_coefficients(0, 2, 2);
    configure(1, FREQ_1, 4, 1, 0, RETUNE_RATIO);
    load_coefficients(1, 3, 3);
    set_leads();
    enable_path(0, 0);
    enable_path(1, 1);
    erase_from_model = '{1'b1, 1'b1};
    erase_reference = '{1, 0};
    wait_start(0);
    start = start_index[0];
    tag = new_tag();
    expect_rf(0, 0, 3, tag, 512, start + 12288, FREQ_2, 1'b1);
    add_window(0, start + 12288, 512);
    send_window(0, 0, 3, tag, 2, start + 12288, FREQ_2, 512, start + 20000);

    // path 1 retune, held in the second table entry
    wait_start(1);
    start_path1 = start_index[1];
    tag = new_tag();
    expect_rf(1, 0, 3, tag, 512, start_path1 + 14500, FREQ_2, 1'b1);
    add_window(1, start_path1 + 14500, 512);
    send_window(0, 1, 3, tag, 3, start_path1 + 14500, FREQ_2, 512, start_path1 + 20000);

    // old set of path 1, free again once the first set 3 sample has left the FIR
    load_coefficients(1, 0, 0, 1'b0, start_path1 + 16000);
    status_barrier(1, 1'b1);
    note("load into the old set of path 1 accepted after its retune");
    wait_packets(0, 8);
    wait_packets(1, 8);
    if (start_index[1] != start_index[0])
      note("the paths started on different samples, so their erasures are checked against the window rule only");
  endtask

  task automatic run_collisions();
    longint start;
    logic [7:0] tags [9];
    byte labels [9] = '{"a", "b", "c", "d", "e", "g", "j", "f", "i"};
    int paths [9] = '{0, 1, 1, 0, 1, 0, 0, 1, 1};
    int kinds [9] = '{1, 1, 0, 1, 1, 1, 0, 1, 1};
    int priorities [9] = '{2, 5, 1, 4, 4, 1, 3, 7, 1};
    longint requested [9] = '{20000, 21000, 22500, 30000, 30500, 50000, 31500, 23900, 54000};
    longint durations [9] = '{2000, 1000, 500, 1000, 1000, 500, 256, 300, 500};
    longint deadlines [9] = '{30000, 40000, 22600, 40000, 40000, 60000, 33000, 33000, 60000};
    int moved_retunes = 0;
    int refused_retunes = 0;

    configure_workload(0);
    configure_workload(1);
    load_coefficients(0, 2, 2);
    load_coefficients(1, 2, 2);
    set_leads();
    enable_path(0, 0);
    enable_path(1, 1);
    erase_from_model = '{1'b1, 1'b1};
    erase_reference[1] = 0;
    wait_start(0);
    start = start_index[0];

    for (int request = 0; request < 9; request++) begin
      int result = int'(window_outcome[request][67:64]);
      longint granted = start + longint'(window_outcome[request][63:0]);
      string label = $sformatf("request %c", labels[request]);
      tags[request] = new_tag();
      case (result)
        1: ;
        2: expect_status(MOVED, paths[request], tags[request], 0, 64'd0, 1'b0, label, 1'b0, 1'b1);
        3: expect_status(REFUSED, paths[request], tags[request], 0, 64'(start + requested[request]), 1'b1, label);
        4: expect_status(LATE, paths[request], tags[request], 0, 64'(start + requested[request]), 1'b1, label);
        default: fail($sformatf("collisions_windows.hex line %0d has outcome %0d", request + 1, result));
      endcase
      // Requests g and i only fill the table, and their RF requests fall after the run.
      if (result <= 2) begin
        if (requested[request] < 40000)
          expect_rf(paths[request], kinds[request], priorities[request], tags[request], durations[request], granted,
                    kinds[request] == 0 ? FREQ_2 : 32'd0, 1'b1);
        add_window(paths[request], granted, durations[request]);
      end

      // request f meets the window of request a after its RF request
      if (labels[request] == "f") begin
        while (!rf_received(paths[0], tags[0])) @(posedge clk_bb);
        note("RF request of request a seen, sending request f");
      end
      send_window(kinds[request], paths[request], priorities[request], tags[request], 2, start + requested[request],
                  FREQ_2, durations[request], start + deadlines[request]);
    end

    wait_packets(0, 17);
    wait_packets(1, 16);
    while (rf_outstanding()) @(posedge clk_bb);
    for (int request = 0; request < 9; request++) begin
      int result = int'(window_outcome[request][67:64]);
      longint granted = longint'(window_outcome[request][63:0]);
      string label = $sformatf("request %c", labels[request]);
      if (result == 2) begin
        int found = last_status_tagged(MOVED, paths[request], tags[request]);
        if (found < 0 || longint'(received[found].value) != start + granted)
          fail($sformatf("%s: last MOVED status gives %0d, granted start %0d", label,
                         found < 0 ? 0 : received[found].value, start + granted));
      end
      if (kinds[request] != 0) continue;
      if (result == 2) begin
        if (!rf_received(paths[request], tags[request]))
          fail($sformatf("%s: no RF request for the moved retune", label));
        check_moved_retune(label, paths[request], requested[request], granted);
        moved_retunes++;
      end
      if (result == 3) begin
        check_refused_retune(label, paths[request], requested[request]);
        refused_retunes++;
      end
    end
    if (moved_retunes == 0 || refused_retunes == 0)
      fail($sformatf("collisions_windows.hex gives %0d moved and %0d refused retunes, the run needs one of each",
                     moved_retunes, refused_retunes));
  endtask

  // moved and refused retunes
  function automatic int first_sample_from(int path, longint moment);
    for (int index = 0; index < model_time[path].size(); index++)
      if (model_time[path][index] >= 80'(moment) << 16) return index;
    return -1;
  endfunction

  function automatic bit packet_begins(int path, int index);
    foreach (log_time[path][packet])
      if (log_time[path][packet] == model_time[path][index] + (80'(start_index[path]) << 16)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_moved_retune(input string label, input int path, input longint requested,
                                    input longint granted);
    int requested_index = first_sample_from(path, requested);
    int granted_index = first_sample_from(path, granted);
    if (requested_index < 0 || granted_index < 0 || cursor[path] < granted_index + PACKET_SAMPLES)
      fail($sformatf("%s: path %0d samples up to a packet after the granted start %0d were not compared", label,
                     path, granted));
    if (mp_first[path][model_packet_of[path][granted_index]] != granted_index)
      fail($sformatf("%s: %s splits no packet at the granted start %0d", label, model_name[path], granted));

    // packet split
    if (!packet_begins(path, granted_index))
      fail($sformatf("%s: no path %0d packet begins at time %0d, the first sample at or after the granted start %0d",
                     label, path, model_time[path][granted_index] >> 16, granted));
    if (mp_first[path][model_packet_of[path][requested_index]] != requested_index &&
        packet_begins(path, requested_index))
      fail($sformatf("%s: a path %0d packet begins at time %0d, at the requested start %0d", label, path,
                     model_time[path][requested_index] >> 16, requested));

    note($sformatf("%s: path %0d split at %0d for the granted start %0d, %0d samples from the requested start %0d",
                   label, path, model_time[path][granted_index] >> 16, granted, granted_index - requested_index,
                   requested));
  endtask

  task automatic check_refused_retune(input string label, input int path, input longint requested);
    int first_index = first_sample_from(path, requested);
    int end_index = first_sample_from(path, requested + 2048);
    if (first_index < 0 || end_index < 0 || cursor[path] < end_index)
      fail($sformatf("%s: path %0d samples from the requested start %0d to %0d were not compared", label, path,
                     requested, requested + 2048));
    note($sformatf("%s: %0d path %0d samples from the refused start %0d compared with no retune", label,
                   end_index - first_index, path, requested));
  endtask

  task automatic run_coefficients();
    logic [7:0] tag;
    longint start;
    configure_workload(0);
    set_leads();
    enable_path(0, 0);
    erase_from_model[0] = 1'b1;
    wait_start(0);
    start = start_index[0];

    // A refused load carries another set's values, so that a load taken
    // by mistake shows in the samples as well as in the missing status.
    load_coefficients(0, 0, 1, 1'b1);
    load_coefficients(0, 5, 5);
    load_coefficients(0, 6, 4);
    tag = new_tag();
    expect_rf(0, 0, 3, tag, 256, start + 14000, FREQ_0, 1'b1);
    add_window(0, start + 14000, 256);
    send_window(0, 0, 3, tag, 5, start + 14000, FREQ_0, 256, start + 20000);
    load_coefficients(0, 5, 3, 1'b1);

    // old set just after the retune start, before its first new sample leaves the FIR
    load_coefficients(0, 0, 1, 1'b1, start + 14000 + 2);
    cfg_sync();
    note("load into the old set accepted after the retune start");
    wait_index(start + 14600);
    load_coefficients(0, 5, 3, 1'b1);
    wait_packets(0, 8);
  endtask

  // Flush both paths in pairs, 60 samples apart
  task automatic flush_both(int pairs);
    for (int flush = 0; flush < pairs; flush++) begin
      write_register(0, REG_FLUSH, 0);
      write_register(1, REG_FLUSH, 0);
      cfg_sync();
      wait_index(cfg_accept_index + 60);
    end
  endtask

  task automatic run_backpressure();
    int beats_before;
    configure_workload(0);
    configure_workload(1);
    ready_hold_low = 1'b1;
    allow_skip = '{1'b1, 1'b1};
    enable_path(0, 0);
    enable_path(1, 1);
    expect_status(OVERFLOW, 0, -1, 0, 64'd0, 1'b0, "path 0 overflow", 1'b0, 1'b1);
    expect_status(OVERFLOW, 1, -1, 0, 64'd0, 1'b0, "path 1 overflow", 1'b0, 1'b1);
    cfg_sync();

    // Short packets fill both banks of each path. Each takes 3 FIFO words
    // against 34 for a full one, so many more are needed than banks hold.
    wait_index(enable_index[1] + START_MARGIN + START_ALIGN + CONTROL_DELAY);
    note("flushing both paths with the output stalled");
    flush_both(72);
    ready_hold_low = 1'b0;
    note("output released");

    // The flushes filled the bank that the writer was in while the reader
    // was held in the other. The reader takes the full bank once it has
    // copied its own, so a stall after 20 more beats of path 1 holds it in
    // the full bank, and more flushes fill the other bank as well. Every
    // slot of both banks of path 1 is then read back.
    beats_before = sample_beats[1];
    while (sample_beats[1] < beats_before + 20) @(posedge clk_bb);
    ready_hold_low = 1'b1;
    note("output stalled again, flushing both paths");
    flush_both(24);
    ready_hold_low = 1'b0;
    note("output released again");

    // two whole packets of each path after the flushes, then the drop counts
    for (int path = 0; path < 2; path++) begin
      int found;
      wait_start(path);
      while (cursor[path] < model_time[path].size() &&
             start_index[path] + longint'(model_time[path][cursor[path]] >> 16) <
             cut_index[path][cut_index[path].size() - 1] + 4300) begin
        // A packet reaches the bench about one packet time after its last sample.
        if (adc_now() > cut_index[path][cut_index[path].size() - 1] + 4300 + 4096)
          fail($sformatf("path %0d: reference sample %0d never arrived after the output was released", path,
                         cursor[path]));
        @(posedge clk_bb);
      end
      if (cursor[path] >= model_time[path].size())
        fail($sformatf("%s ends before two whole packets followed the flushes", model_name[path]));
      if (seq_skipped[path] == 0) fail($sformatf("no packet of path %0d was dropped, the banks never filled", path));
      found = last_status(OVERFLOW, path);
      if (found < 0 || longint'(received[found].value) != longint'(seq_skipped[path]))
        fail($sformatf("path %0d: OVERFLOW reports %0d dropped packets, the sequence numbers skipped %0d", path,
                       found < 0 ? 0 : received[found].value, seq_skipped[path]));
      note($sformatf("path %0d dropped %0d packets", path, seq_skipped[path]));
    end
  endtask

  task automatic run_adc_reset();
    logic [31:0] beats [$];
    logic [31:0] decoy;
    int found;
    int beats_before;
    int headers;
    configure_workload(0);
    configure_workload(1);
    enable_path(0, 0);
    enable_path(1, 1);
    wait_packets(0, 1);
    wait_packets(1, 1);

    // let published packets wait, then stall every other cycle
    ready_hold_low = 1'b1;
    wait_index(adc_now() + 2500);
    ready_mask = 16'hAAAA;
    ready_hold_low = 1'b0;
    headers = sample_headers;
    while (sample_headers == headers) @(posedge clk_bb);
    note("sample packet under way, starting a coefficient load");

    // Data beats read as STATUS_REQUEST writes, so a receiver that
    // resumes inside the cut packet gives itself away.
    decoy = header_word(TYPE_REGISTER, 0, 0, REG_STATUS_REQUEST, 8'hEE, 0);
    beats_before = cfg_beats_accepted;
    expect_status(RESET_DONE, -1, -1, 0, 64'd0, 1'b0, "after the adc reset");
    beats.push_back(header_word(TYPE_COEF, 0, 0, 8'h00, new_tag(), 7));
    for (int pair = 0; pair < 8; pair++) beats.push_back(decoy);
    post(beats, -1, 1'b0);
    while (cfg_beats_accepted < beats_before + 3) @(posedge clk_bb);
    #0.37;
    if (packet_beats.size() == 0) fail("the sample packet ended before the reset could cut it");
    stale_after[0] = $realtime + 10 * 2.0;
    stale_after[1] = $realtime + 10 * 2.0;
    adc_reset_pulse(100);
    cfg_sync();
    note("cut configuration packet drained");
    while (packet_beats.size() > 0 || header_pending) @(posedge clk_bb);
    live = '{1'b0, 1'b0};
    ready_mask = 16'hFFFF;

    configure_workload(0);
    configure_workload(1);
    enable_path(0, 0);
    enable_path(1, 1);
    wait_packets(0, 2);
    wait_packets(1, 2);
    found = last_status(RESET_DONE, -1);
    if (received[found].value < 1 || received[found].value > 4)
      fail($sformatf("RESET_DONE reports %0d lost packets, at least 1 was waiting", received[found].value));
    note($sformatf("RESET_DONE reports %0d lost packets", received[found].value));
  endtask

  task automatic run_bb_reset();
    longint start;
    logic [7:0] lost_tag;
    logic [7:0] resent_tag;
    int found;
    configure_workload(0);
    configure_workload(1);
    set_leads();
    enable_path(0, 0);
    enable_path(1, 1);
    wait_start(0);
    start = start_index[0];

    // one window that ends inside the reset, one that outlives it
    lost_tag = new_tag();
    resent_tag = new_tag();
    add_window(0, start + 5400, 256);
    add_window(0, start + 5700, 1000);
    expect_rf(0, 1, 2, lost_tag, 256, start + 5400, 32'd0, 1'b0, 1'b1);
    expect_rf(0, 1, 2, resent_tag, 1000, start + 5700, 32'd0, 1'b0);
    expect_status(RF_LOST, 0, lost_tag, 0, 64'(start + 5400), 1'b1, "window ended in the reset");
    expect_status(RF_RESENT, 0, resent_tag, 0, 64'(start + 5700), 1'b1, "window still open");
    expect_status(OVERFLOW, 0, -1, 0, 64'd0, 1'b0, "path 0 overflow", 1'b1, 1'b1);
    send_window(1, 0, 2, lost_tag, 0, start + 5400, 32'd0, 256, start + 9000);
    send_window(1, 0, 2, resent_tag, 0, start + 5700, 32'd0, 1000, start + 9000);

    wait_index(start + 2600);
    write_register(1, REG_PATH_ENABLE, 0);
    wait_drained(1);
    wait_index(start + 3900);
    ready_hold_low = 1'b1;
    note("output stalled");
    wait_index(start + 4800);
    out_tready = 1'b0;
    bb_rst_n = 1'b0;
    allow_skip[0] = 1'b1;
    note("bb_rst_n asserted");
    wait_index(start + 5800);
    @(negedge clk_bb);
    bb_rst_n = 1'b1;
    ready_hold_low = 1'b0;
    note("bb_rst_n released");
    request_status(0, 1'b1, 64'd0, 1'b0);

    while (rf_outstanding()) @(posedge clk_bb);

    // A second reset after the resent request was accepted has nothing to
    // send again or report lost.
    wait_index(start + 7000);
    out_tready = 1'b0;
    bb_rst_n = 1'b0;
    note("bb_rst_n asserted again");
    wait_index(start + 7100);
    @(negedge clk_bb);
    bb_rst_n = 1'b1;
    note("bb_rst_n released");
    status_barrier(0, 1'b1);

    while (cursor[0] < model_time[0].size() && longint'(model_time[0][cursor[0]] >> 16) < 10000) @(posedge clk_bb);
    found = last_status(STATUS_REPORT, 0);
    if (found >= 0 && received[found].value > 64'(seq_skipped[0]))
      fail($sformatf("STATUS_REPORT counts %0d dropped packets, only %0d sequence numbers were skipped",
                     received[found].value, seq_skipped[0]));
    found = last_status(OVERFLOW, 0);
    if (found >= 0 && received[found].value > 64'(seq_skipped[0]))
      fail($sformatf("OVERFLOW counts %0d dropped packets, only %0d sequence numbers were skipped",
                     received[found].value, seq_skipped[0]));
  endtask

  task automatic run_errors();
    logic [7:0] tag;
    logic [31:0] beats [$];
    longint now_index;
    configure_workload(0);

    // out-of-range values on a stopped path
    write_refused(0, REG_CIC_FACTOR, 9, "CIC_FACTOR 9");
    write_refused(0, REG_CIC_FACTOR, 0, "CIC_FACTOR 0");
    write_refused(0, REG_FIR_DECIMATION, 0, "FIR_DECIMATION 0");
    write_refused(0, REG_FIR_TAPS, 33, "odd FIR_TAPS");
    write_refused(0, REG_FIR_TAPS, 34, "FIR_TAPS 34");
    write_refused(0, REG_COEF_SET, 32, "COEF_SET 32");
    write_refused(0, REG_FARROW_RATIO, 65535, "FARROW_RATIO below 1");
    write_refused(0, REG_FARROW_RATIO, 131072, "FARROW_RATIO 2");
    write_refused(0, REG_MIN_LEAD, 8448, "MIN_LEAD not above RF_LEAD + 256");
    write_refused(0, REG_RF_LEAD, 16128, "RF_LEAD too close to MIN_LEAD");
    write_refused(0, REG_RF_LEAD, 511, "RF_LEAD below 512");
    write_refused(0, 8'h0A, 1, "unknown address");

    // malformed packets, each harmful had it been executed
    tag = new_tag();
    beats = '{32'h5000_0000 | (32'(tag) << 8), 32'd0};
    expect_status(MALFORMED, 0, tag, 0, 64'(beats[0]), 1'b1, "unknown type");
    post(beats, -1, 1'b0);
    tag = new_tag();
    beats = '{header_word(TYPE_REGISTER, 0, 0, REG_GAIN, tag, 0)};
    expect_status(MALFORMED, 0, tag, 0, 64'(beats[0]), 1'b1, "early cfg_tlast");
    post(beats, -1, 1'b0);
    tag = new_tag();
    beats = '{header_word(TYPE_REGISTER, 0, 0, REG_GAIN, tag, 0), 32'd0, 32'd0};
    expect_status(MALFORMED, 0, tag, 0, 64'(beats[0]), 1'b1, "late cfg_tlast");
    post(beats, -1, 1'b0);
    tag = new_tag();
    beats = '{header_word(TYPE_COEF, 0, 0, 8'h00, tag, 0)};
    for (int pair = 0; pair < 7; pair++) beats.push_back({coef_table[1][2 * pair + 1], coef_table[1][2 * pair]});
    expect_status(MALFORMED, 0, tag, 0, 64'(beats[0]), 1'b1, "short coefficient load");
    post(beats, -1, 1'b0);
    tag = new_tag();
    beats = '{header_word(TYPE_GAP, 0, 7, 8'h00, tag, 0), 32'd0, 32'd0, 32'd100, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'd0};
    expect_status(MALFORMED, 0, tag, 0, 64'(beats[0]), 1'b1, "long gap");
    post(beats, -1, 1'b0);

    // reserved header bits are ignored
    post('{header_word(TYPE_REGISTER, 0, 0, REG_GAIN, new_tag(), 0) | 32'h0000_00E0, 32'd4096});

    enable_path(0, 0);

    // settings that only a stopped path takes
    write_refused(0, REG_NCO_FREQ, FREQ_2, "NCO_FREQ while running");
    write_refused(0, REG_CIC_FACTOR, 2, "CIC_FACTOR while running");
    write_refused(0, REG_FIR_DECIMATION, 2, "FIR_DECIMATION while running");
    write_refused(0, REG_FIR_TAPS, 16, "FIR_TAPS while running");
    write_refused(0, REG_COEF_SET, 3, "COEF_SET while running");

    // R x D x ratio below 8
    configure(1, FREQ_1, 1, 1, 0, 65536);
    write_refused(1, REG_PATH_ENABLE, 1, "enable with R x D = 2");
    request_status(1, 1'b0, 64'd0, 1'b1);
    request_status(0, 1'b1, 64'd0, 1'b1);
    cfg_sync();

    // late requests
    tag = new_tag();
    now_index = adc_now();
    expect_status(LATE, 0, tag, 0, 64'(now_index + 1000), 1'b1, "retune inside MIN_LEAD");
    send_window(0, 0, 3, tag, 2, now_index + 1000, FREQ_2, 512, now_index + 5000);
    tag = new_tag();
    expect_status(LATE, 1, tag, 0, 64'(now_index / 2), 1'b1, "gap in the past");
    send_window(1, 1, 3, tag, 0, now_index / 2, 32'd0, 100, now_index + 5000);

    // a fifth window on one path
    for (int window = 0; window < 5; window++) begin
      longint start = now_index + 200000 + window * 10000;
      tag = new_tag();
      if (window == 4) expect_status(TABLE_FULL, 0, tag, 0, 64'(start), 1'b1, "fifth window");
      send_window(1, 0, 0, tag, 0, start, 32'd0, 100, start + 5000);
    end
    wait_packets(0, 3);
  endtask

  task automatic run_restart();
    int reports;
    configure_workload(0);
    enable_path(0, 0);
    wait_start(0);
    wait_index(start_index[0] + 5000);
    write_register(0, REG_PATH_ENABLE, 0);
    wait_drained(0);

    // restart with other settings
    configure(0, FREQ_0, 2, 2, 1, 65536);
    enable_path(0, 1);
    wait_packets(0, 2);
    write_register(0, REG_PATH_ENABLE, 0);
    wait_drained(0);

    // Reset with both paths idle, right after a status packet, which must
    // not keep the status FIFO from being cleared.
    status_barrier(0, 1'b0);
    expect_status(RESET_DONE, -1, -1, 0, 64'd0, 1'b1, "reset of idle paths");
    reports = received.size();
    adc_reset_pulse(100);
    while (last_status(RESET_DONE, -1) < reports && adc_now() < RESET_REPORT_DELAY) @(posedge clk_bb);
    if (last_status(RESET_DONE, -1) < reports)
      fail($sformatf("no RESET_DONE within %0d samples of the adc reset", RESET_REPORT_DELAY));
    configure_workload(0);
    enable_path(0, 0);
    wait_packets(0, 2);
  endtask

  task automatic run_flush_ratio();
    longint start;
    longint low;
    longint high;
    longint aim;
    // Enable where the start sample is certain, because the first packet
    // arrives too late to place the calibration flushes.
    configure_workload(0);
    cfg_sync();
    while ((adc_now() + START_MARGIN) % START_ALIGN > START_ALIGN - START_MARGIN - CONTROL_DELAY)
      @(posedge clk_bb);
    enable_path(0, 0);
    cfg_sync();
    start = (enable_index[0] + START_MARGIN + START_ALIGN - 1) / START_ALIGN * START_ALIGN;

    // Measure the delay from an accepted FLUSH to the output it splits,
    // with flushes at spread phases of the 32-sample output grid. They
    // all fall in packet 0, late enough that its next natural start lies
    // beyond output 100, where the reference splits.
    for (int flush = 0; flush < 6; flush++) begin
      post('{header_word(TYPE_REGISTER, 0, 0, REG_FLUSH, new_tag(), 0), 32'd0}, start + 1200 + 105 * flush);
      cfg_sync();
    end
    while (cut_split[0][5] < 0 && adc_now() < start + 3000) @(posedge clk_bb);
    low = -1000000;
    high = 1000000;
    for (int flush = 0; flush < 6; flush++) begin
      longint accepted = cut_index[0][flush] - start;
      longint split = cut_split[0][flush];
      if (split < 0) fail($sformatf("calibration flush %0d split no packet", flush));
      // split at FIR output q: 32q - 17 <= accepted + delay < 32q + 15
      if (32 * split - 17 - accepted > low) low = 32 * split - 17 - accepted;
      if (32 * split + 15 - accepted < high) high = 32 * split + 15 - accepted;
    end
    if (low >= high) fail($sformatf("calibration flushes disagree on the flush delay: %0d to %0d", low, high));
    note($sformatf("flush taken %0d to %0d samples after it is accepted", low, high));

    // ratio first, then a flush between FIR outputs 99 and 100 (Farrow outputs 198 and 200)
    write_register(0, REG_FARROW_RATIO, 70000);
    cfg_sync();
    aim = start + 3199 - (low + high) / 2 - 1;
    if (adc_now() >= aim) fail("no time left to place the flush between outputs 99 and 100");
    post('{header_word(TYPE_REGISTER, 0, 0, REG_FLUSH, new_tag(), 0), 32'd0}, aim);
    cfg_sync();
    note("FARROW_RATIO 70000 written and path 0 flushed");
    while (cursor[0] < model_value[0].size() - PACKET_SAMPLES) @(posedge clk_bb);
    if (start_index[0] != start) fail($sformatf("path 0 started at %0d, %0d was assumed", start_index[0], start));
  endtask

  // run plans
  function automatic void plan(string first, int first_need, string second, int second_need, longint cycles);
    slot_name = '{first, second};
    slot_need = '{first_need, second_need};
    watchdog_cycles = cycles;
  endfunction

  always @(posedge clk_adc)
    if (watchdog_cycles > 0 && adc_cycles > watchdog_cycles)
      fail($sformatf("watchdog: run %s still open after %0d clk_adc cycles (path 0 compared %0d packets, path 1 %0d)",
                     test_name, watchdog_cycles, compared[0], compared[1]));

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    case (test_name)
      "workload": plan("workload_p0", 6, "workload_p1", 6, 40000);
      "rates": plan("rates_p0", 3, "rates_p1", 3, 25000);
      "fractional": plan("fractional_p0", 5, "fractional_p1", 5, 25000);
      "retune": plan("retune_p0", 8, "retune_p1", 8, 45000);
      "collisions": plan("collisions_p0", 17, "collisions_p1", 16, 70000);
      "coefficients": plan("coefficients_p0", 8, "", 0, 45000);
      "backpressure": plan("workload_p0", 6, "workload_p1", 3, 40000);
      "adc_reset": plan("workload_p0", 3, "workload_p1", 3, 40000);
      "bb_reset": plan("workload_p0", 4, "workload_p1", 2, 40000);
      "errors": plan("workload_p0", 3, "", 0, 30000);
      "restart": plan("workload_p0", 3, "restart_p0", 2, 50000);
      "flush_ratio": plan("flush_ratio_p0", 6, "", 0, 40000);
      default: begin
        $display("BENCH FAIL: unknown run %s", test_name);
        $error("unknown run %s", test_name);
        $finish;
      end
    endcase
    $display("run %s, clk_adc period %0.6f ns, vectors in %s", test_name, period_ns, cases_dir);
    load_files();
    power_on();
    case (test_name)
      "workload": run_workload();
      "rates": run_rates();
      "fractional": run_fractional();
      "retune": run_retune();
      "collisions": run_collisions();
      "coefficients": run_coefficients();
      "backpressure": run_backpressure();
      "adc_reset": run_adc_reset();
      "bb_reset": run_bb_reset();
      "errors": run_errors();
      "restart": run_restart();
      "flush_ratio": run_flush_ratio();
      default: ;
    endcase

    // every expected status and RF request
    while (packet_beats.size() > 0) @(posedge clk_bb);
    foreach (wanted[index])
      if (!wanted[index].seen && !wanted[index].optional)
        fail($sformatf("status %02h (%s) never arrived", wanted[index].code, wanted[index].what));
    foreach (wanted_rf[index])
      if (!wanted_rf[index].seen && !wanted_rf[index].forbidden)
        fail($sformatf("RF request for path %0d window at %0d never arrived", wanted_rf[index].path,
                       wanted_rf[index].start));
    $display("BENCH PASS");
    $finish;
  end

endmodule
