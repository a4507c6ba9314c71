// Output FIFO across clk_mod and hclk

module async_fifo (
    input  wire        wclk,
    input  wire        wrst_n,
    input  wire        wr_en,
    input  wire [63:0] wr_data,
    output reg  [7:0]  drops,
    input  wire        drops_clear,
    input  wire        rclk,
    input  wire        rrst_n,
    output wire        rd_valid,
    output wire [63:0] rd_data,
    input  wire        rd_ready,
    input  wire        test_mode
);

    // Write side (wclk)

    // Copy of the read-side reset, used as a flush
    wire read_ready_w;

    reset_sync u_read_reset_sync (
        .clk         (wclk),
        .rst_n       (wrst_n),
        .test_mode   (test_mode),
        .source_rst_n(rrst_n),
        .sync_rst_n  (read_ready_w)
    );

    // Synchronise the read pointer
    // One stage longer than the reset copy, so a pointer jump caused by the
    // read-side reset always arrives together with or after the flush.
    reg  [8:0] read_gray;
    wire [8:0] read_gray_w;

    sync_2ff #(
        .WIDTH (9),
        .STAGES(3)
    ) u_read_pointer_sync (
        .clk  (wclk),
        .rst_n(wrst_n),
        .d    (read_gray),
        .q    (read_gray_w)
    );

    // Detect full
    reg  [8:0] write_binary;
    reg  [8:0] write_gray;
    wire       full = (write_gray == {~read_gray_w[8:7], read_gray_w[6:0]});
    wire       write = wr_en & ~full & read_ready_w;
    wire [8:0] write_binary_next = write_binary + 9'd1;

    // Advance the write pointer
    always @(posedge wclk or negedge wrst_n)
        if (!wrst_n) begin
            write_binary <= 9'd0;
            write_gray <= 9'd0;
        end else if (!read_ready_w) begin
            write_binary <= 9'd0;
            write_gray <= 9'd0;
        end else if (write) begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next ^ (write_binary_next >> 1);
        end

    // Count words dropped on full
    // A clear restarts the count in its own cycle, and a drop in that cycle
    // is the first of the new count.
    wire drop = wr_en & full & read_ready_w;

    always @(posedge wclk or negedge wrst_n)
        if (!wrst_n)
            drops <= 8'd0;
        else if (drops_clear)
            drops <= {7'd0, drop};
        else if (drop && drops != 8'hFF)
            drops <= drops + 8'd1;

    // Storage, word bits 31:0 in u_ram0 and 63:32 in u_ram1
    wire        issue;
    reg  [8:0]  read_binary;
    wire [63:0] ram_dout;

    sram_2p_256x32 u_ram0 (
        .a_clk (wclk),
        .a_wen (write),
        .a_addr(write_binary[7:0]),
        .a_din (wr_data[31:0]),
        .b_clk (rclk),
        .b_ren (issue),
        .b_addr(read_binary[7:0]),
        .b_dout(ram_dout[31:0])
    );

    sram_2p_256x32 u_ram1 (
        .a_clk (wclk),
        .a_wen (write),
        .a_addr(write_binary[7:0]),
        .a_din (wr_data[63:32]),
        .b_clk (rclk),
        .b_ren (issue),
        .b_addr(read_binary[7:0]),
        .b_dout(ram_dout[63:32])
    );

    // Read side (rclk)

    // Copy of the write-side reset, used as a flush
    wire write_ready_r;

    reset_sync u_write_reset_sync (
        .clk         (rclk),
        .rst_n       (rrst_n),
        .test_mode   (test_mode),
        .source_rst_n(wrst_n),
        .sync_rst_n  (write_ready_r)
    );

    // Synchronise the write pointer
    wire [8:0] write_gray_r;

    sync_2ff #(
        .WIDTH (9),
        .STAGES(3)
    ) u_write_pointer_sync (
        .clk  (rclk),
        .rst_n(rrst_n),
        .d    (write_gray),
        .q    (write_gray_r)
    );

    // Issue a read when the buffer has room for every word in flight
    // At most two words are read ahead, which is all the buffer holds, so the
    // read never depends on rd_ready.
    reg        read_access;
    reg        buffer_index_in;
    reg        buffer_index_out;
    reg  [1:0] buffer_count;
    reg        fetch_valid;
    wire       empty = (read_gray == write_gray_r);
    wire       room = (buffer_count == 2'd0 && !(read_access && fetch_valid))
                    || (buffer_count == 2'd1 && !read_access && !fetch_valid);
    assign     issue = write_ready_r & ~empty & room;
    wire [8:0] read_binary_next = read_binary + 9'd1;

    // Register the SRAM output as it arrives
    reg [63:0] fetch_data;

    always @(posedge rclk or negedge rrst_n)
        if (!rrst_n)
            fetch_data <= 64'd0;
        else
            fetch_data <= ram_dout;

    // Advance the read pointer and the read pipeline
    assign rd_valid = write_ready_r & (buffer_count != 2'd0);

    wire pop = rd_valid & rd_ready;

    always @(posedge rclk or negedge rrst_n)
        if (!rrst_n) begin
            read_binary <= 9'd0;
            read_gray <= 9'd0;
            read_access <= 1'b0;
            fetch_valid <= 1'b0;
            buffer_index_in <= 1'b0;
            buffer_index_out <= 1'b0;
            buffer_count <= 2'd0;
        end else if (!write_ready_r) begin
            read_binary <= 9'd0;
            read_gray <= 9'd0;
            read_access <= 1'b0;
            fetch_valid <= 1'b0;
            buffer_index_in <= 1'b0;
            buffer_index_out <= 1'b0;
            buffer_count <= 2'd0;
        end else begin
            if (issue) begin
                read_binary <= read_binary_next;
                read_gray <= read_binary_next ^ (read_binary_next >> 1);
            end
            read_access <= issue;
            fetch_valid <= read_access;
            if (fetch_valid)
                buffer_index_in <= ~buffer_index_in;
            if (pop)
                buffer_index_out <= ~buffer_index_out;
            if (fetch_valid && !pop)
                buffer_count <= buffer_count + 2'd1;
            else if (pop && !fetch_valid)
                buffer_count <= buffer_count - 2'd1;
        end

    // Two-entry skid buffer
    reg [63:0] buffer0;
    reg [63:0] buffer1;

    always @(posedge rclk or negedge rrst_n)
        if (!rrst_n) begin
            buffer0 <= 64'd0;
            buffer1 <= 64'd0;
        end else if (fetch_valid) begin
            if (buffer_index_in)
                buffer1 <= fetch_data;
            else
                buffer0 <= fetch_data;
        end

    assign rd_data = buffer_index_out ? buffer1 : buffer0;

endmodule
