`timescale 1ns/1ps
// Four-state run after reset

module four_state_tb;

    // Test settings
    real    mod_period = 7.5;
    real    h_period = 10.0;
    integer reset_cycles = 6;
    integer run_cycles = 3000;
    integer min_words = 200;
    integer calibration = 1;
    integer seed = 1;

    // Design ports, every input defined from time zero
    reg          clk_mod = 1'b0;
    reg          rst_mod_n = 1'b1;
    reg  [127:0] mod_sel = 128'h0F0F_3C3C_5A5A_6969_A5A5_C3C3_F0F0_9696;
    reg          mod_frame = 1'b0;
    reg          hclk = 1'b0;
    reg          hresetn = 1'b1;
    wire [63:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    reg          m_axis_tready = 1'b1;
    reg          ahb_hsel = 1'b0;
    reg  [11:0]  ahb_haddr = 12'd0;
    reg  [1:0]   ahb_htrans = 2'd0;
    reg          ahb_hwrite = 1'b0;
    reg  [2:0]   ahb_hsize = 3'd2;
    reg  [31:0]  ahb_hwdata = 32'd0;
    wire         ahb_hready;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    reg          scan_clk = 1'b0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;

    // The only slave on the bus drives hready in its own data phase
    reg data_phase = 1'b0;

    assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

    lugworm_dec dut (
        .clk_mod      (clk_mod),
        .rst_mod_n    (rst_mod_n),
        .mod_sel      (mod_sel),
        .mod_frame    (mod_frame),
        .hclk         (hclk),
        .hresetn      (hresetn),
        .m_axis_tdata (m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .ahb_hsel     (ahb_hsel),
        .ahb_haddr    (ahb_haddr),
        .ahb_htrans   (ahb_htrans),
        .ahb_hwrite   (ahb_hwrite),
        .ahb_hsize    (ahb_hsize),
        .ahb_hwdata   (ahb_hwdata),
        .ahb_hready   (ahb_hready),
        .ahb_hrdata   (ahb_hrdata),
        .ahb_hreadyout(ahb_hreadyout),
        .ahb_hresp    (ahb_hresp),
        .scan_clk     (scan_clk),
        .scan_en      (scan_en),
        .test_mode    (test_mode),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Free-running functional clocks
    initial begin
        #(2.3);
        forever begin
            clk_mod = 1'b1;
            #(mod_period / 2.0);
            clk_mod = 1'b0;
            #(mod_period / 2.0);
        end
    end

    initial begin
        #(3.1);
        forever begin
            hclk = 1'b1;
            #(h_period / 2.0);
            hclk = 1'b0;
            #(h_period / 2.0);
        end
    end

    // Step the select pattern every clk_mod cycle
    reg [31:0] pattern_state = 32'h1234_5679;

    always @(posedge clk_mod) begin
        pattern_state = pattern_state ^ (pattern_state << 13);
        pattern_state = pattern_state ^ (pattern_state >> 17);
        pattern_state = pattern_state ^ (pattern_state << 5);
        mod_sel <= {mod_sel[95:0], pattern_state};
    end

    // Error reporting
    integer errors = 0;

    task fail(input [8*160-1:0] message);
        begin
            errors = errors + 1;
            if (errors <= 30)
                $display("  ERROR at %0.3f ns: %0s", $realtime, message);
        end
    endtask

    // Control outputs: 0 or 1 at every clock edge from reset assertion on
    reg     checking = 1'b0;
    integer control_checks = 0;
    integer data_unknown = 0;

    task check_controls;
        begin
            control_checks = control_checks + 1;
            if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1)
                fail("m_axis_tvalid is X or Z");
            if (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1)
                fail("ahb_hreadyout is X or Z");
            if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)
                fail("ahb_hresp is X or Z");
            if (^scan_out === 1'bx)
                fail("scan_out has X or Z bits");
            if (^m_axis_tdata === 1'bx || ^ahb_hrdata === 1'bx)
                data_unknown = data_unknown + 1;
        end
    endtask

    always @(posedge clk_mod) if (checking) begin #(0.1); check_controls; end
    always @(negedge clk_mod) if (checking) begin #(0.1); check_controls; end
    always @(posedge hclk) if (checking) begin #(0.1); check_controls; end
    always @(negedge hclk) if (checking) begin #(0.1); check_controls; end

    // Stream data: every bit known whenever tvalid is 1 at a rising hclk edge
    integer words = 0;
    integer valid_cycles = 0;
    reg [63:0] last_word = 64'd0;

    always @(posedge hclk)
        if (checking && m_axis_tvalid === 1'b1) begin
            valid_cycles = valid_cycles + 1;
            if (^m_axis_tdata === 1'bx)
                fail("m_axis_tdata has X or Z bits while m_axis_tvalid is 1");
            if (m_axis_tready === 1'b1) begin
                words = words + 1;
                last_word = m_axis_tdata;
            end
        end

    // Read one register: address phase, then the data phase until hreadyout.
    // Read data must be fully known in the cycle that completes the read.
    task ahb_read(input [11:0] address, output [31:0] data);
        integer waits;
        begin
            @(posedge hclk);
            #(1.0);
            ahb_hsel = 1'b1;
            ahb_htrans = 2'd2;
            ahb_haddr = address;
            ahb_hwrite = 1'b0;
            ahb_hsize = 3'd2;
            @(posedge hclk);
            #(1.0);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'd0;
            data_phase = 1'b1;
            waits = 0;
            @(posedge hclk);
            while (ahb_hreadyout !== 1'b1 && waits < 16) begin
                waits = waits + 1;
                @(posedge hclk);
            end
            data = ahb_hrdata;
            if (waits >= 16)
                fail("AHB read did not complete in 16 cycles");
            if (ahb_hresp !== 1'b0)
                fail("AHB read of a legal register got no OKAY");
            if (^ahb_hrdata === 1'bx)
                fail("ahb_hrdata has X or Z bits at the end of a read");
            #(1.0);
            data_phase = 1'b0;
        end
    endtask

    // Write one register
    task ahb_write(input [11:0] address, input [31:0] data);
        integer waits;
        begin
            @(posedge hclk);
            #(1.0);
            ahb_hsel = 1'b1;
            ahb_htrans = 2'd2;
            ahb_haddr = address;
            ahb_hwrite = 1'b1;
            ahb_hsize = 3'd2;
            @(posedge hclk);
            #(1.0);
            ahb_hsel = 1'b0;
            ahb_htrans = 2'd0;
            ahb_hwrite = 1'b0;
            ahb_hwdata = data;
            data_phase = 1'b1;
            waits = 0;
            @(posedge hclk);
            while (ahb_hreadyout !== 1'b1 && waits < 16) begin
                waits = waits + 1;
                @(posedge hclk);
            end
            if (waits >= 16 || ahb_hresp !== 1'b0)
                fail("AHB write of a legal register did not complete with OKAY");
            #(1.0);
            data_phase = 1'b0;
            ahb_hwdata = 32'd0;
        end
    endtask

    // Read every register
    integer index;
    reg [31:0] value;
    reg [31:0] status;

    task read_all(input [8*16-1:0] when);
        begin
            ahb_read(12'h000, value);
            if (value !== 32'h4C57_0002)
                fail("ID reads a wrong value");
            ahb_read(12'h004, value);
            ahb_read(12'h008, value);
            ahb_read(12'h00C, value);
            ahb_read(12'h010, status);
            for (index = 0; index < 16; index = index + 1)
                ahb_read(12'h040 + 4 * index, value);
            $display("four_state: %0s: registers read, STATUS %h, COEF[15] %h, errors so far %0d",
                     when, status, value, errors);
            $fflush;
        end
    endtask

    integer cycle;
    integer dummy;

    initial begin
        if ($value$plusargs("cycles=%d", run_cycles))
            dummy = 0;
        if ($value$plusargs("calibration=%d", calibration))
            dummy = 0;
        if ($value$plusargs("min_words=%d", min_words))
            dummy = 0;
        $display("four_state: %0d hclk cycles after the frame, calibration %0s",
                 run_cycles, calibration ? "on" : "off");

        // Assert both resets before the first clock edge
        #(1.0);
        rst_mod_n = 1'b0;
        hresetn = 1'b0;
        #(0.5);
        checking = 1'b1;
        check_controls;

        // Hold them while both clocks run
        fork
            repeat (reset_cycles) @(posedge clk_mod);
            repeat (reset_cycles) @(posedge hclk);
        join

        // Release each on an edge of its own clock
        @(posedge clk_mod);
        rst_mod_n <= 1'b1;
        @(posedge hclk);
        hresetn <= 1'b1;
        $display("four_state: resets released at %0.3f ns, errors so far %0d", $realtime, errors);

        // Let the settings and status cross, then read every register
        repeat (40) @(posedge hclk);
        read_all("after reset");

        // Calibrate with the shortest window, so that a window ends in the run
        if (calibration) begin
            ahb_write(12'h00C, 32'd4);
            ahb_write(12'h004, 32'd1);
            $display("four_state: WINDOW 4 and CAL_EN 1 written");
        end

        // Lock on one frame strobe
        @(posedge clk_mod);
        mod_frame <= 1'b1;
        @(posedge clk_mod);
        mod_frame <= 1'b0;
        $display("four_state: mod_frame at %0.3f ns", $realtime);

        // Run, reading STATUS now and then
        for (cycle = 0; cycle < run_cycles; cycle = cycle + 100) begin
            repeat (100) @(posedge hclk);
            ahb_read(12'h010, status);
            $display("four_state: cycle %0d, %0d words, STATUS %h, control checks %0d, errors so far %0d",
                     cycle + 100, words, status, control_checks, errors);
            $fflush;
        end
        read_all("end of run");

        // Require traffic, so that the data checks saw something
        if (words < min_words)
            fail("too few words on the stream");
        if (calibration && status[31:16] == 16'd0)
            fail("no calibration window committed in the run");

        $display("four_state: %0d control checks, %0d words, last word %h, %0d samples with tdata or hrdata unknown outside their valid cycles",
                 control_checks, words, last_word, data_unknown);
        if (errors == 0)
            $display("PASS four_state: no control output X or Z after reset, stream and read data known when valid");
        else
            $display("FAIL four_state: %0d errors", errors);
        $finish;
    end

endmodule
