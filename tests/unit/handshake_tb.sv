// Register handshakes through resets
`timescale 1ns/1ps
module handshake_tb;
  localparam real CP = 0.853333, HP = 4.0;
  logic core_clk = 0, hclk = 0, core_run = 1;
  logic core_rst_n = 1, hresetn = 1;
  real cph, hph;
  int unsigned seed, st;
  int mode;
  int ack_delay;

  wire core_domain_rst_n, rst_n_core, h_domain_rst_n, rst_n_h, core_rst_n_h, h_rst_n_core;
  utx_reset_sync u_core_rst_sync (.clk(core_clk), .arst_n(core_rst_n), .test_mode(1'b0), .rst_n(core_domain_rst_n), .sync_rst_n(rst_n_core), .released());
  utx_reset_sync u_h_rst_sync (.clk(hclk), .arst_n(hresetn), .test_mode(1'b0), .rst_n(h_domain_rst_n), .sync_rst_n(rst_n_h), .released());
  utx_reset_sync u_core_rst_h_sync (.clk(hclk), .arst_n(core_domain_rst_n), .test_mode(1'b0), .rst_n(), .sync_rst_n(core_rst_n_h), .released());
  utx_reset_sync u_h_rst_core_sync (.clk(core_clk), .arst_n(h_domain_rst_n), .test_mode(1'b0), .rst_n(), .sync_rst_n(h_rst_n_core), .released());

  logic hsel = 0; logic [11:0] haddr = 0; logic [1:0] htrans = 0; logic hwrite = 0; logic [31:0] hwdata = 0;
  wire [31:0] hrdata; wire hreadyout, hresp;
  wire ctl_req, ctl_enable, ctl_ack; wire [15:0] ctl_lead; wire [7:0] ctl_sp;
  wire win_req, win_table, win_write, win_ack; wire [7:0] win_index; wire [31:0] win_wdata, win_rdata;
  wire cfg_enable; wire [15:0] cfg_lead; wire [7:0] cfg_sp;
  wire tbl_req, tbl_write; wire [7:0] tbl_addr; wire [31:0] tbl_wdata; logic tbl_ack; logic [31:0] tbl_rdata;

  utx_ahb_regs u_ahb (.clk(hclk), .rst_n(rst_n_h), .core_rst_in(!core_rst_n_h), .pma_rst_in(1'b0),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(3'd2), .hwdata(hwdata), .hready(hreadyout),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .ctl_req(ctl_req), .ctl_enable(ctl_enable), .ctl_lead_window(ctl_lead), .ctl_sp_words(ctl_sp), .ctl_ack(ctl_ack),
    .win_req(win_req), .win_table(win_table), .win_index(win_index), .win_write(win_write), .win_wdata(win_wdata),
    .win_ack(win_ack), .win_rdata(win_rdata));
  utx_core_regs u_core (.clk(core_clk), .rst_n(rst_n_core), .bus_rst_in(!h_rst_n_core),
    .ctl_req(ctl_req), .ctl_enable(ctl_enable), .ctl_lead_window(ctl_lead), .ctl_sp_words(ctl_sp), .ctl_ack(ctl_ack),
    .win_req(win_req), .win_table(win_table), .win_index(win_index), .win_write(win_write), .win_wdata(win_wdata),
    .win_ack(win_ack), .win_rdata(win_rdata), .cfg_enable(cfg_enable), .cfg_lead_window(cfg_lead), .cfg_sp_words(cfg_sp),
    .tbl_req(tbl_req), .tbl_write(tbl_write), .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata), .tbl_ack(tbl_ack), .tbl_rdata(tbl_rdata),
    .ev_late(2'b0), .ev_abort(2'b0), .ev_underrun(2'b0), .ev_codeword(2'b0), .ev_past(1'b0), .ev_overlap(1'b0),
    .ev_short(1'b0), .ev_table_skip(1'b0), .max_cycles(16'd0));

  always @(win_req or win_ack or u_core.state or u_ahb.state or h_rst_n_core) if (mode==1 && $realtime > 150) $display("%9.3f   req %b ack %b core_state %0d bus_state %0d issued %b view %b", $realtime, win_req, win_ack, u_core.state, u_ahb.state, u_ahb.issued, !h_rst_n_core);
  // table-port stub: takes address and data when it starts, like the encoder's window_go
  logic [31:0] mem [0:255];
  int count; logic busy; logic pending_run = 0; logic [7:0] a; logic [31:0] d; logic w;
  // The wait is a codeword that runs when the request comes; the port takes address
  // and data at its go and answers three edges later, like the encoder.
  int pipe;
  always @(posedge core_clk) begin
    if (!rst_n_core) begin busy <= 0; tbl_ack <= 0; count <= 0; pipe <= 0; end
    else begin
      tbl_ack <= 0;
      if (count != 0) count <= count - 1;
      else if (!busy && tbl_req && !tbl_ack && ack_delay != 0 && !pending_run) begin count <= ack_delay; pending_run <= 1; end
      if (!busy && tbl_req && !tbl_ack && count == 0 && (pending_run || ack_delay == 0)) begin
        busy <= 1; pipe <= 2; a <= tbl_addr; d <= tbl_wdata; w <= tbl_write; pending_run <= 0;
      end else if (busy) begin
        if (pipe == 0) begin
          busy <= 0; tbl_ack <= 1; tbl_rdata <= mem[a];
          if (w) begin mem[a] <= d; $display("%9.3f table write [%0d] <= %h", $realtime, a, d); end
          else $display("%9.3f table read  [%0d] -> %h", $realtime, a, mem[a]);
        end else pipe <= pipe - 1;
      end
      if (!tbl_req && count == 0) pending_run <= 0;
    end
  end

  function automatic real draw(); st = st ^ (st << 13); st = st ^ (st >> 17); st = st ^ (st << 5); return real'(st)/4294967296.0; endfunction

  initial begin #(cph); forever begin if (core_run) core_clk = !core_clk; #(CP/2); end end
  initial begin #(hph); forever begin hclk = !hclk; #(HP/2); end end

  // AHB master; gives up a transfer when hresetn falls
  int errors = 0; int falls = 0; real last_rise = 0.0;
  always @(negedge hresetn) falls++;
  always @(posedge hresetn) last_rise = $realtime;
  task automatic xfer(input logic wr, input logic [11:0] ad, input logic [31:0] wd, output logic [31:0] rd, output bit ok);
    int falls0;
    @(posedge hclk); #0.1;
    if (!hresetn || $realtime < last_rise + 3.5 * HP) begin ok = 0; rd = 0; return; end
    falls0 = falls;
    hsel = 1; htrans = 2'b10; hwrite = wr; haddr = ad;
    @(posedge hclk); #0.1; hsel = 0; htrans = 0; hwdata = wd;
    while (hreadyout !== 1'b1 && hresetn) begin @(posedge hclk); #0.1; end
    ok = hresetn && (hresp === 1'b0) && (falls == falls0); rd = hrdata;
    if (mode == 2) $display("%9.3f xfer %s %h wd %h -> rd %h ok %0d", $realtime, wr ? "W" : "R", ad, wd, rd, ok);
  endtask


  // mode 2: random resets and traffic
  bit last_by_send = 0; int takes = 0, bad_takes = 0, sends = 0;
  always @(posedge hclk) begin
    if (u_ahb.rst_n && u_ahb.send) begin last_by_send <= 1; sends++; end
    else if (!u_ahb.rst_n && ctl_req !== 1'b0) last_by_send <= 0;
  end
  always @(posedge core_clk) begin
    if (mode == 2 && rst_n_core === 1'b1 && h_rst_n_core === 1'b1 && u_core.ctl_req_sync !== u_core.ctl_ack && $realtime > 30.0) begin
      takes++;
      if (!last_by_send) begin bad_takes++; $display("%9.3f FAIL: core takes a toggle no send made (enable %b lead %0d sp %0d)", $realtime, ctl_enable, ctl_lead, ctl_sp); end
    end
  end
  logic [31:0] tried [0:255]; bit okw [0:255]; bit cutw [0:255];
  bit gen_done = 0;
  task automatic reset_gen();
    int n = 1 + int'(draw() * 4);
    for (int k = 0; k < n; k++) begin
      int kind = int'(draw() * 3);
      real gap = 50.0 + draw() * 400.0;
      real off = (draw() - 0.5) * 40.0;
      int clen = 4 + int'(draw() * 8), hlen = 4 + int'(draw() * 8);
      bit stopc = draw() < 0.3;
      #(gap);
      fork
        if (kind != 1) begin
          core_rst_n = 0;
          if (stopc) begin #(0.5 + draw()*3.0); core_run = 0; #(5.0 + draw()*60.0); if (draw() < 0.5) begin core_rst_n = 1; #(draw()*30.0); end core_run = 1; end
          #(clen * CP); core_rst_n = 1;
        end
        if (kind != 0) begin
          #((kind == 2) ? ((off > 0) ? off : 0.0) : 0.0);
          hresetn = 0; $display("%9.3f hresetn falls: core window state %0d win_req %b win_ack %b", $realtime, u_core.state, win_req, win_ack); #(hlen * HP + 0.01); hresetn = 1; $display("%9.3f hresetn rises", $realtime);
        end
      join
    end
    #(300.0); gen_done = 1;
  endtask
  task automatic master();
    logic [31:0] rd; bit ok; int addr = 0;
    while (!gen_done) begin
      int what = int'(draw() * 5);
      wait (hresetn === 1'b1); repeat (4) @(posedge hclk);
      if (what == 0) xfer(1, 12'h004, {31'd0, draw() < 0.5}, rd, ok);
      else if (what == 1) xfer(1, 12'h008, 32'd1024 + int'(draw()*4000), rd, ok);
      else if (what == 2) xfer(1, 12'h00C, 32'd4 + int'(draw()*200), rd, ok);
      else if (what == 3 && addr < 256) begin
        logic [31:0] dat = {addr[7:0], 24'(int'(draw() * 16000000.0))} | 32'h1;
        tried[addr] = dat; xfer(1, {2'b01, addr[7:0], 2'b00}, dat, rd, ok); okw[addr] = ok; addr++;
      end else if (what == 4 && addr > 0) begin
        int r = int'(draw() * addr);
        xfer(0, {2'b01, r[7:0], 2'b00}, 0, rd, ok);
        if (ok && okw[r] && rd !== tried[r]) begin errors++; $display("%9.3f FAIL: read TABLE[%0d] -> %h, written %h", $realtime, r, rd, tried[r]); end
      end
      #(draw() * 40.0);
    end
  endtask
  task automatic run_mode2();
    ack_delay = int'(draw() * 300);
    for (int i = 0; i < 256; i++) begin tried[i] = 0; okw[i] = 0; end
    fork reset_gen(); master(); join
    #(400.0);
    if (cfg_enable !== u_ahb.reg_enable || cfg_lead !== u_ahb.reg_lead_window || cfg_sp !== u_ahb.reg_sp_words) begin
      errors++; $display("FAIL: core holds enable %b lead %0d sp %0d, register file %b %0d %0d", cfg_enable, cfg_lead, cfg_sp, u_ahb.reg_enable, u_ahb.reg_lead_window, u_ahb.reg_sp_words);
    end
    for (int i = 0; i < 256; i++) begin
      if (okw[i] && mem[i] !== tried[i]) begin errors++; $display("FAIL: TABLE[%0d] holds %h after an OKAY write of %h", i, mem[i], tried[i]); end
      if (mem[i] !== 0 && mem[i] !== tried[i]) begin errors++; $display("FAIL: TABLE[%0d] holds %h, never written there", i, mem[i]); end
    end
    errors += bad_takes;
    $display("takes %0d sends %0d delay %0d", takes, sends, ack_delay);
  endtask

  initial begin
    logic [31:0] rd; bit ok;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mode=%d", mode)) mode = 0;
    if (!$value$plusargs("delay=%d", ack_delay)) ack_delay = 200;
    if (mode == 2) for (int i = 0; i < 20; i++) void'(draw());
    st = seed * 32'h9E3779B9 + 1;
    cph = 0.01 + draw() * CP; hph = 0.01 + draw() * HP;
    for (int i = 0; i < 256; i++) mem[i] = 32'h0;
    #0.001; core_rst_n = 0; hresetn = 0;
    #(4.5); core_rst_n = 1;
    #(10.0); for (int i = 0; i < 256; i++) mem[i] = 32'h0;
    #(20.0); hresetn = 1;
    #(30.0);
    // load the table words 1 and 2
    if (mode != 2) begin
    xfer(1, 12'h404, 32'h1111_1111, rd, ok);
    xfer(1, 12'h408, 32'h2222_2222, rd, ok);
    end
    if (mode == 1) begin
      // table write to word 3, cut by a minimal hresetn while the core waits for the table port
      fork
        xfer(1, 12'h40C, 32'h3333_3333, rd, ok);
        begin repeat (4) @(posedge hclk); #(1.3); hresetn = 0; $display("%9.3f hresetn falls", $realtime); #(16.1); hresetn = 1; $display("%9.3f hresetn rises", $realtime); end
      join
      $display("%9.3f cut transfer ok=%0d", $realtime, ok);
      // start from the fourth hclk cycle after the rise, as the interface allows
      repeat (3) @(posedge hclk);
      xfer(1, 12'h414, 32'h5555_5555, rd, ok); $display("%9.3f write TABLE[5] = 55555555 ok=%0d", $realtime, ok);
      xfer(0, 12'h414, 32'h0, rd, ok); $display("%9.3f read TABLE[5] -> %h ok=%0d", $realtime, rd, ok);
      if (rd !== 32'h5555_5555) begin errors++; $display("FAIL: TABLE[5] reads %h after a write of 55555555", rd); end
      xfer(0, 12'h414, 32'h0, rd, ok); $display("%9.3f read TABLE[5] again -> %h ok=%0d", $realtime, rd, ok);
      if (mem[5] !== 32'h5555_5555) begin errors++; $display("FAIL: table word 5 holds %h", mem[5]); end
    end
    if (mode == 2) run_mode2();
    #100;
    $display("RESULT seed %0d mode %0d %s", seed, mode, errors ? "FAIL" : "PASS");
    $finish;
  end
  initial begin #200000; $display("RESULT seed %0d TIMEOUT", seed); $finish; end
endmodule
