// Lugworm-DEC testbench runs

  // Equal-size element errors of both signs, mean zero
  real injected [ELEMENTS] = '{0.25, -0.25, -0.25, 0.25, 0.25, -0.25, 0.25, -0.25,
                               -0.25, 0.25, -0.25, 0.25, 0.25, -0.25, -0.25, 0.25};
  real no_error [ELEMENTS] = '{default: 0.0};

  function automatic real mean_error(real error [ELEMENTS]);
    real total = 0.0;
    foreach (error[e]) total += error[e];
    return total / real'(ELEMENTS);
  endfunction

  // Start a modulator stream; calibration runs use mid-scale with an fs/4 tone
  task automatic use_modulator(real error [ELEMENTS], real tone, real sine, logic [31:0] seed);
    modulator = new(error, seed);
    level_mid = 8.0;
    level_tone = tone;
    level_sine = sine;
    sample_count = 0;
    source = SOURCE_MODULATOR;
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] status;
    ahb_read(REG_STATUS, status);
    if ((status & mask) !== (expected & mask))
      fail($sformatf("STATUS %s: expected 0x%08h under mask 0x%08h, got 0x%08h", what, expected, mask, status));
  endtask

  task automatic check_coef_zero(string when);
    for (int e = 0; e < ELEMENTS; e++) ahb_expect(REG_COEF + 12'(4 * e), 32'd0, $sformatf("COEF[%0d] %s", e, when));
  endtask

  // Count handshakes over a window of clk_mod cycles
  task automatic count_words(int first_cycle, int cycles, output int count);
    wait_cycle(first_cycle);
    handshakes_in_window = 0;
    count_window = 1'b1;
    wait_cycle(first_cycle + cycles);
    count_window = 1'b0;
    count = handshakes_in_window;
  endtask

  // Wait until a number of words of the current stream has arrived
  task automatic wait_words(int words, int limit_cycles);
    int start = mod_cycle;
    while (words_this_epoch < words && mod_cycle - start < limit_cycles) @(posedge hclk);
    if (words_this_epoch < words)
      fail($sformatf("only %0d of %0d words arrived within %0d cycles", words_this_epoch, words, limit_cycles));
  endtask

  // ---------------------------------------------------------------------------
  // Sustained traffic against the model, throughput and latency figures

  // A word written to the FIFO is presented about eight hclk cycles later
  localparam int DRAIN_HCLK = 24;

  task automatic run_workload();
    int count;
    int samples_per_1000;
    int latency;
    int latency_m_axis;
    int impulse_cycle;
    real capture_time;
    watchdog_ns = 400000.0;
    load_case("workload");
    file_mode = 1'b1;
    source = SOURCE_FILE;
    ready_mode = READY_ALWAYS;

    // Modulator output continues the stream after the last line of the case
    use_modulator(no_error, 0.0, 3.0, 32'h5EED_0007);
    source = SOURCE_FILE;
    reset_all();
    release_mod();
    wait_cycle(case_meta[2] + 2);
    if (lock_cycle != case_meta[2]) fail($sformatf("workload: lock at cycle %0d, .meta gives %0d", lock_cycle, case_meta[2]));

    // Steady-state throughput over eight windows of 1000 cycles
    count_words(lock_cycle + 200, 8000, count);
    samples_per_1000 = (4 * count * 1000 + 4000) / 8000;
    note($sformatf("%0d words in 8000 cycles", count));
    $display("FIGURE samples_per_1000_cycles %0d", samples_per_1000);
    if (next_word < word_lines) wait_words(word_lines, 2000);
    note($sformatf("%0d words compared with the model", word_lines));

    // Impulse case after a clk_mod reset
    @(posedge clk_mod);
    assert_mod_reset();
    wait_hclk(20);
    modulator = null;
    load_case("impulse");
    impulse_cycle = case_meta[4];
    latency_word = case_meta[5];
    wait_hclk(10);
    release_mod();
    wait_words(word_lines, 2 * stim_lines + 500);

    // The driver sets the impulse at one edge and the next edge captures it
    capture_time = cycle_time[impulse_cycle % SEL_RING] + mod_period;
    latency_m_axis = int'($ceil((latency_present_time - capture_time) / mod_period - 1.0e-6));
    note($sformatf("impulse captured at %0.3f ns, word %0d presented on m_axis at %0.3f ns", capture_time,
                   latency_word, latency_present_time));
    note($sformatf("%0d impulse words compared with the model", word_lines));

    // Step clk_mod one edge at a time from the capturing edge and let the FIFO
    // drain in each pause, so the centre word shows after the edge that writes it
    note("impulse again, clk_mod stepped from the capturing edge");
    @(posedge clk_mod);
    assert_mod_reset();
    wait_hclk(20);
    load_case("impulse");
    wait_hclk(10);
    release_mod();
    wait (mod_cycle == impulse_cycle + 1);
    mod_clock_hold = 1'b1;
    latency = -1;
    for (int edge_count = 0; edge_count <= 2 * 72 && latency < 0; edge_count++) begin
      mod_clock_hold = 1'b0;
      @(posedge clk_mod);
      mod_clock_hold = 1'b1;
      wait_hclk(DRAIN_HCLK);
      if (next_word > latency_word) latency = edge_count;
    end
    mod_clock_hold = 1'b0;
    if (latency < 0) fail($sformatf("word %0d not written within %0d edges of the impulse", latency_word, 2 * 72));
    else note($sformatf("word %0d reached m_axis after edge %0d from the capturing edge", latency_word, latency));
    wait_words(word_lines, 2 * stim_lines + 500);
    note($sformatf("%0d impulse words compared with the model", word_lines));

    $display("FIGURE latency_cycles %0d", latency);
    $display("FIGURE latency_to_m_axis_cycles %0d", latency_m_axis);
    if (latency > 72) fail($sformatf("latency to the FIFO write %0d cycles, more than 72", latency));
    if (latency_m_axis > 72) fail($sformatf("latency to m_axis %0d cycles, more than 72", latency_m_axis));
    if (latency > latency_m_axis) fail($sformatf("FIFO write after %0d cycles but m_axis after %0d", latency, latency_m_axis));
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite protocol

  task automatic run_ahb();
    int tags [$];
    int tag;
    logic [11:0] error_addr [$];
    logic [2:0] size;
    watchdog_ns = 200000.0;
    source = SOURCE_ZERO;
    frame_first = 1 << 30;
    reset_all();

    // Reset values, clk_mod side still in reset
    note("reset values");
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_expect(REG_CTRL, 32'd0, "CTRL");
    ahb_expect(REG_DELAY, delay_reset, "DELAY");
    ahb_expect(REG_WINDOW, 32'd16, "WINDOW");
    ahb_expect(REG_STATUS, 32'd0, "STATUS");
    check_coef_zero("at reset");
    release_mod();
    wait_mod_cycles(60);
    ahb_expect(REG_STATUS, 32'd0, "STATUS before a strobe");

    // Field widths and clamping
    note("fields and clamping");
    ahb_write(REG_CTRL, 32'hFFFF_FFFF);
    ahb_expect(REG_CTRL, 32'd1, "CTRL after 0xFFFFFFFF");
    ahb_write(REG_CTRL, 32'h0000_0002);
    ahb_expect(REG_CTRL, 32'd0, "CTRL after 2");
    ahb_write(REG_DELAY, 32'h1234_56AB);
    ahb_expect(REG_DELAY, 32'hAB, "DELAY after 0x123456AB");
    ahb_write(REG_DELAY, 32'd0);
    ahb_expect(REG_DELAY, 32'd1, "DELAY after 0");
    ahb_write(REG_DELAY, 32'h100);
    ahb_expect(REG_DELAY, 32'd1, "DELAY after 0x100");
    ahb_write(REG_DELAY, 32'd255);
    ahb_expect(REG_DELAY, 32'd255, "DELAY after 255");
    begin
      int written [10] = '{0, 3, 4, 5, 19, 20, 21, 31, 32'h25, 32'hFFFF_FFF0};
      int expected [10] = '{4, 4, 4, 5, 19, 20, 20, 20, 5, 16};
      for (int i = 0; i < 10; i++) begin
        ahb_write(REG_WINDOW, written[i]);
        ahb_expect(REG_WINDOW, expected[i], $sformatf("WINDOW after %0d", written[i]));
      end
    end

    // Back-to-back transfers, including a read right after a write of the same register
    note("back-to-back transfers");
    tags.delete();
    tags.push_back(ahb_post(1'b1, REG_CTRL, 32'd1));
    tags.push_back(ahb_post(1'b0, REG_CTRL, 32'd0));
    tags.push_back(ahb_post(1'b1, REG_DELAY, 32'd77));
    tags.push_back(ahb_post(1'b0, REG_DELAY, 32'd0));
    tags.push_back(ahb_post(1'b0, REG_ID, 32'd0));
    tags.push_back(ahb_post(1'b1, REG_WINDOW, 32'd9));
    tags.push_back(ahb_post(1'b1, REG_WINDOW, 32'd11));
    tags.push_back(ahb_post(1'b0, REG_WINDOW, 32'd0));
    tags.push_back(ahb_post(1'b0, REG_DELAY, 32'd0));
    tags.push_back(ahb_post(1'b1, REG_DELAY, 32'd99));
    tags.push_back(ahb_post(1'b0, REG_DELAY, 32'd0));
    ahb_wait(tags[tags.size() - 1]);
    check_shape(tags[0], SHAPE_OKAY, "back-to-back write CTRL");
    check_shape(tags[1], SHAPE_READ, "read CTRL after write");
    check_equal(result_rdata[tags[1]], 1, "read CTRL right after writing 1");
    check_shape(tags[2], SHAPE_OKAY, "write DELAY");
    check_equal(result_rdata[tags[3]], 77, "read DELAY right after writing 77");
    check_equal(result_rdata[tags[4]], ID_VALUE, "read ID in a burst");
    check_equal(result_rdata[tags[7]], 11, "read WINDOW after writes of 9 and 11");
    check_equal(result_rdata[tags[8]], 77, "read DELAY before writing 99");
    check_equal(result_rdata[tags[10]], 99, "read DELAY after writing 99");

    // SEQ is treated as NONSEQ
    tag = ahb_post(1'b0, REG_ID, 32'd0, 3'd2, SEQ);
    ahb_wait(tag);
    check_shape(tag, SHAPE_READ, "SEQ read");
    check_equal(result_rdata[tag], ID_VALUE, "SEQ read of ID");

    // IDLE and BUSY give zero-wait OKAY and change nothing
    note("IDLE and BUSY");
    tags.delete();
    tags.push_back(ahb_post(1'b1, REG_CTRL, 32'd0, 3'd2, IDLE));
    tags.push_back(ahb_post(1'b1, REG_DELAY, 32'd5, 3'd2, BUSY));
    tags.push_back(ahb_post(1'b0, REG_CTRL, 32'd0, 3'd2, BUSY));
    tags.push_back(ahb_post(1'b1, 12'h014, 32'd5, 3'd0, IDLE));
    tags.push_back(ahb_post(1'b0, REG_CTRL, 32'd0));
    ahb_wait(tags[4]);
    for (int i = 0; i < 4; i++) check_shape(tags[i], SHAPE_OKAY, $sformatf("IDLE/BUSY transfer %0d", i));
    check_equal(result_rdata[tags[4]], 1, "CTRL after IDLE and BUSY writes");
    ahb_expect(REG_DELAY, 32'd99, "DELAY after a BUSY write");

    // STATUS takes writes in one cycle, and no other register takes their data
    note("STATUS writes");
    tags.delete();
    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'hFFFF_FFFF));
    tags.push_back(ahb_post(1'b0, REG_STATUS, 32'd0));
    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0));
    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'hFFFF_FFFF, 3'd2, SEQ));
    tags.push_back(ahb_post(1'b0, REG_CTRL, 32'd0));
    tags.push_back(ahb_post(1'b0, REG_DELAY, 32'd0));
    tags.push_back(ahb_post(1'b0, REG_WINDOW, 32'd0));
    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0, 3'd2, NONSEQ, 1'b0));
    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0, 3'd2, BUSY));
    tags.push_back(ahb_post(1'b0, REG_STATUS, 32'd0));
    ahb_wait(tags[9]);
    check_shape(tags[0], SHAPE_OKAY, "write STATUS");
    check_shape(tags[1], SHAPE_READ, "read STATUS right after a write");
    check_equal(result_rdata[tags[1]][15:8], 0, "DROPS right after a write with nothing dropped");
    check_shape(tags[2], SHAPE_OKAY, "second write STATUS");
    check_shape(tags[3], SHAPE_OKAY, "SEQ write STATUS");
    check_equal(result_rdata[tags[4]], 1, "CTRL after STATUS writes of 0xFFFFFFFF and 0");
    check_equal(result_rdata[tags[5]], 99, "DELAY after STATUS writes of 0xFFFFFFFF and 0");
    check_equal(result_rdata[tags[6]], 11, "WINDOW after STATUS writes of 0xFFFFFFFF and 0");
    check_shape(tags[8], SHAPE_OKAY, "BUSY write STATUS");
    check_equal(result_rdata[tags[9]][15:8], 0, "DROPS after writes with nothing dropped");
    tag = ahb_post(1'b1, REG_STATUS, 32'd0, 3'd0);
    ahb_wait(tag);
    check_shape(tag, SHAPE_ERROR, "write STATUS with hsize 0");
    wait_mod_cycles(60);
    check_status(32'd2, 32'hFFFF_FFFF, "once the clears are through (CAL_EN set, no strobe)");

    // Transfers that get the two-cycle ERROR
    note("ERROR responses");
    for (int s = 0; s < 8; s++) begin
      if (s == 2) continue;
      size = 3'(s);
      tag = ahb_post(1'b1, REG_CTRL, 32'd0, size);
      ahb_wait(tag);
      check_shape(tag, SHAPE_ERROR, $sformatf("write CTRL with hsize %0d", s));
      tag = ahb_post(1'b0, REG_DELAY, 32'd0, size);
      ahb_wait(tag);
      check_shape(tag, SHAPE_ERROR, $sformatf("read DELAY with hsize %0d", s));
    end
    error_addr = '{12'h005, 12'h006, 12'h007, 12'h00A, 12'h011, 12'h012, 12'h013, 12'h041, 12'h07F,
                   12'h014, 12'h018, 12'h020, 12'h03C, 12'h080, 12'h084, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (error_addr[i]) begin
      tag = ahb_post(1'b1, error_addr[i], 32'h0);
      ahb_wait(tag);
      check_shape(tag, SHAPE_ERROR, $sformatf("write 0x%03h", error_addr[i]));
      tag = ahb_post(1'b0, error_addr[i], 32'h0);
      ahb_wait(tag);
      check_shape(tag, SHAPE_ERROR, $sformatf("read 0x%03h", error_addr[i]));
    end
    error_addr = '{REG_ID, REG_COEF, 12'h044, 12'h07C};
    foreach (error_addr[i]) begin
      tag = ahb_post(1'b1, error_addr[i], 32'hFFFF_FFFF);
      ahb_wait(tag);
      check_shape(tag, SHAPE_ERROR, $sformatf("write to read-only 0x%03h", error_addr[i]));
    end
    ahb_expect(REG_CTRL, 32'd1, "CTRL after refused writes");
    ahb_expect(REG_DELAY, 32'd99, "DELAY after refused writes");
    ahb_expect(REG_ID, ID_VALUE, "ID after a refused write");
    ahb_expect(REG_COEF, 32'd0, "COEF[0] after a refused write");

    // An ERROR followed directly by good transfers
    tags.delete();
    tags.push_back(ahb_post(1'b1, 12'h200, 32'd3));
    tags.push_back(ahb_post(1'b1, REG_WINDOW, 32'd6));
    tags.push_back(ahb_post(1'b0, 12'h201, 32'd0));
    tags.push_back(ahb_post(1'b0, REG_WINDOW, 32'd0));
    ahb_wait(tags[3]);
    check_shape(tags[0], SHAPE_ERROR, "unmapped write in a burst");
    check_shape(tags[1], SHAPE_OKAY, "write after an ERROR");
    check_shape(tags[2], SHAPE_ERROR, "unaligned read in a burst");
    check_shape(tags[3], SHAPE_READ, "read after an ERROR");
    check_equal(result_rdata[tags[3]], 6, "WINDOW written right after an ERROR");

    // Bus ready held low by another slave
    note("ahb_hready low from another slave");
    @(posedge hclk);
    #1;
    tag = ahb_post(1'b1, REG_WINDOW, 32'd7);
    @(posedge hclk);
    #1;
    other_slave_wait = 1'b1;
    ahb_hwdata = 32'hDEAD_BEEF;
    repeat (3) begin
      @(posedge hclk);
      if (ahb_hreadyout !== 1'b1) fail("hreadyout fell while the bus ready was low and no transfer was taken");
      #1;
      ahb_hwdata = ~ahb_hwdata;
    end
    other_slave_wait = 1'b0;
    ahb_wait(tag);
    check_shape(tag, SHAPE_OKAY, "write held by another slave");
    ahb_expect(REG_WINDOW, 32'd7, "WINDOW written after hready was low");
    @(posedge hclk);
    #1;
    tag = ahb_post(1'b0, REG_DELAY, 32'd0);
    @(posedge hclk);
    #1;
    other_slave_wait = 1'b1;
    repeat (2) @(posedge hclk);
    #1;
    other_slave_wait = 1'b0;
    ahb_wait(tag);
    check_shape(tag, SHAPE_READ, "read held by another slave");
    check_equal(result_rdata[tag], 99, "DELAY read after hready was low");

    // Unselected transfers are ignored
    note("ahb_hsel low");
    tags.delete();
    tags.push_back(ahb_post(1'b1, REG_CTRL, 32'd0, 3'd2, NONSEQ, 1'b0));
    tags.push_back(ahb_post(1'b1, REG_DELAY, 32'd3, 3'd2, NONSEQ, 1'b0));
    tags.push_back(ahb_post(1'b1, 12'h800, 32'd3, 3'd2, NONSEQ, 1'b0));
    tags.push_back(ahb_post(1'b0, REG_ID, 32'd0, 3'd2, NONSEQ, 1'b0));
    ahb_wait(tags[3]);
    ahb_expect(REG_CTRL, 32'd1, "CTRL after an unselected write");
    ahb_expect(REG_DELAY, 32'd99, "DELAY after an unselected write");

    // LOCKED after a strobe
    frame_first = mod_cycle + 10;
    wait_cycle(frame_first + 80);
    check_status(32'd1, 32'hFFFF_FF01, "after the locking strobe");
  endtask

  // ---------------------------------------------------------------------------
  // Repeated strobes

  task automatic run_frame();
    int count;
    watchdog_ns = 200000.0;
    use_modulator(no_error, 0.0, 5.0, 32'h5EED_0001);
    frame_first = 200;
    frame_repeat_period = 12;
    frame_repeat_end = 2600;
    frame_repeat2_period = 4;
    frame_repeat2_end = 5000;
    frame_extra = '{5001, 5003, 5010, 5017, 5018, 5100};
    ready_mode = READY_ALWAYS;
    reset_all();
    release_mod();

    // Nothing before the first strobe
    note("before the locking strobe");
    wait_cycle(30);
    check_status(32'd0, 32'hFFFF_FFFF, "before the strobe (cycle 30)");
    wait_cycle(110);
    check_status(32'd0, 32'hFFFF_FFFF, "before the strobe (cycle 110)");
    wait_cycle(150);
    check_status(32'd0, 32'h0000_0001, "before the strobe (cycle 150)");
    if (words_received != 0) fail($sformatf("%0d words before the locking strobe", words_received));
    wait_cycle(frame_first + 100);
    check_status(32'd1, 32'h0000_0001, "after the strobe");
    if (lock_cycle != frame_first) fail($sformatf("bench: lock at %0d", lock_cycle));

    // Throughput while strobes repeat
    count_words(1000, 1000, count);
    note($sformatf("%0d words in 1000 cycles with a strobe every 12 cycles", count));
    if (count < 124 || count > 126) fail($sformatf("strobes every 12 cycles: %0d words in 1000 cycles, expected 125", count));
    count_words(3000, 1000, count);
    note($sformatf("%0d words in 1000 cycles with a strobe every 4 cycles", count));
    if (count < 124 || count > 126) fail($sformatf("strobes every 4 cycles: %0d words in 1000 cycles, expected 125", count));
    wait_cycle(5600);
    wait_words((5600 - frame_first) / 8 - 20, 400);
    note($sformatf("%0d words compared", words_this_epoch));
  endtask

  // ---------------------------------------------------------------------------
  // Random back-pressure and FIFO overflow

  task automatic run_backpressure();
    logic [31:0] status;
    int before_gap;
    int hold_start_word;
    int drops;
    watchdog_ns = 400000.0;
    use_modulator(no_error, 0.0, 5.0, 32'h5EED_0002);
    frame_first = 0;
    reset_all();
    release_mod();

    // Random ready with bursts of low ready shorter than the FIFO
    note("random tready");
    ready_mode = READY_RANDOM;
    for (int burst = 0; burst < 4; burst++) begin
      ready_percent = 20 + 20 * burst;
      wait_mod_cycles(1200);
      ready_mode = READY_LOW;
      wait_hclk(150 + 200 * burst);
      ready_mode = READY_RANDOM;
    end
    wait_mod_cycles(800);
    check_status(32'd1, 32'h0000_FF01, "after random tready");
    if (skipped_total != 0) fail($sformatf("%0d words lost under random tready", skipped_total));

    // Hold tready low until about 100 words are dropped
    note("FIFO full, first overflow");
    ready_mode = READY_LOW;
    wait_hclk(2);
    hold_start_word = next_word;
    wait_mod_cycles((256 + 100) * 8);
    skip_allowed = 1'b1;
    skip_until_gap = 1'b1;
    skip_limit = MAX_SKIP;
    last_skip = 0;
    ready_mode = READY_ALWAYS;
    while (skip_allowed && mod_cycle < lock_cycle + 100000) begin
      before_gap = next_word - hold_start_word;
      @(posedge hclk);
      if (skip_allowed && next_word > hold_start_word + 400) begin
        fail("no gap in the stream after the FIFO overflowed");
        skip_allowed = 1'b0;
      end
    end
    note($sformatf("%0d words kept, gap of %0d words", before_gap, last_skip));
    if (before_gap < 256) fail($sformatf("only %0d words kept with tready low, expected at least 256", before_gap));
    wait_mod_cycles(100);
    ahb_read(REG_STATUS, status);
    drops = status[15:8];
    if (drops != last_skip) fail($sformatf("DROPS reads %0d but %0d words are missing from the stream", drops, last_skip));

    // A second overflow saturates the count
    note("FIFO full, second overflow");
    wait_mod_cycles(400);
    ready_mode = READY_LOW;
    wait_hclk(2);
    hold_start_word = next_word;
    wait_mod_cycles((256 + 300) * 8);
    ahb_read(REG_STATUS, status);
    if (status[15:8] != 255) fail($sformatf("DROPS after more than 255 drops: expected 255, got %0d", status[15:8]));
    skip_allowed = 1'b1;
    skip_until_gap = 1'b1;
    last_skip = 0;
    ready_mode = READY_ALWAYS;
    while (skip_allowed && mod_cycle < lock_cycle + 100000) begin
      before_gap = next_word - hold_start_word;
      @(posedge hclk);
      if (skip_allowed && next_word > hold_start_word + 400) begin
        fail("no gap in the stream after the second overflow");
        skip_allowed = 1'b0;
      end
    end
    note($sformatf("%0d words kept, gap of %0d words", before_gap, last_skip));
    if (before_gap < 256) fail($sformatf("only %0d words kept with tready low, expected at least 256", before_gap));
    if (drops + last_skip < 255) fail($sformatf("second gap of %0d words after %0d drops cannot saturate DROPS", last_skip, drops));
    wait_mod_cycles(200);
    check_status(32'h0000_FF01, 32'h0000_FF01, "DROPS saturated");

    // The stream goes on in whole words
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_mod_cycles(1500);
    ready_mode = READY_ALWAYS;
    wait_mod_cycles(300);
    check_status(32'h0000_FF01, 32'h0000_FF01, "at the end");
    note($sformatf("%0d words received, %0d missing in total", words_received, skipped_total));
  endtask

  // ---------------------------------------------------------------------------
  // FIFO overflow and the DROPS clear

  // Write edge of one word, measured by stepping clk_mod
  int slot_word = -1;
  int slot_edge = -1;

  // Last overflow: first word held back, then the missing words
  int hold_word = 0;
  int gap_first = 0;
  int gap_words = 0;

  typedef struct {
    real accept;
    int value;
    bit may_be_old;
  } drops_read_t;
  drops_read_t drops_reads [$];

  function automatic real read_bound(real write_end);
    return write_end + 25.0 * mod_period + 21.0 * hclk_period;
  endfunction

  // Time of clk_mod edge 'index', the edge at which the driver sets vector 'index'
  function automatic real edge_time(int index);
    if (index < mod_cycle) return cycle_time[index % SEL_RING];
    return cycle_time[(mod_cycle - 1) % SEL_RING] + real'(index - mod_cycle + 1) * mod_period;
  endfunction

  function automatic int write_edge(int word);
    return slot_edge + 8 * (word - slot_word);
  endfunction

  // First drop slot after a time
  function automatic real next_slot_time(real after);
    int index = slot_edge + 8 * ((mod_cycle - 1 - slot_edge) / 8);
    while (edge_time(index) <= after) index += 8;
    return edge_time(index);
  endfunction

  // Words of the last gap dropped at 'first_edge' or later, and no later than 'until_ns'
  function automatic int missing_from(int first_edge, real until_ns = 1.0e30);
    int count = 0;
    for (int k = gap_first; k < gap_first + gap_words; k++)
      if (write_edge(k) >= first_edge && edge_time(write_edge(k)) <= until_ns) count++;
    return (count > 255) ? 255 : count;
  endfunction

  // Step clk_mod one edge at a time with the FIFO empty. The edge after which
  // a new word shows on m_axis is the edge that writes it, and every eighth
  // edge from there is a drop slot once the FIFO is full.
  task automatic find_write_edge();
    int words_before = next_word;
    ready_mode = READY_ALWAYS;
    @(posedge clk_mod);
    mod_clock_hold = 1'b1;
    wait_hclk(DRAIN_HCLK);
    slot_edge = -1;
    for (int step = 0; step < 9 && slot_edge < 0; step++) begin
      words_before = next_word;
      mod_clock_hold = 1'b0;
      @(posedge clk_mod);
      mod_clock_hold = 1'b1;
      wait_hclk(DRAIN_HCLK);
      if (next_word > words_before) begin
        slot_word = next_word - 1;
        slot_edge = mod_cycle - 1;
      end
    end
    mod_clock_hold = 1'b0;
    if (slot_edge < 0) fail("no word written in 9 clk_mod edges with the clock stepped");
    else if (next_word != words_before + 1) fail($sformatf("%0d words written at one clk_mod edge", next_word - words_before));
    else note($sformatf("word %0d written at clk_mod edge %0d (%0d cycles after the lock)", slot_word, slot_edge,
                        slot_edge - lock_cycle));
  endtask

  // Hold tready low until the FIFO is full and about 'drops' words are dropped
  task automatic start_overflow(int drops);
    ready_mode = READY_LOW;
    wait_hclk(2);
    hold_word = next_word;
    drops_reads.delete();
    wait_mod_cycles((256 + drops) * 8);
  endtask

  // Raise tready and find the words missing from the stream
  task automatic end_overflow();
    int idle;
    skip_allowed = 1'b1;
    skip_until_gap = 1'b1;
    skip_limit = MAX_SKIP;
    last_skip = 0;
    ready_mode = READY_ALWAYS;
    while (skip_allowed && next_word <= hold_word + 400) @(posedge hclk);
    if (skip_allowed) begin
      fail("no gap in the stream after the FIFO overflowed");
      skip_allowed = 1'b0;
      skip_until_gap = 1'b0;
      gap_first = next_word;
      gap_words = 0;
      return;
    end
    gap_first = resume_word - last_skip;
    gap_words = last_skip;
    note($sformatf("%0d words kept, words %0d to %0d missing", gap_first - hold_word, gap_first, resume_word - 1));
    if (gap_first - hold_word < 256)
      fail($sformatf("only %0d words kept with tready low, expected at least 256", gap_first - hold_word));

    // Let the words written meanwhile drain, so that the next overflow starts
    // from a nearly empty FIFO
    idle = 0;
    while (idle < 3) begin
      @(posedge hclk);
      idle = (m_axis_tvalid === 1'b1) ? 0 : idle + 1;
    end
  endtask

  task automatic read_drops(output logic [31:0] status, output real accept);
    int tag = ahb_post(1'b0, REG_STATUS, 32'd0);
    ahb_wait(tag);
    check_shape(tag, SHAPE_READ, "read STATUS");
    status = result_rdata[tag];
    accept = accept_time[tag];
  endtask

  // Read STATUS accepted no earlier than a time and keep the count for the check
  task automatic read_drops_from(real not_before, bit may_be_old, output int value);
    logic [31:0] status;
    drops_read_t entry;
    if ($realtime < not_before - hclk_period) #(not_before - hclk_period - $realtime);
    read_drops(status, entry.accept);
    if (entry.accept < not_before) fail($sformatf("bench: STATUS read accepted at %0.1f ns, before %0.1f ns", entry.accept, not_before));
    entry.value = status[15:8];
    entry.may_be_old = may_be_old;
    drops_reads.push_back(entry);
    value = entry.value;
  endtask

  // Whether a read fits a count restarted at a clear edge. The read shows a
  // snapshot no older than the status crossing allows, or the old count.
  function automatic bit read_fits(drops_read_t read, int clear_edge, int old_count);
    int upper = missing_from(clear_edge, read.accept + 2.0 * hclk_period);
    int lower = missing_from(clear_edge, read.accept - 16.0 * (mod_period + hclk_period));
    if (read.value >= lower && read.value <= upper) return 1'b1;
    return read.may_be_old && read.value >= old_count;
  endfunction

  // The count after an overflow must equal the words missing from some clear
  // edge in a time range on, and every read taken since must fit that edge
  function automatic int check_clear(string what, real from_ns, real to_ns, int drops, int old_count);
    int first;
    int last;
    int chosen = -1;
    int fitting = 0;
    bit fits;
    string counts = "";
    string reads = "";
    string slots = "";
    last = mod_cycle - 1;
    while (last > 0 && edge_time(last) > to_ns) last--;
    first = last;
    while (first > 0 && edge_time(first - 1) >= from_ns) first--;
    if (edge_time(first) < from_ns || first > last) begin
      fail($sformatf("bench: %s: no clk_mod edge from %0.1f to %0.1f ns", what, from_ns, to_ns));
      return -1;
    end
    for (int c = first; c <= last; c++) begin
      fits = (missing_from(c) == drops);
      foreach (drops_reads[i]) if (!read_fits(drops_reads[i], c, old_count)) fits = 1'b0;
      counts = {counts, $sformatf(" %0d", missing_from(c))};
      if (fits) begin
        fitting++;
        if (chosen < 0) chosen = c;
        if ((c - slot_edge) % 8 == 0) slots = ", one of them on a drop slot";
      end
    end
    if (fitting == 0) begin
      foreach (drops_reads[i])
        reads = {reads, $sformatf(" %0d (accepted %0.1f ns%s)", drops_reads[i].value, drops_reads[i].accept,
                                  drops_reads[i].may_be_old ? ", may be old" : "")};
      fail($sformatf("%s: DROPS %0d and reads%s fit no clear cycle ending %0.1f to %0.1f ns; words missing from each edge on:%s",
                     what, drops, reads, from_ns, to_ns, counts));
    end else
      note($sformatf("%s: DROPS %0d fits %0d of %0d clear edges, the first at %0.1f ns%s", what, drops, fitting,
                     last - first + 1, edge_time(chosen), slots));
    return chosen;
  endfunction

  // Wait for the hclk edge after which a STATUS write posted at once ends its
  // data phase 'low' to 'high' ns before a drop slot. 'later' counts transfers
  // posted before the one aimed.
  task automatic aim_write(real low, real high, int later, output real write_end);
    real slot;
    forever begin
      @(posedge hclk);
      #1.0;
      write_end = hclk_rise + real'(3 + later) * hclk_period;
      slot = next_slot_time(write_end);
      if (slot - write_end >= low && slot - write_end < high) break;
    end
  endtask

  function automatic void check_write_end(int tag, real expected, string what);
    check_shape(tag, SHAPE_OKAY, what);
    if (result_time[tag] < expected - 0.01 || result_time[tag] > expected + 0.01)
      fail($sformatf("bench: %s ended at %0.1f ns, aimed at %0.1f ns", what, result_time[tag], expected));
  endfunction

  // Read STATUS after an hresetn until the snapshot is back and a read is
  // accepted at 'settle_ns' or later. A read of 0 comes before the first
  // refresh, and the counts shown must follow the allowed ones in order.
  task automatic poll_drops(string what, int allowed [$], real settle_ns, output int value);
    logic [31:0] status;
    real accept;
    int stage = 0;
    int reads = 0;
    bit found;
    value = -1;
    do begin
      wait_hclk(3);
      read_drops(status, accept);
      reads++;
      if (status == 32'd0) continue;
      found = 1'b0;
      for (int i = stage; i < allowed.size() && !found; i++)
        if (status[15:8] == allowed[i]) begin
          stage = i;
          found = 1'b1;
        end
      if (!found) fail($sformatf("%s: STATUS 0x%08h at %0.1f ns, DROPS expected%s from here on", what, status,
                                 accept, count_list(allowed[stage:$])));
      value = status[15:8];
    end while ((accept < settle_ns || status == 32'd0) && reads < 200);
    if (status[0] !== 1'b1) fail($sformatf("%s: STATUS 0x%08h at %0.1f ns, LOCKED expected", what, status, accept));
  endtask

  // ---------------------------------------------------------------------------
  // Settings changed while running

  task automatic run_settings();
    int coef [ELEMENTS];
    int seen;
    bit differs;
    int tag_first;
    int tag_second;
    watchdog_ns = 600000.0;
    use_modulator(injected, 4.0, 0.0, 32'h5EED_0003);
    frame_first = 0;
    ready_mode = READY_ALWAYS;
    reset_all();

    // Clamped writes before the clk_mod side starts
    note("clamped settings");
    write_setting(REG_WINDOW, 2);
    ahb_expect(REG_WINDOW, 32'd4, "WINDOW after writing 2");
    write_setting(REG_DELAY, 0);
    ahb_expect(REG_DELAY, 32'd1, "DELAY after writing 0");
    write_setting(REG_CTRL, 1);
    release_mod();
    shadow_delay = delay_reset;

    // DELAY 1 and windows of 16 samples
    wait_commit(1, 5000);
    check_calibration("window 1, DELAY 1", coef, seen);
    wait_commit(2, 3000);
    check_calibration("window 2, DELAY 1", coef, seen);
    differs = 1'b0;
    for (int w = 1; w <= 2 && w < coef_history.size() && w < shadow_history.size(); w++)
      if (!same_set(coef_history[w], shadow_history[w])) differs = 1'b1;
    if (!differs) fail($sformatf("DELAY 1 against %0d: the predicted coefficients do not differ, so DELAY is not observed", delay_reset));
    if (commit_cycle.size() >= 2) note($sformatf("commits at cycles %0d and %0d", commit_cycle[0], commit_cycle[1]));
    shadow_delay = -1;

    // Window length 32 from the next window
    note("WINDOW 5 while running");
    write_setting(REG_WINDOW, 5);
    wait_commit(3, 3000);
    check_calibration("window 3", coef, seen);
    wait_commit(4, 10000);
    check_calibration("window 4, 32 samples", coef, seen);
    if (!prediction_broken && window_end_sample[3] - window_end_sample[2] != 32 * 64)
      fail($sformatf("bench: windows 3 and 4 end %0d samples apart", window_end_sample[3] - window_end_sample[2]));

    // Commit cycles found in the output follow the window length
    if (!prediction_broken && commit_cycle.size() >= 4) begin
      note($sformatf("commit spacing %0d, %0d and %0d cycles", commit_cycle[1] - commit_cycle[0],
                     commit_cycle[2] - commit_cycle[1], commit_cycle[3] - commit_cycle[2]));
      if (!same_set(coef_history[1], coef_history[2]) && !same_set(coef_history[2], coef_history[3])
          && (commit_cycle[2] - commit_cycle[1] < 2048 - 200 || commit_cycle[2] - commit_cycle[1] > 2048 + 200))
        fail($sformatf("commits of windows 2 and 3 (16 samples) are %0d cycles apart, expected about 2048",
                       commit_cycle[2] - commit_cycle[1]));
      if (!same_set(coef_history[2], coef_history[3]) && !same_set(coef_history[3], coef_history[4])
          && (commit_cycle[3] - commit_cycle[2] < 4096 - 200 || commit_cycle[3] - commit_cycle[2] > 4096 + 200))
        fail($sformatf("commits of windows 3 and 4 (32 samples) are %0d cycles apart, expected about 4096",
                       commit_cycle[3] - commit_cycle[2]));
    end

    // Two DELAY writes in a row, the last one wins
    note("DELAY written twice in a row");
    wait_setting_slot();
    reg_delay = delay_reset;
    tag_first = ahb_post(1'b1, REG_DELAY, 32'd200);
    tag_second = ahb_post(1'b1, REG_DELAY, delay_reset);
    ahb_wait(tag_second);
    check_shape(tag_first, SHAPE_OKAY, "first DELAY write");
    check_shape(tag_second, SHAPE_OKAY, "second DELAY write");
    record_settings(effective_sample());
    ahb_expect(REG_DELAY, delay_reset, "DELAY after writing 200 then the reset value");
    wait_commit(5, 10000);
    check_calibration("window 5, DELAY at its reset value", coef, seen);

    // CAL_EN off in the middle of a window drops it
    note("CAL_EN off and on");
    wait_cycle(mod_cycle + 1000);
    write_setting(REG_CTRL, 0);
    wait_mod_cycles(3 * 4096);
    check_calibration("CAL_EN off", coef, seen);
    if (seen != 5) fail($sformatf("CAL_EN off: WINDOWS %0d, expected 5", seen));
    check_status(32'd1, 32'h0000_0003, "CAL_EN off");
    write_setting(REG_CTRL, 1);
    wait_commit(6, 10000);
    check_calibration("window 6 after CAL_EN on", coef, seen);

    // WINDOW above 20 is stored as 20: the next window never ends here
    note("WINDOW 25");
    write_setting(REG_WINDOW, 25);
    ahb_expect(REG_WINDOW, 32'd20, "WINDOW after writing 25");
    wait_commit(7, 10000);
    check_calibration("window 7", coef, seen);
    wait_mod_cycles(3 * 4096);
    check_calibration("window of 2^20 open", coef, seen);
    check_status(32'h0007_0003, 32'hFFFF_0003, "window of 2^20 open");
  endtask

  // ---------------------------------------------------------------------------
  // rst_mod_n with the domain clocks held

  real hclk_rise = 0.0;

  always @(posedge hclk) hclk_rise = $realtime;

  // Whether hclk is low from a later time on for at least 0.5 ns
  function automatic bit hclk_low_at(real at);
    real phase = at - hclk_rise - hclk_period * $floor((at - hclk_rise) / hclk_period);
    return phase > hclk_period / 2.0 + 0.2 && phase < hclk_period - 0.7;
  endfunction

  // Enter test mode after the edge that ends driver cycle 'cycle' and pulse
  // rst_mod_n with scan_en high and scan_clk low. This is a scan load of no
  // shift cycles, so neither domain gets an edge and registers without a reset
  // keep the value of that edge. Test mode is left in a low phase of both
  // clocks, so the next clk_mod edge is cycle 1 of the new epoch.
  task automatic held_reset_mod(int cycle);
    bit known;
    ready_mode = READY_LOW;
    wait_hclk(4);
    wait (mod_active && mod_cycle == cycle + 1);
    #(mod_period * 0.55);
    capture_mode = 1'b1;
    test_mode = 1'b1;
    #0.2;
    scan_en = 1'b1;
    if (m_axis_tvalid === 1'b1) begin
      stale_allowed = 1'b1;
      stale_word = reference_word(next_word, known);
      if (!known) stale_word = m_axis_tdata;
    end
    #20.0;
    rst_mod_n = 1'b0;
    mod_active = 1'b0;
    note($sformatf("rst_mod_n asserted in test mode after driver cycle %0d, word %0d presented: %0b", cycle, next_word,
                   stale_allowed));
    #40.0;
    rst_mod_n = 1'b1;
    #20.0;

    // Start the epoch at an edge whose low phase meets a low hclk
    forever begin
      @(posedge clk_mod);
      #(mod_period * 0.25);
      if (hclk_low_at($realtime + mod_period * 1.35)) break;
    end
    mod_release_request = 1'b1;
    wait (!mod_release_request);
    #(mod_period * 0.6);
    scan_en = 1'b0;
    #0.1;
    test_mode = 1'b0;
    capture_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // rst_mod_n alone in mid-traffic

  // Release rst_mod_n with a STATUS write taken at the first hclk edge after it
  task automatic release_mod_writing_status();
    int tag;
    real release_time;
    master_enable = 1'b0;
    tag = ahb_post(1'b1, REG_STATUS, 32'hFFFF_FFFF);

    // rst_mod_n rises at the next clk_mod edge; pick one with an hclk edge before it
    forever begin
      @(posedge clk_mod);
      #0.1;
      if (hclk_rise + hclk_period < $realtime + mod_period - 0.1) break;
    end
    mod_release_request = 1'b1;
    master_enable = 1'b1;
    wait (!mod_release_request);
    release_time = $realtime;
    ahb_wait(tag);
    check_shape(tag, SHAPE_OKAY, "STATUS write in the first hclk cycle after rst_mod_n");
    if (accept_time[tag] < release_time || accept_time[tag] > release_time + hclk_period)
      fail($sformatf("bench: STATUS write accepted at %0.1f ns, rst_mod_n released at %0.1f ns", accept_time[tag],
                     release_time));
  endtask

  // Reset values in use from sample 0 of the new epoch
  function automatic void settings_from_reset();
    setting_t entry;
    entry.first_sample = 0;
    entry.cal_en = 0;
    entry.delay = delay_reset;
    entry.window = 16;
    settings.delete();
    settings.push_back(entry);
  endfunction

  // Reset the clk_mod side 'offset' clk_mod cycles after a word is held on
  // m_axis, and write DELAY and WINDOW 4 while it is low. hclk is then stopped
  // from the release to the setting slot of cycle 334, so that the clk_mod side
  // runs on the reset values (CAL_EN 0) over sample 128 and the registers'
  // values arrive before sample 192. A set held from before the reset, with
  // CAL_EN 1 and WINDOW 5, would open the first window at sample 128 with 32
  // samples instead of at sample 192 with 16.
  localparam int STOPPED_UNTIL = 2 * 128 + 78;

  task automatic settings_across_reset_mod(int offset, int delay);
    int coef [ELEMENTS];
    int seen;
    real resume;
    ready_mode = READY_LOW;
    wait_hclk(2);
    while (m_axis_tvalid !== 1'b1) @(posedge hclk);
    wait_mod_cycles(offset);
    assert_mod_reset();
    write_setting(REG_DELAY, delay);
    write_setting(REG_WINDOW, 4);
    ready_mode = READY_ALWAYS;
    wait_hclk(30);
    if (stale_allowed) fail("the word presented at rst_mod_n did not complete");

    // One stretched low phase of hclk from just after the release
    release_mod();
    resume = cycle_time[0] + (real'(STOPPED_UNTIL) + 0.4) * mod_period;
    @(posedge hclk);
    hclk_shift = resume - $realtime - hclk_period;
    settings_from_reset();
    wait_hclk(1);
    note($sformatf("hclk stopped from the release to driver cycle %0d", mod_cycle - 1));
    wait_hclk(4);
    record_settings(effective_sample());

    // A second window of 32 samples keeps the next reset clear of a commit
    write_setting(REG_WINDOW, 5);
    wait_commit(1, 5000);
    check_calibration($sformatf("first window after rst_mod_n with hclk stopped, DELAY %0d written in reset", delay),
                      coef, seen);
    if (prediction_broken)
      fail($sformatf("rst_mod_n %0d cycles after a held word: the first window does not follow the reset values, then CAL_EN 1, DELAY %0d and WINDOW 4 from sample 192",
                     offset, delay));
    else note($sformatf("window 1 opened at sample 192 and committed at cycle %0d", commit_cycle[0]));
  endtask

  task automatic run_reset_mod();
    int coef [ELEMENTS];
    int seen;
    bit differs;
    int held_cycle;
    watchdog_ns = 600000.0;
    use_modulator(injected, 4.0, 0.0, 32'h5EED_0004);
    frame_first = 0;
    frame_extra = '{3, 9};
    ready_mode = READY_ALWAYS;
    reset_all();
    write_setting(REG_CTRL, 1);
    write_setting(REG_DELAY, delay_reset - 2);
    write_setting(REG_WINDOW, 5);
    release_mod();
    shadow_delay = delay_reset;
    wait_commit(1, 7000);
    check_calibration("before rst_mod_n", coef, seen);

    // Hold tready low so that a word is presented, then reset the clk_mod side
    note("rst_mod_n in mid-traffic");
    ready_mode = READY_LOW;
    wait_hclk(90);
    if (m_axis_tvalid !== 1'b1) fail("no word presented before rst_mod_n");
    @(posedge clk_mod);
    assert_mod_reset();

    // The hclk side works while rst_mod_n is low
    ahb_expect(REG_ID, ID_VALUE, "ID during rst_mod_n");
    ahb_expect(REG_CTRL, 32'd1, "CTRL during rst_mod_n");
    ahb_expect(REG_DELAY, delay_reset - 2, "DELAY during rst_mod_n");
    ahb_write(REG_WINDOW, 32'd5);
    ahb_expect(REG_WINDOW, 32'd5, "WINDOW written during rst_mod_n");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    wait_hclk(20);
    ready_mode = READY_ALWAYS;
    wait_hclk(20);
    if (stale_allowed) fail("the word presented at rst_mod_n did not complete");
    wait_hclk(20);

    // Release with a strobe in the first cycle and a STATUS write in the first
    // hclk cycle; later strobes are ignored
    note("release with mod_frame in the first cycle");
    frame_first = 0;
    release_mod_writing_status();
    wait_cycle(120);
    check_status(32'd3, 32'hFFFF_FFFF, "after rst_mod_n, calibration enabled again before the first correlation sample");
    check_coef_zero("after rst_mod_n");
    wait_cycle(2 * 128 + 120);
    check_status(32'd3, 32'hFFFF_FFFF, "after rst_mod_n, first window open");
    if (lock_cycle != 0) fail($sformatf("bench: lock at %0d", lock_cycle));

    // The settings written before the reset still act
    wait_commit(1, 7000);
    check_calibration("first window after rst_mod_n (CAL_EN 1, DELAY 2 below reset, WINDOW 5)", coef, seen);
    differs = coef_history.size() > 1 && shadow_history.size() > 1 && !same_set(coef_history[1], shadow_history[1]);
    if (!differs) fail($sformatf("DELAY %0d against %0d: the predicted coefficients do not differ, so DELAY is not observed",
                                 delay_reset - 2, delay_reset));
    wait_mod_cycles(300);
    note($sformatf("%0d words in the new stream", words_this_epoch));

    // Strobe late after the next reset, so that CAL_EN is back on the clk_mod
    // side before the first output sample
    note("rst_mod_n with both domain clocks held in test mode");
    write_setting(REG_WINDOW, 4);
    frame_first = 100;
    frame_extra.delete();

    // Hold the clocks just after the edge that sums a use-count set (driver cycle
    // lock + 7 modulo 128, from the third aligned interval on). A set flagged
    // valid across the reset would add a sample to the first window.
    held_cycle = lock_cycle + 7 + 128 * ((mod_cycle - lock_cycle + 20) / 128 + 1);
    held_reset_mod(held_cycle);
    wait_hclk(20);
    ready_mode = READY_ALWAYS;
    wait_hclk(20);
    if (stale_allowed) fail("the word presented at the held reset did not complete");
    wait_commit(1, 5000);
    check_calibration("first window after rst_mod_n with the clocks held", coef, seen);
    note($sformatf("%0d words in the stream after the held reset", words_this_epoch));

    // A set is in flight for about half of every 17 clk_mod cycles, so resets
    // 4 cycles apart meet one. The windows of 32 samples keep the resets clear
    // of a commit in flight.
    note("rst_mod_n against a settings transfer, hclk stopped after the release");
    frame_first = 0;
    write_setting(REG_WINDOW, 5);
    wait_commit(2, 5000);
    for (int offset = 0; offset < 20; offset += 4)
      settings_across_reset_mod(offset, (offset % 8 == 0) ? delay_reset + 3 : delay_reset - 2);
  endtask

  // ---------------------------------------------------------------------------
  // hresetn alone in mid-traffic

  // Lose the AHB master's transfers and the stream's words to an hresetn
  task automatic hresetn_lose_words();
    master_enable = 1'b0;
    ahb_queue.delete();
    address_valid = 1'b0;
    data_valid = 1'b0;
    skip_allowed = 1'b1;
    skip_until_gap = 1'b0;
    skip_limit = MAX_SKIP;
    stale_allowed = 1'b0;
  endtask

  // Pulse hresetn with the bus idle: within one cycle, or over some hclk edges
  task automatic pulse_hresetn(int cycles);
    @(posedge hclk);
    #2.0;
    hresetn = 1'b0;
    skip_allowed = 1'b1;
    skip_until_gap = 1'b0;
    skip_limit = MAX_SKIP;
    if (cycles == 0) #2.0;
    else begin
      repeat (cycles) @(posedge hclk);
      #1.0;
    end
    hresetn = 1'b1;
  endtask

  // STATUS write, then hresetn a given time after its data phase ends
  task automatic status_write_then_hresetn(real delay, int low_cycles, output real write_end);
    int tag;
    @(posedge hclk);
    #1.0;
    write_end = hclk_rise + 3.0 * hclk_period;
    tag = ahb_post(1'b1, REG_STATUS, 32'd0);
    #(write_end + delay - $realtime);
    if (!result_time.exists(tag)) fail("bench: STATUS write not ended before hresetn");
    else check_write_end(tag, write_end, "STATUS write before hresetn");
    hresetn = 1'b0;
    hresetn_lose_words();
    note($sformatf("hresetn asserted %0.1f ns after the STATUS write", $realtime - write_end));
    wait_hclk(low_cycles);
    @(posedge hclk);
    h_release_request = 1'b1;
    wait (!h_release_request);
  endtask

  // Reads of STATUS as runs of equal values, for the log
  function automatic string status_runs(logic [31:0] values [$]);
    string text = "";
    int length = 0;
    foreach (values[i]) begin
      length++;
      if (i + 1 < values.size() && values[i + 1] == values[i]) continue;
      text = {text, (text == "") ? "" : ", "};
      text = {text, (values[i] == 32'd0) ? "0" : $sformatf("DROPS %0d", values[i][15:8])};
      text = {text, $sformatf(" x%0d", length)};
      length = 0;
    end
    return text;
  endfunction

  // Overflow the FIFO, write STATUS, and hold hresetn low for 100 hclk cycles
  // from 'delay' after the end of the write. 'lead' hclk cycles before the
  // write move it against the snapshot loop. STATUS is read back to back after
  // the release. The flush stops the drops and no clear is made after it, and
  // a snapshot in flight at hresetn is never taken, so every read shows 0
  // (before the first refresh) or the one count kept since the flush. That
  // count starts at a clear cycle after the write, unless hresetn falls early
  // enough to lose the clear.
  localparam int FLIGHT_READS = 28;

  task automatic clear_then_hresetn(real delay, int lead);
    logic [31:0] status;
    logic [31:0] values [$];
    real accept;
    real write_end;
    real release_time;
    real refresh_bound;
    int tags [$];
    int old_count;
    int new_limit;
    int shown;
    bit may_be_lost;
    bit refreshed;
    string what;
    string problem;
    what = $sformatf("hresetn %0.1f ns after a clear, lead %0d", delay, lead);
    start_overflow(6);
    read_drops(status, accept);
    old_count = status[15:8];

    // Drop slots are 8 clk_mod cycles apart. The new count can take those from
    // the clear cycle to the second clk_mod edge after hresetn, where the
    // clk_mod side sees it.
    new_limit = int'($floor(delay / (8.0 * mod_period))) + 1;
    may_be_lost = delay < 4.0 * mod_period + hclk_period;
    if (old_count <= new_limit)
      fail($sformatf("bench: %s: DROPS %0d before the write, not above the %0d a new count can reach", what, old_count,
                     new_limit));

    wait_hclk(lead);
    status_write_then_hresetn(delay, 100, write_end);
    release_time = $realtime;
    refresh_bound = release_time + 31.0 * hclk_period + 16.0 * mod_period;
    repeat (FLIGHT_READS) tags.push_back(ahb_post(1'b0, REG_STATUS, 32'd0));
    ahb_wait(tags[FLIGHT_READS - 1]);
    if (accept_time[tags[FLIGHT_READS - 1]] < refresh_bound)
      fail($sformatf("bench: %s: last STATUS read at %0.1f ns, before the refresh bound %0.1f ns", what,
                     accept_time[tags[FLIGHT_READS - 1]], refresh_bound));

    // Every read against the count kept since the flush
    shown = -1;
    refreshed = 1'b0;
    problem = "";
    foreach (tags[i]) begin
      check_shape(tags[i], SHAPE_READ, {what, ", STATUS read after the release"});
      status = result_rdata[tags[i]];
      accept = accept_time[tags[i]];
      values.push_back(status);
      if (problem != "") continue;
      if (status == 32'd0) begin
        if (refreshed) problem = $sformatf("STATUS 0 at %0.1f ns, after the first refresh", accept);
        else if (accept >= refresh_bound)
          problem = $sformatf("STATUS still 0 at %0.1f ns, %0.1f ns after the release", accept, accept - release_time);
        continue;
      end
      refreshed = 1'b1;
      if (status[0] !== 1'b1) problem = $sformatf("STATUS 0x%08h at %0.1f ns, LOCKED expected", status, accept);
      else if (status[15:8] > new_limit && !(may_be_lost && status[15:8] >= old_count))
        problem = $sformatf("STATUS 0x%08h at %0.1f ns, DROPS %0d, expected 0 to %0d from a clear cycle after the write (%0d before it)",
                            status, accept, status[15:8], new_limit, old_count);
      else if (shown >= 0 && status[15:8] != shown)
        problem = $sformatf("STATUS 0x%08h at %0.1f ns, DROPS %0d after %0d, expected the one count kept since the flush",
                            status, accept, status[15:8], shown);
      shown = status[15:8];
    end
    if (problem != "") fail($sformatf("%s: %s; reads after the release: %s", what, problem, status_runs(values)));
    else note($sformatf("DROPS %0d before the write, reads after the release: %s", old_count, status_runs(values)));

    // Let the stream resume before the next overflow
    ready_mode = READY_ALWAYS;
    wait_hclk(40);
    if (skip_allowed) fail($sformatf("%s: no word arrived after the release", what));
  endtask

  task automatic run_reset_h();
    int coef [ELEMENTS];
    int seen;
    int tag_write;
    int tag_read;
    int tag_during;
    logic [31:0] status;
    int drops;
    int kept;
    int value;
    int allowed [$];
    real write_end;
    real release_time;
    watchdog_ns = 600000.0;
    use_modulator(injected, 4.0, 0.0, 32'h5EED_0005);
    frame_first = 0;
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    reset_all();
    write_setting(REG_CTRL, 1);
    write_setting(REG_WINDOW, 5);
    release_mod();
    wait_commit(1, 7000);
    check_calibration("before hresetn", coef, seen);

    // Reset the hclk side between two correlation samples
    note("hresetn in mid-traffic");
    wait_setting_slot();
    wait_mod_cycles(2);
    #(hclk_period * 0.3);
    hresetn = 1'b0;
    master_enable = 1'b0;
    ahb_queue.delete();
    address_valid = 1'b0;
    data_valid = 1'b0;
    skip_allowed = 1'b1;
    skip_limit = MAX_SKIP;
    stale_allowed = 1'b0;
    wait_hclk(2);
    master_enable = 1'b1;
    tag_during = ahb_post(1'b1, REG_WINDOW, 32'd9);
    ahb_wait(tag_during);
    check_shape(tag_during, SHAPE_OKAY, "write during hresetn");
    wait_hclk(12);
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during hresetn");

    // Write and read in the first cycle after release
    master_enable = 1'b0;
    wait_hclk(1);
    tag_write = ahb_post(1'b1, REG_DELAY, 32'd40);
    tag_read = ahb_post(1'b0, REG_DELAY, 32'd0);
    wait_setting_slot();
    @(posedge hclk);
    h_release_request = 1'b1;
    wait (!h_release_request);
    reg_ctrl = 0;
    reg_window = 16;
    reg_delay = 40;
    record_settings(effective_sample());
    ahb_wait(tag_read);
    check_shape(tag_write, SHAPE_OKAY, "write in the first cycle after hresetn");
    check_shape(tag_read, SHAPE_READ, "read in the second cycle after hresetn");
    check_equal(result_rdata[tag_read], 40, "DELAY written in the first cycle after hresetn");

    // Registers back at their reset values
    ahb_expect(REG_ID, ID_VALUE, "ID after hresetn");
    ahb_expect(REG_CTRL, 32'd0, "CTRL after hresetn");
    ahb_expect(REG_WINDOW, 32'd16, "WINDOW after hresetn (a write during reset is not taken)");
    wait_hclk(60);
    check_status(32'h0001_0001, 32'hFFFF_FF03, "after hresetn (clk_mod side kept running)");

    // Calibration stopped, coefficients kept, stream resumed
    note("calibration stopped by the default CAL_EN");
    wait_mod_cycles(3 * 4096);
    check_calibration("three windows after hresetn", coef, seen);
    if (seen != 1) fail($sformatf("WINDOWS %0d three windows after hresetn, expected 1", seen));
    check_status(32'h0001_0001, 32'hFFFF_FF03, "three windows after hresetn");
    if (skip_allowed) fail("no word arrived after hresetn");
    note($sformatf("stream resumed after %0d lost words, %0d words in total", last_skip, words_this_epoch));

    // DROPS across hresetn, from an overflow with no clear
    note("hresetn against a clear just sent");
    ready_mode = READY_ALWAYS;
    wait_hclk(20);
    start_overflow(12);
    end_overflow();
    wait_mod_cycles(40);
    ahb_read(REG_STATUS, status);
    drops = status[15:8];
    if (drops != gap_words) fail($sformatf("DROPS reads %0d but %0d words are missing from the stream", drops, gap_words));

    // hresetn 1 ns after the write: the clear may be lost
    status_write_then_hresetn(1.0, 3, write_end);
    allowed = '{drops, 0};
    poll_drops("after hresetn 1 ns after a STATUS write", allowed, write_end + 60.0 * hclk_period, kept);
    note($sformatf("DROPS %0d after the early hresetn (%0d before)", kept, drops));

    // STATUS write in the first cycle after hresetn, sent once the hclk copy
    // of rst_mod_n leaves its hold
    note("STATUS write in the first cycle after hresetn");
    @(posedge hclk);
    #(hclk_period * 0.3);
    hresetn = 1'b0;
    hresetn_lose_words();
    wait_hclk(3);
    tag_write = ahb_post(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    tag_read = ahb_post(1'b0, REG_STATUS, 32'd0);
    @(posedge hclk);
    h_release_request = 1'b1;
    wait (!h_release_request);
    release_time = $realtime;
    ahb_wait(tag_read);
    check_shape(tag_write, SHAPE_OKAY, "STATUS write in the first cycle after hresetn");
    check_shape(tag_read, SHAPE_READ, "STATUS read in the second cycle after hresetn");
    if (result_rdata[tag_read] != 32'd0 && result_rdata[tag_read][15:8] != kept)
      fail($sformatf("STATUS 0x%08h in the second cycle after hresetn, expected 0 or DROPS %0d", result_rdata[tag_read], kept));
    if (accept_time[tag_write] > release_time + 1.5 * hclk_period)
      fail($sformatf("bench: STATUS write accepted at %0.1f ns, hresetn released at %0.1f ns", accept_time[tag_write],
                     release_time));
    allowed = '{kept, 0};
    poll_drops("STATUS write in the first cycle after hresetn", allowed,
               read_bound(release_time + 16.0 * hclk_period), value);
    if (value != 0) fail($sformatf("DROPS %0d once the clear from the first cycle after hresetn is through, expected 0", value));

    // hresetn 4 clk_mod cycles plus 1 hclk cycle after the write: the clear is carried out
    note("hresetn against a clear in flight");
    start_overflow(12);
    end_overflow();
    wait_mod_cycles(40);
    ahb_read(REG_STATUS, status);
    drops = status[15:8];
    if (drops != gap_words) fail($sformatf("DROPS reads %0d but %0d words are missing from the stream", drops, gap_words));
    status_write_then_hresetn(4.0 * mod_period + hclk_period + 0.5, 2, write_end);
    allowed = '{drops, 0};
    poll_drops("after hresetn 4 clk_mod plus 1 hclk cycles after a STATUS write", allowed, read_bound(write_end), value);
    if (value != 0) fail($sformatf("DROPS %0d after the read bound of a STATUS write that hresetn met in flight, expected 0", value));
    wait_hclk(20);
    if (skip_allowed) fail("no word arrived after the last hresetn");

    // Snapshot in flight at hresetn. hresetn falls 2 clk_mod cycles after the
    // write, where the clear may be lost, and then 4 clk_mod cycles plus 1 hclk
    // cycle after it, where the clear is carried out. Two snapshots take about
    // 15 hclk cycles, so leads 4 cycles apart place the write at four points of
    // that loop.
    note("hresetn right after a clear, with the FIFO overflowing");
    for (int lead = 2; lead < 15; lead += 4) clear_then_hresetn(2.0 * mod_period + 0.5, lead);
    for (int lead = 0; lead < 15; lead += 4) clear_then_hresetn(4.0 * mod_period + hclk_period + 0.5, lead);
  endtask

  // ---------------------------------------------------------------------------
  // Calibration loop from known element errors

  localparam int FIRST_WINDOW = 11;
  localparam int CAL_WINDOW = 4;
  localparam int CONVERGE_WINDOWS = 260;
  localparam int LONG_WINDOW = 10;
  localparam int ENERGY_LENGTH_TOP = 25;

  // Bound on |c_e - mean - target| in Q10 LSB: the integrator's deadband at the
  // smallest window gain allowed (0.4) plus the coefficient rounding, the loop
  // settling 1.2% beyond a 0.25-element error, and 1.5 LSB of estimate noise
  localparam real CONVERGE_BOUND = 15.5 / (64.0 * 0.4) + 0.5 + 0.012 * 256.0 + 1.5;

  task automatic run_calibration();
    int coef [ELEMENTS];
    int seen;
    int held [ELEMENTS];
    real target [ELEMENTS];
    real fraction;
    real worst;
    real error_now;
    real coef_mean;
    real error_mean;
    int window;
    int frozen_cycle;
    bit long_written;
    bit long_done;
    string missing;
    watchdog_ns = 1.0e7;
    use_modulator(injected, 4.0, 0.0, 32'h5EED_0006);
    frame_first = 0;
    ready_mode = READY_ALWAYS;
    error_mean = mean_error(injected);
    foreach (target[e]) target[e] = -1024.0 * (injected[e] - error_mean);
    reset_all();
    write_setting(REG_WINDOW, FIRST_WINDOW);
    write_setting(REG_CTRL, 1);
    release_mod();

    // Shorter windows from the second one on
    wait_cycle(lock_cycle + 2 * 128 + 200);
    write_setting(REG_WINDOW, CAL_WINDOW);

    // First window: each step against the injected error
    note($sformatf("first window of %0d samples", 1 << FIRST_WINDOW));
    wait_commit(1, (1 << FIRST_WINDOW) * 128 + 3000);
    check_calibration("first window", coef, seen);
    if (seen != 1) fail($sformatf("first window: WINDOWS reads %0d when the first commit is seen", seen));
    for (int e = 0; e < ELEMENTS; e++) begin
      fraction = real'(coef[e]) / (target[e] / 32.0);
      $display("    element %2d: error %6.3f, target %7.1f, first step %4d, fraction %5.3f", e,
               injected[e], target[e], coef[e], fraction);
      if (fraction < 0.4 || fraction > 1.0)
        fail($sformatf("first window, element %0d: step %0d is %0.3f of (error %0.1f)/32, expected 0.4 to 1.0", e,
                       coef[e], fraction, target[e]));
    end

    // Convergence with short windows
    for (window = 2; window <= CONVERGE_WINDOWS + 1; window++) begin
      wait_commit(window, 6000);
      check_calibration($sformatf("window %0d", window), coef, seen);
      coef_mean = 0.0;
      foreach (coef[e]) coef_mean += real'(coef[e]) / real'(ELEMENTS);
      worst = 0.0;
      foreach (coef[e]) begin
        error_now = real'(coef[e]) - coef_mean - target[e];
        if (error_now < 0.0) error_now = -error_now;
        if (error_now > worst) worst = error_now;
      end
      if (window % 25 == 0 || window == CONVERGE_WINDOWS + 1)
        note($sformatf("window %0d: largest coefficient error %0.2f LSB", window, worst));
    end
    if (worst > CONVERGE_BOUND)
      fail($sformatf("after %0d windows the largest coefficient error is %0.2f LSB, bound %0.2f LSB",
                     CONVERGE_WINDOWS + 1, worst, CONVERGE_BOUND));
    foreach (coef[e])
      $display("    element %2d: coefficient %5d, relative %8.2f, target %7.1f", e, coef[e], real'(coef[e]) - coef_mean, target[e]);

    // Disable in the middle of a window: once the last ended window has committed, nothing moves
    note("CAL_EN off after convergence");
    wait_cycle(mod_cycle + 700);
    write_setting(REG_CTRL, 0);
    wait_mod_cycles(2 * (1 << CAL_WINDOW) * 128);
    check_calibration("CAL_EN off", held, seen);
    if (!prediction_broken && (seen != windows_predicted || commits_resolved != windows_predicted))
      fail($sformatf("CAL_EN off: WINDOWS %0d, %0d windows ended, %0d commits seen", seen, windows_predicted, commits_resolved));
    window = seen;
    wait_mod_cycles(3 * (1 << CAL_WINDOW) * 128);
    check_calibration("CAL_EN off, three windows later", coef, seen);
    if (seen != window) fail($sformatf("WINDOWS moved from %0d to %0d with CAL_EN off", window, seen));
    check_status(32'd1, 32'h0000_0003, "CAL_EN off");
    foreach (coef[e]) if (coef[e] != held[e]) fail($sformatf("COEF[%0d] moved from %0d to %0d with CAL_EN off", e, held[e], coef[e]));

    // Enable again: a fresh window and no jump
    note("CAL_EN on again");
    write_setting(REG_CTRL, 1);
    window = seen + 1;
    wait_commit(window, 6000);
    check_calibration("first window after CAL_EN on again", coef, seen);
    foreach (coef[e])
      if (coef[e] - held[e] > 2 || held[e] - coef[e] > 2)
        fail($sformatf("COEF[%0d] jumped from %0d to %0d in the first window after CAL_EN on again", e, held[e], coef[e]));
    wait_commit(window + 1, 6000);
    check_calibration("second window after CAL_EN on again", coef, seen);

    // Energy range from a fresh loop: designed use counts give E_e of every bit
    // length from 1 to 25 in windows of 16 and 1024 samples, and a frozen element
    note("energies of 1 to 25 bits after rst_mod_n");
    @(posedge clk_mod);
    assert_mod_reset();
    wait_hclk(40);
    if (stale_allowed) fail("the word presented at rst_mod_n did not complete");
    source = SOURCE_PATTERN;
    pattern_delay = reg_delay;
    frame_first = 0;
    release_mod();
    frozen_cycle = 128 * (pattern_first + PATTERN_DESIGNS * pattern_hold) - pattern_delay;

    // Windows of 16 samples through the short designs, then one of 1024 in the frozen design
    window = 0;
    long_written = 1'b0;
    long_done = 1'b0;
    while (!long_done && !prediction_broken && window < 64) begin
      window++;
      if (!long_written && mod_cycle > lock_cycle + frozen_cycle) begin
        write_setting(REG_WINDOW, LONG_WINDOW);
        long_written = 1'b1;
      end
      wait_commit(window, long_written ? (1 << LONG_WINDOW) * 128 + 6000 : 6000);
      check_calibration($sformatf("energy window %0d", window), coef, seen);
      long_done = window >= 2 && window_end_sample[window - 1] - window_end_sample[window - 2] == (64 << LONG_WINDOW);
    end
    if (!long_done) fail($sformatf("energy range: no window of %0d samples ended", 1 << LONG_WINDOW));
    note($sformatf("%0d windows, the last of %0d samples with element 0 frozen", window, 1 << LONG_WINDOW));

    // Every bit length and the freeze must have reached a coefficient
    missing = "";
    for (int length = 1; length <= ENERGY_LENGTH_TOP; length++)
      if (!length_shown[length]) missing = {missing, $sformatf(" %0d", length)};
    if (missing != "") fail({"bench: no window showed E_e of these bit lengths in a coefficient:", missing});
    if (!freeze_shown) fail("bench: no window showed a frozen element in a coefficient");
  endtask

  // ---------------------------------------------------------------------------
  // Scan capture in test mode with scan_clk held low

  // scan_en stays low for four scan_clk periods (160 ns). The controllers need
  // 105 ns from its fall to the end of the hclk pulses, six clk_mod and six hclk
  // cycles with the synchroniser phase. Without a shift the protocol sets no
  // high time, so 200 ns is used, which lets both controllers see scan_en high
  // and re-arm (three cycles of each clock) with margin.
  localparam real CAPTURE_LOW_NS = 160.0;
  localparam real CAPTURE_HIGH_NS = 200.0;

  // A clk_mod status change is seen within 16 clk_mod plus 16 hclk cycles, which
  // eight captures give, and the reading capture adds one. CAL_RUNNING crosses
  // twice, so it gets twice the bound.
  localparam int STATUS_CAPTURES = 9;
  localparam int CAPTURE_REPEATS = 6;
  localparam int DATAPATH_CAPTURES = 64;
  localparam int DATAPATH_STROBE = 3;

  logic [31:0] phase_state = 32'h3C6E_F372;
  int capture_count = 0;
  logic cap_ready;
  logic cap_resp;
  logic [31:0] cap_rdata;
  logic cap_valid;
  logic [63:0] cap_data;
  // Vector held over each capture since rst_mod_n was released
  logic [127:0] capture_vectors [$];
  logic [127:0] held_sel = '0;
  bit swap_sel = 1'b0;

  // Change mod_sel between the clk_mod edges on purpose: the held vector is on
  // the bus at each rising edge and its inverse at each falling edge, so a
  // capture pulse that starts on the wrong edge takes a different vector.
  always @(posedge clk_mod) begin
    if (swap_sel) begin
      #1.0;
      mod_sel = ~held_sel;
    end
  end

  always @(negedge clk_mod) begin
    if (swap_sel) begin
      #1.0;
      mod_sel = held_sel;
    end
  end

  function automatic void sample_ports(output logic ready, output logic resp, output logic [31:0] rdata,
                                       output logic valid, output logic [63:0] data);
    ready = ahb_hreadyout;
    resp = ahb_hresp;
    rdata = ahb_hrdata;
    valid = m_axis_tvalid;
    data = m_axis_tdata;
  endfunction

  // One capture with the bus, mod_sel and mod_frame held. The ports are sampled
  // right after scan_en rises and again at the end of its high time, so that a
  // pulse while scan_en is high shows as a change.
  task automatic capture(logic sel, logic [1:0] trans, logic write, logic [11:0] addr, logic [31:0] wdata,
                         logic frame = 1'b0);
    logic ready;
    logic resp;
    logic [31:0] rdata;
    logic valid;
    logic [63:0] data;
    real skew;
    ahb_hsel = sel;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_haddr = addr;
    ahb_hwdata = wdata;
    ahb_hsize = 3'd2;
    mod_frame = frame;
    if (rst_mod_n) capture_vectors.push_back(swap_sel ? held_sel : mod_sel);

    // Lower scan_en at a phase that moves against both clocks
    phase_state = phase_state ^ (phase_state << 13);
    phase_state = phase_state ^ (phase_state >> 17);
    phase_state = phase_state ^ (phase_state << 5);
    skew = real'(phase_state % 300) / 10.0;
    #(skew);
    scan_en = 1'b0;
    #(CAPTURE_LOW_NS);
    scan_en = 1'b1;
    capture_count++;
    #1.0;
    sample_ports(cap_ready, cap_resp, cap_rdata, cap_valid, cap_data);
    #(CAPTURE_HIGH_NS);
    sample_ports(ready, resp, rdata, valid, data);
    if ({ready, resp, rdata, valid, data} !== {cap_ready, cap_resp, cap_rdata, cap_valid, cap_data})
      fail($sformatf("capture %0d: outputs changed while scan_en was high (hreadyout %b->%b, hresp %b->%b, tvalid %b->%b)",
                     capture_count, cap_ready, ready, cap_resp, resp, cap_valid, valid));
  endtask

  task automatic capture_idle(string what);
    capture(1'b0, IDLE, 1'b0, 12'h000, ahb_hwdata);
    if (cap_ready !== 1'b1 || cap_resp !== 1'b0)
      fail($sformatf("capture %0d, %s: hreadyout %b and hresp %b, expected 1 and 0", capture_count, what, cap_ready, cap_resp));
  endtask

  // Read held over one capture: the first hclk pulse takes the address phase, the
  // second ends the wait state. One pulse leaves hreadyout low, and a third would
  // start the read again and pull it low.
  task automatic capture_read(logic [11:0] addr, output logic [31:0] data, input logic frame = 1'b0);
    capture(1'b1, NONSEQ, 1'b0, addr, ahb_hwdata, frame);
    data = cap_rdata;
    if (cap_ready !== 1'b1 || cap_resp !== 1'b0)
      fail($sformatf("capture %0d, read 0x%03h: hreadyout %b and hresp %b after the capture, expected 1 and 0",
                     capture_count, addr, cap_ready, cap_resp));
  endtask

  task automatic capture_expect(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    capture_read(addr, data);
    if (data !== expected)
      fail($sformatf("capture %0d, read %s: expected 0x%08h, got 0x%08h", capture_count, what, expected, data));
  endtask

  // Write held over one capture: the second pulse ends its data phase and takes
  // the same write again, which the next capture completes with the same data
  task automatic capture_write(logic [11:0] addr, logic [31:0] data);
    capture(1'b1, NONSEQ, 1'b1, addr, data);
    if (cap_ready !== 1'b1 || cap_resp !== 1'b0)
      fail($sformatf("capture %0d, write 0x%03h: hreadyout %b and hresp %b, expected 1 and 0", capture_count, addr,
                     cap_ready, cap_resp));
  endtask

  // Both resets while scan_en is high; in test mode they act directly
  task automatic capture_reset();
    #3.3;
    rst_mod_n = 1'b0;
    hresetn = 1'b0;
    #40.0;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || m_axis_tvalid !== 1'b0)
      fail($sformatf("in reset: hreadyout %b, hresp %b, tvalid %b, expected 1, 0 and 0", ahb_hreadyout, ahb_hresp,
                     m_axis_tvalid));
    hresetn = 1'b1;
    #7.7;
    rst_mod_n = 1'b1;
    #40.0;
    capture_vectors.delete();
  endtask

  // Captures reading STATUS until a bit is set
  task automatic captures_until(int bit_index, string what, output int count);
    logic [31:0] status;
    count = 0;
    do begin
      capture_read(REG_STATUS, status);
      count++;
    end while (!status[bit_index] && count < 4 * STATUS_CAPTURES);
    if (!status[bit_index]) fail($sformatf("%s: STATUS bit %0d still 0 after %0d captures", what, bit_index, count));
  endtask

  function automatic string count_list(int counts [$]);
    string text = "";
    foreach (counts[i]) text = {text, $sformatf(" %0d", counts[i])};
    return text;
  endfunction

  task automatic run_capture();
    logic [31:0] status;
    int lock_count [$];
    int running_count [$];
    int first_seen [$];
    int count;
    watchdog_ns = 400000.0;
    capture_mode = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    m_axis_tready = 1'b0;
    mod_sel = '0;
    mod_frame = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = IDLE;

    // Reset before the first clock edge, so that no register is clocked with scan_en high
    #0.2;
    rst_mod_n = 1'b0;
    hresetn = 1'b0;
    wait (mod_clock_started);
    capture_reset();

    // Bus transfers, each held over one capture
    note("AHB transfers held over single captures");
    capture_idle("idle bus");
    capture_expect(REG_ID, ID_VALUE, "ID");
    capture_expect(REG_DELAY, delay_reset, "DELAY");
    capture_expect(REG_WINDOW, 32'd16, "WINDOW");
    capture_expect(REG_ID, ID_VALUE, "ID again");
    capture_expect(REG_CTRL, 32'd0, "CTRL");
    capture_expect(REG_STATUS, 32'd0, "STATUS");
    capture_write(REG_DELAY, 32'h5A);
    capture_expect(REG_DELAY, 32'h5A, "DELAY written in the previous capture");
    capture_write(REG_WINDOW, 32'd7);
    capture_expect(REG_WINDOW, 32'd7, "WINDOW written in the previous capture");
    capture_expect(REG_DELAY, 32'h5A, "DELAY after writing WINDOW");

    // ERROR: both cycles of the response fall in one capture
    capture(1'b1, NONSEQ, 1'b1, REG_ID, 32'hFFFF_FFFF);
    if (cap_ready !== 1'b1 || cap_resp !== 1'b1)
      fail($sformatf("capture %0d, write to ID: hreadyout %b and hresp %b, expected the second ERROR cycle (1 and 1)",
                     capture_count, cap_ready, cap_resp));
    capture(1'b1, IDLE, 1'b0, REG_ID, 32'h0);
    if (cap_ready !== 1'b1 || cap_resp !== 1'b0)
      fail($sformatf("capture %0d, IDLE after ERROR: hreadyout %b and hresp %b, expected 1 and 0", capture_count,
                     cap_ready, cap_resp));
    capture_expect(REG_ID, ID_VALUE, "ID after a refused write");

    // hresetn held low over a capture: no transfer, registers back at reset values
    note("hresetn low over a capture");
    #5.0;
    hresetn = 1'b0;
    capture(1'b1, NONSEQ, 1'b1, REG_CTRL, 32'd1);
    if (cap_ready !== 1'b1 || cap_resp !== 1'b0)
      fail($sformatf("capture %0d with hresetn low: hreadyout %b and hresp %b, expected 1 and 0", capture_count,
                     cap_ready, cap_resp));
    hresetn = 1'b1;
    capture_expect(REG_DELAY, delay_reset, "DELAY after hresetn in test mode");
    capture_expect(REG_WINDOW, 32'd16, "WINDOW after hresetn in test mode");
    capture_expect(REG_CTRL, 32'd0, "CTRL after a write with hresetn low");

    // Status crossing from reset, at other phases each time: the count of
    // captures is fixed because each domain gets its pulses in a fixed order
    note("LOCKED and CAL_RUNNING through the crossings");
    for (int repeat_index = 0; repeat_index < CAPTURE_REPEATS; repeat_index++) begin
      capture_reset();
      capture_expect(REG_STATUS, 32'd0, "STATUS after both resets");
      capture_expect(REG_STATUS, 32'd0, "STATUS before the strobe");
      capture_read(REG_STATUS, status, 1'b1);
      captures_until(0, "LOCKED after the strobe", count);
      lock_count.push_back(count);
      capture_expect(REG_STATUS, 32'd1, "STATUS after lock");
      capture_write(REG_CTRL, 32'd1);
      captures_until(1, "CAL_RUNNING after CAL_EN", count);
      running_count.push_back(count);
      capture_expect(REG_STATUS, 32'd3, "STATUS with CAL_EN");
    end
    note($sformatf("LOCKED read in capture%s after the strobe, CAL_RUNNING in capture%s after the write",
                   count_list(lock_count), count_list(running_count)));
    foreach (lock_count[i]) begin
      if (lock_count[i] != lock_count[0] || running_count[i] != running_count[0]) begin
        fail($sformatf("status crossing depends on the capture phase: LOCKED after%s captures, CAL_RUNNING after%s",
                       count_list(lock_count), count_list(running_count)));
        break;
      end
      if (lock_count[i] > STATUS_CAPTURES || running_count[i] > 2 * STATUS_CAPTURES) begin
        fail($sformatf("status crossing: LOCKED after %0d captures (at most %0d), CAL_RUNNING after %0d (at most %0d)",
                       lock_count[i], STATUS_CAPTURES, running_count[i], 2 * STATUS_CAPTURES));
        break;
      end
    end

    // A strobe while rst_mod_n is low is ignored
    note("mod_frame with rst_mod_n low");
    capture_reset();
    #5.0;
    rst_mod_n = 1'b0;
    capture_read(REG_STATUS, status, 1'b1);
    rst_mod_n = 1'b1;
    repeat (lock_count[0] + 2) capture_expect(REG_STATUS, 32'd0, "STATUS after a strobe in rst_mod_n");

    // Datapath: each capture gives the clk_mod domain two cycles of the held
    // vector, and the words leave through the FIFO one at a time
    for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
      note($sformatf("datapath over %0d captures", DATAPATH_CAPTURES));
      capture_reset();
      capture_datapath(count);
      first_seen.push_back(count);
    end
    if (first_seen[0] != first_seen[1])
      fail($sformatf("first word after %0d captures in one run and %0d in the other", first_seen[0], first_seen[1]));
  endtask

  // Random vectors, a strobe, and the words checked against the reference. A
  // word seen after a capture is taken with tready high over the next one, at
  // its first hclk pulse. Words are written four captures apart, so no second
  // word is presented in time for the second pulse.
  task automatic capture_datapath(output int first_word);
    RefStream stream;
    CoefTable zero_table;
    coef_set_t zero;
    logic [63:0] words [$];
    logic [63:0] expected;
    logic [31:0] status;
    logic held_valid;
    logic [63:0] held_data;
    int outputs [int];
    int index;
    first_word = -1;
    held_valid = 1'b0;
    m_axis_tready = 1'b0;
    swap_sel = 1'b1;
    for (int k = 0; k < DATAPATH_CAPTURES; k++) begin
      held_sel = {noise(), noise(), noise(), noise()};
      mod_sel = held_sel;
      m_axis_tready = held_valid;
      capture_read(REG_STATUS, status, k == DATAPATH_STROBE);
      if (m_axis_tready) words.push_back(held_data);
      else if (held_valid && (cap_valid !== 1'b1 || cap_data !== held_data))
        fail($sformatf("capture %0d: presented word %s changed without a handshake", capture_count, hex64(held_data)));
      if (cap_valid === 1'b1 && first_word < 0) first_word = k;
      held_valid = (cap_valid === 1'b1);
      held_data = cap_data;
      if (k > DATAPATH_STROBE + STATUS_CAPTURES && status[15:0] !== 16'h0001)
        fail($sformatf("capture %0d: STATUS 0x%08h, expected LOCKED and no drops", capture_count, status));
    end
    swap_sel = 1'b0;
    m_axis_tready = 1'b0;

    // Two cycles of each captured vector through the reference chain
    foreach (zero[e]) zero[e] = 0;
    zero_table = new(zero);
    stream = new(2 * DATAPATH_STROBE, hb2_taps);
    foreach (capture_vectors[k])
      repeat (2) begin
        stream.step(capture_vectors[k], zero_table);
        if (stream.has_output) outputs[stream.output_index] = stream.output_value;
      end
    note($sformatf("%0d words, the first presented after capture %0d", words.size(), first_word));
    if (words.size() < 6) fail($sformatf("only %0d words in %0d captures", words.size(), DATAPATH_CAPTURES));
    foreach (words[w]) begin
      expected = '0;
      for (int lane = 0; lane < 4; lane++) begin
        index = 4 * w + lane;
        if (!outputs.exists(index)) fail($sformatf("bench: no reference sample %0d", index));
        else expected[16 * lane +: 16] = outputs[index][15:0];
      end
      if (words[w] !== expected) fail($sformatf("capture datapath word %0d: expected %s, got %s", w, hex64(expected),
                                               hex64(words[w])));
    end
  endtask

  // ---------------------------------------------------------------------------
  // DROPS cleared by STATUS writes while the FIFO overflows

  // One overflow with a STATUS write and a read right after it, aimed so that
  // a drop slot falls 'low' to 'high' ns after the end of the write
  task automatic clear_in_overflow(string what, real low, real high, int drops_after, output int drops);
    logic [31:0] status;
    real accept;
    real write_end;
    int old_count;
    int value;
    int tag_write;
    int tag_read;
    drops_read_t right_after;
    note(what);
    start_overflow(12);
    read_drops(status, accept);
    old_count = status[15:8];
    if (old_count == 0) fail($sformatf("%s: DROPS 0 with the FIFO full", what));

    aim_write(low, high, 0, write_end);
    tag_write = ahb_post(1'b1, REG_STATUS, 32'hFFFF_FFFF);
    tag_read = ahb_post(1'b0, REG_STATUS, 32'd0);
    ahb_wait(tag_read);
    check_write_end(tag_write, write_end, {what, ", STATUS write"});
    check_shape(tag_read, SHAPE_READ, {what, ", read right after the write"});
    right_after.accept = accept_time[tag_read];
    right_after.value = result_rdata[tag_read][15:8];
    right_after.may_be_old = 1'b1;
    drops_reads.push_back(right_after);
    note($sformatf("DROPS %0d before the write, %0d in the read right after it", old_count, result_rdata[tag_read][15:8]));

    // The read bound: from here on the new count shows
    read_drops_from(read_bound(write_end), 1'b0, value);
    note($sformatf("DROPS %0d at the read bound", value));
    wait_mod_cycles(8 * drops_after);
    if (drops_after > 255) begin
      read_drops_from($realtime, 1'b0, value);
      if (value != 255) fail($sformatf("%s: DROPS %0d after more than 255 drops since the clear, expected 255", what, value));
    end

    end_overflow();
    wait_mod_cycles(40);
    read_drops(status, accept);
    drops = status[15:8];
    void'(check_clear(what, write_end + 3.0 * mod_period, write_end + 4.0 * mod_period + hclk_period, drops, old_count));
  endtask

  task automatic run_drops_clear();
    logic [31:0] status;
    real accept;
    real write_end;
    real last_end;
    int tags [$];
    int drops;
    int value;
    int old_count;
    int allowed [$];
    watchdog_ns = 400000.0;
    use_modulator(no_error, 0.0, 5.0, 32'h5EED_0008);
    frame_first = 0;
    ready_mode = READY_ALWAYS;
    reset_all();
    release_mod();
    wait_cycle(300);

    // A clear with nothing dropped leaves 0
    note("STATUS write with nothing dropped");
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    wait_mod_cycles(60);
    check_status(32'd1, 32'h0000_FF01, "after a STATUS write with nothing dropped");
    find_write_edge();
    wait_mod_cycles(40);

    // Clear windows between two drop slots and around one, at two phases of
    // hclk against clk_mod, as the clear cycle can end at any edge of its window
    clear_in_overflow("clear between drop slots", 45.0, 55.0, 12, drops);
    clear_in_overflow("clear meeting a drop slot", 24.0, 34.0, 12, drops);
    hclk_shift = 5.0;
    wait_hclk(2);
    clear_in_overflow("clear meeting a drop slot, hclk moved by 5 ns", 24.0, 34.0, 12, drops);

    // Back-to-back writes, then one more after a drop slot that only the first clears could count
    note("back-to-back STATUS writes");
    start_overflow(12);
    read_drops(status, accept);
    old_count = status[15:8];
    aim_write(45.0, 55.0, 1, write_end);
    tags.delete();
    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0));
    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0));
    repeat (5) tags.push_back(ahb_post(1'b0, REG_ID, 32'd0, 3'd2, IDLE));
    tags.push_back(ahb_post(1'b1, REG_STATUS, 32'd0));
    ahb_wait(tags[7]);
    check_write_end(tags[1], write_end, "second of two back-to-back STATUS writes");
    check_shape(tags[0], SHAPE_OKAY, "first of two back-to-back STATUS writes");
    check_shape(tags[7], SHAPE_OKAY, "STATUS write six cycles later");
    last_end = result_time[tags[7]];
    read_drops_from(read_bound(last_end), 1'b0, value);
    wait_mod_cycles(8 * 12);
    end_overflow();
    wait_mod_cycles(40);
    read_drops(status, accept);
    drops = status[15:8];
    void'(check_clear("back-to-back STATUS writes", last_end + 0.1, drops_reads[0].accept, drops, old_count));

    // Short hresetn pulses leave the count alone
    note($sformatf("hresetn pulses with DROPS at %0d", drops));
    if (drops == 0) fail("bench: DROPS 0 before the hresetn pulses");
    pulse_hresetn(0);
    wait_hclk(30);
    pulse_hresetn(1);
    wait_hclk(30);
    pulse_hresetn(3);
    allowed = '{drops};
    poll_drops("after hresetn pulses", allowed, $realtime + 60.0 * hclk_period, value);
    wait_hclk(20);
    if (skip_allowed) fail("no word arrived after the hresetn pulses");

    // A clear, then saturation
    clear_in_overflow("saturation after a clear", 45.0, 55.0, 270, drops);
    if (drops != 255) fail($sformatf("DROPS %0d after the saturating overflow, expected 255", drops));
  endtask
