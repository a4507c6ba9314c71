// Element use counts

module use_count (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] vec,
    input  wire [7:0]   tag,
    input  wire [3:0]   u_index,
    output wire [8:0]   u_value,
    output reg          u_valid
);

    // Register vec and tag at the input, because vec arrives from both ends of the strip
    wire [127:0] vec_q;
    reg  [7:0]   tag_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            tag_q <= 8'd0;
        else
            tag_q <= tag;

    // Take vec only for tag indices 2 and 3, the only vectors that are
    // counted. Each quarter comes from one delay-line macro and is placed
    // towards it, so each has a gate of its own.
    wire vec_enable = tag[7] & (tag[6:1] == 6'd1);

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire       vec_clk;
            reg [31:0] bank_q;

            clock_gate u_vec_gate (
                .clk      (clk),
                .enable   (vec_enable),
                .gated_clk(vec_clk)
            );

            always @(posedge vec_clk or negedge rst_n)
                if (!rst_n)
                    bank_q <= 32'd0;
                else
                    bank_q <= vec[32*b +: 32];

            assign vec_q[32*b +: 32] = bank_q;
        end
    endgenerate

    // Pick tag indices 2 and 3, the aligned interval of an o[m] with m = 0 mod 64
    wire aligned = tag_q[7] && tag_q[6:1] == 6'd1;
    wire second = tag_q[0];

    // Skip m = 0 and m = 64, whose aligned vectors may predate reset
    reg [1:0] intervals_seen;
    wire      armed = intervals_seen[1];
    wire      take = aligned && armed;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            intervals_seen <= 2'd0;
        else if (aligned && second && !armed)
            intervals_seen <= intervals_seen + 2'd1;

    // Count each element over the two cycles
    wire [79:0] count_flat;

    genvar e;
    generate
        for (e = 0; e < 16; e = e + 1) begin : g_element
            wire [3:0] uses = {3'd0, vec_q[e]}
                            + {3'd0, vec_q[16+e]}
                            + {3'd0, vec_q[32+e]}
                            + {3'd0, vec_q[48+e]}
                            + {3'd0, vec_q[64+e]}
                            + {3'd0, vec_q[80+e]}
                            + {3'd0, vec_q[96+e]}
                            + {3'd0, vec_q[112+e]};
            reg  [4:0] count;

            // Restart in the first cycle, so no older value can leak in
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    count <= 5'd0;
                else if (take)
                    count <= (second ? count : 5'd0) + {1'b0, uses};

            assign count_flat[5*e +: 5] = count;
        end
    endgenerate

    // Sum all counts in two steps
    reg [27:0] quarter;
    reg [8:0]  total;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_quarter
            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    quarter[7*q +: 7] <= 7'd0;
                else
                    quarter[7*q +: 7] <= {2'd0, count_flat[20*q +: 5]}
                                       + {2'd0, count_flat[20*q+5 +: 5]}
                                       + {2'd0, count_flat[20*q+10 +: 5]}
                                       + {2'd0, count_flat[20*q+15 +: 5]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            total <= 9'd0;
        else
            total <= {2'd0, quarter[6:0]}
                   + {2'd0, quarter[13:7]}
                   + {2'd0, quarter[20:14]}
                   + {2'd0, quarter[27:21]};

    // Flag the set once the total has settled
    reg counted;
    reg summed;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            counted <= 1'b0;
            summed <= 1'b0;
            u_valid <= 1'b0;
        end else begin
            counted <= take && second;
            summed <= counted;
            u_valid <= summed;
        end

    // Remove the mean from the requested element's count
    wire [4:0] selected = count_flat[5*u_index +: 5];

    assign u_value = {selected, 4'd0} - total;

endmodule
