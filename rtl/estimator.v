// Coefficient estimator

module estimator (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         est_start,
    output wire         rd_req,
    output wire [4:0]   rd_addr,
    input  wire         rd_ack,
    input  wire         rd_valid,
    input  wire [43:0]  rd_data,
    output reg          est_valid,
    output reg  [3:0]   est_index,
    output reg  [11:0]  est_coef,
    output reg          est_commit,
    output reg  [191:0] coef_flat,
    output reg  [15:0]  windows
);

    // The load starts a fixed time after est_start, so that the commit lag is a constant.
    // With at most four cycles of wait per read, an element takes at most 29 cycles in
    // the first pass and 37 in the second, and the last state reaches the ring by 1072.
    localparam [10:0] LOAD_TIME = 11'd1080;

    localparam [3:0] IDLE   = 4'd0;
    localparam [3:0] READ   = 4'd1;
    localparam [3:0] NORM   = 4'd2;
    localparam [3:0] CHUNK  = 4'd3;
    localparam [3:0] ROUND  = 4'd4;
    localparam [3:0] RAW    = 4'd5;
    localparam [3:0] STEP   = 4'd6;
    localparam [3:0] SUM    = 4'd7;
    localparam [3:0] UPDATE = 4'd8;
    localparam [3:0] WAIT   = 4'd9;
    localparam [3:0] LOAD   = 4'd10;

    reg [3:0]  fsm;
    reg        pass;
    reg [3:0]  element;
    reg [10:0] timer;

    // Read E_e, then C_e, of the finished bank
    reg asked_energy;
    reg asked_correlation;
    reg got_energy;

    assign rd_req = fsm == READ && !asked_correlation;
    assign rd_addr = {!asked_energy, element};

    wire take_energy = fsm == READ && rd_valid && !got_energy;
    wire take_correlation = fsm == READ && rd_valid && got_energy;

    // Count the leading zeros of E_e, so that X_e = C_e * 2^(36 - L_e)
    reg [5:0] leading_zeros;
    integer   bit_index;

    always @(*) begin
        leading_zeros = 6'd0;
        for (bit_index = 0; bit_index < 36; bit_index = bit_index + 1)
            if (rd_data[bit_index])
                leading_zeros = 6'd35 - bit_index[5:0];
    end

    wire energy_zero = rd_data[35:0] == 36'd0;

    // Normalise; the second pass shifts four more places for 16 * X_e
    reg [5:0] shift_count;
    reg       frozen;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            shift_count <= 6'd0;
            frozen <= 1'b0;
        end else if (take_energy) begin
            shift_count <= energy_zero ? 6'd0 : leading_zeros + {3'd0, pass, 2'd0};
            frozen <= energy_zero;
        end else if (fsm == NORM && shift_count != 6'd0) begin
            if (shift_count[5:2] != 4'd0)
                shift_count <= shift_count - 6'd4;
            else
                shift_count <= shift_count - 6'd1;
        end

    // Add in 15-bit chunks: S + X in the first pass, 16 * X - S in the second
    reg  [59:0] x_reg;
    reg  [59:0] s_reg;
    reg  [1:0]  chunk;
    reg         carry;
    wire        chunk_carry_in = chunk == 2'd0 ? pass : carry;
    wire [14:0] s_operand = pass ? ~s_reg[14:0] : s_reg[14:0];
    wire [15:0] chunk_sum = {1'b0, x_reg[14:0]} + {1'b0, s_operand} + {15'd0, chunk_carry_in};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            x_reg <= 60'd0;
            carry <= 1'b0;
        end else if (take_correlation) begin
            x_reg <= {{16{rd_data[43]}}, rd_data};
        end else if (fsm == NORM && shift_count != 6'd0) begin
            if (shift_count[5:2] != 4'd0)
                x_reg <= {x_reg[55:0], 4'd0};
            else
                x_reg <= {x_reg[58:0], 1'b0};
        end else if (fsm == CHUNK) begin
            x_reg <= {chunk_sum[14:0], x_reg[59:15]};
            carry <= chunk_sum[15];
        end

    // Rotate S through the adder; it is back in place after four chunks
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            s_reg <= 60'd0;
        else if (est_start && fsm == IDLE)
            s_reg <= 60'd0;
        else if (fsm == CHUNK)
            s_reg <= {pass ? s_reg[14:0] : chunk_sum[14:0], s_reg[59:15]};

    // Clamp the raw estimate r = RoundShift(D, 28), D in x_reg after the second pass.
    // Where D >> 28 is at or beyond a limit the rounding bit cannot change the result,
    // so only the low 24 bits need the increment.
    reg         round_bit;
    wire [31:0] quotient = x_reg[59:28];
    wire        raw_high = !quotient[31] && (quotient[30:23] != 8'd0 || quotient[22:0] == 23'h7fffff);
    wire        raw_low = quotient[31] && (quotient[30:23] != 8'hff || quotient[22:0] == 23'd0);
    wire [23:0] raw_next = raw_high ? 24'h7fffff
                         : raw_low ? 24'h800001
                         : quotient[23:0] + {23'd0, round_bit};

    // Round the step a = RoundShift(r, 5)
    reg  [23:0] raw;
    wire        step_round = raw[4] && (!raw[23] || raw[3:0] != 4'd0);
    wire [19:0] step_next = {raw[23], raw[23:5]} + {19'd0, step_round};

    // Saturate the new state, Q16
    reg  [19:0]  step;
    reg  [17:0]  old_state;
    reg  [19:0]  state_sum;
    wire         state_high = !state_sum[19] && state_sum[18:17] != 2'd0;
    wire         state_low = state_sum[19] && state_sum[18:17] != 2'd3;
    wire [17:0]  state_next = state_high ? 18'h1ffff
                            : state_low ? 18'h20000
                            : state_sum[17:0];

    // Circulate the states through a ring of 16 registers, one place per cycle, with
    // element head in ring[0]; this avoids a load enable on every state bit
    reg  [3:0]   head;
    wire [287:0] ring_flat;
    wire [3:0]   ring_position = element - head;
    wire [17:0]  ring_read = ring_flat[18*ring_position +: 18];

    // Hold a new state until its element passes ring[0]
    reg          pending;
    reg  [3:0]   pending_element;
    reg  [17:0]  pending_state;
    wire         ring_write = pending && pending_element == head;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            round_bit <= 1'b0;
            raw <= 24'd0;
            step <= 20'd0;
            old_state <= 18'd0;
            state_sum <= 20'd0;
            head <= 4'd0;
        end else begin
            head <= head + 4'd1;
            if (fsm == ROUND)
                round_bit <= x_reg[27] && (!x_reg[59] || x_reg[26:0] != 27'd0);
            if (fsm == RAW)
                raw <= raw_next;
            if (fsm == STEP)
                step <= step_next;
            if (fsm == STEP || fsm == LOAD)
                old_state <= ring_read;
            if (fsm == SUM)
                state_sum <= {{2{old_state[17]}}, old_state} + step;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pending <= 1'b0;
            pending_element <= 4'd0;
            pending_state <= 18'd0;
        end else if (fsm == UPDATE && !pending) begin
            pending <= !frozen;
            pending_element <= element;
            pending_state <= state_next;
        end else if (ring_write) begin
            pending <= 1'b0;
        end

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_ring
            reg  [17:0] value;
            wire [17:0] value_in;

            if (e == 15) begin : g_tail
                assign value_in = ring_write ? pending_state : ring_flat[17:0];
            end else begin : g_link
                assign value_in = ring_flat[18*(e+1) +: 18];
            end

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    value <= 18'd0;
                else
                    value <= value_in;

            assign ring_flat[18*e +: 18] = value;
        end
    endgenerate

    // Step through both passes, then wait for the load time
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fsm <= IDLE;
            pass <= 1'b0;
            element <= 4'd0;
            timer <= 11'd0;
            asked_energy <= 1'b0;
            asked_correlation <= 1'b0;
            got_energy <= 1'b0;
            chunk <= 2'd0;
        end else begin
            if (fsm != IDLE)
                timer <= timer + 11'd1;
            if (rd_req && rd_ack) begin
                asked_energy <= 1'b1;
                asked_correlation <= asked_energy;
            end
            if (take_energy)
                got_energy <= 1'b1;
            case (fsm)
                IDLE: begin
                    if (est_start) begin
                        fsm <= READ;
                        pass <= 1'b0;
                        element <= 4'd0;
                        timer <= 11'd0;
                    end
                end
                READ: begin
                    if (take_correlation) begin
                        fsm <= NORM;
                        asked_energy <= 1'b0;
                        asked_correlation <= 1'b0;
                        got_energy <= 1'b0;
                    end
                end
                NORM: begin
                    chunk <= 2'd0;
                    if (shift_count == 6'd0)
                        fsm <= CHUNK;
                end
                CHUNK: begin
                    chunk <= chunk + 2'd1;
                    if (chunk == 2'd3) begin
                        if (pass) begin
                            fsm <= ROUND;
                        end else begin
                            fsm <= READ;
                            element <= element + 4'd1;
                            if (element == 4'd15)
                                pass <= 1'b1;
                        end
                    end
                end
                ROUND: fsm <= RAW;
                RAW: fsm <= STEP;
                STEP: fsm <= SUM;
                SUM: fsm <= UPDATE;
                UPDATE: begin
                    if (!pending) begin
                        element <= element + 4'd1;
                        fsm <= element == 4'd15 ? WAIT : READ;
                    end
                end
                WAIT: begin
                    if (timer >= LOAD_TIME)
                        fsm <= LOAD;
                end
                LOAD: begin
                    element <= element + 4'd1;
                    if (element == 4'd15)
                        fsm <= IDLE;
                end
                default: fsm <= IDLE;
            endcase
        end

    // Round the coefficient c = RoundShift(state, 6); only the top can saturate, since the
    // state floor -2^17 maps to -2048 exactly
    wire        coef_round = old_state[5] && (!old_state[17] || old_state[4:0] != 5'd0);
    wire [12:0] coef_wide = {old_state[17], old_state[17:6]} + {12'd0, coef_round};
    wire [11:0] coef_next = coef_wide[12:11] == 2'b01 ? 12'h7ff : coef_wide[11:0];

    // Send the 16 coefficients, then one commit
    reg       loading;
    reg [3:0] load_index;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            loading <= 1'b0;
            load_index <= 4'd0;
            est_valid <= 1'b0;
            est_index <= 4'd0;
            est_coef <= 12'd0;
            est_commit <= 1'b0;
        end else begin
            loading <= fsm == LOAD;
            load_index <= element;
            est_valid <= loading;
            est_index <= load_index;
            est_coef <= coef_next;
            est_commit <= est_valid && est_index == 4'd15;
        end

    // Keep a status copy: a delay line of the load, taken whole at the commit.
    // Its clock runs only while the 16 coefficients go out and at the commit,
    // so the shadow holds the load, last coefficient on top, when it is taken.
    wire status_clk;

    clock_gate u_status_gate (
        .clk      (clk),
        .enable   (est_valid | est_commit),
        .gated_clk(status_clk)
    );

    reg [191:0] shadow;

    always @(posedge status_clk or negedge rst_n)
        if (!rst_n) begin
            shadow <= 192'd0;
            coef_flat <= 192'd0;
            windows <= 16'd0;
        end else begin
            shadow <= {est_coef, shadow[191:12]};
            if (est_commit) begin
                coef_flat <= shadow;
                windows <= windows + 16'd1;
            end
        end

endmodule
