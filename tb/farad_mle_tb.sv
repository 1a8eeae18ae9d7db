`timescale 1ns/1ps

module farad_mle_tb;

  // REGISTER MAP
  localparam logic [7:0] STAGE_DATA0 = 8'h00;
  localparam logic [7:0] STAGE_ADDR = 8'h08;
  localparam logic [7:0] STAGE_INJECT = 8'h09;
  localparam logic [7:0] COMMAND = 8'h0A;
  localparam logic [7:0] STATUS = 8'h0B;
  localparam logic [7:0] IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] IRQ_STATUS = 8'h0D;
  localparam logic [7:0] READBACK0 = 8'h10;
  localparam logic [7:0] SEC_COUNT = 8'h18;
  localparam logic [7:0] DED_COUNT = 8'h19;
  localparam logic [7:0] ERROR_SNAPSHOT = 8'h1A;
  localparam logic [7:0] ID = 8'h1F;
  localparam logic [31:0] ID_VALUE = 32'h464D4C45;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ABORTED = 2;
  localparam int CORE_RESET = 3;
  localparam int ERROR_FLAG = 4;
  localparam int REQUEST = 5;
  localparam int ACKNOWLEDGE = 6;
  localparam int ABORT = 7;
  localparam int CORE_ACTIVE = 8;

  localparam int OP_WRITE = 0;
  localparam int OP_READBACK = 1;
  localparam int OP_SNAPSHOT = 2;
  localparam int OP_MISS_ACTION = 3;

  localparam int CLASS_MISS = 0;
  localparam int CLASS_SG = 1;
  localparam int CLASS_STAR = 2;
  localparam int CLASS_ERROR = 3;
  localparam int PASS = 0;
  localparam int DROP = 1;
  localparam int PUNT = 2;

  localparam int LATENCY = 26;

  localparam int KIND_FILE = 1;
  localparam int KIND_FILLER = 2;
  localparam int KIND_REPLAY = 3;
  localparam int KIND_OWN = 4;

  typedef struct packed {
    logic        valid;
    logic [31:0] source;
    logic [31:0] group;
    logic [9:0]  iif;
    logic [15:0] tag;
  } request_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [15:0] rlp;
    logic [1:0]  hit_class;
    logic [1:0]  action;
  } response_t;

  // DESIGN
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        ctl_rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic [31:0] req_source = '0;
  logic [31:0] req_group = '0;
  logic [9:0]  req_iif = '0;
  logic [15:0] req_tag = '0;
  logic        rsp_valid;
  logic [15:0] rsp_tag;
  logic [15:0] rsp_rlp;
  logic [1:0]  rsp_class;
  logic [1:0]  rsp_action;
  logic        ctl_req = 1'b0;
  logic        ctl_write = 1'b0;
  logic [7:0]  ctl_addr = '0;
  logic [31:0] ctl_wdata = '0;
  logic        ctl_ack;
  logic [31:0] ctl_rdata;
  logic        ctl_irq;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  farad_mle dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_clk    (ctl_clk),
    .ctl_rst_n  (ctl_rst_n),
    .req_valid  (req_valid),
    .req_source (req_source),
    .req_group  (req_group),
    .req_iif    (req_iif),
    .req_tag    (req_tag),
    .rsp_valid  (rsp_valid),
    .rsp_tag    (rsp_tag),
    .rsp_rlp    (rsp_rlp),
    .rsp_class  (rsp_class),
    .rsp_action (rsp_action),
    .ctl_req    (ctl_req),
    .ctl_write  (ctl_write),
    .ctl_addr   (ctl_addr),
    .ctl_wdata  (ctl_wdata),
    .ctl_ack    (ctl_ack),
    .ctl_rdata  (ctl_rdata),
    .ctl_irq    (ctl_irq),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // SETTINGS
  string test_name = "workload";
  string case_name = "";
  string cases_root = "tests/cases";
  real   period_ns = 0.84;
  int    phase_ps = 1237;
  int    seed = 1;
  int    seed_state = 1;
  int    watchdog_us = 400;
  logic  trace = 1'b0;

  // CLOCKS
  real core_edge_time = -1.0;
  real control_edge_time = -1.0;

  // Edge times are noted before the clock toggles. A process woken by the edge then sees its own edge's time.
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        if (!clk)
          core_edge_time = $realtime;
        clk = ~clk;
      end
      begin
        #(phase_ps / 1000.0);
        forever begin
          #2.5;
          if (!ctl_clk)
            control_edge_time = $realtime;
          ctl_clk = ~ctl_clk;
        end
      end
    join_none
  endtask

  // CORE SIDE STATE
  longint core_edge = 0;
  longint reset_fall_edge = 0;
  longint reset_rise_edge = 0;
  real    reset_fall_time = 0.0;
  real    reset_rise_time = 0.0;
  int     core_reset_request = 0;
  int     core_reset_remaining = 10;
  int     core_resets = 0;
  logic   rst_n_next = 1'b0;
  logic   response_checks_on = 1'b0;
  int     miss_action = DROP;
  int     miss_action_written = 1;

  response_t   due_response [0:63];
  longint      due_edge [0:63];
  int          due_line [0:63];
  int          due_kind [0:63];
  logic [63:0] due_valid = '0;
  logic [63:0] due_optional = '0;
  longint      tag_edge [0:65535];

  int responses_checked = 0;
  int responses_optional = 0;
  int responses_optional_missing = 0;
  int requests_required = 0;
  int stream_offered = 0;
  int stream_answered = 0;
  int class_count [0:3];
  int ded_responses = 0;
  int latency_seen = 0;
  int sec_expected = 0;
  int ded_expected = 0;
  logic flag_expected = 1'b0;

  // REQUEST DRIVER STATE
  logic        traffic_on = 1'b0;
  logic        file_traffic = 1'b0;
  logic        file_paused = 1'b0;
  logic        hold_valid = 1'b0;
  logic        token_request = 1'b0;
  logic        token_final = 1'b1;
  int          token_count = 0;
  longint      token_edge = 0;
  real         token_time = 0.0;
  int          table_version = 0;
  int          stream_line = 0;
  int          stream_valid = 0;
  logic        stream_done = 1'b0;
  int          stream_limit = 1 << 30;
  logic        stream_loop = 1'b0;
  int          replay_line = -1;
  int          replay_after_token = 0;
  int          replay_remaining = 0;
  int          idle_gap = 48;
  logic        quiet_after_reset = 1'b0;
  int          valid_run = 0;
  int          longest_valid_run = 0;
  logic [15:0] filler_tag = 16'h8000;
  logic        own_pending = 1'b0;
  logic        own_repeat = 1'b0;
  request_t    own_request = '0;
  response_t   own_expected = '0;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 60)
      $display("error: %0.3f ns, core edge %0d: %s", $realtime, core_edge, message);
  endtask

  // VECTORS
  localparam int MAX_RECORDS = 8192;
  localparam int MAX_REQUESTS = 32768;
  localparam int MAX_VERSIONS = 16;
  localparam int MAX_STEPS = MAX_VERSIONS - 1;

  int           record_table [0:MAX_RECORDS-1];
  int           record_address [0:MAX_RECORDS-1];
  logic [255:0] record_data [0:MAX_RECORDS-1];
  logic [31:0]  record_inject [0:MAX_RECORDS-1];
  logic [255:0] record_code [0:MAX_RECORDS-1];
  logic         record_has_code [0:MAX_RECORDS-1];
  int           record_total = 0;

  request_t  requests [0:MAX_REQUESTS-1];
  logic      line_valid [0:MAX_REQUESTS-1];
  int        valid_index [0:MAX_REQUESTS-1];
  response_t expected [0:MAX_VERSIONS-1][0:MAX_REQUESTS-1];
  int        request_count = 0;
  int        valid_total = 0;
  int        version_total = 0;

  int tables_first = 0;
  int tables_count = 0;
  int inject_first = 0;
  int inject_count = 0;
  int step_total = 0;
  int step_first [0:MAX_STEPS-1];
  int step_count [0:MAX_STEPS-1];

  int unwritten_count = 0;
  int unwritten_table [0:255];
  int unwritten_address [0:255];

  int schedule_count = 0;
  int schedule_line [0:15];
  int schedule_action [0:15];

  logic counters_given = 1'b0;
  int   file_sec = 0;
  int   file_ded = 0;
  int   file_flag = 0;
  int   file_action = 0;

  // SEC-DED CODE
  function automatic int data_bits(input int table_number);
    if (table_number == 0 || table_number == 8)
      return 26;
    if (table_number <= 14)
      return 57;
    if (table_number <= 16)
      return 247;
    if (table_number <= 18)
      return 120;
    return 0;
  endfunction

  function automatic int check_bits(input int table_number);
    case (data_bits(table_number))
      26: return 6;
      57: return 7;
      120: return 8;
      247: return 9;
      default: return 0;
    endcase
  endfunction

  function automatic int staging_words(input int table_number);
    if (table_number > 18)
      return 8;
    return (data_bits(table_number) + 31) / 32;
  endfunction

  function automatic logic is_power_of_two(input int value);
    return (value & (value - 1)) == 0;
  endfunction

  // check field before inversion
  function automatic logic [8:0] hamming_checks(input int k, input logic [255:0] data);
    logic [8:0] checks = '0;
    int position = 1;
    for (int i = 0; i < k; i++) begin
      while (is_power_of_two(position))
        position++;
      if (data[i])
        checks = checks ^ position[8:0];
      position++;
    end
    return checks;
  endfunction

  function automatic logic [255:0] encode(input int table_number, input logic [255:0] data);
    int k = data_bits(table_number);
    int r = check_bits(table_number);
    logic [255:0] word = '0;
    logic [8:0] checks;
    logic parity;
    if (k == 0)
      return '0;
    for (int i = 0; i < k; i++)
      word[i] = data[i];
    checks = hamming_checks(k, data);
    parity = ^word;
    for (int j = 0; j < r - 1; j++) begin
      word[k + j] = checks[j] ^ (j < 2);
      parity = parity ^ checks[j];
    end
    word[k + r - 1] = parity;
    return word;
  endfunction

  function automatic logic [255:0] apply_inject(input logic [255:0] word, input logic [31:0] inject);
    logic [255:0] result = word;
    if (inject[8])
      result[inject[7:0]] = ~result[inject[7:0]];
    if (inject[24])
      result[inject[23:16]] = ~result[inject[23:16]];
    return result;
  endfunction

  function automatic logic [31:0] inject_value(input int bit_a, input logic flip_a, input int bit_b, input logic flip_b);
    return {7'd0, flip_b, bit_b[7:0], 7'd0, flip_a, bit_a[7:0]};
  endfunction

  // stored index of a position
  function automatic int position_index(input int k, input int position);
    int data_index = 0;
    for (int p = 1; p < position; p++)
      if (!is_power_of_two(p))
        data_index++;
    if (is_power_of_two(position))
      return k + $clog2(position);
    return data_index;
  endfunction

  // The all-ones word is two flips from one code word, found by flipping the bit its syndrome names and the
  // parity bit, since every code here is a full-length extended Hamming code.
  task automatic all_ones_recipe(input int table_number, output logic [255:0] data, output logic [31:0] inject);
    int k = data_bits(table_number);
    int r = check_bits(table_number);
    logic [255:0] ones = '0;
    logic [255:0] word;
    logic [8:0] stored;
    logic [8:0] syndrome;
    int index_a;
    for (int i = 0; i < k + r; i++)
      ones[i] = 1'b1;
    stored = '0;
    for (int j = 0; j < r - 1; j++)
      stored[j] = ones[k + j] ^ (j < 2);
    syndrome = stored ^ hamming_checks(k, ones);
    index_a = position_index(k, int'(syndrome));
    word = ones;
    word[index_a] = ~word[index_a];
    word[k + r - 1] = ~word[k + r - 1];
    data = '0;
    for (int i = 0; i < k; i++)
      data[i] = word[i];
    inject = inject_value(index_a, 1'b1, k + r - 1, 1'b1);
    if (apply_inject(encode(table_number, data), inject) !== ones)
      fail($sformatf("bench all-ones recipe for table %0d does not give all ones", table_number));
  endtask

  // flips that give the all-zeros word
  function automatic logic [31:0] all_zeros_inject(input int table_number);
    int k = data_bits(table_number);
    return inject_value(k, 1'b1, k + 1, 1'b1);
  endfunction

  // WORD FORMATS
  function automatic logic [255:0] first_level_word(input logic child_valid, input logic [7:0] child_pointer,
                                                    input logic result_valid, input logic [7:0] result_pointer);
    logic [255:0] data = '0;
    data[0] = child_valid;
    data[8:1] = child_pointer;
    data[9] = result_valid;
    data[17:10] = result_pointer;
    return data;
  endfunction

  function automatic logic [255:0] node_word(input logic [14:0] internal, input logic [15:0] child,
                                             input logic [7:0] child_base, input logic [7:0] result_base);
    logic [255:0] data = '0;
    data[14:0] = internal;
    data[30:15] = child;
    data[38:31] = child_base;
    data[46:39] = result_base;
    return data;
  endfunction

  function automatic logic [255:0] result_word(input logic [7:0] label, input logic star_valid, input logic [9:0] star_iif,
                                               input logic [15:0] star_rlp, input logic star_punt);
    logic [255:0] data = '0;
    data[7:0] = label;
    data[8] = star_valid;
    data[18:9] = star_iif;
    data[34:19] = star_rlp;
    data[35] = star_punt;
    return data;
  endfunction

  function automatic logic [43:0] entry(input logic valid, input logic [7:0] source_label, input logic [7:0] group_label,
                                        input logic [9:0] iif, input logic [15:0] rlp, input logic punt);
    return {punt, rlp, iif, group_label, source_label, valid};
  endfunction

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic logic [7:0] hash_way0(input logic [7:0] source_label, input logic [7:0] group_label);
    return source_label ^ rotate_left(group_label, 1);
  endfunction

  function automatic logic [7:0] hash_way1(input logic [7:0] source_label, input logic [7:0] group_label);
    return rotate_left(source_label, 3) ^ rotate_left(group_label, 6) ^ {source_label[3:0], group_label[7:4]};
  endfunction

  // CORE CLOCK: RESPONSE CHECKS, RESETS AND REQUEST SLOTS
  function automatic string response_text(input response_t response);
    return $sformatf("tag %h rlp %h class %0d action %0d", response.tag, response.rlp, response.hit_class, response.action);
  endfunction

  function automatic string kind_text(input int kind, input int line);
    case (kind)
      KIND_FILE: return $sformatf("%s request line %0d", case_name, line + 1);
      KIND_REPLAY: return $sformatf("%s request line %0d (replayed)", case_name, line + 1);
      KIND_FILLER: return "filler request";
      default: return "bench request";
    endcase
  endfunction

  task automatic check_response();
    int slot = int'(core_edge % 64);
    logic due = due_valid[slot] && due_edge[slot] == core_edge;
    response_t seen = {rsp_tag, rsp_rlp, rsp_class, rsp_action};
    if (response_checks_on) begin
      if (rsp_valid !== 1'b1 && seen !== '0)
        fail($sformatf("rsp fields not zero while rsp_valid is %b: %s", rsp_valid, response_text(seen)));
      if (rsp_valid === 1'b1) begin
        if (core_edge - tag_edge[rsp_tag] > latency_seen)
          latency_seen = int'(core_edge - tag_edge[rsp_tag]);
        if (!due)
          fail($sformatf("response with no request %0d cycles before: %s (tag last requested %0d cycles before)",
                         LATENCY, response_text(seen), core_edge - tag_edge[rsp_tag]));
        else if (seen !== due_response[slot])
          fail($sformatf("%s: expected %s, seen %s (tag last requested %0d cycles before)",
                         kind_text(due_kind[slot], due_line[slot]), response_text(due_response[slot]),
                         response_text(seen), core_edge - tag_edge[rsp_tag]));
        else begin
          if (due_optional[slot])
            responses_optional++;
          else
            responses_checked++;
          if (due_kind[slot] == KIND_FILE && !due_optional[slot])
            stream_answered++;
          class_count[rsp_class]++;
          if (rsp_class == CLASS_ERROR) begin
            ded_responses++;
            if (ded_expected < 65535)
              ded_expected++;
            flag_expected = 1'b1;
          end
        end
      end else if (rsp_valid !== 1'b0) begin
        fail($sformatf("rsp_valid is %b", rsp_valid));
      end else if (due && !due_optional[slot]) begin
        fail($sformatf("%s: no response, expected %s", kind_text(due_kind[slot], due_line[slot]),
                       response_text(due_response[slot])));
      end else if (due) begin
        responses_optional_missing++;
      end
    end
    if (due)
      due_valid[slot] = 1'b0;
  endtask

  // lookups in flight at a core reset
  task automatic cancel_in_flight();
    for (int slot = 0; slot < 64; slot++)
      if (due_valid[slot]) begin
        if (due_edge[slot] <= reset_fall_edge + 3)
          due_optional[slot] = 1'b1;
        else
          due_valid[slot] = 1'b0;
      end
  endtask

  task automatic schedule_core_reset();
    if (core_reset_remaining > 0) begin
      core_reset_remaining--;
      if (core_reset_remaining == 0) begin
        rst_n <= 1'b1;
        rst_n_next = 1'b1;
        reset_rise_edge = core_edge;
        reset_rise_time = $realtime;
      end
    end else if (core_reset_request > 0) begin
      rst_n <= 1'b0;
      rst_n_next = 1'b0;
      reset_fall_edge = core_edge;
      reset_fall_time = $realtime;
      core_reset_remaining = core_reset_request;
      core_reset_request = 0;
      core_resets++;
      miss_action = DROP;
      miss_action_written = 1;
      sec_expected = 0;
      ded_expected = 0;
      flag_expected = 1'b0;
      cancel_in_flight();
    end
  endtask

  task automatic drive_idle(input logic garbage);
    req_valid <= 1'b0;
    if (garbage) begin
      req_source <= $urandom;
      req_group <= $urandom;
      req_iif <= 10'($urandom);
      req_tag <= 16'($urandom);
    end else begin
      req_source <= '0;
      req_group <= '0;
      req_iif <= '0;
      req_tag <= '0;
    end
    valid_run = 0;
  endtask

  task automatic drive_request(input request_t request, input response_t expectation, input int kind, input int line);
    longint sample = core_edge + 1;
    longint since = sample - reset_rise_edge;
    int slot = int'((sample + LATENCY) % 64);
    req_valid <= 1'b1;
    req_source <= request.source;
    req_group <= request.group;
    req_iif <= request.iif;
    req_tag <= request.tag;
    tag_edge[request.tag] = sample;
    valid_run++;
    if (valid_run > longest_valid_run)
      longest_valid_run = valid_run;
    if (valid_run == 128)
      fail("bench drove 128 valid slots in a row");
    if (!rst_n_next && !scan_mode)
      return;
    due_valid[slot] = 1'b1;
    due_edge[slot] = sample + LATENCY;
    due_response[slot] = expectation;
    due_optional[slot] = scan_mode ? !rst_n_next : since >= 1 && since < first_accepted_edge();
    due_kind[slot] = kind;
    due_line[slot] = line;
    if (!due_optional[slot]) begin
      requests_required++;
      if (kind == KIND_FILE)
        stream_offered++;
    end
    if (trace)
      $display("trace: edge %0d request %h %h %h %h expect %s%s", sample, request.source, request.group, request.iif,
               request.tag, response_text(expectation), due_optional[slot] ? " (optional)" : "");
  endtask

  function automatic response_t miss_expectation(input logic [15:0] tag);
    response_t expectation;
    expectation.tag = tag;
    expectation.rlp = '0;
    expectation.hit_class = 2'(CLASS_MISS);
    expectation.action = 2'(miss_action);
    return expectation;
  endfunction

  function automatic response_t file_expectation(input int line);
    response_t expectation = expected[table_version][valid_index[line]];
    if (expectation.hit_class == CLASS_MISS)
      expectation.action = 2'(miss_action);
    return expectation;
  endfunction

  // A group outside 224/4 reads no bank, and its answer depends on no table.
  task automatic drive_filler();
    request_t request;
    logic [3:0] top = 4'($urandom_range(0, 14));
    if (top == 4'he)
      top = 4'hf;
    request.valid = 1'b1;
    request.source = $urandom;
    request.group = {top, 28'($urandom)};
    request.iif = 10'($urandom);
    request.tag = filler_tag;
    filler_tag = filler_tag + 1;
    drive_request(request, miss_expectation(request.tag), KIND_FILLER, 0);
  endtask

  task automatic drive_replay();
    drive_request(requests[replay_line], file_expectation(replay_line), KIND_REPLAY, replay_line);
  endtask

  task automatic drive_own_repeat();
    own_request.tag = filler_tag;
    own_expected.tag = filler_tag;
    filler_tag = filler_tag + 1;
    drive_request(own_request, own_expected, KIND_OWN, 0);
  endtask

  task automatic drive_stream();
    request_t request = requests[stream_line];
    if (request.valid) begin
      drive_request(request, file_expectation(stream_line), KIND_FILE, stream_line);
      stream_valid++;
    end else if (hold_valid) begin
      if (replay_line >= 0)
        drive_replay();
      else
        drive_filler();
    end else begin
      req_valid <= 1'b0;
      req_source <= request.source;
      req_group <= request.group;
      req_iif <= request.iif;
      req_tag <= request.tag;
      valid_run = 0;
    end
    stream_line++;
    if (stream_line >= request_count) begin
      if (stream_loop) begin
        stream_line = 0;
        stream_valid = 0;
      end else begin
        stream_done = 1'b1;
      end
    end
  endtask

  task automatic restart_stream();
    stream_line = 0;
    stream_valid = 0;
    stream_done = request_count == 0;
    stream_limit = 1 << 30;
  endtask

  // first edge accepted after rst_n rises
  function automatic int first_accepted_edge();
    return scan_mode ? 1 : 4;
  endfunction

  task automatic drive_slot();
    longint since = core_edge + 1 - reset_rise_edge;
    if (quiet_after_reset && rst_n_next && since == first_accepted_edge() && traffic_on && file_traffic)
      while (!line_valid[stream_line] && stream_line < request_count - 1)
        stream_line++;
    if (quiet_after_reset && rst_n_next && since >= 1 && since < first_accepted_edge()) begin
      drive_idle(1'b0);
    end else if (token_request && rst_n_next) begin
      drive_idle(1'b0);
      token_edge = core_edge + 1;
      token_time = $realtime;
      token_count++;
      if (token_final) begin
        table_version++;
        file_paused = 1'b0;
      end else begin
        file_paused = 1'b1;
      end
      token_request = 1'b0;
      hold_valid = 1'b0;
      replay_remaining = replay_after_token;
    end else if (own_pending) begin
      drive_request(own_request, own_expected, KIND_OWN, 0);
      own_pending = 1'b0;
    end else if (replay_remaining > 0 && replay_line >= 0) begin
      drive_replay();
      replay_remaining--;
    end else if (traffic_on && file_traffic && !file_paused && !stream_done && stream_line < stream_limit) begin
      drive_stream();
    end else if ((traffic_on && !file_traffic) || hold_valid) begin
      if (!hold_valid && valid_run >= idle_gap)
        drive_idle(1'b1);
      else if (own_repeat)
        drive_own_repeat();
      else if (replay_line >= 0)
        drive_replay();
      else
        drive_filler();
    end else begin
      drive_idle(1'b0);
    end
  endtask

  always @(posedge clk) begin
    core_edge = core_edge + 1;
    if (core_edge == 5)
      response_checks_on = 1'b1;
    check_response();
    schedule_core_reset();
    drive_slot();
  end

  // CONTROL CLOCK: PORT CHECKS
  longint control_edge = 0;
  int     control_since_release = 0;
  logic   control_checks_on = 1'b0;
  logic   previous_ack = 1'b0;
  logic   previous_request = 1'b0;
  int     previous_since = 0;
  int     control_since_fall = 0;
  int     previous_fall = 0;
  logic   irq_seen = 1'b0;
  real    irq_rise_time = 0.0;
  logic   previous_irq = 1'b0;

  always @(posedge ctl_clk) begin
    control_edge = control_edge + 1;
    if (ctl_rst_n === 1'b0) begin
      control_since_release = 0;
      control_since_fall++;
    end else begin
      control_since_release++;
      control_since_fall = 0;
    end
    if (control_edge == 5)
      control_checks_on = 1'b1;
    if (control_checks_on) begin
      if (ctl_ack === 1'b1) begin
        if (previous_ack)
          fail("ctl_ack high in two cycles in a row");
        if (!previous_request)
          fail("ctl_ack with no access sampled the cycle before");
        if (previous_since == 0 && previous_fall > 2)
          fail($sformatf("ctl_ack for an access sampled at edge %0d after ctl_rst_n fell", previous_fall));
        else if (previous_since > 0 && previous_since < 4)
          fail($sformatf("ctl_ack for an access sampled at edge %0d after ctl_rst_n rose", previous_since));
      end else if (ctl_ack !== 1'b0) begin
        fail($sformatf("ctl_ack is %b", ctl_ack));
      end
      if (ctl_ack !== 1'b1 && ctl_rdata !== '0)
        fail($sformatf("ctl_rdata %h while ctl_ack is low", ctl_rdata));
      if (ctl_irq !== 1'b0 && ctl_irq !== 1'b1)
        fail($sformatf("ctl_irq is %b", ctl_irq));
      if (ctl_irq === 1'b1 && !previous_irq) begin
        irq_seen = 1'b1;
        irq_rise_time = $realtime;
      end
    end
    if (trace && (ctl_req || ctl_ack === 1'b1 || ctl_rst_n !== 1'b1))
      $display("trace: %0.3f ns control edge %0d reset %b since %0d request %b write %b address %h data %h ack %b rdata %h",
               $realtime, control_edge, ctl_rst_n, control_since_release, ctl_req, ctl_write, ctl_addr, ctl_wdata, ctl_ack,
               ctl_rdata);
    previous_ack = ctl_ack === 1'b1;
    previous_request = ctl_req;
    previous_since = control_since_release;
    previous_fall = control_since_fall;
    previous_irq = ctl_irq === 1'b1;
  end

  // CONTROL PORT MASTER
  localparam real DRIVE_DELAY = 1.0;

  int  access_limit = 40000;
  real last_presented_time = 0.0;
  real last_served_time = 0.0;

  // Control inputs change a fixed delay after the edge. Verilator shows a nonblocking assignment made by a
  // thread woken at an edge to the design at that same edge, and a change at the edge would race the flops.
  task automatic align_control_drive();
    if ($realtime - control_edge_time > DRIVE_DELAY - 0.001 && $realtime - control_edge_time < DRIVE_DELAY + 0.001)
      return;
    if ($realtime != control_edge_time)
      @(posedge ctl_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic control_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output int edges);
    align_control_drive();
    ctl_req = 1'b1;
    ctl_write = write;
    ctl_addr = address;
    ctl_wdata = data;
    last_presented_time = $realtime;
    edges = 0;
    forever begin
      @(posedge ctl_clk);
      edges++;
      if (ctl_ack === 1'b1)
        break;
      if (edges >= access_limit) begin
        fail($sformatf("%s of register %h never served", write ? "write" : "read", address));
        break;
      end
    end
    if (edges == 1)
      fail($sformatf("ctl_ack in the cycle the access to register %h was presented", address));
    read_data = ctl_rdata;
    last_served_time = $realtime - 5.0;
    #(DRIVE_DELAY);
    ctl_req = 1'b0;
    ctl_write = 1'b0;
    ctl_addr = '0;
    ctl_wdata = '0;
  endtask

  task automatic control_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    int edges;
    control_access(1'b1, address, data, ignored, edges);
  endtask

  task automatic control_read(input logic [7:0] address, output logic [31:0] data);
    int edges;
    control_access(1'b0, address, '0, data, edges);
  endtask

  task automatic control_write_at_once(input logic [7:0] address, input logic [31:0] data, input string why);
    logic [31:0] ignored;
    int edges;
    control_access(1'b1, address, data, ignored, edges);
    if (edges != 2)
      fail($sformatf("write of register %h held off %0d cycles (%s)", address, edges - 2, why));
  endtask

  task automatic control_read_at_once(input logic [7:0] address, output logic [31:0] data, input string why);
    int edges;
    control_access(1'b0, address, '0, data, edges);
    if (edges != 2)
      fail($sformatf("read of register %h held off %0d cycles (%s)", address, edges - 2, why));
  endtask

  // COMMANDS
  logic [31:0] stage_shadow [0:9];
  logic [9:0]  stage_known = '0;
  int          poll_limit = 4000;
  int          commands_done = 0;
  logic [31:0] last_status = '0;

  task automatic stage_register(input int number, input logic [31:0] value);
    if (!stage_known[number] || stage_shadow[number] !== value) begin
      control_write(8'(number), value);
      stage_shadow[number] = value;
      stage_known[number] = 1'b1;
    end
  endtask

  task automatic stage_word(input int table_number, input int address, input logic [255:0] data, input logic [31:0] inject);
    for (int i = 0; i < staging_words(table_number); i++)
      stage_register(i, data[32 * i +: 32]);
    stage_register(8, {19'd0, 5'(table_number), 8'(address)});
    stage_register(9, inject);
  endtask

  task automatic wait_not_busy(output logic [31:0] status);
    int polls = 0;
    do begin
      control_read(STATUS, status);
      polls++;
    end while (status[BUSY] && polls < poll_limit);
    if (status[BUSY])
      fail("STATUS busy never cleared");
    last_status = status;
  endtask

  task automatic expect_command_end(input logic aborted, input string what);
    logic [31:0] status;
    wait_not_busy(status);
    if (status[DONE] !== !aborted || status[ABORTED] !== aborted)
      fail($sformatf("%s: STATUS %h, expected %s", what, status, aborted ? "aborted" : "done"));
    commands_done++;
  endtask

  // wait for the core to take it
  task automatic wait_core_taken(input string what);
    logic [31:0] status;
    int polls = 0;
    forever begin
      control_read(STATUS, status);
      polls++;
      if (polls == 1 && (!status[BUSY] || !status[REQUEST]))
        fail($sformatf("%s: first STATUS after the command is %h, expected busy and request", what, status));
      if (status[CORE_ACTIVE])
        break;
      if (!status[BUSY]) begin
        fail($sformatf("%s: command ended (STATUS %h) while every request slot was valid", what, status));
        break;
      end
      if (polls >= poll_limit) begin
        fail($sformatf("%s: STATUS never showed the core active", what));
        break;
      end
    end
    last_status = status;
  endtask

  task automatic write_word(input int table_number, input int address, input logic [255:0] data, input logic [31:0] inject);
    stage_word(table_number, address, data, inject);
    control_write(COMMAND, OP_WRITE);
    expect_command_end(1'b0, $sformatf("write of table %0d word %h", table_number, address));
  endtask

  // The hold starts at an idle slot, so that the run of valid slots stays within the parser's 127.
  task automatic start_hold();
    wait (valid_run == 0);
    hold_valid = 1'b1;
  endtask

  // Every slot stays valid until the core has taken the command. The one idle slot that follows is then the token's.
  task automatic place_token(input logic final_write);
    token_final = final_write;
    token_request = 1'b1;
    wait (!token_request);
  endtask

  task automatic write_word_exact(input int table_number, input int address, input logic [255:0] data,
                                  input logic [31:0] inject, input logic final_write);
    string what = $sformatf("write of table %0d word %h", table_number, address);
    stage_word(table_number, address, data, inject);
    start_hold();
    control_write(COMMAND, OP_WRITE);
    wait_core_taken(what);
    place_token(final_write);
    expect_command_end(1'b0, what);
  endtask

  task automatic read_word(input int table_number, input int address, output logic [255:0] word);
    stage_register(8, {19'd0, 5'(table_number), 8'(address)});
    control_write(COMMAND, OP_READBACK);
    expect_command_end(1'b0, $sformatf("read-back of table %0d word %h", table_number, address));
    for (int i = 0; i < 8; i++)
      control_read(READBACK0 + 8'(i), word[32 * i +: 32]);
  endtask

  task automatic check_word(input int table_number, input int address, input logic [255:0] word, input string what);
    logic [255:0] seen;
    read_word(table_number, address, seen);
    if (seen !== word)
      fail($sformatf("%s: read-back of table %0d word %h\n  expected %h\n  seen     %h", what, table_number, address,
                     word, seen));
  endtask

  task automatic set_miss_action(input int value);
    control_write(COMMAND, (value << 4) | OP_MISS_ACTION);
    expect_command_end(1'b0, $sformatf("miss action %0d", value));
    miss_action = value == 0 ? PASS : value == 1 ? DROP : PUNT;
    miss_action_written = value;
  endtask

  task automatic snapshot(input logic clear, output logic [31:0] sec, output logic [31:0] ded, output logic [31:0] flags);
    control_write(COMMAND, (clear << 2) | OP_SNAPSHOT);
    expect_command_end(1'b0, "snapshot");
    control_read(SEC_COUNT, sec);
    control_read(DED_COUNT, ded);
    control_read(ERROR_SNAPSHOT, flags);
  endtask

  // CASE FILES
  function automatic string case_file(input string name);
    return {cases_root, "/", case_name, "/", name};
  endfunction

  task automatic read_records(input string path, input logic injected, input logic required, output int first,
                              output int count);
    int file;
    string line;
    int fields;
    int table_number;
    int address;
    logic [255:0] data;
    logic [31:0] inject;
    first = record_total;
    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      if (required)
        fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() < 4)
        continue;
      inject = '0;
      if (injected)
        fields = $sscanf(line, "%h %h %h %h", table_number, address, data, inject) - 1;
      else
        fields = $sscanf(line, "%h %h %h", table_number, address, data);
      if (fields != 3 || record_total >= MAX_RECORDS) begin
        fail($sformatf("%s line %0d unreadable", path, count + 1));
        break;
      end
      record_table[record_total] = table_number;
      record_address[record_total] = address;
      record_data[record_total] = data;
      record_inject[record_total] = inject;
      record_has_code[record_total] = 1'b0;
      record_total++;
      count++;
    end
    $fclose(file);
  endtask

  task automatic read_codes(input string path, input int first, input int count);
    int file;
    string line;
    int table_number;
    int address;
    logic [255:0] code;
    int n = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, file) > 0 && n < count) begin
      if (line.len() < 4)
        continue;
      void'($sscanf(line, "%h %h %h", table_number, address, code));
      if (table_number != record_table[first + n] || address != record_address[first + n])
        fail($sformatf("%s line %0d names table %0d word %h, tables.hex has table %0d word %h", path, n + 1,
                       table_number, address, record_table[first + n], record_address[first + n]));
      record_code[first + n] = code;
      record_has_code[first + n] = 1'b1;
      if (code !== apply_inject(encode(table_number, record_data[first + n]), record_inject[first + n]))
        fail($sformatf("%s line %0d: code word %h differs from the bench's encoding %h", path, n + 1, code,
                       apply_inject(encode(table_number, record_data[first + n]), record_inject[first + n])));
      n++;
    end
    if (n != count)
      fail($sformatf("%s has %0d lines for %0d table words", path, n, count));
    $fclose(file);
  endtask

  task automatic read_requests(input string path);
    int file;
    string line;
    logic [3:0] valid;
    logic [31:0] source;
    logic [31:0] group;
    logic [11:0] iif;
    logic [15:0] tag;
    request_count = 0;
    valid_total = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, file) > 0 && request_count < MAX_REQUESTS) begin
      if (line.len() < 4)
        continue;
      if ($sscanf(line, "%h %h %h %h %h", valid, source, group, iif, tag) != 5)
        fail($sformatf("%s line %0d unreadable", path, request_count + 1));
      requests[request_count] = {valid[0], source, group, iif[9:0], tag};
      line_valid[request_count] = valid[0];
      valid_index[request_count] = valid_total;
      if (valid[0])
        valid_total++;
      request_count++;
    end
    $fclose(file);
  endtask

  task automatic read_expected(input string path, input int version);
    int file;
    string line;
    logic [15:0] tag;
    logic [15:0] rlp;
    logic [3:0] hit_class;
    logic [3:0] action;
    int n = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    while ($fgets(line, file) > 0 && n < MAX_REQUESTS) begin
      if (line.len() < 4)
        continue;
      if ($sscanf(line, "%h %h %h %h", tag, rlp, hit_class, action) != 4)
        fail($sformatf("%s line %0d unreadable", path, n + 1));
      expected[version][n] = {tag, rlp, hit_class[1:0], action[1:0]};
      n++;
    end
    if (n != valid_total)
      fail($sformatf("%s has %0d lines for %0d valid requests", path, n, valid_total));
    $fclose(file);
  endtask

  function automatic logic file_exists(input string path);
    int file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  task automatic read_unwritten(input string path);
    int file;
    string line;
    int table_number;
    int address;
    unwritten_count = 0;
    file = $fopen(path, "r");
    if (file == 0)
      return;
    while ($fgets(line, file) > 0 && unwritten_count < 256) begin
      if (line.len() < 4)
        continue;
      void'($sscanf(line, "%h %h", table_number, address));
      unwritten_table[unwritten_count] = table_number;
      unwritten_address[unwritten_count] = address;
      unwritten_count++;
    end
    $fclose(file);
  endtask

  task automatic read_schedule(input string path);
    int file;
    string line;
    int request_line;
    int action;
    schedule_count = 0;
    file = $fopen(path, "r");
    if (file == 0)
      return;
    while ($fgets(line, file) > 0 && schedule_count < 16) begin
      if (line.len() < 4)
        continue;
      void'($sscanf(line, "%h %h", request_line, action));
      schedule_line[schedule_count] = request_line;
      schedule_action[schedule_count] = action;
      schedule_count++;
    end
    $fclose(file);
  endtask

  task automatic read_counters(input string path);
    int file;
    string line;
    int fields = 0;
    counters_given = 1'b0;
    file = $fopen(path, "r");
    if (file == 0)
      return;
    if ($fgets(line, file) > 0)
      fields = $sscanf(line, "%h %h %h %h", file_sec, file_ded, file_flag, file_action);
    counters_given = fields == 4 || fields == -1;
    $fclose(file);
  endtask

  task automatic load_case(input string name);
    string step_name;
    int first;
    case_name = name;
    record_total = 0;
    read_records(case_file("tables.hex"), 1'b0, 1'b1, tables_first, tables_count);
    read_codes(case_file("codewords.hex"), tables_first, tables_count);
    inject_count = 0;
    if (file_exists(case_file("inject.hex"))) begin
      read_records(case_file("inject.hex"), 1'b1, 1'b1, inject_first, inject_count);
      read_codes(case_file("inject_codewords.hex"), inject_first, inject_count);
    end
    read_unwritten(case_file("unwritten.hex"));
    read_requests(case_file("requests.hex"));
    read_expected(case_file("expect.hex"), 0);
    step_total = 0;
    forever begin
      step_name = $sformatf("update_%02d", step_total + 1);
      if (step_total >= MAX_STEPS || !file_exists(case_file({step_name, ".hex"})))
        break;
      read_records(case_file({step_name, ".hex"}), 1'b0, 1'b1, step_first[step_total], step_count[step_total]);
      read_codes(case_file({step_name, "_codewords.hex"}), step_first[step_total], step_count[step_total]);
      read_expected(case_file($sformatf("expect_%02d.hex", step_total + 1)), step_total + 1);
      step_total++;
    end
    read_schedule(case_file("miss_action.hex"));
    read_counters(case_file("counters.hex"));
    version_total = step_total + 1;
    table_version = 0;
    restart_stream();
    $display("case %s: %0d table words, %0d injected, %0d unwritten, %0d request slots, %0d valid, %0d update steps",
             name, tables_count, inject_count, unwritten_count, request_count, valid_total, step_total);
  endtask

  task automatic load_tables(input logic exact);
    for (int n = tables_first; n < tables_first + tables_count; n++)
      if (exact)
        write_word_exact(record_table[n], record_address[n], record_data[n], '0, 1'b0);
      else
        write_word(record_table[n], record_address[n], record_data[n], '0);
  endtask

  task automatic check_tables();
    for (int n = tables_first; n < tables_first + tables_count; n++)
      check_word(record_table[n], record_address[n], record_code[n], $sformatf("%s tables.hex line %0d", case_name,
                 n - tables_first + 1));
  endtask

  // TRAFFIC
  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Traffic is drained around each miss-action change, because the interface does not order the command
  // against lookups in flight.
  task automatic run_stream();
    file_traffic = 1'b1;
    traffic_on = 1'b1;
    for (int n = 0; n < schedule_count; n++) begin
      if (schedule_line[n] == 0)
        continue;
      stream_limit = schedule_line[n];
      wait (stream_line >= stream_limit || stream_done);
      wait_core_cycles(LATENCY + 2);
      set_miss_action(schedule_action[n]);
      stream_limit = 1 << 30;
    end
    wait (stream_done);
    traffic_on = 1'b0;
    file_traffic = 1'b0;
  endtask

  // counters and first miss action
  task automatic prepare_traffic();
    logic [31:0] sec;
    logic [31:0] ded;
    logic [31:0] flags;
    snapshot(1'b1, sec, ded, flags);
    sec_expected = 0;
    ded_expected = 0;
    flag_expected = 1'b0;
    for (int n = 0; n < schedule_count; n++)
      if (schedule_line[n] == 0)
        set_miss_action(schedule_action[n]);
  endtask

  task automatic check_file_counters(input string what);
    sec_expected = file_sec;
    if (!counters_given)
      fail({case_name, ": no counters.hex"});
    else if (file_ded != ded_expected || file_flag != flag_expected || file_action != miss_action_written)
      fail($sformatf("%s: counters.hex gives DED %h flag %0d action %0d, the bench counted %h %0d %0d", what, file_ded,
                     file_flag, file_action, ded_expected, flag_expected, miss_action_written));
    check_counters(1'b0, what);
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    hold_valid = 1'b0;
    wait_core_cycles(LATENCY + 4);
  endtask

  // WORKLOAD
  task automatic run_workload();
    real start_time;
    real end_time;
    longint start_edge;
    longint end_edge;
    real rate;
    load_case("workload");
    load_case_tables();
    prepare_traffic();
    stream_offered = 0;
    stream_answered = 0;
    latency_seen = 0;
    start_time = $realtime;
    start_edge = core_edge;
    run_stream();
    wait_core_cycles(LATENCY + 2);
    end_time = $realtime;
    end_edge = core_edge;
    if (stream_answered != stream_offered)
      fail($sformatf("workload: %0d of %0d requests answered", stream_answered, stream_offered));
    rate = stream_offered == 0 ? 0.0 : real'(stream_answered) / real'(stream_offered);
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE latency_cycles %0d", latency_seen);
    $display("FIGURE cycles %0d", end_edge - start_edge);
    $display("FIGURE traffic_start_ns %0.1f", start_time);
    $display("FIGURE traffic_end_ns %0.1f", end_time);
    check_file_counters("workload");
  endtask

  // OWN ROUTE PATH
  localparam logic [31:0] OWN_SOURCE = 32'h0A123456;
  localparam logic [31:0] OWN_SOURCE_UNMATCHED = 32'h0A123457;
  localparam logic [31:0] OWN_GROUP = 32'hE1234567;
  localparam logic [31:0] OWN_GROUP_UNMATCHED = 32'hE1234568;
  localparam logic [31:0] OWN_GROUP_EMPTY = 32'hE1300001;
  localparam logic [31:0] OWN_GROUP_OUTSIDE = 32'h01234567;
  localparam logic [9:0]  OWN_IIF = 10'h155;
  localparam logic [9:0]  OWN_STAR_IIF = 10'h0F0;
  localparam logic [7:0]  OWN_SOURCE_LABEL = 8'h5A;
  localparam logic [7:0]  OWN_GROUP_LABEL = 8'hC3;
  localparam logic [15:0] OWN_WAY_RLP = 16'hD00D;
  localparam logic [15:0] OWN_OVERFLOW_RLP = 16'h0F0F;
  localparam logic [15:0] OWN_STAR_RLP = 16'h5AC3;
  localparam int PATH_WORDS = 20;
  localparam int EFFECT_CLEAN = 0;
  localparam int EFFECT_CORRECTED = 1;
  localparam int EFFECT_ERROR = 2;

  int           path_table [0:PATH_WORDS-1];
  int           path_address [0:PATH_WORDS-1];
  logic [255:0] path_data [0:PATH_WORDS-1];
  logic         path_overflow = 1'b0;
  logic [15:0]  own_tag = 16'h4000;

  function automatic logic [255:0] bucket_word(input logic [43:0] entry0, input logic [43:0] entry1,
                                               input logic [43:0] entry2, input logic [43:0] entry3,
                                               input logic overflow_valid, input logic [7:0] overflow_pointer);
    logic [255:0] data = '0;
    data[43:0] = entry0;
    data[87:44] = entry1;
    data[131:88] = entry2;
    data[175:132] = entry3;
    data[176] = overflow_valid;
    data[184:177] = overflow_pointer;
    return data;
  endfunction

  function automatic logic [255:0] overflow_word(input logic [43:0] entry0, input logic [43:0] entry1);
    logic [255:0] data = '0;
    data[43:0] = entry0;
    data[87:44] = entry1;
    return data;
  endfunction

  task automatic set_path(input int index, input int table_number, input logic [7:0] address, input logic [255:0] data);
    path_table[index] = table_number;
    path_address[index] = address;
    path_data[index] = data;
  endtask

  // Word n of the path is the word of table n that the deep lookup reads, and word 19 is an empty group first level.
  task automatic build_own_path(input logic overflow);
    logic [3:0] key;
    logic [43:0] match_way0;
    logic [43:0] match_way1;
    logic [43:0] other_source;
    logic [43:0] other_group;
    logic [7:0] way0 = hash_way0(OWN_SOURCE_LABEL, OWN_GROUP_LABEL);
    logic [7:0] way1 = hash_way1(OWN_SOURCE_LABEL, OWN_GROUP_LABEL);
    path_overflow = overflow;

    set_path(0, 0, OWN_SOURCE[31:24], first_level_word(1'b1, 8'hA1, 1'b0, 8'h00));
    for (int level = 1; level <= 6; level++) begin
      key = OWN_SOURCE[27 - 4 * level -: 4];
      if (level < 6)
        set_path(level, level, 8'hA0 + 8'(level), node_word('0, 16'd1 << key, 8'hA1 + 8'(level), 8'h00));
      else
        set_path(level, level, 8'hA0 + 8'(level), node_word('0, 16'd1 << key, 8'hA7, 8'hA7));
    end
    set_path(7, 7, 8'hA7, result_word(OWN_SOURCE_LABEL, 1'b0, '0, '0, 1'b0));

    set_path(8, 8, OWN_GROUP[27:20], first_level_word(1'b1, 8'hB1, 1'b0, 8'h00));
    for (int level = 1; level <= 5; level++) begin
      key = OWN_GROUP[23 - 4 * level -: 4];
      if (level < 5)
        set_path(8 + level, 8 + level, 8'hB0 + 8'(level), node_word('0, 16'd1 << key, 8'hB1 + 8'(level), 8'h00));
      else
        set_path(8 + level, 8 + level, 8'hB0 + 8'(level), node_word('0, 16'd1 << key, 8'hB6, 8'hB6));
    end
    set_path(14, 14, 8'hB6, result_word(OWN_GROUP_LABEL, 1'b1, OWN_STAR_IIF, OWN_STAR_RLP, 1'b1));

    other_source = entry(1'b1, OWN_SOURCE_LABEL + 8'd1, OWN_GROUP_LABEL, OWN_IIF, 16'h1111, 1'b0);
    other_group = entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL ^ 8'h01, OWN_IIF, 16'h2222, 1'b1);
    match_way0 = entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_IIF, OWN_WAY_RLP, 1'b0);
    match_way1 = entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_IIF, 16'hBAD1, 1'b0);
    if (!overflow) begin
      set_path(15, 15, way0, bucket_word(other_source, match_way0, '0, other_group, 1'b1, 8'hC1));
      set_path(16, 16, way1, bucket_word(match_way1, '0, '0, '0, 1'b1, 8'hC2));
    end else begin
      set_path(15, 15, way0, bucket_word(other_source, '0, other_group, '0, 1'b1, 8'hC1));
      set_path(16, 16, way1, bucket_word(other_group, '0, '0, '0, 1'b1, 8'hC2));
    end
    set_path(17, 17, 8'hC1, overflow_word(other_source,
                                         entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_IIF, OWN_OVERFLOW_RLP, 1'b1)));
    set_path(18, 18, 8'hC2, overflow_word(entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_IIF, 16'hBAD2, 1'b0), '0));
    set_path(19, 8, OWN_GROUP_EMPTY[27:20], first_level_word(1'b0, 8'h00, 1'b0, 8'h00));
  endtask

  task automatic write_own_path(input logic overflow);
    build_own_path(overflow);
    for (int n = 0; n < PATH_WORDS; n++)
      write_word(path_table[n], path_address[n], path_data[n], '0);
  endtask

  task automatic switch_own_path(input logic overflow);
    build_own_path(overflow);
    write_word(path_table[15], path_address[15], path_data[15], '0);
    write_word(path_table[16], path_address[16], path_data[16], '0);
  endtask

  function automatic response_t error_response(input logic [15:0] tag);
    response_t response;
    response.tag = tag;
    response.rlp = '0;
    response.hit_class = 2'(CLASS_ERROR);
    response.action = 2'(PUNT);
    return response;
  endfunction

  function automatic response_t own_response(input logic [31:0] source, input logic [31:0] group, input logic [9:0] iif,
                                             input logic [15:0] tag);
    response_t response = miss_expectation(tag);
    if (group[31:28] != 4'he || group == OWN_GROUP_UNMATCHED || group[27:20] == OWN_GROUP_EMPTY[27:20])
      return response;
    if (source == OWN_SOURCE_UNMATCHED) begin
      response.hit_class = 2'(CLASS_STAR);
      response.rlp = OWN_STAR_RLP;
      response.action = iif == OWN_STAR_IIF ? 2'(PASS) : 2'(PUNT);
    end else begin
      response.hit_class = 2'(CLASS_SG);
      response.rlp = path_overflow ? OWN_OVERFLOW_RLP : OWN_WAY_RLP;
      response.action = iif == OWN_IIF ? 2'(PASS) : path_overflow ? 2'(PUNT) : 2'(DROP);
    end
    return response;
  endfunction

  task automatic own_lookup(input logic [31:0] source, input logic [31:0] group, input logic [9:0] iif, input int effect);
    own_request = {1'b1, source, group, iif, own_tag};
    own_expected = effect == EFFECT_ERROR ? error_response(own_tag) : own_response(source, group, iif, own_tag);
    own_tag = own_tag + 1;
    own_pending = 1'b1;
    wait (!own_pending);
    if (effect == EFFECT_CORRECTED && sec_expected < 65535)
      sec_expected++;
  endtask

  // deep lookup, both interfaces
  task automatic own_pair(input int effect);
    own_lookup(OWN_SOURCE, OWN_GROUP, OWN_IIF, effect);
    own_lookup(OWN_SOURCE, OWN_GROUP, OWN_IIF ^ 10'h200, effect);
  endtask

  // ERROR COUNTERS
  task automatic check_counters(input logic clear, input string what);
    logic [31:0] sec;
    logic [31:0] ded;
    logic [31:0] flags;
    logic [1:0] action;
    wait_core_cycles(LATENCY + 4);
    snapshot(clear, sec, ded, flags);
    if (sec !== 32'(sec_expected) || ded !== 32'(ded_expected) || flags[0] !== flag_expected)
      fail($sformatf("%s: snapshot SEC %h DED %h flag %b, expected %h %h %b", what, sec, ded, flags[0], sec_expected,
                     ded_expected, flag_expected));
    action = flags[2:1];
    if (!(action == 2'(miss_action_written) || (miss_action_written == 3 && action == 2'd2)))
      fail($sformatf("%s: ERROR_SNAPSHOT miss action %0d, expected %0d", what, action, miss_action_written));
    if (flags[31:3] !== '0)
      fail($sformatf("%s: ERROR_SNAPSHOT %h has bits above 2 set", what, flags));
    if (clear) begin
      sec_expected = 0;
      ded_expected = 0;
      flag_expected = 1'b0;
    end
  endtask

  // error flag through its synchronizer
  task automatic check_error_flag(input logic value, input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      control_read(STATUS, status);
      polls++;
    end while (status[ERROR_FLAG] !== value && polls < 8);
    if (status[ERROR_FLAG] !== value)
      fail($sformatf("%s: STATUS error flag %b, expected %b", what, status[ERROR_FLAG], value));
  endtask

  // CASE TABLES
  task automatic load_case_tables();
    load_tables(1'b0);
    for (int n = inject_first; n < inject_first + inject_count; n++)
      write_word(record_table[n], record_address[n], record_data[n], record_inject[n]);
    for (int n = 0; n < unwritten_count; n++)
      write_word(unwritten_table[n], unwritten_address[n], '0, all_zeros_inject(unwritten_table[n]));
  endtask

  function automatic logic [255:0] random_data(input int table_number);
    logic [255:0] data;
    for (int i = 0; i < 8; i++)
      data[32 * i +: 32] = $urandom;
    for (int i = data_bits(table_number); i < 256; i++)
      data[i] = 1'b0;
    return data;
  endfunction

  // UPDATES
  // A step of several writes passes through states that no expect file describes, so file requests pause
  // from its first slot to its last.
  task automatic apply_step(input int step);
    for (int n = step_first[step]; n < step_first[step] + step_count[step]; n++)
      write_word_exact(record_table[n], record_address[n], record_data[n], '0, n == step_first[step] + step_count[step] - 1);
  endtask

  task automatic check_step_words(input int step);
    for (int n = step_first[step]; n < step_first[step] + step_count[step]; n++)
      check_word(record_table[n], record_address[n], record_code[n], $sformatf("update %0d", step + 1));
  endtask

  task automatic run_updates();
    int spacing;
    int threshold;
    load_case("random");
    load_case_tables();
    prepare_traffic();
    spacing = request_count / (step_total + 1);
    file_traffic = 1'b1;
    traffic_on = 1'b1;
    for (int step = 0; step < step_total; step++) begin
      threshold = spacing * (step + 1) - int'($urandom_range(0, 40));
      wait (stream_line >= threshold || stream_done);
      apply_step(step);
    end
    wait (stream_done);
    traffic_on = 1'b0;
    file_traffic = 1'b0;
    drain();
    if (table_version != step_total)
      fail($sformatf("%0d of %0d update steps applied", table_version, step_total));
    for (int step = 0; step < step_total; step++)
      check_step_words(step);
    check_counters(1'b0, "after the updates");
  endtask

  // request changed by an update
  function automatic int changed_line(input int version);
    for (int line = 0; line < request_count; line++)
      if (line_valid[line] && expected[version][valid_index[line]] != expected[version + 1][valid_index[line]])
        return line;
    return -1;
  endfunction

  // Every slot from the command to the token's slot carries a request that the update changes, and so do
  // the two slots after it.
  task automatic run_ordering();
    load_case("random");
    load_case_tables();
    prepare_traffic();
    run_stream();
    drain();
    replay_after_token = 2;
    for (int step = 0; step < step_total; step++) begin
      replay_line = changed_line(step);
      if (replay_line < 0)
        fail($sformatf("update %0d changes no request", step + 1));
      traffic_on = 1'b1;
      wait_core_cycles(20);
      apply_step(step);
      wait_core_cycles(4);
      traffic_on = 1'b0;
      replay_line = -1;
      drain();
    end
    replay_after_token = 0;
    restart_stream();
    run_stream();
    drain();
    check_counters(1'b0, "after the ordering steps");
  endtask

  // FILE CASES
  task automatic run_case(input string name);
    load_case(name);
    load_case_tables();
    prepare_traffic();
    run_stream();
    drain();
    check_file_counters(name);
  endtask

  // ECC
  task automatic check_case_injections();
    for (int n = inject_first; n < inject_first + inject_count; n++)
      check_word(record_table[n], record_address[n], record_code[n], $sformatf("%s inject.hex line %0d", case_name,
                 n - inject_first + 1));
    for (int n = 0; n < unwritten_count; n++)
      check_word(unwritten_table[n], unwritten_address[n], '0, "unwritten word written as zeros");
  endtask

  task automatic poison(input int index);
    write_word(path_table[index], path_address[index], '0, all_zeros_inject(path_table[index]));
  endtask

  task automatic restore(input int index);
    write_word(path_table[index], path_address[index], path_data[index], '0);
  endtask

  task automatic own_bank_errors();
    logic [255:0] data;
    logic [31:0] inject;
    logic [255:0] stored;
    int k;
    int r;
    write_own_path(1'b0);
    own_pair(EFFECT_CLEAN);
    for (int bank = 0; bank < 19; bank++) begin
      if (bank == 17)
        switch_own_path(1'b1);
      k = data_bits(bank);
      r = check_bits(bank);
      for (int variant = 0; variant < 6; variant++) begin
        data = path_data[bank];
        case (variant)
          0: inject = inject_value(0, 1'b1, 0, 1'b0);
          1: inject = inject_value(k, 1'b1, 0, 1'b0);
          2: inject = inject_value(k + r - 1, 1'b1, 0, 1'b0);
          3: inject = inject_value(k - 1, 1'b1, k + 2, 1'b1);
          4: begin
            data = '0;
            inject = all_zeros_inject(bank);
          end
          default: all_ones_recipe(bank, data, inject);
        endcase
        stored = apply_inject(encode(bank, data), inject);
        if (variant == 4 && stored !== '0)
          fail($sformatf("bench all-zeros word for table %0d is %h", bank, stored));
        write_word(bank, path_address[bank], data, inject);
        check_word(bank, path_address[bank], stored, $sformatf("injection %08h", inject));
        own_pair(variant < 3 ? EFFECT_CORRECTED : EFFECT_ERROR);
      end
      restore(bank);
    end
    switch_own_path(1'b0);
    own_pair(EFFECT_CLEAN);
  endtask

  // words a lookup does not read
  task automatic own_unread_words();
    poison(17);
    poison(18);
    own_pair(EFFECT_CLEAN);
    restore(17);
    restore(18);

    poison(7);
    poison(15);
    poison(16);
    own_lookup(OWN_SOURCE_UNMATCHED, OWN_GROUP, OWN_STAR_IIF, EFFECT_CLEAN);
    own_lookup(OWN_SOURCE_UNMATCHED, OWN_GROUP, OWN_STAR_IIF ^ 10'h001, EFFECT_CLEAN);
    restore(7);
    restore(15);
    restore(16);

    poison(14);
    own_lookup(OWN_SOURCE, OWN_GROUP_UNMATCHED, OWN_IIF, EFFECT_CLEAN);
    restore(14);

    poison(0);
    own_lookup(OWN_SOURCE, OWN_GROUP_OUTSIDE, OWN_IIF, EFFECT_CLEAN);
    own_lookup(OWN_SOURCE, OWN_GROUP_EMPTY, OWN_IIF, EFFECT_ERROR);
    restore(0);

    poison(8);
    poison(9);
    own_lookup(OWN_SOURCE, OWN_GROUP_OUTSIDE, OWN_IIF, EFFECT_CLEAN);
    own_lookup(OWN_SOURCE, OWN_GROUP_EMPTY, OWN_IIF, EFFECT_CLEAN);
    restore(8);
    restore(9);
  endtask

  // A single-bit error anywhere in the winning entry is corrected. Way 0 wins with its entry 1, and way 1 with
  // its entry 0 once way 0 holds no match. The second lookup of each pair fails RPF, which shows the punt bit.
  task automatic own_entry_errors();
    logic [255:0] way0 = path_data[15];
    logic [255:0] way1 = path_data[16];
    for (int b = 0; b < 44; b++) begin
      write_word(15, path_address[15], path_data[15], inject_value(44 + b, 1'b1, 0, 1'b0));
      own_pair(EFFECT_CORRECTED);
    end
    restore(15);

    way0[87:44] = '0;
    way1[43:0] = entry(1'b1, OWN_SOURCE_LABEL, OWN_GROUP_LABEL, OWN_IIF, OWN_WAY_RLP, 1'b0);
    write_word(15, path_address[15], way0, '0);
    write_word(16, path_address[16], way1, '0);
    own_pair(EFFECT_CLEAN);
    for (int b = 0; b < 44; b++) begin
      write_word(16, path_address[16], way1, inject_value(b, 1'b1, 0, 1'b0));
      own_pair(EFFECT_CORRECTED);
    end
    restore(15);
    restore(16);
    own_pair(EFFECT_CLEAN);
  endtask

  // Counts split by snapshots with clear under traffic must add up to the lookups answered.
  task automatic counters_under_traffic(input logic double_error);
    logic [31:0] sec;
    logic [31:0] ded;
    logic [31:0] flags;
    string kind = double_error ? "double-bit" : "single-bit";
    int total = 0;
    int start;
    int answered;
    if (double_error)
      poison(0);
    else
      write_word(0, path_address[0], path_data[0], inject_value(3, 1'b1, 0, 1'b0));
    own_request = {1'b1, OWN_SOURCE, OWN_GROUP, OWN_IIF, 16'h0000};
    own_expected = double_error ? error_response(16'h0000) : own_response(OWN_SOURCE, OWN_GROUP, OWN_IIF, 16'h0000);
    wait_core_cycles(LATENCY + 4);
    snapshot(1'b1, sec, ded, flags);
    start = double_error ? ded_responses : responses_checked;
    own_repeat = 1'b1;
    traffic_on = 1'b1;
    for (int n = 0; n < 4; n++) begin
      wait_core_cycles(29 + 7 * n);
      snapshot(1'b1, sec, ded, flags);
      total += int'(double_error ? ded : sec);
    end
    traffic_on = 1'b0;
    own_repeat = 1'b0;
    drain();
    snapshot(1'b1, sec, ded, flags);
    total += int'(double_error ? ded : sec);
    answered = (double_error ? ded_responses : responses_checked) - start;
    if (total != answered)
      fail($sformatf("snapshots with clear under traffic add up to %0d %s lookups, %0d answered", total, kind,
                     answered));
    $display("snapshots under traffic: %0d %s lookups counted across 5 snapshots", total, kind);
    sec_expected = 0;
    ded_expected = 0;
    flag_expected = 1'b0;
    restore(0);
  endtask

  // counters saturate at 65535
  task automatic counters_saturate();
    logic [31:0] sec;
    logic [31:0] ded;
    logic [31:0] flags;
    int start;
    wait_core_cycles(LATENCY + 4);
    snapshot(1'b1, sec, ded, flags);
    write_word(0, path_address[0], path_data[0], inject_value(0, 1'b1, 0, 1'b0));
    own_request = {1'b1, OWN_SOURCE, OWN_GROUP, OWN_IIF, 16'h0000};
    own_expected = own_response(OWN_SOURCE, OWN_GROUP, OWN_IIF, 16'h0000);
    start = responses_checked;
    own_repeat = 1'b1;
    traffic_on = 1'b1;
    wait (responses_checked >= start + 65540);
    traffic_on = 1'b0;
    own_repeat = 1'b0;
    drain();

    poison(0);
    own_expected = error_response(16'h0000);
    start = ded_responses;
    own_repeat = 1'b1;
    traffic_on = 1'b1;
    wait (ded_responses >= start + 65540);
    traffic_on = 1'b0;
    own_repeat = 1'b0;
    drain();
    sec_expected = 65535;
    check_counters(1'b1, "saturated counters");
    restore(0);
  endtask

  task automatic run_ecc();
    logic [31:0] value;
    // case with injected words
    control_write(IRQ_ENABLE, 32'h1);
    load_case("ecc");
    load_case_tables();
    check_case_injections();
    prepare_traffic();
    if (ctl_irq !== 1'b0)
      fail("ctl_irq high before any error");
    run_stream();
    drain();
    check_file_counters("ecc case");
    // error flag, interrupt and counters
    check_error_flag(1'b1, "after the ecc case");
    control_read(IRQ_STATUS, value);
    if (value[0] !== 1'b1)
      fail($sformatf("IRQ_STATUS %h after double-bit errors, expected bit 0 set", value));
    if (ctl_irq !== 1'b1)
      fail("ctl_irq low with the error flag seen and enabled");
    check_counters(1'b1, "snapshot with clear");
    check_counters(1'b0, "snapshot after the clear");
    check_error_flag(1'b0, "after the clear");
    control_write(IRQ_STATUS, 32'h1);
    control_read(IRQ_STATUS, value);
    if (value[0] !== 1'b0)
      fail($sformatf("IRQ_STATUS %h after writing one to bit 0", value));
    repeat (2) @(posedge ctl_clk);
    if (ctl_irq !== 1'b0)
      fail("ctl_irq high after IRQ_STATUS was cleared");

    // bench injections in every bank
    own_bank_errors();
    check_error_flag(1'b1, "after the bench's injections");
    check_counters(1'b0, "bench injections");
    check_counters(1'b1, "bench injections, with clear");
    own_unread_words();
    check_counters(1'b1, "unread words");
    own_entry_errors();
    check_counters(1'b1, "winning entries");

    // snapshots under traffic, saturation
    counters_under_traffic(1'b0);
    counters_under_traffic(1'b1);
    counters_saturate();
    control_write(IRQ_ENABLE, 32'h0);
  endtask

  // PROBE AND RPF
  task automatic filler_traffic(input int cycles);
    traffic_on = 1'b1;
    wait_core_cycles(cycles);
    drain();
  endtask

  task automatic own_probe_lookups();
    write_own_path(1'b0);
    own_pair(EFFECT_CLEAN);
    own_lookup(OWN_SOURCE_UNMATCHED, OWN_GROUP, OWN_STAR_IIF, EFFECT_CLEAN);
    own_lookup(OWN_SOURCE_UNMATCHED, OWN_GROUP, OWN_STAR_IIF ^ 10'h100, EFFECT_CLEAN);
    own_lookup(OWN_SOURCE, OWN_GROUP_UNMATCHED, OWN_IIF, EFFECT_CLEAN);
    own_lookup(OWN_SOURCE, OWN_GROUP_EMPTY, OWN_IIF, EFFECT_CLEAN);
    own_lookup(OWN_SOURCE, OWN_GROUP_OUTSIDE, OWN_IIF, EFFECT_CLEAN);
    switch_own_path(1'b1);
    own_pair(EFFECT_CLEAN);
    for (int bit_number = 0; bit_number < 10; bit_number++)
      own_lookup(OWN_SOURCE, OWN_GROUP, OWN_IIF ^ (10'd1 << bit_number), EFFECT_CLEAN);
    switch_own_path(1'b0);
    for (int bit_number = 0; bit_number < 10; bit_number++)
      own_lookup(OWN_SOURCE, OWN_GROUP, OWN_IIF ^ (10'd1 << bit_number), EFFECT_CLEAN);
    for (int bit_number = 0; bit_number < 10; bit_number++)
      own_lookup(OWN_SOURCE_UNMATCHED, OWN_GROUP, OWN_STAR_IIF ^ (10'd1 << bit_number), EFFECT_CLEAN);
    drain();
  endtask

  task automatic run_probe();
    filler_traffic(120);
    for (int value = 0; value < 4; value++) begin
      set_miss_action(value);
      check_counters(1'b0, $sformatf("miss action %0d", value));
      filler_traffic(80);
    end
    set_miss_action(1);
    run_case("probe");
    own_probe_lookups();
  endtask

  task automatic run_rpf();
    run_case("rpf");
    own_probe_lookups();
  endtask

  // RESET HELPERS
  localparam int PHASE_REQUEST = 0;
  localparam int PHASE_WAITING = 1;
  localparam int PHASE_LATE = 2;

  real command_to_irq = 0.0;
  real command_to_acknowledge = 0.0;
  int  phase_hits [0:1];
  real control_rise_time = 0.0;
  int  control_resets = 0;

  task automatic core_reset_pulse(input int cycles);
    core_reset_request = cycles;
    wait (core_reset_request == 0);
    wait (core_reset_remaining == 0);
  endtask

  task automatic control_reset_pulse(input int cycles);
    align_control_drive();
    ctl_rst_n = 1'b0;
    repeat (cycles) @(posedge ctl_clk);
    control_rise_time = $realtime;
    #(DRIVE_DELAY);
    ctl_rst_n = 1'b1;
    control_resets++;
    stage_known = '0;
  endtask

  function automatic logic served_at_edge_four();
    real after = last_served_time - control_rise_time;
    return after > 19.5 && after < 20.5;
  endfunction

  task automatic wait_status_bit(input int number, input logic value, input string what);
    logic [31:0] status;
    int polls = 0;
    do begin
      control_read_at_once(STATUS, status, what);
      polls++;
    end while (status[number] !== value && polls < poll_limit);
    if (status[number] !== value)
      fail($sformatf("%s: STATUS bit %0d never became %b", what, number, value));
  endtask

  // command-end timing
  task automatic calibrate_command_end();
    logic [31:0] status;
    control_write(IRQ_STATUS, 32'h3);
    control_write(IRQ_ENABLE, 32'h2);
    irq_seen = 1'b0;
    stage_word(1, 8'h40, random_data(1), '0);
    start_hold();
    control_write(COMMAND, OP_WRITE);
    wait_core_taken("calibration");
    place_token(1'b1);
    do
      control_read(STATUS, status);
    while (!status[ACKNOWLEDGE] && status[BUSY]);
    if (!status[ACKNOWLEDGE])
      fail("calibration: STATUS never showed the acknowledge");
    command_to_acknowledge = last_served_time - token_time;
    expect_command_end(1'b0, "calibration");
    if (!irq_seen)
      fail("no command-end interrupt");
    command_to_irq = irq_rise_time - token_time;
    control_write(IRQ_ENABLE, 32'h0);
    control_write(IRQ_STATUS, 32'h2);
    $display("command end: STATUS shows the acknowledge %0.2f ns and ctl_irq rises %0.2f ns after the token's slot",
             command_to_acknowledge, command_to_irq);
  endtask

  // STATUS polls until a reset
  task automatic status_until(input real target, output logic [31:0] last);
    logic [31:0] status;
    last = '0;
    while ($realtime + 11.0 < target) begin
      control_read(STATUS, status);
      last = status;
    end
    if (target > $realtime)
      #(target - $realtime);
    if (last[REQUEST] && last[ACKNOWLEDGE])
      phase_hits[0]++;
    else if (!last[REQUEST] && last[ACKNOWLEDGE])
      phase_hits[1]++;
  endtask

  // handshake phase of a late trial
  function automatic string handshake_text(input logic [31:0] status, input int phase, input real delay);
    string window;
    if (phase != PHASE_LATE)
      return phase == PHASE_REQUEST ? "request up, not taken" : "taken, waiting for a slot";
    if (delay < LATENCY * period_ns)
      window = "token in the pipeline";
    else if (delay < command_to_acknowledge)
      window = "acknowledge up, not yet seen";
    else
      window = "acknowledge seen";
    return $sformatf("%s, last STATUS request %b acknowledge %b", window, status[REQUEST], status[ACKNOWLEDGE]);
  endfunction

  task automatic check_phase_hits(input string what);
    $display("%s: %0d late trials read request and acknowledge up, %0d request down and acknowledge up", what,
             phase_hits[0], phase_hits[1]);
    if (phase_hits[1] == 0)
      fail({what, ": no late trial read the request down with the acknowledge up"});
  endtask

  function automatic string phase_text(input int phase, input real delay);
    case (phase)
      PHASE_REQUEST: return "with the request just raised";
      PHASE_WAITING: return "with the command waiting for a slot";
      default: return $sformatf("%0.2f ns after the token's slot", delay);
    endcase
  endfunction

  // CORE RESET
  // The access must have been presented while rst_n was low, and served only after it rose.
  task automatic check_held_by_reset(input string what);
    if (!rst_n_next || last_served_time <= reset_rise_time)
      fail({what, " served during the core reset"});
    else if (last_presented_time <= reset_fall_time || last_presented_time >= reset_rise_time)
      fail($sformatf("%s presented %0.1f ns after rst_n fell, outside the core reset of %0.1f ns", what,
                     last_presented_time - reset_fall_time, reset_rise_time - reset_fall_time));
  endtask

  task automatic run_core_reset();
    logic [255:0] held;
    logic [31:0] value;
    load_case("small");
    load_case_tables();
    prepare_traffic();
    set_miss_action(0);
    read_word(record_table[tables_first + 1], record_address[tables_first + 1], held);
    // traffic with misses passed
    stream_loop = 1'b1;
    file_traffic = 1'b1;
    traffic_on = 1'b1;
    wait_core_cycles(300);

    // short resets
    core_reset_pulse(6);
    wait_core_cycles(200);
    core_reset_pulse(1);
    wait_core_cycles(100);
    core_reset_pulse(2);
    wait_core_cycles(100);

    // first request at edge 4, read-back held off
    quiet_after_reset = 1'b1;
    core_reset_request = 90;
    wait_status_bit(CORE_RESET, 1'b1, "core reset");
    control_read(READBACK0, value);
    check_held_by_reset("READBACK0 read");
    if (value !== held[31:0])
      fail($sformatf("READBACK0 %h after the core reset, %h before", value, held[31:0]));
    wait (core_reset_remaining == 0);
    wait_core_cycles(10);
    quiet_after_reset = 1'b0;
    wait_core_cycles(200);

    // control-side access served, staging held off
    core_reset_request = 90;
    wait_status_bit(CORE_RESET, 1'b1, "core reset");
    control_read_at_once(ID, value, "ID during the core reset");
    control_read_at_once(8'h40, value, "unlisted address during the core reset");
    control_write_at_once(IRQ_ENABLE, 32'h0, "IRQ_ENABLE during the core reset");
    control_write(STAGE_DATA0, 32'h600D_F00D);
    stage_shadow[0] = 32'h600D_F00D;
    check_held_by_reset("staging write");
    wait_core_cycles(200);

    // snapshot register held off
    core_reset_request = 90;
    wait_status_bit(CORE_RESET, 1'b1, "core reset");
    control_read(SEC_COUNT, value);
    check_held_by_reset("SEC_COUNT read");
    wait_core_cycles(200);

    // command held off
    core_reset_request = 90;
    wait_status_bit(CORE_RESET, 1'b1, "core reset");
    control_write(COMMAND, OP_SNAPSHOT);
    check_held_by_reset("command");
    expect_command_end(1'b0, "snapshot issued during the core reset");
    wait_core_cycles(200);

    // scan mode, reset synchronizer bypassed
    align_control_drive();
    scan_mode = 1'b1;
    wait_core_cycles(200);
    quiet_after_reset = 1'b1;
    core_reset_pulse(8);
    wait_core_cycles(200);
    quiet_after_reset = 1'b0;
    align_control_drive();
    scan_mode = 1'b0;
    wait_core_cycles(100);

    // counters cleared, tables kept
    stream_loop = 1'b0;
    traffic_on = 1'b0;
    file_traffic = 1'b0;
    drain();
    check_counters(1'b0, "after the core resets");
    check_word(record_table[tables_first + 1], record_address[tables_first + 1], held, "table kept through core resets");
  endtask

  // A command cut by a core reset ends aborted while its request is still up, or done if the core acknowledged
  // first. Its word is old or new, and new whenever it ended done.
  task automatic core_reset_trial(input int phase, input real delay, input int table_a, input int address_a,
                                  input int table_b, input int address_b, input int cycles);
    logic [255:0] old_a = random_data(table_a);
    logic [255:0] new_a = random_data(table_a);
    logic [255:0] new_b = random_data(table_b);
    logic [255:0] seen;
    logic [31:0] status;
    logic [31:0] value;
    logic token_placed = 1'b0;
    logic [31:0] seen_status = '0;
    string what = {"core reset ", phase_text(phase, delay)};
    // old words
    write_word(table_a, address_a, old_a, '0);
    write_word(table_b, address_b, random_data(table_b), '0);
    control_write(IRQ_STATUS, 32'h3);
    stage_word(table_a, address_a, new_a, '0);
    start_hold();
    // reset in the chosen phase
    case (phase)
      PHASE_REQUEST: begin
        fork
          control_write(COMMAND, OP_WRITE);
          begin
            @(posedge ctl_clk);
            core_reset_request = cycles;
          end
        join
      end
      PHASE_WAITING: begin
        control_write(COMMAND, OP_WRITE);
        wait_core_taken(what);
        core_reset_request = cycles;
      end
      default: begin
        control_write(COMMAND, OP_WRITE);
        wait_core_taken(what);
        place_token(1'b1);
        token_placed = 1'b1;
        status_until(token_time + delay, seen_status);
        core_reset_request = cycles;
      end
    endcase
    wait (core_reset_request == 0);
    wait (core_reset_remaining == 0);
    hold_valid = 1'b0;

    // next command at once
    stage_word(table_b, address_b, new_b, '0);
    control_read(STATUS, status);
    if (status[BUSY] || status[DONE] === status[ABORTED])
      fail($sformatf("%s: STATUS %h when the next command could start, expected exactly one of done and aborted",
                     what, status));
    if (!token_placed && !status[ABORTED])
      fail($sformatf("%s: STATUS %h, expected aborted since the request was still up", what, status));
    control_read(IRQ_STATUS, value);
    if (value[1] !== 1'b1)
      fail($sformatf("%s: IRQ_STATUS %h, expected the command-end bit", what, value));
    control_write(COMMAND, OP_WRITE);
    expect_command_end(1'b0, {what, ", next command"});
    check_word(table_b, address_b, encode(table_b, new_b), {what, ", next command"});
    // both words read back
    read_word(table_a, address_a, seen);
    if (seen !== encode(table_a, old_a) && seen !== encode(table_a, new_a))
      fail($sformatf("%s: word neither old nor new: %h", what, seen));
    else if (!token_placed && seen !== encode(table_a, old_a))
      fail($sformatf("%s: word written with no idle slot offered", what));
    else if (status[DONE] && seen !== encode(table_a, new_a))
      fail($sformatf("%s: STATUS done but the word is old", what));
    $display("%s (%s): %s, word %s", what, handshake_text(seen_status, phase, delay), status[DONE] ? "done" : "aborted",
             seen === encode(table_a, new_a) ? "new" : "old");
  endtask

  task automatic run_core_reset_phases();
    real delay;
    traffic_on = 1'b1;
    calibrate_command_end();
    core_reset_trial(PHASE_REQUEST, 0.0, 0, 8'h51, 18, 8'h52, 6);
    core_reset_trial(PHASE_WAITING, 0.0, 15, 8'h53, 11, 8'h54, 12);
    for (int n = 0; n < 16; n++) begin
      delay = 3.0 + n * (command_to_irq + 8.0) / 15.0;
      core_reset_trial(PHASE_LATE, delay, (n * 7 + 2) % 19, 8'h60 + 8'(n), (n * 7 + 5) % 19, 8'h70 + 8'(n), 4 + n % 5);
    end
    traffic_on = 1'b0;
    check_phase_hits("core reset");
  endtask

  // CONTROL RESET
  // A command that the core has taken completes with its own data and its word ends new. The next command's
  // first access is presented at once and is held off until the core is idle.
  task automatic control_reset_trial(input int phase, input real delay, input int table_a, input int address_a,
                                     input int table_b, input int address_b);
    logic [255:0] old_a = random_data(table_a);
    logic [255:0] new_a = random_data(table_a);
    logic [255:0] new_b = random_data(table_b);
    logic [255:0] seen;
    logic [31:0] status;
    logic [31:0] value;
    logic taken = 1'b0;
    logic next_presented = 1'b0;
    real next_served = 0.0;
    logic [31:0] seen_status = '0;
    int edges;
    string what = {"control reset ", phase_text(phase, delay)};
    // old words
    write_word(table_a, address_a, old_a, '0);
    write_word(table_b, address_b, random_data(table_b), '0);
    control_write(IRQ_ENABLE, 32'h3);
    stage_word(table_a, address_a, new_a, '0);
    start_hold();
    // reset in the chosen phase
    case (phase)
      PHASE_REQUEST: begin
        fork
          control_write(COMMAND, OP_WRITE);
          begin
            @(posedge ctl_clk);
            control_reset_pulse(2);
          end
        join
        hold_valid = 1'b0;
        control_access(1'b0, STATUS, '0, status, edges);
        if (!served_at_edge_four())
          fail($sformatf("%s: STATUS read held through the reset served %0.1f ns after the rise, expected 20 ns", what,
                         last_served_time - control_rise_time));
      end
      PHASE_WAITING: begin
        control_write(COMMAND, OP_WRITE);
        wait_core_taken(what);
        taken = 1'b1;
        fork
          begin
            wait (next_presented);
            wait_core_cycles(40);
            place_token(1'b1);
          end
          begin
            control_reset_pulse(2);
            next_presented = 1'b1;
            stage_register(0, new_b[31:0] ^ 32'h1);
            next_served = last_served_time;
          end
        join
        if (next_served <= token_time)
          fail($sformatf("%s: staging write served %0.1f ns before the waiting command's slot", what,
                         token_time - next_served));
        control_read(STATUS, status);
      end
      default: begin
        control_write(COMMAND, OP_WRITE);
        wait_core_taken(what);
        taken = 1'b1;
        place_token(1'b1);
        status_until(token_time + delay, seen_status);
        control_reset_pulse(2);
        repeat (3) @(posedge ctl_clk);
        control_access(1'b0, STATUS, '0, status, edges);
        if (!served_at_edge_four())
          fail($sformatf("%s: STATUS read presented for edge 4 served %0.1f ns after the rise", what,
                         last_served_time - control_rise_time));
      end
    endcase
    if (status[DONE] || status[ABORTED] || status[REQUEST])
      fail($sformatf("%s: STATUS %h after the control reset, expected done, aborted and request clear", what, status));
    control_read(IRQ_ENABLE, value);
    if (value !== '0)
      fail($sformatf("%s: IRQ_ENABLE %h after the control reset", what, value));
    control_read(COMMAND, value);
    if (value !== '0)
      fail($sformatf("%s: COMMAND %h after the control reset", what, value));

    // next command
    stage_word(table_b, address_b, new_b, '0);
    write_word_exact(table_b, address_b, new_b, '0, 1'b1);
    check_word(table_b, address_b, encode(table_b, new_b), {what, ", next command"});
    // both words read back
    read_word(table_a, address_a, seen);
    if (seen !== encode(table_a, old_a) && seen !== encode(table_a, new_a))
      fail($sformatf("%s: word neither old nor new: %h", what, seen));
    else if (taken && seen !== encode(table_a, new_a))
      fail($sformatf("%s: the core had taken the command, but the word is old", what));
    $display("%s (%s): word %s", what, handshake_text(seen_status, phase, delay), seen === encode(table_a, new_a) ? "new" : "old");
  endtask

  task automatic run_control_reset_phases();
    real delay;
    traffic_on = 1'b1;
    calibrate_command_end();
    control_reset_trial(PHASE_REQUEST, 0.0, 2, 8'h51, 17, 8'h52);
    control_reset_trial(PHASE_WAITING, 0.0, 16, 8'h53, 8, 8'h54);
    for (int n = 0; n < 12; n++) begin
      delay = 3.0 + n * (command_to_irq + 8.0) / 11.0;
      control_reset_trial(PHASE_LATE, delay, (n * 5 + 1) % 19, 8'h60 + 8'(n), (n * 5 + 3) % 19, 8'h70 + 8'(n));
    end
    traffic_on = 1'b0;
    check_phase_hits("control reset");
  endtask

  // ERROR INTERRUPT
  // Two round trips of the error notice, with room for the registered ctl_irq.
  localparam int IRQ_SETTLE = 20;
  localparam int ERROR_WORD = 12;
  localparam int CLOSE_TRIALS = 72;

  // same data, two flipped data bits
  task automatic double_error_word(input int index, input int bit_a, input int bit_b);
    logic [31:0] inject = inject_value(bit_a, 1'b1, bit_b, 1'b1);
    write_word(path_table[index], path_address[index], path_data[index], inject);
    check_word(path_table[index], path_address[index], apply_inject(encode(path_table[index], path_data[index]), inject),
               $sformatf("double-bit injection %08h", inject));
  endtask

  task automatic wait_irq_rise(input int limit, input string what);
    int cycles = 0;
    while (ctl_irq !== 1'b1 && cycles < limit) begin
      @(posedge ctl_clk);
      cycles++;
    end
    if (ctl_irq !== 1'b1)
      fail($sformatf("%s: ctl_irq still low after %0d ctl_clk cycles", what, limit));
  endtask

  task automatic check_interrupt(input logic [31:0] expected_value, input logic level, input string what);
    logic [31:0] value;
    control_read(IRQ_STATUS, value);
    if (value !== expected_value)
      fail($sformatf("%s: IRQ_STATUS %h, expected %h", what, value, expected_value));
    check_irq(level, what);
  endtask

  // The lookups go back to misses, and the flag and IRQ_STATUS are cleared once the errors have left the pipeline.
  // A falling flag sets nothing, so IRQ_STATUS must stay clear.
  task automatic clear_error_state(input string what);
    logic [31:0] sec;
    logic [31:0] ded;
    logic [31:0] flags;
    own_repeat = 1'b0;
    wait_core_cycles(LATENCY + 4);
    snapshot(1'b1, sec, ded, flags);
    control_write(IRQ_STATUS, 32'h3);
    repeat (IRQ_SETTLE) @(posedge ctl_clk);
    check_interrupt(32'h0, 1'b0, {what, ", flag cleared with no error"});
    sec_expected = 0;
    ded_expected = 0;
    flag_expected = 1'b0;
  endtask

  // The clear's rise comes after the IRQ_STATUS write, so bit 0 must be set again. DED_COUNT must hold the errors
  // answered between the clear and the copy, and no more than those answered from the first command to the copy.
  task automatic error_after_clear();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] ded;
    logic [31:0] flags;
    int before_clear;
    int after_clear;
    int before_copy;
    int after_copy;
    longint done_edge;
    own_repeat = 1'b1;
    wait_irq_rise(400, "first double-bit error");

    // interrupt handler
    before_clear = ded_responses;
    control_write(IRQ_STATUS, 32'h1);
    control_write(COMMAND, (1 << 2) | OP_SNAPSHOT);
    expect_command_end(1'b0, "snapshot with clear at the interrupt");
    done_edge = core_edge;
    wait (core_edge >= done_edge + LATENCY + 2);
    after_clear = ded_responses;
    wait (core_edge >= done_edge + 300);

    // state after 300 cycles
    control_read(STATUS, status);
    if (status[BUSY] || !status[DONE] || !status[ERROR_FLAG])
      fail($sformatf("300 cycles after the snapshot with clear: STATUS %h, expected done and the error flag", status));
    before_copy = ded_responses;
    control_write(COMMAND, OP_SNAPSHOT);
    expect_command_end(1'b0, "snapshot after the errors went on");
    done_edge = core_edge;
    control_read(DED_COUNT, ded);
    control_read(IRQ_STATUS, value);
    if (value !== 32'h3)
      fail($sformatf("errors after a snapshot with clear: IRQ_STATUS %h, expected 00000003", value));
    if (ctl_irq !== 1'b1)
      fail("errors after a snapshot with clear: ctl_irq low with IRQ_STATUS bit 0 enabled");
    control_read(ERROR_SNAPSHOT, flags);
    if (flags[0] !== 1'b1)
      fail($sformatf("errors after a snapshot with clear: ERROR_SNAPSHOT %h, expected the flag", flags));
    wait (core_edge >= done_edge + LATENCY + 2);
    after_copy = ded_responses;
    if (int'(ded) < before_copy - after_clear || int'(ded) > after_copy - before_clear)
      fail($sformatf("DED_COUNT %0d after the clear, expected %0d to %0d", ded, before_copy - after_clear,
                     after_copy - before_clear));
    $display("errors after a snapshot with clear: IRQ_STATUS %h, ctl_irq %b, DED_COUNT %0d", value, ctl_irq, ded);
  endtask

  // The errors start a little earlier in each trial, so that the first rise moves from after the IRQ_STATUS write
  // to well before it, and the snapshot's rise comes at once after the write. Bit 0 must end set in every trial.
  // Only a trial with ctl_irq up before the write shows that the write cleared the first rise's bit, so the sweep
  // must contain one. In such a trial bit 0 must read clear until the snapshot, since the first rise sets it once.
  task automatic close_rises();
    logic [31:0] value;
    int cleared = 0;
    for (int n = 0; n < CLOSE_TRIALS; n++) begin
      irq_seen = 1'b0;
      own_repeat = 1'b1;
      wait_core_cycles(n);
      control_write(IRQ_STATUS, 32'h1);
      if (irq_seen && irq_rise_time <= last_served_time) begin
        cleared++;
        control_read(IRQ_STATUS, value);
        if (value[0] !== 1'b0)
          fail($sformatf("errors from %0d core cycles before the IRQ_STATUS write: IRQ_STATUS %h after it, with one rise",
                         n, value));
      end
      control_write(COMMAND, (1 << 2) | OP_SNAPSHOT);
      expect_command_end(1'b0, "snapshot with clear after the first error");
      repeat (IRQ_SETTLE) @(posedge ctl_clk);
      control_read(IRQ_STATUS, value);
      if (value[0] !== 1'b1)
        fail($sformatf("errors from %0d core cycles before the IRQ_STATUS write: IRQ_STATUS %h, expected bit 0", n,
                       value));
      if (ctl_irq !== 1'b1)
        fail($sformatf("errors from %0d core cycles before the IRQ_STATUS write: ctl_irq low", n));
      clear_error_state("after two close rises");
    end
    $display("close rises: %0d of %0d trials raised ctl_irq before the IRQ_STATUS write", cleared, CLOSE_TRIALS);
    if (cleared == 0)
      fail("close rises: no trial raised ctl_irq before the IRQ_STATUS write");
  endtask

  // The flag stays up through the control reset, so only the rise after a snapshot with clear may set bit 0.
  task automatic control_reset_with_errors();
    logic [31:0] status;
    logic [31:0] value;
    int edges;
    own_repeat = 1'b1;
    wait_irq_rise(400, "errors before the control reset");
    repeat (IRQ_SETTLE) @(posedge ctl_clk);
    control_reset_pulse(2);
    repeat (3) @(posedge ctl_clk);
    control_access(1'b0, IRQ_STATUS, '0, value, edges);
    if (!served_at_edge_four())
      fail($sformatf("IRQ_STATUS read presented for edge 4 served %0.1f ns after the control reset", last_served_time -
                     control_rise_time));
    if (value !== '0)
      fail($sformatf("IRQ_STATUS %h at edge 4 after the control reset", value));
    check_register(IRQ_ENABLE, 32'h0, "after the control reset");
    wait_not_busy(status);
    control_write(IRQ_ENABLE, 32'h1);
    repeat (2 * IRQ_SETTLE) @(posedge ctl_clk);
    check_error_flag(1'b1, "errors through the control reset");
    check_interrupt(32'h0, 1'b0, "flag up through the control reset");
    control_write(COMMAND, (1 << 2) | OP_SNAPSHOT);
    expect_command_end(1'b0, "snapshot with clear after the control reset");
    repeat (IRQ_SETTLE) @(posedge ctl_clk);
    check_interrupt(32'h3, 1'b1, "rise after the control reset");
    clear_error_state("after the control reset");
  endtask

  // A core reset clears the flag and sets nothing. Errors after it rise again, from the request at edge 4.
  task automatic core_reset_with_flag();
    for (int n = 0; n < 2; n++) begin
      own_repeat = 1'b1;
      wait_irq_rise(400, "errors before the core reset");
      control_write(IRQ_STATUS, 32'h1);
      repeat (IRQ_SETTLE) @(posedge ctl_clk);
      check_interrupt(32'h0, 1'b0, "one rise, bit 0 cleared at once");
      own_repeat = 1'b0;
      wait_core_cycles(LATENCY + 4);
      check_error_flag(1'b1, "before the core reset");
      core_reset_pulse(2 + 4 * n);
      repeat (IRQ_SETTLE) @(posedge ctl_clk);
      check_error_flag(1'b0, "after the core reset");
      check_interrupt(32'h0, 1'b0, "core reset with the flag up");
    end

    // reset with the errors going on
    own_repeat = 1'b1;
    wait_irq_rise(400, "errors before the core reset");
    repeat (IRQ_SETTLE) @(posedge ctl_clk);
    control_write(IRQ_STATUS, 32'h1);
    quiet_after_reset = 1'b1;
    core_reset_pulse(3);
    repeat (IRQ_SETTLE) @(posedge ctl_clk);
    quiet_after_reset = 1'b0;
    check_error_flag(1'b1, "errors after the core reset");
    check_interrupt(32'h1, 1'b1, "errors after the core reset");
    clear_error_state("after the core resets");
  endtask

  task automatic run_error_interrupt();
    logic [31:0] sec;
    logic [31:0] ded;
    logic [31:0] flags;
    // route through every bank
    write_own_path(1'b1);
    own_pair(EFFECT_CLEAN);
    double_error_word(ERROR_WORD, 5, 40);
    wait_core_cycles(LATENCY + 4);
    snapshot(1'b1, sec, ded, flags);
    control_write(IRQ_STATUS, 32'h3);
    control_write(IRQ_ENABLE, 32'h1);
    check_interrupt(32'h0, 1'b0, "before the errors");
    own_request = {1'b1, OWN_SOURCE, OWN_GROUP, OWN_IIF, 16'h0000};
    own_expected = error_response(16'h0000);
    idle_gap = 127;
    traffic_on = 1'b1;

    error_after_clear();
    clear_error_state("after the first case");
    close_rises();
    control_reset_with_errors();
    core_reset_with_flag();

    traffic_on = 1'b0;
    drain();
    idle_gap = 48;
    control_write(IRQ_ENABLE, 32'h0);
    control_write(IRQ_STATUS, 32'h3);
    restore(ERROR_WORD);
    own_pair(EFFECT_CLEAN);
    check_counters(1'b0, "after the interrupt test");
  endtask

  // REGISTER MAP
  function automatic logic listed(input int address);
    return address <= 8'h0D || (address >= 8'h10 && address <= 8'h1A) || address == 8'h1F;
  endfunction

  function automatic logic [31:0] writable_mask(input int address);
    if (address <= 7)
      return 32'hFFFF_FFFF;
    if (address == 8)
      return 32'h0000_1FFF;
    if (address == 9)
      return 32'h01FF_01FF;
    return 32'h0000_0003;
  endfunction

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected_value, input string what);
    logic [31:0] value;
    control_read_at_once(address, value, what);
    if (value !== expected_value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected_value));
  endtask

  task automatic check_irq(input logic level, input string what);
    repeat (2) @(posedge ctl_clk);
    if (ctl_irq !== level)
      fail($sformatf("%s: ctl_irq %b, expected %b", what, ctl_irq, level));
  endtask

  // command held busy
  task automatic start_held_command(input int table_number, input int address, input logic [255:0] data);
    stage_word(table_number, address, data, '0);
    start_hold();
    control_write(COMMAND, OP_WRITE);
    wait_core_taken("held command");
  endtask

  // The token's slot follows two samples of the held access, which keeps the run of valid slots short.
  task automatic token_later();
    wait (ctl_req);
    repeat (2) @(posedge ctl_clk);
    place_token(1'b1);
  endtask

  task automatic check_held_off(input string what);
    if (last_served_time <= token_time)
      fail($sformatf("%s served while busy, %0.1f ns before the token's slot", what, token_time - last_served_time));
    else if (last_presented_time >= token_time)
      fail($sformatf("%s presented %0.1f ns after the token's slot, not while busy", what,
                     last_presented_time - token_time));
  endtask

  task automatic run_register_map();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] previous_value;
    logic [255:0] word;
    logic [255:0] data;
    logic [255:0] bank_data [0:18];
    int registers [0:10];

    // reset values
    check_register(STATUS, 32'h0, "reset value");
    check_register(COMMAND, 32'h0, "reset value");
    check_register(IRQ_ENABLE, 32'h0, "reset value");
    check_register(IRQ_STATUS, 32'h0, "reset value");
    check_register(ID, ID_VALUE, "ID");
    if (ctl_irq !== 1'b0)
      fail("ctl_irq high after reset");

    // every address, idle
    for (int address = 0; address < 256; address++) begin
      control_read_at_once(8'(address), value, "idle read");
      if (!listed(address) && value !== '0)
        fail($sformatf("unlisted register %h reads %h", address, value));
    end

    // read-write registers
    for (int n = 0; n < 11; n++)
      registers[n] = n < 10 ? n : int'(IRQ_ENABLE);
    for (int n = 0; n < 11; n++)
      for (int p = 0; p < 4; p++) begin
        pattern = p == 0 ? 32'hFFFF_FFFF : p == 1 ? 32'h0 : p == 2 ? 32'hA5A5_5A5A ^ n : $urandom;
        control_write_at_once(8'(registers[n]), pattern, "idle write");
        check_register(8'(registers[n]), pattern & writable_mask(registers[n]), "read-write register");
      end
    control_write(IRQ_ENABLE, 32'h0);

    // unlisted addresses
    for (int n = 0; n < 10; n++)
      control_write(8'(n), 32'h1357_0000 + n);
    for (int address = 0; address < 256; address++)
      if (!listed(address))
        control_write_at_once(8'(address), 32'hFFFF_FFFF, "unlisted write");
    for (int address = 0; address < 256; address++)
      if (!listed(address))
        check_register(8'(address), 32'h0, "unlisted register after writes");
    for (int n = 0; n < 10; n++)
      check_register(8'(n), (32'h1357_0000 + n) & writable_mask(n), "after unlisted writes");
    check_register(IRQ_ENABLE, 32'h0, "after unlisted writes");
    check_register(COMMAND, 32'h0, "after unlisted writes");
    stage_known = '0;

    // read-only registers
    read_word(5, 8'h11, word);
    for (int address = STATUS; address <= ID; address++)
      if (address == STATUS || address == ID || (address >= READBACK0 && address <= ERROR_SNAPSHOT)) begin
        control_read(8'(address), previous_value);
        control_write(8'(address), ~previous_value);
        check_register(8'(address), previous_value, "read-only register after a write");
      end

    // command register
    control_write(COMMAND, 32'hFFFF_FFE3);
    expect_command_end(1'b0, "miss action command with every other bit set");
    miss_action = PUNT;
    miss_action_written = 2;
    check_register(COMMAND, 32'h23, "COMMAND");
    filler_traffic(60);
    set_miss_action(3);
    check_register(COMMAND, 32'h33, "COMMAND");
    filler_traffic(60);
    check_counters(1'b0, "miss action 3");
    set_miss_action(0);
    filler_traffic(60);
    set_miss_action(1);

    // interrupts
    control_write(IRQ_STATUS, 32'h3);
    control_write(IRQ_ENABLE, 32'h0);
    read_word(0, 8'h00, word);
    check_register(IRQ_STATUS, 32'h2, "after a command with interrupts disabled");
    check_irq(1'b0, "command end not enabled");
    control_write(IRQ_STATUS, 32'h0);
    check_register(IRQ_STATUS, 32'h2, "after writing zero");
    control_write(IRQ_ENABLE, 32'h1);
    check_irq(1'b0, "error interrupt enabled, no error");
    control_write(IRQ_ENABLE, 32'h2);
    check_irq(1'b1, "command-end interrupt enabled");
    control_write(IRQ_STATUS, 32'h1);
    check_register(IRQ_STATUS, 32'h2, "after clearing the other bit");
    check_irq(1'b1, "other bit cleared");
    control_write(IRQ_STATUS, 32'h2);
    check_register(IRQ_STATUS, 32'h0, "after clearing");
    check_irq(1'b0, "command end cleared");
    control_write(IRQ_ENABLE, 32'h0);

    // reads while busy
    traffic_on = 1'b1;
    data = random_data(3);
    write_word(3, 8'h30, data, '0);
    read_word(3, 8'h30, word);
    start_held_command(3, 8'h30, random_data(3));
    check_register(STATUS, 32'h121, "busy STATUS");
    control_read_at_once(IRQ_ENABLE, value, "IRQ_ENABLE while busy");
    fork
      token_later();
      control_read(READBACK0, value);
    join
    check_held_off("READBACK0 read");
    if (value !== word[31:0])
      fail($sformatf("READBACK0 %h after a write command, expected the earlier read-back %h", value, word[31:0]));
    expect_command_end(1'b0, "held command");

    // staging write while busy
    data = random_data(3);
    start_held_command(3, 8'h31, data);
    control_read_at_once(STAGE_DATA0, value, "staging read while busy");
    control_read_at_once(STAGE_ADDR, value, "staging read while busy");
    fork
      token_later();
      control_write(STAGE_DATA0, ~data[31:0]);
    join
    check_held_off("staging write");
    stage_shadow[0] = ~data[31:0];
    expect_command_end(1'b0, "held command");
    check_word(3, 8'h31, encode(3, data), "word of a command whose staging was rewritten while busy");

    // command while busy
    data = random_data(3);
    start_held_command(3, 8'h32, data);
    check_register(ID, ID_VALUE, "ID while busy");
    check_register(8'h20, 32'h0, "unlisted while busy");
    fork
      token_later();
      control_write(COMMAND, OP_READBACK);
    join
    check_held_off("command write");
    expect_command_end(1'b0, "read-back held behind a write");
    for (int i = 0; i < 8; i++)
      control_read(READBACK0 + 8'(i), word[32 * i +: 32]);
    if (word !== encode(3, data))
      fail($sformatf("read-back issued during a write reads %h, expected %h", word, encode(3, data)));

    // snapshot register while busy
    start_held_command(3, 8'h33, random_data(3));
    fork
      token_later();
      control_read(DED_COUNT, value);
    join
    check_held_off("DED_COUNT read");
    expect_command_end(1'b0, "held command");
    traffic_on = 1'b0;
    drain();

    // table numbers without a bank
    for (int t = 0; t < 19; t++) begin
      bank_data[t] = random_data(t);
      write_word(t, 8'h3C, bank_data[t], '0);
    end
    for (int t = 19; t < 32; t++) begin
      for (int i = 0; i < 8; i++)
        data[32 * i +: 32] = $urandom;
      read_word(t - 19, 8'h3C, word);
      write_word(t, 8'h3C, data, '0);
      check_word(t, 8'h3C, '0, "table number without a bank");
    end
    for (int t = 0; t < 19; t++)
      check_word(t, 8'h3C, encode(t, bank_data[t]), "after writes to table numbers without a bank");

    // read-back register through writes to every bank
    read_word(18, 8'h3C, word);
    for (int t = 0; t < 19; t++)
      write_word(t, 8'h3C, random_data(t), '0);
    for (int i = 0; i < 8; i++)
      control_read(READBACK0 + 8'(i), data[32 * i +: 32]);
    if (data !== word)
      fail($sformatf("READBACK changed by write commands: %h, read back %h", data, word));

    // staging bits above the word
    for (int t = 0; t < 19; t++) begin
      for (int i = 0; i < 8; i++)
        data[32 * i +: 32] = $urandom;
      for (int i = 0; i < 8; i++)
        stage_register(i, data[32 * i +: 32]);
      write_word(t, 8'h3D, data, '0);
      check_word(t, 8'h3D, encode(t, data), "staging bits above the word");
    end
  endtask

  // TRIE DECODE
  localparam logic [7:0] FAN_CHILD_BASE = 8'h40;
  localparam logic [7:0] FAN_RESULT_BASE = 8'hD0;

  // result of a node for one key: 0 none, 1 a child at the address, 2 a match at the address
  function automatic int node_decode(input logic [14:0] internal, input logic [15:0] child, input logic [7:0] child_base,
                                     input logic [7:0] result_base, input logic [3:0] key, input logic last,
                                     output logic [7:0] address);
    int p;
    int rank;
    address = '0;
    if (child[key]) begin
      address = child_base + 8'($countones(child & ((16'd1 << key) - 16'd1)));
      return last ? 2 : 1;
    end
    for (int l = 3; l >= 0; l--) begin
      p = (1 << l) - 1 + (key >> (4 - l));
      if (internal[p]) begin
        rank = $countones(internal & ((15'd1 << p) - 15'd1));
        address = result_base + 8'(rank);
        return 2;
      end
    end
    return 0;
  endfunction

  function automatic logic [31:0] with_chunk(input logic [31:0] address, input int low, input logic [3:0] key);
    logic [31:0] result = address;
    result[low +: 4] = key;
    return result;
  endfunction

  // Every result word of the fan-out gets its own label, and each label its own entry or (*,G) pointer.
  task automatic write_fan_results(input logic group_side);
    logic [7:0] label;
    logic [43:0] hit;
    for (int n = 0; n < 32; n++) begin
      label = 8'h20 + 8'(n);
      if (group_side) begin
        write_word(14, FAN_RESULT_BASE + 8'(n), result_word(label, 1'b1, OWN_IIF, 16'h6100 + 16'(n), 1'b0), '0);
      end else begin
        write_word(7, FAN_RESULT_BASE + 8'(n), result_word(label, 1'b0, '0, '0, 1'b0), '0);
        hit = entry(1'b1, label, OWN_GROUP_LABEL, OWN_IIF, 16'h6000 + 16'(n), 1'b0);
        write_word(15, hash_way0(label, OWN_GROUP_LABEL), bucket_word(hit, '0, '0, '0, 1'b0, '0), '0);
        write_word(16, hash_way1(label, OWN_GROUP_LABEL), '0, '0);
      end
    end
  endtask

  function automatic response_t fan_response(input logic group_side, input int kind, input logic [7:0] address,
                                             input logic [15:0] tag);
    response_t response = miss_expectation(tag);
    if (kind == 0) begin
      if (!group_side) begin
        response.hit_class = 2'(CLASS_STAR);
        response.rlp = OWN_STAR_RLP;
        response.action = 2'(PUNT);
      end
      return response;
    end
    response.hit_class = group_side ? 2'(CLASS_STAR) : 2'(CLASS_SG);
    response.rlp = (group_side ? 16'h6100 : 16'h6000) + 16'(address - FAN_RESULT_BASE);
    response.action = 2'(PASS);
    return response;
  endfunction

  // Level k of one walker gets a node with the given bitmaps, the chain of the bench path above it, and leaves
  // below it whose length-0 prefix gives each child its own result. Every key value is then looked up.
  task automatic fan_out(input logic group_side, input int level, input logic [14:0] internal, input logic [15:0] child);
    int levels = group_side ? 5 : 6;
    int table_number = group_side ? 8 + level : level;
    int low = group_side ? 20 - 4 * level : 24 - 4 * level;
    logic last = level == levels;
    logic [7:0] address;
    logic [31:0] source;
    logic [31:0] group;
    int kind;
    write_word(table_number, path_address[table_number],
               node_word(internal, child, last ? FAN_RESULT_BASE + 8'h10 : FAN_CHILD_BASE, FAN_RESULT_BASE), '0);
    for (int key = 0; key < 16; key++) begin
      kind = node_decode(internal, child, last ? FAN_RESULT_BASE + 8'h10 : FAN_CHILD_BASE, FAN_RESULT_BASE, 4'(key),
                         last, address);
      if (kind == 1)
        address = FAN_RESULT_BASE + 8'h10 + (address - FAN_CHILD_BASE);
      source = group_side ? OWN_SOURCE_UNMATCHED : with_chunk(OWN_SOURCE, low, 4'(key));
      group = group_side ? with_chunk(OWN_GROUP, low, 4'(key)) : OWN_GROUP;
      own_request = {1'b1, source, group, OWN_IIF, own_tag};
      own_expected = fan_response(group_side, kind, address, own_tag);
      own_tag = own_tag + 1;
      own_pending = 1'b1;
      wait (!own_pending);
    end
  endtask

  task automatic decode_walker(input logic group_side);
    int levels = group_side ? 5 : 6;
    int first = group_side ? 8 : 0;
    write_fan_results(group_side);
    for (int level = 1; level <= levels; level++) begin
      if (level < levels)
        for (int n = 0; n < 16; n++)
          write_word(first + level + 1, FAN_CHILD_BASE + 8'(n), node_word(15'h0001, '0, '0, FAN_RESULT_BASE + 8'h10 + 8'(n)),
                     '0);
      fan_out(group_side, level, '0, 16'hFFFF);
      fan_out(group_side, level, 15'h7FFF, 16'($urandom));
      fan_out(group_side, level, 15'($urandom), 16'($urandom));
      fan_out(group_side, level, 15'($urandom), '0);
      write_word(first + level, path_address[first + level], path_data[first + level], '0);
    end
  endtask

  task automatic run_decode();
    write_own_path(1'b0);
    own_pair(EFFECT_CLEAN);
    decode_walker(1'b0);
    decode_walker(1'b1);
    drain();
    write_own_path(1'b0);
    own_pair(EFFECT_CLEAN);
    check_counters(1'b0, "trie decode");
  endtask

  // MAIN SEQUENCE
  task automatic start_bench();
    logic [31:0] status;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("phase_ps=%d", phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    trace = $test$plusargs("trace");
    seed_state = seed;
    void'($urandom(seed_state));
    for (int i = 0; i < 65536; i++)
      tag_edge[i] = 0;
    for (int i = 0; i < 4; i++)
      class_count[i] = 0;
    phase_hits[0] = 0;
    phase_hits[1] = 0;
    $display("test %s, core clock %0.3f ns, control clock 5 ns offset %0d ps, seed %0d", test_name, period_ns, phase_ps, seed);
    run_clocks();
    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog after %0d us", watchdog_us);
        $finish;
      end
    join_none
    repeat (4) @(posedge ctl_clk);
    #(DRIVE_DELAY);
    ctl_rst_n = 1'b1;
    repeat (4) @(posedge ctl_clk);
    wait (rst_n_next);
    wait_not_busy(status);
  endtask

  task automatic finish_bench();
    drain();
    wait_core_cycles(4);
    for (int slot = 0; slot < 64; slot++)
      if (due_valid[slot] && !due_optional[slot])
        fail($sformatf("%s: response still outstanding", kind_text(due_kind[slot], due_line[slot])));
    $display("responses checked %0d (miss %0d, (S,G) %0d, (*,G) %0d, error %0d), optional %0d seen %0d absent",
             responses_checked, class_count[0], class_count[1], class_count[2], class_count[3], responses_optional,
             responses_optional_missing);
    $display("commands %0d, core resets %0d, longest run of valid slots %0d", commands_done, core_resets,
             longest_valid_run);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  initial begin
    start_bench();
    if (test_name == "workload")
      run_workload();
    else if (test_name == "updates")
      run_updates();
    else if (test_name == "ordering")
      run_ordering();
    // The ecc run also carries the interrupt test, because the 1.3 copy's bench already has the twelve runs that
    // sign-off allows.
    else if (test_name == "ecc") begin
      run_ecc();
      run_error_interrupt();
    end
    else if (test_name == "probe")
      run_probe();
    else if (test_name == "rpf")
      run_rpf();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "core_reset_phases")
      run_core_reset_phases();
    else if (test_name == "control_reset_phases")
      run_control_reset_phases();
    else if (test_name == "register_map")
      run_register_map();
    else if (test_name == "decode")
      run_decode();
    else if (test_name == "error_interrupt")
      run_error_interrupt();
    else
      fail({"unknown test ", test_name});
    finish_bench();
  end

endmodule
