// Register file testbench

`timescale 1ns/1ps

module regs_tb;

    localparam [1:0] IDLE_TRANS = 2'b00;
    localparam [1:0] NONSEQ     = 2'b10;

    reg         hclk = 1'b0;
    reg         core_clk = 1'b0;
    reg         pma_clk = 1'b0;
    reg         hresetn = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         pma_rst_n = 1'b0;

    reg         hsel = 1'b0;
    reg  [11:0] haddr = 12'd0;
    reg  [1:0]  htrans = IDLE_TRANS;
    reg         hwrite = 1'b0;
    reg  [2:0]  hsize = 3'd2;
    reg  [31:0] hwdata = 32'd0;
    wire [31:0] hrdata;
    wire        hreadyout;
    wire        hresp;

    wire        rst_n_h;
    wire        core_rst_n_h;
    wire        pma_rst_n_h;
    wire        rst_n_core;
    wire        core_domain_rst_n;
    wire        h_domain_rst_n;
    wire        h_rst_n_core;

    wire        ctl_req;
    wire        ctl_enable;
    wire [15:0] ctl_lead_window;
    wire [7:0]  ctl_sp_words;
    wire        ctl_ack;
    wire        win_req;
    wire        win_table;
    wire [7:0]  win_index;
    wire        win_write;
    wire [31:0] win_wdata;
    wire        win_ack;
    wire [31:0] win_rdata;
    wire        cfg_enable;
    wire [15:0] cfg_lead_window;
    wire [7:0]  cfg_sp_words;
    wire        tbl_req;
    wire        tbl_write;
    wire [7:0]  tbl_addr;
    wire [31:0] tbl_wdata;
    reg         tbl_ack = 1'b0;
    reg  [31:0] tbl_rdata = 32'd0;

    reg  [1:0]  ev_late = 2'b00;
    reg  [1:0]  ev_abort = 2'b00;
    reg  [1:0]  ev_underrun = 2'b00;
    reg  [1:0]  ev_codeword = 2'b00;
    reg         ev_past = 1'b0;
    reg         ev_overlap = 1'b0;
    reg         ev_short = 1'b0;
    reg         ev_table_skip = 1'b0;
    reg  [15:0] max_cycles = 16'd0;

    integer     errors = 0;
    reg  [31:0] table_model [0:255];
    integer     table_delay = 3;
    reg         table_stall = 1'b0;
    integer     table_wait = 0;

    always #2.0 hclk = !hclk;
    always #0.4265 core_clk = !core_clk;
    always #0.6205 pma_clk = !pma_clk;

    utx_reset_sync u_h_rst_sync (
        .clk(hclk), .arst_n(hresetn), .test_mode(1'b0), .rst_n(h_domain_rst_n), .sync_rst_n(rst_n_h), .released()
    );

    utx_reset_sync u_h_rst_core_sync (
        .clk(core_clk), .arst_n(h_domain_rst_n), .test_mode(1'b0), .rst_n(), .sync_rst_n(h_rst_n_core), .released()
    );

    utx_reset_sync u_core_rst_h_sync (
        .clk(hclk), .arst_n(core_domain_rst_n), .test_mode(1'b0), .rst_n(), .sync_rst_n(core_rst_n_h), .released()
    );

    utx_reset_sync u_pma_rst_h_sync (
        .clk(hclk), .arst_n(pma_rst_n), .test_mode(1'b0), .rst_n(), .sync_rst_n(pma_rst_n_h), .released()
    );

    utx_reset_sync u_core_rst_sync (
        .clk(core_clk), .arst_n(core_rst_n), .test_mode(1'b0), .rst_n(core_domain_rst_n), .sync_rst_n(rst_n_core), .released()
    );

    utx_ahb_regs u_ahb_regs (
        .clk            (hclk),
        .rst_n          (rst_n_h),
        .core_rst_in    (!core_rst_n_h),
        .pma_rst_in     (!pma_rst_n_h),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hreadyout),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .ctl_req        (ctl_req),
        .ctl_enable     (ctl_enable),
        .ctl_lead_window(ctl_lead_window),
        .ctl_sp_words   (ctl_sp_words),
        .ctl_ack        (ctl_ack),
        .win_req        (win_req),
        .win_table      (win_table),
        .win_index      (win_index),
        .win_write      (win_write),
        .win_wdata      (win_wdata),
        .win_ack        (win_ack),
        .win_rdata      (win_rdata)
    );

    utx_core_regs u_core_regs (
        .clk            (core_clk),
        .rst_n          (rst_n_core),
        .bus_rst_in     (!h_rst_n_core),
        .ctl_req        (ctl_req),
        .ctl_enable     (ctl_enable),
        .ctl_lead_window(ctl_lead_window),
        .ctl_sp_words   (ctl_sp_words),
        .ctl_ack        (ctl_ack),
        .win_req        (win_req),
        .win_table      (win_table),
        .win_index      (win_index),
        .win_write      (win_write),
        .win_wdata      (win_wdata),
        .win_ack        (win_ack),
        .win_rdata      (win_rdata),
        .cfg_enable     (cfg_enable),
        .cfg_lead_window(cfg_lead_window),
        .cfg_sp_words   (cfg_sp_words),
        .tbl_req        (tbl_req),
        .tbl_write      (tbl_write),
        .tbl_addr       (tbl_addr),
        .tbl_wdata      (tbl_wdata),
        .tbl_ack        (tbl_ack),
        .tbl_rdata      (tbl_rdata),
        .ev_late        (ev_late),
        .ev_abort       (ev_abort),
        .ev_underrun    (ev_underrun),
        .ev_codeword    (ev_codeword),
        .ev_past        (ev_past),
        .ev_overlap     (ev_overlap),
        .ev_short       (ev_short),
        .ev_table_skip  (ev_table_skip),
        .max_cycles     (max_cycles)
    );

    // Stand in for the encoder's table port
    always @(posedge core_clk) begin
        tbl_ack <= 1'b0;
        if (!rst_n_core) begin
            table_wait <= 0;
        end else if (tbl_req && !tbl_ack && !table_stall) begin
            if (table_wait >= table_delay) begin
                tbl_ack <= 1'b1;
                table_wait <= 0;
                if (tbl_write)
                    table_model[tbl_addr] <= tbl_wdata;
                else
                    tbl_rdata <= table_model[tbl_addr];
            end else begin
                table_wait <= table_wait + 1;
            end
        end
    end

    // Check that a table request holds its address and data
    reg        held_valid = 1'b0;
    reg [40:0] held_request;
    always @(posedge core_clk) begin
        if (tbl_req && held_valid && (held_request != {tbl_write, tbl_addr, tbl_wdata})) begin
            $display("ERROR table request changed while held");
            errors = errors + 1;
        end
        held_valid   <= tbl_req && !tbl_ack;
        held_request <= {tbl_write, tbl_addr, tbl_wdata};
    end

    // Check the two-cycle error response once the reset has acted
    reg last_error_first = 1'b0;
    reg checking = 1'b0;
    initial #20 checking = 1'b1;
    always @(posedge hclk) begin
        if (checking && rst_n_h && hresp && hreadyout && !last_error_first) begin
            $display("ERROR error response without its first cycle at %0t", $time);
            errors = errors + 1;
        end
        if (checking && rst_n_h && !hresp && !hreadyout && last_error_first) begin
            $display("ERROR error response without its second cycle");
            errors = errors + 1;
        end
        last_error_first <= hresp && !hreadyout;
    end

    // Drive one AHB-Lite transfer and wait for its data phase to end
    task automatic transfer(input reg write, input reg [11:0] address, input reg [2:0] size,
                            input reg [31:0] data, output reg [31:0] read_data, output reg error, output integer waits);
        #0.1;
        hsel   = 1'b1;
        haddr  = address;
        htrans = NONSEQ;
        hwrite = write;
        hsize  = size;
        @(posedge hclk);
        while (!hreadyout)
            @(posedge hclk);
        #0.1;
        hsel   = 1'b0;
        htrans = IDLE_TRANS;
        hwdata = write ? data : 32'hDEAD_BEEF;
        waits  = 0;
        @(posedge hclk);
        while (!hreadyout) begin
            waits = waits + 1;
            @(posedge hclk);
        end
        read_data = hrdata;
        error     = hresp;
    endtask

    // Write, then read the same address in the write's data phase
    task automatic write_then_read(input reg [11:0] address, input reg [31:0] data, input reg [31:0] expected, input string what);
        #0.1;
        hsel   = 1'b1;
        haddr  = address;
        htrans = NONSEQ;
        hwrite = 1'b1;
        hsize  = 3'd2;
        @(posedge hclk);
        while (!hreadyout)
            @(posedge hclk);
        #0.1;
        hwrite = 1'b0;
        hwdata = data;
        @(posedge hclk);
        #0.1;
        hsel   = 1'b0;
        htrans = IDLE_TRANS;
        @(posedge hclk);
        if (hrdata !== expected) begin
            $display("ERROR %s: pipelined read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, hrdata, expected);
            errors = errors + 1;
        end
    endtask

    task automatic write_word(input reg [11:0] address, input reg [31:0] data, input reg expect_error, input string what);
        reg [31:0] read_data;
        reg        error;
        integer    waits;
        transfer(1'b1, address, 3'd2, data, read_data, error, waits);
        if (error !== expect_error) begin
            $display("ERROR %s: write of 0x%03h gave response %0b", what, address, error);
            errors = errors + 1;
        end
    endtask

    task automatic read_word(input reg [11:0] address, input reg [31:0] expected, input reg expect_error, input string what);
        reg [31:0] read_data;
        reg        error;
        integer    waits;
        transfer(1'b0, address, 3'd2, 32'd0, read_data, error, waits);
        if (error !== expect_error) begin
            $display("ERROR %s: read of 0x%03h gave response %0b", what, address, error);
            errors = errors + 1;
        end else if (!expect_error && (read_data !== expected)) begin
            $display("ERROR %s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, read_data, expected);
            errors = errors + 1;
        end
    endtask

    task automatic expect_fields(input reg enable, input reg [15:0] lead, input reg [7:0] sp, input string what);
        if ((cfg_enable !== enable) || (cfg_lead_window !== lead) || (cfg_sp_words !== sp)) begin
            $display("ERROR %s: core holds %0b/%0d/%0d, expected %0b/%0d/%0d", what,
                     cfg_enable, cfg_lead_window, cfg_sp_words, enable, lead, sp);
            errors = errors + 1;
        end
    endtask

    // Wait until no control send is in flight
    task automatic settle(input string what);
        reg [31:0] read_data;
        reg        error;
        integer    waits;
        integer    tries;
        tries = 0;
        read_data = 32'd4;
        while (read_data[2] && (tries < 50)) begin
            transfer(1'b0, 12'h010, 3'd2, 32'd0, read_data, error, waits);
            tries = tries + 1;
        end
        if (read_data[2]) begin
            $display("ERROR %s: control send never completed", what);
            errors = errors + 1;
        end
    endtask

    task automatic wait_h(input integer cycles);
        repeat (cycles) @(posedge hclk);
    endtask

    // Wait for the bus side's own reset to end
    task automatic wait_bus_reset_end;
        #0.1;
        if (!rst_n_h)
            @(posedge rst_n_h);
    endtask

    // Wait for the core reset, as the bus side sees it, to end
    task automatic wait_core_reset_end;
        #0.1;
        if (!core_rst_n_h)
            @(posedge core_rst_n_h);
    endtask

    task automatic pulse_event(input integer index, input integer count);
        repeat (count) begin
            @(negedge core_clk);
            case (index)
                0: ev_late[0] = 1'b1;
                1: ev_late[1] = 1'b1;
                2: ev_past = 1'b1;
                3: ev_overlap = 1'b1;
                4: ev_short = 1'b1;
                5: ev_abort[0] = 1'b1;
                6: ev_abort[1] = 1'b1;
                7: ev_underrun[0] = 1'b1;
                8: ev_underrun[1] = 1'b1;
                9: ev_codeword[0] = 1'b1;
                10: ev_codeword[1] = 1'b1;
                default: ev_table_skip = 1'b1;
            endcase
            @(negedge core_clk);
            ev_late = 2'b00;
            ev_abort = 2'b00;
            ev_underrun = 2'b00;
            ev_codeword = 2'b00;
            ev_past = 1'b0;
            ev_overlap = 1'b0;
            ev_short = 1'b0;
            ev_table_skip = 1'b0;
        end
    endtask

    // One-domain reset after one or two writes of CONTROL
    task automatic reset_after_writes(input integer writes, input reg bus_reset);
        string what;
        if (bus_reset)
            what = $sformatf("bus reset after %0d writes", writes);
        else
            what = $sformatf("core reset after %0d writes", writes);
        write_word(12'h004, 32'd0, 1'b0, what);
        settle(what);
        repeat (writes)
            write_word(12'h004, 32'd1, 1'b0, what);
        settle(what);
        expect_fields(1'b1, 16'd2048, 8'd32, {what, ", before"});
        @(negedge hclk);
        if (bus_reset) begin
            hresetn = 1'b0;
            wait_h(4);
            expect_fields(1'b1, 16'd2048, 8'd32, {what, ", kept during hresetn"});
            hresetn = 1'b1;
            wait_bus_reset_end();
            settle(what);
            expect_fields(1'b0, 16'd2048, 8'd32, {what, ", resent"});
            read_word(12'h004, 32'd0, 1'b0, what);
        end else begin
            core_rst_n = 1'b0;
            wait_h(4);
            expect_fields(1'b0, 16'd2048, 8'd32, {what, ", during core reset"});
            core_rst_n = 1'b1;
            wait_core_reset_end();
            settle(what);
            expect_fields(1'b1, 16'd2048, 8'd32, {what, ", resent"});
            read_word(12'h004, 32'd1, 1'b0, what);
        end
        $display("%s: core ends with the register file's value", what);
    endtask

    initial begin
        integer    i;
        reg [31:0] read_data;
        reg        error;
        integer    waits;

        for (i = 0; i < 256; i = i + 1)
            table_model[i] = 32'd0;

        // Power up with every reset asserted
        wait_h(4);
        if ((hreadyout !== 1'b1) || (hresp !== 1'b0)) begin
            $display("ERROR bus outputs during reset");
            errors = errors + 1;
        end
        core_rst_n = 1'b1;
        pma_rst_n = 1'b1;
        hresetn = 1'b1;
        wait_bus_reset_end();

        // Read the reset values in the first cycle after the reset
        read_word(12'h000, 32'h5554_5860, 1'b0, "ID in the first cycle");
        read_word(12'h004, 32'd0, 1'b0, "CONTROL reset value");
        read_word(12'h008, 32'd2048, 1'b0, "LEAD_WINDOW reset value");
        read_word(12'h00C, 32'd32, 1'b0, "SP_WORDS reset value");
        settle("first send");
        expect_fields(1'b0, 16'd2048, 8'd32, "reset values in the core");
        read_word(12'h010, 32'd0, 1'b0, "STATUS idle");

        // Check the revision fields of ID
        transfer(1'b0, 12'h000, 3'd2, 32'd0, read_data, error, waits);
        if (error !== 1'b0) begin
            $display("ERROR ID revision: read of 0x000 gave response %0b", error);
            errors = errors + 1;
        end
        if (read_data[7:4] !== 4'd6) begin
            $display("ERROR ID layer revision: read %0d, expected 6", read_data[7:4]);
            errors = errors + 1;
        end
        if (read_data[3:0] !== 4'd0) begin
            $display("ERROR ID metal revision: read %0d, expected 0", read_data[3:0]);
            errors = errors + 1;
        end
        $display("reset values and revision fields: checked");

        // Write the control fields and see the floors
        write_word(12'h004, 32'hFFFF_FFFF, 1'b0, "CONTROL");
        write_then_read(12'h004, 32'd0, 32'd0, "CONTROL in the write's data phase");
        write_then_read(12'h004, 32'd1, 32'd1, "CONTROL in the write's data phase");
        write_then_read(12'h008, 32'd5, 32'd1024, "LEAD_WINDOW in the write's data phase");
        write_then_read(12'h00C, 32'd9, 32'd9, "SP_WORDS in the write's data phase");
        write_word(12'h008, 32'd100, 1'b0, "LEAD_WINDOW below floor");
        read_word(12'h008, 32'd1024, 1'b0, "LEAD_WINDOW floor");
        write_word(12'h008, 32'd1023, 1'b0, "LEAD_WINDOW one below floor");
        read_word(12'h008, 32'd1024, 1'b0, "LEAD_WINDOW floor");
        write_word(12'h008, 32'h0001_0400, 1'b0, "LEAD_WINDOW upper bits");
        read_word(12'h008, 32'd1024, 1'b0, "LEAD_WINDOW upper bits ignored");
        write_word(12'h008, 32'd1025, 1'b0, "LEAD_WINDOW");
        read_word(12'h008, 32'd1025, 1'b0, "LEAD_WINDOW above floor");
        write_word(12'h00C, 32'd3, 1'b0, "SP_WORDS below floor");
        read_word(12'h00C, 32'd4, 1'b0, "SP_WORDS floor");
        write_word(12'h00C, 32'd5, 1'b0, "SP_WORDS");
        read_word(12'h00C, 32'd5, 1'b0, "SP_WORDS above floor");
        settle("writes");
        expect_fields(1'b1, 16'd1025, 8'd5, "written values in the core");
        write_word(12'h008, 32'd2000, 1'b0, "LEAD_WINDOW");
        write_word(12'h00C, 32'd200, 1'b0, "SP_WORDS");
        write_word(12'h004, 32'd0, 1'b0, "CONTROL");
        write_word(12'h004, 32'd1, 1'b0, "CONTROL");
        settle("latest values");
        expect_fields(1'b1, 16'd2000, 8'd200, "latest values in the core");
        write_word(12'h000, 32'd0, 1'b0, "ID is read-only");
        read_word(12'h000, 32'h5554_5860, 1'b0, "ID unchanged");
        read_word(12'h014, 32'd0, 1'b0, "unmapped 0x014");
        read_word(12'h074, 32'd0, 1'b0, "unmapped 0x074");
        read_word(12'h3FC, 32'd0, 1'b0, "unmapped 0x3FC");
        read_word(12'h800, 32'd0, 1'b0, "unmapped 0x800");
        write_word(12'h800, 32'd5, 1'b0, "unmapped write");
        $display("control fields and floors: checked");

        // Answer other sizes and misaligned addresses with ERROR
        transfer(1'b0, 12'h004, 3'd1, 32'd0, read_data, error, waits);
        if (error !== 1'b1) begin
            $display("ERROR halfword read was not refused");
            errors = errors + 1;
        end
        transfer(1'b1, 12'h004, 3'd0, 32'd0, read_data, error, waits);
        if (error !== 1'b1) begin
            $display("ERROR byte write was not refused");
            errors = errors + 1;
        end
        read_word(12'h004, 32'd1, 1'b0, "CONTROL after a refused byte write");
        read_word(12'h006, 32'd0, 1'b1, "misaligned read");
        write_word(12'h402, 32'd0, 1'b1, "misaligned table write");
        read_word(12'h041, 32'd0, 1'b1, "misaligned counter read");
        $display("error responses: checked");

        // Write and read the table through the window
        for (i = 0; i < 8; i = i + 1)
            write_word(12'h400 + 12'(4 * i), 32'hA500_0000 + i * 32'h0001_0203, 1'b0, "table write");
        write_word(12'h7FC, 32'h1234_5678, 1'b0, "last table word");
        table_delay = 12;
        for (i = 0; i < 8; i = i + 1)
            read_word(12'h400 + 12'(4 * i), 32'hA500_0000 + i * 32'h0001_0203, 1'b0, "table read");
        read_word(12'h7FC, 32'h1234_5678, 1'b0, "last table word");
        table_delay = 3;
        if (table_model[255] !== 32'h1234_5678) begin
            $display("ERROR table word 255 not written");
            errors = errors + 1;
        end
        transfer(1'b0, 12'h404, 3'd2, 32'd0, read_data, error, waits);
        $display("table read took %0d wait states", waits);
        $display("table window: checked");

        // Count events and read the counters
        for (i = 0; i < 12; i = i + 1)
            pulse_event(i, i + 1);
        max_cycles = 16'd288;
        for (i = 0; i < 12; i = i + 1)
            read_word(12'h040 + 12'(4 * i), i + 1, 1'b0, "counter");
        read_word(12'h070, 32'd288, 1'b0, "ENC_MAX_CYCLES");
        write_word(12'h040, 32'd77, 1'b0, "counter write ignored");
        read_word(12'h040, 32'd1, 1'b0, "counter unchanged by a write");
        @(negedge core_clk) ev_past = 1'b1;
        repeat (65540) @(negedge core_clk);
        ev_past = 1'b0;
        read_word(12'h048, 32'h0000_FFFF, 1'b0, "PAST saturates");
        $display("counters: checked");

        // Refuse window accesses during a core reset
        write_word(12'h004, 32'd1, 1'b0, "CONTROL");
        @(negedge hclk) core_rst_n = 1'b0;
        wait_h(3);
        read_word(12'h010, 32'd5, 1'b0, "STATUS in core reset");
        read_word(12'h040, 32'd0, 1'b1, "counter in core reset");
        write_word(12'h400, 32'd0, 1'b1, "table write in core reset");
        read_word(12'h008, 32'd2000, 1'b0, "LEAD_WINDOW in core reset");
        core_rst_n = 1'b1;
        wait_core_reset_end();
        read_word(12'h048, 32'd0, 1'b0, "counter in the first cycle after core reset");
        settle("after core reset");
        expect_fields(1'b1, 16'd2000, 8'd200, "fields resent after core reset");
        read_word(12'h400, 32'hA500_0000, 1'b0, "table kept through core reset");
        $display("core reset: checked");

        // End a waiting table access with ERROR when the core reset begins
        table_stall = 1'b1;
        fork
            read_word(12'h408, 32'd0, 1'b1, "table read cut by core reset");
            begin
                wait_h(10);
                core_rst_n = 1'b0;
            end
        join
        table_stall = 1'b0;
        wait_h(4);
        core_rst_n = 1'b1;
        wait_core_reset_end();
        read_word(12'h408, 32'hA502_0406, 1'b0, "table read after the cut one");
        $display("access cut by core reset: checked");

        // Survive hresetn during a waiting table access
        table_stall = 1'b1;
        fork
            begin
                transfer(1'b1, 12'h40C, 3'd2, 32'h0BAD_CAFE, read_data, error, waits);
            end
            begin
                wait_h(8);
                hresetn = 1'b0;
                wait_h(2);
                table_stall = 1'b0;
                wait_h(2);
                hresetn = 1'b1;
            end
        join
        wait_bus_reset_end();
        read_word(12'h40C, 32'h0BAD_CAFE, 1'b0, "table write in flight at hresetn completes");
        read_word(12'h410, 32'hA504_080C, 1'b0, "window after hresetn");
        $display("access at hresetn: checked");

        // Resend after each reset alone
        reset_after_writes(1, 1'b1);
        reset_after_writes(2, 1'b1);
        reset_after_writes(1, 1'b0);
        reset_after_writes(2, 1'b0);

        // Pma reset shows in STATUS only
        @(negedge hclk) pma_rst_n = 1'b0;
        wait_h(3);
        read_word(12'h010, 32'd2, 1'b0, "STATUS in pma reset");
        pma_rst_n = 1'b1;
        wait_h(4);
        read_word(12'h010, 32'd0, 1'b0, "STATUS after pma reset");

        if (errors == 0)
            $display("regs_tb: 0 failed");
        else
            $error("regs_tb: %0d failed", errors);
        $finish;
    end

    // Stop a hung run
    initial begin
        #200000;
        $error("regs_tb: watchdog");
        $finish;
    end

endmodule
