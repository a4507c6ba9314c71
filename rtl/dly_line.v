// Select vector delay line

module dly_line (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] vec_in,
    input  wire [7:0]   tag,
    input  wire [7:0]   delay,
    output wire [127:0] vec_out
);

    // Write pointer and the read address for the next cycle. The read address
    // trails the write address by delay, which is at least 1, so the same address
    // is never read and written in one cycle.
    reg  [7:0] write_addr;
    reg  [7:0] read_addr;
    wire [7:0] write_next = write_addr + 8'd1;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_addr <= 8'd0;
            read_addr <= 8'd0;
        end else begin
            write_addr <= write_next;
            read_addr <= write_next - delay;
        end

    // Read only for the use counter's aligned interval. Its vectors reach vec_out
    // two cycles after the read, while the tag shows indices 2 and 3, so the
    // macros are read while the tag shows indices 0 and 1.
    wire read_window = tag[7] & (tag[6:1] == 6'd0);
    reg  read_window_q;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            read_window_q <= 1'b0;
        else
            read_window_q <= read_window;

    // Four macros for phases 0-1, 2-3, 4-5 and 6-7
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire [31:0] read_data;

            sram_2p_256x32 u_ram (
                .a_clk (clk),
                .a_wen (1'b1),
                .a_addr(write_addr),
                .a_din (vec_in[32*b +: 32]),
                .b_clk (clk),
                .b_ren (read_window),
                .b_addr(read_addr),
                .b_dout(read_data)
            );

            // Register the read data at the macro pins, because the macro
            // clock-to-output takes most of the cycle. Each macro's register
            // has a gate of its own, because the macros lie at both ends of
            // the strip, and it is clocked only after a read.
            wire vec_clk;

            clock_gate u_vec_gate (
                .clk      (clk),
                .enable   (read_window_q),
                .gated_clk(vec_clk)
            );

            reg [31:0] read_q;

            always @(posedge vec_clk or negedge rst_n)
                if (!rst_n)
                    read_q <= 32'd0;
                else
                    read_q <= read_data;

            assign vec_out[32*b +: 32] = read_q;
        end
    endgenerate

endmodule
