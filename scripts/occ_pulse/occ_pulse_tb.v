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

    task fail(input [8*120-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("  ERROR at %0.3f ns: %0s", $realtime, message);
        end
    endtask

    real last_scan_rise = -1000.0;
    always @(posedge scan_clk)
        last_scan_rise = $realtime;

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
            FUNC:
                mod_func_rises = mod_func_rises + 1;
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
            FUNC:
                h_func_rises = h_func_rises + 1;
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

            if (mod_falls >= 2 && h_rises >= 2)
                $display("capture %0d: clk_mod pulses %0d (%0.3f, %0.3f ns), hclk pulses %0d (%0.3f, %0.3f ns), errors so far %0d",
                         index, mod_rises, mod_rise_time[0], mod_rise_time[1], h_rises, h_rise_time[0], h_rise_time[1], errors);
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

        if (errors == 0)
            $display("PASS occ_pulse: %0d captures, two pulses each in both domains, none in shift", captures);
        else
            $display("FAIL occ_pulse: %0d errors", errors);
        $finish;
    end

endmodule
