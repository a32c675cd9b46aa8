// Reset race testbench

`timescale 1ps/1ps

package reset_race_pkg;

    // clock rises in ps: first rise and period
    localparam longint CORE_FIRST = 427;
    localparam longint CORE_PERIOD = 853;
    localparam longint PMA_FIRST = 300;
    localparam longint PMA_PERIOD = 1242;
    localparam longint H_FIRST = 1100;
    localparam longint H_PERIOD = 4000;

    // a race edge keeps every other clock's rise this far away, in ps
    localparam longint RACE_MARGIN = 3;
    localparam longint RELEASE_MARGIN = 50;

    localparam int DOMAIN_CORE = 0;
    localparam int DOMAIN_PMA = 1;
    localparam int DOMAIN_H = 2;

    // Give the first rise after a time
    function automatic longint next_rise(input longint first, input longint period, input longint after);
        if (after < first) begin
            return first;
        end
        return first + ((after - first) / period + 1) * period;
    endfunction

    function automatic bit rise_near(input longint first, input longint period, input longint at, input longint margin);
        longint below;
        below = next_rise(first, period, at - margin - 1);
        return below <= at + margin;
    endfunction

    // Check that no clock of another domain rises near a time
    function automatic bit clear_of(input int domain, input longint at, input longint margin);
        if (domain != DOMAIN_CORE && rise_near(CORE_FIRST, CORE_PERIOD, at, margin)) begin
            return 1'b0;
        end
        if (domain != DOMAIN_PMA && rise_near(PMA_FIRST, PMA_PERIOD, at, margin)) begin
            return 1'b0;
        end
        if (domain != DOMAIN_H && rise_near(H_FIRST, H_PERIOD, at, margin)) begin
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // Give a time at or after a time with no rise of any clock near it
    function automatic longint quiet_time(input longint after);
        longint at;
        at = after;
        while (!clear_of(-1, at, RELEASE_MARGIN)) begin
            at = at + 7;
        end
        return at;
    endfunction

    // Give the lane words of a burst that carries a grant's whole capacity
    function automatic int burst_lane_words(input int length, input int sp_words);
        int room;
        int full;
        int rest;
        int columns;
        room = (66 * length) / 64 - sp_words - 2;
        full = room / 270;
        rest = room - 270 * full;
        columns = 0;
        if (rest >= 46) begin
            columns = (rest - 42) / 4;
            if (columns > 56) begin
                columns = 56;
            end
        end
        return 2 * (sp_words + 1 + 270 * full + (columns > 0 ? 4 * columns + 42 : 0) + 1);
    endfunction

    function automatic int burst_codewords(input int length, input int sp_words);
        int room;
        int full;
        room = (66 * length) / 64 - sp_words - 2;
        full = room / 270;
        return full + (room - 270 * full >= 46 ? 1 : 0);
    endfunction

    // Give the case that the run's plusargs name
    function automatic string race_case();
        string name;
        name = "framer";
        void'($value$plusargs("case=%s", name));
        return name;
    endfunction

    // Mix plans
    localparam int PLAN_ALL = 0;
    localparam int PLAN_NONE = 1;
    localparam int PLAN_ONE_LATE = 2;
    localparam int PLAN_ONE_EARLY = 3;
    localparam int PLAN_REGISTERS = 4;
    localparam int PLAN_BITS = 5;

    // Registers of every copy by number, published on request
    // A copy publishes its own registers, so that the code that reaches them
    // is built once for all copies.
    localparam int KEY = 65536;
    localparam int WIDTH = 512;
    int            publish_round = 0;
    int            published_count = 0;
    logic [WIDTH-1:0] published [int];
    string         state_names [int];

    // The two copies' registers at the snapshot and at the end, and the numbers that differ
    int            seed = 1;
    int            first_mix = 0;
    bit            snapshot = 1'b0;
    int            built_count = 0;
    bit            checking = 1'b0;
    int            checked_count = 0;
    logic [WIDTH-1:0] intended [int];
    bit            judging = 1'b0;
    int            judged_count = 0;
    logic [WIDTH-1:0] early_state [int];
    logic [WIDTH-1:0] late_state [int];
    logic [WIDTH-1:0] early_final [int];
    logic [WIDTH-1:0] late_final [int];
    int            differ [$];

    // Give a mix's plan from its number: two controls, each differing register alone
    // from either copy, then random mixes of whole registers and of single flip-flops
    function automatic int plan_of(input int mix, output int target);
        target = -1;
        if (mix == 0) begin
            return PLAN_ALL;
        end
        if (mix == 1) begin
            return PLAN_NONE;
        end
        if (mix < 2 + differ.size()) begin
            target = mix - 2;
            return PLAN_ONE_LATE;
        end
        if (mix < 2 + 2 * differ.size()) begin
            target = mix - 2 - differ.size();
            return PLAN_ONE_EARLY;
        end
        return (mix - 2 - 2 * differ.size()) % 2 == 0 ? PLAN_REGISTERS : PLAN_BITS;
    endfunction

    function automatic string plan_name(input int plan, input int target);
        case (plan)
            PLAN_ALL: return "all from the late copy";
            PLAN_NONE: return "all from the early copy";
            PLAN_ONE_LATE: return $sformatf("differing register %0d from the late copy", target);
            PLAN_ONE_EARLY: return $sformatf("differing register %0d from the early copy", target);
            PLAN_REGISTERS: return "random registers";
            default: return "random flip-flops";
        endcase
    endfunction

    // Give a mix's value of differing register position: the whole register from
    // one copy, or each flip-flop from either
    function automatic logic [WIDTH-1:0] choose(input int plan, input int target, input int mix, input int position);
        logic [WIDTH-1:0] mask;
        logic [WIDTH-1:0] early;
        logic [WIDTH-1:0] late;
        logic [63:0]   draw;
        early = early_state[differ[position]];
        late = late_state[differ[position]];
        case (plan)
            PLAN_ALL: mask = '1;
            PLAN_NONE: mask = '0;
            PLAN_ONE_LATE: mask = position == target ? '1 : '0;
            PLAN_ONE_EARLY: mask = position == target ? '0 : '1;
            PLAN_REGISTERS: begin
                draw = utx_tb_pkg::mix64({16'h5A1E, 16'(seed), 16'(mix), 16'(position)});
                mask = draw[17] ? '1 : '0;
            end
            default: begin
                for (int word = 0; word < WIDTH / 64; word++) begin
                    mask[64 * word +: 64] = utx_tb_pkg::mix64({16'hB175, 16'(seed), 16'(mix), 12'(position), 4'(word)});
                end
            end
        endcase
        return (early & ~mask) | (late & mask);
    endfunction

endpackage

// One copy's MAC, grant source, bus master and lane monitor
module reset_race_host
    import utx_tb_pkg::*;
    import reset_race_pkg::*;
(
    input  int           copy,
    input  logic         core_clk,
    input  logic         pma_clk,
    input  logic         hclk,
    input  logic         released,
    output logic         race_phase,

    output logic         mac_valid,
    output logic [131:0] mac_data,
    input  logic         mac_ready,
    input  logic [15:0]  mac_llid,
    output logic         mac_time_load,
    output logic [31:0]  mac_time_value,

    output logic         grant_valid,
    output logic         grant_channel,
    output logic [31:0]  grant_start,
    output logic [15:0]  grant_length,
    output logic [15:0]  grant_llid,
    input  logic         grant_ready,

    input  logic [31:0]  lane0_data,
    input  logic [31:0]  lane1_data,
    input  logic         lane0_tx_en,
    input  logic         lane1_tx_en,

    output logic         hsel,
    output logic [11:0]  haddr,
    output logic [1:0]   htrans,
    output logic         hwrite,
    output logic [31:0]  hwdata,
    input  logic [31:0]  hrdata,
    input  logic         hreadyout,
    input  logic         hresp
);

    localparam int  CORE_DRIVE = 300;
    localparam int  PMA_SAMPLE = 300;
    localparam int  BUS_DRIVE = 400;
    localparam int  WAIT_LIMIT = 2000;
    localparam int  SP = 8;
    localparam int  RACE_EDGES = 10;

    // Table words and addresses, and LEAD_WINDOW values, whose flip-flops mixed give
    // other addresses, and windows below the floor
    localparam logic [31:0] WORD_LOW = 32'h0003_0D11;
    localparam logic [31:0] WORD_HIGH = 32'h000C_B2EE;
    localparam logic [31:0] WORD_RACE = 32'h000A_5C3B;
    localparam logic [31:0] WORD_AFTER = 32'h0005_6A94;
    localparam logic [15:0] LEAD_BEFORE = 16'h0C00;
    localparam logic [15:0] LEAD_RACE = 16'h1300;
    localparam logic [15:0] LEAD_AFTER = 16'h0A40;

    function automatic longint now_ps();
        return longint'($time);
    endfunction

    bit          done = 1'b0;
    bit          read_data_phase = 1'b0;
    int          failures = 0;
    string       first_failure = "";

    // core side
    int          core_cycle = 0;
    logic [31:0] now = 32'h0;
    bit          load_request = 1'b0;
    logic [31:0] load_value = 32'h0;
    bit          mac_offered = 1'b0;
    logic [15:0] offer_llid = 16'h0;
    bit          mac_ready_seen = 1'b0;
    bit          grant_ready_seen = 1'b0;
    int unsigned taken [logic [15:0]];
    int          grants_asked = 0;
    int          grants_taken = 0;
    bit          ask_channel [$];
    int          ask_length [$];
    logic [15:0] ask_llid [$];
    logic [31:0] free_at [2];

    // lanes
    int          run_words [2];
    bit          started_after [2];
    int          bursts_after [2];
    int          words_after [2][$];

    initial begin
        race_phase = 1'b0;
        mac_valid = 1'b0;
        mac_data = 132'h0;
        mac_time_load = 1'b0;
        mac_time_value = 32'h0;
        grant_valid = 1'b0;
        grant_channel = 1'b0;
        grant_start = 32'h0;
        grant_length = 16'h0;
        grant_llid = 16'h0;
        hsel = 1'b0;
        haddr = 12'h0;
        htrans = 2'b00;
        hwrite = 1'b0;
        hwdata = 32'h0;
        free_at[0] = 32'h0;
        free_at[1] = 32'h0;
        run_words[0] = 0;
        run_words[1] = 0;
        bursts_after[0] = 0;
        bursts_after[1] = 0;
    end

    // Note a failure of this copy's run
    function automatic void fail(input string message);
        if (failures == 0) begin
            first_failure = message;
        end
        failures++;
        if (copy < 2) begin
            $display("copy %0d: FAIL %s at %0t", copy, message, $time);
        end
    endfunction

    // Drive the MAC, the time load and the grants in each core cycle
    // A transfer takes place on the handshake alone, with ready sampled at the drive point.
    always @(posedge core_clk) begin
        longint rise;
        rise = now_ps();
        #(CORE_DRIVE);
        if (now_ps() - rise != CORE_DRIVE) begin
            fail($sformatf("the core drive point is %0d ps after the rise", now_ps() - rise));
        end
        core_cycle++;

        // account for the edge just passed
        if (mac_offered && mac_ready_seen) begin
            taken[offer_llid] = (taken.exists(offer_llid) ? taken[offer_llid] : 0) + 2;
        end
        if (grant_valid && grant_ready_seen) begin
            grant_valid = 1'b0;
            grants_taken++;
        end
        if (mac_time_load) begin
            now = mac_time_value;
        end else begin
            now = now + 32'd1;
        end

        // sample the ports of this cycle
        mac_ready_seen = mac_ready === 1'b1;
        grant_ready_seen = grant_ready === 1'b1;

        // offer two blocks of the LLID on mac_llid
        offer_llid = mac_llid;
        mac_offered = 1'b1;
        mac_valid = 1'b1;
        begin
            int unsigned index;
            index = taken.exists(offer_llid) ? taken[offer_llid] : 0;
            mac_data = {stream_block(offer_llid, index + 1), stream_block(offer_llid, index)};
        end

        // offer the next grant once grant_ready shows, with its start from this cycle's time
        if (!grant_valid && ask_channel.size() > 0 && grant_ready_seen) begin
            logic [31:0] start;
            bit ch;
            ch = ask_channel.pop_front();
            start = now + 32'd1200;
            if ($signed(free_at[ch] - start) > 0) begin
                start = free_at[ch];
            end
            grant_channel = ch;
            grant_length = 16'(ask_length.pop_front());
            grant_llid = ask_llid.pop_front();
            grant_start = start;
            free_at[ch] = start + 32'(3 * int'(grant_length)) + 32'd600;
            grant_valid = 1'b1;
        end

        mac_time_load = load_request;
        mac_time_value = load_value;
        load_request = 1'b0;
    end

    // Count the lane words of each burst that begins after the race's reset has ended
    always @(posedge pma_clk) begin
        #(PMA_SAMPLE);
        for (int lane = 0; lane < 2; lane++) begin
            logic tx_en;
            tx_en = lane == 0 ? lane0_tx_en : lane1_tx_en;
            if (tx_en === 1'b1) begin
                run_words[lane]++;
            end else if (run_words[lane] > 0) begin
                if (started_after[lane]) begin
                    words_after[lane].push_back(run_words[lane]);
                    bursts_after[lane]++;
                end
                run_words[lane] = 0;
            end
            if (tx_en === 1'b1 && run_words[lane] == 1) begin
                started_after[lane] = released;
            end
        end
    end

    // Run one bus transfer
    task automatic bus(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                       output logic [31:0] rdata, input bit race = 1'b0);
        int waits;
        longint rise;
        @(posedge hclk);
        rise = now_ps();
        #(BUS_DRIVE);
        if (now_ps() - rise != BUS_DRIVE) begin
            fail($sformatf("the bus drive point is %0d ps after the rise", now_ps() - rise));
        end

        // address phase, in a cycle whose next edges are clear of the other clocks for a race
        waits = 0;
        while ((hreadyout !== 1'b1 || (race && !race_edges_clear())) && waits < WAIT_LIMIT) begin
            @(posedge hclk);
            #(BUS_DRIVE);
            waits++;
        end
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = address;
        hwrite = write;
        race_phase = race;

        // data phase
        @(posedge hclk);
        #(BUS_DRIVE);
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = write ? wdata : 32'h0;
        read_data_phase = !write;
        waits = 0;
        while (hreadyout !== 1'b1 && waits < WAIT_LIMIT) begin
            @(posedge hclk);
            #(BUS_DRIVE);
            waits++;
        end
        if (waits >= WAIT_LIMIT) begin
            fail($sformatf("bus transfer at 0x%03h hangs", address));
        end else if (hresp === 1'b1 && !race) begin
            fail($sformatf("bus %0s at 0x%03h gets ERROR", write ? "write" : "read", address));
        end
        rdata = hrdata;
        read_data_phase = 1'b0;
    endtask

    function automatic bit race_edges_clear();
        longint at;
        at = now_ps();
        for (int edge_index = 0; edge_index < RACE_EDGES; edge_index++) begin
            at = next_rise(H_FIRST, H_PERIOD, at);
            if (!clear_of(DOMAIN_H, at, RACE_MARGIN)) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    task automatic write_word(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        bus(1'b1, address, value, unused);
    endtask

    task automatic read_word(input logic [11:0] address, output logic [31:0] value);
        bus(1'b0, address, 32'h0, value);
    endtask

    // Wait until STATUS shows no control send in flight
    task automatic wait_control_sent();
        logic [31:0] status;
        int polls;
        polls = 0;
        do begin
            read_word(REG_STATUS, status);
            polls++;
        end while (status[2] && polls < 100);
        if (status[2]) begin
            fail("a control send stays in flight");
        end
    endtask

    // Wait until the bus answers with the block's identity, and then until no domain is in reset
    // A read in the bus reset gives whatever the read data register holds.
    task automatic wait_out_of_reset();
        logic [31:0] status;
        logic [31:0] id;
        int polls;
        polls = 0;
        do begin
            read_word(REG_ID, id);
            polls++;
        end while (id[31:8] !== ID_VALUE[31:8] && polls < 100);
        if (id[31:8] !== ID_VALUE[31:8]) begin
            fail($sformatf("ID reads 0x%08h", id));
        end
        polls = 0;
        do begin
            read_word(REG_STATUS, status);
            polls++;
        end while (status[1:0] != 2'b00 && polls < 100);
        if (status[1:0] != 2'b00) begin
            fail($sformatf("STATUS shows a domain in reset (0x%08h)", status));
        end
    endtask

    // Ask for a grant of a number of blocks and wait until it is taken
    task automatic grant(input bit channel, input int blocks, input logic [15:0] llid, output int length);
        int guard;
        length = length_for(blocks, SP);
        ask_channel.push_back(channel);
        ask_length.push_back(length);
        ask_llid.push_back(llid);
        grants_asked++;
        guard = 0;
        while (grants_taken < grants_asked && guard < 20000) begin
            @(posedge core_clk);
            guard++;
        end
        if (grants_taken < grants_asked) begin
            fail($sformatf("grant of LLID 0x%04h is not taken", llid));
        end
    endtask

    task automatic wait_released();
        while (!released) begin
            @(posedge hclk);
        end
        repeat (20) @(posedge hclk);
    endtask

    // Bring the block up with a short shift table, SP_WORDS and ENABLE, and load the time
    task automatic bring_up(input bit traffic);
        logic [31:0] table_words [0:255];
        wait_out_of_reset();
        write_word(REG_SP_WORDS, SP);
        if (traffic) begin
            for (int address = 0; address < 256; address++) begin
                table_words[address] = 32'h0;
            end
            $readmemh("tests/cases/table_short.hex", table_words);
            if (table_words[0] === 32'h0 || table_words[119] === 32'h0) begin
                fail("tests/cases/table_short.hex is not read");
            end
            for (int address = 0; address < 120; address++) begin
                write_word(REG_TABLE + 12'(4 * address), table_words[address]);
            end
            write_word(REG_CONTROL, 32'h1);
            wait_control_sent();
            @(posedge core_clk);
            load_value = 32'h1000_0000;
            load_request = 1'b1;
            repeat (4) @(posedge core_clk);
        end else begin
            wait_control_sent();
        end
    endtask

    // Counters of one channel
    task automatic read_counters(input int channel, output int late, output int aborts, output int codewords);
        logic [31:0] value;
        read_word(channel == 0 ? REG_LATE0 : REG_LATE1, value);
        late = int'(value);
        read_word(channel == 0 ? REG_ABORT0 : REG_ABORT1, value);
        aborts = int'(value);
        read_word(channel == 0 ? REG_CODEWORDS0 : REG_CODEWORDS1, value);
        codewords = int'(value);
    endtask

    // Case 1: a burst on each lane, the race's pma reset, then a whole burst on each lane
    task automatic run_framer();
        int length [2];
        int late [2][2];
        int aborts [2][2];
        int codewords [2][2];
        int guard;

        bring_up(1'b1);
        grant(1'b0, 880, 16'h4001, length[0]);
        grant(1'b1, 660, 16'h4002, length[1]);
        $display("copy %0d: grants of %0d and %0d slots taken at %0t", copy, length[0], length[1], $time);

        wait_released();
        repeat (100) @(posedge hclk);
        for (int channel = 0; channel < 2; channel++) begin
            read_counters(channel, late[0][channel], aborts[0][channel], codewords[0][channel]);
        end
        grant(1'b0, 660, 16'h4003, length[0]);
        grant(1'b1, 440, 16'h4004, length[1]);

        // wait for one whole burst on each lane
        guard = 0;
        while ((bursts_after[0] < 1 || bursts_after[1] < 1) && guard < 5000) begin
            @(posedge hclk);
            guard++;
        end
        repeat (50) @(posedge hclk);
        for (int channel = 0; channel < 2; channel++) begin
            read_counters(channel, late[1][channel], aborts[1][channel], codewords[1][channel]);
        end

        for (int lane = 0; lane < 2; lane++) begin
            int expected;
            expected = burst_lane_words(length[lane], SP);
            if (bursts_after[lane] != 1) begin
                fail($sformatf("lane %0d sends %0d bursts after the reset, expected 1", lane, bursts_after[lane]));
            end else if (words_after[lane][0] != expected) begin
                fail($sformatf("lane %0d burst after the reset has %0d lane words, expected %0d",
                               lane, words_after[lane][0], expected));
            end
            if (late[1][lane] != late[0][lane] || aborts[1][lane] != aborts[0][lane]) begin
                fail($sformatf("channel %0d counts %0d late and %0d aborted bursts after the reset",
                               lane, late[1][lane] - late[0][lane], aborts[1][lane] - aborts[0][lane]));
            end
            if (codewords[1][lane] - codewords[0][lane] != burst_codewords(length[lane], SP)) begin
                fail($sformatf("channel %0d counts %0d codewords after the reset, expected %0d",
                               lane, codewords[1][lane] - codewords[0][lane], burst_codewords(length[lane], SP)));
            end
        end
        if (copy < 2) begin
            $display("copy %0d: after the reset lane 0 sent %0d lane words, lane 1 %0d; LATE %0d %0d, ABORT %0d %0d, CODEWORDS %0d %0d",
                     copy, bursts_after[0] > 0 ? words_after[0][0] : 0, bursts_after[1] > 0 ? words_after[1][0] : 0,
                     late[1][0], late[1][1], aborts[1][0], aborts[1][1], codewords[1][0], codewords[1][1]);
        end
        done = 1'b1;
    endtask

    // Case 2: table and control writes, the race's hresetn during one of them, then more writes
    task automatic run_regs(input bit control);
        logic [31:0] value;
        logic [31:0] rdata;

        bring_up(1'b0);
        write_word(REG_TABLE + 12'(4 * 3), WORD_LOW);
        write_word(REG_TABLE + 12'(4 * 200), WORD_HIGH);
        write_word(REG_LEAD_WINDOW, {16'h0, LEAD_BEFORE});
        wait_control_sent();

        if (control) begin
            bus(1'b1, REG_LEAD_WINDOW, {16'h0, LEAD_RACE}, rdata, 1'b1);
        end else begin
            bus(1'b1, REG_TABLE + 12'(4 * 77), WORD_RACE, rdata, 1'b1);
        end
        race_phase = 1'b0;

        wait_released();
        write_word(REG_TABLE + 12'(4 * 150), WORD_AFTER);
        write_word(REG_LEAD_WINDOW, {16'h0, LEAD_AFTER});
        wait_control_sent();
        read_word(REG_TABLE + 12'(4 * 150), value);
        if (value !== WORD_AFTER) begin
            fail($sformatf("table word 150 reads 0x%08h after the reset, expected 0x%08h", value, WORD_AFTER));
        end
        read_word(REG_TABLE + 12'(4 * 3), value);
        if (value !== WORD_LOW) begin
            fail($sformatf("table word 3 reads 0x%08h, expected 0x%08h", value, WORD_LOW));
        end
        read_word(REG_TABLE + 12'(4 * 200), value);
        if (value !== WORD_HIGH) begin
            fail($sformatf("table word 200 reads 0x%08h, expected 0x%08h", value, WORD_HIGH));
        end
        read_word(REG_TABLE + 12'(4 * 77), value);
        if (value !== WORD_RACE && value !== 32'h0) begin
            fail($sformatf("table word 77 reads 0x%08h, expected 0x%08h or 0", value, WORD_RACE));
        end
        if (copy < 2) begin
            $display("copy %0d: table word 77 reads 0x%08h after the reset", copy, value);
        end
        done = 1'b1;
    endtask

endmodule

// One copy of the block with its host, and access to its registers by number
module reset_race_copy
    import reset_race_pkg::*;
(
    input  int   copy,
    input  logic core_clk,
    input  logic pma_clk,
    input  logic hclk,
    input  logic core_rst_n,
    input  logic pma_rst_n,
    input  logic hresetn,
    input  logic released
);

    // Keep each copy a module of its own in the model, which keeps the build smaller
    /* verilator no_inline_module */

`define RACE_COUNT(count) localparam int STATE_COUNT = count;
`define RACE_REGISTER(number, path, width)
`define RACE_MEMORY(base, path, first, last, width)
`include "race_registers.svh"
`undef RACE_COUNT
`undef RACE_REGISTER
`undef RACE_MEMORY

    wire         race_phase;
    wire         mac_valid;
    wire [131:0] mac_data;
    wire         mac_ready;
    wire [15:0]  mac_llid;
    wire         mac_time_load;
    wire [31:0]  mac_time_value;
    wire         grant_valid;
    wire         grant_channel;
    wire [31:0]  grant_start;
    wire [15:0]  grant_length;
    wire [15:0]  grant_llid;
    wire         grant_ready;
    wire [31:0]  lane0_data;
    wire [31:0]  lane1_data;
    wire         lane0_tx_en;
    wire         lane1_tx_en;
    wire         hsel;
    wire [11:0]  haddr;
    wire [1:0]   htrans;
    wire         hwrite;
    wire [31:0]  hwdata;
    wire [31:0]  hrdata;
    wire         hreadyout;
    wire         hresp;
    wire [15:0]  scan_out;

    // the mix built in this copy, and how it ends
    int          mix = -1;
    int          plan = PLAN_NONE;
    int          target = -1;
    int          taken_late = 0;
    int          write_misses = 0;
    int          apart_from_early = 0;
    int          apart_from_late = 0;
    string       apart_names = "";

    utx u_dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .pma_clk       (pma_clk),
        .pma_rst_n     (pma_rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .test_clk      (1'b0),
        .test_mode     (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'h0),
        .scan_out      (scan_out),
        .mac_valid     (mac_valid),
        .mac_data      (mac_data),
        .mac_ready     (mac_ready),
        .mac_llid      (mac_llid),
        .mac_time_load (mac_time_load),
        .mac_time_value(mac_time_value),
        .grant_valid   (grant_valid),
        .grant_channel (grant_channel),
        .grant_start   (grant_start),
        .grant_length  (grant_length),
        .grant_llid    (grant_llid),
        .grant_ready   (grant_ready),
        .lane0_data    (lane0_data),
        .lane1_data    (lane1_data),
        .lane0_tx_en   (lane0_tx_en),
        .lane1_tx_en   (lane1_tx_en),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hsize         (3'd2),
        .hwdata        (hwdata),
        .hready        (hreadyout),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp)
    );

    reset_race_host u_host (
        .copy          (copy),
        .core_clk      (core_clk),
        .pma_clk       (pma_clk),
        .hclk          (hclk),
        .released      (released),
        .race_phase    (race_phase),
        .mac_valid     (mac_valid),
        .mac_data      (mac_data),
        .mac_ready     (mac_ready),
        .mac_llid      (mac_llid),
        .mac_time_load (mac_time_load),
        .mac_time_value(mac_time_value),
        .grant_valid   (grant_valid),
        .grant_channel (grant_channel),
        .grant_start   (grant_start),
        .grant_length  (grant_length),
        .grant_llid    (grant_llid),
        .grant_ready   (grant_ready),
        .lane0_data    (lane0_data),
        .lane1_data    (lane1_data),
        .lane0_tx_en   (lane0_tx_en),
        .lane1_tx_en   (lane1_tx_en),
        .hsel          (hsel),
        .haddr         (haddr),
        .htrans        (htrans),
        .hwrite        (hwrite),
        .hwdata        (hwdata),
        .hrdata        (hrdata),
        .hreadyout     (hreadyout),
        .hresp         (hresp)
    );

    // What the copy shows: its ports, with read data where the bus reads, and the
    // control fields and table requests in the core
    wire [84:0] core_seen = {mac_ready, mac_llid, grant_ready, u_dut.cfg_enable, u_dut.cfg_lead_window,
                             u_dut.cfg_sp_words, u_dut.tbl_req, u_dut.tbl_write, u_dut.tbl_addr, u_dut.tbl_wdata};
    wire [65:0] pma_seen = {lane0_tx_en, lane0_data, lane1_tx_en, lane1_data};
    wire [33:0] bus_seen = {u_host.read_data_phase && hreadyout ? hrdata : 32'h0, hreadyout, hresp};

    // Read, write and name a register or memory row by its number
    function automatic logic [WIDTH-1:0] state_value(input int number);
        state_value = '0;
`define RACE_COUNT(count)
        case (number)
`define RACE_REGISTER(index, path, width) \
            index: state_value = WIDTH'(u_dut.path);
`define RACE_MEMORY(base, path, first, last, width)
`include "race_registers.svh"
`undef RACE_REGISTER
`undef RACE_MEMORY
            default: begin
`define RACE_REGISTER(index, path, width)
`define RACE_MEMORY(base, path, first, last, width) \
                if (number >= base && number <= base + last - first) state_value = WIDTH'(u_dut.path[first + number - base]);
`include "race_registers.svh"
`undef RACE_REGISTER
`undef RACE_MEMORY
            end
        endcase
`undef RACE_COUNT
    endfunction

    task automatic state_write(input int number, input logic [WIDTH-1:0] value);
`define RACE_COUNT(count)
        case (number)
`define RACE_REGISTER(index, path, width) \
            index: u_dut.path = width'(value);
`define RACE_MEMORY(base, path, first, last, width)
`include "race_registers.svh"
`undef RACE_REGISTER
`undef RACE_MEMORY
            default: begin
`define RACE_REGISTER(index, path, width)
`define RACE_MEMORY(base, path, first, last, width) \
                if (number >= base && number <= base + last - first) u_dut.path[first + number - base] = width'(value);
`include "race_registers.svh"
`undef RACE_REGISTER
`undef RACE_MEMORY
            end
        endcase
`undef RACE_COUNT
    endtask

    function automatic string state_name(input int number);
        state_name = "";
`define RACE_COUNT(count)
`define RACE_REGISTER(index, path, width) \
        if (number == index) state_name = `"path`";
`define RACE_MEMORY(base, path, first, last, width) \
        if (number >= base && number <= base + last - first) state_name = $sformatf("%s[%0d]", `"path`", first + number - base);
`include "race_registers.svh"
`undef RACE_COUNT
`undef RACE_REGISTER
`undef RACE_MEMORY
    endfunction

    // Name the registers once
    initial begin
        #(1);
        if (copy == 0) begin
            for (int number = 0; number < STATE_COUNT; number++) begin
                state_names[number] = state_name(number);
            end
        end
    end

    // Publish every register when the bench asks
    initial begin
        int round;
        round = 0;
        forever begin
            wait (publish_round != round);
            round = publish_round;
            for (int number = 0; number < STATE_COUNT; number++) begin
                published[copy * KEY + number] = state_value(number);
            end
            published_count++;
        end
    end

    // Build the mix: take each differing register from one copy or the other as
    // the plan says, and read back what was written
    initial begin
        wait (snapshot);
        if (copy >= 2) begin
            mix = first_mix + copy - 2;
            plan = plan_of(mix, target);
            for (int position = 0; position < differ.size(); position++) begin
                logic [WIDTH-1:0] value;
                value = choose(plan, target, mix, position);
                state_write(differ[position], value);
                intended[copy * KEY + differ[position]] = value;
                if (value != early_state[differ[position]]) begin
                    taken_late++;
                end
            end
        end
        built_count++;

        // Check that every write took, from the registers published after the build
        wait (checking);
        if (copy >= 2) begin
            for (int position = 0; position < differ.size(); position++) begin
                if (published[copy * KEY + differ[position]] != intended[copy * KEY + differ[position]]) begin
                    write_misses++;
                end
            end
        end
        checked_count++;
    end

    // Count the registers in which the mix ends apart from each of the two copies
    initial begin
        wait (judging);
        if (copy >= 2) begin
            for (int number = 0; number < STATE_COUNT; number++) begin
                logic [WIDTH-1:0] value;
                value = published[copy * KEY + number];
                if (value != early_final[number]) begin
                    apart_from_early++;
                end
                if (value != late_final[number]) begin
                    apart_from_late++;
                end
                if (value != early_final[number] && value != late_final[number] && apart_names.len() < 160) begin
                    apart_names = {apart_names, " ", state_names[number]};
                end
            end
        end
        judged_count++;
    end

    // Run the case's program
    initial begin
        #(1000);
        if (race_case() == "framer") begin
            u_host.run_framer();
        end else begin
            u_host.run_regs(race_case() == "control");
        end
    end

endmodule

module reset_race_tb
    import reset_race_pkg::*;
#(
    parameter int MIXES = 8
);

    localparam int COPIES = MIXES + 2;
    localparam int CHECK_STEPS = 12;

    // Clocks at fixed phases, so that each rise is known in advance
    logic core_clk = 1'b0;
    logic pma_clk = 1'b0;
    logic hclk = 1'b0;

    initial begin
        #(427);
        forever begin
            core_clk = 1'b1;
            #(426);
            core_clk = 1'b0;
            #(427);
        end
    end

    initial begin
        #(300);
        forever begin
            pma_clk = 1'b1;
            #(621);
            pma_clk = 1'b0;
            #(621);
        end
    end

    initial begin
        #(1100);
        forever begin
            hclk = 1'b1;
            #(2000);
            hclk = 1'b0;
            #(2000);
        end
    end

    // Give the time, and wait, in ps
    function automatic longint now_ps();
        return longint'($time);
    endfunction

    task automatic wait_ps(input longint duration);
        #(duration);
    endtask

    // Check that every rise comes when the clock model says, since the race edges are chosen from it
    always @(posedge core_clk) begin
        if (next_rise(CORE_FIRST, CORE_PERIOD, now_ps() - 1) != now_ps()) begin
            $fatal(1, "core_clk rises at %0d ps, off its model", now_ps());
        end
    end

    always @(posedge pma_clk) begin
        if (next_rise(PMA_FIRST, PMA_PERIOD, now_ps() - 1) != now_ps()) begin
            $fatal(1, "pma_clk rises at %0d ps, off its model", now_ps());
        end
    end

    always @(posedge hclk) begin
        if (next_rise(H_FIRST, H_PERIOD, now_ps() - 1) != now_ps()) begin
            $fatal(1, "hclk rises at %0d ps, off its model", now_ps());
        end
    end

    // Reset pins: copy 1 sees the race's fall after the edge, every other copy before it
    logic core_rst_n = 1'b0;
    logic pma_rst_n_early = 1'b0;
    logic pma_rst_n_late = 1'b0;
    logic hresetn_early = 1'b0;
    logic hresetn_late = 1'b0;
    logic released = 1'b0;
    logic tracing = 1'b0;
    bit   raced = 1'b0;

    int     race_take = 2;
    int     race_channel = 0;
    int     race_offset = 0;
    int     race_edge = 1;
    longint race_at = 0;
    int     method_misses = 0;
    int     verdicts = 0;
    int     mix_failures = 0;

    for (genvar c = 0; c < COPIES; c++) begin : g_copy
        reset_race_copy u_copy (
            .copy      (c),
            .core_clk  (core_clk),
            .pma_clk   (pma_clk),
            .hclk      (hclk),
            .core_rst_n(core_rst_n),
            .pma_rst_n (c == 1 ? pma_rst_n_late : pma_rst_n_early),
            .hresetn   (c == 1 ? hresetn_late : hresetn_early),
            .released  (released)
        );
    end

    function automatic string core_view(input logic [84:0] seen);
        return $sformatf("ENABLE %0d LEAD_WINDOW %0d SP_WORDS %0d table %0s %0d 0x%08h, mac_ready %0d grant_ready %0d",
                         seen[66], seen[65:50], seen[49:42], seen[41] ? (seen[40] ? "write" : "read") : "idle",
                         seen[39:32], seen[31:0], seen[84], seen[67]);
    endfunction

    // Follow what each mix shows against both copies, each domain at its sample point
    for (genvar c = 2; c < COPIES; c++) begin : g_mix
        bit    same_early = 1'b1;
        bit    same_late = 1'b1;
        string apart_early = "";
        string apart_late = "";
        string first_apart = "";

        always @(posedge core_clk) begin
            if (tracing) begin
                #(300);
                if (same_early && same_late && g_copy[c].u_copy.core_seen != g_copy[0].u_copy.core_seen
                    && g_copy[c].u_copy.core_seen != g_copy[1].u_copy.core_seen) begin
                    first_apart = $sformatf("at %0t the core sees %0s; early: %0s; late: %0s", $time,
                                            core_view(g_copy[c].u_copy.core_seen), core_view(g_copy[0].u_copy.core_seen),
                                            core_view(g_copy[1].u_copy.core_seen));
                end
                if (same_early && g_copy[c].u_copy.core_seen != g_copy[0].u_copy.core_seen) begin
                    same_early = 1'b0;
                    apart_early = $sformatf("core view at %0t", $time);
                end
                if (same_late && g_copy[c].u_copy.core_seen != g_copy[1].u_copy.core_seen) begin
                    same_late = 1'b0;
                    apart_late = $sformatf("core view at %0t", $time);
                end
            end
        end

        always @(posedge pma_clk) begin
            if (tracing) begin
                #(300);
                if (same_early && g_copy[c].u_copy.pma_seen != g_copy[0].u_copy.pma_seen) begin
                    same_early = 1'b0;
                    apart_early = $sformatf("lanes at %0t", $time);
                end
                if (same_late && g_copy[c].u_copy.pma_seen != g_copy[1].u_copy.pma_seen) begin
                    same_late = 1'b0;
                    apart_late = $sformatf("lanes at %0t", $time);
                end
            end
        end

        always @(posedge hclk) begin
            if (tracing) begin
                #(300);
                if (same_early && g_copy[c].u_copy.bus_seen != g_copy[0].u_copy.bus_seen) begin
                    same_early = 1'b0;
                    apart_early = $sformatf("bus at %0t", $time);
                end
                if (same_late && g_copy[c].u_copy.bus_seen != g_copy[1].u_copy.bus_seen) begin
                    same_late = 1'b0;
                    apart_late = $sformatf("bus at %0t", $time);
                end
            end
        end

        // Give the mix's verdict once every mix before it has one
        initial begin
            string line;
            bit as_early;
            bit as_late;
            wait (judged_count == COPIES && verdicts == c - 2);
            as_early = same_early && g_copy[c].u_copy.apart_from_early == 0;
            as_late = same_late && g_copy[c].u_copy.apart_from_late == 0;
            line = $sformatf("mix %0d (%0s, %0d of %0d registers from the late copy):", g_copy[c].u_copy.mix,
                             plan_name(g_copy[c].u_copy.plan, g_copy[c].u_copy.target),
                             g_copy[c].u_copy.taken_late, differ.size());
            if (!g_copy[c].u_copy.u_host.done) begin
                $display("%0s FAIL, its run did not finish", line);
                mix_failures++;
            end else if (g_copy[c].u_copy.write_misses != 0) begin
                $display("%0s FAIL, %0d registers do not read back as written", line, g_copy[c].u_copy.write_misses);
                mix_failures++;
            end else if ((g_copy[c].u_copy.plan == PLAN_ALL && !as_late)
                         || (g_copy[c].u_copy.plan == PLAN_NONE && !as_early)) begin
                $display("%0s FAIL, the control does not end as its copy (early: %0s, %0d registers; late: %0s, %0d registers)",
                         line, same_early ? "same outputs" : apart_early, g_copy[c].u_copy.apart_from_early,
                         same_late ? "same outputs" : apart_late, g_copy[c].u_copy.apart_from_late);
                mix_failures++;
            end else if (as_early && as_late) begin
                $display("%0s ends as both copies", line);
            end else if (as_early) begin
                $display("%0s ends as the early copy", line);
            end else if (as_late) begin
                $display("%0s ends as the late copy", line);
            end else begin
                $display("%0s FAIL, apart from the early copy (%0s, %0d registers) and the late copy (%0s, %0d registers)%0s%0s",
                         line, same_early ? "same outputs" : apart_early, g_copy[c].u_copy.apart_from_early,
                         same_late ? "same outputs" : apart_late, g_copy[c].u_copy.apart_from_late,
                         g_copy[c].u_copy.apart_names == "" ? "" : "; apart from both:", g_copy[c].u_copy.apart_names);
                if (first_apart != "") begin
                    $display("    mix %0d: %0s", g_copy[c].u_copy.mix, first_apart);
                end
                if (g_copy[c].u_copy.u_host.failures != 0) begin
                    $display("    mix %0d run: %0s", g_copy[c].u_copy.mix, g_copy[c].u_copy.u_host.first_failure);
                end
                mix_failures++;
            end
            verdicts++;
        end
    end

    // Ask every copy for its registers, and wait until all have given them
    task automatic publish();
        published_count = 0;
        publish_round++;
        wait (published_count == COPIES);
    endtask

    // Check the mixing itself: the mix with every register from the late copy must
    // hold the late copy's registers at each step after the snapshot, and the mix
    // with none the early copy's. A write that the simulator did not carry into the
    // logic that reads the register shows here.
    task automatic check_controls();
        for (int step = 1; step <= CHECK_STEPS; step++) begin
            int misses;
            #(500);
            publish();
            misses = 0;
            for (int number = 0; number < g_copy[0].u_copy.STATE_COUNT; number++) begin
                if (published[2 * KEY + number] != published[1 * KEY + number]) begin
                    misses++;
                end
                if (published[3 * KEY + number] != published[0 * KEY + number]) begin
                    misses++;
                end
            end
            method_misses += misses;
        end
        $display("race: the controls hold their copies' registers in %0d checks over %0d ns after the snapshot%0s",
                 CHECK_STEPS, CHECK_STEPS / 2, method_misses == 0 ? "" : $sformatf(", but %0d registers are apart", method_misses));
    endtask

    // Assert the race's reset on both sides of the edge at race_at, then build the mixes
    // The mixes draw on every flip-flop, latch and memory row of the block, as
    // elaboration lists them. A register can differ between the two copies just after
    // the edge only if it read the asserted reset at that edge, and each such register
    // may have seen the fall on either side of it, so exactly those are mixed.
    task automatic race(input bit bus_reset);
        if (bus_reset) begin
            hresetn_early = 1'b0;
        end else begin
            pma_rst_n_early = 1'b0;
        end
        #(2);
        if (bus_reset) begin
            hresetn_late = 1'b0;
        end else begin
            pma_rst_n_late = 1'b0;
        end
        #(1);
        $display("race: %0s falls 1 ps before the edge at %0d ps in the early copy, 1 ps after it in the late copy",
                 bus_reset ? "hresetn" : "pma_rst_n", race_at);

        // Note every register that the two copies hold differently
        publish();
        differ.delete();
        for (int number = 0; number < g_copy[0].u_copy.STATE_COUNT; number++) begin
            early_state[number] = published[0 * KEY + number];
            late_state[number] = published[1 * KEY + number];
            if (early_state[number] != late_state[number]) begin
                $display("race: differing register %0d %0s: early %0h, late %0h", differ.size(),
                         state_names[number], early_state[number], late_state[number]);
                differ.push_back(number);
            end
        end
        $display("race: %0d registers differ", differ.size());
        raced = 1'b1;
        tracing = 1'b1;
        snapshot = 1'b1;
        wait (built_count == COPIES);
        publish();
        checking = 1'b1;
        wait (checked_count == COPIES);
        if (first_mix == 0 && MIXES >= 2) begin
            check_controls();
        end
    endtask

    task automatic release_race(input longint hold_ps);
        longint at;
        at = quiet_time(now_ps() + hold_ps);
        wait_ps(at - now_ps());
        pma_rst_n_early = 1'b1;
        pma_rst_n_late = 1'b1;
        hresetn_early = 1'b1;
        hresetn_late = 1'b1;
        $display("race: reset released at %0d ps", at);
        released = 1'b1;
    endtask

    // Case 1: the edge at which a framer takes a codeword, or one a number of cycles later
    task automatic framer_race();
        int takes;
        bit take_now;
        longint edge_at;
        takes = 0;
        while (takes < race_take) begin
            @(posedge core_clk);
            #(852);
            edge_at = now_ps() + 1;
            take_now = race_channel == 0 ? g_copy[0].u_copy.u_dut.u_lane_path_0.u_framer.take
                                         : g_copy[0].u_copy.u_dut.u_lane_path_1.u_framer.take;
            if (take_now && clear_of(DOMAIN_CORE, edge_at + race_offset * CORE_PERIOD, RACE_MARGIN)) begin
                takes++;
            end
        end
        $display("race: channel %0d framer takes codeword %0d at the edge at %0d ps, race %0d edges later",
                 race_channel, takes, edge_at, race_offset);
        if (race_offset > 0) begin
            wait_ps(race_offset * CORE_PERIOD);
        end
        race_at = now_ps() + 1;
        race(1'b0);
        release_race(200000);
    endtask

    // Case 2: an edge counted from the one that takes the race transfer's address phase
    task automatic regs_race();
        longint edge_at;
        while (g_copy[0].u_copy.race_phase !== 1'b1) begin
            @(posedge hclk);
            #(500);
        end
        edge_at = next_rise(H_FIRST, H_PERIOD, now_ps()) + race_edge * H_PERIOD;
        if (!clear_of(DOMAIN_H, edge_at, RACE_MARGIN)) begin
            $display("RESET RACE FAIL: the race edge at %0d ps is near another clock's rise", edge_at);
            $fatal(1, "race edge not clear");
        end
        $display("race: %0s write's address phase taken at the edge at %0d ps, race at edge %0d after it",
                 race_case(), edge_at - race_edge * H_PERIOD, race_edge);
        wait_ps(edge_at - 1 - now_ps());
        race_at = edge_at;
        race(1'b1);
        release_race(40000);
    endtask

    initial begin
        #(60_000_000);
        if (!raced) begin
            $display("RESET RACE FAIL: no race edge by %0t", $time);
            $fatal(1, "no race edge");
        end
    end

    initial begin
        int failed;
        bit all_done;
        int guard;
        void'($value$plusargs("take=%d", race_take));
        void'($value$plusargs("channel=%d", race_channel));
        void'($value$plusargs("offset=%d", race_offset));
        void'($value$plusargs("edge=%d", race_edge));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("first_mix=%d", first_mix));
        if (race_case() != "framer" && race_case() != "table" && race_case() != "control") begin
            $fatal(1, "unknown case %0s", race_case());
        end
        $display("reset race: case %0s, %0d copies, mixes %0d to %0d, seed %0d, %0d registers and memory rows",
                 race_case(), COPIES, first_mix, first_mix + MIXES - 1, seed, g_copy[0].u_copy.STATE_COUNT);

        // Release the resets of every copy together
        #(20_000);
        wait_ps(quiet_time(now_ps()) - now_ps());
        core_rst_n = 1'b1;
        pma_rst_n_early = 1'b1;
        pma_rst_n_late = 1'b1;
        hresetn_early = 1'b1;
        hresetn_late = 1'b1;

        if (race_case() == "framer") begin
            framer_race();
        end else begin
            regs_race();
        end

        // Let both copies finish their runs, and the mixes a little longer
        guard = 0;
        do begin
            #(100_000);
            guard++;
            all_done = g_copy[0].u_copy.u_host.done && g_copy[1].u_copy.u_host.done;
        end while (!all_done && guard < 400);
        #(2_000_000);
        tracing = 1'b0;

        $display("reset race: judging at %0t", $time);
        failed = 0;
        for (int copy = 0; copy < 2; copy++) begin
            bit copy_done;
            int copy_failures;
            string copy_failure;
            copy_done = copy == 0 ? g_copy[0].u_copy.u_host.done : g_copy[1].u_copy.u_host.done;
            copy_failures = copy == 0 ? g_copy[0].u_copy.u_host.failures : g_copy[1].u_copy.u_host.failures;
            copy_failure = copy == 0 ? g_copy[0].u_copy.u_host.first_failure : g_copy[1].u_copy.u_host.first_failure;
            if (!copy_done || copy_failures != 0) begin
                $display("copy %0d (%0s): FAIL %0s", copy, copy == 0 ? "early" : "late",
                         copy_done ? copy_failure : "its run did not finish");
                failed++;
            end else begin
                $display("copy %0d (%0s): run whole", copy, copy == 0 ? "early" : "late");
            end
        end
        if (method_misses != 0) begin
            $display("RESET RACE FAIL: the controls do not hold their copies' registers, so the mixing does not work");
            failed++;
        end

        publish();
        for (int number = 0; number < g_copy[0].u_copy.STATE_COUNT; number++) begin
            early_final[number] = published[0 * KEY + number];
            late_final[number] = published[1 * KEY + number];
        end
        judging = 1'b1;
        wait (verdicts == MIXES);
        failed += mix_failures;
        if (failed == 0) begin
            $display("RESET RACE PASS");
        end else begin
            $display("RESET RACE FAIL: %0d of %0d copies and mixes failed", failed, COPIES);
            $fatal(1, "reset race failed");
        end
        $finish;
    end

endmodule
