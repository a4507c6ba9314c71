// Lugworm-DEC top level

module lugworm_dec #(
    parameter HB2_TAPS = 47
) (
    input  wire         clk_mod,
    input  wire         rst_mod_n,
    input  wire [127:0] mod_sel,
    input  wire         mod_frame,

    input  wire         hclk,
    input  wire         hresetn,

    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,

    input  wire         ahb_hsel,
    input  wire [11:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    input  wire         scan_clk,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Align the delay line with the centre of the filter response
    localparam [7:0] DELAY_RESET = (HB2_TAPS + 7) / 2;

    // Scan chains are stitched after synthesis
    assign scan_out = 16'h0000;

    // Clock controllers
    wire clk_mod_g;
    wire hclk_g;
    wire occ_mod_done;
    wire occ_h_done;

    occ u_occ_mod (
        .func_clk (clk_mod),
        .scan_clk (scan_clk),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .start    (1'b1),
        .clk_out  (clk_mod_g),
        .done     (occ_mod_done)
    );

    // Start the hclk pulses only after the clk_mod pulses have ended
    occ #(.SYNC_START(1)) u_occ_h (
        .func_clk (hclk),
        .scan_clk (scan_clk),
        .test_mode(test_mode),
        .scan_en  (scan_en),
        .start    (occ_mod_done),
        .clk_out  (hclk_g),
        .done     (occ_h_done)
    );

    // Capture and tag
    wire [127:0] sel_q;
    wire [7:0]   capture_tag;

    mod_capture u_capture (
        .clk     (clk_mod_g),
        .rst_n   (rst_mod_n),
        .mod_sel (mod_sel),
        .mod_frame(mod_frame),
        .sel_q   (sel_q),
        .tag_q   (capture_tag)
    );

    // Coefficient broadcast
    wire        est_valid;
    wire [3:0]  est_index;
    wire [11:0] est_coef;
    wire        est_commit;
    wire [7:0]  bc_valid;
    wire [31:0] bc_index;
    wire [95:0] bc_coef;
    wire [7:0]  bc_commit;

    coef_bcast u_bcast (
        .clk       (clk_mod_g),
        .rst_n     (rst_mod_n),
        .est_valid (est_valid),
        .est_index (est_index),
        .est_coef  (est_coef),
        .est_commit(est_commit),
        .bc_valid  (bc_valid),
        .bc_index  (bc_index),
        .bc_coef   (bc_coef),
        .bc_commit (bc_commit)
    );

    // Correction trees, phase 0 west to phase 7 east
    wire [135:0] tree_y;
    wire [63:0]  tree_tag;

    genvar phase;
    generate
        for (phase = 0; phase < 8; phase = phase + 1) begin : g_tree
            corr_tree #(.PHASE(phase)) u_tree (
                .clk      (clk_mod_g),
                .rst_n    (rst_mod_n),
                .sel      (sel_q[16*phase +: 16]),
                .tag_in   (capture_tag),
                .bc_valid (bc_valid[phase]),
                .bc_index (bc_index[4*phase +: 4]),
                .bc_coef  (bc_coef[12*phase +: 12]),
                .bc_commit(bc_commit[phase]),
                .y        (tree_y[17*phase +: 17]),
                .tag_out  (tree_tag[8*phase +: 8])
            );
        end
    endgenerate

    // Decimation chain
    wire [37:0] cic_w;
    wire [7:0]  cic_tag;
    wire [19:0] hb1_u;
    wire [7:0]  hb1_tag;
    wire [19:0] hb2_s;
    wire        hb2_valid;
    wire [7:0]  hb2_tag;

    cic_dec4 u_cic (
        .clk    (clk_mod_g),
        .rst_n  (rst_mod_n),
        .x_in   (tree_y),
        .tag_in (tree_tag[7:0]),
        .w_out  (cic_w),
        .tag_out(cic_tag)
    );

    hb1_dec2 u_hb1 (
        .clk    (clk_mod_g),
        .rst_n  (rst_mod_n),
        .w_in   (cic_w),
        .tag_in (cic_tag),
        .u_out  (hb1_u),
        .tag_out(hb1_tag)
    );

    hb2_dec2 #(.HB2_TAPS(HB2_TAPS)) u_hb2 (
        .clk    (clk_mod_g),
        .rst_n  (rst_mod_n),
        .u_in   (hb1_u),
        .tag_in (hb1_tag),
        .s_out  (hb2_s),
        .s_valid(hb2_valid),
        .s_tag  (hb2_tag)
    );

    // Output rounding and packing
    wire [15:0] o_sample;
    wire        o_valid;
    wire [7:0]  o_tag;
    wire        fifo_wr_en;
    wire [63:0] fifo_wr_data;

    out_pack u_pack (
        .clk     (clk_mod_g),
        .rst_n   (rst_mod_n),
        .s_in    (hb2_s),
        .s_valid (hb2_valid),
        .s_tag   (hb2_tag),
        .o_sample(o_sample),
        .o_valid (o_valid),
        .o_tag   (o_tag),
        .wr_en   (fifo_wr_en),
        .wr_data (fifo_wr_data)
    );

    // Settings from the fabric side
    wire       h_cal_en;
    wire [7:0] h_delay;
    wire [4:0] h_window;
    wire       m_cal_en;
    wire [7:0] m_delay;
    wire [4:0] m_window;

    cfg_sync #(.DELAY_RESET(DELAY_RESET)) u_cfg_sync (
        .clk_mod  (clk_mod_g),
        .rst_mod_n(rst_mod_n),
        .hclk     (hclk_g),
        .hresetn  (hresetn),
        .test_mode(test_mode),
        .h_cal_en (h_cal_en),
        .h_delay  (h_delay),
        .h_window (h_window),
        .m_cal_en (m_cal_en),
        .m_delay  (m_delay),
        .m_window (m_window)
    );

    // Delay line for the select vectors
    wire [127:0] aligned_sel;

    dly_line u_dly (
        .clk    (clk_mod_g),
        .rst_n  (rst_mod_n),
        .vec_in (sel_q),
        .tag    (capture_tag),
        .delay  (m_delay),
        .vec_out(aligned_sel)
    );

    // Calibration loop
    wire        u_valid;
    wire [3:0]  u_index;
    wire [8:0]  u_value;
    wire        est_start;
    wire        est_rd_req;
    wire [4:0]  est_rd_addr;
    wire        est_rd_ack;
    wire        est_rd_valid;
    wire [43:0] bank_rd_data;
    wire [191:0] coef_flat;
    wire [15:0]  windows;
    wire         cal_running;

    use_count u_use_count (
        .clk    (clk_mod_g),
        .rst_n  (rst_mod_n),
        .vec    (aligned_sel),
        .tag    (capture_tag),
        .u_index(u_index),
        .u_value(u_value),
        .u_valid(u_valid)
    );

    correlator u_correlator (
        .clk         (clk_mod_g),
        .rst_n       (rst_mod_n),
        .m_cal_en    (m_cal_en),
        .m_window    (m_window),
        .u_valid     (u_valid),
        .u_index     (u_index),
        .u_value     (u_value),
        .o_sample    (o_sample),
        .o_valid     (o_valid),
        .o_tag       (o_tag[6:0]),
        .est_start   (est_start),
        .est_rd_req  (est_rd_req),
        .est_rd_addr (est_rd_addr),
        .est_rd_ack  (est_rd_ack),
        .est_rd_valid(est_rd_valid),
        .rd_data     (bank_rd_data),
        .cal_running (cal_running)
    );

    estimator u_estimator (
        .clk       (clk_mod_g),
        .rst_n     (rst_mod_n),
        .est_start (est_start),
        .rd_req    (est_rd_req),
        .rd_addr   (est_rd_addr),
        .rd_ack    (est_rd_ack),
        .rd_valid  (est_rd_valid),
        .rd_data   (bank_rd_data),
        .est_valid (est_valid),
        .est_index (est_index),
        .est_coef  (est_coef),
        .est_commit(est_commit),
        .coef_flat (coef_flat),
        .windows   (windows)
    );

    // Output FIFO across the two domains
    wire [7:0]  fifo_drops;
    wire        m_drops_clear;
    wire        rd_valid;
    wire [63:0] rd_data;
    wire        rd_ready;

    async_fifo u_fifo (
        .wclk     (clk_mod_g),
        .wrst_n   (rst_mod_n),
        .wr_en    (fifo_wr_en),
        .wr_data  (fifo_wr_data),
        .drops    (fifo_drops),
        .drops_clear(m_drops_clear),
        .rclk     (hclk_g),
        .rrst_n   (hresetn),
        .rd_valid (rd_valid),
        .rd_data  (rd_data),
        .rd_ready (rd_ready),
        .test_mode(test_mode)
    );

    axis_out u_axis (
        .clk          (hclk_g),
        .rst_n        (hresetn),
        .rd_valid     (rd_valid),
        .rd_data      (rd_data),
        .rd_ready     (rd_ready),
        .m_axis_tdata (m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready)
    );

    // Status towards the fabric side
    wire [191:0] h_coef;
    wire [15:0]  h_windows;
    wire [7:0]   h_drops;
    wire         h_locked;
    wire         h_cal_running;
    wire         h_drops_clear;

    stat_sync u_stat_sync (
        .clk_mod      (clk_mod_g),
        .rst_mod_n    (rst_mod_n),
        .hclk         (hclk_g),
        .hresetn      (hresetn),
        .test_mode    (test_mode),
        .m_coef       (coef_flat),
        .m_windows    (windows),
        .m_drops      (fifo_drops),
        .m_locked     (capture_tag[7]),
        .m_cal_running(cal_running),
        .h_drops_clear(h_drops_clear),
        .m_drops_clear(m_drops_clear),
        .h_coef       (h_coef),
        .h_windows    (h_windows),
        .h_drops      (h_drops),
        .h_locked     (h_locked),
        .h_cal_running(h_cal_running)
    );

    // AHB-Lite registers
    ahb_regs #(.DELAY_RESET(DELAY_RESET)) u_regs (
        .clk         (hclk_g),
        .rst_n       (hresetn),
        .hsel        (ahb_hsel),
        .haddr       (ahb_haddr),
        .htrans      (ahb_htrans),
        .hwrite      (ahb_hwrite),
        .hsize       (ahb_hsize),
        .hwdata      (ahb_hwdata),
        .hready      (ahb_hready),
        .hrdata      (ahb_hrdata),
        .hreadyout   (ahb_hreadyout),
        .hresp       (ahb_hresp),
        .cal_en      (h_cal_en),
        .delay       (h_delay),
        .window      (h_window),
        .status_write(h_drops_clear),
        .coef        (h_coef),
        .windows     (h_windows),
        .drops       (h_drops),
        .locked      (h_locked),
        .cal_running (h_cal_running)
    );

endmodule
