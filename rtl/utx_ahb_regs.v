// AHB-Lite register file

module utx_ahb_regs (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        core_rst_in,
    input  wire        pma_rst_in,

    // AHB-Lite slave
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output reg  [31:0] hrdata,
    output reg         hreadyout,
    output reg         hresp,

    // control fields to the core
    output reg         ctl_req,
    output reg         ctl_enable,
    output reg  [15:0] ctl_lead_window,
    output reg  [7:0]  ctl_sp_words,
    input  wire        ctl_ack,

    // counter and table window
    output reg         win_req,
    output reg         win_table,
    output reg  [7:0]  win_index,
    output reg         win_write,
    output reg  [31:0] win_wdata,
    input  wire        win_ack,
    input  wire [31:0] win_rdata
);

    // Identity: bits 7:4 are the layer revision, bits 3:0 the metal revision
    localparam [23:0] ID_BASE        = 24'h5554_58;
    localparam [3:0]  LAYER_REVISION = 4'd6;
    localparam [3:0]  METAL_REVISION = 4'd0;

    localparam [1:0] NONSEQ = 2'b10;
    localparam [1:0] SEQ    = 2'b11;

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] WINDOW = 2'd1;
    localparam [1:0] ERROR  = 2'd2;

    wire        ctl_ack_sync;
    wire        win_ack_sync;
    wire        take;
    wire        bad_size;
    wire        counter_space;
    wire        table_space;
    wire        local_space;
    wire        write_any;
    wire        ctl_idle;
    wire        send;
    wire [15:0] lead_written;
    wire [7:0]  sp_written;
    wire        enable_next;
    wire [15:0] lead_next;
    wire [7:0]  sp_next;
    wire        send_busy;
    wire        win_issue;
    reg  [31:0] read_value;
    wire [3:0]  metal_revision;

    reg  [1:0]  state;
    reg         issued;
    reg         access_table;
    reg  [7:0]  access_index;
    reg         access_write;
    reg         write_control;
    reg         write_lead;
    reg         write_sp;
    reg         reg_enable;
    reg  [15:0] reg_lead_window;
    reg  [7:0]  reg_sp_words;
    reg         pending;

    // Synchronize the acknowledge toggles
    utx_sync2 #(
        .WIDTH(2)
    ) u_ack_sync (
        .clk(clk),
        .d  ({win_ack, ctl_ack}),
        .q  ({win_ack_sync, ctl_ack_sync})
    );

    // Tie the metal revision bits
    genvar revision_bit;
    generate
        for (revision_bit = 0; revision_bit < 4; revision_bit = revision_bit + 1) begin : g_metal_revision
            utx_revision_tie #(
                .VALUE(METAL_REVISION[revision_bit])
            ) u_tie (
                .value(metal_revision[revision_bit])
            );
        end
    endgenerate

    // Decode the address phase
    assign take          = hsel && hready && ((htrans == NONSEQ) || (htrans == SEQ));
    assign bad_size      = (hsize != 3'd2) || (haddr[1:0] != 2'b00);
    assign counter_space = (haddr[11:7] == 5'd0) && haddr[6] && (haddr[5:2] <= 4'd12);
    assign table_space   = (haddr[11:10] == 2'b01);
    assign local_space   = (haddr[11:5] == 7'd0);

    // Apply the floors to written values
    assign lead_written = (hwdata[15:0] < 16'd1024) ? 16'd1024 : hwdata[15:0];
    assign sp_written   = (hwdata[7:0] < 8'd4) ? 8'd4 : hwdata[7:0];

    // Forward data-phase writes to a read in the same cycle
    assign enable_next = write_control ? hwdata[0] : reg_enable;
    assign lead_next   = write_lead ? lead_written : reg_lead_window;
    assign sp_next     = write_sp ? sp_written : reg_sp_words;
    assign write_any   = write_control || write_lead || write_sp;

    // Track the control send
    assign ctl_idle  = (ctl_req == ctl_ack_sync);
    assign send      = rst_n && pending && ctl_idle && !core_rst_in;
    assign send_busy = pending || write_any || !ctl_idle;

    // Select local read data
    always @(*) begin
        read_value = 32'd0;
        if (local_space) begin
            case (haddr[4:2])
                3'd0: read_value = {ID_BASE, LAYER_REVISION, metal_revision};
                3'd1: read_value = {31'd0, enable_next};
                3'd2: read_value = {16'd0, lead_next};
                3'd3: read_value = {24'd0, sp_next};
                3'd4: read_value = {29'd0, send_busy, pma_rst_in, core_rst_in};
                default: read_value = 32'd0;
            endcase
        end
    end

    // Run the bus side
    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            issued        <= 1'b0;
            hreadyout     <= 1'b1;
            hresp         <= 1'b0;
            write_control <= 1'b0;
            write_lead    <= 1'b0;
            write_sp      <= 1'b0;
        end else begin
            write_control <= 1'b0;
            write_lead    <= 1'b0;
            write_sp      <= 1'b0;
            case (state)
                IDLE: begin
                    hreadyout <= 1'b1;
                    hresp     <= 1'b0;
                    if (take) begin
                        if (bad_size) begin
                            hreadyout <= 1'b0;
                            hresp     <= 1'b1;
                            state     <= ERROR;
                        end else if (counter_space || table_space) begin
                            hreadyout <= 1'b0;
                            if (core_rst_in) begin
                                hresp <= 1'b1;
                                state <= ERROR;
                            end else begin
                                issued <= 1'b0;
                                state  <= WINDOW;
                            end
                        end else begin
                            hrdata        <= read_value;
                            write_control <= hwrite && local_space && (haddr[4:2] == 3'd1);
                            write_lead    <= hwrite && local_space && (haddr[4:2] == 3'd2);
                            write_sp      <= hwrite && local_space && (haddr[4:2] == 3'd3);
                        end
                    end
                end
                WINDOW: begin
                    if (core_rst_in) begin
                        hresp <= 1'b1;
                        state <= ERROR;
                    end else if (issued && (win_ack_sync == win_req)) begin
                        hrdata    <= win_rdata;
                        hreadyout <= 1'b1;
                        state     <= IDLE;
                    end else if (!issued && (win_ack_sync == win_req)) begin
                        issued <= 1'b1;
                    end
                end
                default: begin
                    hreadyout <= 1'b1;
                    hresp     <= 1'b1;
                    state     <= IDLE;
                end
            endcase
        end
    end

    // Hold the window address phase
    always @(posedge clk) begin
        if (take) begin
            access_table <= table_space;
            access_write <= hwrite;
            if (table_space)
                access_index <= haddr[9:2];
            else
                access_index <= {4'd0, haddr[5:2]};
        end
    end

    // Issue a window request once the previous one has been answered
    // A request cut by a reset is still answered by the core, and the core then
    // follows the cleared toggle, so the toggles end equal.
    assign win_issue = (state == WINDOW) && !core_rst_in && !issued && (win_ack_sync == win_req);

    always @(posedge clk) begin
        if (!rst_n) begin
            win_req <= 1'b0;
        end else if (win_issue) begin
            win_req <= !win_req;
        end
    end

    // Load the held fields under the toggle's own condition
    always @(posedge clk) begin
        if (rst_n && win_issue) begin
            win_table <= access_table;
            win_index <= access_index;
            win_write <= access_write;
            win_wdata <= hwdata;
        end
    end

    // Store the control fields
    always @(posedge clk) begin
        if (!rst_n) begin
            reg_enable      <= 1'b0;
            reg_lead_window <= 16'd2048;
            reg_sp_words    <= 8'd32;
        end else begin
            reg_enable      <= enable_next;
            reg_lead_window <= lead_next;
            reg_sp_words    <= sp_next;
        end
    end

    // Send the control fields after every write and after either reset
    always @(posedge clk) begin
        if (!rst_n)
            pending <= 1'b1;
        else if (write_any || core_rst_in)
            pending <= 1'b1;
        else if (send)
            pending <= 1'b0;
    end

    // Clear the request toggle in this side's reset, which the core sees first
    always @(posedge clk) begin
        if (!rst_n) begin
            ctl_req <= 1'b0;
        end else if (send) begin
            ctl_req <= !ctl_req;
        end
    end

    always @(posedge clk) begin
        if (send) begin
            ctl_enable      <= reg_enable;
            ctl_lead_window <= reg_lead_window;
            ctl_sp_words    <= reg_sp_words;
        end
    end

endmodule
