// Correlation and energy accumulation

module correlator (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        m_cal_en,
    input  wire [4:0]  m_window,
    input  wire        u_valid,
    output wire [3:0]  u_index,
    input  wire [8:0]  u_value,
    input  wire [15:0] o_sample,
    input  wire        o_valid,
    input  wire [6:0]  o_tag,
    output reg         est_start,
    input  wire        est_rd_req,
    input  wire [4:0]  est_rd_addr,
    output wire        est_rd_ack,
    output reg         est_rd_valid,
    output wire [43:0] rd_data,
    output reg         cal_running
);

    // Register the enable as the loop sees it
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            cal_running <= 1'b0;
        else
            cal_running <= m_cal_en;

    // Pair the pending use set with the next o[m] whose tag index is 0
    reg  u_pending;
    wire pair = o_valid && o_tag == 7'd0 && u_pending;
    wire accept = pair && cal_running;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            u_pending <= 1'b0;
        else if (u_valid)
            u_pending <= 1'b1;
        else if (pair)
            u_pending <= 1'b0;

    // Count the window of 2^k samples, reading k when the window opens
    reg        window_open;
    reg [4:0]  window_k;
    reg [19:0] sample_count;
    reg        first_sample;
    reg        last_sample;

    wire        opening = !window_open;
    wire [4:0]  k_now = opening ? m_window : window_k;
    wire [19:0] n_now = opening ? 20'd0 : sample_count;
    wire [19:0] window_mask = ~(20'hfffff << k_now);
    wire        closing = &(n_now | ~window_mask);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            window_open <= 1'b0;
            window_k <= 5'd0;
            sample_count <= 20'd0;
            first_sample <= 1'b0;
            last_sample <= 1'b0;
        end else if (!cal_running) begin
            window_open <= 1'b0;
        end else if (pair) begin
            window_open <= !closing;
            window_k <= k_now;
            sample_count <= n_now + 20'd1;
            first_sample <= opening;
            last_sample <= closing;
        end

    // Run a burst of 92 steps, in groups of five, for each accepted sample
    reg       burst;
    reg [2:0] phase;
    reg [4:0] group;
    reg       bank;

    wire burst_end = burst && group == 5'd18 && phase == 3'd1;
    wire swap = burst_end && last_sample;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            burst <= 1'b0;
            phase <= 3'd0;
            group <= 5'd0;
        end else if (accept) begin
            burst <= 1'b1;
            phase <= 3'd0;
            group <= 5'd0;
        end else if (burst_end) begin
            burst <= 1'b0;
            phase <= 3'd0;
            group <= 5'd0;
        end else if (burst) begin
            if (phase == 3'd4) begin
                phase <= 3'd0;
                group <= group + 5'd1;
            end else begin
                phase <= phase + 3'd1;
            end
        end

    // Swap the banks and start the estimator after the last write of a window
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            bank <= 1'b0;
            est_start <= 1'b0;
        end else begin
            est_start <= swap;
            if (swap)
                bank <= !bank;
        end

    // Hold the output sample and form its triple
    reg [15:0] o_q;
    reg [17:0] o3_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            o_q <= 16'd0;
            o3_q <= 18'd0;
        end else begin
            if (accept)
                o_q <= o_sample;
            o3_q <= {{2{o_q[15]}}, o_q} + {o_q[15], o_q, 1'b0};
        end

    // Request element g of the use set during group g and take its magnitude
    assign u_index = group[3:0];

    reg [8:0] u_q;
    reg [7:0] magnitude;
    reg       negative;
    reg [9:0] magnitude3;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            u_q <= 9'd0;
            magnitude <= 8'd0;
            negative <= 1'b0;
            magnitude3 <= 10'd0;
        end else begin
            u_q <= u_value;
            magnitude <= u_q[8] ? 8'd0 - u_q[7:0] : u_q[7:0];
            negative <= u_q[8];
            magnitude3 <= {2'd0, magnitude} + {1'b0, magnitude, 1'b0};
        end

    // Load the multiplier operands at phase 4 for the next group
    reg [7:0] digits;
    reg       work_negative;
    reg [7:0] work_magnitude;
    reg [9:0] work_magnitude3;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            digits <= 8'd0;
            work_negative <= 1'b0;
            work_magnitude <= 8'd0;
            work_magnitude3 <= 10'd0;
        end else if (phase == 3'd4) begin
            digits <= magnitude;
            work_negative <= negative;
            work_magnitude <= magnitude;
            work_magnitude3 <= magnitude3;
        end else begin
            digits <= {2'd0, digits[7:2]};
        end

    // Select radix-4 multiples of o and |u|, least significant digit first
    wire [1:0] digit = digits[1:0];
    reg [18:0] multiple_c;
    reg [9:0]  multiple_e;

    always @(*) begin
        case (digit)
            2'd0: multiple_c = 19'd0;
            2'd1: multiple_c = {{3{o_q[15]}}, o_q};
            2'd2: multiple_c = {{2{o_q[15]}}, o_q, 1'b0};
            default: multiple_c = {o3_q[17], o3_q};
        endcase
        case (digit)
            2'd0: multiple_e = 10'd0;
            2'd1: multiple_e = {2'd0, work_magnitude};
            2'd2: multiple_e = {1'b0, work_magnitude, 1'b0};
            default: multiple_e = work_magnitude3;
        endcase
    end

    // Register the addends so that each step is one adder
    reg [18:0] addend_c;
    reg        addend_c_negative;
    reg [9:0]  addend_e;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            addend_c <= 19'd0;
            addend_c_negative <= 1'b0;
            addend_e <= 10'd0;
        end else begin
            addend_c <= work_negative ? ~multiple_c : multiple_c;
            addend_c_negative <= work_negative;
            addend_e <= multiple_e;
        end

    // Accumulate at phases 1 to 4 and hold at phase 0
    reg [18:0] acc_c;
    reg [5:0]  low_c;
    reg [9:0]  acc_e;
    reg [5:0]  low_e;
    reg [15:0] product_e;

    wire        digit_first = phase == 3'd1;
    wire [18:0] base_c = digit_first ? 19'd0 : {{2{acc_c[18]}}, acc_c[18:2]};
    wire [9:0]  base_e = digit_first ? 10'd0 : {2'd0, acc_e[9:2]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            acc_c <= 19'd0;
            acc_e <= 10'd0;
            low_c <= 6'd0;
            low_e <= 6'd0;
            product_e <= 16'd0;
        end else begin
            if (phase != 3'd0) begin
                acc_c <= base_c + addend_c + {18'd0, addend_c_negative};
                acc_e <= base_e + addend_e;
            end
            low_c <= {acc_c[1:0], low_c[5:2]};
            low_e <= {acc_e[1:0], low_e[5:2]};
            if (phase == 3'd0)
                product_e <= {acc_e, low_e};
        end

    // Add the product to the old word in three 15-bit steps; the first sample of a window writes
    reg  [43:0] rd_q;
    wire [43:0] old = first_sample ? 44'd0 : rd_q;
    wire [23:0] product = (phase == 3'd0) ? {acc_c[17:0], low_c} : {8'd0, product_e};
    wire [15:0] sum_low = {1'b0, old[14:0]} + {1'b0, product[14:0]};

    reg [14:0] step1_sum;
    reg        step1_carry;
    reg [28:0] step1_old;
    reg [8:0]  step1_product;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step1_sum <= 15'd0;
            step1_carry <= 1'b0;
            step1_old <= 29'd0;
            step1_product <= 9'd0;
        end else begin
            step1_sum <= sum_low[14:0];
            step1_carry <= sum_low[15];
            step1_old <= old[43:15];
            step1_product <= product[23:15];
        end

    wire [15:0] sum_mid = {1'b0, step1_old[14:0]}
                        + {1'b0, {6{step1_product[8]}}, step1_product}
                        + {15'd0, step1_carry};

    reg [29:0] step2_sum;
    reg        step2_carry;
    reg [13:0] step2_old;
    reg        step2_sign;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step2_sum <= 30'd0;
            step2_carry <= 1'b0;
            step2_old <= 14'd0;
            step2_sign <= 1'b0;
        end else begin
            step2_sum <= {sum_mid[14:0], step1_sum};
            step2_carry <= sum_mid[15];
            step2_old <= step1_old[28:15];
            step2_sign <= step1_product[8];
        end

    wire [13:0] sum_high = step2_old + {14{step2_sign}} + {13'd0, step2_carry};

    reg [43:0] step3_sum;
    reg [43:0] write_data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step3_sum <= 44'd0;
            write_data <= 44'd0;
        end else begin
            step3_sum <= {sum_high, step2_sum};
            write_data <= step3_sum;
        end

    // Decode the port use of the next step: R_C(j) at phase 3 of group j+1, W_C(j) at phase 4
    // of group j+2, R_E(j) at phase 0 of group j+2, W_E(j) at phase 1 of group j+3;
    // phase 2 is left to the estimator
    reg       op_valid;
    reg       op_write;
    reg       op_energy;
    reg [3:0] op_element;

    always @(*) begin
        op_valid = 1'b0;
        op_write = 1'b0;
        op_energy = 1'b0;
        op_element = group[3:0] - 4'd1;
        case (phase)
            3'd2: begin
                op_valid = group >= 5'd1 && group <= 5'd16;
            end
            3'd3: begin
                op_valid = group >= 5'd2 && group <= 5'd17;
                op_write = 1'b1;
                op_element = group[3:0] - 4'd2;
            end
            3'd4: begin
                op_valid = group >= 5'd1 && group <= 5'd16;
                op_energy = 1'b1;
            end
            default: begin
                op_valid = phase == 3'd0 && group >= 5'd3;
                op_write = 1'b1;
                op_energy = 1'b1;
                op_element = group[3:0] - 4'd3;
            end
        endcase
    end

    wire corr_op = burst && op_valid;
    wire est_grant = est_rd_req && !corr_op;

    assign est_rd_ack = est_grant;

    // Register the port in front of the macro
    reg       ram_cs;
    reg       ram_we;
    reg [5:0] ram_addr;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ram_cs <= 1'b0;
            ram_we <= 1'b0;
            ram_addr <= 6'd0;
        end else begin
            ram_cs <= corr_op || est_grant;
            ram_we <= corr_op && op_write;
            ram_addr <= corr_op ? {bank, op_energy, op_element} : {!bank, est_rd_addr};
        end

    // Return estimator reads three cycles after their grant
    reg est_op;
    reg est_out;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            est_op <= 1'b0;
            est_out <= 1'b0;
            est_rd_valid <= 1'b0;
        end else begin
            est_op <= est_grant;
            est_out <= est_op;
            est_rd_valid <= est_out;
        end

    // Register the read data at the macro pins; bits 63:44 only repeat the sign
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] bank_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    sram_1p_64x64 u_bank (
        .clk  (clk),
        .cs   (ram_cs),
        .we   (ram_we),
        .addr (ram_addr),
        .wdata({{20{write_data[43]}}, write_data}),
        .rdata(bank_rdata)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            rd_q <= 44'd0;
        else
            rd_q <= bank_rdata[43:0];

    assign rd_data = rd_q;

endmodule
