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

  // Retune words of the retune run, as model/make_cases.py gives them. They are
  // not multiples of 2^22, so that bits 0 to 21 of a retune word reach the samples.
  localparam logic [31:0] RETUNE_WORD [2] = '{(32'd122 << 22) | 32'h08_B96C, (32'd122 << 22) | 32'h17_1B90};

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

  // clk_bb edges of a pin reset before the port levels are checked; the pins close the ports at once
  localparam int BB_RESET_GRACE = 0;
  localparam int ADC_RESET_GRACE = 0;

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
  logic [79:0] eviction_status [$];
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
    if (test_name == "rates") begin
      names.push_back("evictions_statuses");
      digits.push_back(20);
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
        20: begin
          if (file_lines.size() == 0) fail($sformatf("%s holds no status", name));
          foreach (file_lines[index]) eviction_status.push_back(file_lines[index][79:0]);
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
      if (cfg_current[0][31:28] == TYPE_COEF) coef_busy_until[int'(cfg_current[0][27])] = adc_now() + CONTROL_DELAY;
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
          gates_enabled(path);
          note($sformatf("path %0d enabled, compared against %s", path, model_name[path]));
        end else begin
          disable_index[path] = cfg_accept_index;
          closing[path] = 1'b1;
          gates_disabled(path);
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
    gates_drained(path, GATE_SETTLE);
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
    // The clk_bb side starts only a whole packet, so it never waits for a word inside one.
    if (packet_beats.size() > 0 && !out_tvalid)
      fail($sformatf("out_tvalid fell after beat %0d of a packet with header %h", packet_beats.size() - 1,
                     packet_beats[0]));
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

  // clock gate checks
  // The gate model counts the edges at each gate output by instance name, so
  // the bench names no signal inside the design. The gate netlists take their
  // cells from Liberty and hold no model, so the checks skip them.
  localparam longint GATE_WINDOW = 64;
  localparam int GATE_KINDS = 5;
  localparam longint QUIET_END = 320;

  // Bounds in samples. A gate follows its enable register within a few clk_q
  // cycles, and the FIFO flush handshake takes a few cycles of each clock.
  localparam longint GATE_SETTLE = 16;
  localparam longint FLUSH_DELAY = 128;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF;

  string gate_kind [GATE_KINDS] = '{"adc", "h", "q", "cap", "coef"};
  longint gate_rate [GATE_KINDS] = '{1, 2, 4, 4, 2};
  int path_gate [2][GATE_KINDS];
  int divider_gate [2];
  bit gates_found = 1'b0;
  longint gate_before [$];
  bit gate_window_open = 1'b0;
  longint gate_window_start = 0;
  int idle_windows = 0;
  int running_windows = 0;

  // what each path's gates must do, in samples since the last adc reset
  bit gate_run [2] = '{0, 0};
  longint run_from [2] = '{NEVER, NEVER};
  longint core_quiet_from [2] = '{0, 0};
  longint cap_quiet_from [2] = '{0, 0};
  longint coef_quiet_from [2] = '{0, 0};
  longint coef_busy_until [2] = '{0, 0};
  longint bb_busy_until = 0;

  task automatic find_gate(input string gate, output int found);
    string suffix = {"u_clock_gen.", gate, ".u_icg"};
    found = -1;
    foreach (clock_gate_edges::names[index]) begin
      string name = clock_gate_edges::names[index];
      if (name.len() >= suffix.len() && name.substr(name.len() - suffix.len(), name.len() - 1) == suffix) begin
        if (found >= 0) fail($sformatf("clock gate %s is found twice, so the gate checks cannot run", gate));
        found = index;
      end
    end
    if (found < 0) fail($sformatf("clock gate %s is not found, so the gate checks cannot run", gate));
  endtask

  task automatic find_gates();
    if (clock_gate_edges::names.size() == 0) begin
      note("no clock gate model in this build, so the clock gate checks do not run");
      return;
    end
    for (int path = 0; path < 2; path++)
      for (int kind = 0; kind < GATE_KINDS; kind++)
        find_gate($sformatf("u_gate_%s_p%0d", gate_kind[kind], path), path_gate[path][kind]);
    find_gate("u_gate_h", divider_gate[0]);
    find_gate("u_gate_q", divider_gate[1]);
    gates_found = 1'b1;
    note($sformatf("clock gate checks on 12 of %0d gates", clock_gate_edges::names.size()));
  endtask

  function automatic void gates_reset_released();
    for (int path = 0; path < 2; path++) begin
      gate_run[path] = 1'b0;
      run_from[path] = NEVER;
      core_quiet_from[path] = GATE_SETTLE;
      coef_quiet_from[path] = GATE_SETTLE;
      cap_quiet_from[path] = live[path] ? NEVER : FLUSH_DELAY;
      coef_busy_until[path] = 0;
    end
    bb_busy_until = 0;
  endfunction

  function automatic void gates_enabled(int path);
    gate_run[path] = 1'b1;
    run_from[path] = cfg_accept_index + CONTROL_DELAY + GATE_SETTLE;
  endfunction

  function automatic void gates_disabled(int path);
    gate_run[path] = 1'b0;
    core_quiet_from[path] = cfg_accept_index + CONTROL_DELAY + GATE_SETTLE;
    coef_quiet_from[path] = core_quiet_from[path];
    cap_quiet_from[path] = NEVER;
  endfunction

  function automatic void gates_drained(int path, longint delay);
    cap_quiet_from[path] = adc_now() + delay;
  endfunction

  task automatic expect_edges(input int gate, input string name, input longint wanted, input string why);
    longint passed = clock_gate_edges::counts[gate] - gate_before[gate];
    if (passed != wanted)
      fail($sformatf("clock gate %s passed %0d edges in samples %0d to %0d, %0d expected %s", name, passed,
                     gate_window_start, adc_now() - 1, wanted, why));
  endtask

  task automatic check_gate_window();
    longint start = gate_window_start;
    expect_edges(divider_gate[0], "u_gate_h", GATE_WINDOW / 2, "from the divider");
    expect_edges(divider_gate[1], "u_gate_q", GATE_WINDOW / 4, "from the divider");
    for (int path = 0; path < 2; path++) begin
      if (gate_run[path] && run_from[path] <= start) begin
        for (int kind = 0; kind < GATE_KINDS; kind++)
          expect_edges(path_gate[path][kind], $sformatf("u_gate_%s_p%0d", gate_kind[kind], path),
                       GATE_WINDOW / gate_rate[kind], "while the path runs");
        running_windows++;
      end
      if (gate_run[path] || core_quiet_from[path] > start) continue;
      for (int kind = 0; kind < 3; kind++)
        expect_edges(path_gate[path][kind], $sformatf("u_gate_%s_p%0d", gate_kind[kind], path), 0,
                     "on an idle path");
      if (cap_quiet_from[path] <= start && bb_busy_until <= start)
        expect_edges(path_gate[path][3], $sformatf("u_gate_cap_p%0d", path), 0,
                     "on an idle path with every packet sent and no clk_bb reset");
      if (coef_quiet_from[path] <= start && coef_busy_until[path] <= start)
        expect_edges(path_gate[path][4], $sformatf("u_gate_coef_p%0d", path), 0,
                     "on an idle path with no coefficient load");
      idle_windows++;
    end
  endtask

  // count edges in windows between falling clk_adc edges, while adc_rst_n is high
  always @(negedge clk_adc) begin
    if (!adc_rst_n || !gates_found) begin
      gate_window_open = 1'b0;
    end else if (adc_now() >= 0 && adc_now() % GATE_WINDOW == 0) begin
      if (gate_window_open) check_gate_window();
      gate_before = clock_gate_edges::counts;
      gate_window_start = adc_now();
      gate_window_open = 1'b1;
    end
  end

  always @(posedge clk_adc)
    if (adc_rst_n && !bb_rst_n) bb_busy_until = adc_now() + FLUSH_DELAY;

  // Every gated clock edge is a clk_adc edge, so no count moves while clk_adc is high.
  longint gate_high [$];

  always @(posedge clk_adc) begin
    #(period_ns / 4.0);
    gate_high = clock_gate_edges::counts;
  end

  always @(negedge clk_adc) begin
    #(period_ns / 4.0);
    if (gates_found) begin
      for (int path = 0; path < 2; path++)
        for (int kind = 0; kind < GATE_KINDS; kind++)
          if (clock_gate_edges::counts[path_gate[path][kind]] != gate_high[path_gate[path][kind]])
            fail($sformatf("clock gate u_gate_%s_p%0d has an edge between clk_adc edges", gate_kind[kind], path));
      foreach (divider_gate[index])
        if (clock_gate_edges::counts[divider_gate[index]] != gate_high[divider_gate[index]])
          fail($sformatf("divider gate %0d has an edge between clk_adc edges", index));
    end
  end

  // resets
  int power_on_status = 0;

  task automatic power_on();
    adc_rst_n = 1'b0;
    bb_rst_n = 1'b0;
    reset_settings();
    find_gates();
    repeat (64) @(posedge clk_adc);
    monitor_on = 1'b1;
    @(negedge clk_bb);
    bb_rst_n = 1'b1;
    repeat (4) @(posedge clk_bb);
    @(negedge clk_adc);
    adc_rst_n = 1'b1;
    gates_reset_released();
    power_on_status = wanted.size();
    expect_status(RESET_DONE, -1, -1, 0, 64'd0, 1'b1, "power-on reset", 1'b1);
    note("resets released");

    // offer a packet in the first cycle after the reset
    request_status(0, 1'b0, 64'd0, 1'b1);

    // hold the configuration while every path gate is checked closed
    while (adc_now() < QUIET_END) @(posedge clk_bb);
    if (gates_found) begin
      if (idle_windows == 0) fail("no clock gate window was checked after the power-on reset");
      note($sformatf("clock gates of both idle paths closed after the power-on reset (%0d windows)", idle_windows));
    end
  endtask

  // Assert on a falling clk_bb edge, so that the level checks never sample the pin in the step in which it moves
  task automatic adc_reset_pulse(input int cycles);
    wanted[power_on_status].seen = 1'b1;
    @(negedge clk_bb);
    adc_rst_n = 1'b0;
    note("adc_rst_n asserted");
    repeat (cycles) @(posedge clk_adc);
    @(negedge clk_adc);
    adc_rst_n = 1'b1;
    gates_reset_released();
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

  // Gap requests that evict each other, as model/make_cases.py gives them, from the time the first is sent.
  // Path 0's four gaps are held at priority 1 and path 1's take their place at rising priorities, so that
  // held windows lose 35 times and the table's loser queue passes every row. The windows lie far beyond the
  // run, so only the MOVED and REFUSED statuses show, and evictions_statuses.hex gives each in order.
  localparam int EVICTIONS = 8;

  task automatic send_evictions();
    int paths [EVICTIONS] = '{0, 0, 0, 0, 1, 1, 1, 1};
    longint starts [EVICTIONS] = '{100000, 100200, 100400, 100600, 100000, 100700, 100300, 101500};
    longint durations [EVICTIONS] = '{100, 100, 100, 100, 700, 500, 1000, 800};
    int priorities [EVICTIONS] = '{1, 1, 1, 1, 3, 4, 5, 6};
    longint deadlines [EVICTIONS] = '{140000, 139000, 138000, 137000, 140000, 140000, 140000, 140000};
    logic [7:0] tags [EVICTIONS];
    longint base = adc_now();
    foreach (tags[request]) tags[request] = new_tag();
    foreach (eviction_status[index]) begin
      logic [7:0] code = eviction_status[index][79:72];
      int request = int'(eviction_status[index][71:64]);
      if (request >= EVICTIONS || (code != MOVED && code != REFUSED))
        fail($sformatf("evictions_statuses.hex line %0d names code %02h of request %0d", index + 1, code, request));
      expect_status(code, paths[request], tags[request], 0, 64'(base + longint'(eviction_status[index][63:0])), 1'b1,
                    $sformatf("eviction request %0d, status %0d", request, index));
    end
    for (int request = 0; request < EVICTIONS; request++)
      send_window(1, paths[request], priorities[request], tags[request], 0, base + starts[request], 32'd0,
                  durations[request], base + deadlines[request]);
  endtask

  task automatic run_rates();
    configure(0, FREQ_0, 1, 3, 1, 65536);
    configure(1, FREQ_1, 2, 2, 1, 65536);
    enable_path(0, 0);
    enable_path(1, 1);
    send_evictions();
    status_barrier(1, 1'b1);
    note($sformatf("%0d statuses of the eviction requests received", eviction_status.size()));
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
    load_coefficients(1, 3, 0);
    set_leads();
    enable_path(0, 0);
    enable_path(1, 1);
    erase_from_model = '{1'b1, 1'b1};
    erase_reference = '{1, 0};
    wait_start(0);
    start = start_index[0];
    tag = new_tag();
    expect_rf(0, 0, 3, tag, 512, start + 12288, RETUNE_WORD[0], 1'b1);
    add_window(0, start + 12288, 512);
    send_window(0, 0, 3, tag, 2, start + 12288, RETUNE_WORD[0], 512, start + 20000);

    // Load the retune's set of path 1 over other values while the FIR reads,
    // so that a word lost between reads shows after the retune.
    wait_start(1);
    start_path1 = start_index[1];
    load_coefficients(1, 3, 3);

    // path 1 retune, held in the second table entry
    tag = new_tag();
    expect_rf(1, 0, 3, tag, 512, start_path1 + 14500, RETUNE_WORD[1], 1'b1);
    add_window(1, start_path1 + 14500, 512);
    send_window(0, 1, 3, tag, 3, start_path1 + 14500, RETUNE_WORD[1], 512, start_path1 + 20000);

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
    note("load into the old set refused after the retune start");
    wait_index(start + 14600);
    load_coefficients(0, 5, 3, 1'b1);

    // Reload the old set with its own values at spread phases of the output grid, once the first new sample
    // has left the FIR. The set is free for good then, so every load must be accepted.
    for (int load = 0; load < 6; load++) begin
      load_coefficients(0, 0, 0);
      cfg_sync();
      wait_index(adc_now() + 5 + 3 * load);
    end
    note("old set reloaded six times after the retune");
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
    gates_drained(0, FLUSH_DELAY);
    gates_drained(1, FLUSH_DELAY);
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

  // Gaps of the bb_reset run, from S, in the order in which they are sent, which is the order of the
  // window table's entries. The RF request of each is sent while out is stalled and is still unaccepted
  // at a bb reset: path 0's gaps, in entries 0 to 3, at the first reset, and path 1's, in entries 4 to 7,
  // at the second. A gap that ends inside its reset is reported lost, the others are sent again, so every
  // entry of the table holds a sent request at a clk_bb reset.
  localparam int BB_GAPS = 8;
  localparam longint BB_STALL [2] = '{3600, 6100};
  localparam longint BB_RESET_FROM [2] = '{4800, 7900};
  localparam longint BB_RESET_TO [2] = '{5800, 8300};

  task automatic stall_output(input longint from, input longint to);
    wait_index(from);
    ready_hold_low = 1'b1;
    note("output stalled");
    wait_index(to);
    ready_hold_low = 1'b0;
    note("output released");
  endtask

  task automatic bb_reset_window(input longint from, input longint to, input string which);
    wait_index(from);
    @(negedge clk_bb);
    out_tready = 1'b0;
    bb_rst_n = 1'b0;
    allow_skip[0] = 1'b1;
    note($sformatf("bb_rst_n asserted%s", which));
    wait_index(to);
    @(negedge clk_bb);
    bb_rst_n = 1'b1;
    ready_hold_low = 1'b0;
    note("bb_rst_n released");
  endtask

  task automatic run_bb_reset();
    longint start;
    int found;
    int gap_path [BB_GAPS] = '{0, 0, 0, 0, 1, 1, 1, 1};
    longint gap_start [BB_GAPS] = '{5400, 5700, 4700, 5000, 7200, 8000, 7500, 8720};
    longint gap_duration [BB_GAPS] = '{256, 1000, 250, 350, 250, 700, 450, 580};
    bit gap_resent [BB_GAPS];
    logic [7:0] gap_tag [BB_GAPS];
    configure_workload(0);
    configure_workload(1);
    set_leads();
    enable_path(0, 0);
    enable_path(1, 1);
    wait_start(0);
    start = start_index[0];

    for (int gap = 0; gap < BB_GAPS; gap++) begin
      int round = gap_path[gap];
      longint begins = start + gap_start[gap];
      gap_tag[gap] = new_tag();
      gap_resent[gap] = gap_start[gap] + gap_duration[gap] > BB_RESET_TO[round];
      if (gap_start[gap] - rf_lead <= BB_STALL[round] || gap_start[gap] - rf_lead >= BB_RESET_FROM[round] - 100)
        fail($sformatf("bb_reset gap %0d: its RF request is not sent between the stall and the reset", gap));
      add_window(gap_path[gap], begins, gap_duration[gap]);
      expect_rf(gap_path[gap], 1, 2, gap_tag[gap], gap_duration[gap], begins, 32'd0, 1'b0, !gap_resent[gap]);
      if (gap_resent[gap])
        expect_status(RF_RESENT, gap_path[gap], gap_tag[gap], 0, 64'(begins), 1'b1,
                      $sformatf("gap in entry %0d, still open", gap));
      else
        expect_status(RF_LOST, gap_path[gap], gap_tag[gap], 0, 64'(begins), 1'b1,
                      $sformatf("gap in entry %0d, ended in the reset", gap));
      send_window(1, gap_path[gap], 2, gap_tag[gap], 0, begins, 32'd0, gap_duration[gap], begins + 4000);
    end
    expect_status(OVERFLOW, 0, -1, 0, 64'd0, 1'b0, "path 0 overflow", 1'b1, 1'b1);

    wait_index(start + 2600);
    write_register(1, REG_PATH_ENABLE, 0);
    wait_drained(1);

    for (int round = 0; round < 2; round++) begin
      wait_index(start + BB_STALL[round]);
      ready_hold_low = 1'b1;
      note("output stalled");
      bb_reset_window(start + BB_RESET_FROM[round], start + BB_RESET_TO[round], round == 0 ? "" : " again");
      // the first cycle after the reset
      if (round == 0) request_status(0, 1'b1, 64'd0, 1'b0);

      // Every gap of the round is sent again or reported lost within the RF request delay of the
      // release, before the output stalls for the next round.
      for (int gap = 4 * round; gap < 4 * round + 4; gap++)
        while (last_status_tagged(gap_resent[gap] ? RF_RESENT : RF_LOST, gap_path[gap], gap_tag[gap]) < 0 ||
               (gap_resent[gap] && !rf_received(gap_path[gap], gap_tag[gap]))) begin
          if (adc_now() > start + BB_RESET_TO[round] + RF_DELAY)
            fail($sformatf("the gap in entry %0d (path %0d, tag %02h, %s) was not %s within %0d samples of the reset",
                           gap, gap_path[gap], gap_tag[gap], gap_resent[gap] ? "still open" : "ended in the reset",
                           gap_resent[gap] ? "sent again" : "reported lost", RF_DELAY));
          @(posedge clk_bb);
        end
      note($sformatf("gaps in entries %0d to %0d sent again or reported lost", 4 * round, 4 * round + 3));
    end

    // Nothing of the first round is sent again or reported lost at the second reset, because its
    // requests were accepted, and nothing more follows either reset.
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
    cfg_sync();

    // Stall the output, so that the status FIFO fills and the window table
    // has to hold its statuses while later packets wait.
    ready_hold_low = 1'b1;
    note("output stalled, statuses queue up");
    request_status(1, 1'b0, 64'd0, 1'b1);
    request_status(0, 1'b1, 64'd0, 1'b1);

    // late requests
    tag = new_tag();
    now_index = adc_now();
    expect_status(LATE, 0, tag, 0, 64'(now_index + 1000), 1'b1, "retune inside MIN_LEAD");
    send_window(0, 0, 3, tag, 2, now_index + 1000, FREQ_2, 512, now_index + 5000);
    tag = new_tag();
    expect_status(LATE, 1, tag, 0, 64'(now_index / 2), 1'b1, "gap in the past");
    send_window(1, 1, 3, tag, 0, now_index / 2, 32'd0, 100, now_index + 5000);
    write_refused(0, REG_GAIN, 70000, "GAIN above 16 bits, behind a table status");

    // a fifth window on one path
    for (int window = 0; window < 5; window++) begin
      longint start = now_index + 200000 + window * 10000;
      tag = new_tag();
      if (window == 4) expect_status(TABLE_FULL, 0, tag, 0, 64'(start), 1'b1, "fifth window");
      send_window(1, 0, 0, tag, 0, start, 32'd0, 100, start + 5000);
    end

    // a gap that loses to a held window and would pass its deadline
    tag = new_tag();
    send_window(1, 1, 7, tag, 0, now_index + 300000, 32'd0, 1000, now_index + 305000);
    tag = new_tag();
    expect_status(REFUSED, 1, tag, 0, 64'(now_index + 300100), 1'b1, "gap past its deadline");
    send_window(1, 1, 1, tag, 0, now_index + 300100, 32'd0, 100, now_index + 300200);
    wait_index(adc_now() + 800);
    ready_hold_low = 1'b0;
    note("output released");
    cfg_sync();
    wait_packets(0, 3);

    // statuses leave in the order of their packets
    begin
      int previous = 0;
      foreach (received[index]) begin
        if (received[index].tag == 0) continue;
        if (received[index].tag < previous)
          fail($sformatf("status %02h tag %02h arrived after tag %02h, out of the order of their packets",
                         received[index].code, received[index].tag, previous));
        previous = received[index].tag;
      end
    end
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
    // beyond output 100, where the reference splits. FLUSH has no bits, so
    // the valid FARROW_RATIO value that each write carries must change nothing.
    for (int flush = 0; flush < 6; flush++) begin
      post('{header_word(TYPE_REGISTER, 0, 0, REG_FLUSH, new_tag(), 0), 32'd70000}, start + 1200 + 105 * flush);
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

  // output headers in the order they leave, each with the clk_bb edge after which it was first offered
  logic [63:0] header_log [$];
  realtime header_log_offered [$];
  int order_beats_left = 0;
  bit order_offered = 1'b0;
  realtime order_offer_edge = 0;
  realtime order_last_edge = 0;

  // RF requests and statuses of before an adc reset that must not be offered after it
  int stale_keys [$];
  realtime stale_from = 0;

  function automatic int packet_key(logic [3:0] kind, int path, int tag);
    return (int'(kind) << 16) | (path << 8) | tag;
  endfunction

  function automatic int beats_of(logic [63:0] header);
    case (header[63:60])
      OUT_SAMPLE: return 2 + (int'(header[47:41]) + 1) / 2;
      OUT_STATUS: return 2;
      OUT_RF: return 3;
      default: return 1;
    endcase
  endfunction

  task automatic offered_header(input logic [63:0] header);
    int key = packet_key(header[63:60], int'(header[59]), int'(header[47:40]));
    if (stale_from <= 0 || order_offer_edge < stale_from || !(header[63:60] inside {OUT_STATUS, OUT_RF})) return;
    foreach (stale_keys[index])
      if (stale_keys[index] == key)
        fail($sformatf("%s path %0d tag %02h of before the adc reset at %0.3f ns first offered on out after it, header %h",
                       header[63:60] == OUT_RF ? "RF request" : "status packet", header[59], header[47:40],
                       stale_from, header));
  endtask

  always @(posedge clk_bb) begin
    if (!bb_rst_n) begin
      order_beats_left = 0;
      order_offered = 1'b0;
    end else if (out_tvalid === 1'b1) begin
      if (order_beats_left == 0 && !order_offered) begin
        order_offered = 1'b1;
        order_offer_edge = order_last_edge;
        offered_header(out_tdata);
      end
      if (out_tready === 1'b1) begin
        if (order_beats_left == 0) begin
          header_log.push_back(out_tdata);
          header_log_offered.push_back(order_offer_edge);
          order_beats_left = beats_of(out_tdata);
          order_offered = 1'b0;
        end
        order_beats_left--;
      end
    end
    order_last_edge = $realtime;
  end

  // port levels at every clk_bb edge of a pin reset, with no grace
  bit levels_checked = 1'b0;
  int bb_low_edges = 0;
  int adc_low_edges = 0;

  always @(posedge clk_bb) begin
    bb_low_edges = bb_rst_n ? 0 : bb_low_edges + 1;
    adc_low_edges = adc_rst_n ? 0 : adc_low_edges + 1;
    if (levels_checked && !bb_rst_n && (cfg_tready !== 1'b0 || out_tvalid !== 1'b0))
      fail($sformatf("clk_bb edge %0d of bb_rst_n low with cfg_tready %b and out_tvalid %b", bb_low_edges,
                     cfg_tready, out_tvalid));
    if (levels_checked && !adc_rst_n && cfg_tready !== 1'b0)
      fail($sformatf("clk_bb edge %0d of adc_rst_n low with cfg_tready %b", adc_low_edges, cfg_tready));
  end

  // reset pulses
  localparam realtime CLK_BB_PERIOD = 2.0;
  localparam realtime CLK_BB_RISE = 1.3;

  // A pin reset reaches the clk_bb side within about 14 clk_adc and 3 clk_bb cycles, so a sample packet
  // first offered this long after adc_rst_n falls is one that the reset should have cleared.
  localparam realtime ADC_RESET_REACH = 40.0;

  function automatic bit clear_of_bb_edge(realtime moment);
    realtime phase = moment - CLK_BB_RISE - CLK_BB_PERIOD * $floor((moment - CLK_BB_RISE) / CLK_BB_PERIOD);
    return phase >= 0.25 && phase <= CLK_BB_PERIOD - 0.25;
  endfunction

  // Release on a falling clk_adc edge at least 0.25 ns from a rising clk_bb edge, so that the level checks
  // never sample the pin in the step in which it moves.
  task automatic adc_reset_now(input int cycles);
    wanted[power_on_status].seen = 1'b1;
    adc_rst_n = 1'b0;
    stale_from = $realtime;
    note($sformatf("adc_rst_n asserted for %0d clk_adc cycles", cycles));
    repeat (cycles) @(posedge clk_adc);
    @(negedge clk_adc);
    while (!clear_of_bb_edge($realtime)) @(negedge clk_adc);
    adc_rst_n = 1'b1;
    gates_reset_released();
    reset_settings();
    note("adc_rst_n released");
  endtask

  task automatic bb_reset_cycles(input int cycles);
    @(negedge clk_bb);
    bb_rst_n = 1'b0;
    note($sformatf("bb_rst_n asserted for %0d clk_bb cycles", cycles));
    repeat (cycles) @(negedge clk_bb);
    bb_rst_n = 1'b1;
    note("bb_rst_n released");
  endtask

  task automatic wait_reset_done(input int reports, input string round);
    while (last_status(RESET_DONE, -1) < reports) begin
      if (adc_now() > RESET_REPORT_DELAY)
        fail($sformatf("%s: no RESET_DONE within %0d samples of the adc reset", round, RESET_REPORT_DELAY));
      @(posedge clk_bb);
    end
  endtask

  // Close both sessions once RESET_DONE shows that the readback FIFOs are cleared.
  task automatic close_sessions(input int reports, input string round);
    wait_reset_done(reports, round);
    while (packet_beats.size() > 0 || header_pending) @(posedge clk_bb);
    live = '{1'b0, 1'b0};
    gates_drained(0, FLUSH_DELAY);
    gates_drained(1, FLUSH_DELAY);
    window_path.delete();
    window_start.delete();
    window_end.delete();
  endtask

  task automatic wait_status_after(input int first, input logic [7:0] code, input int path, input logic [7:0] tag,
                                   input longint limit, input string what);
    forever begin
      for (int index = first; index < received.size(); index++)
        if (received[index].code == code && received[index].path == path && received[index].tag == tag) return;
      if (adc_now() > limit) fail($sformatf("%s: no status %02h for tag %02h by sample %0d", what, code, tag, limit));
      @(posedge clk_bb);
    end
  endtask

  function automatic logic [7:0] status_request_optional(int path, string what);
    logic [7:0] tag = new_tag();
    expect_status(STATUS_REPORT, path, tag, 0, 64'd0, 1'b1, what, 1'b1, 1'b0, 1);
    post('{header_word(TYPE_REGISTER, path, 0, REG_STATUS_REQUEST, tag, 0), 32'd0});
    return tag;
  endfunction

  function automatic logic [7:0] status_request_now(int path, bit enabled, string what);
    logic [7:0] tag = new_tag();
    expect_status(STATUS_REPORT, path, tag, longint'(enabled), 64'd0, 1'b1, what, 1'b0, 1'b0, 1);
    post('{header_word(TYPE_REGISTER, path, 0, REG_STATUS_REQUEST, tag, 0), 32'd0});
    return tag;
  endfunction

  // configuration packets waiting at a clk_bb reset
  localparam int BURST_PACKETS = 24;

  // Coefficient loads first, so that the control falls behind, then short packets, so that it takes a new
  // header every few cycles when the reset comes.
  function automatic void post_burst_packet(int index);
    int path = index % 2;
    logic [7:0] tag;
    if (index < 4) begin
      load_coefficients(path, 8 + index, index);
    end else if (index % 2 == 0) begin
      tag = new_tag();
      expect_status(WRITE_REFUSED, path, tag, longint'(REG_CIC_FACTOR), 64'd9, 1'b1, "CIC_FACTOR 9 in a burst", 1'b1);
      post('{header_word(TYPE_REGISTER, path, 0, REG_CIC_FACTOR, tag, 0), 32'd9}, -1, 1'b0);
    end else begin
      void'(status_request_optional(path, "status report in a burst"));
    end
  endfunction

  // Feed the burst back to back up to the given clk_bb cycle, then let the master finish its packet, so
  // that the reset falls between packets.
  task automatic cfg_burst(input int cycles);
    int sent = 0;
    for (int cycle = 0; cycle < cycles && sent < BURST_PACKETS; cycle++) begin
      if (cfg_queue.size() < 10) begin
        post_burst_packet(sent);
        sent++;
      end
      @(posedge clk_bb);
    end
    cfg_sync();
    note($sformatf("%0d burst packets taken whole", sent));
  endtask

  task automatic cfg_gap_request(input int path);
    logic [7:0] tag = new_tag();
    longint start = adc_now() + 1000000;
    send_window(1, path, 0, tag, 0, start, 32'd0, 100, start + 100000);
    cfg_sync();
    note($sformatf("gap request tag %02h taken whole", tag));
    wait_index(cfg_accept_index + 2);
  endtask

  // One burst, or one gap request when the burst length is 0, then bb_rst_n at a packet boundary. The
  // extra cycles move the reset against clk_q.
  task automatic cfg_reset_round(input int round, input int cycles, input int extra, input int width);
    logic [7:0] tags [4];
    int first;
    string what = $sformatf("round %0d", round);
    if (cycles > 0) cfg_burst(cycles);
    else cfg_gap_request(round % 2);
    repeat (extra) @(negedge clk_bb);
    bb_reset_cycles(width);
    first = received.size();
    for (int request = 0; request < 4; request++)
      tags[request] = status_request_now(request % 2, 1'b0, $sformatf("status report after the reset of %s", what));
    cfg_sync();
    for (int request = 0; request < 4; request++)
      wait_status_after(first, STATUS_REPORT, request % 2, tags[request], cfg_accept_index + 2000,
                        $sformatf("STATUS_REQUEST %0d after the bb reset of %s", request, what));
    note($sformatf("%s: every STATUS_REQUEST after the reset answered", what));
  endtask

  task automatic run_cfg_reset();
    int cycles [14] = '{5, 23, 58, 80, 110, 110, 110, 110, 150, 150, 150, 150, 0, 0};
    int widths [14] = '{3, 10, 4, 9, 5, 8, 6, 7, 3, 10, 4, 5, 3, 4};
    foreach (cycles[round]) cfg_reset_round(round, cycles[round], round % 4, widths[round]);

    // the block works on
    configure_workload(0);
    enable_path(0, 0);
    wait_packets(0, 2);
  endtask

  // adc resets racing the transmitter
  localparam longint WORKLOAD_PERIOD = 2048;

  function automatic int sample_headers_from(int first);
    for (int index = first; index < header_log.size(); index++)
      if (header_log[index][63:60] == OUT_SAMPLE) return index;
    return -1;
  endfunction

  function automatic logic [63:0] lost_so_far();
    int found = last_status(RESET_DONE, -1);
    return found < 0 ? 64'd0 : received[found].value;
  endfunction

  // RESET_DONE counts the lost packets since bb_rst_n, so its value never falls.
  task automatic race_settle(input int reports, input logic [63:0] lost_before, input string round);
    close_sessions(reports, round);
    if (lost_so_far() < lost_before)
      fail($sformatf("%s: RESET_DONE counts %0d lost packets, fewer than the %0d before", round, lost_so_far(),
                     lost_before));
    ready_mask = 16'hFFFF;
    ready_hold_low = 1'b0;
  endtask

  // A: path 0 alone with out idle, adc_rst_n just before its next packet is offered
  task automatic race_before_offer(input realtime lead, input int cycles);
    int first;
    int reports;
    logic [63:0] lost_before;
    realtime offered;
    string what = $sformatf("race A, %0.1f ns before the offer, %0d cycles", lead, cycles);
    configure_workload(0);
    first = header_log.size();
    enable_path(0, 0);
    wait_packets(0, 1);
    first = sample_headers_from(first);
    offered = header_log_offered[first] + real'(WORKLOAD_PERIOD) * period_ns;
    if ($realtime > offered - lead) fail($sformatf("%s: packet 1 is offered too soon to place the reset", what));
    #(offered - lead - $realtime);
    reports = received.size();
    lost_before = lost_so_far();
    expect_status(RESET_DONE, -1, -1, 0, 64'd0, 1'b0, what);
    stale_after[0] = $realtime + ADC_RESET_REACH;
    adc_reset_now(cycles);
    race_settle(reports, lost_before, what);
    note($sformatf("%s: path 0 sent %0d packets", what, compared[0]));
  endtask

  // B: both paths with a packet waiting, out released from a stall, and adc_rst_n after the release. The
  // extra cycles move the release against clk_q, so that the flush reaches the clk_bb side in every cycle
  // around the next header take.
  // C: a status packet goes ahead of the waiting sample packets, and adc_rst_n follows its first offer.
  task automatic race_after_release(input int extra, input realtime delay, input bit status_first, input int cycles);
    int reports;
    logic [63:0] lost_before;
    logic [7:0] tag;
    string what = $sformatf("race %s, %0d extra cycles, %0.1f ns after the %s", status_first ? "C" : "B", extra,
                            delay, status_first ? "status packet is offered" : "release");
    configure_workload(0);
    configure_workload(1);
    ready_hold_low = 1'b1;
    enable_path(0, 0);
    enable_path(1, 1);
    cfg_sync();
    wait_index(enable_index[1] + START_MARGIN + START_ALIGN + CONTROL_DELAY + WORKLOAD_PERIOD + 400);
    if (!out_tvalid || out_tdata[63:60] != OUT_SAMPLE) fail($sformatf("%s: no sample packet offered in the stall", what));
    if (status_first) begin
      tag = status_request_now(0, 1'b1, what);
      cfg_sync();
      wait_index(cfg_accept_index + 100);
    end
    repeat (extra + 1) @(negedge clk_bb);
    out_tready = 1'b1;
    ready_hold_low = 1'b0;
    if (status_first) begin
      do begin
        @(posedge clk_bb);
        if (adc_now() > cfg_accept_index + 1000) fail($sformatf("%s: the status packet was never offered", what));
      end while (!(out_tvalid && out_tdata[63:60] == OUT_STATUS && out_tdata[47:40] == tag));
    end
    #(delay);
    reports = received.size();
    lost_before = lost_so_far();
    expect_status(RESET_DONE, -1, -1, 0, 64'd0, 1'b0, what);
    stale_after[0] = $realtime + ADC_RESET_REACH;
    stale_after[1] = $realtime + ADC_RESET_REACH;
    adc_reset_now(cycles);
    race_settle(reports, lost_before, what);
    note($sformatf("%s: paths sent %0d and %0d packets", what, compared[0], compared[1]));
  endtask

  task automatic run_adc_reset_race();
    for (int step = 0; step <= 10; step++) race_before_offer(10.0 + step, 14 + step % 7);
    for (int phase = 0; phase < 16; phase++) race_after_release(phase % 8, 52.0 + 3.0 * (phase / 8), 1'b0, 14 + phase % 7);
    for (int phase = 0; phase < 8; phase++) race_after_release(phase, 4.0 + 8.0 * phase, 1'b1, 14 + phase % 7);

    // the block works on
    configure_workload(0);
    configure_workload(1);
    enable_path(0, 0);
    enable_path(1, 1);
    wait_packets(0, 2);
    wait_packets(1, 2);
    status_barrier(0, 1'b1);
  endtask

  // transmitter order around a stall and an adc reset
  localparam longint ORDER_STALL = 2200;
  localparam longint ORDER_DUE = 150;
  localparam longint ORDER_HOLD = 400;

  task automatic stall_when_idle();
    do @(negedge clk_bb); while (packet_beats.size() > 0 || out_tvalid);
    ready_hold_low = 1'b1;
  endtask

  // Stop out after the given beat of a 34-beat sample packet.
  task automatic stop_after_beat(input int beat, input longint limit, input string what);
    forever begin
      @(negedge clk_bb);
      if (packet_beats.size() == beat && packet_length == 34 && packet_beats[0][63:60] == OUT_SAMPLE) break;
      if (adc_now() > limit) fail($sformatf("%s: no sample packet reached beat %0d by sample %0d", what, beat, limit));
    end
    out_tready = 1'b0;
    ready_hold_low = 1'b1;
    note($sformatf("%s: out stopped after beat %0d of the path %0d packet seq %0d", what, beat,
                   packet_beats[0][59], packet_beats[0][58:48]));
  endtask

  // B: the RF request falls due while out is stopped near the end of a sample packet
  task automatic rf_after_stop(input int beat);
    logic [7:0] tag = new_tag();
    longint stall;
    longint due;
    longint stop;
    int held;
    string what = $sformatf("stop after beat %0d", beat);
    stall_when_idle();
    stall = adc_now();
    due = stall + ORDER_STALL + ORDER_DUE;
    add_window(1, due + rf_lead, 100);
    expect_rf(1, 1, 2, tag, 100, due + rf_lead, 32'd0, 1'b0);
    send_window(1, 1, 2, tag, 0, due + rf_lead, 32'd0, 100, due + rf_lead + 4000);
    wait_index(stall + ORDER_STALL);
    ready_mask = 16'hFFFF;
    ready_hold_low = 1'b0;
    stop_after_beat(beat, due - 30, what);
    stop = adc_now();
    held = header_log.size() - 1;
    wait_index(stop + ORDER_HOLD);
    ready_hold_low = 1'b0;
    while (header_log.size() < held + 2) begin
      if (adc_now() > stop + ORDER_HOLD + 1000) fail($sformatf("%s: nothing followed the stopped packet", what));
      @(posedge clk_bb);
    end
    if (header_log[held + 1][63:60] != OUT_RF || header_log[held + 1][47:40] != tag)
      fail($sformatf("%s: header %h followed the stopped packet, the RF request tag %02h was ready before it", what,
                     header_log[held + 1], tag));
    note($sformatf("%s: RF request tag %02h sent next", what, tag));
  endtask

  // A: out stopped with the RF request due and three beats of a sample packet left, then adc_rst_n
  task automatic rf_before_reset();
    logic [7:0] tag = new_tag();
    logic [7:0] status_tag;
    longint stall;
    longint due;
    int reports;
    string what = "adc reset with an RF request due";
    stall_when_idle();
    stall = adc_now();
    due = stall + ORDER_STALL;
    add_window(0, due + rf_lead, 100);
    stale_keys = '{packet_key(OUT_RF, 0, int'(tag))};
    send_window(1, 0, 2, tag, 0, due + rf_lead, 32'd0, 100, due + rf_lead + 4000);
    wait_index(due - 10);
    ready_mask = 16'h0001;
    ready_hold_low = 1'b0;
    wait_index(due + 60);
    status_tag = status_request_optional(1, what);
    stale_keys.push_back(packet_key(OUT_STATUS, 1, int'(status_tag)));
    stop_after_beat(31, due + 1500, what);
    reports = received.size();
    expect_status(RESET_DONE, -1, -1, 0, 64'd0, 1'b0, what);
    stale_after[0] = $realtime + ADC_RESET_REACH;
    stale_after[1] = $realtime + ADC_RESET_REACH;
    adc_reset_now(20);
    wait_index(100);
    ready_mask = 16'hFFFF;
    ready_hold_low = 1'b0;
    close_sessions(reports, what);
  endtask

  task automatic run_reset_order();
    configure_workload(0);
    configure_workload(1);
    set_leads();
    enable_path(0, 0);
    enable_path(1, 1);
    wait_start(0);
    wait_start(1);
    for (int beat = 31; beat <= 33; beat++) rf_after_stop(beat);
    rf_before_reset();

    // the block works on, and nothing of before the reset follows
    configure_workload(0);
    configure_workload(1);
    set_leads();
    enable_path(0, 0);
    enable_path(1, 1);
    wait_packets(0, 2);
    wait_packets(1, 2);
    status_barrier(1, 1'b1);
  endtask

  // port levels at short resets
  task automatic levels_adc(input int offset);
    int reports = received.size();
    logic [7:0] tag;
    string what = $sformatf("adc reset, STATUS_REQUEST %0d samples after the release", offset);
    expect_status(RESET_DONE, -1, -1, 0, 64'd0, 1'b1, what);
    @(negedge clk_bb);
    if (offset < 0) tag = status_request_now(0, 1'b0, what);
    adc_reset_now(15);
    if (offset >= 0) begin
      wait_index(offset);
      tag = status_request_now(0, 1'b0, what);
    end
    cfg_sync();
    wait_reset_done(reports, what);
    wait_status_after(reports, STATUS_REPORT, 0, tag, cfg_accept_index + 1000, what);
  endtask

  // B: a status packet offered with out stalled
  task automatic levels_bb_offered();
    logic [7:0] tag;
    int first;
    string what = "bb reset with a status packet offered";
    ready_hold_low = 1'b1;
    void'(status_request_optional(1, what));
    cfg_sync();
    while (!(out_tvalid && out_tdata[63:60] == OUT_STATUS)) begin
      if (adc_now() > cfg_accept_index + 1000) fail($sformatf("%s: the status packet was never offered", what));
      @(posedge clk_bb);
    end
    bb_reset_cycles(2);
    repeat (16) @(posedge clk_bb);
    ready_hold_low = 1'b0;
    first = received.size();
    tag = status_request_now(1, 1'b0, {what, ", afterwards"});
    cfg_sync();
    wait_status_after(first, STATUS_REPORT, 1, tag, cfg_accept_index + 1000, what);
  endtask

  // C: a STATUS_REQUEST whose first beat is offered from the release, or from the start of the reset
  task automatic levels_bb_request(input bit during);
    logic [7:0] tag = new_tag();
    int first = received.size();
    string what = $sformatf("bb reset, STATUS_REQUEST offered from the %s", during ? "assertion" : "release");
    expect_status(STATUS_REPORT, 0, tag, 0, 64'd0, 1'b1, what, 1'b0, 1'b0, 1);
    cfg_sync();
    @(negedge clk_bb);
    bb_rst_n = 1'b0;
    note("bb_rst_n asserted for 2 clk_bb cycles");
    if (during) offer_now('{header_word(TYPE_REGISTER, 0, 0, REG_STATUS_REQUEST, tag, 0), 32'd0});
    repeat (2) @(negedge clk_bb);
    bb_rst_n = 1'b1;
    note("bb_rst_n released");
    if (!during) offer_now('{header_word(TYPE_REGISTER, 0, 0, REG_STATUS_REQUEST, tag, 0), 32'd0});
    cfg_sync();
    wait_status_after(first, STATUS_REPORT, 0, tag, cfg_accept_index + 1000, what);
  endtask

  // Post a packet and drive its first beat at once, between clk_bb edges, ahead of the master.
  task automatic offer_now(input logic [31:0] beats [$]);
    post(beats);
    cfg_tdata = cfg_queue[0];
    cfg_tlast = cfg_queue_last[0];
    cfg_tvalid = 1'b1;
  endtask

  task automatic run_reset_levels();
    levels_checked = 1'b1;
    levels_adc(-1);
    levels_adc(0);
    levels_adc(8);
    levels_adc(16);
    levels_adc(24);
    levels_bb_offered();
    levels_bb_request(1'b0);
    levels_bb_request(1'b1);
    levels_bb_offered();

    // the block works on
    configure_workload(0);
    enable_path(0, 0);
    wait_packets(0, 2);
  endtask

  // Retunes staged close together and RF requests that reach out late
  localparam int SPACING_RATIO = 67174;

  function automatic void place_window(int path, int kind, longint start, longint duration, int set,
                                       logic [31:0] word, logic [7:0] tag, bit timed, bit forbidden);
    int priority_level = kind == 0 ? 3 : 2;
    expect_rf(path, kind, priority_level, tag, duration, start, kind == 0 ? word : 32'd0, timed, forbidden);
    add_window(path, start, duration);
    send_window(kind, path, priority_level, tag, set, start, word, duration, start + 4000);
  endfunction

  // wait until every reference sample before the moment has been compared
  task automatic wait_reference(input int path, input longint moment, input longint limit);
    while (cursor[path] < model_time[path].size() && longint'(model_time[path][cursor[path]] >> 16) < moment) begin
      if (adc_now() > start_index[path] + limit)
        fail($sformatf("path %0d: reference sample %0d (time %0d) not compared by sample %0d", path, cursor[path],
                       model_time[path][cursor[path]] >> 16, start_index[path] + limit));
      @(posedge clk_bb);
    end
    if (cursor[path] >= model_time[path].size())
      fail($sformatf("%s ends before time %0d", model_name[path], moment));
  endtask

  task automatic expect_split(input int path, input longint moment, input string label);
    int index = first_sample_from(path, moment);
    if (index < 0 || cursor[path] <= index)
      fail($sformatf("%s: path %0d samples after its start %0d were not compared", label, path, moment));
    if (!packet_begins(path, index))
      fail($sformatf("%s: no path %0d packet begins at time %0d, the first sample at or after its start %0d", label,
                     path, model_time[path][index] >> 16, moment));
    note($sformatf("%s: path %0d split at %0d", label, path, model_time[path][index] >> 16));
  endtask

  // wait for a window to be sent again or reported lost
  task automatic wait_resolved(input int path, input int tag, input bit resent, input longint from,
                               input longint allowance, input string label);
    while (last_status_tagged(resent ? RF_RESENT : RF_LOST, path, tag) < 0 || (resent && !rf_received(path, tag))) begin
      if (adc_now() > from + allowance)
        fail($sformatf("%s (path %0d, tag %02h) was not %s within %0d samples of sample %0d", label, path, tag,
                       resent ? "sent again with RF_RESENT" : "reported RF_LOST", allowance, from));
      @(posedge clk_bb);
    end
    note($sformatf("%s %s", label, resent ? "sent again" : "reported lost"));
  endtask

  // Place retunes, each from its path's own start and with settling 128, path 0's first. With wait_for_start,
  // each path's retunes wait until its start is known.
  task automatic place_retunes(input int paths [], input longint starts [], input int sets [],
                               input logic [31:0] words [], input bit wait_for_start);
    for (int path = 0; path < 2; path++) begin
      if (wait_for_start) wait_start(path);
      foreach (starts[retune])
        if (paths[retune] == path)
          place_window(path, 0, start_index[path] + starts[retune], 128, sets[retune], words[retune], new_tag(),
                       1'b1, 1'b0);
    end
  endtask

  task automatic run_retune_spacing();
    int paths [7] = '{0, 0, 0, 1, 1, 1, 1};
    longint starts [7] = '{5000, 5128, 5256, 9000, 9128, 9256, 9456};
    int sets [7] = '{4, 5, 6, 7, 8, 9, 10};
    logic [31:0] words [7] = '{(32'd122 << 22) | 32'h08_B96C, (32'd150 << 22) | 32'h12_34A5,
                               (32'd95 << 22) | 32'h2C_0F13, (32'd260 << 22) | 32'h05_A5A5,
                               (32'd230 << 22) | 32'h1B_3C2D, (32'd280 << 22) | 32'h0F_0E0D,
                               (32'd245 << 22) | 32'h31_ACE1};
    configure_workload(0);
    configure(1, FREQ_1, 5, 2, 0, SPACING_RATIO);
    foreach (sets[retune]) load_coefficients(paths[retune], sets[retune], sets[retune]);
    set_leads();
    enable_path(0, 0);
    enable_path(1, 1);
    erase_from_model = '{1'b1, 1'b1};
    erase_reference = '{1, 0};

    // retunes of each path 128 samples apart
    place_retunes(paths, starts, sets, words, 1'b1);
    wait_packets(0, 7);
    wait_packets(1, 6);
    foreach (starts[retune])
      expect_split(paths[retune], starts[retune], $sformatf("retune %0d at %0d", retune, starts[retune]));
  endtask

  // Path 1's gaps of retune_stall and rf_stall, due while out is stalled, fill the RF request FIFO.
  localparam longint STALL_GAP [4] = '{6000, 6300, 6600, 6900};
  localparam logic [31:0] STALL_WORD = (32'd122 << 22) | 32'h08_B96C;

  task automatic send_stall_gaps(input longint start, output logic [7:0] tags [4], output int rf_index [4]);
    foreach (STALL_GAP[gap]) begin
      tags[gap] = new_tag();
      rf_index[gap] = wanted_rf.size();
      expect_status(RF_LOST, 1, tags[gap], 0, 64'(start + STALL_GAP[gap]), 1'b1,
                    $sformatf("gap %0d, queued while out is stalled", gap), 1'b1);
      place_window(1, 1, start + STALL_GAP[gap], 200, 0, 32'd0, tags[gap], 1'b0, 1'b0);
    end
  endtask

  // A gap that ended while its RF request was queued is either sent or reported lost, never both.
  task automatic settle_stall_gaps(input logic [7:0] tags [4], input int rf_index [4]);
    foreach (tags[gap]) begin
      bit lost = last_status_tagged(RF_LOST, 1, tags[gap]) >= 0;
      if (lost && wanted_rf[rf_index[gap]].seen) fail($sformatf("gap %0d was both sent and reported lost", gap));
      if (lost) wanted_rf[rf_index[gap]].forbidden = 1'b1;
      note($sformatf("queued gap %0d %s", gap, lost ? "reported lost" :
                     wanted_rf[rf_index[gap]].seen ? "sent" : "not yet sent"));
    end
  endtask

  task automatic run_retune_stall();
    longint start;
    logic [7:0] gap_tag [4];
    int gap_rf [4];
    logic [7:0] second_tag;
    configure_workload(0);
    configure_workload(1);
    load_coefficients(0, 2, 2);
    load_coefficients(0, 3, 3);
    write_register(0, REG_RF_LEAD, 600);
    write_register(0, REG_MIN_LEAD, 1500);
    enable_path(0, 0);
    enable_path(1, 1);
    erase_from_model = '{1'b1, 1'b1};
    erase_reference = '{1, 0};
    wait_start(0);
    start = start_index[0];

    // The first retune's RF request waits behind the queued gaps until out moves again, 100
    // samples before its start. Its window is long enough for the request to leave inside it.
    send_stall_gaps(start, gap_tag, gap_rf);
    place_window(0, 0, start + 9200, 1000, 2, STALL_WORD, new_tag(), 1'b0, 1'b0);

    // The second retune falls due while bb_rst_n is low.
    second_tag = new_tag();
    expect_status(RF_RESENT, 0, second_tag, 0, 64'(start + 14000), 1'b1, "retune due in the clk_bb reset", 1'b1);
    place_window(0, 0, start + 14000, 800, 3, (32'd90 << 22) | 32'h1F_00AB, second_tag, 1'b0, 1'b0);
    expect_status(OVERFLOW, 0, -1, 0, 64'd0, 1'b0, "path 0 overflow", 1'b1, 1'b1);
    expect_status(OVERFLOW, 1, -1, 0, 64'd0, 1'b0, "path 1 overflow", 1'b1, 1'b1);
    cfg_sync();

    stall_output(start + 5000, start + 9100);
    wait_reference(0, 10000, 14000);
    expect_split(0, 9200, "first retune");

    allow_skip[1] = 1'b1;
    bb_reset_window(start + 13100, start + 13800, "");
    while (!rf_received(0, second_tag)) begin
      if (adc_now() > start + 13800 + RF_DELAY)
        fail($sformatf("no RF request for the second retune within %0d samples of the clk_bb reset", RF_DELAY));
      @(posedge clk_bb);
    end
    wait_reference(0, 16500, 20000);
    wait_reference(1, 16500, 20000);
    expect_split(0, 14000, "second retune");
    settle_stall_gaps(gap_tag, gap_rf);
  endtask

  task automatic run_rf_stall();
    longint start;
    logic [7:0] gap_tag [4];
    int gap_rf [4];
    logic [7:0] own_tag;
    logic [7:0] retune_tag;
    configure_workload(0);
    load_coefficients(0, 2, 2);
    write_register(0, REG_RF_LEAD, 600);
    write_register(0, REG_MIN_LEAD, 1500);
    enable_path(0, 0);
    erase_from_model[0] = 1'b1;
    wait_start(0);
    start = start_index[0];

    // Path 0's gap and retune wait behind the queued gaps until both windows have ended.
    send_stall_gaps(start, gap_tag, gap_rf);
    own_tag = new_tag();
    expect_status(RF_LOST, 0, own_tag, 0, 64'(start + 7200), 1'b1, "gap of path 0, ended while out is stalled");
    place_window(0, 1, start + 7200, 200, 0, 32'd0, own_tag, 1'b0, 1'b1);
    retune_tag = new_tag();
    expect_status(RF_LOST, 0, retune_tag, 0, 64'(start + 9200), 1'b1, "retune, ended while out is stalled");
    place_window(0, 0, start + 9200, 400, 2, STALL_WORD, retune_tag, 1'b0, 1'b1);
    cfg_sync();

    stall_output(start + 5000, start + 10100);
    wait_resolved(0, own_tag, 1'b0, start + 10100, DRAIN_WAIT, "gap of path 0");
    wait_resolved(0, retune_tag, 1'b0, start + 10100, DRAIN_WAIT, "retune");
    wait_reference(0, 12000, 16000);
    expect_split(0, 9200, "retune");
    settle_stall_gaps(gap_tag, gap_rf);
  endtask

  task automatic run_rf_resend();
    longint start;
    longint release_index;
    logic [7:0] gap_tag [4];
    logic [7:0] long_tag;
    logic [7:0] retune_tag;
    int found;
    configure_workload(0);
    load_coefficients(0, 4, 4);
    write_register(0, REG_RF_LEAD, 700);
    write_register(0, REG_MIN_LEAD, 1600);
    enable_path(0, 0);
    erase_from_model[0] = 1'b1;
    wait_start(0);
    start = start_index[0];

    // Path 1's gaps fill the RF request FIFO while out is stalled and end before a short
    // clk_bb reset. Path 0's long gap waits in the table and is still open at the reset.
    foreach (gap_tag[gap]) begin
      gap_tag[gap] = new_tag();
      expect_status(RF_LOST, 1, gap_tag[gap], 0, 64'(start + 5000 + 600 * gap), 1'b1,
                    $sformatf("gap %0d, ended before the reset", gap));
      place_window(1, 1, start + 5000 + 600 * gap, 100, 0, 32'd0, gap_tag[gap], 1'b0, 1'b1);
    end
    long_tag = new_tag();
    expect_status(RF_RESENT, 0, long_tag, 0, 64'(start + 8000), 1'b1, "long gap, open at the reset");
    place_window(0, 1, start + 8000, 12000, 0, 32'd0, long_tag, 1'b0, 1'b0);

    // The retune falls due in a clk_bb reset that outlasts its window.
    retune_tag = new_tag();
    expect_status(RF_LOST, 0, retune_tag, 0, 64'(start + 24000), 1'b1, "retune, ended in the reset");
    place_window(0, 0, start + 24000, 400, 4, (32'd150 << 22) | 32'h12_34A5, retune_tag, 1'b0, 1'b1);
    expect_status(OVERFLOW, 0, -1, 0, 64'd0, 1'b0, "path 0 overflow", 1'b1, 1'b1);
    cfg_sync();

    wait_index(start + 4000);
    ready_hold_low = 1'b1;
    note("output stalled");
    bb_reset_window(start + 17000, start + 17020, "");
    foreach (gap_tag[gap]) wait_resolved(1, gap_tag[gap], 1'b0, start + 17020, RF_DELAY, $sformatf("gap %0d", gap));
    wait_resolved(0, long_tag, 1'b1, start + 17020, RF_DELAY, "long gap");

    release_index = 24400 + 4300;
    bb_reset_window(start + 23000, start + release_index, " again");
    wait_resolved(0, retune_tag, 1'b0, start + release_index, RF_DELAY, "retune");
    wait_reference(0, 32000, 36000);

    found = last_status(OVERFLOW, 0);
    if (found >= 0 && received[found].value > 64'(seq_skipped[0]))
      fail($sformatf("OVERFLOW counts %0d dropped packets, only %0d sequence numbers were skipped",
                     received[found].value, seq_skipped[0]));
  endtask

  // FIR multipliers per rail of the build
`ifdef DFE_FIR_MULTIPLIERS
  localparam int MULTIPLIERS_PER_RAIL = `DFE_FIR_MULTIPLIERS;
`else
  localparam int MULTIPLIERS_PER_RAIL = 1;
`endif

  // references of the capture runs, by build
  function automatic string capture_reference(string run, int path);
    string stem;
    if (run == "capture_rate" && path == 0 && MULTIPLIERS_PER_RAIL == 1) stem = "capture_rate_one";
    else if (run == "capture_rate") stem = "capture_rate";
    else if (MULTIPLIERS_PER_RAIL == 2) stem = "capture_limit";
    else if (run == "capture_limit") stem = "rates";
    else stem = "workload";
    return $sformatf("%s_p%0d", stem, path);
  endfunction

  // Enable a path no earlier than a given sample and where the control delay
  // cannot move S, so that packets missing at the start of a run show as
  // missing samples.
  task automatic enable_known(input int path, input longint not_before);
    longint phase;
    cfg_sync();
    phase = (adc_now() + START_MARGIN) % START_ALIGN;
    while (adc_now() < not_before || phase < 16 || phase > START_ALIGN - START_MARGIN - CONTROL_DELAY - 64) begin
      @(posedge clk_bb);
      phase = (adc_now() + START_MARGIN) % START_ALIGN;
    end
    enable_path(path, path);
    cfg_sync();
    start_index[path] = (enable_index[path] + START_MARGIN + START_ALIGN - 1) / START_ALIGN * START_ALIGN;
    start_known[path] = 1'b1;
    note($sformatf("path %0d starts at sample %0d (enable accepted at %0d)", path, start_index[path],
                   enable_index[path]));
  endtask

  task automatic enable_both_known();
    enable_known(0, 0);
    enable_known(1, 0);
  endtask

  // Wait for whole packets, failing one packet time and the drain bound after they are due
  task automatic wait_compared(input int path, input int count);
    longint packet_time = longint'(PACKET_SAMPLES) * spacing_of(path) >> 16;
    longint base;
    string from;
    cfg_sync();
    while (compared[path] < count) begin
      base = start_index[path];
      from = "its start";
      if (!start_known[path]) begin
        base = enable_index[path] + START_MARGIN + START_ALIGN + CONTROL_DELAY;
        from = "the latest start after its enable,";
      end
      if (adc_now() > base + longint'(count + 1) * packet_time + DRAIN_WAIT)
        fail($sformatf("path %0d: %0d of %0d packets of %0d samples compared by sample %0d, %0d samples after %s %0d",
                       path, compared[path], count, packet_time, adc_now(), adc_now() - base, from, base));
      @(posedge clk_bb);
    end
  endtask

  task automatic stop_both();
    write_register(0, REG_PATH_ENABLE, 0);
    write_register(1, REG_PATH_ENABLE, 0);
    wait_drained(0);
    wait_drained(1);
  endtask

  // Both paths at the top output rate that the enable rule admits for the
  // build, path 1 at R 3 and a fractional ratio, so that its samples reach
  // the capture writer at uneven intervals.
  task automatic run_capture_rate();
    if (MULTIPLIERS_PER_RAIL == 2) configure(0, FREQ_0, 1, 2, 1, 114688);
    else configure(0, FREQ_0, 1, 3, 1, 70000);
    configure(1, FREQ_1, 3, 1, 0, 87382);
    enable_both_known();
    wait_compared(0, 8);
    wait_compared(1, 8);
    stop_both();
  endtask

  // both paths exactly at the limit of the enable rule, after a refusal just below it
  task automatic run_capture_limit();
    int count = MULTIPLIERS_PER_RAIL == 2 ? 8 : 6;
    configure(0, FREQ_0, 1, MULTIPLIERS_PER_RAIL == 2 ? 1 : 2, 1, 131071);
    write_refused(0, REG_PATH_ENABLE, 1, "enable just below the rate rule");
    if (MULTIPLIERS_PER_RAIL == 2) begin
      configure(0, FREQ_0, 1, 2, 1, 65536);
      configure(1, FREQ_1, 2, 1, 0, 65536);
    end else begin
      configure(0, FREQ_0, 1, 3, 1, 65536);
      configure(1, FREQ_1, 2, 2, 1, 65536);
    end
    enable_both_known();
    wait_compared(0, count);
    wait_compared(1, count);
    stop_both();
  endtask

  // FLUSH writes of the burst to each path
  localparam int BURST_FLUSHES = 200;

  // A FLUSH accepted right after a write to the other path waits for that
  // write, so its delay can leave the calibrated range by a few samples.
  localparam longint FLUSH_JITTER = 8;

  // first reference sample of the path whose integer time from S is after a moment
  function automatic int first_after(int path, longint moment);
    int low = 0;
    int high = model_time[path].size();
    while (low < high) begin
      int middle = (low + high) / 2;
      if (longint'(model_time[path][middle] >> 16) > moment) high = middle;
      else low = middle + 1;
    end
    return low;
  endfunction

  // Bound the flush delay from flushes that each split a packet of their own,
  // taken at the first output after the flush.
  task automatic flush_delay(input int path, input int first, input int count, output longint low,
                             output longint high);
    low = -1000000;
    high = 1000000;
    for (int flush = first; flush < first + count; flush++) begin
      longint accepted = cut_index[path][flush] - start_index[path];
      int split = cut_split[path][flush];
      if (split < 1) fail($sformatf("path %0d: calibration flush %0d split no packet", path, flush - first));
      if (longint'(model_time[path][split - 1] >> 16) - accepted > low)
        low = longint'(model_time[path][split - 1] >> 16) - accepted;
      if (longint'(model_time[path][split] >> 16) - accepted < high)
        high = longint'(model_time[path][split] >> 16) - accepted;
    end
    if (low >= high) fail($sformatf("path %0d: calibration flushes disagree on the flush delay: %0d to %0d", path,
                                    low, high));
    note($sformatf("path %0d: flush taken %0d to %0d samples after it is accepted", path, low, high - 1));
  endtask

  // Match the flushes in order to the packet starts in their reach, each
  // short packet's end to at least one flush and each flush to one start.
  task automatic check_flush_splits(input int path, input longint low, input longint high, input int cuts);
    bit starts [int];
    int flushed [$];
    string problem;
    for (int packet = 1; packet < log_time[path].size(); packet++) begin
      int first = find_sample(path, log_time[path][packet] - (80'(start_index[path]) << 16));
      starts[first] = 1'b1;
      if (log_count[path][packet - 1] < PACKET_SAMPLES) flushed.push_back(first);
    end
    for (longint delay = low; delay < high; delay++) begin
      int covered = 0;
      int last = 0;
      int checked = 0;
      bit reached_end = 1'b0;
      int limit = cursor[path];
      problem = "";
      if (cuts < cut_index[path].size())
        limit = first_after(path, cut_index[path][cuts] - start_index[path] + delay - FLUSH_JITTER);
      for (int cut = 0; cut < cuts; cut++) begin
        longint moment = cut_index[path][cut] - start_index[path] + delay;
        int earliest = first_after(path, moment - FLUSH_JITTER);
        int latest = first_after(path, moment + FLUSH_JITTER);
        int found = -1;
        if (latest >= limit) begin
          reached_end = 1'b1;
          break;
        end
        if (earliest < last) earliest = last;
        if (covered < flushed.size() && flushed[covered] < earliest) break;
        checked++;
        if (covered < flushed.size() && flushed[covered] <= latest) begin
          last = flushed[covered];
          covered++;
          continue;
        end
        for (int index = earliest; index <= latest && found < 0; index++)
          if (starts.exists(index)) found = index;
        if (found < 0) begin
          problem = $sformatf("the FLUSH accepted at sample %0d starts no packet at reference samples %0d to %0d",
                              cut_index[path][cut], earliest, latest);
          break;
        end
        last = found;
      end
      if (problem == "" && covered < flushed.size() && flushed[covered] < limit && !reached_end)
        problem = $sformatf("the short packet before reference sample %0d (time %0d) has no FLUSH in reach",
                            flushed[covered], start_index[path] + longint'(model_time[path][flushed[covered]] >> 16));
      if (problem == "") begin
        note($sformatf("path %0d: %0d flushes and %0d short packets match at a flush delay of %0d samples", path,
                       checked, covered, delay));
        return;
      end
    end
    fail($sformatf("path %0d, flush delay %0d to %0d samples: %s", path, low, high - 1, problem));
  endtask

  // FLUSH written to both paths every 20 to 44 samples, then as fast as the
  // configuration stream takes it, at the build's top output rate with a
  // spacing of whole samples (32 samples with one multiplier, 16 with two)
  task automatic run_flush_burst();
    longint low [2];
    longint high [2];
    longint due [2];
    int next [2] = '{0, 0};
    int paced [2];
    longint last_flush;
    longint tail;
    if (MULTIPLIERS_PER_RAIL == 2) begin
      configure(0, FREQ_0, 1, 2, 1, 65536);
      configure(1, FREQ_1, 2, 1, 0, 65536);
    end else begin
      configure_workload(0);
      configure_workload(1);
    end
    enable_both_known();

    // Calibrate the flush delay with six flushes a path at spread output
    // phases. The paths take turns, so that neither flush waits for the other.
    for (int flush = 0; flush < 6; flush++) begin
      for (int path = 0; path < 2; path++)
        post('{header_word(TYPE_REGISTER, path, 0, REG_FLUSH, new_tag(), 0), 32'd0},
             start_index[0] + 1200 + 105 * flush + 52 * path);
      cfg_sync();
    end
    for (int path = 0; path < 2; path++) begin
      while (cut_split[path][5] < 0) begin
        if (adc_now() > start_index[path] + 3000)
          fail($sformatf("path %0d: the calibration flushes split no packet by sample %0d", path, adc_now()));
        @(posedge clk_bb);
      end
      flush_delay(path, 0, 6, low[path], high[path]);
    end

    // interleave the two paths' flushes in time order
    due[0] = adc_now() + 200;
    due[1] = due[0] + 13;
    while (next[0] < BURST_FLUSHES || next[1] < BURST_FLUSHES) begin
      int path = next[1] >= BURST_FLUSHES || (next[0] < BURST_FLUSHES && due[0] <= due[1]) ? 0 : 1;
      post('{header_word(TYPE_REGISTER, path, 0, REG_FLUSH, new_tag(), 0), 32'd0}, due[path]);
      due[path] += 20 + longint'(next[path] * (path == 0 ? 7 : 11)) % 25;
      next[path]++;
    end
    note($sformatf("%0d flushes posted to each path", BURST_FLUSHES));
    cfg_sync();
    foreach (paced[path]) paced[path] = cut_index[path].size();

    // Post more flushes back to back, as fast as the configuration stream
    // takes them. Their delay then grows with the backlog, so only the
    // usual checks of the packets apply to them.
    wait_index(adc_now() + 200);
    for (int flush = 0; flush < BURST_FLUSHES / 2; flush++)
      for (int path = 0; path < 2; path++)
        post('{header_word(TYPE_REGISTER, path, 0, REG_FLUSH, new_tag(), 0), 32'd0});
    cfg_sync();
    last_flush = cfg_accept_index;
    note($sformatf("%0d more flushes to each path accepted by sample %0d", BURST_FLUSHES / 2, last_flush));

    // two whole packets of each path after the burst
    for (int path = 0; path < 2; path++) begin
      tail = 2 * longint'(PACKET_SAMPLES) * spacing_of(path) >> 16;
      while (cursor[path] < model_time[path].size() &&
             start_index[path] + longint'(model_time[path][cursor[path]] >> 16) < last_flush + tail + CUT_BEFORE) begin
        if (adc_now() > last_flush + 2 * tail + DRAIN_WAIT)
          fail($sformatf("path %0d: reference sample %0d never arrived after the flushes", path, cursor[path]));
        @(posedge clk_bb);
      end
      if (cursor[path] >= model_time[path].size())
        fail($sformatf("%s ends before two whole packets followed the flushes", model_name[path]));
      check_flush_splits(path, low[path], high[path], paced[path]);
    end
  endtask

  // PATH_ENABLE 0 and 1 back to back on each path, the disable accepted at
  // these distances in samples after the time of a packet's last sample
  localparam int TOGGLES = 8;
  localparam longint TOGGLE_AFTER [TOGGLES] = '{0, 20, 40, 45, 50, 55, 60, 80};

  task automatic toggle_path(input int path, input int packet, input longint after);
    longint moment;
    longint enabled;
    wait_start(path);
    moment = start_index[path] + longint'(model_time[path][(packet + 1) * PACKET_SAMPLES - 1] >> 16) + after;
    if (adc_now() > moment - 16)
      fail($sformatf("path %0d: no time left to disable %0d samples after packet %0d", path, after, packet));
    post('{header_word(TYPE_REGISTER, path, 0, REG_PATH_ENABLE, new_tag(), 0), 32'd0}, moment);
    post('{header_word(TYPE_REGISTER, path, 0, REG_PATH_ENABLE, new_tag(), 0), 32'd1}, -1, 1'b0);
    cfg_sync();
    enabled = cfg_accept_index;
    gates_enabled(path);
    note($sformatf("path %0d disabled at %0d and enabled at %0d, %0d samples after the last sample of packet %0d",
                   path, disable_index[path], enabled, disable_index[path] - moment + after, packet));

    // The old run ends before the new one is compared.
    wait_drained(path);
    open_session(path);
    enable_index[path] = enabled;
    note($sformatf("path %0d enabled again, compared against %s", path, model_name[path]));
  endtask

  // Path 1 starts 3072 samples after path 0. A toggle after packet 1 then
  // restarts either path 6144 samples after its start, so the two paths keep
  // taking turns.
  task automatic run_enable_toggle();
    configure(0, FREQ_0, 5, 1, 0, 65536);
    configure(1, FREQ_1, 5, 1, 0, 65536);
    enable_known(0, 0);
    enable_known(1, start_index[0] + 2 * START_ALIGN - START_MARGIN + 100);
    if (start_index[1] != start_index[0] + 3 * START_ALIGN)
      fail($sformatf("path 1 starts at %0d, 3072 samples after path 0 was planned", start_index[1]));
    for (int toggle = 0; toggle < TOGGLES; toggle++) begin
      toggle_path(0, 1, TOGGLE_AFTER[toggle]);
      toggle_path(1, 1, TOGGLE_AFTER[toggle]);
    end
    wait_compared(0, 2);
    wait_compared(1, 2);
  endtask

  // Path 0 takes three retunes and path 1 two between a pair of outputs, each last one just before the output.
  localparam int SPARSE_RATIO [2] = '{120000, 100000};

  task automatic run_retune_sparse();
    int paths [8] = '{0, 0, 0, 0, 1, 1, 1, 1};
    longint starts [8] = '{3991, 4119, 4247, 5300, 6150, 6278, 6650, 6778};
    int sets [8] = '{11, 12, 13, 14, 15, 16, 17, 18};
    logic [31:0] words [8] = '{(32'd140 << 22) | 32'h0A_1B2C, (32'd205 << 22) | 32'h13_579B,
                               (32'd88 << 22) | 32'h24_68AC, (32'd250 << 22) | 32'h05_F00D,
                               (32'd275 << 22) | 32'h0B_EEF1, (32'd215 << 22) | 32'h2C_3D4E,
                               (32'd160 << 22) | 32'h1A_2B3C, (32'd310 << 22) | 32'h3F_1E2D};
    bit closing [8] = '{0, 0, 0, 1, 0, 0, 0, 1};
    configure(0, FREQ_0, 8, 3, 0, SPARSE_RATIO[0]);
    configure(1, FREQ_1, 8, 3, 0, SPARSE_RATIO[1]);
    foreach (sets[retune]) load_coefficients(paths[retune], sets[retune], sets[retune]);
    set_leads();

    // The first packets leave only after 64 outputs, so each start is taken from its enable.
    enable_both_known();
    erase_from_model = '{1'b1, 1'b1};
    erase_reference = '{1, 0};

    place_retunes(paths, starts, sets, words, 1'b0);
    wait_packets(0, 2);
    wait_packets(1, 3);

    // The last retune of each path only closes the packet before it, which is compared.
    foreach (starts[retune])
      if (!closing[retune])
        expect_split(paths[retune], starts[retune], $sformatf("retune %0d at %0d", retune, starts[retune]));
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
      "cfg_reset": plan("workload_p0", 2, "", 0, 40000);
      "adc_reset_race": plan("workload_p0", 2, "workload_p1", 2, 250000);
      "reset_order": plan("workload_p0", 2, "workload_p1", 2, 40000);
      "reset_levels": plan("workload_p0", 2, "", 0, 25000);
      "retune_spacing": plan("retune_spacing_p0", 7, "retune_spacing_p1", 6, 30000);
      "retune_stall": plan("retune_stall_p0", 10, "retune_stall_p1", 9, 30000);
      "rf_stall": plan("rf_stall_p0", 8, "", 0, 25000);
      "rf_resend": plan("rf_resend_p0", 16, "", 0, 50000);
      "capture_rate": plan(capture_reference(test_name, 0), 8, capture_reference(test_name, 1), 8, 40000);
      "capture_limit": plan(capture_reference(test_name, 0), 6, capture_reference(test_name, 1), 6, 40000);
      "flush_burst": plan(capture_reference(test_name, 0), 8, capture_reference(test_name, 1), 8, 40000);
      "enable_toggle": plan("enable_toggle_p0", 2, "enable_toggle_p1", 2, 80000);
      "retune_sparse": plan("retune_sparse_p0", 2, "retune_sparse_p1", 3, 30000);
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
      "cfg_reset": run_cfg_reset();
      "adc_reset_race": run_adc_reset_race();
      "reset_order": run_reset_order();
      "reset_levels": run_reset_levels();
      "retune_spacing": run_retune_spacing();
      "retune_stall": run_retune_stall();
      "rf_stall": run_rf_stall();
      "rf_resend": run_rf_resend();
      "capture_rate": run_capture_rate();
      "capture_limit": run_capture_limit();
      "flush_burst": run_flush_burst();
      "enable_toggle": run_enable_toggle();
      "retune_sparse": run_retune_sparse();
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
    if (gates_found)
      note($sformatf("clock gates checked in %0d idle and %0d running path windows", idle_windows, running_windows));
    $display("BENCH PASS");
    $finish;
  end

endmodule
