// AHB-Lite register slave

module ahb_regs #(
    parameter [7:0] DELAY_RESET = 8'd35
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hsel,
    input  wire [11:0]  haddr,
    input  wire [1:0]   htrans,
    input  wire         hwrite,
    input  wire [2:0]   hsize,
    input  wire [31:0]  hwdata,
    input  wire         hready,
    output reg  [31:0]  hrdata,
    output reg          hreadyout,
    output reg          hresp,
    output reg          cal_en,
    output reg  [7:0]   delay,
    output reg  [4:0]   window,
    output reg          status_write,
    input  wire [191:0] coef,
    input  wire [15:0]  windows,
    input  wire [7:0]   drops,
    input  wire         locked,
    input  wire         cal_running
);

    localparam [31:0] ID_VALUE = 32'h4C57_0002;

    // SEQ and NONSEQ are taken alike, and no register is wider than 8 bits
    wire unused_inputs = &{1'b0, htrans[0], hwdata[31:8]};

    // Decode the address phase
    // Word index 0 to 4 is ID, CTRL, DELAY, WINDOW, STATUS; 16 to 31 is COEF.
    wire       transfer = hsel & hready & htrans[1];
    wire       low_block = (haddr[11:6] == 6'd0) & (haddr[5:2] <= 4'd4);
    wire       coef_block = (haddr[11:7] == 5'd0) & haddr[6];
    wire       status_address = (haddr[11:6] == 6'd0) & (haddr[5:2] == 4'd4);
    wire       writable = ((haddr[11:6] == 6'd0) & (haddr[5:4] == 2'd0) & (haddr[3:2] != 2'd0)) | status_address;
    wire       legal = (hsize == 3'd2) & (haddr[1:0] == 2'd0)
                     & (hwrite ? writable : (low_block | coef_block));
    wire       start_read = transfer & ~hwrite & legal;
    wire       start_error = transfer & ~legal;
    wire       start_write = transfer & hwrite & legal;

    // Sequence the data phase
    // A STATUS write has a data phase of its own, so that CAL_EN, DELAY and
    // WINDOW never take it.
    reg       read_wait;
    reg       error_wait;
    reg       write_phase;
    reg [4:0] read_index;
    reg [1:0] write_index;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            read_wait <= 1'b0;
            error_wait <= 1'b0;
            write_phase <= 1'b0;
            status_write <= 1'b0;
            read_index <= 5'd0;
            write_index <= 2'd0;
        end else if (read_wait || error_wait) begin
            hreadyout <= 1'b1;
            read_wait <= 1'b0;
            error_wait <= 1'b0;
            write_phase <= 1'b0;
            status_write <= 1'b0;
        end else begin
            hreadyout <= ~(start_read | start_error);
            hresp <= start_error;
            read_wait <= start_read;
            error_wait <= start_error;
            write_phase <= start_write & ~status_address;
            status_write <= start_write & status_address;
            if (transfer) begin
                read_index <= {haddr[6], haddr[5:2]};
                write_index <= haddr[3:2];
            end
        end

    // Select the read data in the wait state
    reg [31:0] read_value;

    always @(*) begin
        case (read_index)
            5'd0:    read_value = ID_VALUE;
            5'd1:    read_value = {31'd0, cal_en};
            5'd2:    read_value = {24'd0, delay};
            5'd3:    read_value = {27'd0, window};
            5'd4:    read_value = {windows, drops, 6'd0, cal_running, locked};
            default: read_value = {{20{coef[12*read_index[3:0]+11]}}, coef[12*read_index[3:0] +: 12]};
        endcase
    end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            hrdata <= 32'd0;
        else if (read_wait)
            hrdata <= read_value;

    // Write at the end of the data phase
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cal_en <= 1'b0;
            delay <= DELAY_RESET;
            window <= 5'd16;
        end else if (write_phase) begin
            case (write_index)
                2'd1:
                    cal_en <= hwdata[0];
                2'd2:
                    delay <= (hwdata[7:0] == 8'd0) ? 8'd1 : hwdata[7:0];
                default:
                    if (hwdata[4:0] < 5'd4)
                        window <= 5'd4;
                    else if (hwdata[4:0] > 5'd20)
                        window <= 5'd20;
                    else
                        window <= hwdata[4:0];
            endcase
        end

endmodule
