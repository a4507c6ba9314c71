`timescale 1ns/1ps
// Clock controller pulse test

module occ_pulse_tb;

    // Probe points, overridden for a netlist
`ifndef MOD_CLK_PROBE
`define MOD_CLK_PROBE dut.u_occ_mod.clk_out
`endif
`ifndef H_CLK_PROBE
`define H_CLK_PROBE dut.u_occ_h.clk_out
`endif

    // Test settings
    real    mod_period = 7.5;
    real    h_period = 10.0;
    real    scan_period = 40.0;
    real    tolerance = 0.0;
    real    probe_delay_max = 5.0;
    real    capture_window = 300.0;
    integer captures = 20;
    integer seed = 1;
    integer seed_given;

    // One simulator time step, so exact half periods compare equal
    real    resolution = 0.001;

    // Design ports
    reg          clk_mod = 1'b0;
    reg          rst_mod_n = 1'b0;
    reg          hclk = 1'b0;
    reg          hresetn = 1'b0;
    reg          scan_clk = 1'b0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    wire [63:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [15:0]  scan_out;

    lugworm_dec dut (
        .clk_mod      (clk_mod),
        .rst_mod_n    (rst_mod_n),
        .mod_sel      (128'd0),
        .mod_frame    (1'b0),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .m_axis_tdata (m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(1'b1),
        .ahb_hsel     (1'b0),
        .ahb_haddr    (12'd0),
        .ahb_htrans   (2'd0),
        .ahb_hwrite   (1'b0),
        .ahb_hsize    (3'd2),
        .ahb_hwdata   (32'd0),
        .ahb_hready   (1'b1),
        .ahb_hrdata   (ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp    (ahb_hresp),
        .scan_clk     (scan_clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    wire mod_probe = `MOD_CLK_PROBE ;
    wire h_probe = `H_CLK_PROBE ;

    // Free-running functional clocks
    initial begin
        #(1.3);
        forever begin
            clk_mod = 1'b1;
            #(mod_period / 2.0);
            clk_mod = 1'b0;
            #(mod_period / 2.0);
        end
    end

    initial begin
        #(4.1);
        forever begin
            hclk = 1'b1;
            #(h_period / 2.0);
            hclk = 1'b0;
            #(h_period / 2.0);
        end
    end

    // Phase of the test
    localparam FUNC = 0;
    localparam SHIFT = 1;
    localparam CAPTURE = 2;
    integer phase = FUNC;
    integer errors = 0;

    task fail(input [8*200-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("  ERROR at %0.3f ns: %0s", $realtime, message);
        end
    endtask

    real last_scan_rise = -1000.0;
    always @(posedge scan_clk)
        last_scan_rise = $realtime;

    // Recent edges of the functional clocks
    // The pulse checks look these up after each window, so the order of
    // events within a time step cannot hide a clock edge from them.
    localparam HISTORY = 128;
    real    mod_clk_rises [0:HISTORY-1];
    real    mod_clk_falls [0:HISTORY-1];
    real    h_clk_rises [0:HISTORY-1];
    real    h_clk_falls [0:HISTORY-1];
    integer mod_clk_rise_count = 0;
    integer mod_clk_fall_count = 0;
    integer h_clk_rise_count = 0;
    integer h_clk_fall_count = 0;

    always @(posedge clk_mod) begin
        mod_clk_rises[mod_clk_rise_count % HISTORY] = $realtime;
        mod_clk_rise_count = mod_clk_rise_count + 1;
    end

    always @(negedge clk_mod) begin
        mod_clk_falls[mod_clk_fall_count % HISTORY] = $realtime;
        mod_clk_fall_count = mod_clk_fall_count + 1;
    end

    always @(posedge hclk) begin
        h_clk_rises[h_clk_rise_count % HISTORY] = $realtime;
        h_clk_rise_count = h_clk_rise_count + 1;
    end

    always @(negedge hclk) begin
        h_clk_falls[h_clk_fall_count % HISTORY] = $realtime;
        h_clk_fall_count = h_clk_fall_count + 1;
    end

    // Find the last functional rising edge at or before a time
    function real clock_rise_before(input integer kind, input real time_point);
        integer n;
        integer count;
        real edge_time;
        begin
            clock_rise_before = -1.0;
            count = (kind == 0) ? mod_clk_rise_count : h_clk_rise_count;
            for (n = 0; n < HISTORY && n < count; n = n + 1) begin
                edge_time = (kind == 0) ? mod_clk_rises[n] : h_clk_rises[n];
                if (edge_time <= time_point + resolution && edge_time > clock_rise_before)
                    clock_rise_before = edge_time;
            end
        end
    endfunction

    // Find the first functional falling edge after a time
    function real clock_fall_after(input integer kind, input real time_point);
        integer n;
        integer count;
        real edge_time;
        begin
            clock_fall_after = -1.0;
            count = (kind == 0) ? mod_clk_fall_count : h_clk_fall_count;
            for (n = 0; n < HISTORY && n < count; n = n + 1) begin
                edge_time = (kind == 0) ? mod_clk_falls[n] : h_clk_falls[n];
                if (edge_time > time_point + resolution &&
                    (clock_fall_after < 0.0 || edge_time < clock_fall_after))
                    clock_fall_after = edge_time;
            end
        end
    endfunction

    // Latency from each functional clock to its probe, from functional mode
    real    mod_latency = 0.0;
    real    h_latency = 0.0;
    real    mod_func_probe_rises [0:63];
    real    h_func_probe_rises [0:63];

    task measure_latency(input integer kind, input integer rises, output real latency);
        reg [8*200-1:0] text;
        reg [8*8-1:0] name;
        integer n;
        real rise_time;
        real clock_rise;
        real offset;
        real smallest;
        real largest;
        real half_period;
        begin
            name = (kind == 0) ? "clk_mod" : "hclk";
            half_period = ((kind == 0) ? mod_period : h_period) / 2.0;
            smallest = 1.0e9;
            largest = -1.0e9;
            for (n = 0; n < rises && n < 64; n = n + 1) begin
                rise_time = (kind == 0) ? mod_func_probe_rises[n] : h_func_probe_rises[n];
                clock_rise = clock_rise_before(kind, rise_time);
                if (clock_rise >= 0.0) begin
                    offset = rise_time - clock_rise;
                    if (offset < smallest)
                        smallest = offset;
                    if (offset > largest)
                        largest = offset;
                end
            end
            latency = largest;
            if (largest < smallest) begin
                $sformat(text, "%0s: no probe edge to measure the latency from in functional mode", name);
                fail(text);
                latency = 0.0;
            end else if (largest - smallest > tolerance + resolution) begin
                $sformat(text, "%0s: latency to the probe varies from %0.3f to %0.3f ns in functional mode",
                         name, smallest, largest);
                fail(text);
            end else if (largest >= half_period - tolerance) begin
                $sformat(text, "%0s: latency to the probe of %0.3f ns is not below half a period", name, largest);
                fail(text);
            end
        end
    endtask

    // Compare one capture pulse with the functional clock
    // A pulse must rise one functional-mode latency after a rising edge of
    // its functional clock and stay high for exactly that clock's high phase.
    integer pulses_checked = 0;
    real    start_offsets [0:3];
    real    widths [0:3];

    task check_pulse(input integer kind, input integer pulse, input real rise_time, input real fall_time);
        reg [8*200-1:0] text;
        reg [8*8-1:0] name;
        real latency;
        real clock_rise;
        real clock_fall;
        real start_offset;
        real width;
        real high_phase;
        begin
            name = (kind == 0) ? "clk_mod" : "hclk";
            latency = (kind == 0) ? mod_latency : h_latency;
            clock_rise = clock_rise_before(kind, rise_time - latency + tolerance);
            width = fall_time - rise_time;
            widths[2 * kind + pulse] = width;
            start_offsets[2 * kind + pulse] = -1.0;
            if (clock_rise < 0.0) begin
                $sformat(text, "%0s controller: no %0s rising edge before capture pulse %0d at %0.3f ns",
                         name, name, pulse, rise_time);
                fail(text);
            end else begin
                start_offset = rise_time - latency - clock_rise;
                start_offsets[2 * kind + pulse] = start_offset;
                if (start_offset > tolerance + resolution || start_offset < -tolerance - resolution) begin
                    $sformat(text, "%0s controller: capture pulse %0d rises at %0.3f ns, %0.3f ns after the %0s rising edge at %0.3f ns (latency %0.3f ns)",
                             name, pulse, rise_time, start_offset, name, clock_rise, latency);
                    fail(text);
                end
                clock_fall = clock_fall_after(kind, clock_rise);
                high_phase = clock_fall - clock_rise;
                if (clock_fall < 0.0) begin
                    $sformat(text, "%0s controller: no %0s falling edge after the rising edge at %0.3f ns",
                             name, name, clock_rise);
                    fail(text);
                end else if (width < high_phase - tolerance - resolution || width > high_phase + tolerance + resolution) begin
                    $sformat(text, "%0s controller: capture pulse %0d at %0.3f ns is %0.3f ns wide against a %0s high phase of %0.3f ns",
                             name, pulse, rise_time, width, name, high_phase);
                    fail(text);
                end
            end
            pulses_checked = pulses_checked + 1;
        end
    endtask

    // Monitor one domain clock
    // kind 0 is clk_mod, 1 is hclk; a pulse is a high phase of the probe
    real    mod_rise_time [0:7];
    real    mod_fall_time [0:7];
    integer mod_rises = 0;
    integer mod_falls = 0;
    integer mod_shift_rises = 0;
    integer mod_func_rises = 0;
    real    mod_high_start = 0.0;
    real    mod_low_start = 0.0;

    real    h_rise_time [0:7];
    real    h_fall_time [0:7];
    integer h_rises = 0;
    integer h_falls = 0;
    integer h_shift_rises = 0;
    integer h_func_rises = 0;
    real    h_high_start = 0.0;
    real    h_low_start = 0.0;

    always @(posedge mod_probe) begin
        mod_high_start = $realtime;
        case (phase)
            FUNC: begin
                if (mod_func_rises < 64)
                    mod_func_probe_rises[mod_func_rises] = $realtime;
                mod_func_rises = mod_func_rises + 1;
            end
            SHIFT: begin
                mod_shift_rises = mod_shift_rises + 1;
                if ($realtime - last_scan_rise > probe_delay_max)
                    fail("clk_mod controller: pulse in shift that is not a scan_clk pulse");
            end
            default: begin
                if (mod_rises < 8)
                    mod_rise_time[mod_rises] = $realtime;
                mod_rises = mod_rises + 1;
                if (mod_falls > 0 && $realtime - mod_low_start < mod_period / 2.0 - tolerance - resolution)
                    fail("clk_mod controller: low phase in capture narrower than half a period");
            end
        endcase
    end

    always @(negedge mod_probe) begin
        mod_low_start = $realtime;
        if ($realtime - mod_high_start < mod_period / 2.0 - tolerance - resolution && $realtime > 20.0)
            fail("clk_mod controller: pulse narrower than half a period");
        if (phase == CAPTURE) begin
            if (mod_falls < 8)
                mod_fall_time[mod_falls] = $realtime;
            mod_falls = mod_falls + 1;
        end
    end

    always @(posedge h_probe) begin
        h_high_start = $realtime;
        case (phase)
            FUNC: begin
                if (h_func_rises < 64)
                    h_func_probe_rises[h_func_rises] = $realtime;
                h_func_rises = h_func_rises + 1;
            end
            SHIFT: begin
                h_shift_rises = h_shift_rises + 1;
                if ($realtime - last_scan_rise > probe_delay_max)
                    fail("hclk controller: pulse in shift that is not a scan_clk pulse");
            end
            default: begin
                if (h_rises < 8)
                    h_rise_time[h_rises] = $realtime;
                h_rises = h_rises + 1;
                if (h_falls > 0 && $realtime - h_low_start < h_period / 2.0 - tolerance - resolution)
                    fail("hclk controller: low phase in capture narrower than half a period");
            end
        endcase
    end

    always @(negedge h_probe) begin
        h_low_start = $realtime;
        if ($realtime - h_high_start < h_period / 2.0 - tolerance - resolution && $realtime > 20.0)
            fail("hclk controller: pulse narrower than half a period");
        if (phase == CAPTURE) begin
            if (h_falls < 8)
                h_fall_time[h_falls] = $realtime;
            h_falls = h_falls + 1;
        end
    end

    // Shift a few bits
    task shift(input integer pulses);
        integer n;
        begin
            mod_shift_rises = 0;
            h_shift_rises = 0;
            for (n = 0; n < pulses; n = n + 1) begin
                scan_clk = 1'b1;
                #(scan_period / 2.0);
                scan_clk = 1'b0;
                #(scan_period / 2.0);
            end
            #(probe_delay_max);
            if (mod_shift_rises != pulses)
                fail("clk_mod controller: shift pulse count differs from scan_clk");
            if (h_shift_rises != pulses)
                fail("hclk controller: shift pulse count differs from scan_clk");
        end
    endtask

    // Capture with scan_clk held low
    task capture(input integer index);
        real spacing;
        integer pulse;
        begin
            mod_rises = 0;
            mod_falls = 0;
            h_rises = 0;
            h_falls = 0;
            phase = CAPTURE;
            scan_en = 1'b0;
            #(capture_window);
            phase = SHIFT;

            if (mod_rises != 2 || mod_falls != 2)
                fail("clk_mod controller: capture did not give exactly two pulses");
            if (h_rises != 2 || h_falls != 2)
                fail("hclk controller: capture did not give exactly two pulses");

            if (mod_rises == 2 && mod_falls == 2) begin
                spacing = mod_rise_time[1] - mod_rise_time[0];
                if (spacing < mod_period - tolerance - resolution || spacing > mod_period + tolerance + resolution)
                    fail("clk_mod controller: capture pulses not at the functional rate");
            end
            if (h_rises == 2 && h_falls == 2) begin
                spacing = h_rise_time[1] - h_rise_time[0];
                if (spacing < h_period - tolerance - resolution || spacing > h_period + tolerance + resolution)
                    fail("hclk controller: capture pulses not at the functional rate");
            end
            if (mod_falls == 2 && h_rises >= 1 && h_rise_time[0] <= mod_fall_time[1])
                fail("hclk pulse before the clk_mod pulses ended");

            // Check where each pulse starts and how wide it is
            if (mod_rises == 2 && mod_falls == 2)
                for (pulse = 0; pulse < 2; pulse = pulse + 1)
                    check_pulse(0, pulse, mod_rise_time[pulse], mod_fall_time[pulse]);
            if (h_rises == 2 && h_falls == 2)
                for (pulse = 0; pulse < 2; pulse = pulse + 1)
                    check_pulse(1, pulse, h_rise_time[pulse], h_fall_time[pulse]);

            if (mod_rises == 2 && mod_falls == 2 && h_rises == 2 && h_falls == 2)
                $display("capture %0d: clk_mod pulses at %0.3f and %0.3f ns (%0.3f/%0.3f ns after the edge, %0.3f/%0.3f ns wide), hclk pulses at %0.3f and %0.3f ns (%0.3f/%0.3f ns after the edge, %0.3f/%0.3f ns wide), errors so far %0d",
                         index, mod_rise_time[0], mod_rise_time[1], start_offsets[0], start_offsets[1], widths[0], widths[1],
                         h_rise_time[0], h_rise_time[1], start_offsets[2], start_offsets[3], widths[2], widths[3], errors);
            else
                $display("capture %0d: clk_mod pulses %0d, hclk pulses %0d, errors so far %0d",
                         index, mod_rises, h_rises, errors);
            scan_en = 1'b1;
        end
    endtask

    integer index;
    integer dummy;
    initial begin
        if ($value$plusargs("captures=%d", captures))
            dummy = 0;
        if ($value$plusargs("seed=%d", seed))
            dummy = 0;
        if ($value$plusargs("tolerance=%f", tolerance))
            dummy = 0;
        if ($value$plusargs("probe_delay_max=%f", probe_delay_max))
            dummy = 0;
        seed_given = seed;
        $display("occ_pulse: %0d captures, seed %0d, tolerance %0.3f ns", captures, seed_given, tolerance);

        // Functional mode
        #(50.0);
        rst_mod_n = 1'b1;
        hresetn = 1'b1;
        mod_func_rises = 0;
        h_func_rises = 0;
        #(300.0);
        if (mod_func_rises < 39 || mod_func_rises > 41)
            fail("clk_mod controller: functional clock not passed in functional mode");
        if (h_func_rises < 29 || h_func_rises > 31)
            fail("hclk controller: functional clock not passed in functional mode");
        $display("functional mode: %0d clk_mod and %0d hclk pulses in 300 ns", mod_func_rises, h_func_rises);

        // Measure the latency that each capture pulse is held to
        measure_latency(0, mod_func_rises, mod_latency);
        measure_latency(1, h_func_rises, h_latency);
        $display("functional mode: latency to the probe %0.3f ns for clk_mod and %0.3f ns for hclk",
                 mod_latency, h_latency);

        // Enter test mode in shift
        scan_en = 1'b1;
        #(10.0);
        test_mode = 1'b1;
        phase = SHIFT;
        #(100.0);

        // Shift with scan_clk held low gives nothing
        mod_shift_rises = 0;
        h_shift_rises = 0;
        #(400.0);
        if (mod_shift_rises != 0 || h_shift_rises != 0)
            fail("pulses in shift while scan_clk is held low");
        $display("shift with scan_clk low: %0d clk_mod and %0d hclk pulses", mod_shift_rises, h_shift_rises);

        // Shift and capture at random phases of the functional clocks
        for (index = 0; index < captures; index = index + 1) begin
            #(({$random(seed)} % 1000) / 1000.0 * 2.0 * h_period);
            shift(2 + {$random(seed)} % 6);
            #(5.0 + ({$random(seed)} % 1000) / 1000.0 * 30.0);
            capture(index);
            #(10.0 + ({$random(seed)} % 1000) / 1000.0 * 30.0);
        end

        // A last shift checks that the gate stays closed
        shift(4);

        if (pulses_checked != 4 * captures)
            fail("not every capture pulse was checked against its functional clock");
        $display("pulse edges: %0d capture pulses checked against their functional clocks, tolerance %0.3f ns",
                 pulses_checked, tolerance);

        if (errors == 0)
            $display("PASS occ_pulse: %0d captures, two pulses each in both domains, each rising with its functional clock and one high phase wide, none in shift",
                     captures);
        else
            $display("FAIL occ_pulse: %0d errors", errors);
        $finish;
    end

endmodule
