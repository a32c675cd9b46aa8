// Local time base

module utx_timebase (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        time_load,
    input  wire [31:0] time_value,
    output reg  [31:0] now
);

    always @(posedge clk) begin
        if (!rst_n) begin
            now <= 32'd0;
        end else if (time_load) begin
            now <= time_value;
        end else begin
            now <= now + 32'd1;
        end
    end

endmodule
