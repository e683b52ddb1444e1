// ==============================================================================
// mac_chip_tb.sv
// Self-checking chip testbench driven by generated case files
// ==============================================================================

`timescale 1ns / 1ps

module mac_chip_tb;

    // ==========================================================================
    // Constants
    // ==========================================================================

    localparam int  PROGRAM_WORDS    = 65536;
    localparam int  MAX_OUTCOMES     = 8;
    localparam int  MAX_DESCRIPTORS  = 16384;
    localparam int  MAX_FRAMES       = 1024;
    localparam int  MAX_CHECKS       = 8;
    localparam int  MAX_MEASURES     = 256;

    localparam real RX_PERIOD_NS     = 14.5454;
    localparam real RX_OFFSET_NS     = 2.9;
    localparam real RX_INPUT_NS      = 3.0;
    localparam real RING_PERIOD_NS   = 50.0;
    localparam real RING_OFFSET_NS   = 11.3;
    localparam real RING_INPUT_NS    = 10.0;

    localparam int  FIRST_GRANT_MAX  = 24;
    localparam int  FULL_MAP_MAX     = 2100;

    localparam logic [7:0] OP_END            = 8'h00;
    localparam logic [7:0] OP_WAIT_CORE      = 8'h01;
    localparam logic [7:0] OP_WAIT_RX        = 8'h02;
    localparam logic [7:0] OP_WAIT_RING      = 8'h03;
    localparam logic [7:0] OP_WAIT_DESC      = 8'h04;
    localparam logic [7:0] OP_WAIT_RING_IDLE = 8'h05;
    localparam logic [7:0] OP_WAIT_RING_LEFT = 8'h06;
    localparam logic [7:0] OP_RX             = 8'h07;
    localparam logic [7:0] OP_RX_IDLE        = 8'h08;
    localparam logic [7:0] OP_RING           = 8'h09;
    localparam logic [7:0] OP_CHECK_EXPECT   = 8'h0A;
    localparam logic [7:0] OP_CHECK_MASK     = 8'h0B;
    localparam logic [7:0] OP_CHECK_RANGE    = 8'h0C;
    localparam logic [7:0] OP_EXPECT_DESC    = 8'h0D;
    localparam logic [7:0] OP_CUT            = 8'h0E;
    localparam logic [7:0] OP_RESET_PAD      = 8'h0F;
    localparam logic [7:0] OP_TX_GUARD       = 8'h10;
    localparam logic [7:0] OP_NOTE           = 8'h11;
    localparam logic [7:0] OP_WINDOW         = 8'h12;
    localparam logic [7:0] OP_WATCHDOG       = 8'h13;
    localparam logic [7:0] OP_TX_LOW         = 8'h14;
    localparam logic [7:0] OP_TEST_MODE      = 8'h15;

    // ==========================================================================
    // Pads
    // ==========================================================================

    // The clocks start low, so that a random start state gives them no edge
    // at time zero
    logic        clk      = 1'b0;
    logic        rst_n;
    logic        rx_clk   = 1'b0;
    logic [7:0]  rx_data;
    logic        rx_valid;
    logic        rx_strobe;
    logic        ring_clk = 1'b0;
    logic        ring_din;
    logic        scan_en;
    logic        test_mode;
    logic [3:0]  scan_in;
    wire         tx_clk;
    wire  [7:0]  tx_data;
    wire         tx_valid;
    wire         ring_dout;
    wire  [3:0]  scan_out;

    mac_chip dut (
        .clk       (clk),
        .rst_n     (rst_n),
        .rx_clk    (rx_clk),
        .rx_data   (rx_data),
        .rx_valid  (rx_valid),
        .rx_strobe (rx_strobe),
        .tx_clk    (tx_clk),
        .tx_data   (tx_data),
        .tx_valid  (tx_valid),
        .ring_clk  (ring_clk),
        .ring_din  (ring_din),
        .ring_dout (ring_dout),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ==========================================================================
    // Run state
    // ==========================================================================

    real         period_ns;
    string       test_name;
    string       case_path;
    string       case_folder;
    int          seed;

    logic [63:0] program_words [PROGRAM_WORDS];

    logic [23:0] expected_desc    [MAX_OUTCOMES][MAX_DESCRIPTORS];
    logic        expected_cut     [MAX_DESCRIPTORS];
    int          expected_count;
    int          outcome_count;
    logic [7:0]  consistent;
    int          desc_pointer = 0;

    logic [49:0] frame_sent       [MAX_FRAMES];
    int          frame_checks     [MAX_FRAMES];
    int          frame_reply_edge [MAX_FRAMES];
    logic        frame_lost       [MAX_FRAMES];
    logic [7:0]  check_outcomes   [MAX_FRAMES][MAX_CHECKS];
    logic [49:0] check_expect     [MAX_FRAMES][MAX_CHECKS];
    logic [49:0] check_mask       [MAX_FRAMES][MAX_CHECKS];
    logic        check_ranged     [MAX_FRAMES][MAX_CHECKS];
    logic [31:0] check_low        [MAX_FRAMES][MAX_CHECKS];
    logic [31:0] check_high       [MAX_FRAMES][MAX_CHECKS];
    int          frames_pushed  = 0;
    int          frames_started = 0;
    int          frames_checked = 0;

    longint      core_cycle     = 0;
    longint      watchdog_limit = 200000;
    bit          tx_guard       = 1'b0;
    bit          reset_seen     = 1'b0;
    bit          power_on_done  = 1'b0;
    bit          failed         = 1'b0;
    bit          keep_going;
    int          errors         = 0;

    int          first_grant_max   = 0;
    int          full_map_max      = 0;
    int          first_grant_count = 0;
    int          full_map_count    = 0;
    longint      window_start;
    longint      window_cycles     = 0;
    real         window_start_ns;
    real         window_end_ns;

    // ==========================================================================
    // Failure reporting
    // ==========================================================================

    // +keep_going reports every failure of a run instead of the first only.
    task automatic fail(input string message);
        errors = errors + 1;
        if (keep_going) begin
            $display("ERROR %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
        end else if (!failed) begin
            failed = 1;
            $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, message, core_cycle, $realtime);
            $finish;
        end
    endtask

    // ==========================================================================
    // Clocks
    // ==========================================================================

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 7.2727;
        end
        clk = 1'b0;
        #(period_ns / 2.0);
        forever begin
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
            #(period_ns / 2.0);
        end
    end

    initial begin
        rx_clk = 1'b0;
        #(RX_OFFSET_NS);
        forever begin
            rx_clk = 1'b1;
            #(RX_PERIOD_NS / 2.0);
            rx_clk = 1'b0;
            #(RX_PERIOD_NS / 2.0);
        end
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_OFFSET_NS);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD_NS / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD_NS / 2.0);
        end
    end

    always @(posedge clk) begin
        core_cycle <= core_cycle + 1;
        if (watchdog_limit > 0 && core_cycle > watchdog_limit) begin
            $display("BENCH FAIL %s: watchdog after %0d core cycles", test_name, core_cycle);
            $finish;
        end
    end

    // ==========================================================================
    // Receive pads (PHY transmit side)
    // ==========================================================================

    logic        rx_claim          = 1'b0;
    logic [9:0]  rx_next;
    logic [1:0]  rx_next_measure;
    int          rx_next_first;
    int          rx_next_end;
    logic [1:0]  rx_driven_measure = 2'b00;
    int          rx_driven_first;
    int          rx_driven_end;

    int          measure_index [MAX_MEASURES];
    bit          measure_full  [MAX_MEASURES];
    real         measure_time  [MAX_MEASURES];
    int          measure_head = 0;
    int          measure_tail = 0;

    always @(posedge rx_clk) begin
        // Strobe time of the latency figures
        if (rx_strobe === 1'b1 && rx_driven_measure != 2'b00) begin
            if (rx_driven_measure[0]) begin
                measure_index[measure_tail % MAX_MEASURES] = rx_driven_first;
                measure_full[measure_tail % MAX_MEASURES]  = 1'b0;
                measure_time[measure_tail % MAX_MEASURES]  = $realtime;
                measure_tail = measure_tail + 1;
            end
            if (rx_driven_measure[1]) begin
                measure_index[measure_tail % MAX_MEASURES] = rx_driven_end;
                measure_full[measure_tail % MAX_MEASURES]  = 1'b1;
                measure_time[measure_tail % MAX_MEASURES]  = $realtime;
                measure_tail = measure_tail + 1;
            end
        end

        #(RX_INPUT_NS);
        if (rx_claim) begin
            rx_strobe         = rx_next[9];
            rx_valid          = rx_next[8];
            rx_data           = rx_next[7:0];
            rx_driven_measure = rx_next_measure;
            rx_driven_first   = rx_next_first;
            rx_driven_end     = rx_next_end;
            rx_claim          = 1'b0;
        end else begin
            rx_strobe         = 1'b0;
            rx_valid          = 1'b0;
            rx_driven_measure = 2'b00;
        end
    end

    task automatic rx_cycle(input logic [9:0] pins, input logic [1:0] measure, input int first, input int last);
        wait (!rx_claim);
        rx_next         = pins;
        rx_next_measure = measure;
        rx_next_first   = first;
        rx_next_end     = last;
        rx_claim        = 1'b1;
    endtask

    // ==========================================================================
    // Register ring host
    // ==========================================================================

    longint      ring_edges    = 0;
    int          ring_released = 0;
    int          ring_frame    = 0;
    int          ring_bit      = 0;
    bit          ring_busy     = 1'b0;
    int          reply_head    = 0;
    int          reply_bits    = 0;
    logic [49:0] reply_word;
    bit          reply_open    = 1'b0;

    always @(posedge ring_clk) begin
        ring_edges = ring_edges + 1;
        if (!rst_n) begin
            ring_released = 0;
        end else begin
            ring_released = ring_released + 1;
        end

        #(RING_INPUT_NS);
        if (!rst_n) begin
            if (ring_busy) begin
                frame_lost[ring_frame] = 1'b1;
                ring_busy = 1'b0;
            end
            ring_din = 1'b0;
        end else if (ring_busy) begin
            ring_din = frame_sent[ring_frame][ring_bit];
            if (ring_bit == 0) begin
                ring_busy = 1'b0;
            end
            ring_bit = ring_bit - 1;
        end else if (frames_started < frames_pushed && ring_released >= 2) begin
            // The chip samples the start bit at the next edge and launches
            // it again exactly 50 edges later.
            ring_frame = frames_started;
            frames_started = frames_started + 1;
            frame_reply_edge[ring_frame] = int'(ring_edges) + 1 + 50;
            ring_din  = frame_sent[ring_frame][49];
            ring_bit  = 48;
            ring_busy = 1'b1;
        end else begin
            ring_din = 1'b0;
        end
    end

    function automatic int ring_bits_left();
        int left;
        left = (frames_pushed - frames_started) * 50;
        if (ring_busy) begin
            left = left + ring_bit + 1;
        end
        return left;
    endfunction

    // Replies are sampled in mid-period, between the 12 ns clock-to-out and
    // the next launch.
    always @(negedge ring_clk) begin
        if (!rst_n) begin
            reply_open = 1'b0;
            while (reply_head < frames_started) begin
                frame_lost[reply_head] = 1'b1;
                reply_head = reply_head + 1;
                frames_checked = frames_checked + 1;
            end
            if (ring_dout !== 1'b0 && ring_released == 0 && core_cycle > 4) begin
                fail("ring_dout is not 0 in reset");
            end
        end else begin
            while (reply_head < frames_started && frame_lost[reply_head]) begin
                reply_head = reply_head + 1;
                frames_checked = frames_checked + 1;
            end
            if (reply_open) begin
                reply_word = {reply_word[48:0], ring_dout};
                reply_bits = reply_bits + 1;
                if (reply_bits == 50) begin
                    check_reply(reply_head - 1, reply_word);
                    reply_open = 1'b0;
                end
            end else if (reply_head < frames_started && frame_reply_edge[reply_head] == int'(ring_edges)) begin
                reply_word = {49'd0, ring_dout};
                reply_bits = 1;
                reply_open = 1'b1;
                reply_head = reply_head + 1;
            end else if (ring_dout !== 1'b0 && ring_released > 2 && reset_seen) begin
                fail($sformatf("ring_dout is %b outside any reply (ring edge %0d)", ring_dout, ring_edges));
            end
        end
    end

    task automatic check_reply(input int number, input logic [49:0] reply);
        logic [7:0]  previous_consistent;
        logic [31:0] data;
        bit          pass;
        previous_consistent = consistent;
        data                = {16'd0, reply[15:0]};
        for (int outcome = 0; outcome < outcome_count; outcome++) begin
            if (consistent[outcome]) begin
                pass = 1'b0;
                for (int check = 0; check < frame_checks[number]; check++) begin
                    if (check_outcomes[number][check][outcome]) begin
                        pass = (((reply ^ check_expect[number][check]) & check_mask[number][check]) == 50'd0);
                        if (check_ranged[number][check]) begin
                            pass = pass && data >= check_low[number][check] && data <= check_high[number][check];
                        end
                    end
                end
                if (!pass) begin
                    consistent[outcome] = 1'b0;
                end
            end
        end
        frames_checked = frames_checked + 1;
        if (consistent == 8'd0) begin
            fail($sformatf("ring frame %0d sent %013h replied %013h, expected %013h mask %013h range %0d..%0d",
                           number, frame_sent[number], reply, check_expect[number][0], check_mask[number][0],
                           check_low[number][0], check_high[number][0]));
            consistent = previous_consistent;
        end else if (consistent != previous_consistent) begin
            $display("NOTE ring frame %0d rules out outcomes, 0x%02h remain", number, consistent);
        end
    endtask

    // ==========================================================================
    // Transmit pads (PHY receive side)
    // ==========================================================================

    real         last_tx_rise   = 0.0;
    real         last_tx_change = 0.0;
    bit          tx_seen_rise   = 1'b0;
    int          byte_count     = 0;
    logic [23:0] byte_shift     = 24'd0;
    real         byte_time;

    // A change in the same time step as a rising edge of tx_clk may be seen
    // before or after that edge; both fail.
    always @(tx_data or tx_valid) begin
        if (tx_guard && rst_n === 1'b1 && tx_seen_rise) begin
            if ($realtime - last_tx_rise <= 0.001 || $realtime - last_tx_rise >= 2.0 * period_ns - 0.01) begin
                fail("tx_data/tx_valid changed on a rising edge of tx_clk");
            end else if ($realtime - last_tx_rise > period_ns / 2.0 + 0.01) begin
                fail($sformatf("tx_data/tx_valid changed %.3f ns after tx_clk rose", $realtime - last_tx_rise));
            end
        end
        last_tx_change = $realtime;
    end

    always @(posedge tx_clk) begin
        if (tx_guard && rst_n === 1'b1) begin
            if ($isunknown(tx_valid) || (tx_valid === 1'b1 && $isunknown(tx_data))) begin
                fail("tx_valid or tx_data unknown at a tx_clk edge");
            end
        end

        // Time at which the sampled byte appeared at the pads
        if (tx_seen_rise && last_tx_change > last_tx_rise) begin
            byte_time = last_tx_change;
        end else begin
            byte_time = $realtime - 2.0 * period_ns + period_ns / 2.0;
        end

        if (tx_valid === 1'b1 && power_on_done) begin
            byte_shift = {byte_shift[15:0], tx_data};
            byte_count = byte_count + 1;
            if (byte_count == 3) begin
                descriptor_done(byte_shift, byte_time);
                byte_count = 0;
            end
        end else if (byte_count != 0) begin
            if (tx_guard) begin
                fail($sformatf("descriptor %0d cut after %0d bytes", desc_pointer, byte_count));
            end
            byte_count = 0;
        end

        last_tx_rise = $realtime;
        tx_seen_rise = 1'b1;
    end

    task automatic descriptor_done(input logic [23:0] descriptor, input real appeared);
        logic [7:0] previous_consistent;
        int         cycles;
        if (desc_pointer >= expected_count) begin
            fail($sformatf("unexpected descriptor %06h after the %0d expected", descriptor, expected_count));
            return;
        end
        previous_consistent = consistent;
        for (int outcome = 0; outcome < outcome_count; outcome++) begin
            if (consistent[outcome] && expected_desc[outcome][desc_pointer] != descriptor) begin
                consistent[outcome] = 1'b0;
            end
        end
        if (consistent == 8'd0) begin
            fail($sformatf("descriptor %0d is %06h, expected %06h", desc_pointer, descriptor,
                           expected_desc[first_outcome(previous_consistent)][desc_pointer]));
            consistent = previous_consistent;
        end
        if (consistent != previous_consistent) begin
            $display("NOTE descriptor %0d rules out outcomes, 0x%02h remain", desc_pointer, consistent);
        end

        // Latency figures
        while (measure_head < measure_tail && measure_index[measure_head % MAX_MEASURES] < desc_pointer) begin
            measure_head = measure_head + 1;
        end
        while (measure_head < measure_tail && measure_index[measure_head % MAX_MEASURES] == desc_pointer) begin
            cycles = latency_cycles(appeared - measure_time[measure_head % MAX_MEASURES]);
            if (measure_full[measure_head % MAX_MEASURES]) begin
                full_map_count = full_map_count + 1;
                if (cycles > full_map_max) begin
                    full_map_max = cycles;
                end
                if (cycles > FULL_MAP_MAX) begin
                    fail($sformatf("full map took %0d core cycles (descriptor %0d)", cycles, desc_pointer));
                end
            end else begin
                first_grant_count = first_grant_count + 1;
                if (cycles > first_grant_max) begin
                    first_grant_max = cycles;
                end
                if (cycles > FIRST_GRANT_MAX) begin
                    fail($sformatf("first grant took %0d core cycles (descriptor %0d)", cycles, desc_pointer));
                end
            end
            measure_head = measure_head + 1;
        end

        desc_pointer = desc_pointer + 1;
    endtask

    function automatic int latency_cycles(input real span);
        int whole;
        whole = int'(span / period_ns);
        if (real'(whole) * period_ns < span - 0.001) begin
            whole = whole + 1;
        end
        return whole;
    endfunction

    function automatic int first_outcome(input logic [7:0] outcomes);
        for (int outcome = 0; outcome < MAX_OUTCOMES; outcome++) begin
            if (outcomes[outcome]) begin
                return outcome;
            end
        end
        return 0;
    endfunction

    // ==========================================================================
    // Output checks
    // ==========================================================================

    int reset_high_cycles = 0;

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin
            reset_high_cycles <= 0;
            reset_seen        <= 1'b1;
        end else begin
            reset_high_cycles <= reset_high_cycles + 1;
        end
        if (reset_seen && reset_high_cycles > 4) begin
            if ($isunknown(tx_valid) || $isunknown(tx_clk) || $isunknown(ring_dout)) begin
                fail($sformatf("unknown output after reset: tx_valid %b tx_clk %b ring_dout %b",
                               tx_valid, tx_clk, ring_dout));
            end
        end
    end

    task automatic check_tx_low(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            if (tx_clk !== 1'b0 || tx_valid !== 1'b0 || tx_data !== 8'd0) begin
                fail($sformatf("tx pads not held low in reset: tx_clk %b tx_valid %b tx_data %h",
                               tx_clk, tx_valid, tx_data));
            end
        end
    endtask

    task automatic check_tx_idle(input int cycles);
        repeat (cycles) begin
            @(negedge clk);
            if (tx_valid !== 1'b0) begin
                fail($sformatf("tx_valid is %b with no map in progress", tx_valid));
            end
        end
    endtask

    // ==========================================================================
    // Case file
    // ==========================================================================

    task automatic load_case();
        logic [63:0] entry;
        logic [7:0]  outcomes;
        int          index;
        for (int address = 0; address < PROGRAM_WORDS; address++) begin
            program_words[address] = 64'd0;
        end
        $readmemh(case_path, program_words);

        // Expected descriptors of every outcome
        expected_count = 0;
        outcome_count  = 1;
        index          = 0;
        for (int address = 0; address < PROGRAM_WORDS; address++) begin
            entry = program_words[address];
            if ($isunknown(entry) || entry[63:56] == OP_END) begin
                break;
            end
            if (entry[63:56] == OP_EXPECT_DESC) begin
                outcomes = entry[55:48];
                if (entry[25]) begin
                    index = expected_count;
                    expected_count = expected_count + 1;
                end
                for (int outcome = 0; outcome < MAX_OUTCOMES; outcome++) begin
                    if (outcomes[outcome]) begin
                        expected_desc[outcome][index] = entry[23:0];
                        if (outcome + 1 > outcome_count) begin
                            outcome_count = outcome + 1;
                        end
                    end
                end
                expected_cut[index] = entry[24];
            end
        end
        consistent = 8'((1 << outcome_count) - 1);
        $display("NOTE case %s: %0d expected descriptors, %0d outcome(s)", case_path, expected_count, outcome_count);
    endtask

    // ==========================================================================
    // Interpreter
    // ==========================================================================

    task automatic wait_ring_idle();
        longint limit;
        limit = ring_edges + longint'(ring_bits_left()) + 160;
        while (frames_started < frames_pushed || ring_busy || frames_checked < frames_pushed) begin
            @(posedge ring_clk);
            if (ring_edges > limit) begin
                fail($sformatf("no reply to ring frame %0d", frames_checked));
                break;
            end
        end
    endtask

    task automatic run_program();
        logic [63:0] entry;
        logic [7:0]  op;
        int          pc;
        int          frame_number;
        longint      limit;
        pc = 0;
        forever begin
            entry = program_words[pc];
            op    = entry[63:56];
            pc    = pc + 1;
            case (op)
                OP_END: begin
                    return;
                end
                OP_WAIT_CORE: begin
                    repeat (int'(entry[31:0])) @(posedge clk);
                end
                OP_WAIT_RX: begin
                    repeat (int'(entry[31:0])) @(posedge rx_clk);
                end
                OP_WAIT_RING: begin
                    repeat (int'(entry[31:0])) @(posedge ring_clk);
                end
                OP_WAIT_DESC: begin
                    limit = core_cycle + longint'(entry[55:32]);
                    while (desc_pointer < int'(entry[31:0])) begin
                        @(posedge clk);
                        if (core_cycle > limit) begin
                            fail($sformatf("timeout waiting for descriptor %0d (%0d received)",
                                           entry[31:0], desc_pointer));
                            break;
                        end
                    end
                end
                OP_WAIT_RING_IDLE: begin
                    wait_ring_idle();
                end
                OP_WAIT_RING_LEFT: begin
                    while (ring_bits_left() > int'(entry[31:0])) begin
                        @(posedge ring_clk);
                        #(RING_INPUT_NS + 0.5);
                    end
                end
                OP_RX: begin
                    rx_cycle(entry[9:0], {entry[11], entry[10]}, int'(entry[31:16]), int'(entry[47:32]));
                end
                OP_RX_IDLE: begin
                    repeat (int'(entry[31:0])) rx_cycle(10'd0, 2'b00, 0, 0);
                end
                OP_RING: begin
                    frame_number = frames_pushed;
                    if (frame_number >= MAX_FRAMES) begin
                        fail("too many ring frames");
                    end
                    frame_sent[frame_number]   = entry[49:0];
                    frame_checks[frame_number] = int'(entry[55:52]);
                    frame_lost[frame_number]   = 1'b0;
                    for (int check = 0; check < int'(entry[55:52]); check++) begin
                        check_expect[frame_number][check]   = program_words[pc][49:0];
                        check_mask[frame_number][check]     = program_words[pc + 1][49:0];
                        check_ranged[frame_number][check]   = program_words[pc + 2][48];
                        check_high[frame_number][check]     = {16'd0, program_words[pc + 2][47:32]};
                        check_low[frame_number][check]      = {16'd0, program_words[pc + 2][31:16]};
                        check_outcomes[frame_number][check] = program_words[pc + 2][7:0];
                        pc = pc + 3;
                    end
                    frames_pushed = frames_pushed + 1;
                end
                OP_EXPECT_DESC: begin
                end
                OP_CUT: begin
                    byte_count = 0;
                    while (desc_pointer < expected_count && expected_cut[desc_pointer]) begin
                        desc_pointer = desc_pointer + 1;
                    end
                end
                OP_RESET_PAD: begin
                    @(negedge clk);
                    rst_n = entry[0];
                    // Pulse that ends before the next rising clk edge
                    if (entry[1]) begin
                        #(period_ns / 4.0);
                        rst_n = 1'b1;
                    end
                end
                OP_TEST_MODE: begin
                    // A quarter period after the last command, so that after
                    // OP_RESET_PAD it comes before the next rising clk edge
                    #(period_ns / 4.0);
                    test_mode = entry[0];
                end
                OP_TX_GUARD: begin
                    tx_guard = entry[0];
                    byte_count = 0;
                end
                OP_NOTE: begin
                    $display("NOTE %0d at core cycle %0d", entry[31:0], core_cycle);
                end
                OP_WINDOW: begin
                    if (entry[0]) begin
                        window_start    = core_cycle;
                        window_start_ns = $realtime;
                    end else begin
                        window_cycles = core_cycle - window_start;
                        window_end_ns = $realtime;
                    end
                end
                OP_WATCHDOG: begin
                    watchdog_limit = longint'(entry[31:0]);
                end
                OP_TX_LOW: begin
                    if (entry[32]) begin
                        check_tx_idle(int'(entry[31:0]));
                    end else begin
                        check_tx_low(int'(entry[31:0]));
                    end
                end
                OP_CHECK_EXPECT, OP_CHECK_MASK, OP_CHECK_RANGE: begin
                    fail($sformatf("reply check without a frame at word %0d", pc - 1));
                end
                default: begin
                    fail($sformatf("unknown command %016h at word %0d", entry, pc - 1));
                end
            endcase
        end
    endtask

    // ==========================================================================
    // Main sequence
    // ==========================================================================

    initial begin
        rst_n      = 1'b1;
        rx_data    = 8'd0;
        rx_valid   = 1'b0;
        rx_strobe  = 1'b0;
        ring_din   = 1'b0;
        scan_en    = 1'b0;
        test_mode  = 1'b0;
        scan_in    = 4'd0;
        keep_going = $test$plusargs("keep_going");

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "basic";
        end
        if (!$value$plusargs("cases=%s", case_folder)) begin
            case_folder = "tests/cases";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            case_path = $sformatf("%s/%s_%0d.mem", case_folder, test_name, seed);
        end else begin
            case_path = $sformatf("%s/%s.mem", case_folder, test_name);
        end
        load_case();
        if (expected_count == 0 && program_words[0][63:56] == OP_END) begin
            fail($sformatf("case file %s is missing or empty", case_path));
        end

        // Power-on reset, pulsed twice. The first pulse comes before the
        // first clock edge and clears a random start state before it is
        // clocked. It gives no falling edge to an internal reset whose
        // synchronizer starts low, though, and registers behind closed clock
        // gates then keep their random values (a descriptor left the chip
        // before the case began). After 800 ns (110 core, 55 receive and 16
        // ring cycles, so the clocks keep their phases) every synchronizer
        // has released, and the second pulse gives each internal reset its
        // falling edge.
        #0.5;
        rst_n = 1'b0;
        #30.0;
        rst_n = 1'b1;
        #(16.0 * RING_PERIOD_NS - 30.0);
        rst_n = 1'b0;
        #30.0;
        rst_n = 1'b1;
        power_on_done = 1'b1;
        #(3.0 * RING_PERIOD_NS - 30.5);
        run_program();

        // Everything expected has arrived
        wait_ring_idle();
        if (desc_pointer != expected_count) begin
            fail($sformatf("%0d of %0d expected descriptors received", desc_pointer, expected_count));
        end
        repeat (20) @(posedge clk);

        if (outcome_count > 1) begin
            $display("NOTE outcomes consistent with the chip: 0x%02h", consistent);
        end
        if (first_grant_count > 0) begin
            $display("FIGURE first_grant_cycles %0d", first_grant_max);
        end
        if (full_map_count > 0) begin
            $display("FIGURE full_map_cycles %0d", full_map_max);
        end
        if (window_cycles > 0) begin
            $display("FIGURE cycles %0d", window_cycles);
            $display("FIGURE window_start_ns %0d", longint'(window_start_ns));
            $display("FIGURE window_end_ns %0d", longint'(window_end_ns));
        end
        if (errors > 0) begin
            $display("BENCH FAIL %s: %0d errors", test_name, errors);
        end else begin
            $display("run %s: no errors", test_name);
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
