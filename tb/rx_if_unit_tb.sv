// ==============================================================================
// rx_if_unit_tb.sv
// Report and strobe losses of rx_if, at its pins
// ==============================================================================

`timescale 1ns/1ps

module rx_if_unit_tb;

    localparam real PERIOD_NS         = 7.2727;
    localparam real DRIVE_NS          = 3.0;
    localparam int  DEFAULT_PHASE_PS  = 1818;
    localparam int  FIFO_ENTRIES      = 4;
    localparam int  ARRIVAL_CYCLES    = 5;
    localparam int  SETTLE_RX_CYCLES  = 8;
    localparam int  DRAIN_RX_CYCLES   = 64;
    localparam int  FULL_RATE_REPORTS = 200;
    localparam int  STROBE_SPACING    = 5;
    localparam int  RANDOM_REPORTS    = 4000;
    localparam int  STROBE_PERCENT    = 15;
    localparam int  MAX_CYCLES        = 120000;

    localparam int  POP_OFF    = 0;
    localparam int  POP_ALWAYS = 1;
    localparam int  POP_ONE    = 2;
    localparam int  POP_RANDOM = 3;

    // ==========================================================================
    // Clocks and pins
    // ==========================================================================

    logic        clk = 1'b0;
    logic        rx_divided = 1'b0;
    logic        rx_clk = 1'b0;
    int          phase_ps = DEFAULT_PHASE_PS;

    logic        rx_rst_n = 1'b1;
    logic        read_rst_n = 1'b1;
    logic [7:0]  rx_data = 8'd0;
    logic        rx_valid = 1'b0;
    logic        rx_strobe = 1'b0;
    logic        strobe_event;
    logic        fifo_valid;
    logic [32:0] fifo_data;
    logic        fifo_pop;
    logic [1:0]  overflow;
    logic        pop_enable = 1'b0;

    rx_if u_dut (
        .rx_clk       (rx_clk),
        .rx_rst_n     (rx_rst_n),
        .rx_data      (rx_data),
        .rx_valid     (rx_valid),
        .rx_strobe    (rx_strobe),
        .clk          (clk),
        .read_rst_n   (read_rst_n),
        .scan_en      (1'b0),
        .block        (1'b0),
        .strobe_event (strobe_event),
        .fifo_valid   (fifo_valid),
        .fifo_data    (fifo_data),
        .fifo_pop     (fifo_pop),
        .overflow     (overflow)
    );

    assign fifo_pop = fifo_valid & pop_enable;

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // rx_clk is clk divided by two and delayed by the phase, so that the two
    // clocks keep their relation over the whole run at the simulator's
    // precision
    always @(posedge clk) begin
        rx_divided <= ~rx_divided;
    end

    always @(rx_divided) begin
        rx_clk <= #(phase_ps / 1000.0) rx_divided;
    end

    // ==========================================================================
    // Reference
    // ==========================================================================

    int          errors = 0;
    int          cycle = 0;
    int          pops = 0;
    int          pops_before_edge = 0;
    int          written = 0;
    int          byte_count = 0;
    logic [31:0] word = 32'd0;
    logic        strobe_before = 1'b0;
    logic [32:0] expected_entries [$];
    int          due_losses [int];
    int          due_events [int];

    int          model_losses = 0;
    int          model_strobes = 0;
    int          counted_losses = 0;
    int          counted_events = 0;
    int          reports_sent = 0;
    int          reports_taken = 0;
    int          strobes_sent = 0;

    bit          random_traffic = 1'b0;
    int          random_double = 0;
    int          random_split = 0;
    int          random_pair = 0;
    int          random_report_lost = 0;
    int          random_strobe_lost = 0;

    int          pop_mode = POP_OFF;
    int          pop_budget = 0;
    int          pop_percent = 0;
    int          segment_left = 0;
    logic        strobe_driven = 1'b0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 10) begin
            $display("RX-IF-UNIT error at %0.3f ns, core cycle %0d: %s", $realtime, cycle, text);
        end
    endtask

    // Pad side, at the rx_clk edge that samples the pins. The write side
    // decides one edge later and sees the read pointer through two flops, so
    // a pop frees room for an event at this edge when it came before the
    // previous edge. The report of an edge goes first, so a strobe on its
    // last byte needs room for its marker after it. A loss or a taken strobe
    // reaches the core pins in the fifth core cycle after the edge, as the
    // strobe's latency budget gives (capture 2, synchronizer 3).
    always @(posedge rx_clk) begin
        bit report_done;
        bit strobe_rise;
        bit report_lost;
        bit strobe_lost;
        int used;

        if (!rx_rst_n) begin
            byte_count    = 0;
            strobe_before = 1'b0;
        end else begin
            report_done = 1'b0;
            if (rx_valid) begin
                word = {word[23:0], rx_data};
                byte_count++;
                if (byte_count == 4) begin
                    report_done = 1'b1;
                    byte_count  = 0;
                end
            end else begin
                byte_count = 0;
            end
            strobe_rise   = rx_strobe && !strobe_before;
            strobe_before = rx_strobe;

            used        = written - pops_before_edge;
            report_lost = 1'b0;
            strobe_lost = 1'b0;
            if (report_done) begin
                reports_sent++;
                if (used < FIFO_ENTRIES) begin
                    expected_entries.push_back({1'b0, word});
                    used++;
                    written++;
                    reports_taken++;
                end else begin
                    report_lost = 1'b1;
                end
            end
            if (strobe_rise) begin
                strobes_sent++;
                if (used < FIFO_ENTRIES) begin
                    expected_entries.push_back({1'b1, 32'd0});
                    written++;
                    model_strobes++;
                    due_events[cycle + ARRIVAL_CYCLES] = 1;
                end else begin
                    strobe_lost = 1'b1;
                end
            end
            if (report_lost || strobe_lost) begin
                model_losses += int'(report_lost) + int'(strobe_lost);
                due_losses[cycle + ARRIVAL_CYCLES] = int'(report_lost) + int'(strobe_lost);
            end

            // Cases reached by the random traffic
            if (random_traffic) begin
                if (report_done && strobe_rise) begin
                    if (report_lost) begin
                        random_double++;
                    end else if (strobe_lost) begin
                        random_split++;
                    end else begin
                        random_pair++;
                    end
                end else if (report_lost) begin
                    random_report_lost++;
                end else if (strobe_lost) begin
                    random_strobe_lost++;
                end
            end
        end
        pops_before_edge = pops;
    end

    // Core side, at every rising edge of clk: the losses and strobe events
    // of the cycle that ends there, and the entry that it pops
    always @(posedge clk) begin
        int         expected_loss;
        int         expected_event;
        int         loss;
        logic [32:0] entry;

        cycle++;
        if (read_rst_n) begin
            expected_loss  = due_losses.exists(cycle) ? due_losses[cycle] : 0;
            expected_event = due_events.exists(cycle) ? due_events[cycle] : 0;
            due_losses.delete(cycle);
            due_events.delete(cycle);

            if ($isunknown({overflow, strobe_event, fifo_valid, fifo_pop})) begin
                fail($sformatf("unknown output: overflow %b, strobe_event %b, fifo_valid %b", overflow, strobe_event, fifo_valid));
            end else begin
                loss = int'(overflow[0]) + int'(overflow[1]);
                counted_losses += loss;
                counted_events += int'(strobe_event);
                if (loss != expected_loss) begin
                    fail($sformatf("overflow %b counts %0d losses, expected %0d", overflow, loss, expected_loss));
                end
                if (int'(strobe_event) != expected_event) begin
                    fail($sformatf("strobe_event %b, expected %0d", strobe_event, expected_event));
                end

                if (fifo_pop) begin
                    pops++;
                    if (pop_budget > 0) begin
                        pop_budget--;
                    end
                    if (expected_entries.size() == 0) begin
                        fail($sformatf("popped 0x%09h with no entry expected", fifo_data));
                    end else begin
                        entry = expected_entries.pop_front();
                        if (entry[32] && fifo_data[32] !== 1'b1) begin
                            fail($sformatf("popped 0x%09h, expected a strobe marker", fifo_data));
                        end
                        if (!entry[32] && fifo_data !== entry) begin
                            fail($sformatf("popped 0x%09h, expected report 0x%09h", fifo_data, entry));
                        end
                    end
                end
            end
        end
    end

    initial begin
        #(MAX_CYCLES * PERIOD_NS);
        $display("RX-IF-UNIT FAIL: no verdict after %0d core cycles", MAX_CYCLES);
        $fatal(1, "RX-IF-UNIT watchdog");
    end

    // ==========================================================================
    // Reader
    // ==========================================================================

    // The pop request changes at the falling edge of clk. Random pops come in
    // segments of a few to 60 cycles, each with its own rate, so that the
    // FIFO both fills up and drains.
    always @(negedge clk) begin
        case (pop_mode)
            POP_ALWAYS: pop_enable = 1'b1;
            POP_ONE:    pop_enable = pop_budget > 0;
            POP_RANDOM: begin
                if (segment_left == 0) begin
                    case ($urandom_range(0, 5))
                        0, 1:    pop_percent = 0;
                        2:       pop_percent = 10;
                        3:       pop_percent = 30;
                        4:       pop_percent = 60;
                        default: pop_percent = 100;
                    endcase
                    segment_left = $urandom_range(4, 60);
                end
                segment_left--;
                pop_enable = $urandom_range(0, 99) < pop_percent;
            end
            default:    pop_enable = 1'b0;
        endcase
    end

    // ==========================================================================
    // Stimulus
    // ==========================================================================

    // Pins for the next rx_clk edge, driven a few ns after the current one
    task automatic rx_cycle(input logic valid, input logic [7:0] data, input logic strobe);
        @(posedge rx_clk);
        #(DRIVE_NS);
        rx_valid      = valid;
        rx_data       = data;
        rx_strobe     = strobe;
        strobe_driven = strobe;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) begin
            rx_cycle(1'b0, 8'($urandom), 1'b0);
        end
    endtask

    // One rx_clk cycle of random traffic. A strobe is one cycle high.
    task automatic random_cycle(input logic valid);
        logic strobe;
        strobe = !strobe_driven && $urandom_range(0, 99) < STROBE_PERCENT;
        rx_cycle(valid, 8'($urandom), strobe);
    endtask

    // A report whose byte strobe_byte carries the strobe (none if negative)
    task automatic send_report(input int strobe_byte);
        logic [31:0] value;
        value = $urandom;
        for (int index = 0; index < 4; index++) begin
            rx_cycle(1'b1, value[31 - 8 * index -: 8], 1'(index == strobe_byte));
        end
        rx_cycle(1'b0, 8'($urandom), 1'b0);
    endtask

    task automatic send_strobe();
        rx_cycle(1'b0, 8'($urandom), 1'b1);
        rx_cycle(1'b0, 8'($urandom), 1'b0);
    endtask

    // Reports back to back, with no pops
    task automatic fill(input int reports);
        pop_mode = POP_OFF;
        repeat (reports) begin
            for (int index = 0; index < 4; index++) begin
                rx_cycle(1'b1, 8'($urandom), 1'b0);
            end
        end
        idle(SETTLE_RX_CYCLES);
    endtask

    task automatic drain();
        int waited;
        pop_mode = POP_ALWAYS;
        waited   = 0;
        while ((expected_entries.size() != 0 || fifo_valid !== 1'b0) && waited < DRAIN_RX_CYCLES) begin
            idle(1);
            waited++;
        end
        pop_mode = POP_OFF;
        idle(SETTLE_RX_CYCLES);
        if (expected_entries.size() != 0 || fifo_valid !== 1'b0) begin
            fail($sformatf("FIFO not drained: %0d entries expected, fifo_valid %b", expected_entries.size(), fifo_valid));
            expected_entries.delete();
        end
    endtask

    task automatic pop_one();
        pop_budget = 1;
        pop_mode   = POP_ONE;
        while (pop_budget != 0) begin
            @(negedge clk);
        end
        pop_mode = POP_OFF;
        idle(SETTLE_RX_CYCLES);
    endtask

    // Directed step verdict, after the crossings have settled with no pops
    int          step_losses = 0;
    int          step_events = 0;

    task automatic step_begin();
        step_losses = counted_losses;
        step_events = counted_events;
    endtask

    task automatic step_end(input string name, input int losses, input int events, input int entries);
        idle(SETTLE_RX_CYCLES);
        if (counted_losses - step_losses != losses) begin
            fail($sformatf("%s: %0d losses counted, expected %0d", name, counted_losses - step_losses, losses));
        end
        if (counted_events - step_events != events) begin
            fail($sformatf("%s: %0d strobe events, expected %0d", name, counted_events - step_events, events));
        end
        if (expected_entries.size() != entries) begin
            fail($sformatf("%s: reference holds %0d entries, expected %0d", name, expected_entries.size(), entries));
        end
        if (fifo_valid !== (entries != 0)) begin
            fail($sformatf("%s: fifo_valid %b with %0d entries", name, fifo_valid, entries));
        end
    endtask

    // Reset of both halves, released as the chip releases them: the read
    // side on clk, then the rx side two rx_clk cycles later
    task automatic reset();
        #1.0;
        rx_rst_n   = 1'b0;
        read_rst_n = 1'b0;
        repeat (4) begin
            @(negedge clk);
        end
        read_rst_n = 1'b1;
        repeat (2) begin
            @(negedge rx_clk);
        end
        rx_rst_n = 1'b1;
        idle(4);
    endtask

    // ==========================================================================
    // Cases
    // ==========================================================================

    initial begin
        int strobes_driven;

        void'($value$plusargs("rx_phase_ps=%d", phase_ps));
        if (phase_ps < 100 || phase_ps > 7172) begin
            $display("RX-IF-UNIT FAIL: rx_clk phase %0d ps is not between two clk edges", phase_ps);
            $fatal(1, "RX-IF-UNIT phase");
        end
        reset();

        // Full FIFO: report with a strobe on its last byte, report alone,
        // strobe alone
        fill(4);
        step_begin();
        send_report(3);
        step_end("full FIFO, report and strobe on one edge", 2, 0, 4);
        step_begin();
        send_report(-1);
        step_end("full FIFO, report alone", 1, 0, 4);
        step_begin();
        send_strobe();
        step_end("full FIFO, strobe alone", 1, 0, 4);
        step_begin();
        send_report(1);
        step_end("full FIFO, strobe on the second byte of a report", 2, 0, 4);
        drain();

        // Three entries used: the report takes the last one
        fill(3);
        step_begin();
        send_report(3);
        step_end("three entries used, report and strobe on one edge", 1, 0, 4);
        drain();

        // The same with the room freed by a pop
        fill(4);
        pop_one();
        step_begin();
        send_report(3);
        step_end("one entry popped from a full FIFO, report and strobe on one edge", 1, 0, 4);
        drain();

        // Room for the marker
        fill(3);
        step_begin();
        send_strobe();
        step_end("three entries used, strobe alone", 0, 1, 4);
        drain();
        fill(2);
        step_begin();
        send_report(3);
        step_end("two entries used, report and strobe on one edge", 0, 1, 4);
        drain();
        step_begin();
        send_report(3);
        step_end("empty FIFO, report and strobe on one edge", 0, 1, 2);
        if (expected_entries.size() == 2 && (expected_entries[0][32] !== 1'b0 || expected_entries[1][32] !== 1'b1)) begin
            fail("empty FIFO, report and strobe on one edge: the marker is not behind the report");
        end
        drain();

        // Reports at the full rate and strobes five rx_clk cycles apart, with
        // a pop whenever an entry is there, are never lost
        step_begin();
        pop_mode       = POP_ALWAYS;
        strobes_driven = 0;
        for (int index = 0; index < 4 * FULL_RATE_REPORTS; index++) begin
            rx_cycle(1'b1, 8'($urandom), 1'(index % STROBE_SPACING == 2));
            strobes_driven += int'(index % STROBE_SPACING == 2);
        end
        step_end("full rate, strobes five cycles apart", 0, strobes_driven, 0);
        pop_mode = POP_OFF;

        // Random traffic: runs of reports with short gaps and cut runs,
        // strobes on any cycle, pops in random segments
        random_traffic = 1'b1;
        pop_mode     = POP_RANDOM;
        for (int report = 0; report < RANDOM_REPORTS; report++) begin
            int draw;
            int length;
            draw = $urandom_range(0, 99);
            if (draw < 6) begin
                length = $urandom_range(1, 3);
                repeat (length) begin
                    random_cycle(1'b0);
                end
            end else if (draw < 9) begin
                length = $urandom_range(1, 3);
                repeat (length) begin
                    random_cycle(1'b1);
                end
                random_cycle(1'b0);
            end
            repeat (4) begin
                random_cycle(1'b1);
            end
        end
        random_traffic = 1'b0;
        idle(SETTLE_RX_CYCLES);
        drain();

        // Verdict
        if (counted_losses != model_losses) begin
            fail($sformatf("%0d losses counted in all, expected %0d", counted_losses, model_losses));
        end
        if (counted_events != model_strobes) begin
            fail($sformatf("%0d strobe events in all, expected %0d", counted_events, model_strobes));
        end
        if (due_losses.size() != 0 || due_events.size() != 0) begin
            fail("losses or strobe events still due at the end");
        end
        if (random_double == 0 || random_split == 0 || random_pair == 0 || random_report_lost == 0 || random_strobe_lost == 0) begin
            fail($sformatf("random cases not reached: %0d double losses, %0d reports taken with the strobe lost, %0d pairs taken, %0d reports lost alone, %0d strobes lost alone",
                           random_double, random_split, random_pair, random_report_lost, random_strobe_lost));
        end
        $display("RX-IF-UNIT random cases: %0d double losses, %0d reports taken with the strobe lost, %0d pairs taken, %0d reports lost alone, %0d strobes lost alone",
                 random_double, random_split, random_pair, random_report_lost, random_strobe_lost);
        if (errors == 0) begin
            $display("RX-IF-UNIT PASS: %0d core cycles at rx_clk phase %0d ps, %0d reports (%0d taken), %0d strobes (%0d taken), %0d losses counted, %0d pops",
                     cycle, phase_ps, reports_sent, reports_taken, strobes_sent, model_strobes, counted_losses, pops);
            $finish;
        end else begin
            $display("RX-IF-UNIT FAIL: %0d errors, %0d losses counted against %0d expected", errors, counted_losses, model_losses);
            $fatal(1, "RX-IF-UNIT");
        end
    end

endmodule
