// On-chip clock controller

module utx_occ #(
    parameter TRUNKS = 1
) (
    input  wire              clk_func,
    input  wire              clk_test,
    input  wire              test_mode,
    input  wire              scan_en,
    input  wire [TRUNKS-1:0] wake,
    output wire [TRUNKS-1:0] clk_trunk
);

    localparam [2:0] FUNC    = 3'd0;
    localparam [2:0] TO_TEST = 3'd1;
    localparam [2:0] SHIFT   = 3'd2;
    localparam [2:0] TO_FUNC = 3'd3;
    localparam [2:0] WAIT    = 3'd4;
    localparam [2:0] PULSE   = 3'd5;
    localparam [2:0] DONE    = 3'd6;

    wire       scan_en_sync;
    wire       clk_muxed;
    reg  [2:0] state;
    reg  [2:0] state_next;
    reg  [1:0] count;
    reg        select_test;
    reg        func_window;
    reg        open_window;

    // Synchronize scan_en to the free clock
    utx_sync2 #(
        .WIDTH(1)
    ) u_scan_en_sync (
        .clk(clk_func),
        .d  (scan_en),
        .q  (scan_en_sync)
    );

    // Choose the next state
    always @(*) begin
        state_next = state;
        case (state)
            FUNC: begin
                state_next = TO_TEST;
            end
            TO_TEST: begin
                if (count == 2'd3)
                    state_next = SHIFT;
            end
            SHIFT: begin
                if (!scan_en_sync)
                    state_next = TO_FUNC;
            end
            TO_FUNC: begin
                if (count == 2'd3)
                    state_next = WAIT;
            end
            WAIT: begin
                if (count == 2'd3)
                    state_next = PULSE;
            end
            PULSE: begin
                if (count == 2'd1)
                    state_next = DONE;
            end
            DONE: begin
                if (scan_en_sync)
                    state_next = TO_TEST;
            end
            default: begin
                state_next = FUNC;
            end
        endcase
    end

    // Advance the state and its cycle count
    // test_mode is static, so it serves as the controller's synchronous clear.
    always @(posedge clk_func) begin
        if (!test_mode) begin
            state <= FUNC;
            count <= 2'd0;
        end else begin
            state <= state_next;
            if (state_next != state)
                count <= 2'd0;
            else
                count <= count + 2'd1;
        end
    end

    // Move the select one cycle after the gates have closed
    always @(posedge clk_func) begin
        if (!test_mode)
            select_test <= 1'b0;
        else if (state == TO_TEST)
            select_test <= 1'b1;
        else if (state == TO_FUNC)
            select_test <= 1'b0;
    end

    // Register the gate windows
    always @(posedge clk_func) begin
        if (!test_mode) begin
            func_window <= 1'b1;
            open_window <= 1'b0;
        end else begin
            func_window <= 1'b0;
            open_window <= (state_next == SHIFT) || (state_next == PULSE);
        end
    end

    utx_clock_mux u_mux (
        .clk_func   (clk_func),
        .clk_test   (clk_test),
        .select_test(select_test),
        .clk        (clk_muxed)
    );

    // Gate each trunk
    genvar trunk;
    generate
        for (trunk = 0; trunk < TRUNKS; trunk = trunk + 1) begin : g_trunk
            utx_clock_gate u_gate (
                .clk   (clk_muxed),
                .enable((func_window && wake[trunk]) || open_window),
                .gclk  (clk_trunk[trunk])
            );
        end
    endgenerate

endmodule
