// ==============================================================================
// sched_lane_unit_tb.sv
// Scheduler lane at its own pins, against a reference
// ==============================================================================

`timescale 1ns/10ps

module sched_lane_unit_tb;

    localparam real PERIOD_NS      = 7.2727;
    localparam int  MAX_CYCLES     = 120000;
    localparam int  IDLE_TIMEOUT   = 6000;
    localparam int  MERGE_ENTRIES  = 4;
    localparam int  VERDICT_DELAY  = 4;
    localparam int  PLACED_MAX     = 16352;
    localparam int  UNREAD_MARGIN  = 24;
    localparam int  SWEEP_CYCLES   = 256;
    localparam int  SWEEP_SLACK    = 4;
    localparam int  HISTORY        = 1024;
    localparam int  SWEEP_WINDOW   = 300;

    localparam int  NOT_READ = 0;
    localparam int  READ     = 1;
    localparam int  UNSURE   = 2;

    // ==========================================================================
    // Lane
    // ==========================================================================

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        walk_start = 1'b0;
    logic [7:0]  walk_first_step = 8'd0;
    logic        walk_parity = 1'b0;
    logic        walk_init = 1'b0;
    logic [15:0] walk_quantum = 16'h0200;
    logic [15:0] walk_rate = 16'h0400;
    logic [15:0] walk_deficit_cap = 16'h2000;
    logic [15:0] walk_token_cap = 16'h2000;
    logic        walk_busy;
    logic        walk_active;
    logic        rpt_valid = 1'b0;
    logic        rpt_ready;
    logic [7:0]  rpt_queue = 8'd0;
    logic [15:0] rpt_backlog = 16'd0;
    logic        rpt_parity = 1'b0;
    logic        rpt_stale;
    logic        req_valid;
    logic        req_ready = 1'b1;
    logic [7:0]  req_step;
    logic [15:0] req_bytes;
    logic        vrd_valid = 1'b0;
    logic [15:0] vrd_bytes = 16'd0;
    logic        cfg_valid = 1'b0;
    logic        cfg_ready;
    logic        cfg_write = 1'b0;
    logic [1:0]  cfg_target = 2'd0;
    logic [7:0]  cfg_index = 8'd0;
    logic [31:0] cfg_wdata = 32'd0;
    logic        cfg_rvalid;
    logic [31:0] cfg_rdata;
    logic [1:0]  scan_out;

    sched_lane dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_mode        (1'b0),
        .scan_en          (1'b0),
        .scan_in          (2'b00),
        .scan_out         (scan_out),
        .walk_start       (walk_start),
        .walk_first_step  (walk_first_step),
        .walk_parity      (walk_parity),
        .walk_init        (walk_init),
        .walk_quantum     (walk_quantum),
        .walk_rate        (walk_rate),
        .walk_deficit_cap (walk_deficit_cap),
        .walk_token_cap   (walk_token_cap),
        .walk_busy        (walk_busy),
        .walk_active      (walk_active),
        .rpt_valid        (rpt_valid),
        .rpt_ready        (rpt_ready),
        .rpt_queue        (rpt_queue),
        .rpt_backlog      (rpt_backlog),
        .rpt_parity       (rpt_parity),
        .rpt_stale        (rpt_stale),
        .req_valid        (req_valid),
        .req_ready        (req_ready),
        .req_step         (req_step),
        .req_bytes        (req_bytes),
        .vrd_valid        (vrd_valid),
        .vrd_bytes        (vrd_bytes),
        .cfg_valid        (cfg_valid),
        .cfg_ready        (cfg_ready),
        .cfg_write        (cfg_write),
        .cfg_target       (cfg_target),
        .cfg_index        (cfg_index),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // ==========================================================================
    // Bench state
    // ==========================================================================

    // Cycle n runs from rising edge n to rising edge n + 1. The edge block
    // sees the values of cycle n and drives the inputs of cycle n + 1.
    int          cycle = 0;
    int          errors = 0;

    // Reference queue state
    logic [15:0] ref_backlog [256];
    logic        ref_report_parity [256];
    logic [13:0] ref_charge [256];
    logic        ref_charge_parity [256];
    logic [15:0] ref_deficit [256];
    logic [15:0] ref_tokens [256];
    logic [15:0] ref_quantum [256];
    logic [15:0] ref_rate [256];
    bit          rates_known = 1'b0;

    // Walk of the reference
    bit          walk_started = 1'b0;
    bit          walk_running = 1'b0;
    logic        current_parity = 1'b0;
    logic [7:0]  current_first = 8'd0;
    logic [15:0] current_deficit_cap;
    logic [15:0] current_token_cap;
    int          walk_start_cycle = 0;
    int          walk_end_deadline = 0;
    int          requests_seen = 0;
    int          verdicts_given = 0;
    logic [15:0] step_effective [256];
    logic [15:0] step_deficit [256];
    logic [15:0] step_tokens [256];
    logic [15:0] step_grant [256];
    bit          step_reported [256];

    // Merge model
    int          merge_steps [$];
    int          verdict_cycles [$];
    int          verdict_steps [$];
    int          last_verdict_cycle = 0;
    int          take_percent = 100;
    int          verdict_extra = 0;

    // Report port
    typedef struct {
        logic [7:0]  queue;
        logic [15:0] backlog;
        logic        parity;
        bit          hold;
    } report_t;

    report_t     report_commands [$];
    report_t     report_offer;
    bit          report_on = 1'b0;
    int          report_last_take = -10;
    int          stale_outstanding = 0;
    bit          near_on = 1'b0;
    int          near_take;
    report_t     near_report;

    // Memory access port
    typedef struct {
        bit          write;
        logic [1:0]  target;
        logic [7:0]  index;
        logic [31:0] wdata;
    } access_t;

    access_t     cfg_commands [$];
    access_t     cfg_offer;
    bit          cfg_on = 1'b0;
    int          cfg_last_take = -10;
    bit          cfg_reading = 1'b0;
    bit          read_checked;
    logic [31:0] read_expected;
    access_t     read_access;
    int          read_take_cycle;

    // Sweeps
    logic        busy_before = 1'b1;
    logic        active_before = 1'b0;
    logic        reset_before = 1'b0;
    int          sweep_from = 0;
    int          active_fall = 0;
    logic [15:0] history_quantum [HISTORY];
    logic [15:0] history_rate [HISTORY];
    logic [15:0] sweep_quantum [SWEEP_WINDOW];
    logic [15:0] sweep_rate [SWEEP_WINDOW];
    logic [31:0] sweep_words [256];

    // Memory pins, seen and expected
    bit          counting = 1'b0;
    int          seen_backlog_read = 0;
    int          seen_backlog_write = 0;
    int          seen_credit_read = 0;
    int          seen_credit_write = 0;
    int          seen_rate_enable = 0;
    int          seen_rate_write = 0;
    int          seen_rate_read = 0;
    int          seen_backlog_dout = 0;
    int          seen_credit_dout = 0;
    int          seen_rate_dout = 0;
    int          expected_backlog_read = 0;
    int          expected_backlog_write = 0;
    int          expected_credit_read = 0;
    int          expected_credit_write = 0;
    int          expected_rate_enable = 0;
    int          expected_rate_write = 0;
    int          expected_rate_read = 0;

    // Cases reached
    int          walks = 0;
    int          sweeps = 0;
    int          resets = 0;
    int          reports_taken = 0;
    int          reports_stale = 0;
    int          reports_unread = 0;
    int          reports_in_flight = 0;
    int          reports_near_stale = 0;
    int          reports_near_written = 0;
    int          reports_busy = 0;
    int          reports_held = 0;
    int          accesses = 0;
    int          accesses_waited = 0;
    int          accesses_target3 = 0;
    int          ready_low_cycles = 0;
    int          sweep_changes = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 12) begin
            $display("LANE-UNIT error in cycle %0d: %s", cycle, text);
        end
    endtask

    // ==========================================================================
    // Reference
    // ==========================================================================

    function automatic logic [31:0] backlog_word(input int queue);
        return {ref_charge_parity[queue], ref_charge[queue], ref_report_parity[queue], ref_backlog[queue]};
    endfunction

    function automatic logic [31:0] credit_word(input int queue);
        return {ref_tokens[queue], ref_deficit[queue]};
    endfunction

    function automatic logic [31:0] rate_word(input int queue);
        return {ref_rate[queue], ref_quantum[queue]};
    endfunction

    function automatic int least(input int a, input int b);
        return (a < b) ? a : b;
    endfunction

    // Effective backlog, deficit, tokens and grant of one walk step
    task automatic step_compute(input int step);
        int queue;
        int effective;
        int deficit;
        int tokens;
        queue     = int'(8'(current_first + 8'(step)));
        effective = ref_backlog[queue];
        if (ref_report_parity[queue] != ref_charge_parity[queue]) begin
            effective = (effective > ref_charge[queue]) ? effective - ref_charge[queue] : 0;
        end
        tokens  = least(int'(ref_tokens[queue]) + int'(ref_rate[queue]), current_token_cap);
        deficit = (effective == 0) ? 0 : least(int'(ref_deficit[queue]) + int'(ref_quantum[queue]), current_deficit_cap);
        step_effective[step] = 16'(effective);
        step_deficit[step]   = 16'(deficit);
        step_tokens[step]    = 16'(tokens);
        step_grant[step]     = 16'(least(effective, least(deficit, tokens)));
        step_reported[step]  = 1'b0;
    endtask

    task automatic step_write_back(input int step, input int placed);
        int queue;
        queue = int'(8'(current_first + 8'(step)));
        ref_deficit[queue]       = step_deficit[step] - 16'(placed);
        ref_tokens[queue]        = step_tokens[step] - 16'(placed);
        ref_charge[queue]        = 14'(placed);
        ref_charge_parity[queue] = current_parity;
        if (!step_reported[step]) begin
            ref_backlog[queue]       = step_effective[step] - 16'(placed);
            ref_report_parity[queue] = current_parity;
        end
    endtask

    // Whether the last walk started has read a queue. Reads run at most 16
    // ahead of the write-backs, which follow the verdicts.
    function automatic int read_state(input logic [7:0] queue);
        int offset;
        if (!walk_started) begin
            return NOT_READ;
        end
        offset = int'(8'(queue - current_first));
        if (offset < requests_seen) begin
            return READ;
        end
        if (offset >= verdicts_given + UNREAD_MARGIN) begin
            return NOT_READ;
        end
        return UNSURE;
    endfunction

    function automatic int choose_placed(input int grant);
        int draw;
        int limit;
        if (grant == 0) begin
            return 0;
        end
        draw  = $urandom_range(0, 9);
        limit = least(grant, PLACED_MAX);
        if (draw < 3) begin
            return 0;
        end
        if (draw < 7) begin
            return limit;
        end
        return $urandom_range(1, limit);
    endfunction

    task automatic clear_state();
        for (int queue = 0; queue < 256; queue++) begin
            ref_backlog[queue]       = 16'd0;
            ref_report_parity[queue] = 1'b0;
            ref_charge[queue]        = 14'd0;
            ref_charge_parity[queue] = 1'b0;
            ref_deficit[queue]       = 16'd0;
            ref_tokens[queue]        = 16'd0;
        end
        rates_known = 1'b0;
    endtask

    // ==========================================================================
    // Ports, reference and pin checks, at each rising edge
    // ==========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            rpt_valid  <= 1'b0;
            cfg_valid  <= 1'b0;
            vrd_valid  <= 1'b0;
            req_ready  <= 1'b1;
        end else begin
            int  queue;
            int  step;
            int  state;
            bit  taken;

            history_quantum[cycle % HISTORY] = walk_quantum;
            history_rate[cycle % HISTORY]    = walk_rate;

            if (reset_before) begin
                sweep_from = cycle;
            end

            if (scan_out !== 2'b00) begin
                fail($sformatf("scan_out %b", scan_out));
            end

            // Walk start
            if (walk_start) begin
                walk_started        = 1'b1;
                walk_running        = 1'b1;
                current_parity      = walk_parity;
                current_first       = walk_first_step;
                current_deficit_cap = walk_deficit_cap;
                current_token_cap   = walk_token_cap;
                walk_start_cycle    = cycle;
                requests_seen       = 0;
                verdicts_given      = 0;
                walks++;
                expected_backlog_read  += 256;
                expected_credit_read   += 256;
                expected_rate_enable   += 256;
                expected_rate_read     += 256;
                expected_backlog_write += 256;
                expected_credit_write  += 256;
            end

            // walk_active covers the walk up to its last write-back
            if (walk_running && cycle >= walk_start_cycle + 2 && walk_active !== 1'b1) begin
                fail("walk_active low before the last verdict");
            end
            if (!walk_running && walk_started && cycle > walk_end_deadline && walk_active !== 1'b0) begin
                fail("walk_active high after the last write-back");
            end
            if (active_before && !walk_active) begin
                active_fall = cycle;
            end

            // A report of the walk's parity taken near the walk's reads is
            // either dropped as stale within three cycles or written before
            // the read, so that the walk uses it
            if (near_on && cycle >= near_take + 4) begin
                near_on = 1'b0;
                ref_backlog[near_report.queue]       = near_report.backlog;
                ref_report_parity[near_report.queue] = near_report.parity;
                expected_backlog_write++;
                reports_near_written++;
            end

            // Requests
            if (req_valid === 1'b1) begin
                if (!walk_running || requests_seen >= 256) begin
                    fail("request outside a walk");
                end else begin
                    step = requests_seen;
                    step_compute(step);
                    if (req_step !== 8'(current_first + 8'(step))) begin
                        fail($sformatf("request for step %0d of queue %0d, expected queue %0d",
                                       step, req_step, 8'(current_first + 8'(step))));
                    end
                    if (req_bytes !== step_grant[step]) begin
                        fail($sformatf("queue %0d requests %0d bytes, expected %0d",
                                       req_step, req_bytes, step_grant[step]));
                    end
                    requests_seen++;
                    merge_steps.push_back(step);
                end
            end else if (req_valid !== 1'b0) begin
                fail("req_valid unknown");
            end

            // The merge takes its head and returns verdicts in order
            if (merge_steps.size() > 0 && $urandom_range(1, 100) <= take_percent) begin
                int due;
                due = cycle + VERDICT_DELAY + $urandom_range(0, verdict_extra);
                if (due <= last_verdict_cycle) begin
                    due = last_verdict_cycle + 1;
                end
                last_verdict_cycle = due;
                verdict_cycles.push_back(due);
                verdict_steps.push_back(merge_steps.pop_front());
            end
            if (merge_steps.size() > MERGE_ENTRIES) begin
                fail($sformatf("%0d requests held, past the merge's %0d entries", merge_steps.size(), MERGE_ENTRIES));
            end
            req_ready <= (merge_steps.size() <= MERGE_ENTRIES - 3);
            if (!req_ready) begin
                ready_low_cycles++;
            end

            if (verdict_cycles.size() > 0 && verdict_cycles[0] == cycle + 1) begin
                int placed;
                void'(verdict_cycles.pop_front());
                step   = verdict_steps.pop_front();
                placed = choose_placed(step_grant[step]);
                step_write_back(step, placed);
                vrd_valid <= 1'b1;
                vrd_bytes <= 16'(placed);
                verdicts_given++;
                if (verdicts_given == 256) begin
                    walk_running      = 1'b0;
                    walk_end_deadline = cycle + 10;
                end
            end else begin
                vrd_valid <= 1'b0;
                vrd_bytes <= 16'($urandom);
            end

            // Sweep end
            if (busy_before && walk_busy === 1'b0) begin
                int begin_cycle;
                begin_cycle = (active_fall > sweep_from) ? active_fall : sweep_from;
                if (cycle - begin_cycle < SWEEP_CYCLES || cycle - begin_cycle > SWEEP_CYCLES + SWEEP_SLACK) begin
                    fail($sformatf("sweep took %0d cycles", cycle - begin_cycle));
                end
                for (int index = 0; index < SWEEP_WINDOW; index++) begin
                    sweep_quantum[index] = history_quantum[(cycle - SWEEP_WINDOW + index) % HISTORY];
                    sweep_rate[index]    = history_rate[(cycle - SWEEP_WINDOW + index) % HISTORY];
                end
                clear_state();
                sweeps++;
                expected_backlog_write += 256;
                expected_credit_write  += 256;
                expected_rate_enable   += 256;
                expected_rate_write    += 256;
            end
            if (!busy_before && walk_busy) begin
                sweep_from = cycle;
            end

            // Reports. The port is taken in a cycle where rpt_valid and
            // rpt_ready are both high. A lane that was busy in the cycle
            // before takes none.
            taken = rpt_valid && rpt_ready === 1'b1;
            if (rpt_ready === 1'b1 && walk_busy && busy_before) begin
                fail("report taken during the sweep");
            end
            if (taken) begin
                rpt_valid <= 1'b0;
                report_on = 1'b0;
                report_last_take = cycle;
                reports_taken++;
                if (report_offer.hold) begin
                    reports_held++;
                end
                state = read_state(report_offer.queue);
                queue = report_offer.queue;
                if (state == UNSURE) begin
                    if (report_offer.parity == current_parity && !near_on) begin
                        near_on     = 1'b1;
                        near_take   = cycle;
                        near_report = report_offer;
                    end else begin
                        fail($sformatf("bench: report for queue %0d taken while its walk read was near", queue));
                    end
                end else if (state == READ && report_offer.parity == current_parity) begin
                    stale_outstanding++;
                    reports_stale++;
                end else begin
                    step = int'(8'(report_offer.queue - current_first));
                    if (walk_started && state == READ && step >= verdicts_given) begin
                        step_reported[step] = 1'b1;
                        reports_in_flight++;
                    end
                    if (walk_running && state == NOT_READ) begin
                        reports_unread++;
                    end
                    ref_backlog[queue]       = report_offer.backlog;
                    ref_report_parity[queue] = report_offer.parity;
                    expected_backlog_write++;
                end
            end else if (rpt_valid && !report_offer.hold && walk_busy) begin
                rpt_valid <= 1'b0;
                report_on = 1'b0;
                reports_busy++;
            end else if (!rpt_valid && report_commands.size() > 0 && cycle > report_last_take + 1
                         && !(cfg_busy_queue(report_commands[0].queue))) begin
                report_offer = report_commands.pop_front();
                if (report_offer.hold || !walk_busy) begin
                    report_on = 1'b1;
                    rpt_valid   <= 1'b1;
                    rpt_queue   <= report_offer.queue;
                    rpt_backlog <= report_offer.backlog;
                    rpt_parity  <= report_offer.parity;
                end else begin
                    reports_busy++;
                end
            end else if (!rpt_valid && $urandom_range(0, 3) == 0) begin
                rpt_queue   <= 8'($urandom);
                rpt_backlog <= 16'($urandom);
                rpt_parity  <= 1'($urandom);
            end

            if (rpt_stale === 1'b1) begin
                if (stale_outstanding > 0) begin
                    stale_outstanding--;
                end else if (near_on) begin
                    near_on = 1'b0;
                    reports_near_stale++;
                end else begin
                    fail("rpt_stale without a stale report");
                end
            end

            // Memory accesses wait for the walk and the sweep
            taken = cfg_valid && cfg_ready === 1'b1;
            if (cfg_ready === 1'b1 && (walk_active || (walk_busy && busy_before))) begin
                fail("memory access taken during a walk or sweep");
            end
            if (taken) begin
                cfg_valid <= 1'b0;
                cfg_on = 1'b0;
                cfg_last_take = cycle;
                accesses++;
                if (cfg_offer.target == 2'd3) begin
                    accesses_target3++;
                end
                queue = cfg_offer.index;
                if (cfg_offer.write) begin
                    case (cfg_offer.target)
                        2'd0: begin
                            ref_quantum[queue] = cfg_offer.wdata[15:0];
                            ref_rate[queue]    = cfg_offer.wdata[31:16];
                            expected_rate_enable++;
                            expected_rate_write++;
                        end
                        2'd1: begin
                            {ref_charge_parity[queue], ref_charge[queue], ref_report_parity[queue], ref_backlog[queue]} = cfg_offer.wdata;
                            expected_backlog_write++;
                        end
                        2'd2: begin
                            {ref_tokens[queue], ref_deficit[queue]} = cfg_offer.wdata;
                            expected_credit_write++;
                        end
                        default: begin
                        end
                    endcase
                end else begin
                    cfg_reading     = 1'b1;
                    read_access     = cfg_offer;
                    read_take_cycle = cycle;
                    read_checked    = 1'b1;
                    case (cfg_offer.target)
                        2'd0: begin
                            read_expected = rate_word(queue);
                            read_checked  = rates_known;
                            expected_rate_enable++;
                            expected_rate_read++;
                        end
                        2'd1: begin
                            read_expected = backlog_word(queue);
                            expected_backlog_read++;
                        end
                        2'd2: begin
                            read_expected = credit_word(queue);
                            expected_credit_read++;
                        end
                        default: begin
                            read_checked = 1'b0;
                        end
                    endcase
                end
            end else if (!cfg_valid && !cfg_reading && cfg_commands.size() > 0 && cycle > cfg_last_take + 1
                         && !report_busy_queue(cfg_commands[0])) begin
                cfg_offer = cfg_commands.pop_front();
                if (walk_active || walk_busy) begin
                    accesses_waited++;
                end
                cfg_on = 1'b1;
                cfg_valid  <= 1'b1;
                cfg_write  <= cfg_offer.write;
                cfg_target <= cfg_offer.target;
                cfg_index  <= cfg_offer.index;
                cfg_wdata  <= cfg_offer.wdata;
            end else if (!cfg_valid && $urandom_range(0, 4) == 0) begin
                cfg_write  <= 1'($urandom);
                cfg_target <= 2'($urandom);
                cfg_index  <= 8'($urandom);
                cfg_wdata  <= $urandom;
            end

            if (cfg_rvalid === 1'b1) begin
                if (!cfg_reading) begin
                    fail("cfg_rvalid without a read");
                end else begin
                    cfg_reading = 1'b0;
                    if (cycle - read_take_cycle > 6 && walk_start_cycle + 2 < read_take_cycle) begin
                        fail($sformatf("read data %0d cycles after the access was taken", cycle - read_take_cycle));
                    end
                    if (read_access.target == 2'd0 && !rates_known) begin
                        sweep_words[read_access.index] = cfg_rdata;
                    end
                    if (read_checked && cfg_rdata !== read_expected) begin
                        fail($sformatf("read of target %0d queue %0d gave 0x%08h, expected 0x%08h",
                                       read_access.target, read_access.index, cfg_rdata, read_expected));
                    end
                end
            end

            busy_before   = walk_busy;
            active_before = walk_active;
        end
        reset_before = !rst_n;
        cycle++;
    end

    // A report and a backlog access for one queue are kept apart, because
    // their order within a few cycles is free
    function automatic bit cfg_busy_queue(input logic [7:0] queue);
        return (cfg_on || cfg_reading || cycle <= cfg_last_take + 3)
               && cfg_offer.target == 2'd1 && cfg_offer.index == queue;
    endfunction

    function automatic bit report_busy_queue(input access_t access);
        return (report_on || cycle <= report_last_take + 3)
               && access.target == 2'd1 && access.index == report_offer.queue;
    endfunction

    // ==========================================================================
    // Memory pins
    // ==========================================================================

    // Enables are counted at the falling edge, on the values that the next
    // rising edge takes. Each DOUT register must be clocked once after each
    // read and at no other time.
    always @(negedge clk) begin
        if (counting && rst_n) begin
            seen_backlog_read  += int'(dut.u_backlog_ram.u_macro.A_MEN === 1'b1);
            seen_backlog_write += int'(dut.u_backlog_ram.u_macro.B_MEN === 1'b1);
            seen_credit_read   += int'(dut.u_credit_ram.u_macro.A_MEN === 1'b1);
            seen_credit_write  += int'(dut.u_credit_ram.u_macro.B_MEN === 1'b1);
            seen_rate_enable   += int'(dut.u_rate_ram.u_macro.A_MEN === 1'b1);
            seen_rate_write    += int'(dut.u_rate_ram.u_macro.A_WEN === 1'b1);
            seen_rate_read     += int'(dut.u_rate_ram.u_macro.A_REN === 1'b1);
        end
    end

    always @(posedge dut.u_backlog_ram.rdata_clk) begin
        if (counting && rst_n) begin
            seen_backlog_dout++;
        end
    end

    always @(posedge dut.u_credit_ram.rdata_clk) begin
        if (counting && rst_n) begin
            seen_credit_dout++;
        end
    end

    always @(posedge dut.u_rate_ram.rdata_clk) begin
        if (counting && rst_n) begin
            seen_rate_dout++;
        end
    end

    task automatic check_count(input string name, input int seen, input int expected);
        if (seen != expected) begin
            fail($sformatf("%s: %0d, expected %0d", name, seen, expected));
        end
    endtask

    task automatic check_memories();
        check_count("u_backlog_ram A MEN", seen_backlog_read, expected_backlog_read);
        check_count("u_backlog_ram B MEN", seen_backlog_write, expected_backlog_write);
        check_count("u_credit_ram A MEN", seen_credit_read, expected_credit_read);
        check_count("u_credit_ram B MEN", seen_credit_write, expected_credit_write);
        check_count("u_rate_ram MEN", seen_rate_enable, expected_rate_enable);
        check_count("u_rate_ram WEN", seen_rate_write, expected_rate_write);
        check_count("u_rate_ram REN", seen_rate_read, expected_rate_read);
        check_count("u_backlog_ram DOUT register clocks", seen_backlog_dout, seen_backlog_read);
        check_count("u_credit_ram DOUT register clocks", seen_credit_dout, seen_credit_read);
        check_count("u_rate_ram DOUT register clocks", seen_rate_dout, seen_rate_read);
    endtask

    initial begin
        #(MAX_CYCLES * PERIOD_NS);
        $display("LANE-UNIT FAIL: no verdict after %0d cycles", MAX_CYCLES);
        $fatal(1, "LANE-UNIT watchdog");
    end

    // ==========================================================================
    // Stimulus
    // ==========================================================================

    task automatic cycles(input int count);
        repeat (count) begin
            @(negedge clk);
        end
    endtask

    function automatic bit ports_idle();
        return report_commands.size() == 0 && !report_on && !near_on && cycle > report_last_take + 4
               && cfg_commands.size() == 0 && !cfg_on && !cfg_reading && cycle > cfg_last_take + 4;
    endfunction

    // Lane idle, every port quiet, then the pin counts and stale drops must
    // balance
    task automatic settle(input string name);
        int waited;
        waited = 0;
        while (walk_running || walk_active || walk_busy || !ports_idle() || verdict_cycles.size() > 0) begin
            @(negedge clk);
            waited++;
            if (waited > IDLE_TIMEOUT) begin
                fail($sformatf("%s: the lane did not settle", name));
                $display("LANE-UNIT FAIL: hung in %s", name);
                $fatal(1, "LANE-UNIT hang");
            end
        end
        cycles(6);
        if (stale_outstanding != 0) begin
            fail($sformatf("%s: %0d stale reports without rpt_stale", name, stale_outstanding));
            stale_outstanding = 0;
        end
        check_memories();
    endtask

    // Asserted a quarter period after a falling edge, released at a falling
    // edge
    task automatic core_reset(input int length);
        @(negedge clk);
        #(PERIOD_NS / 4.0);
        rst_n = 1'b0;
        report_commands.delete();
        cfg_commands.delete();
        merge_steps.delete();
        verdict_cycles.delete();
        verdict_steps.delete();
        walk_started      = 1'b0;
        walk_running      = 1'b0;
        requests_seen     = 0;
        verdicts_given    = 0;
        stale_outstanding = 0;
        near_on           = 1'b0;
        cfg_reading       = 1'b0;
        report_on         = 1'b0;
        cfg_on            = 1'b0;
        walk_parity       = 1'b1;
        busy_before       = 1'b1;
        active_before     = 1'b0;
        active_fall       = 0;
        walk_init         = 1'b0;
        seen_backlog_read  = 0;
        seen_backlog_write = 0;
        seen_credit_read   = 0;
        seen_credit_write  = 0;
        seen_rate_enable   = 0;
        seen_rate_write    = 0;
        seen_rate_read     = 0;
        seen_backlog_dout  = 0;
        seen_credit_dout   = 0;
        seen_rate_dout     = 0;
        expected_backlog_read  = 0;
        expected_backlog_write = 0;
        expected_credit_read   = 0;
        expected_credit_write  = 0;
        expected_rate_enable   = 0;
        expected_rate_write    = 0;
        expected_rate_read     = 0;
        #0.1;
        if (walk_busy !== 1'b1 || walk_active !== 1'b0 || rpt_ready !== 1'b0 || cfg_ready !== 1'b0
                || req_valid !== 1'b0 || rpt_stale !== 1'b0 || cfg_rvalid !== 1'b0) begin
            fail("outputs not at their reset values");
        end
        cycles(length);
        rst_n    = 1'b1;
        counting = 1'b1;
        resets++;
    endtask

    task automatic access(input bit write, input logic [1:0] target, input logic [7:0] index, input logic [31:0] wdata);
        access_t command;
        command.write  = write;
        command.target = target;
        command.index  = index;
        command.wdata  = wdata;
        cfg_commands.push_back(command);
    endtask

    task automatic report(input logic [7:0] queue, input logic [15:0] backlog, input logic parity, input bit hold);
        report_t command;
        command.queue   = queue;
        command.backlog = backlog;
        command.parity  = parity;
        command.hold    = hold;
        report_commands.push_back(command);
    endtask

    task automatic wait_commands();
        while (cfg_commands.size() > 8 || report_commands.size() > 0) begin
            @(negedge clk);
        end
    endtask

    // Every word of the three memories. After a sweep the quanta and rates
    // must be DEFAULT_QUANTA as it stood in consecutive cycles, queue 0
    // first, each value one cycle after the last.
    task automatic read_all(input string name);
        for (int target = 0; target < 3; target++) begin
            for (int queue = 0; queue < 256; queue++) begin
                access(1'b0, 2'(target), 8'(queue), $urandom);
                wait_commands();
            end
        end
        settle(name);
        if (!rates_known) begin
            int  fits;
            int  best;
            int  best_count;
            int  best_queue;
            bit  changed;
            fits       = 0;
            best       = 0;
            best_count = -1;
            best_queue = 0;
            for (int offset = 0; offset <= 8; offset++) begin
                int start;
                int count;
                int wrong;
                start = SWEEP_WINDOW - SWEEP_CYCLES - offset;
                count = 0;
                wrong = -1;
                for (int queue = 0; queue < 256; queue++) begin
                    if (sweep_words[queue] === {sweep_rate[start + queue], sweep_quantum[start + queue]}) begin
                        count++;
                    end else if (wrong < 0) begin
                        wrong = queue;
                    end
                end
                if (count == 256) begin
                    fits++;
                end else if (count > best_count) begin
                    best       = start;
                    best_count = count;
                    best_queue = wrong;
                end
            end
            if (fits == 0) begin
                fail($sformatf("%s: %0d queues of 256 hold DEFAULT_QUANTA of consecutive cycles, queue %0d holds 0x%08h, expected 0x%08h",
                               name, best_count, best_queue, sweep_words[best_queue],
                               {sweep_rate[best + best_queue], sweep_quantum[best + best_queue]}));
            end
            changed = 1'b0;
            for (int queue = 0; queue < 256; queue++) begin
                ref_quantum[queue] = sweep_words[queue][15:0];
                ref_rate[queue]    = sweep_words[queue][31:16];
                if (queue > 0 && sweep_words[queue] != sweep_words[queue - 1]) begin
                    changed = 1'b1;
                end
            end
            if (changed) begin
                sweep_changes++;
            end
            rates_known = 1'b1;
        end
    endtask

    task automatic write_random_state();
        for (int queue = 0; queue < 256; queue++) begin
            logic [31:0] rate;
            rate = $urandom;
            if ($urandom_range(0, 3) == 0) begin
                rate = rate & 32'h03FF_03FF;
            end
            access(1'b1, 2'd0, 8'(queue), rate);
            access(1'b1, 2'd1, 8'(queue), $urandom);
            access(1'b1, 2'd2, 8'(queue), $urandom);
            if ($urandom_range(0, 7) == 0) begin
                access($urandom_range(0, 1), 2'd3, 8'($urandom), $urandom);
            end
            wait_commands();
        end
    endtask

    // Between walks a report is judged against the last walk, which has
    // read every queue
    task automatic idle_reports(input int count);
        for (int index = 0; index < count; index++) begin
            report(8'($urandom), 16'($urandom), 1'($urandom), 1'b0);
            if ($urandom_range(0, 2) == 0) begin
                access($urandom_range(0, 1), 2'($urandom_range(1, 3)), 8'($urandom), $urandom);
            end
            wait_commands();
            cycles($urandom_range(0, 3));
        end
    endtask

    // A report during a walk goes to a queue that the walk has certainly
    // read (its request was seen) or certainly not yet read. Near the reads
    // it carries the walk's parity, so rpt_stale tells the two apart.
    task automatic walk_report();
        int offset;
        int low;
        offset = -1;
        low    = verdicts_given + UNREAD_MARGIN + 8;
        if (requests_seen < 256 && $urandom_range(0, 3) == 0) begin
            offset = $urandom_range(requests_seen, low - 1);
            if (offset <= 255) begin
                report(8'(current_first + 8'(offset)), 16'($urandom), current_parity, 1'b0);
            end
            return;
        end
        if (requests_seen > 0 && $urandom_range(0, 1) == 0) begin
            if (requests_seen > verdicts_given && $urandom_range(0, 1) == 0) begin
                offset = $urandom_range(verdicts_given, requests_seen - 1);
            end else begin
                offset = $urandom_range(0, requests_seen - 1);
            end
        end else if (low <= 255) begin
            offset = $urandom_range(low, 255);
        end
        if (offset >= 0) begin
            report(8'(current_first + 8'(offset)), 16'($urandom), 1'($urandom), 1'b0);
        end
    endtask

    // A report and a backlog write of another queue, close enough to meet
    // on the backlog memory's write port
    task automatic report_and_write(input int count);
        for (int index = 0; index < count; index++) begin
            logic [7:0] queue;
            queue = 8'($urandom);
            report(queue, 16'($urandom), 1'($urandom), 1'b0);
            cycles($urandom_range(0, 2));
            access(1'b1, 2'd1, queue + 8'($urandom_range(1, 255)), $urandom);
            wait_commands();
            cycles($urandom_range(0, 4));
        end
    endtask

    task automatic start_walk(input logic [7:0] first);
        while (walk_active || walk_busy || walk_running || !ports_idle()) begin
            @(negedge clk);
        end
        walk_first_step = first;
        @(negedge clk);
        walk_start  = 1'b1;
        walk_parity = ~walk_parity;
        @(negedge clk);
        walk_start = 1'b0;
    endtask

    // One walk with reports and accesses, optionally an INIT or a reset
    // after a number of requests
    task automatic walk(input logic [7:0] first, input int take, input int extra,
                        input int report_percent, input int access_percent,
                        input int init_after, input int reset_after);
        bit init_given;
        take_percent  = take;
        verdict_extra = extra;
        init_given    = 1'b0;
        start_walk(first);
        while (walk_running) begin
            @(negedge clk);
            if (reset_after >= 0 && requests_seen >= reset_after) begin
                core_reset(3);
                return;
            end
            if (init_after >= 0 && !init_given && requests_seen >= init_after) begin
                walk_init = 1'b1;
                @(negedge clk);
                walk_init  = 1'b0;
                init_given = 1'b1;
            end
            if (!init_given && report_commands.size() == 0 && !report_on && $urandom_range(1, 100) <= report_percent) begin
                walk_report();
            end
            if (cfg_commands.size() < 4 && $urandom_range(1, 100) <= access_percent) begin
                access($urandom_range(0, 1), 2'($urandom_range(0, 3)), 8'($urandom), $urandom);
            end
        end
    endtask

    // DEFAULT_QUANTA takes a new value in every cycle until the sweep ends
    task automatic sweep_ramp(input logic [15:0] quantum, input logic [15:0] rate);
        while (walk_busy !== 1'b0) begin
            walk_quantum = quantum + 16'(cycle);
            walk_rate    = rate - 16'(3 * cycle);
            @(negedge clk);
        end
    endtask

    // ==========================================================================
    // Cases
    // ==========================================================================

    initial begin
        logic [15:0] caps [4];
        caps = '{16'h2000, 16'h0180, 16'hFFFF, 16'h7FFF};

        // Reset with a memory read and a held report in the first cycle
        // after it, and a new DEFAULT_QUANTA in every cycle of the sweep
        repeat (2) begin
            @(negedge clk);
        end
        core_reset(3);
        access(1'b0, 2'd2, 8'd17, 32'd0);
        report(8'd5, 16'h1234, 1'b1, 1'b1);
        sweep_ramp(16'h0200, 16'h0400);
        read_all("reset sweep");

        // Random state, then a walk with a fast merge
        write_random_state();
        settle("random state");
        walk(8'd0, 100, 0, 0, 0, -1, -1);
        settle("first walk");
        read_all("first walk");

        // Reports between walks, stale for the last walk's parity
        idle_reports(60);
        report_and_write(60);
        settle("reports between walks");

        // Walks with back-pressure, late verdicts, reports and accesses
        for (int index = 0; index < 4; index++) begin
            walk_deficit_cap = caps[index];
            walk_token_cap   = caps[(index + 1) % 4];
            walk(8'($urandom), 20 + 25 * index, 3 * index, 40, 3, -1, -1);
            idle_reports(10);
            settle("walk with traffic");
        end
        read_all("walks with traffic");

        // Back-to-back walks, the second starting as soon as the first ends
        walk(8'($urandom), 100, 0, 20, 0, -1, -1);
        walk(8'($urandom), 60, 2, 20, 0, -1, -1);
        settle("back-to-back walks");
        read_all("back-to-back walks");

        // A report and a read of the quanta and rates next to a walk start.
        // The report is judged against the old walk when it is taken before
        // the start cycle, and else against the new one. The read lands on
        // either side with the same data.
        for (int lead = 0; lead < 6; lead++) begin
            logic [7:0] first;
            first = 8'($urandom);
            take_percent    = 100;
            verdict_extra   = 0;
            walk_first_step = first;
            access(1'b0, 2'd0, 8'($urandom), 32'd0);
            report(first + 8'd100, 16'($urandom), walk_parity, 1'b0);
            cycles(lead);
            walk_start  = 1'b1;
            walk_parity = ~walk_parity;
            @(negedge clk);
            walk_start = 1'b0;
            settle("report and access at a walk start");
        end
        access(1'b0, 2'd3, 8'd0, 32'd0);
        access(1'b1, 2'd3, 8'd1, 32'hFFFF_FFFF);
        settle("target 3");
        read_all("access at a walk start");

        // INIT during a walk: the walk ends normally and the sweep follows.
        // A report held at the port from then on is taken after the sweep.
        walk_quantum = 16'h1111;
        walk_rate    = 16'h2222;
        walk(8'($urandom), 70, 1, 30, 0, 120, -1);
        report(8'($urandom), 16'hBEEF, ~current_parity, 1'b1);
        begin
            int change;
            change = $urandom_range(20, 200);
            while (walk_active) begin
                @(negedge clk);
            end
            cycles(change);
            walk_quantum = 16'h3333;
            cycles($urandom_range(5, 40));
            walk_rate = 16'h4444;
        end
        settle("INIT during a walk");
        read_all("INIT during a walk");

        // INIT while idle
        walk(8'($urandom), 100, 0, 0, 0, -1, -1);
        settle("walk before INIT");
        idle_reports(8);
        settle("reports before INIT");
        walk_init = 1'b1;
        @(negedge clk);
        walk_init = 1'b0;
        cycles(2);
        for (int index = 0; index < 3; index++) begin
            report(8'($urandom), 16'($urandom), 1'($urandom), 1'b0);
        end
        sweep_ramp(16'h0100, 16'hF000);
        read_all("INIT while idle");
        idle_reports(20);
        settle("reports after INIT");

        // Reset in mid-walk, with accesses in the first cycle after it
        write_random_state();
        settle("random state again");
        walk(8'($urandom), 50, 2, 30, 0, -1, 90);
        access(1'b0, 2'd1, 8'd200, 32'd0);
        report(8'd201, 16'h0777, 1'b0, 1'b1);
        sweep_ramp(16'h0800, 16'h0040);
        read_all("reset in a walk");
        walk(8'($urandom), 100, 0, 30, 0, -1, -1);
        walk(8'($urandom), 35, 4, 30, 2, -1, -1);
        settle("walks after the reset");
        read_all("walks after the reset");

        // Verdict
        if (reports_stale == 0 || reports_unread == 0 || reports_in_flight == 0 || reports_held < 3 || reports_busy < 3
                || reports_near_stale == 0 || reports_near_written == 0
                || accesses_waited == 0 || accesses_target3 == 0 || ready_low_cycles == 0 || sweep_changes < 3) begin
            fail($sformatf("cases not reached: %0d stale, %0d unread, %0d in flight, %0d near the reads (%0d stale), %0d held reports, %0d dropped busy, %0d waiting and %0d target 3 accesses, %0d cycles of req_ready low, %0d sweeps with changing quanta",
                           reports_stale, reports_unread, reports_in_flight,
                           reports_near_stale + reports_near_written, reports_near_stale, reports_held, reports_busy,
                           accesses_waited, accesses_target3, ready_low_cycles, sweep_changes));
        end
        if (errors == 0) begin
            $display("LANE-UNIT PASS: %0d cycles, %0d walks, %0d sweeps, %0d resets, %0d reports taken (%0d stale, %0d before their read, %0d in flight, %0d near the read of which %0d stale, %0d held through a sweep), %0d dropped busy, %0d accesses (%0d waiting, %0d target 3)",
                     cycle, walks, sweeps, resets, reports_taken, reports_stale, reports_unread, reports_in_flight,
                     reports_near_stale + reports_near_written, reports_near_stale,
                     reports_held, reports_busy, accesses, accesses_waited, accesses_target3);
            $finish;
        end else begin
            $display("LANE-UNIT FAIL: %0d errors", errors);
            $fatal(1, "LANE-UNIT");
        end
    end

endmodule
