module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input      [63:0] wdata_in,
    input      [6:0]  raddr_in,
    input      [6:0]  waddr_in,
    input      [63:0] wmask_in,
    input             wen_in,
    input             ren_in,
    input             wclk,
    input             rclk
);

    reg [63:0] rows [0:127];

    // masked write
    always @(posedge wclk) begin
        if (wen_in) begin
            rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // registered read, old row on a same-edge write
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= rows[raddr_in];
        end
    end

endmodule
