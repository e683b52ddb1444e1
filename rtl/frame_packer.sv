// ==============================================================================
// frame_packer.sv
// First-fit placement into the 16 x 32 frame map
// ==============================================================================

module frame_packer #(
    parameter int ROWS_PER_CYCLE = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             walk_start,
    input  logic             walk_done,
    input  logic [31:0]      beacon_slots,
    input  logic [79:0]      report_slots,
    output logic [79:0]      walk_report_slots,
    output logic [15:0][5:0] row_runs,

    input  logic             place_valid,
    input  logic [15:0]      place_mask,
    input  logic [5:0]       place_length,

    output logic             result_placed,
    output logic [3:0]       result_subchannel,
    output logic [4:0]       result_slot
);

    localparam int UNITS        = ROWS_PER_CYCLE;
    localparam int PASSES       = 16 / ROWS_PER_CYCLE;
    localparam int SEARCH_STEPS = 6 * PASSES;

    typedef enum logic [1:0] {
        PHASE_LOAD   = 2'd0,
        PHASE_SEARCH = 2'd1,
        PHASE_READY  = 2'd2
    } phase_t;

    phase_t                 phase;
    logic [3:0]             step;
    logic                   walking;
    logic                   revert;
    logic [31:0]            snapshot_beacon;
    logic [79:0]            snapshot_report;
    logic [31:0]            live_beacon;
    logic [79:0]            live_report;
    logic [15:0][5:0]       search_runs;
    logic [15:0][31:0]      map;
    logic [UNITS-1:0][5:0]  unit_length;
    logic [15:0]            request_mask;
    logic                   request_valid;
    logic                   second_pass;
    logic                   found_first_pass;
    logic                   upper_half;
    logic [8:0]             room;

    logic                   config_changed;
    logic                   restart;
    logic                   abort;
    logic                   commit;
    logic                   map_ready;
    logic                   loading;
    logic                   searching;
    logic                   load_last;
    logic                   search_last;
    logic                   clear;
    logic [9:0]             report_entry;
    logic [31:0]            clear_slots;
    logic [31:0]            report_tile;
    logic [15:0]            report_row;
    logic [15:0]            reserve_row;
    logic                   next_load;
    logic                   next_search;
    logic [3:0]             next_step;
    logic [2:0]             search_bit;
    logic                   search_half;
    logic [2:0]             next_bit;
    logic                   next_half;
    logic                   last_pass;
    logic                   length_load;
    logic [15:0][5:0]       runs_next;
    logic [UNITS-1:0][5:0]  length_next;
    logic [3:0]             enabled_reports;
    logic [8:0]             grant_limit;
    logic                   full;

    logic [UNITS-1:0][31:0] unit_used;
    logic [UNITS-1:0]       unit_mask;
    logic [UNITS-1:0]       fit_any;
    logic [UNITS-1:0][4:0]  first_slot;
    logic [UNITS-1:0][31:0] start_seen;
    logic [UNITS/4-1:0][31:0] span;
    logic [UNITS-1:0]       row_ok;
    logic [UNITS-1:0]       row_sel;
    logic                   found;
    logic [3:0]             found_row;
    logic [4:0]             found_slot;
    logic [15:0]            row_write;
    logic [15:0][31:0]      row_next;

    logic                   snapshot_clk;
    logic                   live_clk;
    logic                   search_clk;
    logic                   step_clk;
    logic                   length_clk;
    logic                   mask_clk;
    logic                   room_clk;
    logic                   result_clk;
    logic [15:0]            row_clk;

    // Search step to bit and half
    function automatic logic [2:0] bit_of_step(input logic [3:0] index);
        return (PASSES == 1) ? 3'(5 - int'(index)) : 3'(5 - int'(index[3:1]));
    endfunction

    function automatic logic half_of_step(input logic [3:0] index);
        return (PASSES == 2) & index[0];
    endfunction

    // ==========================================================================
    // Reservation snapshots
    // ==========================================================================

    // Two configurations of the slot registers are kept. The live one is that
    // of row_runs, and of the map whenever no recomputation runs; a walk
    // always starts on it, so it never waits. The snapshot is the one whose
    // tiles the map holds or is loading. The map is recomputed from the
    // registers after every walk, and whenever they differ from the snapshot
    // while no walk runs: load the reserved tiles, search each row's longest
    // free run, then commit the snapshot and its runs as the live pair.
    // Walk start aborts a recomputation that has not committed, and the map
    // loads the live tiles again. That load ends before the walk's first
    // placement reads the map (asserted below), and the walk after takes up
    // the registers at its end.
    assign config_changed = {beacon_slots, report_slots} != {snapshot_beacon, snapshot_report};
    assign restart        = walk_done | (~walking & ~walk_start & config_changed);
    assign abort          = walk_start & (loading | searching) & ~revert;
    assign commit         = search_last & ~walk_start;

    clock_gate u_snapshot_gate (
        .clk       (clk),
        .enable    (restart | abort),
        .scan_en   (scan_en),
        .gated_clk (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk or negedge rst_n) begin
        if (!rst_n) begin
            snapshot_beacon <= '0;
            snapshot_report <= '0;
        end else if (abort) begin
            snapshot_beacon <= live_beacon;
            snapshot_report <= live_report;
        end else begin
            snapshot_beacon <= beacon_slots;
            snapshot_report <= report_slots;
        end
    end

    // The reset values of the live pair and of the map agree: no reserved
    // tile, every row free for 32 slots
    clock_gate u_live_gate (
        .clk       (clk),
        .enable    (commit),
        .scan_en   (scan_en),
        .gated_clk (live_clk)
    );

    always_ff @(posedge live_clk or negedge rst_n) begin
        if (!rst_n) begin
            live_beacon <= '0;
            live_report <= '0;
            row_runs    <= {16{6'd32}};
        end else begin
            live_beacon <= snapshot_beacon;
            live_report <= snapshot_report;
            row_runs    <= runs_next;
        end
    end

    // The report slots of a walk, for the report opportunities
    assign walk_report_slots = live_report;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking <= 1'b0;
        end else begin
            walking <= walk_start | (walking & ~walk_done);
        end
    end

    // ==========================================================================
    // Load and search sequence
    // ==========================================================================

    // Beacons with report slot 0, report slots 1 to 7, then the runs. A
    // reload of the live tiles after an abort has no search.
    assign loading     = phase == PHASE_LOAD;
    assign searching   = phase == PHASE_SEARCH;
    assign map_ready   = phase == PHASE_READY;
    assign load_last   = loading & (step == 4'd7);
    assign search_last = searching & (step == 4'(SEARCH_STEPS - 1));
    assign clear       = loading & (step == 4'd0);
    assign next_load   = restart | abort | (loading & ~load_last);
    assign next_search = ~restart & ~abort & ((load_last & ~revert) | (searching & ~search_last));
    assign next_step   = (restart | abort | load_last) ? 4'd0 : step + 4'd1;
    assign search_bit  = bit_of_step(step);
    assign search_half = half_of_step(step);
    assign next_bit    = bit_of_step(next_step);
    assign next_half   = half_of_step(next_step);

    clock_gate u_step_gate (
        .clk       (clk),
        .enable    (restart | abort | loading | searching),
        .scan_en   (scan_en),
        .gated_clk (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase  <= PHASE_READY;
            step   <= 4'd0;
            revert <= 1'b0;
        end else begin
            step   <= next_step;
            revert <= abort | (revert & loading & ~load_last);
            if (next_load) begin
                phase <= PHASE_LOAD;
            end else if (next_search) begin
                phase <= PHASE_SEARCH;
            end else begin
                phase <= PHASE_READY;
            end
        end
    end

    // Reserved tiles
    assign report_entry = snapshot_report[step[2:0] * 10 +: 10];
    assign clear_slots  = clear ? snapshot_beacon : 32'd0;
    assign report_tile  = 32'd1 << report_entry[4:0];

    always_comb begin
        for (int r = 0; r < 16; r++) begin
            report_row[r]  = loading & report_entry[9] & (report_entry[8:5] == 4'(r));
            reserve_row[r] = clear | report_row[r];
        end
    end

    // ==========================================================================
    // Longest free run per row
    // ==========================================================================

    // One length bit per step, highest first, into the search copy; the last
    // step's result goes to row_runs at the commit
    always_comb begin
        runs_next = search_runs;
        for (int u = 0; u < UNITS; u++) begin
            if (searching) begin
                runs_next[int'(search_half) * UNITS + u][search_bit] = fit_any[u];
            end
        end
    end

    clock_gate u_search_gate (
        .clk       (clk),
        .enable    ((loading & ~revert) | searching),
        .scan_en   (scan_en),
        .gated_clk (search_clk)
    );

    always_ff @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            search_runs <= '0;
        end else if (loading) begin
            search_runs <= '0;
        end else begin
            search_runs <= runs_next;
        end
    end

    // ==========================================================================
    // Length per fit unit
    // ==========================================================================

    // A length of 63 fits nowhere, which keeps every span empty while tiles
    // are reserved.
    always_comb begin
        for (int u = 0; u < UNITS; u++) begin
            if (next_load) begin
                length_next[u] = 6'd63;
            end else if (next_search) begin
                length_next[u] = runs_next[int'(next_half) * UNITS + u] | (6'd1 << next_bit);
            end else begin
                length_next[u] = place_length;
            end
        end
    end

    assign length_load = next_load | next_search | place_valid;

    clock_gate u_length_gate (
        .clk       (clk),
        .enable    (length_load),
        .scan_en   (scan_en),
        .gated_clk (length_clk)
    );

    always_ff @(posedge length_clk or negedge rst_n) begin
        if (!rst_n) begin
            unit_length <= '1;
        end else begin
            unit_length <= length_next;
        end
    end

    // ==========================================================================
    // Request
    // ==========================================================================

    // A zero length means that the run cap was zero, so no row is allowed
    clock_gate u_mask_gate (
        .clk       (clk),
        .enable    (place_valid),
        .scan_en   (scan_en),
        .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_mask <= '0;
        end else begin
            request_mask <= place_mask & {16{place_length != 6'd0}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else begin
            request_valid <= place_valid;
        end
    end

    // A placement finds the map loaded: its length is not overwritten by the
    // sequence, and its first row pass reads complete rows. Checked at the
    // falling edge, out of reset.
    always_ff @(negedge clk) begin
        if (rst_n) begin
            assert (!(place_valid & (next_load | next_search)));
            assert (!(request_valid & ~map_ready));
        end
    end

    // Rows 0 to 7 first, then rows 8 to 15 in the next cycle
    if (PASSES == 1) begin : g_one_pass
        assign second_pass      = 1'b0;
        assign found_first_pass = 1'b0;
        assign upper_half       = 1'b0;
        assign last_pass        = request_valid;
    end else begin : g_two_passes
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                second_pass      <= 1'b0;
                found_first_pass <= 1'b0;
                upper_half       <= 1'b0;
            end else begin
                second_pass      <= request_valid;
                found_first_pass <= request_valid & found;
                upper_half       <= request_valid | (next_search & next_half);
            end
        end

        assign last_pass = second_pass;
    end

    // ==========================================================================
    // Fit units
    // ==========================================================================

    for (genvar u = 0; u < UNITS; u++) begin : g_unit
        if (PASSES == 1) begin : g_direct
            assign unit_used[u] = map[u];
            assign unit_mask[u] = request_mask[u] & request_valid;
        end else begin : g_halves
            assign unit_used[u] = upper_half ? map[UNITS + u] : map[u];
            assign unit_mask[u] = upper_half ? (request_mask[UNITS + u] & second_pass & ~found_first_pass) : (request_mask[u] & request_valid);
        end

        packer_fit u_fit (
            .used       (unit_used[u]),
            .length     (unit_length[u]),
            .fit_any    (fit_any[u]),
            .first_slot (first_slot[u]),
            .start_seen (start_seen[u])
        );
    end

    // ==========================================================================
    // First-fit row
    // ==========================================================================

    assign row_ok = unit_mask & fit_any & {UNITS{~full}};
    assign found  = |row_ok;

    // Lowest row wins
    always_comb begin
        for (int u = 0; u < UNITS; u++) begin
            row_sel[u] = row_ok[u] & ~|(row_ok & ((UNITS'(1) << u) - UNITS'(1)));
        end
    end

    // Row and slot of the winner
    always_comb begin
        found_row  = 4'd0;
        found_slot = 5'd0;
        for (int u = 0; u < UNITS; u++) begin
            found_row  = found_row | ({4{row_sel[u]}} & 4'(u));
            found_slot = found_slot | ({5{row_sel[u]}} & first_slot[u]);
        end
        if (PASSES == 2) begin
            found_row[3] = upper_half;
        end
    end

    // ==========================================================================
    // Spans
    // ==========================================================================

    // Every group of four rows shares one span. No row is selected in the
    // search steps and no row fits while tiles are reserved, so the spans
    // are empty then.
    for (genvar g = 0; g < UNITS / 4; g++) begin : g_group
        packer_span u_span (
            .row_ok     (row_ok[4 * g +: 4]),
            .start_seen (start_seen[4 * g +: 4]),
            .length     (unit_length[4 * g]),
            .span       (span[g])
        );
    end

    // ==========================================================================
    // Map rows
    // ==========================================================================

    // A row is clocked only when it is written, so the span needs no row
    // select in the data path
    for (genvar r = 0; r < 16; r++) begin : g_row
        localparam int HALF  = r / UNITS;
        localparam int UNIT  = r % UNITS;
        localparam int GROUP = UNIT / 4;

        assign row_write[r] = reserve_row[r] | (row_sel[UNIT] & (int'(upper_half) == HALF));
        assign row_next[r]  = (map[r] & ~{32{clear}}) | span[GROUP] | clear_slots | ({32{report_row[r]}} & report_tile);

        clock_gate u_row_gate (
            .clk       (clk),
            .enable    (row_write[r]),
            .scan_en   (scan_en),
            .gated_clk (row_clk[r])
        );

        always_ff @(posedge row_clk[r] or negedge rst_n) begin
            if (!rst_n) begin
                map[r] <= '0;
            end else begin
                map[r] <= row_next[r];
            end
        end
    end

    // ==========================================================================
    // Data-grant limit
    // ==========================================================================

    // Room left in the walk
    always_comb begin
        enabled_reports = 4'd0;
        for (int i = 0; i < 8; i++) begin
            enabled_reports = enabled_reports + 4'(snapshot_report[i * 10 + 9]);
        end
    end

    assign grant_limit = 9'd256 - 9'(enabled_reports);
    assign full        = room == 9'd0;

    clock_gate u_room_gate (
        .clk       (clk),
        .enable    (~map_ready | found),
        .scan_en   (scan_en),
        .gated_clk (room_clk)
    );

    always_ff @(posedge room_clk or negedge rst_n) begin
        if (!rst_n) begin
            room <= 9'd256;
        end else if (map_ready) begin
            room <= room - 9'd1;
        end else begin
            room <= grant_limit;
        end
    end

    // ==========================================================================
    // Result
    // ==========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_placed <= 1'b0;
        end else begin
            result_placed <= last_pass & (found | found_first_pass);
        end
    end

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (found),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_subchannel <= 4'd0;
            result_slot       <= 5'd0;
        end else begin
            result_subchannel <= found_row;
            result_slot       <= found_slot;
        end
    end

endmodule
