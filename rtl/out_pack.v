// Output rounding and word packing

module out_pack (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [19:0] s_in,
    input  wire        s_valid,
    input  wire [7:0]  s_tag,
    output reg  [15:0] o_sample,
    output reg         o_valid,
    output reg  [7:0]  o_tag,
    output reg         wr_en,
    output reg  [63:0] wr_data
);

    // Remove the mid-scale offset and saturate to 16 bits
    wire        below = s_in[19];
    wire        above = !s_in[19] && (s_in[18:16] != 3'd0);
    wire [15:0] sample = below ? 16'h8000
                       : above ? 16'h7fff
                       : {~s_in[15], s_in[14:0]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            o_sample <= 16'd0;
            o_valid <= 1'b0;
            o_tag <= 8'd0;
        end else begin
            o_sample <= sample;
            o_valid <= s_valid;
            o_tag <= s_tag;
        end

    // Place each sample in its lane and write the word with the fourth
    wire [1:0] lane = o_tag[2:1];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            wr_data <= 64'd0;
            wr_en <= 1'b0;
        end else begin
            wr_en <= o_valid && lane == 2'd3;
            if (o_valid)
                case (lane)
                    2'd0: wr_data[15:0] <= o_sample;
                    2'd1: wr_data[31:16] <= o_sample;
                    2'd2: wr_data[47:32] <= o_sample;
                    default: wr_data[63:48] <= o_sample;
                endcase
        end

endmodule
