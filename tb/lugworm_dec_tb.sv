// Lugworm-DEC top-level testbench

`include "lugworm_tb_pkg.sv"

module lugworm_dec_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import lugworm_tb_pkg::*;

  localparam int SEL_RING = 16384;
  localparam int STIM_MAX = 1 << 18;
  localparam int WORDS_MAX = 1 << 16;
  localparam int MAX_SKIP = 600;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DELAY = 12'h008;
  localparam logic [11:0] REG_WINDOW = 12'h00C;
  localparam logic [11:0] REG_STATUS = 12'h010;
  localparam logic [11:0] REG_COEF = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4C57_0002;

  // AHB transfer types and data-phase shapes: a leading 1, then {hreadyout, hresp} per cycle
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int SHAPE_OKAY = 'b1_10;
  localparam int SHAPE_READ = 'b1_00_10;
  localparam int SHAPE_ERROR = 'b1_01_11;

  // DUT ports
  logic clk_mod = 1'b0;
  logic rst_mod_n = 1'b1;
  logic [127:0] mod_sel = '0;
  logic mod_frame = 1'b0;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = IDLE;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Another slave on the bus can hold the bus ready low
  logic other_slave_wait = 1'b0;
  assign ahb_hready = other_slave_wait ? 1'b0 : ahb_hreadyout;

  lugworm_dec dut (
    .clk_mod(clk_mod),
    .rst_mod_n(rst_mod_n),
    .mod_sel(mod_sel),
    .mod_frame(mod_frame),
    .hclk(hclk),
    .hresetn(hresetn),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control and reporting

  string test_name = "";
  int errors = 0;
  real mod_period = 7.5;
  real hclk_period = 10.0;
  bit mod_clock_started = 1'b0;

  // The capture run drives the AHB, AXI4-Stream and modulator ports itself
  bit capture_mode = 1'b0;

  function automatic string hex64(logic [63:0] value);
    return $sformatf("%016h", value);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("[%0.1f ns] %s: all checks passed", $realtime, test_name);
      $display("BENCH PASS");
    end else begin
      $display("[%0.1f ns] %s: %0d check(s) failed", $realtime, test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  bit stopping = 1'b0;
  int max_failures = 25;

  function automatic void fail(string what);
    if (stopping) return;
    errors++;
    $display("[%0.1f ns] FAIL %s", $realtime, what);
    if (errors >= max_failures) begin
      stopping = 1'b1;
      $display("[%0.1f ns] %s: stopping after %0d failures", $realtime, test_name, errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string what);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, what);
  endfunction

  function automatic void check_equal(longint got, longint expected, string what);
    if (got != expected) fail($sformatf("%s: expected %0d (0x%0h), got %0d (0x%0h)", what, expected, expected, got, got));
  endfunction

  // Stop a run that hangs
  real watchdog_ns = 2.0e6;
  initial begin
    #1;
    while ($realtime < watchdog_ns) #(watchdog_ns - $realtime + 1.0);
    fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
    $display("BENCH FAIL");
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Clocks

  // clk_mod pauses low while mod_clock_hold is set
  bit mod_clock_hold = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", mod_period));
    if (mod_period <= 0.0) mod_period = 7.5;
    #0.4;
    mod_clock_started = 1'b1;
    forever begin
      clk_mod = 1'b1;
      #(mod_period / 2.0);
      clk_mod = 1'b0;
      #(mod_period / 2.0);
      while (mod_clock_hold) #(mod_period / 2.0);
    end
  end

  // A run can move hclk against clk_mod, or stop it for a while, by stretching
  // one low phase
  real hclk_shift = 0.0;

  initial begin
    #1.7;
    forever begin
      hclk = 1'b1;
      #(hclk_period / 2.0);
      hclk = 1'b0;
      #(hclk_period / 2.0 + hclk_shift);
      hclk_shift = 0.0;
    end
  end

  // scan_clk stays low unless a run asks for it; test_mode is 0 throughout
  initial begin
    if ($test$plusargs("scan_clock")) begin
      #3.1;
      forever begin
        scan_clk = 1'b1;
        #20.0;
        scan_clk = 1'b0;
        #20.0;
      end
    end
  end

  longint hclk_edges = 0;
  // ---------------------------------------------------------------------------
  // Modulator bus driver

  typedef enum int {SOURCE_ZERO, SOURCE_FILE, SOURCE_MODULATOR, SOURCE_PATTERN} source_t;
  source_t source = SOURCE_ZERO;

  bit mod_release_request = 1'b0;
  bit mod_active = 1'b0;
  int mod_cycle = 0;
  int lock_cycle = -1;
  int epoch = 0;
  logic [127:0] sel_history [0:SEL_RING-1];
  real cycle_time [0:SEL_RING-1];

  // Frame strobes: first, then optional repeats
  int frame_first = 0;
  int frame_repeat_period = 0;
  int frame_repeat_end = 0;
  int frame_repeat2_period = 0;
  int frame_repeat2_end = 0;
  int frame_extra [$];

  // Stimulus file
  logic [131:0] stim_mem [0:STIM_MAX-1];
  int stim_lines = 0;

  // Behavioural modulator: level = mid-scale offset plus a tone at fs/4
  Modulator modulator;
  real level_mid = 8.0;
  real level_tone = 0.0;
  real level_sine = 0.0;
  real sine_period = 997.0;
  longint sample_count = 0;
  logic [31:0] noise_state = 32'h1234_5678;

  function automatic logic [31:0] noise();
    noise_state = noise_state ^ (noise_state << 13);
    noise_state = noise_state ^ (noise_state >> 17);
    noise_state = noise_state ^ (noise_state << 5);
    return noise_state;
  endfunction

  function automatic bit frame_at(int cycle);
    if (cycle == frame_first) return 1'b1;
    if (frame_repeat_period > 0 && cycle > frame_first && cycle <= frame_repeat_end
        && ((cycle - frame_first) % frame_repeat_period) == 0) return 1'b1;
    if (frame_repeat2_period > 0 && cycle > frame_repeat_end && cycle <= frame_repeat2_end
        && ((cycle - frame_repeat_end) % frame_repeat2_period) == 0) return 1'b1;
    foreach (frame_extra[i]) if (frame_extra[i] == cycle) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [127:0] modulator_vector();
    logic [127:0] vector;
    real level;
    real tone [4] = '{0.0, 1.0, 0.0, -1.0};
    for (int p = 0; p < PHASES; p++) begin
      level = level_mid + level_tone * tone[sample_count % 4];
      if (level_sine != 0.0) level += level_sine * $sin(6.283185307179586 * real'(sample_count) / sine_period);
      vector[16 * p +: 16] = modulator.sample(level);
      sample_count++;
    end
    return vector;
  endfunction

  // Designed use counts for the estimator's energy range. Outside the aligned
  // intervals every element is used in four phases of a cycle. An aligned
  // interval takes one row of a design, in which one element gets u_e = 15 * s *
  // swing and the others -s * swing, with s alternating, so the output follows
  // the deviation. A design repeats every 16 rows, so any window of 2^k samples
  // sees the same energies. The frozen design repeats every 64 rows and holds
  // element 0 at a sixteenth of the total, so its u_e is always 0.
  localparam int PATTERN_DESIGNS = 11;
  localparam int PATTERN_ROWS [PATTERN_DESIGNS] = '{1, 2, 4, 8, 16, 8, 16, 16, 16, 16, 16};
  localparam int PATTERN_SWING [PATTERN_DESIGNS] = '{1, 1, 1, 1, 1, 2, 2, 4, 8, 16, 16};
  localparam int FROZEN_ROWS [9] = '{1, 3, 5, 11, 21, 2, 4, 6, 11};
  int pattern_first = 2;
  int pattern_hold = 32;
  int pattern_delay = 27;

  function automatic void pattern_counts(int interval, output int counts [ELEMENTS]);
    int choice = (interval - pattern_first) / pattern_hold;
    int row;
    int element;
    int sign;
    int high;
    int low;
    int rows_left;
    foreach (counts[e]) counts[e] = 8;
    if (interval < pattern_first) return;

    // Frozen design: elements 1 to 9 deviate in 1 to 21 rows of the 64
    if (choice >= PATTERN_DESIGNS) begin
      row = interval % 64;
      sign = (row % 2 == 0) ? 1 : -1;
      rows_left = row;
      element = 1;
      while (rows_left >= FROZEN_ROWS[element - 1]) begin
        rows_left -= FROZEN_ROWS[element - 1];
        element++;
      end
      foreach (counts[e]) counts[e] = 8 - 7 * sign;
      counts[0] = 8 - 6 * sign;
      counts[element] = 8 + 8 * sign;
      return;
    end

    // Short designs: the deviating element changes after 1, 2, 4 and 8 rows
    row = interval % 16;
    if (row >= PATTERN_ROWS[choice]) return;
    element = (choice == PATTERN_DESIGNS - 1) ? 0 : bit_length(longint'(row + 1)) - 1;
    element = 1 + (element + choice) % 15;
    sign = (row % 2 == 0) ? 1 : -1;
    high = (PATTERN_SWING[choice] < 8) ? PATTERN_SWING[choice] : 8;
    low = PATTERN_SWING[choice] - high;
    foreach (counts[e]) counts[e] = 8 - sign * low;
    counts[element] = 8 + sign * high;
  endfunction

  function automatic logic [127:0] pattern_vector(int cycle);
    logic [127:0] vector = '0;
    int counts [ELEMENTS];
    int offset;
    int share;
    int phase;
    foreach (counts[e]) counts[e] = 8;
    offset = (lock_cycle < 0) ? 1 : cycle - lock_cycle + pattern_delay;
    if (lock_cycle >= 0 && offset % 128 < 2) pattern_counts(offset / 128, counts);

    // Spread the counts over the phases, the first cycle of an interval taking the odd one
    phase = (3 * cycle) % PHASES;
    for (int e = 0; e < ELEMENTS; e++) begin
      share = (offset % 128 == 0) ? (counts[e] + 1) / 2 : counts[e] / 2;
      for (int i = 0; i < share; i++) begin
        vector[16 * phase + e] = 1'b1;
        phase = (phase + 1) % PHASES;
      end
    end
    return vector;
  endfunction

  always @(posedge clk_mod) begin
    logic [127:0] vector;
    logic frame;
    if (mod_release_request) begin
      mod_release_request = 1'b0;
      rst_mod_n <= 1'b1;
      start_epoch();
    end
    if (mod_active) begin
      case (source)
        SOURCE_FILE: begin
          if (mod_cycle < stim_lines) begin
            vector = stim_mem[mod_cycle][127:0];
            frame = stim_mem[mod_cycle][128];
          end else if (modulator != null) begin
            vector = modulator_vector();
            frame = 1'b0;
          end else begin
            vector = '0;
            frame = 1'b0;
          end
        end
        SOURCE_MODULATOR: begin
          vector = modulator_vector();
          frame = frame_at(mod_cycle);
        end
        SOURCE_PATTERN: begin
          vector = pattern_vector(mod_cycle);
          frame = frame_at(mod_cycle);
        end
        default: begin
          vector = '0;
          frame = frame_at(mod_cycle);
        end
      endcase
      mod_sel <= vector;
      mod_frame <= frame;
      sel_history[mod_cycle % SEL_RING] = vector;
      cycle_time[mod_cycle % SEL_RING] = $realtime;
      if (frame && lock_cycle < 0) lock_cycle = mod_cycle;
      mod_cycle++;
    end else if (!capture_mode) begin
      // The bus is ignored in reset, so drive noise and strobes
      mod_sel <= {noise(), noise(), noise(), noise()};
      mod_frame <= noise_state[3];
    end
  end

  // Wait for the driver to reach a captured cycle
  task automatic wait_cycle(int cycle);
    while (!(mod_active && mod_cycle > cycle)) @(posedge clk_mod);
  endtask

  task automatic wait_mod_cycles(int count);
    repeat (count) @(posedge clk_mod);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    logic write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    logic sel;
    int tag;
  } ahb_request_t;

  ahb_request_t ahb_queue [$];
  ahb_request_t address_phase;
  ahb_request_t data_phase;
  bit address_valid = 1'b0;
  bit data_valid = 1'b0;
  int data_cycles = 0;
  int data_shape = 1;
  int ahb_tag = 0;
  bit master_enable = 1'b1;
  bit h_release_request = 1'b0;

  int result_shape [int];
  logic [31:0] result_rdata [int];
  real accept_time [int];
  real result_time [int];

  function automatic ahb_request_t idle_request();
    ahb_request_t request;
    request.write = 1'b0;
    request.addr = '0;
    request.wdata = '0;
    request.size = 3'd2;
    request.trans = IDLE;
    request.sel = 1'b0;
    request.tag = -1;
    return request;
  endfunction

  initial begin
    address_phase = idle_request();
    data_phase = idle_request();
  end

  always @(posedge hclk) begin
    hclk_edges++;

    if (h_release_request) begin
      h_release_request = 1'b0;
      hresetn <= 1'b1;
      master_enable = 1'b1;
    end

    if (!capture_mode) begin
      // Outputs seen here are those of the cycle that ends at this edge
      if (!data_valid && !other_slave_wait && hclk_edges > 2) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("AHB: no data phase pending, expected hreadyout 1 and hresp 0, got %b %b",
                         ahb_hreadyout, ahb_hresp));
      end

      if (ahb_hready) begin
        if (data_valid) begin
          data_cycles++;
          data_shape = (data_shape << 2) | {30'd0, ahb_hreadyout, ahb_hresp};
          result_shape[data_phase.tag] = data_shape;
          result_rdata[data_phase.tag] = ahb_hrdata;
          result_time[data_phase.tag] = $realtime;
        end

        // Address phase taken at this edge moves to its data phase
        if (address_valid) accept_time[address_phase.tag] = $realtime;
        data_valid = address_valid && address_phase.sel;
        data_phase = address_phase;
        data_cycles = 0;
        data_shape = 1;
        if (address_valid && !address_phase.sel) begin
          result_shape[address_phase.tag] = -1;
          result_rdata[address_phase.tag] = '0;
        end
        if (data_valid) ahb_hwdata <= data_phase.wdata;

        if (master_enable && ahb_queue.size() > 0) begin
          address_phase = ahb_queue.pop_front();
          address_valid = 1'b1;
        end else begin
          address_phase = idle_request();
          address_valid = 1'b0;
        end
        ahb_hsel <= address_phase.sel;
        ahb_haddr <= address_phase.addr;
        ahb_htrans <= address_phase.trans;
        ahb_hwrite <= address_phase.write;
        ahb_hsize <= address_phase.size;
      end else if (data_valid) begin
        data_cycles++;
        data_shape = (data_shape << 2) | {30'd0, ahb_hreadyout, ahb_hresp};
        if (data_cycles > 16) fail("AHB: data phase longer than 16 cycles");
      end
    end
  end

  function automatic int ahb_post(logic write, logic [11:0] addr, logic [31:0] wdata,
                                  logic [2:0] size = 3'd2, logic [1:0] trans = NONSEQ, logic sel = 1'b1);
    ahb_request_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.size = size;
    request.trans = trans;
    request.sel = sel;
    request.tag = ahb_tag++;
    ahb_queue.push_back(request);
    return request.tag;
  endfunction

  task automatic ahb_wait(int tag);
    while (!result_shape.exists(tag)) @(posedge hclk);
  endtask

  function automatic void check_shape(int tag, int expected, string what);
    if (result_shape[tag] != expected)
      fail($sformatf("AHB %s: data phase {hreadyout,hresp} per cycle expected %s, got %s", what,
                     shape_text(expected), shape_text(result_shape[tag])));
  endfunction

  function automatic string shape_text(int shape);
    string text = "";
    int value = shape;
    if (shape < 0) return "none (not selected)";
    while (value > 1) begin
      text = $sformatf("%0d%0d %s", (value >> 1) & 1, value & 1, text);
      value = value >> 2;
    end
    return text;
  endfunction

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, bit expect_error = 1'b0);
    int tag = ahb_post(1'b1, addr, data);
    ahb_wait(tag);
    check_shape(tag, expect_error ? SHAPE_ERROR : SHAPE_OKAY, $sformatf("write 0x%03h", addr));
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    int tag = ahb_post(1'b0, addr, '0);
    ahb_wait(tag);
    check_shape(tag, SHAPE_READ, $sformatf("read 0x%03h", addr));
    data = result_rdata[tag];
  endtask

  task automatic ahb_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) fail($sformatf("read %s (0x%03h): expected 0x%08h, got 0x%08h", what, addr, expected, data));
  endtask

  // ---------------------------------------------------------------------------
  // Register mirror and the settings in use on the clk_mod side

  // HB2 length of the design, from the workload case; the DELAY reset value follows it
  int hb2_taps = 63;
  int span = 76;
  int delay_reset = 35;

  int reg_ctrl = 0;
  int reg_delay = 35;
  int reg_window = 16;

  typedef struct {
    int first_sample;
    int cal_en;
    int delay;
    int window;
  } setting_t;
  setting_t settings [$];

  function automatic int clamp_window(int value);
    int field = value & 31;
    if (field < 4) return 4;
    if (field > 20) return 20;
    return field;
  endfunction

  function automatic int clamp_delay(int value);
    int field = value & 255;
    return (field == 0) ? 1 : field;
  endfunction

  function automatic setting_t setting_at(int m);
    setting_t found;
    found.first_sample = 0;
    found.cal_en = 0;
    found.delay = delay_reset;
    found.window = 16;
    foreach (settings[i]) if (settings[i].first_sample <= m) found = settings[i];
    return found;
  endfunction

  function automatic void record_settings(int first_sample);
    setting_t entry;
    entry.first_sample = first_sample;
    entry.cal_en = reg_ctrl & 1;
    entry.delay = reg_delay;
    entry.window = reg_window;
    while (settings.size() > 0 && settings[settings.size() - 1].first_sample >= first_sample) void'(settings.pop_back());
    settings.push_back(entry);
  endfunction

  // First correlation sample that sees a setting completed by now: it is in use
  // within 16 hclk plus 16 clk_mod cycles (38 cycles), and sample m samples it
  // from cycle F + 2m - 2 on
  function automatic int effective_sample();
    int m;
    if (lock_cycle < 0 || !mod_active) return 128;
    m = (mod_cycle - lock_cycle + 42) / 2 + 1;
    m = ((m + 63) / 64) * 64;
    return (m < 128) ? 128 : m;
  endfunction

  // Wait until a setting can land between two correlation samples
  task automatic wait_setting_slot();
    if (lock_cycle < 0 || !mod_active) return;
    while (((mod_cycle - lock_cycle) % 128) != 78) @(posedge clk_mod);
  endtask

  task automatic write_setting(logic [11:0] addr, int value);
    wait_setting_slot();
    if (addr == REG_CTRL) reg_ctrl = value & 1;
    if (addr == REG_DELAY) reg_delay = clamp_delay(value);
    if (addr == REG_WINDOW) reg_window = clamp_window(value);
    ahb_write(addr, value);
    record_settings(effective_sample());
  endtask

  // ---------------------------------------------------------------------------
  // Reference datapath, commit tracking and calibration predictor

  RefStream ref_main;
  CoefTable table_current;
  coef_set_t set_current;
  int ref_out [int];
  int received [int];
  int received_last = -1;
  int compared_next = 0;

  // The commit cycle is not specified; search up to just under one window of 16 samples
  int commit_search = 1900;
  bit pending_valid = 1'b0;
  int pending_low = 0;
  int pending_window = 0;
  coef_set_t pending_set;
  int commit_lag = -1;
  int commits_resolved = 0;
  int commit_cycle [$];

  Estimator estimator;
  bit reference_lost = 1'b0;
  bit window_open = 1'b0;
  bit window_lost = 1'b0;
  bit prediction_broken = 1'b0;
  int window_k = 0;
  int window_samples = 0;
  longint correlation [ELEMENTS];
  longint energy [ELEMENTS];
  int windows_predicted = 0;
  coef_set_t coef_history [$];
  int window_end_sample [$];

  // Shadow estimators for the DELAY check: the same windows with another alignment
  Estimator shadow_estimator;
  int shadow_delay = -1;
  longint shadow_correlation [ELEMENTS];
  longint shadow_energy [ELEMENTS];
  coef_set_t shadow_history [$];

  function automatic bit same_set(coef_set_t a, coef_set_t b);
    foreach (a[e]) if (a[e] != b[e]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void start_epoch();
    coef_set_t zero;
    foreach (zero[e]) zero[e] = 0;
    epoch++;
    mod_active = 1'b1;
    mod_cycle = 0;
    lock_cycle = -1;
    ref_main = new(0, hb2_taps);
    set_current = zero;
    table_current = new(zero);
    ref_out.delete();
    received.delete();
    received_last = -1;
    compared_next = 0;
    pending_valid = 1'b0;
    commits_resolved = 0;
    reference_lost = 1'b0;
    commit_cycle.delete();
    estimator = new();
    shadow_estimator = new();
    window_open = 1'b0;
    window_lost = 1'b0;
    prediction_broken = 1'b0;
    windows_predicted = 0;
    coef_history.delete();
    coef_history.push_back(zero);
    shadow_history.delete();
    shadow_history.push_back(zero);
    window_end_sample.delete();
    settings.delete();
    record_settings(0);
    scoreboard_new_epoch();
  endfunction

  function automatic int out_cycle(int m);
    return lock_cycle + 2 * m + 1;
  endfunction

  function automatic void advance(RefStream stream, int last_cycle, CoefTable table_used, bit keep);
    if (mod_cycle - stream.cycle > SEL_RING - 64) begin
      fail($sformatf("bench: reference at cycle %0d fell out of the history (driver at %0d)", stream.cycle, mod_cycle));
      return;
    end
    stream.lock = lock_cycle;
    while (stream.cycle <= last_cycle) begin
      stream.step(sel_history[stream.cycle % SEL_RING], table_used);
      if (keep && stream.has_output) ref_out[stream.output_index] = stream.output_value;
    end
  endfunction

  // Reference sample o[m]; 0 when a commit in flight makes it unknown
  function automatic bit reference_sample(int m, output int value);
    value = 0;
    if (reference_lost) return 1'b0;
    if (pending_valid && out_cycle(m) >= pending_low) return 1'b0;
    if (!ref_out.exists(m)) advance(ref_main, out_cycle(m), table_current, 1'b1);
    if (!ref_out.exists(m)) begin
      fail($sformatf("bench: reference has no sample %0d", m));
      return 1'b0;
    end
    value = ref_out[m];
    return 1'b1;
  endfunction

  function automatic void compare_received();
    int expected;
    if (reference_lost) begin
      compared_next = received_last + 1;
      return;
    end
    while (compared_next <= received_last) begin
      if (!received.exists(compared_next)) begin
        compared_next++;
        continue;
      end
      if (!reference_sample(compared_next, expected)) break;
      if (expected != received[compared_next])
        fail($sformatf("epoch %0d sample o[%0d] (word %0d lane %0d): expected %0d, got %0d", epoch, compared_next,
                       compared_next / 4, compared_next % 4, expected, received[compared_next]));
      ref_out.delete(compared_next);
      compared_next++;
    end
    if (pending_valid && out_cycle(received_last) >= pending_low + commit_search + span) resolve_commit();
  endfunction

  // Find the cycle at which a predicted coefficient set took effect
  function automatic void resolve_commit();
    RefStream walker;
    RefStream trial;
    CoefTable table_new;
    int first_m;
    int last_m;
    int low;
    int high;
    int expected;
    int chosen = -1;
    int mismatch_old = -1;
    int mismatch_new = -1;
    int old_value [int];
    int new_value [int];
    bit ok;

    first_m = (pending_low - lock_cycle) / 2;
    if (out_cycle(first_m) < pending_low) first_m++;
    last_m = received_last;
    table_new = new(pending_set);
    if (ref_main.cycle < pending_low) advance(ref_main, pending_low - 1, table_current, 1'b1);

    // Try the commit lag learned from the previous commit
    if (commit_lag >= 0) begin
      walker = ref_main.clone();
      advance(walker, pending_low + commit_lag - 1, table_current, 1'b0);
      trial = walker.clone();
      ok = 1'b1;
      while (trial.cycle <= out_cycle(last_m) && ok) begin
        trial.step(sel_history[trial.cycle % SEL_RING], table_new);
        if (trial.has_output && trial.output_index >= first_m && received.exists(trial.output_index))
          ok = (trial.output_value == received[trial.output_index]);
      end
      // The samples before the commit still use the old set
      if (ok) begin
        trial = ref_main.clone();
        while (trial.cycle < pending_low + commit_lag && ok) begin
          trial.step(sel_history[trial.cycle % SEL_RING], table_current);
          if (trial.has_output && trial.output_index >= first_m && received.exists(trial.output_index))
            ok = (trial.output_value == received[trial.output_index]);
        end
      end
      if (ok) chosen = pending_low + commit_lag;
    end

    if (chosen < 0) begin
      // Outputs with the old set throughout and with the new set from the lower bound
      walker = ref_main.clone();
      trial = ref_main.clone();
      while (walker.cycle <= out_cycle(last_m)) begin
        walker.step(sel_history[walker.cycle % SEL_RING], table_current);
        trial.step(sel_history[trial.cycle % SEL_RING], table_new);
        if (walker.has_output && walker.output_index >= first_m) begin
          old_value[walker.output_index] = walker.output_value;
          new_value[trial.output_index] = trial.output_value;
        end
      end
      for (int m = first_m; m <= last_m; m++) begin
        if (!received.exists(m)) continue;
        if (mismatch_old < 0 && received[m] != old_value[m]) mismatch_old = m;
        if (received[m] != new_value[m]) mismatch_new = m;
      end
      if (mismatch_old < 0) begin
        if (!same_set(pending_set, set_current)) begin
          fail($sformatf("window %0d: predicted coefficient change not seen within %0d cycles of its last sample (cycle %0d)",
                         pending_window, commit_search, pending_low));
          note("the output no longer follows the predicted coefficients, so exact checks stop for this epoch");
          reference_lost = 1'b1;
          prediction_broken = 1'b1;
          pending_valid = 1'b0;
          commits_resolved++;
          return;
        end
        chosen = pending_low;
      end else begin
        low = (mismatch_new < 0) ? pending_low : out_cycle(mismatch_new) - span + 2;
        if (low < pending_low) low = pending_low;
        high = out_cycle(mismatch_old);
        walker = ref_main.clone();
        advance(walker, low - 1, table_current, 1'b0);
        for (int t = low; t <= high && chosen < 0; t++) begin
          trial = walker.clone();
          ok = 1'b1;
          while (trial.cycle <= t + span && trial.cycle <= out_cycle(last_m) && ok) begin
            trial.step(sel_history[trial.cycle % SEL_RING], table_new);
            if (trial.has_output && trial.output_index >= first_m && received.exists(trial.output_index))
              ok = (trial.output_value == received[trial.output_index]);
          end
          if (ok) chosen = t;
          walker.step(sel_history[walker.cycle % SEL_RING], table_current);
        end
        if (chosen < 0) begin
          fail($sformatf("window %0d: no commit cycle in %0d..%0d explains the output; o[%0d] expected %0d (old set) or %0d (new set from cycle %0d), got %0d",
                         pending_window, low, high, mismatch_old, old_value[mismatch_old], new_value[mismatch_old],
                         pending_low, received[mismatch_old]));
          for (int e = 0; e < ELEMENTS; e++)
            if (pending_set[e] != set_current[e])
              $display("    element %0d: coefficient %0d -> %0d", e, set_current[e], pending_set[e]);
          note("the output no longer follows the predicted coefficients, so exact checks stop for this epoch");
          reference_lost = 1'b1;
          prediction_broken = 1'b1;
          pending_valid = 1'b0;
          commits_resolved++;
          return;
        end
      end
    end

    // Continue the reference with the chosen commit cycle
    if (chosen > pending_low) advance(ref_main, chosen - 1, table_current, 1'b1);
    set_current = pending_set;
    table_current = table_new;
    advance(ref_main, out_cycle(last_m), table_current, 1'b1);
    commit_cycle.push_back(chosen);
    if (!same_set(pending_set, coef_history[pending_window - 1])) begin
      if (commit_lag < 0) note($sformatf("window %0d committed %0d cycles after its last sample", pending_window, chosen - pending_low));
      commit_lag = chosen - pending_low;
    end
    pending_valid = 1'b0;
    commits_resolved++;
    for (int m = compared_next; m <= last_m; m++) begin
      if (received.exists(m) && reference_sample(m, expected) && expected != received[m])
        fail($sformatf("epoch %0d sample o[%0d] after commit at cycle %0d: expected %0d, got %0d", epoch, m, chosen,
                       expected, received[m]));
      ref_out.delete(m);
    end
    compared_next = last_m + 1;
  endfunction

  // Energy bit lengths, and frozen elements, that showed in a committed coefficient:
  // a normalisation one bit short for that element, or an update of the frozen
  // element, would have changed the predicted set
  bit length_shown [1:36];
  bit freeze_shown = 1'b0;

  function automatic void note_energies(longint correlation [ELEMENTS], longint energy [ELEMENTS]);
    Estimator normal = estimator.copy();
    Estimator trial;
    int length;
    normal.update(correlation, energy);
    for (int e = 0; e < ELEMENTS; e++) begin
      if (energy[e] == 0) begin
        if (freeze_shown) continue;
        trial = estimator.copy();
        trial.update(correlation, energy, -1, 1'b0);
        if (!same_set(trial.coef, normal.coef)) freeze_shown = 1'b1;
        continue;
      end
      length = bit_length(energy[e]);
      if (length_shown[length]) continue;
      trial = estimator.copy();
      trial.update(correlation, energy, e);
      if (!same_set(trial.coef, normal.coef)) length_shown[length] = 1'b1;
    end
  endfunction

  // One correlation sample of the calibration loop
  function automatic void predictor_sample(int m, bit known);
    setting_t setting;
    int counts [ELEMENTS];
    int first;
    int value;
    if ((m % 64) != 0 || m < 128 || prediction_broken) return;
    setting = setting_at(m);
    if (!setting.cal_en) begin
      window_open = 1'b0;
      return;
    end
    if (!window_open) begin
      window_open = 1'b1;
      window_lost = 1'b0;
      window_k = setting.window;
      window_samples = 0;
      foreach (correlation[e]) begin
        correlation[e] = 0;
        energy[e] = 0;
        shadow_correlation[e] = 0;
        shadow_energy[e] = 0;
      end
    end
    if (!known) window_lost = 1'b1;
    else begin
      value = received[m];
      first = lock_cycle + 2 * m - setting.delay;
      use_counts(sel_history[first % SEL_RING], sel_history[(first + 1) % SEL_RING], counts);
      foreach (counts[e]) begin
        correlation[e] += longint'(counts[e]) * longint'(value);
        energy[e] += longint'(counts[e] * counts[e]);
      end
      if (shadow_delay > 0) begin
        first = lock_cycle + 2 * m - shadow_delay;
        use_counts(sel_history[first % SEL_RING], sel_history[(first + 1) % SEL_RING], counts);
        foreach (counts[e]) begin
          shadow_correlation[e] += longint'(counts[e]) * longint'(value);
          shadow_energy[e] += longint'(counts[e] * counts[e]);
        end
      end
    end
    window_samples++;
    if (window_samples < (1 << window_k)) return;

    // Window complete: predict the update and its commit
    window_open = 1'b0;
    if (window_lost) begin
      fail($sformatf("bench: window ending at sample %0d lost correlation samples, so it cannot be predicted", m));
      prediction_broken = 1'b1;
      return;
    end
    note_energies(correlation, energy);
    estimator.update(correlation, energy);
    windows_predicted++;
    coef_history.push_back(estimator.coef);
    window_end_sample.push_back(m);
    if (shadow_delay > 0) begin
      shadow_estimator.update(shadow_correlation, shadow_energy);
      shadow_history.push_back(shadow_estimator.coef);
    end
    if (pending_valid) resolve_commit();
    pending_valid = 1'b1;
    pending_low = out_cycle(m) + 1;
    pending_window = windows_predicted;
    pending_set = estimator.coef;
  endfunction

  // ---------------------------------------------------------------------------
  // AXI4-Stream sink and scoreboard

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 50;
  logic [31:0] ready_state = 32'hACE1_2468;

  bit file_mode = 1'b0;
  logic [64:0] words_mem [0:WORDS_MAX-1];
  int word_lines = 0;

  int scoreboard_epoch = 0;
  int next_word = 0;
  int words_received = 0;
  int words_this_epoch = 0;
  bit stale_allowed = 1'b0;
  logic [63:0] stale_word;
  bit skip_allowed = 1'b0;
  bit skip_until_gap = 1'b0;
  int skip_limit = 0;
  int skipped_total = 0;
  int last_skip = 0;
  int resume_word = 0;
  int latency_word = -1;
  real latency_present_time = 0.0;
  int handshakes_in_window = 0;
  bit count_window = 1'b0;

  // Monitor state from the previous edge
  bit prev_valid = 1'b0;
  bit prev_ready = 1'b0;
  logic [63:0] prev_data = '0;
  bit h_reset_seen = 1'b0;
  real present_time = 0.0;

  function automatic void scoreboard_new_epoch();
    scoreboard_epoch = epoch;
    next_word = 0;
    words_this_epoch = 0;
  endfunction

  function automatic logic [63:0] reference_word(int index, output bit known);
    logic [63:0] word = '0;
    int value;
    known = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!reference_sample(4 * index + lane, value)) known = 1'b0;
      word[16 * lane +: 16] = value[15:0];
    end
    return word;
  endfunction

  function automatic void accept_word(int index, logic [63:0] data);
    for (int lane = 0; lane < 4; lane++) begin
      received[4 * index + lane] = int'($signed(data[16 * lane +: 16]));
      predictor_sample(4 * index + lane, 1'b1);
    end
    received_last = 4 * index + 3;
    compare_received();
  endfunction

  function automatic void got_word(logic [63:0] data, real presented);
    bit known;
    logic [63:0] expected;
    int found = -1;
    words_received++;
    if (count_window) handshakes_in_window++;

    // A word presented before a clk_mod reset may still complete
    if (stale_allowed) begin
      stale_allowed = 1'b0;
      if (data !== stale_word)
        fail($sformatf("word after rst_mod_n: expected the presented word %s, got %s", hex64(stale_word), hex64(data)));
      return;
    end

    if (lock_cycle < 0 || scoreboard_epoch != epoch) begin
      fail($sformatf("word %s on m_axis before the locking strobe of epoch %0d", hex64(data), epoch));
      return;
    end

    if (file_mode) begin
      if (next_word < word_lines) begin
        if (data !== words_mem[next_word][63:0])
          fail($sformatf("word %0d: expected %s, got %s", next_word, hex64(words_mem[next_word][63:0]), hex64(data)));
        expected = reference_word(next_word, known);
        if (expected !== words_mem[next_word][63:0])
          fail($sformatf("bench: reference word %0d %s differs from the case file %s", next_word, hex64(expected),
                         hex64(words_mem[next_word][63:0])));
        ref_out.delete(4 * next_word);
        ref_out.delete(4 * next_word + 1);
        ref_out.delete(4 * next_word + 2);
        ref_out.delete(4 * next_word + 3);
      end
      if (next_word == latency_word) latency_present_time = presented;
      next_word++;
      words_this_epoch++;
      return;
    end

    if (!mod_active) begin
      fail($sformatf("word %s on m_axis while rst_mod_n is low", hex64(data)));
      return;
    end

    // After an hclk reset or FIFO drops, find where the stream resumes
    if (skip_allowed && skip_until_gap) begin
      expected = reference_word(next_word, known);
      if (known && expected === data) found = next_word;
    end
    if (skip_allowed && found < 0) begin
      skip_allowed = 1'b0;
      skip_until_gap = 1'b0;
      for (int k = next_word; k <= next_word + skip_limit && found < 0; k++) begin
        expected = reference_word(k, known);
        if (!known) begin
          if (!reference_lost) fail($sformatf("bench: stream position after a gap is unknown (commit in flight at word %0d)", k));
          found = next_word;
          break;
        end
        if (expected === data) found = k;
      end
      if (found < 0) begin
        fail($sformatf("word %s after a gap matches none of words %0d to %0d of the stream", hex64(data), next_word,
                       next_word + skip_limit));
        found = next_word;
      end
      last_skip = found - next_word;
      resume_word = found;
      skipped_total += last_skip;
      for (int m = 4 * next_word; m < 4 * found; m++) predictor_sample(m, 1'b0);
      compared_next = 4 * found;
      next_word = found;
    end

    if (next_word == latency_word) latency_present_time = presented;
    accept_word(next_word, data);
    next_word++;
    words_this_epoch++;
  endfunction

  always @(posedge hclk) begin
    bit handshake;
    logic [31:0] draw;

    if (!capture_mode) begin
      // Rules of a presented word
      if (!hresetn || h_reset_seen) begin
        if (m_axis_tvalid !== 1'b0 && !hresetn) fail("AXI: m_axis_tvalid high while hresetn is low");
      end else if (prev_valid && !prev_ready) begin
        if (m_axis_tvalid !== 1'b1)
          fail($sformatf("AXI: tvalid fell without a handshake (word %s)", hex64(prev_data)));
        else if (m_axis_tdata !== prev_data)
          fail($sformatf("AXI: tdata changed from %s to %s without a handshake", hex64(prev_data), hex64(m_axis_tdata)));
      end
      h_reset_seen = !hresetn;
      if (m_axis_tvalid === 1'b1 && !(prev_valid && !prev_ready)) present_time = $realtime - hclk_period;

      handshake = (m_axis_tvalid === 1'b1) && m_axis_tready && hresetn;
      if (handshake) got_word(m_axis_tdata, present_time);
      prev_valid = (m_axis_tvalid === 1'b1);
      prev_ready = m_axis_tready;
      prev_data = m_axis_tdata;

      case (ready_mode)
        READY_ALWAYS: m_axis_tready <= 1'b1;
        READY_LOW: m_axis_tready <= 1'b0;
        default: begin
          ready_state = ready_state ^ (ready_state << 13);
          ready_state = ready_state ^ (ready_state >> 17);
          ready_state = ready_state ^ (ready_state << 5);
          draw = ready_state % 100;
          m_axis_tready <= (draw < ready_percent);
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Reset sequences

  task automatic reset_all();
    #0.2;
    rst_mod_n = 1'b0;
    hresetn = 1'b0;
    reg_ctrl = 0;
    reg_delay = delay_reset;
    reg_window = 16;
    mod_active = 1'b0;
    wait (mod_clock_started);
    wait_hclk(4);
    h_release_request = 1'b1;
    wait (!h_release_request);
    wait_hclk(2);
  endtask

  task automatic release_mod();
    @(posedge clk_mod);
    mod_release_request = 1'b1;
    wait (!mod_release_request);
  endtask

  // Assert rst_mod_n between edges; a presented word may still complete
  task automatic assert_mod_reset();
    bit known;
    #(mod_period * 0.37);
    if (m_axis_tvalid === 1'b1) begin
      stale_allowed = 1'b1;
      stale_word = reference_word(next_word, known);
      if (!known && !reference_lost) fail("bench: presented word unknown at rst_mod_n (commit in flight)");
      if (!known) stale_word = m_axis_tdata;
      if (m_axis_tdata !== stale_word)
        fail($sformatf("presented word at rst_mod_n: expected word %0d %s, got %s", next_word, hex64(stale_word),
                       hex64(m_axis_tdata)));
    end
    rst_mod_n = 1'b0;
    mod_active = 1'b0;
    note($sformatf("rst_mod_n asserted at driver cycle %0d, word %0d presented: %0b", mod_cycle, next_word, stale_allowed));
  endtask

  // ---------------------------------------------------------------------------
  // Status and calibration checks over AHB

  function automatic logic [31:0] sign_coef(int value);
    return 32'(signed'(value));
  endfunction

  task automatic read_calibration(output logic [31:0] status, output int coef [ELEMENTS]);
    logic [31:0] status_before;
    logic [31:0] data;
    int tries = 0;
    do begin
      ahb_read(REG_STATUS, status_before);
      for (int e = 0; e < ELEMENTS; e++) begin
        ahb_read(REG_COEF + 12'(4 * e), data);
        if (data[31:12] !== {20{data[11]}}) fail($sformatf("COEF[%0d] = 0x%08h is not a sign-extended 12-bit value", e, data));
        coef[e] = int'($signed(data[11:0]));
      end
      ahb_read(REG_STATUS, status);
      tries++;
    end while (status[31:16] != status_before[31:16] && tries < 4);
  endtask

  // Compare WINDOWS and COEF with the predicted loop. The snapshot may show any
  // window from the last commit seen in the output to the last window ended.
  task automatic check_calibration(string when, output int coef [ELEMENTS], output int count);
    logic [31:0] status;
    read_calibration(status, coef);
    count = status[31:16];
    if (prediction_broken) return;
    if (count < commits_resolved || count > windows_predicted) begin
      fail($sformatf("%s: WINDOWS expected %0d to %0d (commits seen in the output to windows ended), got %0d", when,
                     commits_resolved, windows_predicted, count));
      count = windows_predicted;
      return;
    end
    for (int e = 0; e < ELEMENTS; e++)
      if (coef[e] != coef_history[count][e])
        fail($sformatf("%s: COEF[%0d] after window %0d expected %0d, got %0d", when, e, count,
                       coef_history[count][e], coef[e]));
  endtask

  // Wait until the commit of a window has been located in the output
  task automatic wait_commit(int window, int limit_cycles);
    int start = mod_cycle;
    logic [31:0] status;
    while (prediction_broken && mod_cycle - start < limit_cycles) begin
      wait_hclk(200);
      ahb_read(REG_STATUS, status);
      if (status[31:16] >= window) return;
    end
    while (commits_resolved < window && mod_cycle - start < limit_cycles) @(posedge hclk);
    if (commits_resolved < window && !prediction_broken)
      fail($sformatf("window %0d did not end and commit within %0d cycles (%0d windows ended, %0d commits seen)", window,
                     limit_cycles, windows_predicted, commits_resolved));
  endtask

  // ---------------------------------------------------------------------------
  // Cases from the model

  function automatic int count_stim_lines();
    for (int i = 0; i < STIM_MAX; i++) if (stim_mem[i][131]) return i;
    return STIM_MAX;
  endfunction

  function automatic int count_word_lines();
    for (int i = 0; i < WORDS_MAX; i++) if (words_mem[i][64]) return i;
    return WORDS_MAX;
  endfunction

  int case_meta [6];

  task automatic read_meta(string name);
    int file;
    int value;
    file = $fopen({"tests/cases/", name, ".meta"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s: no .meta file", name));
      finish_run();
    end
    for (int i = 0; i < 6; i++) begin
      value = -2;
      void'($fscanf(file, "%d", value));
      case_meta[i] = value;
    end
    $fclose(file);
  endtask

  // Take the design's HB2 length from the workload case
  task automatic set_hb2_taps();
    read_meta("workload");
    if (!legal_hb2_taps(case_meta[3])) begin
      fail($sformatf("workload case gives HB2_TAPS %0d, not one of 47, 51, ..., 79", case_meta[3]));
      finish_run();
    end
    hb2_taps = case_meta[3];
    span = span_cycles(hb2_taps);
    delay_reset = (hb2_taps + 7) / 2;
    reg_delay = delay_reset;
  endtask

  task automatic load_case(string name);
    read_meta(name);
    if (case_meta[3] != hb2_taps) fail($sformatf("case %s assumes HB2_TAPS %0d, the workload case %0d", name, case_meta[3], hb2_taps));
    foreach (stim_mem[i]) stim_mem[i] = {1'b1, 131'd0};
    foreach (words_mem[i]) words_mem[i] = {1'b1, 64'd0};
    $readmemh({"tests/cases/", name, ".stim"}, stim_mem);
    $readmemh({"tests/cases/", name, ".words"}, words_mem);
    stim_lines = count_stim_lines();
    word_lines = count_word_lines();
    if (stim_lines != case_meta[0] || word_lines != case_meta[1] || stim_lines == 0 || word_lines == 0)
      fail($sformatf("case %s: %0d stimulus lines and %0d words read, .meta gives %0d and %0d", name, stim_lines,
                     word_lines, case_meta[0], case_meta[1]));
    note($sformatf("case %s: %0d cycles, %0d words", name, stim_lines, word_lines));
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  `include "lugworm_dec_runs.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("commit_search=%d", commit_search));
    void'($value$plusargs("max_failures=%d", max_failures));
    set_hb2_taps();
    $display("[0 ns] lugworm_dec_tb: run %s, clk_mod period %0.3f ns, HB2_TAPS %0d, DELAY reset value %0d", test_name,
             mod_period, hb2_taps, delay_reset);
    case (test_name)
      "workload": run_workload();
      "calibration": run_calibration();
      "reset_mod": run_reset_mod();
      "reset_h": run_reset_h();
      "backpressure": run_backpressure();
      "ahb": run_ahb();
      "settings": run_settings();
      "frame": run_frame();
      "capture": run_capture();
      "drops_clear": run_drops_clear();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
