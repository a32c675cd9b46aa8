// Core side of the register file

module utx_core_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        bus_rst_in,

    // control fields from the bus side
    input  wire        ctl_req,
    input  wire        ctl_enable,
    input  wire [15:0] ctl_lead_window,
    input  wire [7:0]  ctl_sp_words,
    output reg         ctl_ack,

    // counter and table window
    input  wire        win_req,
    input  wire        win_table,
    input  wire [7:0]  win_index,
    input  wire        win_write,
    input  wire [31:0] win_wdata,
    output reg         win_ack,
    output reg  [31:0] win_rdata,

    // control fields
    output reg         cfg_enable,
    output reg  [15:0] cfg_lead_window,
    output reg  [7:0]  cfg_sp_words,

    // shift-table port
    output reg         tbl_req,
    output reg         tbl_write,
    output reg  [7:0]  tbl_addr,
    output reg  [31:0] tbl_wdata,
    input  wire        tbl_ack,
    input  wire [31:0] tbl_rdata,

    // counter events
    input  wire [1:0]  ev_late,
    input  wire [1:0]  ev_abort,
    input  wire [1:0]  ev_underrun,
    input  wire [1:0]  ev_codeword,
    input  wire        ev_past,
    input  wire        ev_overlap,
    input  wire        ev_short,
    input  wire        ev_table_skip,
    input  wire [15:0] max_cycles
);

    localparam COUNTERS = 12;

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] COUNTER = 2'd1;
    localparam [1:0] TABLE   = 2'd2;

    wire                  ctl_req_sync;
    wire                  win_req_sync;
    wire [COUNTERS-1:0]   events;
    wire [16*COUNTERS-1:0] counts;
    reg  [15:0]           counter_value;
    reg  [1:0]            state;

    // Synchronize the request toggles
    utx_sync2 #(
        .WIDTH(2)
    ) u_req_sync (
        .clk(clk),
        .d  ({win_req, ctl_req}),
        .q  ({win_req_sync, ctl_req_sync})
    );

    // Take the held control fields when the request toggles
    // While either side is in reset the acknowledge follows the request, so that
    // no toggle made by a reset or from power-up state is taken. The bus side
    // clears its toggle only in its own reset, which this side sees before the
    // cleared toggle arrives, and it sends every field again once both are out.
    always @(posedge clk) begin
        if (!rst_n) begin
            ctl_ack         <= ctl_req_sync;
            cfg_enable      <= 1'b0;
            cfg_lead_window <= 16'd2048;
            cfg_sp_words    <= 8'd32;
        end else if (bus_rst_in) begin
            ctl_ack         <= ctl_req_sync;
        end else if (ctl_req_sync != ctl_ack) begin
            ctl_ack         <= ctl_req_sync;
            cfg_enable      <= ctl_enable;
            cfg_lead_window <= ctl_lead_window;
            cfg_sp_words    <= ctl_sp_words;
        end
    end

    // Serve window requests
    always @(posedge clk) begin
        if (!rst_n) begin
            state   <= IDLE;
            win_ack <= win_req_sync;
            tbl_req <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (bus_rst_in) begin
                        win_ack <= win_req_sync;
                    end else if (win_req_sync != win_ack) begin
                        tbl_req <= win_table;
                        if (win_table)
                            state <= TABLE;
                        else
                            state <= COUNTER;
                    end
                end
                COUNTER: begin
                    win_ack <= !win_ack;
                    state   <= IDLE;
                end
                TABLE: begin
                    // End the access when the bus reset is seen, because the bus side has
                    // cleared its toggle and would otherwise take this late answer as the
                    // next request's. An access already started ends within three edges.
                    if (bus_rst_in) begin
                        tbl_req <= 1'b0;
                        win_ack <= win_req_sync;
                        state   <= IDLE;
                    end else if (tbl_ack) begin
                        tbl_req <= 1'b0;
                        win_ack <= !win_ack;
                        state   <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Hold the request
    always @(posedge clk) begin
        if ((state == IDLE) && (win_req_sync != win_ack)) begin
            tbl_write <= win_write;
            tbl_addr  <= win_index;
            tbl_wdata <= win_wdata;
        end
    end

    // Select the counter read data
    always @(*) begin
        if (tbl_addr[3:0] < COUNTERS)
            counter_value = counts[16*tbl_addr[3:0] +: 16];
        else if (tbl_addr[3:0] == COUNTERS)
            counter_value = max_cycles;
        else
            counter_value = 16'd0;
    end

    always @(posedge clk) begin
        if (state == COUNTER)
            win_rdata <= {16'd0, counter_value};
        else if ((state == TABLE) && tbl_ack)
            win_rdata <= tbl_rdata;
    end

    // Count events, saturating
    assign events = {ev_table_skip,
                     ev_codeword,
                     ev_underrun,
                     ev_abort,
                     ev_short,
                     ev_overlap,
                     ev_past,
                     ev_late};

    genvar index;
    generate
        for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
            reg [15:0] count;

            always @(posedge clk) begin
                if (!rst_n)
                    count <= 16'd0;
                else if (events[index] && (count != 16'hFFFF))
                    count <= count + 16'd1;
            end

            assign counts[16*index +: 16] = count;
        end
    endgenerate

endmodule
