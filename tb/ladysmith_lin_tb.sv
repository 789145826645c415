`timescale 1ns / 1ps

module ladysmith_lin_tb;

  localparam int CASE_WORDS = 1064;
  localparam int BURST_WORDS = 1024;
  localparam int HISTORY = 4096;
  localparam int CHAIN_LATENCY = 3;
  localparam int CORRECTION_LATENCY = 12;
  localparam int STREAM_WORDS = 512;
  localparam int KERNELS = 8;

  // calibration cases
  localparam int CASE_WORKLOAD = 0;
  localparam int CASE_WEST_ZERO = 1;
  localparam int CASE_ACCURACY = 2;
  localparam int CASE_FLOOR = 3;
  localparam int CASE_PHASORS = 1024;
  localparam int CASE_TAG = 1036;
  localparam int CASE_ENTRY = 1037;
  localparam int CASE_TERM_ERROR = 1039;
  localparam int CASE_PLANTED = 1040;
  localparam int CASE_PLANTED_TOLERANCE = 1046;
  localparam int CASE_IDEAL = 1052;
  localparam int CASE_IDEAL_TOLERANCE = 1058;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_KERNEL_SELECT = 12'h00C;
  localparam logic [11:0] ADDR_CAL_TARGET = 12'h010;
  localparam logic [11:0] ADDR_CAL_TAG = 12'h014;
  localparam logic [11:0] ADDR_CAL_CYCLES = 12'h018;
  localparam logic [11:0] ADDR_PHASOR = 12'h020;
  localparam logic [11:0] ADDR_WINDOW_CONTROL = 12'h060;
  localparam logic [11:0] ADDR_WINDOW_DATA = 12'h070;
  localparam logic [11:0] ADDR_CAPTURE_INDEX = 12'h080;
  localparam logic [11:0] ADDR_CAPTURE_LOW = 12'h084;
  localparam logic [11:0] ADDR_CAPTURE_HIGH = 12'h088;
  localparam logic [31:0] ID_VALUE = 32'h4C4E_0104;

  localparam logic [31:0] STATUS_BUSY = 32'h001;
  localparam logic [31:0] STATUS_DONE = 32'h002;
  localparam logic [31:0] STATUS_ABORTED = 32'h004;
  localparam logic [31:0] STATUS_SHORT_BURST = 32'h008;
  localparam logic [31:0] STATUS_TERM_ERROR = 32'h070;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h100;

  localparam int CONTROL_ARM = 1;
  localparam int CONTROL_ABORT = 2;

  // spec figures
  localparam int CAPTURE_PIPELINE = 6;
  localparam int PASS_CYCLES = 3 * 2 * BURST_WORDS;
  localparam int CALIBRATION_LIMIT = 8146;
  localparam real SLOW_CLK_NS = 100.0;

  // ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [31:0] south_data = '0;
  logic south_burst = 1'b0;
  logic [31:0] west_data = '0;
  logic [31:0] east_data;
  logic [31:0] north_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [7:0] scan_out;

  ladysmith_lin dut (
    .clk(clk),
    .rst_n(rst_n),
    .south_data(south_data),
    .south_burst(south_burst),
    .west_data(west_data),
    .east_data(east_data),
    .north_data(north_data),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // test data
  logic [63:0] case_workload [CASE_WORDS];
  logic [63:0] case_west_zero [CASE_WORDS];
  logic [63:0] case_accuracy [CASE_WORDS];
  logic [63:0] case_floor [CASE_WORDS];
  logic [127:0] kernel_file [KERNELS];
  logic [63:0] stream_file [STREAM_WORDS];
  logic [31:0] stream_expected [KERNELS * STREAM_WORDS];

  string test_name;
  int error_count = 0;
  longint cycle = 0;
  real period_ns = 0.833;
  real last_edge_ns = 0.0;
  int clk_high_ps;
  int clk_low_ps;
  real pclk_stretch_ns = 0.0;

  function automatic void report_error(string text);
    error_count++;
    if (error_count <= 40)
      $display("BENCH FAIL cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (error_count >= 400) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // repeated faults of one kind are counted but printed only a few times
  int prdata_faults = 0;

  function automatic void expect_equal(logic [127:0] got, logic [127:0] expected, string what);
    if (got !== expected)
      report_error($sformatf("%s: expected %h, got %h", what, expected, got));
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // pclk keeps no fixed phase to clk; one low phase can be stretched to place an edge
  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #(5.0 + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
    end
  end

  // clk period for a phase of a run, taken up at the next falling edge
  task automatic set_clk_period(real ns);
    @(negedge clk);
    clk_high_ps = int'(ns * 1000.0) / 2;
    clk_low_ps = int'(ns * 1000.0) - clk_high_ps;
  endtask

  function automatic real edge_time(longint edge_index);
    return last_edge_ns + real'(edge_index - cycle) * real'(clk_high_ps + clk_low_ps) / 1000.0;
  endfunction

  // random numbers, xorshift
  int unsigned stream_seed = 32'h1234_5678;
  int unsigned test_seed = 32'h9E37_79B9;

  function automatic int unsigned xorshift(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    return state ^ (state << 5);
  endfunction

  function automatic int unsigned test_random();
    test_seed = xorshift(test_seed);
    return test_seed;
  endfunction

  function automatic logic [15:0] stream_sample();
    stream_seed = xorshift(stream_seed);
    if (stream_seed[1:0] == 2'd0)
      return stream_seed[31:16];
    return 16'(signed'(stream_seed[31:17]));
  endfunction

  function automatic logic [31:0] random_word();
    logic [31:0] value;
    value[15:0] = stream_sample();
    value[31:16] = stream_sample();
    if (value[15:0] == 16'd0)
      value[15:0] = 16'd1;
    return value;
  endfunction

  function automatic logic [63:0] case_word(int case_id, int index);
    case (case_id)
      CASE_WORKLOAD: return case_workload[index];
      CASE_WEST_ZERO: return case_west_zero[index];
      CASE_FLOOR: return case_floor[index];
      default: return case_accuracy[index];
    endcase
  endfunction

  function automatic logic [127:0] case_entry(int case_id);
    return {case_word(case_id, CASE_ENTRY + 1), case_word(case_id, CASE_ENTRY)};
  endfunction

  // corrector arithmetic
  function automatic longint round_shift(longint p, int s);
    if (s == 0)
      return p;
    return (p + (longint'(1) <<< (s - 1)) - ((p < 0) ? 1 : 0)) >>> s;
  endfunction

  function automatic longint saturate(longint v, int n);
    longint high;
    longint low;
    high = (longint'(1) <<< (n - 1)) - 1;
    low = -(longint'(1) <<< (n - 1));
    if (v > high)
      return high;
    if (v < low)
      return low;
    return v;
  endfunction

  function automatic longint sample_value(logic [15:0] s);
    return longint'(signed'(s));
  endfunction

  function automatic longint tap_value(logic [95:0] taps, int i);
    return longint'(signed'(taps[16 * i +: 16]));
  endfunction

  function automatic void corrector_terms(input longint u, input longint v,
                                          output longint square, output longint cube,
                                          output longint cross_product);
    square = saturate(round_shift(u * u, 19), 12);
    cube = saturate(round_shift(square * u, 15), 12);
    cross_product = saturate(round_shift(u * v, 19), 12);
  endfunction

  function automatic logic [15:0] correct_sample(longint u, longint v, longint previous_square,
                                                 longint previous_cube, longint previous_cross_product,
                                                 logic [95:0] taps);
    longint square;
    longint cube;
    longint cross_product;
    longint sum;
    corrector_terms(u, v, square, cube, cross_product);
    sum = saturate(round_shift(tap_value(taps, 0) * square, 11), 16)
        + saturate(round_shift(tap_value(taps, 1) * previous_square, 11), 16)
        + saturate(round_shift(tap_value(taps, 2) * cube, 11), 16)
        + saturate(round_shift(tap_value(taps, 3) * previous_cube, 11), 16)
        + saturate(round_shift(tap_value(taps, 4) * cross_product, 11), 16)
        + saturate(round_shift(tap_value(taps, 5) * previous_cross_product, 11), 16);
    return 16'(saturate(u - sum, 16));
  endfunction

  // a word and the later sample of the word before it give both lanes
  function automatic logic [31:0] correct_word(logic [31:0] own, logic [31:0] neighbor,
                                               logic [31:0] previous_own,
                                               logic [31:0] previous_neighbor, bit first,
                                               logic [95:0] taps);
    longint square;
    longint cube;
    longint cross_product;
    longint u0;
    longint u1;
    longint v0;
    longint v1;
    logic [15:0] lane0;
    logic [15:0] lane1;
    u0 = sample_value(own[15:0]);
    u1 = sample_value(own[31:16]);
    v0 = sample_value(neighbor[15:0]);
    v1 = sample_value(neighbor[31:16]);
    if (first) begin
      square = 0;
      cube = 0;
      cross_product = 0;
    end else
      corrector_terms(sample_value(previous_own[31:16]), sample_value(previous_neighbor[31:16]),
                      square, cube, cross_product);
    lane0 = correct_sample(u0, v0, square, cube, cross_product, taps);
    corrector_terms(u0, v0, square, cube, cross_product);
    lane1 = correct_sample(u1, v1, square, cube, cross_product, taps);
    return {lane1, lane0};
  endfunction

  // stream history by capture edge
  logic [31:0] own_history [HISTORY];
  logic [31:0] neighbor_history [HISTORY];

  function automatic int slot(longint edge_index);
    return int'(edge_index % HISTORY);
  endfunction

  // stream sources
  bit burst_request = 0;
  bit burst_running = 0;
  bit burst_finished = 0;
  bit burst_west_zero = 0;
  int burst_case = 0;
  int burst_length = 0;
  int burst_index = 0;
  longint burst_last_capture = 0;
  bit file_request = 0;
  bit file_running = 0;
  bit file_finished = 0;
  int file_index = 0;

  task automatic drive_stream();
    logic [31:0] own;
    logic [31:0] neighbor;
    logic flag;
    logic [63:0] source;
    flag = 1'b0;
    if (burst_request) begin
      burst_request = 0;
      burst_running = 1;
      burst_index = 0;
    end
    if (file_request) begin
      file_request = 0;
      file_running = 1;
      file_index = 0;
    end
    if (burst_running) begin
      if (burst_index < BURST_WORDS) begin
        source = case_word(burst_case, burst_index);
        own = source[31:0];
        neighbor = source[63:32];
      end else begin
        own = random_word();
        neighbor = random_word();
      end
      if (burst_west_zero)
        neighbor = '0;
      flag = 1'b1;
      burst_index++;
      if (burst_index == burst_length) begin
        burst_running = 0;
        burst_finished = 1;
        burst_last_capture = cycle + 1;
      end
    end else if (file_running) begin
      own = stream_file[file_index][31:0];
      neighbor = stream_file[file_index][63:32];
      file_index++;
      if (file_index == STREAM_WORDS) begin
        file_running = 0;
        file_finished = 1;
      end
    end else begin
      own = random_word();
      neighbor = random_word();
    end
    own_history[slot(cycle + 1)] = own;
    neighbor_history[slot(cycle + 1)] = neighbor;
    south_data <= own;
    south_burst <= flag;
    west_data <= (cycle >= 2) ? neighbor_history[slot(cycle - 2)] : '0;
  endtask

  // kernel changes: each KERNEL_SELECT may switch the taps once, to one of two tap sets
  localparam int CHANGES = 256;
  logic [95:0] active_taps = '0;
  logic [95:0] change_taps [CHANGES];
  logic [95:0] change_alternative [CHANGES];
  longint change_earliest [CHANGES];
  longint change_deadline [CHANGES];
  longint change_switch [CHANGES];
  bit change_sharp [CHANGES];
  bit change_cancelled [CHANGES];
  bit change_settled [CHANGES];
  int change_choice [CHANGES];
  int change_head = 0;
  int change_tail = 0;
  bit previous_word_ambiguous = 0;

  function automatic int add_change(logic [95:0] taps, logic [95:0] alternative);
    int id;
    id = change_tail;
    change_taps[id] = taps;
    change_alternative[id] = alternative;
    change_earliest[id] = cycle - 10;
    change_deadline[id] = 64'h7FFF_FFFF_FFFF_FFFF;
    change_switch[id] = -1;
    change_sharp[id] = 0;
    change_cancelled[id] = 0;
    change_settled[id] = 0;
    change_choice[id] = -1;
    change_tail = (change_tail + 1) % CHANGES;
    return id;
  endfunction

  // output monitors
  localparam int PORT_STARTUP = 0;
  localparam int PORT_VALID = 1;
  localparam int PORT_ENTERING = 2;
  localparam int PORT_RESET = 3;
  localparam int ENTER_MARGIN = 8;
  int port_state [2] = '{PORT_STARTUP, PORT_STARTUP};
  bit port_zero_seen [2];
  longint port_valid_from [2];
  bit port_timeout_reported [2];
  longint reset_fall_edge = 0;
  longint reset_rise_edge = -1;
  logic [31:0] east_seen [HISTORY];
  logic [31:0] north_seen [HISTORY];

  // throughput window
  bit stream_window_open = 0;
  longint stream_window_first = -1;
  longint stream_window_last = -1;
  longint stream_window_words = 0;

  function automatic logic [31:0] expected_north(longint t, logic [95:0] taps);
    return correct_word(own_history[slot(t)], neighbor_history[slot(t)],
                        own_history[slot(t - 1)], neighbor_history[slot(t - 1)],
                        t == port_valid_from[1], taps);
  endfunction

  function automatic bit north_matches(longint t, logic [31:0] got);
    logic [31:0] current;
    logic [31:0] candidate;
    int id;
    while (change_head != change_tail && (change_cancelled[change_head] ||
           t >= change_deadline[change_head])) begin
      id = change_head;
      if (!change_cancelled[id]) begin
        if (change_choice[id] < 0) begin
          change_choice[id] = 0;
          change_switch[id] = change_deadline[id];
        end
        active_taps = change_choice[id] == 1 ? change_alternative[id] : change_taps[id];
        change_settled[id] = 1;
      end
      change_head = (change_head + 1) % CHANGES;
    end
    current = expected_north(t, active_taps);
    if (change_head != change_tail && t >= change_earliest[change_head]) begin
      id = change_head;
      for (int choice = 0; choice < 2; choice++) begin
        logic [95:0] taps;
        taps = choice == 1 ? change_alternative[id] : change_taps[id];
        candidate = expected_north(t, taps);
        if (got != current && got == candidate) begin
          change_choice[id] = choice;
          change_switch[id] = t;
          change_sharp[id] = !previous_word_ambiguous;
          change_settled[id] = 1;
          active_taps = taps;
          change_head = (change_head + 1) % CHANGES;
          previous_word_ambiguous = 0;
          return 1;
        end
      end
      previous_word_ambiguous = got == current &&
        (expected_north(t, change_taps[id]) == current ||
         expected_north(t, change_alternative[id]) == current);
    end else
      previous_word_ambiguous = 0;
    return got == current;
  endfunction

  task automatic check_port(int port, logic [31:0] got);
    longint t;
    bit matched;
    logic [31:0] expected;
    t = cycle - (port == 1 ? CORRECTION_LATENCY : CHAIN_LATENCY);
    if (port_state[port] == PORT_STARTUP) begin
      if (cycle > ENTER_MARGIN + 4)
        port_state[port] = PORT_RESET;
      return;
    end
    if (port_state[port] == PORT_ENTERING && cycle > reset_fall_edge + ENTER_MARGIN)
      port_state[port] = PORT_RESET;
    if (port_state[port] == PORT_RESET) begin
      if (got == '0) begin
        if (reset_rise_edge > 0 && cycle > reset_rise_edge + 6 +
            (port == 1 ? CORRECTION_LATENCY : CHAIN_LATENCY) && !port_timeout_reported[port]) begin
          port_timeout_reported[port] = 1;
          report_error($sformatf("%s still zero %0d cycles after rst_n rose",
                                 port == 1 ? "north_data" : "east_data", cycle - reset_rise_edge));
        end
        return;
      end
      if (reset_rise_edge < 0 || t < reset_rise_edge) begin
        report_error($sformatf("%s is %h during the core reset, expected zero",
                               port == 1 ? "north_data" : "east_data", got));
        return;
      end
      if (t > reset_rise_edge + 5)
        report_error($sformatf("%s: first word after the reset was captured %0d cycles after rst_n rose",
                               port == 1 ? "north_data" : "east_data", t - reset_rise_edge));
      if (port == 1) begin
        if (t != port_valid_from[0])
          report_error($sformatf("north_data starts with word %0d, east_data with word %0d",
                                 t, port_valid_from[0]));
        active_taps = '0;
      end
      port_valid_from[port] = t;
      port_state[port] = PORT_VALID;
    end
    if (port == 0) begin
      expected = own_history[slot(t)];
      matched = got == expected;
    end else begin
      expected = expected_north(t, active_taps);
      matched = north_matches(t, got);
    end
    if (port_state[port] == PORT_ENTERING) begin
      if (got == '0) begin
        port_zero_seen[port] = 1;
        return;
      end
      if (port_zero_seen[port]) begin
        report_error($sformatf("%s is %h after it had gone to zero in the core reset",
                               port == 1 ? "north_data" : "east_data", got));
        return;
      end
    end
    if (!matched)
      report_error($sformatf("%s word captured at edge %0d: expected %h, got %h (own %h neighbor %h)",
                             port == 1 ? "north_data" : "east_data", t, expected, got,
                             own_history[slot(t)], neighbor_history[slot(t)]));
    else if (port == 1 && stream_window_open && port_state[1] == PORT_VALID) begin
      if (stream_window_first < 0)
        stream_window_first = cycle;
      stream_window_last = cycle;
      stream_window_words++;
    end
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    last_edge_ns = $realtime;
    east_seen[slot(cycle)] = east_data;
    north_seen[slot(cycle)] = north_data;
    check_port(0, east_data);
    check_port(1, north_data);
    drive_stream();
  end

  // prdata is zero outside the access phase of a read; sampled mid-cycle, because at the
  // rising edge the bench's own nonblocking psel update races the design's registered pready
  always @(negedge pclk) begin
    if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata != '0) begin
      prdata_faults++;
      if (prdata_faults <= 3)
        report_error($sformatf("apb_prdata is %h outside a read access phase (psel %b penable %b pwrite %b)",
                               apb_prdata, apb_psel, apb_penable, apb_pwrite));
    end
  end

  // core reset pin, driven between clk edges
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    reset_fall_edge = cycle + 1;
    reset_rise_edge = -1;
    change_head = change_tail;
    for (int port = 0; port < 2; port++) begin
      if (port_state[port] == PORT_VALID) begin
        port_state[port] = PORT_ENTERING;
        port_zero_seen[port] = 0;
      end
      port_timeout_reported[port] = 0;
    end
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    reset_rise_edge = cycle + 1;
  endtask

  // apb master
  longint apb_start_cycle;
  longint apb_end_cycle;
  bit apb_aborted = 0;
  bit apb_abort_on_reset = 0;

  task automatic align_pclk(real start_ns);
    forever begin
      @(posedge pclk);
      if (start_ns - $realtime < 20.0)
        break;
    end
    if (start_ns - $realtime < 10.0)
      report_error($sformatf("pclk edge for %0.3f ns requested too late", start_ns));
    else
      pclk_stretch_ns = real'(longint'((start_ns - $realtime - 10.0) * 1000.0 + 0.5)) / 1000.0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit slave_error,
                            input real start_ns = 0.0);
    int waits;
    if (start_ns > 0.0)
      align_pclk(start_ns);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write ? data : 32'h0;
    apb_start_cycle = cycle;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    apb_aborted = 0;
    forever begin
      @(posedge pclk);
      if (apb_abort_on_reset && !presetn) begin
        apb_aborted = 1;
        break;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits > 600) begin
        report_error($sformatf("apb transfer to %h never ended", address));
        break;
      end
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    apb_end_cycle = cycle;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, bit expect_error = 0,
                                real start_ns = 0.0);
    logic [31:0] unused;
    bit slave_error;
    apb_access(1, address, data, unused, slave_error, start_ns);
    if (!apb_aborted && slave_error != expect_error)
      report_error($sformatf("write %h to %h: pslverr %0d, expected %0d", data, address,
                             slave_error, expect_error));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data,
                               input bit expect_error = 0);
    bit slave_error;
    apb_access(0, address, 32'h0, data, slave_error);
    if (slave_error != expect_error)
      report_error($sformatf("read of %h: pslverr %0d, expected %0d", address, slave_error,
                             expect_error));
    if (slave_error && data != '0)
      report_error($sformatf("refused read of %h returned %h", address, data));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      report_error($sformatf("%s (%h): expected %h, got %h", what, address, expected, value));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  task automatic expect_status(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== (expected & mask))
      report_error($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, expected,
                             mask));
  endtask

  task automatic wait_core_reset_clear();
    logic [31:0] status;
    for (int poll = 0; poll < 40; poll++) begin
      read_status(status);
      if (!status[8])
        return;
    end
    report_error("STATUS.CORE_RESET never cleared");
  endtask

  // kernel memory as the bench has written it
  logic [127:0] kernel_image [128];
  bit kernel_known [128];

  task automatic window_write(int entry, logic [127:0] data, real start_ns = 0.0);
    for (int j = 0; j < 4; j++)
      write_register(ADDR_WINDOW_DATA + 12'(4 * j), data[32 * j +: 32]);
    write_register(ADDR_WINDOW_CONTROL, 32'h100 | 32'(entry), 0, start_ns);
    kernel_image[entry] = data;
    kernel_known[entry] = 1;
  endtask

  task automatic window_read(int entry, output logic [127:0] data);
    logic [31:0] word;
    write_register(ADDR_WINDOW_CONTROL, 32'(entry));
    for (int j = 0; j < 4; j++) begin
      read_register(ADDR_WINDOW_DATA + 12'(4 * j), word);
      data[32 * j +: 32] = word;
    end
  endtask

  task automatic expect_entry(int entry, logic [127:0] expected, string what);
    logic [127:0] data;
    window_read(entry, data);
    if (data !== expected)
      report_error($sformatf("%s: entry %0d is %h, expected %h", what, entry, data, expected));
  endtask

  // a tap load whose outcome is one of two entries
  task automatic select_kernel_either(int entry, logic [127:0] first, logic [127:0] second,
                                      output int id, input real start_ns = 0.0);
    logic [31:0] unused;
    bit slave_error;
    id = add_change(first[95:0], second[95:0]);
    apb_access(1, ADDR_KERNEL_SELECT, 32'(entry), unused, slave_error, start_ns);
    if (slave_error) begin
      report_error($sformatf("KERNEL_SELECT %0d ended with PSLVERR", entry));
      change_cancelled[id] = 1;
    end else
      change_deadline[id] = apb_end_cycle + 2;
  endtask

  task automatic select_kernel(int entry, real start_ns = 0.0);
    int id;
    if (!kernel_known[entry])
      report_error($sformatf("bench selects entry %0d that it never wrote", entry));
    select_kernel_either(entry, kernel_image[entry], kernel_image[entry], id, start_ns);
  endtask

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_change_settled(int id);
    for (int i = 0; i < 400 && !change_settled[id]; i++)
      @(negedge clk);
    if (!change_settled[id])
      report_error("kernel change was never seen on north_data");
  endtask

  // calibration steps
  task automatic configure_case(int case_id, int target);
    for (int i = 0; i < 12; i++)
      write_register(ADDR_PHASOR + 12'(4 * i), case_word(case_id, CASE_PHASORS + i)[31:0]);
    write_register(ADDR_CAL_TARGET, 32'(target));
    write_register(ADDR_CAL_TAG, case_word(case_id, CASE_TAG)[31:0]);
  endtask

  task automatic arm();
    write_register(ADDR_CONTROL, CONTROL_ARM);
    expect_status(STATUS_BUSY, 32'h07F, "STATUS after ARM");
  endtask

  // the arm crosses two synchronizers before the core is armed
  task automatic start_burst(int case_id, int length, bit west_zero = 0);
    wait_clk(48);
    burst_case = case_id;
    burst_length = length;
    burst_west_zero = west_zero;
    burst_finished = 0;
    burst_request = 1;
  endtask

  task automatic wait_burst();
    while (!burst_finished)
      @(negedge clk);
  endtask

  task automatic wait_calibration_end(output logic [31:0] status, output longint end_cycle);
    longint limit;
    limit = cycle + 12000;
    forever begin
      read_status(status);
      if (!status[0])
        break;
      if (cycle > limit) begin
        report_error("calibration never ended");
        break;
      end
    end
    end_cycle = apb_end_cycle;
  endtask

  int last_calibration_cycles = 0;
  int last_port_cycles = 0;

  task automatic check_calibration(int case_id, int target, logic [31:0] status,
                                   longint end_cycle);
    logic [31:0] cycles;
    logic [31:0] expected;
    logic [127:0] entry;
    expected = STATUS_DONE | {25'd0, case_word(case_id, CASE_TERM_ERROR)[2:0], 4'd0};
    if ((status & 32'h17F) !== expected)
      report_error($sformatf("calibration end: STATUS %h, expected %h", status, expected));
    last_port_cycles = int'(end_cycle + 1 - burst_last_capture);
    read_register(ADDR_CAL_CYCLES, cycles);
    last_calibration_cycles = int'(cycles);
    if (cycles > 32'(last_port_cycles))
      report_error($sformatf("CAL_CYCLES %0d is above the %0d cycles seen at the ports", cycles,
                             last_port_cycles));
    if (cycles < CAPTURE_PIPELINE + PASS_CYCLES || cycles > CALIBRATION_LIMIT)
      report_error($sformatf("CAL_CYCLES %0d outside %0d to %0d", cycles,
                             CAPTURE_PIPELINE + PASS_CYCLES, CALIBRATION_LIMIT));
    // later checks use the entry as written, so a wrong entry is reported once
    window_read(target, entry);
    if (entry !== case_entry(case_id))
      report_error($sformatf("calibrated entry %0d is %h, the model gives %h", target, entry,
                             case_entry(case_id)));
    kernel_image[target] = entry;
    kernel_known[target] = 1;
  endtask

  task automatic calibrate(int case_id, int target, bit west_zero = 0);
    logic [31:0] status;
    longint end_cycle;
    configure_case(case_id, target);
    arm();
    start_burst(case_id, BURST_WORDS, west_zero);
    wait_burst();
    wait_calibration_end(status, end_cycle);
    check_calibration(case_id, target, status, end_cycle);
  endtask

  // bench start: both resets, then the stream and the apb side
  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    core_reset_release();
    wait_clk(40);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    wait_core_reset_clear();
  endtask

  task automatic finish_run();
    wait_clk(40);
    if (prdata_faults > 3)
      $display("BENCH FAIL apb_prdata nonzero outside a read access phase at %0d pclk edges", prdata_faults);
    if (error_count == 0 && prdata_faults == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count + prdata_faults);
    $finish;
  endtask

  task automatic load_kernels(int first_entry);
    for (int k = 0; k < KERNELS; k++)
      window_write(first_entry + k, kernel_file[k]);
  endtask

  // latency in register stages, found by matching the history
  function automatic int measure_latency(int port, longint from_cycle, longint to_cycle);
    int found;
    found = -1;
    for (int latency = 1; latency <= 30; latency++) begin
      bit all;
      all = 1;
      for (longint c = from_cycle; c <= to_cycle; c++) begin
        logic [31:0] seen;
        seen = port == 1 ? north_seen[slot(c)] : east_seen[slot(c)];
        if (seen != own_history[slot(c - latency)])
          all = 0;
      end
      if (all) begin
        if (found >= 0)
          return -2;
        found = latency;
      end
    end
    return found;
  endfunction

  task automatic run_workload();
    int chain_latency;
    int correction_latency;
    logic [31:0] status;
    longint end_cycle;
    int entries [5] = '{5, 17, 64, 127, 17};
    start_up();

    // latencies, with the taps still zero after the reset
    wait_clk(80);
    chain_latency = measure_latency(0, cycle - 60, cycle - 1);
    correction_latency = measure_latency(1, cycle - 60, cycle - 1);
    $display("FIGURE chain_latency %0d", chain_latency);
    $display("FIGURE correction_latency %0d", correction_latency);
    if (chain_latency != CHAIN_LATENCY)
      report_error($sformatf("chain latency %0d, expected %0d", chain_latency, CHAIN_LATENCY));
    if (correction_latency != CORRECTION_LATENCY)
      report_error($sformatf("correction latency %0d, expected %0d", correction_latency,
                             CORRECTION_LATENCY));

    stream_window_open = 1;
    window_write(5, kernel_file[0]);
    window_write(17, kernel_file[1]);
    window_write(64, kernel_file[2]);
    window_write(127, kernel_file[3]);
    expect_entry(64, kernel_file[2], "window read back");

    // kernel changes under traffic
    foreach (entries[i]) begin
      int id;
      select_kernel_either(entries[i], kernel_image[entries[i]], kernel_image[entries[i]], id);
      wait_clk(40 + int'(test_random() % 200));
      if (change_switch[id] < 0 || !change_sharp[id])
        report_error($sformatf("kernel change to entry %0d had no clear switch point", entries[i]));
    end

    // full calibration
    configure_case(CASE_WORKLOAD, 42);
    for (int i = 0; i < 12; i++)
      expect_register(ADDR_PHASOR + 12'(4 * i), case_word(CASE_WORKLOAD, CASE_PHASORS + i)[31:0],
                      "PHASOR read back");
    arm();
    start_burst(CASE_WORKLOAD, BURST_WORDS);
    wait_burst();
    wait_calibration_end(status, end_cycle);
    check_calibration(CASE_WORKLOAD, 42, status, end_cycle);
    $display("FIGURE cal_cycles %0d", last_port_cycles);
    $display("calibration time in CAL_CYCLES: %0d", last_calibration_cycles);
    select_kernel(42);
    wait_clk(300);
    select_kernel(5);
    wait_clk(100);
    stream_window_open = 0;
    $display("FIGURE corrected_samples %0d", 2 * stream_window_words);
    $display("FIGURE stream_cycles %0d", stream_window_last - stream_window_first + 1);
    finish_run();
  endtask

  // core reset in traffic, in an access and in a calibration
  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] value;
    logic [127:0] entry;
    longint end_cycle;
    bit slave_error;
    real start_ns;
    start_up();
    load_kernels(0);
    configure_case(CASE_WORKLOAD, 60);
    window_write(60, kernel_file[1]);
    select_kernel(2);
    wait_clk(200);

    // a window read whose request reaches a core already in reset
    start_ns = edge_time(cycle + 40) + 0.3 * period_ns;
    fork
      begin
        apb_access(1, ADDR_WINDOW_CONTROL, 32'd1, value, slave_error, start_ns);
        if (!slave_error)
          report_error("window read during a core reset ended without PSLVERR");
      end
      begin
        while ($realtime < start_ns + 2.0)
          @(negedge clk);
        core_reset_assert();
      end
    join

    // accesses while the apb side sees the core reset
    for (int poll = 0; poll < 20; poll++) begin
      read_status(status);
      if (status[8])
        break;
    end
    if (!status[8])
      report_error("STATUS.CORE_RESET not set during the core reset");
    write_register(ADDR_KERNEL_SELECT, 32'd3, 1);
    expect_register(ADDR_KERNEL_SELECT, 32'd3, "KERNEL_SELECT keeps a refused entry");
    write_register(ADDR_WINDOW_CONTROL, 32'd1, 1);
    write_register(ADDR_CONTROL, CONTROL_ARM, 1);
    read_register(ADDR_CAPTURE_LOW, value, 1);
    expect_status(STATUS_CORE_RESET, 32'h17F, "STATUS in the core reset");
    expect_register(ADDR_CAL_TARGET, 32'd60, "CAL_TARGET through the core reset");
    expect_register(ADDR_CAL_TAG, case_word(CASE_WORKLOAD, CASE_TAG)[31:0],
                    "CAL_TAG through the core reset");
    expect_register(ADDR_PHASOR + 12'd44, case_word(CASE_WORKLOAD, CASE_PHASORS + 11)[31:0],
                    "PHASOR_11 through the core reset");
    wait_clk(20);

    // first cycles after the reset: stream words and a tap load
    @(negedge pclk);
    core_reset_release();
    for (int attempt = 0; attempt < 8; attempt++) begin
      int id;
      id = add_change(kernel_image[4][95:0], kernel_image[4][95:0]);
      apb_access(1, ADDR_KERNEL_SELECT, 32'd4, value, slave_error);
      if (!slave_error) begin
        change_deadline[id] = apb_end_cycle + 2;
        break;
      end
      change_cancelled[id] = 1;
      if (attempt == 7)
        report_error("KERNEL_SELECT after the core reset never accepted");
    end
    wait_clk(200);
    expect_register(ADDR_KERNEL_SELECT, 32'd4, "KERNEL_SELECT after the core reset");

    // core reset in the second pass of a calibration
    arm();
    start_burst(CASE_WORKLOAD, BURST_WORDS);
    wait_burst();
    wait_clk(3000);
    core_reset_assert();
    wait_clk(80);
    core_reset_release();
    wait_core_reset_clear();
    expect_status(STATUS_ABORTED, 32'h10F, "STATUS after a core reset in a calibration");
    expect_entry(60, kernel_image[60], "target entry after an aborted calibration");
    expect_register(ADDR_CAL_TARGET, 32'd60, "CAL_TARGET after the core reset");
    wait_clk(6000);
    expect_entry(60, kernel_image[60], "target entry long after the abort");
    expect_status(STATUS_ABORTED, 32'h17F, "STATUS long after the abort");

    // the engine works again
    calibrate(CASE_WORKLOAD, 60);
    select_kernel(60);
    wait_clk(200);

    // A request cut by a core reset is answered late when clk runs slower than pclk, so
    // a tap load accepted once CORE_RESET reads 0 must wait for that answer, not take it.
    start_ns = edge_time(cycle + 40) + 0.3 * period_ns;
    fork
      begin
        apb_access(1, ADDR_WINDOW_CONTROL, 32'd2, value, slave_error, start_ns);
        if (!slave_error)
          report_error("window read during a core reset ended without PSLVERR");
      end
      begin
        while ($realtime < start_ns + 2.0)
          @(negedge clk);
        core_reset_assert();
      end
    join
    wait_clk(60);
    set_clk_period(SLOW_CLK_NS);
    wait_clk(4);
    core_reset_release();
    wait_core_reset_clear();
    select_kernel(7);
    wait_clk(20);
    set_clk_period(period_ns);
    wait_clk(200);
    finish_run();
  endtask

  task automatic presetn_pulse(int pclk_cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (pclk_cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // window write interrupted by an apb reset of the given length
  task automatic interrupted_window_write(int entry, logic [127:0] data, int pclk_cycles,
                                          bit back_to_back);
    logic [31:0] value;
    bit slave_error;
    logic [127:0] got;
    logic [127:0] old;
    old = kernel_image[entry];
    for (int j = 0; j < 4; j++)
      write_register(ADDR_WINDOW_DATA + 12'(4 * j), data[32 * j +: 32]);
    // the window read that closes just before the write refills the window data with entry 0
    if (back_to_back) begin
      write_register(ADDR_WINDOW_CONTROL, 32'd0);
      data = kernel_image[0];
    end
    apb_abort_on_reset = 1;
    fork
      apb_access(1, ADDR_WINDOW_CONTROL, 32'h100 | 32'(entry), value, slave_error);
      begin
        @(posedge pclk);
        @(posedge pclk);
        presetn_pulse(pclk_cycles);
      end
    join
    apb_abort_on_reset = 0;
    if (!apb_aborted)
      $display("window write to %0d ended before the apb reset", entry);

    // first access after the reset
    expect_register(ADDR_ID, ID_VALUE, "ID in the first cycle after the apb reset");
    wait_clk(200);
    window_read(entry, got);
    if (got !== old && got !== data)
      report_error($sformatf("entry %0d after an interrupted window write is %h, neither %h nor %h",
                             entry, got, old, data));
    kernel_image[entry] = got;
    expect_entry(0, kernel_image[0], "entry 0 after an interrupted window write");
  endtask

  // The kernel bank takes the kind of a window command one clk cycle after the core starts it.
  // With clk slower than pclk, an apb reset and the next transfer's command (a capture read of
  // word 0) fit into that cycle, and the started read must still read. The reset is held for
  // 12 pclk cycles, longer than one slow clk cycle, because a shorter one can fall between two
  // clk edges and never reach the core side of the handshake.
  task automatic window_read_overtaken(int entry, int pclk_delay);
    logic [31:0] value;
    bit slave_error;
    logic [127:0] pattern;
    pattern = ~kernel_image[0];
    for (int j = 0; j < 4; j++)
      write_register(ADDR_WINDOW_DATA + 12'(4 * j), pattern[32 * j +: 32]);
    apb_abort_on_reset = 1;
    fork
      apb_access(1, ADDR_WINDOW_CONTROL, 32'(entry), value, slave_error);
      begin
        repeat (pclk_delay) @(posedge pclk);
        presetn_pulse(12);
      end
    join
    apb_abort_on_reset = 0;
    apb_access(0, ADDR_CAPTURE_LOW, 32'h0, value, slave_error);
    wait_clk(4);
    expect_entry(0, kernel_image[0], $sformatf("entry 0 after a window read overtaken %0d pclk cycles in",
                                               pclk_delay));
  endtask

  task automatic expect_capture(int word_index, logic [63:0] expected, string what);
    logic [31:0] low;
    logic [31:0] high;
    write_register(ADDR_CAPTURE_INDEX, 32'(word_index));
    read_register(ADDR_CAPTURE_LOW, low);
    read_register(ADDR_CAPTURE_HIGH, high);
    if ({high, low} !== expected)
      report_error($sformatf("%s: capture word %0d is %h, expected %h", what, word_index,
                             {high, low}, expected));
  endtask

  task automatic run_apb_reset();
    logic [31:0] status;
    longint end_cycle;
    start_up();
    load_kernels(0);
    select_kernel(1);

    // apb reset in the second pass
    configure_case(CASE_WORKLOAD, 50);
    window_write(50, kernel_file[2]);
    arm();
    start_burst(CASE_WORKLOAD, BURST_WORDS);
    wait_burst();
    end_cycle = burst_last_capture;
    wait_clk(3000);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (6) @(negedge pclk);
    presetn = 1'b1;
    expect_register(ADDR_ID, ID_VALUE, "ID in the first cycle after the apb reset");
    expect_status('0, 32'h17F, "STATUS after the apb reset");
    expect_register(ADDR_CAL_TARGET, '0, "CAL_TARGET after the apb reset");
    expect_register(ADDR_CAL_TAG, '0, "CAL_TAG after the apb reset");
    expect_register(ADDR_KERNEL_SELECT, '0, "KERNEL_SELECT after the apb reset");
    for (int i = 0; i < 12; i++)
      expect_register(ADDR_PHASOR + 12'(4 * i), '0, "PHASOR after the apb reset");
    while (cycle < end_cycle + CALIBRATION_LIMIT + 200)
      wait_clk(100);
    expect_entry(50, kernel_image[50], "target entry after an apb reset in the calibration");
    expect_status('0, 32'h17F, "STATUS after the aborted calibration's time");

    // apb reset in pending window writes, of full and short length
    interrupted_window_write(9, kernel_file[5], 6, 0);
    interrupted_window_write(10, kernel_file[6], 1, 0);
    interrupted_window_write(11, kernel_file[7], 2, 0);
    interrupted_window_write(12, kernel_file[4], 1, 1);
    interrupted_window_write(13, kernel_file[3], 2, 1);

    // a short apb reset right after ARM: no capture of the next burst
    configure_case(CASE_WORKLOAD, 14);
    window_write(14, kernel_file[0]);
    write_register(ADDR_CONTROL, CONTROL_ARM);
    presetn_pulse(1);
    expect_register(ADDR_ID, ID_VALUE, "ID in the first cycle after the apb reset");
    expect_status('0, 32'h17F, "STATUS after an apb reset right after ARM");
    wait_clk(100);
    start_burst(CASE_ACCURACY, BURST_WORDS);
    wait_burst();
    wait_clk(100);
    expect_capture(0, case_word(CASE_WORKLOAD, 0), "capture after a reset ARM");
    expect_capture(700, case_word(CASE_WORKLOAD, 700), "capture after a reset ARM");
    expect_entry(14, kernel_image[14], "target entry after a reset ARM");
    expect_entry(0, kernel_image[0], "entry 0 after a reset ARM");
    expect_status('0, 32'h17F, "STATUS after a burst without an armed calibration");

    // window reads overtaken by an apb reset and a capture read, at offsets over three slow clk cycles
    set_clk_period(SLOW_CLK_NS);
    wait_clk(4);
    for (int delay = 10; delay <= 44; delay++)
      window_read_overtaken(3, delay);
    set_clk_period(period_ns);
    wait_clk(40);
    expect_entry(3, kernel_image[3], "entry 3 after the overtaken window reads");

    // normal operation afterwards
    calibrate(CASE_WORKLOAD, 14);
    select_kernel(14);
    wait_clk(200);
    finish_run();
  endtask

  task automatic run_errors();
    logic [31:0] status;
    logic [31:0] value;
    longint end_cycle;
    logic [11:0] unmapped [10] = '{12'h01C, 12'h050, 12'h05C, 12'h064, 12'h068, 12'h06C,
                                   12'h08C, 12'h090, 12'h400, 12'hFFC};
    start_up();
    load_kernels(0);
    select_kernel(0);

    // address decode and access rights
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF, 1);
      read_register(unmapped[i], value, 1);
    end
    write_register(ADDR_ID, 32'h0, 1);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF, 1);
    write_register(ADDR_CAL_CYCLES, 32'h1234, 1);
    write_register(ADDR_CAPTURE_LOW, 32'h1234, 1);
    write_register(ADDR_CAPTURE_HIGH, 32'h1234, 1);
    read_register(ADDR_CONTROL, value, 1);
    read_register(ADDR_WINDOW_CONTROL, value, 1);
    expect_register(ADDR_ID, ID_VALUE, "ID after a refused write");
    expect_register(ADDR_CAL_CYCLES, '0, "CAL_CYCLES after a refused write");
    expect_status('0, 32'h17F, "STATUS after refused writes");

    // commands in idle that do nothing
    write_register(ADDR_CONTROL, CONTROL_ABORT);
    write_register(ADDR_CONTROL, CONTROL_ARM | CONTROL_ABORT, 1);
    expect_status('0, 32'h17F, "STATUS after ABORT and ARM with ABORT in idle");

    // refusals while busy; the calibration must not notice them
    configure_case(CASE_WORKLOAD, 70);
    window_write(70, kernel_file[3]);
    arm();
    write_register(ADDR_CONTROL, CONTROL_ARM, 1);
    write_register(ADDR_CONTROL, CONTROL_ARM | CONTROL_ABORT, 1);
    write_register(ADDR_CAL_TARGET, 32'd71, 1);
    write_register(ADDR_CAL_TAG, 32'h1111, 1);
    write_register(ADDR_PHASOR + 12'd12, 32'h00_0000, 1);
    read_register(ADDR_CAPTURE_LOW, value, 1);
    start_burst(CASE_WORKLOAD, BURST_WORDS);
    wait_burst();
    write_register(ADDR_CAL_TARGET, 32'd72, 1);
    write_register(ADDR_PHASOR + 12'd0, 32'h00_0001, 1);
    write_register(ADDR_CONTROL, CONTROL_ARM, 1);
    expect_register(ADDR_CAL_TARGET, 32'd70, "CAL_TARGET after a refused write");
    expect_register(ADDR_CAL_TAG, case_word(CASE_WORKLOAD, CASE_TAG)[31:0],
                    "CAL_TAG after a refused write");
    expect_register(ADDR_PHASOR + 12'd12, case_word(CASE_WORKLOAD, CASE_PHASORS + 3)[31:0],
                    "PHASOR_3 after a refused write");
    expect_register(ADDR_PHASOR, case_word(CASE_WORKLOAD, CASE_PHASORS)[31:0],
                    "PHASOR_0 after a refused write");
    wait_calibration_end(status, end_cycle);
    check_calibration(CASE_WORKLOAD, 70, status, end_cycle);

    // short burst
    window_write(71, kernel_file[4]);
    write_register(ADDR_CAL_TARGET, 32'd71);
    arm();
    start_burst(CASE_WORKLOAD, 600);
    wait_burst();
    wait_calibration_end(status, end_cycle);
    if ((status & 32'h17F) !== (STATUS_ABORTED | STATUS_SHORT_BURST))
      report_error($sformatf("short burst: STATUS %h", status));
    expect_entry(71, kernel_image[71], "target entry after a short burst");

    // abort in the first pass; the next calibration outlasts the aborted one's write
    window_write(72, kernel_file[5]);
    write_register(ADDR_CAL_TARGET, 32'd72);
    arm();
    start_burst(CASE_WORKLOAD, BURST_WORDS);
    wait_burst();
    wait_clk(1000);
    write_register(ADDR_CONTROL, CONTROL_ABORT);
    wait_calibration_end(status, end_cycle);
    if ((status & 32'h17F) !== STATUS_ABORTED)
      report_error($sformatf("STATUS %h after ABORT", status));

    // neighbor band silent during the burst
    calibrate(CASE_WEST_ZERO, 73, 1);
    expect_entry(72, kernel_image[72], "target entry of the aborted calibration");
    if (case_entry(CASE_WEST_ZERO)[95:64] != '0)
      report_error("model entry for a silent neighbor has cross taps");
    select_kernel(73);
    wait_clk(200);
    finish_run();
  endtask

  // a calibration identical to the first, with a kernel change or reset aimed at its write
  int reference_cycles = 0;

  task automatic prepare_attempt(int target, int other);
    window_write(target, kernel_file[3]);
    select_kernel(other);
    arm();
    start_burst(CASE_WORKLOAD, BURST_WORDS);
    wait_burst();
  endtask

  task automatic finish_attempt(int target, output logic [31:0] status);
    longint end_cycle;
    wait_calibration_end(status, end_cycle);
    if (int'(end_cycle + 1 - burst_last_capture) < reference_cycles)
      report_error("calibration ended before the reference calibration time");
  endtask

  task automatic aimed_window_write(int target, logic [127:0] solver_entry, int cycles,
                                   int setup_offset, output logic [127:0] got,
                                   output int result);
    logic [31:0] status;
    longint write_edge;
    logic [127:0] window_data;
    window_data = kernel_file[7];
    prepare_attempt(target, 0);
    write_edge = burst_last_capture + cycles;
    for (int j = 0; j < 4; j++)
      write_register(ADDR_WINDOW_DATA + 12'(4 * j), window_data[32 * j +: 32]);
    write_register(ADDR_WINDOW_CONTROL, 32'h100 | 32'(target), 0,
                   edge_time(write_edge + setup_offset) + 0.3 * period_ns);
    finish_attempt(target, status);
    window_read(target, got);
    if (got === solver_entry)
      result = 0;
    else if (got === window_data)
      result = 1;
    else begin
      report_error($sformatf("entry after a window write met the kernel write: %h", got));
      result = 2;
    end
  endtask

  task automatic run_collisions();
    logic [31:0] status;
    logic [31:0] value;
    longint end_cycle;
    logic [127:0] old_entry;
    logic [127:0] new_entry;
    logic [127:0] got;
    int id;
    int load_latency;
    int outcome [int];
    int observed [int];
    int offset;
    int attempts;
    int boundary;
    start_up();
    load_kernels(0);
    select_kernel(0);
    old_entry = kernel_file[3];

    // reference calibration with window accesses, tap loads and a capture read in it
    configure_case(CASE_WORKLOAD, 40);
    window_write(40, old_entry);
    arm();
    start_burst(CASE_WORKLOAD, BURST_WORDS);
    wait_burst();
    wait_clk(500);
    window_write(41, kernel_file[2]);
    expect_entry(41, kernel_file[2], "window read during a calibration");
    select_kernel(41);
    read_register(ADDR_CAPTURE_LOW, value, 1);
    wait_clk(2000);
    select_kernel(1);
    window_write(42, kernel_file[6]);
    expect_entry(42, kernel_file[6], "window read during a calibration");
    wait_calibration_end(status, end_cycle);
    check_calibration(CASE_WORKLOAD, 40, status, end_cycle);
    reference_cycles = last_calibration_cycles;
    new_entry = kernel_image[40];

    // two selects back to back
    select_kernel(2);
    select_kernel(40);
    wait_clk(100);

    // tap load latency from an aligned pclk edge
    select_kernel_either(5, kernel_file[5], kernel_file[5], id,
                         edge_time(cycle + 60) + 0.3 * period_ns);
    wait_change_settled(id);
    load_latency = int'(change_switch[id] - (apb_start_cycle));
    $display("tap load: switch %0d cycles after the aligned setup edge", load_latency);

    // tap loads aimed around the kernel write
    offset = 0;
    boundary = -100;
    for (attempts = 0; attempts < 12 && boundary == -100; attempts++) begin
      longint write_edge;
      longint setup_edge;
      prepare_attempt(40, 0);
      write_edge = burst_last_capture + reference_cycles;
      setup_edge = write_edge + offset - load_latency;
      select_kernel_either(40, old_entry, new_entry, id, edge_time(setup_edge) + 0.3 * period_ns);
      wait_change_settled(id);
      outcome[offset] = change_choice[id];
      observed[offset] = int'(change_switch[id] - (apb_start_cycle + load_latency));
      if (!change_sharp[id])
        report_error("aimed tap load: switch point not clear");
      $display("tap load aimed at write %0d: outcome %0d (0 old entry, 1 new), switch delayed %0d",
               offset, change_choice[id], observed[offset]);
      finish_attempt(40, status);
      expect_entry(40, new_entry, "entry after a tap load met the kernel write");
      if (outcome[offset] == 0) begin
        if (observed[offset] != 0)
          report_error("tap load of the old entry moved in time");
        if (outcome.exists(offset + 1))
          boundary = offset;
        offset++;
      end else begin
        if (outcome.exists(offset - 1))
          boundary = offset - 1;
        offset--;
      end
    end
    if (boundary == -100)
      report_error("tap load sweep found no boundary");
    else begin
      $display("tap load meets the kernel write at offset %0d", boundary + 1);
      if (observed[boundary + 1] != 1)
        report_error("tap load in the kernel write cycle was not served in the next cycle");
    end

    // window writes aimed around the kernel write: coarse steps up to the first
    // window data, then single steps down to the solver entry
    offset = boundary == -100 ? -8 : boundary - 1;
    outcome.delete();
    for (attempts = 0; attempts < 24; attempts++) begin
      int result;
      aimed_window_write(40, new_entry, reference_cycles, offset - load_latency, got, result);
      outcome[offset] = result;
      $display("window write aimed at write %0d: outcome %0d (0 solver entry, 1 window data)",
               offset, result);
      if (result == 1 && outcome.exists(offset - 1) && outcome[offset - 1] == 0)
        break;
      if (result == 0 && outcome.exists(offset + 1) && outcome[offset + 1] == 1)
        break;
      if (result == 1)
        offset--;
      else if (outcome.exists(offset + 1))
        offset++;
      else
        offset += 8;
      if (offset > 100)
        break;
    end
    boundary = -100;
    foreach (outcome[o])
      if (outcome[o] == 0 && outcome.exists(o + 1) && outcome[o + 1] == 1)
        boundary = o;
    if (boundary == -100)
      report_error("window write sweep found no boundary");
    else
      $display("window write meets the kernel write at offset %0d", boundary + 1);
    foreach (outcome[o])
      if ((outcome[o] == 0 && o > boundary) || (outcome[o] == 1 && o <= boundary))
        report_error($sformatf("window write at offset %0d: outcome out of order", o));
    kernel_image[40] = got;
    select_kernel(40);
    wait_clk(200);
    finish_run();
  endtask

  task automatic run_saturation();
    logic [31:0] expected;
    start_up();

    // the bench arithmetic against the model's vectors
    for (int k = 0; k < KERNELS; k++)
      for (int i = 0; i < STREAM_WORDS; i++) begin
        expected = correct_word(stream_file[i][31:0], stream_file[i][63:32],
                                i == 0 ? 32'h0 : stream_file[i - 1][31:0],
                                i == 0 ? 32'h0 : stream_file[i - 1][63:32], i == 0,
                                kernel_file[k][95:0]);
        if (expected != stream_expected[k * STREAM_WORDS + i])
          report_error($sformatf("bench corrector disagrees with the model: kernel %0d word %0d",
                                 k, i));
      end

    load_kernels(20);
    for (int k = 3; k < KERNELS; k++) begin
      select_kernel(20 + k);
      wait_clk(20);
      @(negedge clk);
      file_finished = 0;
      file_request = 1;
      while (!file_finished)
        @(negedge clk);
      wait_clk(20);
    end
    finish_run();
  endtask

  task automatic run_capture_read();
    int words [14] = '{0, 1, 2, 255, 256, 257, 511, 512, 600, 767, 768, 901, 1022, 1023};
    logic [127:0] pattern;
    start_up();
    load_kernels(0);
    select_kernel(0);
    calibrate(CASE_WORKLOAD, 33);
    expect_register(ADDR_CAPTURE_HIGH, 32'h0, "CAPTURE_DATA_HIGH before a capture read");
    foreach (words[i])
      expect_capture(words[i], case_word(CASE_WORKLOAD, words[i]), "capture read");
    expect_register(ADDR_CAPTURE_INDEX, 32'd1023, "CAPTURE_INDEX");
    write_register(ADDR_CAPTURE_INDEX, 32'hFFFF_FC05);
    expect_register(ADDR_CAPTURE_INDEX, 32'd5, "CAPTURE_INDEX masked");
    expect_capture(5, case_word(CASE_WORKLOAD, 5), "capture read");

    // no command but a window write changes an entry, whatever the window data hold
    pattern = ~kernel_image[33];
    for (int j = 0; j < 4; j++)
      write_register(ADDR_WINDOW_DATA + 12'(4 * j), pattern[32 * j +: 32]);
    expect_capture(900, case_word(CASE_WORKLOAD, 900), "capture read");
    select_kernel(33);
    wait_clk(100);
    write_register(ADDR_CONTROL, CONTROL_ARM);
    write_register(ADDR_CONTROL, CONTROL_ABORT);
    expect_status(STATUS_ABORTED, 32'h17F, "STATUS after ABORT of an armed calibration");
    for (int j = 0; j < 4; j++)
      expect_register(ADDR_WINDOW_DATA + 12'(4 * j), pattern[32 * j +: 32],
                      "WINDOW_DATA after capture reads, a tap load and an abort");
    expect_entry(3, kernel_image[3], "entry read with other window data");
    for (int j = 0; j < 4; j++)
      write_register(ADDR_WINDOW_DATA + 12'(4 * j), pattern[32 * j +: 32]);
    expect_entry(33, kernel_image[33], "entry read with its inverse in the window data");
    for (int entry = 0; entry < KERNELS; entry++)
      expect_entry(entry, kernel_image[entry], "entry after capture reads, a tap load and an abort");
    select_kernel(33);
    wait_clk(200);
    finish_run();
  endtask

  task automatic run_kernel_write_reset();
    logic [31:0] status;
    logic [127:0] got;
    longint end_cycle;
    int outcome [int];
    int offset;
    int boundary;
    logic [127:0] new_entry;
    start_up();
    load_kernels(0);
    select_kernel(0);
    calibrate(CASE_WORKLOAD, 90);
    reference_cycles = last_calibration_cycles;
    new_entry = kernel_image[90];

    offset = 0;
    boundary = -100;
    for (int attempt = 0; attempt < 10 && boundary == -100; attempt++) begin
      longint write_edge;
      prepare_attempt(90, 1);
      write_edge = burst_last_capture + reference_cycles;
      while (cycle + 2 < write_edge + offset)
        @(negedge clk);
      core_reset_assert();
      if (reset_fall_edge != write_edge + offset)
        report_error("core reset missed its edge");
      wait_clk(12);
      core_reset_release();
      wait_core_reset_clear();
      read_status(status);
      window_read(90, got);
      if (got === kernel_file[3])
        outcome[offset] = 0;
      else if (got === new_entry)
        outcome[offset] = 1;
      else begin
        report_error($sformatf("core reset at kernel write %0d left entry %h", offset, got));
        outcome[offset] = 2;
      end
      $display("core reset at kernel write %0d: outcome %0d (0 old entry, 1 new), STATUS %h",
               offset, outcome[offset], status);
      if (status[0] || (outcome[offset] == 0 && status[1]) || !(status[1] || status[2]))
        report_error($sformatf("STATUS %h does not match the entry after a core reset", status));
      if (outcome[offset] == 0) begin
        if (outcome.exists(offset + 1))
          boundary = offset;
        offset++;
      end else begin
        if (outcome.exists(offset - 1))
          boundary = offset - 1;
        offset--;
      end
    end
    if (boundary == -100)
      report_error("core reset sweep found no boundary");
    else
      $display("core reset pin at kernel write %0d is the last to stop the write", boundary);
    kernel_image[90] = got;
    select_kernel(90);
    wait_clk(200);
    finish_run();
  endtask

  task automatic run_accuracy();
    logic [127:0] entry;
    longint tap;
    longint reference;
    longint tolerance;
    start_up();
    load_kernels(0);
    select_kernel(0);
    calibrate(CASE_ACCURACY, 100);
    entry = kernel_image[100];
    for (int i = 0; i < 6; i++) begin
      tap = longint'(signed'(entry[16 * i +: 16]));
      reference = longint'(signed'(case_word(CASE_ACCURACY, CASE_PLANTED + i)[15:0]));
      tolerance = longint'(case_word(CASE_ACCURACY, CASE_PLANTED_TOLERANCE + i));
      $display("tap %0d: %0d, planted %0d, tolerance %0d", i, tap, reference, tolerance);
      if (tap > reference + tolerance || tap < reference - tolerance)
        report_error($sformatf("tap %0d is %0d, planted %0d within %0d", i, tap, reference,
                               tolerance));
      reference = longint'(signed'(case_word(CASE_ACCURACY, CASE_IDEAL + i)[15:0]));
      tolerance = longint'(case_word(CASE_ACCURACY, CASE_IDEAL_TOLERANCE + i));
      if (tap > reference + tolerance || tap < reference - tolerance)
        report_error($sformatf("tap %0d is %0d, exact-arithmetic fit %0d within %0d", i, tap,
                               reference, tolerance));
    end

    // fundamentals just above the missing floor are solved, one just below it flags its term
    calibrate(CASE_FLOOR, 101);
    if (case_word(CASE_FLOOR, CASE_TERM_ERROR) != 64'd2)
      report_error("floor case does not flag the cube term alone");
    select_kernel(100);
    wait_clk(300);
    finish_run();
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [127:0] pattern;
    start_up();

    // reset values
    expect_status('0, 32'hFFFF_FFFF, "STATUS after reset");
    expect_register(ADDR_KERNEL_SELECT, '0, "KERNEL_SELECT after reset");
    expect_register(ADDR_CAL_TARGET, '0, "CAL_TARGET after reset");
    expect_register(ADDR_CAL_TAG, '0, "CAL_TAG after reset");
    expect_register(ADDR_CAL_CYCLES, '0, "CAL_CYCLES after reset");
    expect_register(ADDR_CAPTURE_INDEX, '0, "CAPTURE_INDEX after reset");
    expect_register(ADDR_CAPTURE_HIGH, '0, "CAPTURE_DATA_HIGH after reset");
    for (int i = 0; i < 12; i++)
      expect_register(ADDR_PHASOR + 12'(4 * i), '0, "PHASOR after reset");

    // field widths and distinct storage
    write_register(ADDR_CAL_TARGET, 32'hFFFF_FFFF);
    write_register(ADDR_CAL_TAG, 32'hFFFF_FFFF);
    write_register(ADDR_CAPTURE_INDEX, 32'hFFFF_FFFF);
    for (int i = 0; i < 12; i++)
      write_register(ADDR_PHASOR + 12'(4 * i), 32'hFF00_0000 | 32'(i * 32'h0015_0B07));
    expect_register(ADDR_CAL_TARGET, 32'h7F, "CAL_TARGET width");
    expect_register(ADDR_CAL_TAG, 32'hFFFF, "CAL_TAG width");
    expect_register(ADDR_CAPTURE_INDEX, 32'h3FF, "CAPTURE_INDEX width");
    for (int i = 0; i < 12; i++)
      expect_register(ADDR_PHASOR + 12'(4 * i), 32'(i * 32'h0015_0B07) & 32'hFF_FFFF,
                      $sformatf("PHASOR_%0d", i));
    write_register(ADDR_CONTROL, 32'h0);
    expect_status('0, 32'h17F, "STATUS after CONTROL with no bit");

    // window data registers and both kernel memories at the address extremes
    for (int j = 0; j < 4; j++)
      write_register(ADDR_WINDOW_DATA + 12'(4 * j), 32'hA5A5_0000 | 32'(j));
    for (int j = 0; j < 4; j++)
      expect_register(ADDR_WINDOW_DATA + 12'(4 * j), 32'hA5A5_0000 | 32'(j), "WINDOW_DATA");
    foreach (kernel_image[entry])
      if (entry % 9 == 0 || entry == 1 || entry == 63 || entry == 64 || entry == 127) begin
        pattern = {test_random(), test_random(), test_random(),
                   test_random()};
        window_write(entry, pattern);
      end
    foreach (kernel_image[entry])
      if (kernel_known[entry])
        expect_entry(entry, kernel_image[entry], "window entry");

    // selects of entries at both ends, with the field width
    select_kernel(1);
    wait_clk(100);
    begin
      int id;
      id = add_change(kernel_image[127][95:0], kernel_image[127][95:0]);
      write_register(ADDR_KERNEL_SELECT, 32'hFFFF_FFFF);
      change_deadline[id] = apb_end_cycle + 2;
    end
    expect_register(ADDR_KERNEL_SELECT, 32'h7F, "KERNEL_SELECT width");
    wait_clk(100);
    select_kernel(0);
    wait_clk(100);
    read_register(ADDR_ID, value);
    finish_run();
  endtask

  task automatic run_long_burst();
    logic [31:0] status;
    longint end_cycle;
    start_up();
    load_kernels(0);
    select_kernel(0);

    // words after the 1,024th are ignored
    configure_case(CASE_WORKLOAD, 80);
    arm();
    start_burst(CASE_WORKLOAD, BURST_WORDS + 100);
    wait_burst();
    burst_last_capture -= 100;
    wait_calibration_end(status, end_cycle);
    check_calibration(CASE_WORKLOAD, 80, status, end_cycle);

    // a second calibration right away clears the flags
    configure_case(CASE_ACCURACY, 81);
    write_register(ADDR_CONTROL, CONTROL_ARM);
    expect_status(STATUS_BUSY, 32'h17F, "STATUS at the second ARM");
    start_burst(CASE_ACCURACY, BURST_WORDS);
    wait_burst();
    wait_calibration_end(status, end_cycle);
    check_calibration(CASE_ACCURACY, 81, status, end_cycle);
    expect_entry(80, case_entry(CASE_WORKLOAD), "first calibrated entry");
    select_kernel(81);
    wait_clk(200);
    finish_run();
  endtask

  initial begin
    real watchdog_ns;
    $readmemh("tests/cases/cal_workload.mem", case_workload);
    $readmemh("tests/cases/cal_west_zero.mem", case_west_zero);
    $readmemh("tests/cases/cal_accuracy.mem", case_accuracy);
    $readmemh("tests/cases/cal_floor.mem", case_floor);
    $readmemh("tests/cases/kernels.mem", kernel_file);
    $readmemh("tests/cases/stream_saturation.mem", stream_file);
    $readmemh("tests/cases/stream_saturation_expected.mem", stream_expected);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_ns = 400000.0;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog after %0.0f ns in run %s", watchdog_ns, test_name);
        $finish;
      end
    join_none
    case (test_name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "errors": run_errors();
      "collisions": run_collisions();
      "saturation": run_saturation();
      "capture_read": run_capture_read();
      "kernel_write_reset": run_kernel_write_reset();
      "accuracy": run_accuracy();
      "registers": run_registers();
      "long_burst": run_long_burst();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
