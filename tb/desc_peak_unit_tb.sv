// ==============================================================================
// desc_peak_unit_tb.sv
// DESC_PEAK updates of cfg_regs, cycle by cycle
// ==============================================================================

`timescale 1ns/10ps

module desc_peak_unit_tb;

    localparam real        PERIOD_NS     = 7.2727;
    localparam int         LANDING_DELAY = 3;
    localparam int         RANDOM_CYCLES = 6000;
    localparam int         MAX_CYCLES    = 20000;
    localparam logic [6:0] PEAK_ADDRESS  = 7'h17;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        request = 1'b0;
    logic        request_write = 1'b0;
    logic [6:0]  request_address = 7'd0;
    logic [31:0] request_wdata = 32'd0;
    logic        acknowledge;
    logic [31:0] response_rdata;
    logic [8:0]  desc_occupancy = 9'd0;

    int          cycle = 0;
    bit          checking = 1'b0;
    logic [8:0]  expected_peak = 9'd0;
    logic [8:0]  read_expected = 9'd0;
    int          landing_cycle = -1;
    logic        landing_write = 1'b0;
    logic [6:0]  landing_address = 7'd0;
    bit          peak_written = 1'b0;
    bit          peak_rose = 1'b0;
    bit          written_before = 1'b0;
    bit          rose_before = 1'b0;
    int          errors = 0;
    int          peak_errors = 0;
    int          read_errors = 0;
    int          gate_clocks = 0;
    int          gate_expected = 0;

    int          writes_with_rise = 0;
    int          writes_without_rise = 0;
    int          rises_alone = 0;
    int          rises_after_write = 0;
    int          rises_before_write = 0;
    int          reads = 0;
    int          resets = 0;

    cfg_regs u_dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (1'b0),
        .request                (request),
        .request_write          (request_write),
        .request_address        (request_address),
        .request_wdata          (request_wdata),
        .acknowledge            (acknowledge),
        .response_rdata         (response_rdata),
        .sched_enable           (),
        .init_request           (),
        .default_quantum        (),
        .default_rate           (),
        .deficit_cap            (),
        .token_cap              (),
        .default_profile        (),
        .beacon_slots           (),
        .report_slots           (),
        .lane_busy              (2'b00),
        .profile_busy           (1'b0),
        .walk_active            (1'b0),
        .map_active             (1'b0),
        .map_number             (8'd0),
        .start_position         (9'd0),
        .desc_occupancy         (desc_occupancy),
        .count_strobe_accepted  (1'b0),
        .count_strobe_ignored   (1'b0),
        .count_report_accepted  (1'b0),
        .count_report_unmatched (1'b0),
        .count_report_busy      (1'b0),
        .count_report_stale     (2'b00),
        .count_grant            (1'b0),
        .count_refusal          (1'b0),
        .count_no_subchannel    (1'b0),
        .count_poll             (1'b0),
        .count_map              (1'b0),
        .count_rx_overflow      (1'b0),
        .lane_cfg_valid         (),
        .lane_cfg_ready         (2'b00),
        .mem_write              (),
        .mem_target             (),
        .mem_index              (),
        .mem_wdata              (),
        .lane_cfg_rvalid        (2'b00),
        .lane0_cfg_rdata        (32'd0),
        .lane1_cfg_rdata        (32'd0),
        .pcfg_valid             (),
        .pcfg_ready             (1'b0),
        .pcfg_index             (),
        .pcfg_wdata             (),
        .pcfg_rvalid            (1'b0),
        .pcfg_rdata             (64'd0),
        .history_read           (),
        .history_bank           (),
        .history_index          (),
        .history_ready          (1'b0),
        .history_rvalid         (1'b0),
        .history_data           (24'd0)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    task automatic fail(input string text);
        errors++;
        if (errors <= 10) begin
            $display("DESC-PEAK-UNIT error after cycle %0d: %s", cycle - 1, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    // Cycle n runs from rising edge n to rising edge n + 1, so at an edge
    // the model takes the cycle that ends there
    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_peak  <= 9'd0;
            written_before <= 1'b0;
            rose_before    <= 1'b0;
        end else begin
            peak_written = (cycle == landing_cycle) && landing_write && (landing_address == PEAK_ADDRESS);
            peak_rose    = desc_occupancy > expected_peak;
            if (peak_written || peak_rose) begin
                expected_peak <= desc_occupancy;
                gate_expected++;
            end
            if (cycle == landing_cycle && !landing_write) begin
                read_expected <= expected_peak;
            end

            if (peak_written && peak_rose) begin
                writes_with_rise++;
            end else if (peak_written) begin
                writes_without_rise++;
            end else if (peak_rose) begin
                rises_alone++;
            end
            if (peak_rose && written_before) begin
                rises_after_write++;
            end
            if (peak_written && rose_before) begin
                rises_before_write++;
            end
            written_before <= peak_written;
            rose_before    <= peak_rose;
        end
    end

    // ------------------------------------------------------------------------
    // Checks, in the middle of each cycle
    // ------------------------------------------------------------------------

    // The peak register is clocked only in cycles that change or reload it
    always @(posedge u_dut.peak_clk) begin
        if (checking) begin
            gate_clocks++;
        end
    end

    always @(negedge clk) begin
        if (checking) begin
            if (u_dut.desc_peak !== expected_peak) begin
                peak_errors++;
                fail($sformatf("desc_peak %0d, expected %0d", u_dut.desc_peak, expected_peak));
            end
            if (gate_clocks != gate_expected) begin
                fail($sformatf("peak register clocked %0d times, expected %0d", gate_clocks, gate_expected));
                gate_clocks = gate_expected;
            end
            if (cycle == landing_cycle && acknowledge !== 1'b0) begin
                fail("acknowledge rose before the landing cycle ended");
            end
            if (cycle == landing_cycle + 1) begin
                if (acknowledge !== 1'b1) begin
                    fail("acknowledge did not rise at the end of the landing cycle");
                end
                if (!landing_write && landing_address == PEAK_ADDRESS) begin
                    reads++;
                    if (response_rdata !== {23'd0, read_expected}) begin
                        read_errors++;
                        fail($sformatf("read of 0x17 returned 0x%08h, expected 0x%08h", response_rdata, {23'd0, read_expected}));
                    end
                end
            end
        end
    end

    initial begin
        #(MAX_CYCLES * PERIOD_NS);
        $display("DESC-PEAK-UNIT FAIL: no verdict after %0d cycles", MAX_CYCLES);
        $fatal(1, "DESC-PEAK-UNIT watchdog");
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // One cycle at the given occupancy. The request falls as soon as the
    // acknowledge is seen.
    task automatic step(input int occupancy);
        @(negedge clk);
        if (request && acknowledge) begin
            request = 1'b0;
        end
        desc_occupancy = 9'(occupancy);
    endtask

    // The request rises in the current cycle and passes two synchronizer
    // flops and the field capture, so the access lands three cycles later
    task automatic begin_access(input logic write, input logic [6:0] address);
        if (request || acknowledge) begin
            $display("DESC-PEAK-UNIT FAIL: an access was started while another was in progress");
            $fatal(1, "DESC-PEAK-UNIT stimulus");
        end
        request         = 1'b1;
        request_write   = write;
        request_address = address;
        request_wdata   = $urandom;
        landing_cycle   = cycle + LANDING_DELAY;
        landing_write   = write;
        landing_address = address;
    endtask

    // An access started in the next cycle, with the occupancy of each cycle
    // from its start. Entry LANDING_DELAY is the landing cycle. The last
    // entry holds until the handshake is over.
    task automatic access(input logic write, input logic [6:0] address, input int profile[$]);
        for (int index = 0; index < profile.size(); index++) begin
            step(profile[index]);
            if (index == 0) begin
                begin_access(write, address);
            end
        end
        while (request || acknowledge) begin
            step(profile[profile.size() - 1]);
        end
    endtask

    task automatic write_peak(input int profile[$]);
        access(1'b1, PEAK_ADDRESS, profile);
    endtask

    task automatic read_peak();
        access(1'b0, PEAK_ADDRESS, '{int'(desc_occupancy)});
    endtask

    task automatic ramp(input int target);
        while (int'(desc_occupancy) != target) begin
            step(int'(desc_occupancy) + (target > int'(desc_occupancy) ? 1 : -1));
        end
    endtask

    // Asserted a quarter period after a falling edge and released at a later
    // falling edge. The formatter's occupancy and the ring's request are
    // reset with the core.
    task automatic core_reset(input int cycles);
        @(negedge clk);
        #(PERIOD_NS / 4.0);
        rst_n          = 1'b0;
        request        = 1'b0;
        desc_occupancy = 9'd0;
        landing_cycle  = -1;
        gate_clocks    = 0;
        gate_expected  = 0;
        #0.1;
        if (u_dut.desc_peak !== 9'd0) begin
            fail($sformatf("desc_peak %0d during reset", u_dut.desc_peak));
        end
        checking = 1'b1;
        repeat (cycles) begin
            @(negedge clk);
        end
        rst_n = 1'b1;
        resets++;
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    initial begin
        // Reset, then a read in the first cycle after it
        repeat (2) begin
            @(negedge clk);
        end
        core_reset(3);
        begin_access(1'b0, PEAK_ADDRESS);
        while (request || acknowledge) begin
            step(0);
        end

        // Rise without write
        ramp(12);
        ramp(7);
        read_peak();

        // Write without rise: steady, falling, at the peak and at 0
        write_peak('{7, 7, 7, 7, 7});
        read_peak();
        write_peak('{7, 7, 7, 6, 5});
        read_peak();
        ramp(6);
        write_peak('{6, 6, 6, 6, 6});
        read_peak();
        ramp(0);
        write_peak('{0, 0, 0, 0, 0});
        read_peak();

        // Write and rise together. A read cannot tell a clearing write from
        // the right one while the occupancy climbs, so there only desc_peak
        // shows it.
        ramp(6);
        write_peak('{6, 6, 6, 7, 6, 5});
        read_peak();
        ramp(7);
        write_peak('{7, 7, 7, 8, 8, 8});
        read_peak();
        ramp(0);
        write_peak('{0, 0, 0, 0});
        write_peak('{1, 2, 3, 4, 5, 4});
        read_peak();

        // Rise in the cycle before and the cycle after the landing cycle
        ramp(6);
        write_peak('{6, 6, 7, 6, 6});
        read_peak();
        write_peak('{6, 6, 6, 6, 7, 6});
        read_peak();
        ramp(3);
        write_peak('{3, 3, 3, 3, 4, 3});
        read_peak();

        // The same at the top of the range, where bit 8 turns over
        ramp(255);
        write_peak('{255, 255, 255, 256, 255});
        read_peak();
        write_peak('{255, 255, 255, 255, 256, 255});
        read_peak();
        write_peak('{256, 256, 256, 256, 256});
        read_peak();
        ramp(100);
        read_peak();

        // Writes to other addresses leave the peak alone
        access(1'b1, 7'h20, '{100, 100, 100, 101, 100});
        access(1'b1, 7'h16, '{100, 100, 100, 100, 100});
        read_peak();

        // Reset in mid-traffic, then a write that meets a rise in the first
        // cycles after it
        ramp(120);
        core_reset(4);
        begin_access(1'b1, PEAK_ADDRESS);
        step(1);
        step(2);
        step(3);
        step(2);
        while (request || acknowledge) begin
            step(2);
        end
        read_peak();

        // Random occupancy with random accesses
        for (int count = 0; count < RANDOM_CYCLES; count++) begin
            int occupancy;
            int draw;
            occupancy = int'(desc_occupancy);
            draw      = $urandom_range(0, 99);
            if (draw < 45 && occupancy < 256) begin
                occupancy++;
            end else if (draw >= 70 && occupancy > 0) begin
                occupancy--;
            end
            step(occupancy);
            if (!request && !acknowledge && $urandom_range(0, 3) == 0) begin
                case ($urandom_range(0, 5))
                    0, 1, 2: begin_access(1'b1, PEAK_ADDRESS);
                    3, 4:    begin_access(1'b0, PEAK_ADDRESS);
                    default: begin_access(1'b1, 7'h21);
                endcase
            end
            if (count == RANDOM_CYCLES / 2) begin
                core_reset(2);
                begin_access(1'b0, PEAK_ADDRESS);
            end
        end
        while (request || acknowledge) begin
            step(int'(desc_occupancy));
        end
        repeat (2) begin
            step(int'(desc_occupancy));
        end

        // Verdict
        if (writes_with_rise == 0 || writes_without_rise == 0 || rises_alone == 0
                || rises_after_write == 0 || rises_before_write == 0) begin
            fail($sformatf("cases not reached: %0d writes with a rise, %0d without, %0d rises alone, %0d after a write, %0d before",
                           writes_with_rise, writes_without_rise, rises_alone, rises_after_write, rises_before_write));
        end
        if (errors == 0) begin
            $display("DESC-PEAK-UNIT PASS: %0d cycles, %0d writes of 0x17 (%0d meeting a rise), %0d rises right after and %0d right before a write, %0d reads, %0d resets",
                     cycle, writes_with_rise + writes_without_rise, writes_with_rise,
                     rises_after_write, rises_before_write, reads, resets);
            $finish;
        end else begin
            $display("DESC-PEAK-UNIT FAIL: %0d errors, %0d cycles with a wrong desc_peak, %0d wrong reads of 0x17",
                     errors, peak_errors, read_errors);
            $fatal(1, "DESC-PEAK-UNIT");
        end
    end

endmodule
