// ==============================================================================
// tile_conv_unit_tb.sv
// Tile converter's profile memory path, against a reference
// ==============================================================================

`timescale 1ns/10ps

module tile_conv_unit_tb;

    localparam real PERIOD_NS       = 7.2727;
    localparam int  MAX_CYCLES      = 400000;
    localparam int  RANDOM_WALKS    = 600;
    localparam int  READY_TIMEOUT   = 24;
    localparam int  LANDING_CYCLES  = 2;
    localparam int  AHEAD_WINDOW    = 3;
    localparam int  ACCESS_WINDOW   = 2;
    localparam int  RVALID_WINDOW   = 4;
    localparam int  PLACE_DELAY     = 1;
    localparam int  DONE_DELAY      = 3;
    localparam int  ADVANCE_SPACING = 8;
    localparam int  WALK_GAP        = 3;
    localparam int  SWEEP_WORDS     = 64;
    localparam int  SWEEP_LEAD      = 4;
    localparam int  BUSY_TAIL       = 2;

    // ==========================================================================
    // Converter
    // ==========================================================================

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             init_request = 1'b0;
    logic [63:0]      default_profile = 64'h00FF_FF00_0400_0040;
    logic             profile_busy;
    logic             pcfg_valid = 1'b0;
    logic             pcfg_ready;
    logic             pcfg_write = 1'b0;
    logic [5:0]       pcfg_index = 6'd0;
    logic [63:0]      pcfg_wdata = 64'd0;
    logic             pcfg_rvalid;
    logic [63:0]      pcfg_rdata;
    logic             poll_interval_write;
    logic [5:0]       poll_interval_terminal;
    logic [3:0]       poll_interval_value;
    logic             walk_start = 1'b0;
    logic             walk_active = 1'b0;
    logic [1:0][7:0]  walk_first_step = '0;
    logic [1:0]       term_advance = 2'b00;
    logic             profile_ready;
    logic             conv_valid = 1'b0;
    logic             conv_lane = 1'b0;
    logic [15:0]      conv_bytes = 16'd0;
    logic [15:0][5:0] row_runs = '0;
    logic             place_valid;
    logic [15:0]      place_mask;
    logic [5:0]       place_length;
    logic             conv_done;
    logic             conv_no_subchannel;
    logic [15:0]      conv_placed_bytes;
    logic [5:0]       conv_length;

    tile_conv dut (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (1'b0),
        .init_request           (init_request),
        .default_profile        (default_profile),
        .profile_busy           (profile_busy),
        .pcfg_valid             (pcfg_valid),
        .pcfg_ready             (pcfg_ready),
        .pcfg_write             (pcfg_write),
        .pcfg_index             (pcfg_index),
        .pcfg_wdata             (pcfg_wdata),
        .pcfg_rvalid            (pcfg_rvalid),
        .pcfg_rdata             (pcfg_rdata),
        .poll_interval_write    (poll_interval_write),
        .poll_interval_terminal (poll_interval_terminal),
        .poll_interval_value    (poll_interval_value),
        .walk_start             (walk_start),
        .walk_active            (walk_active),
        .walk_first_step        (walk_first_step),
        .term_advance           (term_advance),
        .profile_ready          (profile_ready),
        .conv_valid             (conv_valid),
        .conv_lane              (conv_lane),
        .conv_bytes             (conv_bytes),
        .row_runs               (row_runs),
        .place_valid            (place_valid),
        .place_mask             (place_mask),
        .place_length           (place_length),
        .conv_done              (conv_done),
        .conv_no_subchannel     (conv_no_subchannel),
        .conv_placed_bytes      (conv_placed_bytes),
        .conv_length            (conv_length)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // ==========================================================================
    // Bench state
    // ==========================================================================

    // Cycle n runs from rising edge n to rising edge n + 1. The stimulus sets
    // the inputs of cycle n at its falling edge, and the edge block at the
    // end of cycle n sees them with the outputs of the same cycle.
    int          cycle = 0;
    int          errors = 0;

    // Memory and the cycles of its last writes, as seen at the macro
    logic [63:0] memory [64];
    int          last_write [64];
    int          last_sweep = -1000;
    int          word_number = 1;

    // Each lane's two profile registers, as the specification describes
    // them: the terminal a word belongs to, the read that fetched it, and
    // whether a write of any address came while that read was in flight. A
    // register keeps its word until it takes another.
    typedef struct {
        bit         valid;
        logic [4:0] terminal;
        int         read_cycle;
        bit         pending;
        bit         landed_stale;
    } register_t;

    register_t   current_register [2];
    register_t   next_register [2];

    // Walk
    bit          walk_on = 1'b0;
    int          walk_start_cycle = -100;
    int          last_active_cycle = -100;
    int          last_advance_cycle = -100;
    bit          ready_seen = 1'b0;
    bit          ready_missing = 1'b0;
    int          ready_offset = -1;
    logic [4:0]  first_terminal [2];
    int          terminal_count [2];
    int          advance_count [2];
    int          walk_reads_expected = 0;
    int          walk_reads_seen = 0;

    // The lane's last walk, for the directed cases
    bit          previous_valid [2];
    bit          previous_whole [2];
    bit          previous_aligned [2];
    logic [4:0]  previous_last [2];

    // Reads at the macro
    typedef struct {
        int         lane;
        logic [5:0] address;
        int         earliest;
        int         latest;
    } ahead_t;

    ahead_t      ahead_expects [$];
    int          slot_base = -100;
    bit          slot_made [4];
    logic [5:0]  slot_address [4];
    int          last_terminal_read = -100;
    int          last_ahead_cycle = -100;
    logic [5:0]  last_ahead_address = 6'd0;
    bit          landing_stale [64];

    // Configuration access
    int          takes = 0;
    bit          access_taken = 1'b0;
    bit          access_seen = 1'b0;
    bit          access_write;
    logic [5:0]  access_address;
    logic [63:0] access_data;
    int          access_take = 0;
    bit          rvalid_pending = 1'b0;
    logic [63:0] rvalid_data;
    int          rvalid_from = 0;

    // Sweep
    bit          sweep_on = 1'b0;
    int          sweep_address = 0;
    int          sweep_from = 0;
    int          sweep_last_write = -100;
    logic [63:0] sweep_word;

    // Conversions
    typedef struct {
        int          cycle;
        int          lane;
        logic [4:0]  terminal;
        bit          no_subchannel;
        logic [15:0] mask;
        logic [5:0]  length;
        logic [15:0] placed;
        logic [15:0] bytes;
    } conversion_t;

    conversion_t place_expects [$];
    conversion_t done_expects [$];

    // Cases reached
    int          walks = 0;
    int          whole_walks = 0;
    int          conversions = 0;
    int          no_subchannel_conversions = 0;
    int          walk_start_reads = 0;
    int          held_reads = 0;
    int          copies = 0;
    int          in_flight_walks = 0;
    int          writes = 0;
    int          reads = 0;
    int          sweeps = 0;
    int          resets = 0;
    int          case_held [3][2];
    int          case_d [3][2];
    int          case_e [3][2];
    int          case_in_flight_write [3][2];
    int          landing_writes = 0;
    int          case_f [2];
    int          paired_walks = 0;
    int          split_walks = 0;
    int          mixed_walks = 0;
    int          aligned_restarts = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= 12) begin
            $display("TILE-CONV-UNIT error in cycle %0d: %s", cycle, text);
        end
    endtask

    // ==========================================================================
    // Reference
    // ==========================================================================

    // Every word that the bench writes has its own SUBCHANNELS, so a
    // conversion with a wrong word shows in place_mask. One word in twelve
    // has no usable subchannel.
    function automatic logic [63:0] profile_word();
        logic [15:0] subchannels;
        logic [8:0]  bytes_per_tile;
        logic [16:0] reciprocal;
        logic [3:0]  poll;
        subchannels    = 16'(word_number * 40503);
        word_number++;
        bytes_per_tile = 9'($urandom_range(1, 511));
        poll           = 4'($urandom);
        case ($urandom_range(0, 23))
            0:       bytes_per_tile = 9'd0;
            1:       subchannels = 16'd0;
            2:       bytes_per_tile = 9'($urandom_range(1, 8));
            default: begin
            end
        endcase
        reciprocal = (bytes_per_tile == 0) ? 17'd0 : 17'((65536 + bytes_per_tile - 1) / bytes_per_tile);
        return {4'd0, poll, subchannels, 7'd0, reciprocal, 7'd0, bytes_per_tile};
    endfunction

    function automatic logic [5:0] address_of(input int lane, input logic [4:0] terminal);
        return {1'(lane), terminal};
    endfunction

    // The macro still has the register's word: no write to its address, no
    // write at all before the read landed, and no sweep since the read
    function automatic bit fresh(input register_t register, input int lane);
        return register.valid && !register.pending && !register.landed_stale
               && register.read_cycle > last_write[address_of(lane, register.terminal)]
               && register.read_cycle > last_sweep;
    endfunction

    function automatic bit holds(input register_t register, input int lane, input logic [4:0] terminal);
        return fresh(register, lane) && register.terminal == terminal;
    endfunction

    // Why a register whose terminal matches lost its mark: 0 a sweep, 1 a
    // write to its address, 2 another write while its read was in flight
    function automatic int stale_reason(input register_t register, input int lane);
        if (register.read_cycle <= last_sweep) begin
            return 0;
        end
        if (register.read_cycle <= last_write[address_of(lane, register.terminal)]) begin
            return 1;
        end
        return 2;
    endfunction

    // Counts a restart of one kind by whether the registers held the word
    task automatic count_case(input int kind, input int lane, input bit held, input register_t stale_register);
        if (held) begin
            case_held[kind][lane]++;
        end else begin
            case (stale_reason(stale_register, lane))
                0:       case_e[kind][lane]++;
                1:       case_d[kind][lane]++;
                default: case_in_flight_write[kind][lane]++;
            endcase
        end
    endtask

    function automatic bit ahead_pending();
        return ahead_expects.size() > 0;
    endfunction

    // ------------------------------------------------------------------------
    // Walk start
    // ------------------------------------------------------------------------

    // Slot 0 and 1 read each lane's first terminal, slots 2 and 3 its second.
    // A read that is not made leaves its slot idle. A read lands at the end
    // of the second cycle after it, so up to then it is in flight.
    task automatic begin_walk();
        bit in_flight;
        int made;
        in_flight = (cycle - last_terminal_read <= LANDING_CYCLES) || ahead_pending();
        if (in_flight) begin
            in_flight_walks++;
        end
        made = 0;
        for (int lane = 0; lane < 2; lane++) begin
            logic [7:0] step;
            logic [4:0] first;
            logic [4:0] second;
            bit         held_current;
            bit         held_next;
            bit         held_second;
            bit         read_first;
            bit         read_second;
            bit         match_current;
            bit         match_next;
            bit         match_second;

            step          = walk_first_step[lane];
            first         = step[7:3];
            second        = first + 5'd1;
            held_current  = holds(current_register[lane], lane, first);
            held_next     = holds(next_register[lane], lane, first);
            held_second   = holds(next_register[lane], lane, second);
            read_first    = in_flight || !(held_current || held_next);
            read_second   = in_flight || !held_second;
            match_current = current_register[lane].valid && current_register[lane].terminal == first;
            match_next    = next_register[lane].valid && next_register[lane].terminal == first;
            match_second  = next_register[lane].valid && next_register[lane].terminal == second;

            // Directed cases
            if (!in_flight && previous_valid[lane]) begin
                if (previous_whole[lane] && previous_aligned[lane] && first == previous_last[lane] && match_current) begin
                    count_case(0, lane, held_current, current_register[lane]);
                end
                if (!previous_whole[lane] && match_current && match_second) begin
                    count_case(1, lane, held_current && held_second,
                               held_current ? next_register[lane] : current_register[lane]);
                end
                if (match_next && !match_current) begin
                    count_case(2, lane, held_next, next_register[lane]);
                end
                if ((match_current && landing_stale[address_of(lane, first)] && !held_current)
                        || (match_next && landing_stale[address_of(lane, first)] && !held_next)
                        || (match_second && landing_stale[address_of(lane, second)] && !held_second)) begin
                    case_f[lane]++;
                end
            end
            if (previous_valid[lane] && previous_whole[lane] && previous_aligned[lane]
                    && first == previous_last[lane] + 5'd1) begin
                aligned_restarts++;
            end

            // Registers after the strobe's edge
            if (read_first) begin
                current_register[lane] = '{1'b1, first, cycle + lane, 1'b0, 1'b0};
            end else if (!held_current) begin
                current_register[lane] = next_register[lane];
                copies++;
            end
            if (read_second) begin
                next_register[lane] = '{1'b1, second, cycle + 2 + lane, 1'b0, 1'b0};
            end

            slot_made[lane]        = read_first;
            slot_address[lane]     = address_of(lane, first);
            slot_made[2 + lane]    = read_second;
            slot_address[2 + lane] = address_of(lane, second);
            made += int'(read_first) + int'(read_second);
            held_reads += 2 - int'(read_first) - int'(read_second);

            first_terminal[lane] = first;
            terminal_count[lane] = (step[2:0] == 3'd0) ? 32 : 33;
            advance_count[lane]  = 0;
        end
        for (int index = 0; index < 64; index++) begin
            landing_stale[index] = 1'b0;
        end
        if (walk_first_step[0] != walk_first_step[1]) begin
            split_walks++;
        end
        if (slot_made[0] != slot_made[1] || slot_made[2] != slot_made[3]) begin
            mixed_walks++;
        end
        slot_base           = cycle;
        walk_on             = 1'b1;
        walk_start_cycle    = cycle;
        ready_seen          = 1'b0;
        ready_missing       = 1'b0;
        walk_reads_expected = made;
        walk_reads_seen     = 0;
        walks++;
    endtask

    task automatic end_walk();
        if (walk_reads_seen != walk_reads_expected) begin
            fail($sformatf("walk from cycle %0d made %0d walk-start reads, expected %0d",
                           walk_start_cycle, walk_reads_seen, walk_reads_expected));
        end
        for (int lane = 0; lane < 2; lane++) begin
            previous_valid[lane]   = 1'b1;
            previous_whole[lane]   = advance_count[lane] == terminal_count[lane];
            previous_aligned[lane] = terminal_count[lane] == 32;
            previous_last[lane]    = first_terminal[lane] + 5'(terminal_count[lane] - 1);
        end
        if (advance_count[0] == terminal_count[0] && advance_count[1] == terminal_count[1]) begin
            whole_walks++;
        end
        walk_on = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Advances and conversions
    // ------------------------------------------------------------------------

    // The current register takes the next one. The next terminal is read
    // ahead while the walk has terminals left to read.
    task automatic advance(input int lane);
        if (!walk_on || !ready_seen) begin
            fail($sformatf("bench: lane %0d advanced outside a walk", lane));
            return;
        end
        advance_count[lane]++;
        current_register[lane] = next_register[lane];
        if (advance_count[lane] + 1 < terminal_count[lane]) begin
            ahead_t     expect_read;
            logic [4:0] terminal;
            terminal                = first_terminal[lane] + 5'(advance_count[lane] + 1);
            expect_read.lane        = lane;
            expect_read.address     = address_of(lane, terminal);
            expect_read.earliest    = cycle + 1;
            expect_read.latest      = cycle + AHEAD_WINDOW;
            ahead_expects.push_back(expect_read);
            next_register[lane]     = '{1'b1, terminal, 0, 1'b1, 1'b0};
        end
    endtask

    task automatic convert();
        conversion_t expected;
        logic [63:0] word;
        int          lane;
        int          bytes_per_tile;
        int          tiles;
        int          cap;
        int          length;
        int          bytes;
        logic [15:0] subchannels;

        lane = int'(conv_lane);
        if (!walk_on || !ready_seen || advance_count[lane] >= terminal_count[lane]) begin
            fail($sformatf("bench: conversion for lane %0d outside its walk", lane));
            return;
        end
        expected.cycle    = cycle;
        expected.lane     = lane;
        expected.terminal = first_terminal[lane] + 5'(advance_count[lane]);
        expected.bytes    = conv_bytes;
        word              = memory[address_of(lane, expected.terminal)];
        bytes_per_tile    = int'(word[8:0]);
        subchannels       = word[55:40];
        bytes             = int'(conv_bytes);
        expected.mask     = subchannels;
        expected.no_subchannel = bytes_per_tile == 0 || subchannels == 16'd0;
        cap = 0;
        for (int row = 0; row < 16; row++) begin
            if (subchannels[row] && int'(row_runs[row]) > cap) begin
                cap = int'(row_runs[row]);
            end
        end
        if (expected.no_subchannel) begin
            length          = 0;
            expected.placed = 16'd0;
            no_subchannel_conversions++;
        end else begin
            tiles  = (bytes + bytes_per_tile - 1) / bytes_per_tile;
            length = (tiles < cap) ? tiles : cap;
            expected.placed = 16'((length * bytes_per_tile < bytes) ? length * bytes_per_tile : bytes);
        end
        expected.length = 6'(length);
        conversions++;
        if (!expected.no_subchannel) begin
            expected.cycle = cycle + PLACE_DELAY;
            place_expects.push_back(expected);
        end
        expected.cycle = cycle + DONE_DELAY;
        done_expects.push_back(expected);
    endtask

    task automatic check_outputs();
        conversion_t expected;
        if (place_expects.size() > 0 && place_expects[0].cycle == cycle) begin
            expected = place_expects.pop_front();
            if (place_valid !== 1'b1) begin
                fail($sformatf("no place_valid for the conversion of lane %0d terminal %0d", expected.lane, expected.terminal));
            end else if (place_mask !== expected.mask || place_length !== expected.length) begin
                fail($sformatf("lane %0d terminal %0d, %0d bytes: place_mask 0x%04h length %0d, expected 0x%04h length %0d",
                               expected.lane, expected.terminal, expected.bytes, place_mask, place_length,
                               expected.mask, expected.length));
            end
        end else if (place_valid !== 1'b0) begin
            fail($sformatf("place_valid %b without a conversion", place_valid));
        end
        if (done_expects.size() > 0 && done_expects[0].cycle == cycle) begin
            expected = done_expects.pop_front();
            if (conv_done !== 1'b1) begin
                fail($sformatf("no conv_done for the conversion of lane %0d terminal %0d", expected.lane, expected.terminal));
            end else if (conv_no_subchannel !== expected.no_subchannel) begin
                fail($sformatf("lane %0d terminal %0d: conv_no_subchannel %b, expected %b (place_mask 0x%04h of the word)",
                               expected.lane, expected.terminal, conv_no_subchannel, expected.no_subchannel, expected.mask));
            end else if (conv_placed_bytes !== expected.placed
                         || (!expected.no_subchannel && conv_length !== expected.length)) begin
                fail($sformatf("lane %0d terminal %0d, %0d bytes: placed %0d length %0d, expected %0d length %0d",
                               expected.lane, expected.terminal, expected.bytes, conv_placed_bytes, conv_length,
                               expected.placed, expected.length));
            end
        end else if (conv_done !== 1'b0) begin
            fail($sformatf("conv_done %b without a conversion", conv_done));
        end
    endtask

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------

    task automatic check_pins();
        logic        men;
        logic        wen;
        logic        ren;
        logic [5:0]  address;
        logic [63:0] din;
        int          slot;
        bit          matched;

        men     = dut.u_profile_ram.u_macro.A_MEN;
        wen     = dut.u_profile_ram.u_macro.A_WEN;
        ren     = dut.u_profile_ram.u_macro.A_REN;
        address = dut.u_profile_ram.u_macro.A_ADDR;
        din     = dut.u_profile_ram.u_macro.A_DIN;

        if ($isunknown({men, wen, ren}) || (men && $isunknown(address))) begin
            fail($sformatf("macro pins unknown: MEN %b WEN %b REN %b A_ADDR %b", men, wen, ren, address));
            return;
        end
        if (!men && (wen || ren)) begin
            fail($sformatf("WEN %b REN %b while MEN is low", wen, ren));
        end
        if (men && wen == ren) begin
            fail($sformatf("MEN with WEN %b and REN %b", wen, ren));
        end

        // Walk-start slots
        slot = cycle - slot_base;
        if (slot >= 0 && slot < 4) begin
            if (slot_made[slot]) begin
                if (!(men && ren && address == slot_address[slot])) begin
                    fail($sformatf("walk start slot %0d (lane %0d %s terminal): expected a read of address %0d, seen MEN %b REN %b address %0d",
                                   slot, slot % 2, (slot < 2) ? "first" : "second", slot_address[slot], men, ren, address));
                end else begin
                    walk_reads_seen++;
                    walk_start_reads++;
                    last_terminal_read = cycle;
                end
            end else if (men) begin
                fail($sformatf("walk start slot %0d (lane %0d %s terminal, held as address %0d): MEN with WEN %b address %0d",
                               slot, slot % 2, (slot < 2) ? "first" : "second", slot_address[slot], wen, address));
                if (ren && address == slot_address[slot]) begin
                    walk_reads_seen++;
                end
            end
            return;
        end
        if (!men) begin
            return;
        end

        // Writes: sweep or configuration
        if (wen) begin
            if (sweep_on) begin
                if (address != 6'(sweep_address) || din !== sweep_word) begin
                    fail($sformatf("sweep write of address %0d data 0x%016h, expected address %0d data 0x%016h",
                                   address, din, sweep_address, sweep_word));
                end
                if (profile_busy !== 1'b1) begin
                    fail("profile_busy low during the sweep");
                end
                memory[address]     = din;
                last_write[address] = cycle;
                sweep_address++;
                if (sweep_address == SWEEP_WORDS) begin
                    sweep_on         = 1'b0;
                    sweep_last_write = cycle;
                end
            end else if (access_taken && !access_seen && access_write && address == access_address) begin
                if (din !== access_data) begin
                    fail($sformatf("write of address %0d with 0x%016h, expected 0x%016h", address, din, access_data));
                end
                access_seen = 1'b1;
                for (int lane = 0; lane < 2; lane++) begin
                    if (!current_register[lane].pending && cycle > current_register[lane].read_cycle
                            && cycle - current_register[lane].read_cycle <= LANDING_CYCLES) begin
                        current_register[lane].landed_stale = 1'b1;
                    end
                    if (!next_register[lane].pending && cycle > next_register[lane].read_cycle
                            && cycle - next_register[lane].read_cycle <= LANDING_CYCLES) begin
                        next_register[lane].landed_stale = 1'b1;
                    end
                end
                if (cycle - last_ahead_cycle <= LANDING_CYCLES && address == last_ahead_address) begin
                    landing_stale[address] = 1'b1;
                    if (cycle == last_ahead_cycle + 1) begin
                        landing_writes++;
                    end
                end
                memory[address]     = din;
                last_write[address] = cycle;
            end else begin
                fail($sformatf("write of address %0d that no access or sweep asked for", address));
            end
            return;
        end

        // Reads: configuration or read-ahead
        if (access_taken && !access_seen && !access_write && address == access_address) begin
            access_seen    = 1'b1;
            rvalid_pending = 1'b1;
            rvalid_data    = memory[address];
            rvalid_from    = cycle;
            return;
        end
        matched = 1'b0;
        for (int index = 0; index < ahead_expects.size() && !matched; index++) begin
            if (ahead_expects[index].address == address) begin
                int lane;
                lane = ahead_expects[index].lane;
                if (cycle < ahead_expects[index].earliest) begin
                    fail($sformatf("read-ahead of lane %0d address %0d early", lane, address));
                end
                if (next_register[lane].pending && address_of(lane, next_register[lane].terminal) == address) begin
                    next_register[lane].read_cycle = cycle;
                    next_register[lane].pending    = 1'b0;
                end
                if (current_register[lane].pending && address_of(lane, current_register[lane].terminal) == address) begin
                    current_register[lane].read_cycle = cycle;
                    current_register[lane].pending    = 1'b0;
                end
                last_terminal_read = cycle;
                last_ahead_cycle   = cycle;
                last_ahead_address = address;
                ahead_expects.delete(index);
                matched = 1'b1;
            end
        end
        if (!matched) begin
            fail($sformatf("read of address %0d that no terminal or access asked for", address));
        end
    endtask

    task automatic check_deadlines();
        for (int index = ahead_expects.size() - 1; index >= 0; index--) begin
            if (ahead_expects[index].latest < cycle) begin
                fail($sformatf("read-ahead of lane %0d address %0d not made by cycle %0d",
                               ahead_expects[index].lane, ahead_expects[index].address, ahead_expects[index].latest));
                ahead_expects.delete(index);
            end
        end
        if (access_taken && !access_seen && cycle > access_take + ACCESS_WINDOW) begin
            fail($sformatf("%s of address %0d taken in cycle %0d not seen at the macro",
                           access_write ? "write" : "read", access_address, access_take));
            access_seen = 1'b1;
            if (!access_write) begin
                rvalid_pending = 1'b1;
                rvalid_data    = memory[access_address];
                rvalid_from    = cycle;
            end
        end
        if (rvalid_pending && cycle > rvalid_from + RVALID_WINDOW) begin
            fail($sformatf("no pcfg_rvalid for the read of address %0d", access_address));
            rvalid_pending = 1'b0;
        end
    endtask

    // ==========================================================================
    // Edge block
    // ==========================================================================

    always @(posedge clk) begin
        if (!rst_n) begin
            if (dut.u_profile_ram.u_macro.A_MEN !== 1'b0) begin
                fail("MEN during the reset");
            end
        end else begin
            // Sweep request and configuration take, ahead of the pins
            if (init_request) begin
                begin_sweep();
            end
            if (sweep_on && cycle > sweep_from + SWEEP_LEAD + SWEEP_WORDS + 4) begin
                fail($sformatf("sweep from cycle %0d wrote %0d words", sweep_from, sweep_address));
                sweep_on = 1'b0;
            end
            if (sweep_on && cycle > sweep_from && profile_busy !== 1'b1) begin
                fail("profile_busy low during the sweep");
            end
            if (!sweep_on && cycle > sweep_last_write + BUSY_TAIL && profile_busy !== 1'b0) begin
                fail($sformatf("profile_busy %b after the sweep", profile_busy));
            end
            if (pcfg_valid && pcfg_ready === 1'b1) begin
                if (walk_start || walk_active || profile_busy !== 1'b0) begin
                    fail("configuration access taken during a walk or sweep");
                end
                if (access_taken) begin
                    fail("bench: configuration access taken while another is in progress");
                end
                takes++;
                access_taken   = 1'b1;
                access_seen    = 1'b0;
                access_write   = pcfg_write;
                access_address = pcfg_index;
                access_data    = pcfg_wdata;
                access_take    = cycle;
                if (pcfg_write) begin
                    writes++;
                end else begin
                    reads++;
                end
            end

            if (walk_start) begin
                begin_walk();
            end

            check_pins();
            check_deadlines();

            if (access_taken && access_seen && !rvalid_pending) begin
                access_taken = 1'b0;
            end
            if (pcfg_rvalid === 1'b1) begin
                if (!rvalid_pending) begin
                    fail("pcfg_rvalid without a read");
                end else begin
                    rvalid_pending = 1'b0;
                    access_taken   = 1'b0;
                    if (pcfg_rdata !== rvalid_data) begin
                        fail($sformatf("read of address %0d gave 0x%016h, expected 0x%016h",
                                       access_address, pcfg_rdata, rvalid_data));
                    end
                end
            end else if (pcfg_rvalid !== 1'b0) begin
                fail("pcfg_rvalid unknown");
            end

            // Conversions, then advances, since a conversion in the
            // advance cycle belongs to the terminal being left
            if (conv_valid) begin
                convert();
            end
            check_outputs();
            for (int lane = 0; lane < 2; lane++) begin
                if (term_advance[lane]) begin
                    advance(lane);
                    last_advance_cycle = cycle;
                end
            end

            // profile_ready comes in the same cycle after every walk start
            if (walk_on && !ready_seen && cycle > walk_start_cycle) begin
                if (profile_ready === 1'b1) begin
                    ready_seen = 1'b1;
                    if (ready_offset < 0) begin
                        ready_offset = cycle - walk_start_cycle;
                    end else if (cycle - walk_start_cycle != ready_offset) begin
                        fail($sformatf("profile_ready %0d cycles after walk_start, %0d after the first walk (reads made: %b %b %b %b)",
                                       cycle - walk_start_cycle, ready_offset,
                                       slot_made[0], slot_made[1], slot_made[2], slot_made[3]));
                    end
                end else if (cycle - walk_start_cycle > READY_TIMEOUT) begin
                    fail($sformatf("no profile_ready %0d cycles after walk_start (reads made: %b %b %b %b)",
                                   READY_TIMEOUT, slot_made[0], slot_made[1], slot_made[2], slot_made[3]));
                    ready_seen    = 1'b1;
                    ready_missing = 1'b1;
                end
            end else if (walk_on && ready_seen && !ready_missing && walk_active && profile_ready !== 1'b1) begin
                fail("profile_ready fell during the walk");
            end

            if (walk_active) begin
                last_active_cycle = cycle;
            end else if (walk_on && !walk_start) begin
                end_walk();
            end
        end
        cycle++;
    end

    task automatic begin_sweep();
        sweep_on      = 1'b1;
        sweep_address = 0;
        sweep_from    = cycle;
        sweep_word    = default_profile;
        last_sweep    = cycle;
        sweeps++;
    endtask

    initial begin
        #(MAX_CYCLES * PERIOD_NS);
        $display("TILE-CONV-UNIT FAIL: no verdict after %0d cycles", MAX_CYCLES);
        $fatal(1, "TILE-CONV-UNIT watchdog");
    end

    // ==========================================================================
    // Stimulus
    // ==========================================================================

    task automatic cycles(input int count);
        repeat (count) begin
            @(negedge clk);
        end
    endtask

    task automatic wait_sweep();
        int waited;
        waited = 0;
        while (sweep_on || profile_busy !== 1'b0) begin
            @(negedge clk);
            waited++;
            if (waited > 200) begin
                $display("TILE-CONV-UNIT FAIL: the sweep did not end");
                $fatal(1, "TILE-CONV-UNIT hang");
            end
        end
    endtask

    // Inputs that no request qualifies move at random
    task automatic idle_inputs();
        if (!pcfg_valid) begin
            pcfg_write = 1'($urandom);
            pcfg_index = 6'($urandom);
            pcfg_wdata = {$urandom, $urandom};
        end
        if (!conv_valid) begin
            conv_lane  = 1'($urandom);
            conv_bytes = 16'($urandom);
        end
        for (int row = 0; row < 16; row++) begin
            row_runs[row] = 6'($urandom_range(0, 32));
        end
    endtask

    // Asserted a quarter period after a falling edge and released at a later
    // falling edge, then the sweep after the reset
    task automatic core_reset(input int length);
        @(negedge clk);
        #(PERIOD_NS / 4.0);
        rst_n        = 1'b0;
        pcfg_valid   = 1'b0;
        walk_active  = 1'b0;
        walk_start   = 1'b0;
        term_advance = 2'b00;
        conv_valid   = 1'b0;
        walk_on        = 1'b0;
        access_taken   = 1'b0;
        rvalid_pending = 1'b0;
        ahead_expects.delete();
        place_expects.delete();
        done_expects.delete();
        slot_base = -100;
        for (int lane = 0; lane < 2; lane++) begin
            current_register[lane] = '{1'b0, 5'd0, 0, 1'b0, 1'b0};
            next_register[lane]    = '{1'b0, 5'd0, 0, 1'b0, 1'b0};
            previous_valid[lane]   = 1'b0;
        end
        cycles(length);
        rst_n = 1'b1;
        begin_sweep();
        resets++;
        wait_sweep();
        cycles(2);
    endtask

    task automatic sweep(input logic [63:0] word);
        @(negedge clk);
        default_profile = word;
        init_request    = 1'b1;
        @(negedge clk);
        init_request = 1'b0;
        wait_sweep();
    endtask

    // One access, held until it is taken; a read waits for its data
    task automatic access(input bit write, input logic [5:0] index, input logic [63:0] data);
        int taken_before;
        taken_before = takes;
        pcfg_valid = 1'b1;
        pcfg_write = write;
        pcfg_index = index;
        pcfg_wdata = data;
        do begin
            @(negedge clk);
            idle_inputs();
        end while (takes == taken_before);
        pcfg_valid = 1'b0;
        while (access_taken) begin
            @(negedge clk);
            idle_inputs();
        end
    endtask

    task automatic write_word(input logic [5:0] index);
        access(1'b1, index, profile_word());
    endtask

    task automatic read_word(input logic [5:0] index);
        access(1'b0, index, {$urandom, $urandom});
    endtask

    task automatic write_all();
        for (int index = 0; index < 64; index++) begin
            @(negedge clk);
            write_word(6'(index));
        end
    endtask

    // Walk start once the converter and the last walk allow it
    task automatic wait_walk(input int gap);
        @(negedge clk);
        idle_inputs();
        while (profile_busy !== 1'b0 || walk_on || access_taken
               || cycle < last_active_cycle + WALK_GAP + gap
               || cycle < last_advance_cycle + WALK_GAP + gap) begin
            @(negedge clk);
            idle_inputs();
        end
    endtask

    // One walk. Each lane advances the given number of times, at least
    // ADVANCE_SPACING cycles apart, and conversions come at random for any
    // lane that has a terminal left. The walk ends tail cycles after the
    // last advance. With landing set, a write to the address of the last
    // read-ahead is offered in the cycle where the walk ends.
    task automatic walk(input logic [7:0] step0, input logic [7:0] step1,
                        input int advances0, input int advances1,
                        input int tail, input int gap, input int conv_percent, input bit landing);
        int advances [2];
        int next_advance [2];
        int done [2];
        int end_cycle;
        int forced;

        advances[0] = advances0;
        advances[1] = advances1;
        wait_walk(gap);
        walk_start         = 1'b1;
        walk_first_step[0] = step0;
        walk_first_step[1] = step1;
        @(negedge clk);
        idle_inputs();
        walk_start  = 1'b0;
        walk_active = 1'b1;
        while (!ready_seen) begin
            @(negedge clk);
            idle_inputs();
        end
        for (int lane = 0; lane < 2; lane++) begin
            next_advance[lane] = cycle + $urandom_range(2, 6);
            done[lane]         = 0;
        end
        end_cycle = -1;
        forced    = 0;
        forever begin
            bit any_left;
            term_advance = 2'b00;
            conv_valid   = 1'b0;
            for (int lane = 0; lane < 2; lane++) begin
                if (done[lane] < advances[lane] && cycle >= next_advance[lane]) begin
                    term_advance[lane] = 1'b1;
                    done[lane]++;
                    next_advance[lane] = cycle + ADVANCE_SPACING + $urandom_range(0, 3);
                end
            end
            if (forced < 2 || $urandom_range(1, 100) <= conv_percent) begin
                int lane;
                lane = (forced < 2) ? forced : $urandom_range(0, 1);
                if (advance_count[lane] >= terminal_count[lane]) begin
                    lane = 1 - lane;
                end
                if (advance_count[lane] < terminal_count[lane]) begin
                    conv_valid = 1'b1;
                    conv_lane  = 1'(lane);
                    conv_bytes = ($urandom_range(0, 3) == 0) ? 16'($urandom_range(1, 65535))
                                 : 16'($urandom_range(1, 2000));
                end
                forced++;
            end
            any_left = done[0] < advances[0] || done[1] < advances[1];
            if (!any_left && end_cycle < 0) begin
                end_cycle = cycle + 1 + tail;
            end
            @(negedge clk);
            idle_inputs();
            if (cycle == end_cycle) begin
                break;
            end
        end
        term_advance = 2'b00;
        conv_valid   = 1'b0;
        walk_active  = 1'b0;
        if (landing) begin
            access(1'b1, (ahead_expects.size() > 0) ? ahead_expects[ahead_expects.size() - 1].address : last_ahead_address,
                   profile_word());
        end
    endtask

    // Steps of both lanes for a start position, as the top gives them
    function automatic logic [15:0] paired_steps(input logic [8:0] position);
        logic [7:0] step0;
        logic [7:0] step1;
        step1 = position[8:1];
        step0 = position[8:1] + 8'(position[0]);
        return {step1, step0};
    endfunction

    function automatic logic [7:0] step_in(input logic [4:0] terminal);
        return {terminal, 3'($urandom)};
    endfunction

    function automatic logic [7:0] aligned_step(input logic [4:0] terminal);
        return {terminal, 3'd0};
    endfunction

    // ==========================================================================
    // Cases
    // ==========================================================================

    initial begin
        logic [15:0] steps;

        for (int index = 0; index < 64; index++) begin
            last_write[index]    = -1000;
            landing_stale[index] = 1'b0;
        end
        for (int lane = 0; lane < 2; lane++) begin
            case_f[lane] = 0;
            for (int kind = 0; kind < 3; kind++) begin
                case_held[kind][lane]            = 0;
                case_d[kind][lane]               = 0;
                case_e[kind][lane]               = 0;
                case_in_flight_write[kind][lane] = 0;
            end
        end
        cycles(2);
        core_reset(3);
        write_all();

        // (a) Whole aligned walks, then a walk at each lane's last terminal,
        // which both registers hold
        walk(aligned_step(5), aligned_step(20), 32, 32, 2, 0, 40, 1'b0);
        walk(step_in(4), aligned_step(19), 0, 2, 1, 0, 40, 1'b0);
        walk(aligned_step(10), aligned_step(2), 32, 32, 0, 2, 40, 1'b0);
        walk(aligned_step(9), aligned_step(1), 1, 1, 3, 0, 40, 1'b0);

        // One past the last terminal of a whole aligned walk, which no
        // register holds, so both reads are made
        walk(aligned_step(16), aligned_step(16), 32, 32, 2, 0, 40, 1'b0);
        walk(step_in(16), step_in(16), 1, 1, 2, 0, 40, 1'b0);

        // The same after a write to the held word, and after a sweep
        walk(aligned_step(12), aligned_step(27), 32, 32, 1, 0, 40, 1'b0);
        write_word(address_of(0, 11));
        write_word(address_of(1, 26));
        walk(step_in(11), step_in(26), 2, 0, 1, 0, 40, 1'b0);
        walk(aligned_step(7), aligned_step(30), 32, 32, 1, 0, 40, 1'b0);
        sweep(profile_word());
        walk(step_in(6), step_in(29), 1, 1, 1, 0, 40, 1'b0);
        write_all();

        // (b) Early ends with both registers filled, restarted at the same
        // terminal
        walk(8'd98, 8'd29, 3, 5, 2, 0, 40, 1'b0);
        walk(step_in(15), step_in(8), 2, 1, 2, 0, 40, 1'b0);
        write_word(address_of(0, 17));
        write_word(address_of(1, 10));
        walk(step_in(17), step_in(9), 0, 4, 1, 0, 40, 1'b0);
        write_word(address_of(0, 17));
        write_word(address_of(0, 18));
        write_word(address_of(1, 13));
        walk(step_in(17), step_in(13), 1, 0, 0, 1, 40, 1'b0);
        sweep(profile_word());
        walk(step_in(18), step_in(13), 2, 3, 1, 0, 40, 1'b0);
        write_all();

        // (c) Restarted at the terminal after, which the next register holds
        walk(aligned_step(3), step_in(22), 4, 0, 1, 0, 40, 1'b0);
        walk(step_in(8), step_in(23), 0, 2, 1, 0, 40, 1'b0);
        write_word(address_of(0, 9));
        write_word(address_of(1, 26));
        walk(step_in(9), step_in(26), 3, 3, 2, 0, 40, 1'b0);
        sweep(profile_word());
        walk(step_in(13), step_in(30), 1, 5, 1, 0, 40, 1'b0);
        write_all();

        // (f) A write in the cycle after the walk's last read-ahead, to the
        // word being read, before a restart at that terminal
        walk(step_in(20), step_in(4), 2, 0, 0, 0, 40, 1'b1);
        walk(step_in(23), step_in(4), 0, 3, 0, 0, 40, 1'b1);
        walk(step_in(23), step_in(8), 2, 2, 0, 0, 40, 1'b1);
        walk(step_in(26), step_in(11), 1, 1, 0, 0, 40, 1'b0);

        // A read-ahead still in flight at the strobe: every read is made
        walk(step_in(26), step_in(12), 1, 0, 0, 0, 40, 1'b0);
        walk(step_in(27), step_in(12), 0, 1, 0, 0, 40, 1'b0);
        walk(step_in(28), step_in(13), 1, 1, 0, 1, 40, 1'b0);
        walk(step_in(29), step_in(14), 2, 2, 3, 0, 40, 1'b0);

        // (g) Start positions as the top pairs them
        for (int count = 0; count < 6; count++) begin
            steps = paired_steps(9'($urandom));
            walk(steps[7:0], steps[15:8], $urandom_range(0, 4), $urandom_range(0, 4), $urandom_range(0, 3), 0, 40, 1'b0);
            paired_walks++;
        end

        // Random walks
        for (int count = 0; count < RANDOM_WALKS; count++) begin
            logic [7:0] step0;
            logic [7:0] step1;
            int         advances0;
            int         advances1;
            int         draw;

            draw = $urandom_range(0, 9);
            if (draw < 3) begin
                steps = paired_steps(9'($urandom));
                step0 = steps[7:0];
                step1 = steps[15:8];
                paired_walks++;
            end else if (draw < 5) begin
                step0 = step_in(current_register[0].terminal);
                step1 = step_in(current_register[1].terminal);
            end else if (draw < 7) begin
                step0 = step_in(next_register[0].terminal);
                step1 = step_in(next_register[1].terminal);
            end else if (draw < 8) begin
                step0 = step_in(current_register[0].terminal + 5'($urandom_range(0, 2)) - 5'd1);
                step1 = step_in(next_register[1].terminal - 5'd1);
            end else begin
                step0 = 8'($urandom);
                step1 = 8'($urandom);
            end
            if ($urandom_range(0, 3) == 0) begin
                step0[2:0] = 3'd0;
            end
            if ($urandom_range(0, 3) == 0) begin
                step1[2:0] = 3'd0;
            end
            advances0 = $urandom_range(0, 5);
            advances1 = $urandom_range(0, 5);
            if ($urandom_range(0, 19) == 0) begin
                advances0 = (step0[2:0] == 3'd0) ? 32 : 33;
                advances1 = (step1[2:0] == 3'd0) ? 32 : 33;
            end
            walk(step0, step1, advances0, advances1, $urandom_range(0, 4), $urandom_range(0, 3) == 0 ? 0 : $urandom_range(0, 4),
                 $urandom_range(10, 60), ($urandom_range(0, 9) == 0) && (advances0 > 0 || advances1 > 0));

            // Between walks: writes, mostly of words that the registers hold,
            // reads, and now and then a sweep or a reset
            repeat ($urandom_range(0, 3)) begin
                int lane;
                lane = $urandom_range(0, 1);
                @(negedge clk);
                case ($urandom_range(0, 5))
                    0:       write_word(address_of(lane, current_register[lane].terminal));
                    1:       write_word(address_of(lane, next_register[lane].terminal));
                    2, 3:    write_word(6'($urandom));
                    default: read_word(6'($urandom));
                endcase
            end
            draw = $urandom_range(0, 99);
            if (draw < 3) begin
                sweep(profile_word());
                write_all();
            end else if (draw < 4) begin
                core_reset($urandom_range(1, 4));
                write_all();
            end
        end
        wait_walk(4);
        cycles(8);
        if (ahead_expects.size() > 0 || place_expects.size() > 0 || done_expects.size() > 0 || access_taken) begin
            fail("expected accesses or results still outstanding at the end");
        end

        // Verdict
        for (int lane = 0; lane < 2; lane++) begin
            if (case_held[0][lane] == 0 || case_held[1][lane] == 0 || case_held[2][lane] == 0 || case_f[lane] == 0
                    || case_d[0][lane] == 0 || case_d[1][lane] == 0 || case_d[2][lane] == 0
                    || case_e[0][lane] == 0 || case_e[1][lane] == 0 || case_e[2][lane] == 0) begin
                fail($sformatf("lane %0d cases not reached: a %0d, b %0d, c %0d, d %0d %0d %0d, e %0d %0d %0d, f %0d",
                               lane, case_held[0][lane], case_held[1][lane], case_held[2][lane],
                               case_d[0][lane], case_d[1][lane], case_d[2][lane],
                               case_e[0][lane], case_e[1][lane], case_e[2][lane], case_f[lane]));
            end
        end
        if (landing_writes == 0 || split_walks == 0 || mixed_walks == 0 || paired_walks == 0 || in_flight_walks == 0 || aligned_restarts == 0
                || no_subchannel_conversions == 0) begin
            fail($sformatf("cases not reached: %0d landing writes, %0d split, %0d mixed, %0d paired, %0d in-flight walks, %0d restarts one past a whole aligned walk, %0d conversions without a subchannel",
                           landing_writes, split_walks, mixed_walks, paired_walks, in_flight_walks, aligned_restarts,
                           no_subchannel_conversions));
        end
        $display("TILE-CONV-UNIT cases: a %0d/%0d, b %0d/%0d, c %0d/%0d, d(a) %0d/%0d, d(b) %0d/%0d, d(c) %0d/%0d, e(a) %0d/%0d, e(b) %0d/%0d, e(c) %0d/%0d, f %0d/%0d (lane 0/lane 1)",
                 case_held[0][0], case_held[0][1], case_held[1][0], case_held[1][1], case_held[2][0], case_held[2][1],
                 case_d[0][0], case_d[0][1], case_d[1][0], case_d[1][1], case_d[2][0], case_d[2][1],
                 case_e[0][0], case_e[0][1], case_e[1][0], case_e[1][1], case_e[2][0], case_e[2][1],
                 case_f[0], case_f[1]);
        $display("TILE-CONV-UNIT other writes in flight: a %0d/%0d, b %0d/%0d, c %0d/%0d (lane 0/lane 1)",
                 case_in_flight_write[0][0], case_in_flight_write[0][1], case_in_flight_write[1][0],
                 case_in_flight_write[1][1], case_in_flight_write[2][0], case_in_flight_write[2][1]);
        $display("TILE-CONV-UNIT counts: %0d landing writes, %0d walks with split steps, %0d with lanes reading differently, %0d paired, %0d in flight, %0d restarts one past a whole aligned walk",
                 landing_writes, split_walks, mixed_walks, paired_walks, in_flight_walks, aligned_restarts);
        if (errors == 0) begin
            $display("TILE-CONV-UNIT PASS: %0d cycles, %0d walks (%0d whole), %0d walk-start reads, %0d held (%0d copies), %0d conversions (%0d without a subchannel), %0d writes, %0d reads, %0d sweeps, %0d resets, profile_ready %0d cycles after walk_start",
                     cycle, walks, whole_walks, walk_start_reads, held_reads, copies, conversions, no_subchannel_conversions,
                     writes, reads, sweeps, resets, ready_offset);
            $finish;
        end else begin
            $display("TILE-CONV-UNIT FAIL: %0d errors", errors);
            $fatal(1, "TILE-CONV-UNIT");
        end
    end

endmodule
