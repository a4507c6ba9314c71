`timescale 1ns/1ps
// Scan shift test

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam MAX_CYCLES = 4096;

    // Test settings
    real    mod_period = 7.5;
    real    h_period = 10.0;
    real    scan_period = 40.0;
    integer extra_cycles = 256;
    integer seed = 1;
    reg [8*256-1:0] lengths_file;

    // Design ports
    reg          clk_mod = 1'b0;
    reg          rst_mod_n = 1'b0;
    reg          hclk = 1'b0;
    reg          hresetn = 1'b0;
    reg          scan_clk = 1'b0;
    reg          scan_en = 1'b1;
    reg          test_mode = 1'b1;
    reg  [15:0]  scan_in = 16'd0;
    wire [15:0]  scan_out;
    wire [63:0]  m_axis_tdata;
    wire         m_axis_tvalid;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;

    lugworm_dec dut (
        .clk_mod      (clk_mod),
        .rst_mod_n    (rst_mod_n),
        .mod_sel      (128'h0123_4567_89AB_CDEF_FEDC_BA98_7654_3210),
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
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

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

    // Traced chain lengths and polarities
    integer traced_length [0:CHAINS-1];
    integer traced_polarity [0:CHAINS-1];

    // Bits sent and seen, one register per chain
    reg [MAX_CYCLES-1:0] sent [0:CHAINS-1];
    reg [MAX_CYCLES-1:0] seen [0:CHAINS-1];
    reg [MAX_CYCLES-1:0] seen_known [0:CHAINS-1];
    reg [31:0] pattern [0:CHAINS-1];

    // Step a 32-bit xorshift generator
    function [31:0] next_pattern(input [31:0] value);
        reg [31:0] x;
        begin
            x = value;
            x = x ^ (x << 13);
            x = x ^ (x >> 17);
            x = x ^ (x << 5);
            next_pattern = x;
        end
    endfunction

    // Count the cycles in which a chain differs from a length
    function integer mismatches(input integer chain, input integer length, input integer polarity, input integer cycles);
        integer k;
        integer count;
        begin
            count = 0;
            for (k = length; k <= cycles; k = k + 1)
                if (!seen_known[chain][k] || seen[chain][k] !== (sent[chain][k - length] ^ polarity[0]))
                    count = count + 1;
            mismatches = count;
        end
    endfunction

    // Tell whether a chain matches a length, stopping at the first difference
    function matches(input integer chain, input integer length, input integer polarity, input integer cycles);
        integer k;
        begin
            matches = 1'b1;
            for (k = length; k <= cycles && matches; k = k + 1)
                if (!seen_known[chain][k] || seen[chain][k] !== (sent[chain][k - length] ^ polarity[0]))
                    matches = 1'b0;
        end
    endfunction

    integer errors = 0;
    integer chain;
    integer cycle;
    integer cycles;
    integer longest;
    integer length;
    integer measured;
    integer polarity;
    integer bad;
    integer file;
    integer status;
    integer dummy;
    integer limit;

    initial begin
        if ($value$plusargs("extra=%d", extra_cycles))
            dummy = 0;
        if ($value$plusargs("seed=%d", seed))
            dummy = 0;
        if (!$value$plusargs("lengths=%s", lengths_file)) begin
            $display("FAIL scan_shift: no +lengths=FILE given");
            $finish;
        end

        // Read the traced chains
        file = $fopen(lengths_file, "r");
        if (file == 0) begin
            $display("FAIL scan_shift: cannot read %0s", lengths_file);
            $finish;
        end
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            status = $fscanf(file, "%d %d\n", traced_length[chain], traced_polarity[chain]);
            if (status != 2) begin
                $display("FAIL scan_shift: %0s has no line for chain %0d", lengths_file, chain);
                $finish;
            end
            if (traced_length[chain] > longest)
                longest = traced_length[chain];
        end
        $fclose(file);

        // Shift past the longest chain, or past any chain if none was traced
        if (longest == 0)
            longest = MAX_CYCLES / 2;
        cycles = longest + extra_cycles;
        if (cycles >= MAX_CYCLES)
            cycles = MAX_CYCLES - 1;
        $display("scan_shift: test_mode 1, scan_en 1, %0d shift cycles of %0.1f ns, longest traced chain %0d",
                 cycles, scan_period, longest);

        // Seed one generator per chain
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            pattern[chain] = 32'h9E37_79B9 * (chain + 1) + seed;
            sent[chain] = {MAX_CYCLES{1'b0}};
            seen[chain] = {MAX_CYCLES{1'b0}};
            seen_known[chain] = {MAX_CYCLES{1'b0}};
        end

        // Reset in shift mode, then release on the functional clock edges
        #(200.0);
        @(posedge clk_mod);
        rst_mod_n = 1'b1;
        @(posedge hclk);
        hresetn = 1'b1;
        #(100.0);
        $display("scan_shift: resets released at %0.1f ns", $realtime);
        $fflush;

        // Shift: scan_in set and scan_out sampled with scan_clk low, rising edge mid-cycle
        for (cycle = 0; cycle <= cycles; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                seen[chain][cycle] = scan_out[chain];
                seen_known[chain][cycle] = (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1);
                pattern[chain] = next_pattern(pattern[chain]);
                sent[chain][cycle] = pattern[chain][31];
                scan_in[chain] = pattern[chain][31];
            end
            #(scan_period / 2.0);
            scan_clk = 1'b1;
            #(scan_period / 2.0);
            scan_clk = 1'b0;
            if (cycle % 128 == 0) begin
                $display("scan_shift: cycle %0d of %0d at %0.1f ns", cycle, cycles, $realtime);
                $fflush;
            end
        end

        // Measure each chain and compare with the trace
        $display("scan_shift: chain  traced  measured  mismatches");
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            measured = -1;
            polarity = 0;
            limit = cycles - 64;
            for (length = 1; length <= limit && measured < 0; length = length + 1) begin
                if (matches(chain, length, 0, cycles)) begin
                    measured = length;
                    polarity = 0;
                end else if (matches(chain, length, 1, cycles)) begin
                    measured = length;
                    polarity = 1;
                end
            end
            if (traced_length[chain] > 0)
                bad = mismatches(chain, traced_length[chain], traced_polarity[chain], cycles);
            else
                bad = cycles + 1;
            $display("scan_shift: %5d  %6d  %8d  %10d%0s", chain, traced_length[chain], measured, bad,
                     polarity ? "  inverted" : "");
            if (traced_length[chain] <= 0) begin
                errors = errors + 1;
                $display("  ERROR chain %0d: no traced length", chain);
            end else if (bad != 0) begin
                errors = errors + 1;
                $display("  ERROR chain %0d: scan_out[%0d] differs from scan_in[%0d] delayed by %0d cycles in %0d of %0d cycles",
                         chain, chain, chain, traced_length[chain], bad, cycles + 1 - traced_length[chain]);
            end else if (measured != traced_length[chain] || polarity != traced_polarity[chain]) begin
                errors = errors + 1;
                $display("  ERROR chain %0d: measured %0d cycles, traced %0d", chain, measured, traced_length[chain]);
            end
        end

        if (errors == 0)
            $display("PASS scan_shift: %0d chains shift exactly their traced length over %0d cycles", CHAINS, cycles);
        else
            $display("FAIL scan_shift: %0d errors", errors);
        $finish;
    end

endmodule
