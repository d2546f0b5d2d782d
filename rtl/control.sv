// Configuration control and registers
module control
  import dfe_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic [63:0]       now,
  output logic              ready,

  // configuration FIFO
  input  logic              cfg_valid,
  input  logic [31:0]       cfg_data,
  input  logic              cfg_last,
  input  logic              cfg_error,
  output logic              cfg_pop,

  // status FIFO
  output logic              status_push,
  output logic [63:0]       status_beat0,
  output logic [63:0]       status_beat1,
  input  logic              status_full,

  // window table
  output logic              table_req_valid,
  input  logic              table_req_ready,
  output logic              table_req_gap,
  output logic              table_req_path,
  output logic [2:0]        table_req_priority,
  output logic [7:0]        table_req_tag,
  output logic [4:0]        table_req_set,
  output logic [63:0]       table_req_start,
  output logic [31:0]       table_req_duration,
  output logic [63:0]       table_req_deadline,
  output logic [31:0]       table_req_word,
  input  logic              table_busy,
  input  logic              table_status_valid,
  input  logic [63:0]       table_status_beat0,
  input  logic [63:0]       table_status_beat1,
  output logic              table_status_ready,
  output logic              query_path,
  output logic [4:0]        query_set,
  input  logic              query_held,

  // global registers
  output logic [31:0]       min_lead,
  output logic [31:0]       rf_lead,

  // path registers
  output logic [1:0]        running,
  output logic [1:0]        path_run,
  output logic [1:0][63:0]  start_at,
  output logic [1:0][31:0]  nco_freq,
  output logic [1:0][3:0]   cic_factor,
  output logic [1:0][1:0]   fir_decimation,
  output logic [1:0][5:0]   fir_taps,
  output logic [1:0][4:0]   coef_set,
  output logic [1:0][16:0]  ratio_word,
  output logic [1:0][16:0]  ratio_step,
  output logic [1:0]        ratio_pending,
  input  logic [1:0]        ratio_taken,
  output logic [1:0][15:0]  gain,
  output logic [1:0][23:0]  erase_guard,
  output logic [1:0]        flush_req,

  // coefficient writes
  output logic [1:0]        coef_wr_valid,
  output logic [6:0]        coef_wr_addr,
  output logic [63:0]       coef_wr_data,
  input  logic [1:0]        coef_wr_done,
  input  logic [1:0][4:0]   set_in_use,
  input  logic [1:0]        old_set_busy,
  input  logic [1:0][4:0]   old_set,
  input  logic [1:0]        break_taken,

  // capture
  input  logic [1:0]        drop_event,
  input  logic [1:0][31:0]  drop_count,
  input  logic [1:0]        store_busy,
  input  logic [1:0]        bb_flush_busy,

  // clock gate enables
  output logic [1:0]        run_adc,
  output logic [1:0]        run_h,
  output logic [1:0]        run_q,
  output logic [1:0]        run_cap,
  output logic [1:0]        run_coef
);

  typedef enum logic [2:0] {
    IDLE,
    COLLECT,
    EXECUTE,
    DIVIDE,
    LOAD
  } state_t;

  state_t      state;
  logic [31:0] header;
  logic [31:0] beats [8];
  logic [3:0]  beat_count;
  logic        packet_error;
  logic [1:0]  load_word;
  logic [1:0]  start_set_live;
  logic        packet_status_valid;
  logic [3:0]  packet_status_code;
  logic [7:0]  packet_status_detail;
  logic [31:0] packet_status_value;
  logic        packet_status_path;
  logic [7:0]  packet_status_tag;

  // header fields
  logic [3:0]  packet_type;
  logic        path;
  logic [7:0]  address;
  logic [7:0]  tag;
  logic [4:0]  set;
  logic [31:0] value;

  assign packet_type = header[31:28];
  assign path = header[27];
  assign address = header[23:16];
  assign tag = header[15:8];
  assign set = header[4:0];
  assign value = beats[0];

  // packet framing
  logic       can_start;
  logic [3:0] expected_beats;
  logic       malformed;

  assign can_start = state == IDLE && !table_busy && !table_status_valid && !packet_status_valid;
  assign cfg_pop = cfg_valid && (can_start || state == COLLECT);

  always_comb begin
    case (packet_type)
      CFG_REGISTER: expected_beats = 4'(CFG_REGISTER_BEATS);
      CFG_COEF: expected_beats = 4'(CFG_COEF_BEATS);
      CFG_RETUNE: expected_beats = 4'(CFG_RETUNE_BEATS);
      CFG_GAP: expected_beats = 4'(CFG_GAP_BEATS);
      default: expected_beats = '0;
    endcase
  end

  assign malformed = packet_error || expected_beats == '0 || beat_count != expected_beats;

  // rate rule on the enable or the new ratio
  logic [16:0] rule_ratio;
  logic [20:0] rule_partial;
  logic [23:0] rule_product;
  logic        rule_met;

  assign rule_ratio = address == REG_FARROW_RATIO ? value[16:0] : ratio_word[path];
  assign rule_partial = rule_ratio * cic_factor[path];
  assign rule_product = {3'b0, rule_partial} << fir_decimation[path];
  assign rule_met = rule_product >= RULE_MINIMUM;

  // first multiple of 1024 at least 256 samples ahead
  logic [63:0] start_sum;
  logic [63:0] next_start;

  assign start_sum = now + 64'(START_ALIGN) + 64'(START_MARGIN) - 64'd1;
  assign next_start = {start_sum[63:10], 10'b0};

  // register write decisions
  logic        write_refused;
  logic        write_enable;
  logic        write_disable;
  logic        write_ratio;
  logic        write_report;
  logic [32:0] lead_limit;

  assign lead_limit = {1'b0, value} + 33'(START_MARGIN);

  always_comb begin
    write_refused = 1'b0;
    write_enable = 1'b0;
    write_disable = 1'b0;
    write_ratio = 1'b0;
    write_report = 1'b0;
    case (address)
      REG_PATH_ENABLE: begin
        if (value[31:1] != '0) write_refused = 1'b1;
        else if (value[0] && !running[path]) begin
          write_refused = !rule_met;
          write_enable = rule_met;
        end else if (!value[0] && running[path]) begin
          write_disable = 1'b1;
        end
      end
      REG_NCO_FREQ: write_refused = running[path];
      REG_CIC_FACTOR: write_refused = running[path] || value == '0 || value > 32'd8;
      REG_FIR_DECIMATION: write_refused = running[path] || value == '0 || value > 32'd3;
      REG_FIR_TAPS: write_refused = running[path] || value[0] || value < 32'd2 || value > 32'd32;
      REG_COEF_SET: write_refused = running[path] || value[31:5] != '0;
      REG_FARROW_RATIO: begin
        write_refused = value[31:17] != '0 || !value[16] || (running[path] && !rule_met);
        write_ratio = !write_refused;
      end
      REG_GAIN: write_refused = value[31:16] != '0;
      REG_ERASE_GUARD: write_refused = value[31:24] != '0;
      REG_FLUSH: ;
      REG_MIN_LEAD: write_refused = {1'b0, value} <= {1'b0, rf_lead} + 33'(START_MARGIN);
      REG_RF_LEAD: write_refused = {1'b0, min_lead} <= lead_limit || value < 32'd512;
      REG_STATUS_REQUEST: write_report = 1'b1;
      default: write_refused = 1'b1;
    endcase
  end

  // coefficient set protection
  logic set_protected;

  assign query_path = path;
  assign query_set = set;
  assign set_protected = query_held
                         || (old_set_busy[path] && old_set[path] == set)
                         || (running[path] && set_in_use[path] == set)
                         || (running[path] && start_set_live[path] && coef_set[path] == set);

  // ratio step
  logic        divide_start;
  logic        divide_done;
  logic [16:0] divide_step;

  assign divide_start = state == EXECUTE && !malformed && packet_type == CFG_REGISTER && write_ratio;

  ratio_divider u_divider (
    .clk   (clk),
    .rst   (rst),
    .start (divide_start),
    .ratio (value[16:0]),
    .done  (divide_done),
    .step  (divide_step)
  );

  // window requests
  assign table_req_valid = state == EXECUTE && !malformed
                           && (packet_type == CFG_RETUNE || packet_type == CFG_GAP);
  assign table_req_gap = packet_type == CFG_GAP;
  assign table_req_path = path;
  assign table_req_priority = header[26:24];
  assign table_req_tag = tag;
  assign table_req_set = set;
  assign table_req_start = {beats[1], beats[0]};
  assign table_req_duration = packet_type == CFG_GAP ? beats[2] : beats[3];
  assign table_req_deadline = packet_type == CFG_GAP ? {beats[4], beats[3]} : {beats[5], beats[4]};
  assign table_req_word = beats[2];

  // coefficient write port
  always_comb begin
    coef_wr_valid = '0;
    coef_wr_valid[path] = state == LOAD;
  end
  assign coef_wr_addr = {set, load_word};
  assign coef_wr_data = {beats[{load_word, 1'b1}], beats[{load_word, 1'b0}]};

  // status of the packet
  // The four statuses posted here use only code bits 3:0, detail bits 7:0 and value bits 31:0.
  logic        post;
  logic [3:0]  post_code;
  logic [7:0]  post_detail;
  logic [31:0] post_value;

  always_comb begin
    post = 1'b0;
    post_code = STATUS_MALFORMED[3:0];
    post_detail = '0;
    post_value = header;
    if (state == EXECUTE) begin
      if (malformed) begin
        post = 1'b1;
      end else if (packet_type == CFG_REGISTER && write_refused) begin
        post = 1'b1;
        post_code = STATUS_WRITE_REFUSED[3:0];
        post_detail = address;
        post_value = value;
      end else if (packet_type == CFG_REGISTER && write_report) begin
        post = 1'b1;
        post_code = STATUS_REPORT[3:0];
        post_detail = {7'b0, running[path]};
        post_value = drop_count[path];
      end else if (packet_type == CFG_COEF && set_protected) begin
        post = 1'b1;
        post_code = STATUS_COEF_REFUSED[3:0];
        post_detail = {3'b0, set};
        post_value = '0;
      end
    end
  end

  // event reports
  logic       reset_done_pending;
  logic [1:0] overflow_pending;

  // status merge: packet, window table, reset, overflows
  logic select_packet;
  logic select_table;
  logic select_reset;
  logic select_overflow0;
  logic select_overflow1;

  assign select_packet = packet_status_valid;
  assign select_table = !select_packet && table_status_valid;
  assign select_reset = !select_packet && !select_table && reset_done_pending && ready;
  assign select_overflow0 = !select_packet && !select_table && !select_reset && overflow_pending[0];
  assign select_overflow1 = !select_packet && !select_table && !select_reset && !overflow_pending[0]
                            && overflow_pending[1];
  assign status_push = !status_full
                       && (select_packet || select_table || select_reset || select_overflow0 || select_overflow1);
  assign table_status_ready = select_table && !status_full;

  always_comb begin
    if (select_packet) begin
      status_beat0 = {OUT_STATUS, packet_status_path, 3'b0, 4'b0, packet_status_code, packet_status_tag,
                      32'b0, packet_status_detail};
      status_beat1 = {32'b0, packet_status_value};
    end else if (select_table) begin
      status_beat0 = table_status_beat0;
      status_beat1 = table_status_beat1;
    end else if (select_reset) begin
      // The transmitter inserts the lost-packet count into the value.
      status_beat0 = {OUT_STATUS, 1'b0, 3'b0, STATUS_RESET_DONE, 8'b0, 40'b0};
      status_beat1 = '0;
    end else begin
      status_beat0 = {OUT_STATUS, select_overflow1, 3'b0, STATUS_OVERFLOW, 8'b0, 40'b0};
      status_beat1 = {32'b0, drop_count[select_overflow1]};
    end
  end

  // packet execution
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      header <= '0;
      beat_count <= '0;
      packet_error <= 1'b0;
      load_word <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_pop) begin
            header <= cfg_data;
            beat_count <= 4'd1;
            packet_error <= cfg_error;
            state <= cfg_last ? EXECUTE : COLLECT;
          end
        end
        COLLECT: begin
          if (cfg_pop) begin
            if (beat_count != 4'd15) beat_count <= beat_count + 4'd1;
            packet_error <= packet_error || cfg_error;
            if (cfg_last) state <= EXECUTE;
          end
        end
        EXECUTE: begin
          load_word <= '0;
          if (post) state <= IDLE;
          else if (packet_type == CFG_COEF) state <= LOAD;
          else if (packet_type == CFG_REGISTER && write_ratio) state <= DIVIDE;
          else if (!table_req_valid || table_req_ready) state <= IDLE;
        end
        DIVIDE: begin
          if (divide_done) state <= IDLE;
        end
        LOAD: begin
          if (coef_wr_done[path]) begin
            load_word <= load_word + 2'd1;
            if (load_word == 2'd3) state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // data beats of the packet
  always_ff @(posedge clk) begin
    if (state == COLLECT && cfg_pop && beat_count <= 4'd8) beats[beat_count[2:0] - 3'd1] <= cfg_data;
  end

  // packet status register
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_status_valid <= 1'b0;
      packet_status_code <= '0;
      packet_status_detail <= '0;
      packet_status_value <= '0;
      packet_status_path <= 1'b0;
      packet_status_tag <= '0;
    end else if (post) begin
      packet_status_valid <= 1'b1;
      packet_status_code <= post_code;
      packet_status_detail <= post_detail;
      packet_status_value <= post_value;
      packet_status_path <= path;
      packet_status_tag <= tag;
    end else if (select_packet && !status_full) begin
      packet_status_valid <= 1'b0;
    end
  end

  // event flags
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done_pending <= 1'b1;
      ready <= 1'b0;
      overflow_pending <= '0;
    end else begin
      ready <= 1'b1;
      if (select_reset && !status_full) reset_done_pending <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (drop_event[p]) overflow_pending[p] <= 1'b1;
        else if (!status_full && (p == 0 ? select_overflow0 : select_overflow1)) overflow_pending[p] <= 1'b0;
      end
    end
  end

  // registers
  logic register_write;

  assign register_write = state == EXECUTE && !malformed && packet_type == CFG_REGISTER && !write_refused;

  // stored register fields
  // Only the bits that an accepted value can change are stored. A start is a multiple of 1024, a ratio
  // has bit 16 set and its step has bit 15 equal to the inverse of bit 16. CIC_FACTOR is stored modulo 8
  // and FIR_TAPS / 2 modulo 16, so a stored 0 reads back as 8 and as 32 taps.
  logic [1:0][53:0] start_block;
  logic [1:0][2:0]  cic_code;
  logic [1:0][3:0]  taps_code;
  logic [1:0][15:0] ratio_fraction;
  logic [1:0][15:0] step_code;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      start_at[p] = {start_block[p], 10'b0};
      cic_factor[p] = {cic_code[p] == 3'd0, cic_code[p]};
      fir_taps[p] = {taps_code[p] == 4'd0, taps_code[p], 1'b0};
      ratio_word[p] = {1'b1, ratio_fraction[p]};
      ratio_step[p] = {step_code[p][15], !step_code[p][15], step_code[p][14:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      min_lead <= RESET_MIN_LEAD;
      rf_lead <= RESET_RF_LEAD;
      running <= '0;
      start_set_live <= '0;
      flush_req <= '0;
      for (int p = 0; p < 2; p++) begin
        start_block[p] <= '0;
        nco_freq[p] <= RESET_NCO_FREQ;
        cic_code[p] <= RESET_CIC_FACTOR[2:0];
        fir_decimation[p] <= RESET_FIR_DECIMATION;
        taps_code[p] <= RESET_FIR_TAPS[4:1];
        coef_set[p] <= RESET_COEF_SET;
        ratio_fraction[p] <= RESET_FARROW_RATIO[15:0];
        step_code[p] <= {RESET_RATIO_STEP[16], RESET_RATIO_STEP[14:0]};
        ratio_pending[p] <= 1'b0;
        gain[p] <= RESET_GAIN;
        erase_guard[p] <= RESET_ERASE_GUARD;
      end
    end else begin
      flush_req <= '0;

      // global registers
      if (register_write && address == REG_MIN_LEAD) min_lead <= value;
      if (register_write && address == REG_RF_LEAD) rf_lead <= value;

      // path registers
      if (register_write) begin
        case (address)
          REG_NCO_FREQ: nco_freq[path] <= value;
          REG_CIC_FACTOR: cic_code[path] <= value[2:0];
          REG_FIR_DECIMATION: fir_decimation[path] <= value[1:0];
          REG_FIR_TAPS: taps_code[path] <= value[4:1];
          REG_COEF_SET: coef_set[path] <= value[4:0];
          REG_GAIN: gain[path] <= value[15:0];
          REG_ERASE_GUARD: erase_guard[path] <= value[23:0];
          REG_FLUSH: flush_req[path] <= 1'b1;
          default: ;
        endcase
      end

      // enable and disable
      if (register_write && write_enable) begin
        running[path] <= 1'b1;
        start_block[path] <= next_start[63:10];
      end
      if (register_write && write_disable) running[path] <= 1'b0;

      // start set until the first retune break
      for (int p = 0; p < 2; p++) begin
        if (register_write && write_enable && path == 1'(p)) start_set_live[p] <= 1'b1;
        else if (break_taken[p]) start_set_live[p] <= 1'b0;
      end

      // new ratio and step together, pending on a running path
      for (int p = 0; p < 2; p++) begin
        if (state == DIVIDE && divide_done && path == 1'(p)) begin
          ratio_fraction[p] <= value[15:0];
          step_code[p] <= {divide_step[16], divide_step[14:0]};
          ratio_pending[p] <= running[p];
        end else if (ratio_taken[p] || !running[p]) begin
          ratio_pending[p] <= 1'b0;
        end
      end
    end
  end

  // Start the datapath two cycles after its clock gates open, so that its first clocked cycle
  // clears it with the settings written while the path was stopped.
  logic [1:0] running_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_delayed <= '0;
      path_run <= '0;
    end else begin
      running_delayed <= running;
      path_run <= running_delayed & running;
    end
  end

  // clock gate enables
  always_ff @(posedge clk) begin
    if (rst) begin
      run_adc <= '0;
      run_h <= '0;
      run_q <= '0;
      run_cap <= '0;
      run_coef <= '0;
    end else begin
      run_adc <= running | path_run;
      run_h <= running | path_run;
      run_q <= running | path_run;
      run_cap <= running | path_run | store_busy | bb_flush_busy;
      run_coef <= running | path_run | coef_wr_valid;
    end
  end

endmodule
