// AXI4-Stream output register

module axis_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rd_valid,
    input  wire [63:0] rd_data,
    output wire        rd_ready,
    output reg  [63:0] m_axis_tdata,
    output reg         m_axis_tvalid,
    input  wire        m_axis_tready
);

    // Load when the presented word leaves or nothing is presented
    // m_axis_tready only reaches load enables here and in the FIFO buffer.
    assign rd_ready = m_axis_tready | ~m_axis_tvalid;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tdata <= 64'd0;
        end else if (rd_ready) begin
            m_axis_tvalid <= rd_valid;
            if (rd_valid)
                m_axis_tdata <= rd_data;
        end

endmodule
