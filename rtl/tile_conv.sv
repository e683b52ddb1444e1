// ==============================================================================
// tile_conv.sv
// Profile memory, read-ahead and bytes-to-tiles conversion
// ==============================================================================

module tile_conv #(
    parameter int ROWS_PER_CYCLE = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             init_request,
    input  logic [63:0]      default_profile,
    output logic             profile_busy,

    input  logic             pcfg_valid,
    output logic             pcfg_ready,
    input  logic             pcfg_write,
    input  logic [5:0]       pcfg_index,
    input  logic [63:0]      pcfg_wdata,
    output logic             pcfg_rvalid,
    output logic [63:0]      pcfg_rdata,

    output logic             poll_interval_write,
    output logic [5:0]       poll_interval_terminal,
    output logic [3:0]       poll_interval_value,

    input  logic             walk_start,
    input  logic             walk_active,
    input  logic [1:0][7:0]  walk_first_step,
    input  logic [1:0]       term_advance,
    output logic             profile_ready,

    input  logic             conv_valid,
    input  logic             conv_lane,
    input  logic [15:0]      conv_bytes,
    input  logic [15:0][5:0] row_runs,

    output logic             place_valid,
    output logic [15:0]      place_mask,
    output logic [5:0]       place_length,

    output logic             conv_done,
    output logic             conv_no_subchannel,
    output logic [15:0]      conv_placed_bytes,
    output logic [5:0]       conv_length
);

    localparam int PLACE_CYCLES = 16 / ROWS_PER_CYCLE;

    // SUBCHANNELS, RECIPROCAL, BYTES_PER_TILE
    localparam int FIELD_BITS = 42;

    typedef enum logic [1:0] {
        READ_NONE    = 2'd0,
        READ_ACCESS  = 2'd1,
        READ_CURRENT = 2'd2,
        READ_NEXT    = 2'd3
    } read_kind_t;

    // Sweep, read-ahead, memory port
    logic                        sweep_active;
    logic                        sweep_pending;
    logic [5:0]                  sweep_index;
    logic                        idle;
    logic                        sweep_start;
    logic [1:0][4:0]             terminal;
    logic [1:0]                  ahead_more;
    logic [1:0]                  pending_current;
    logic [1:0]                  pending_next;
    logic                        ahead_read;
    logic                        ahead_lane;
    logic                        ahead_next;
    logic [4:0]                  ahead_terminal;
    logic                        access;
    read_kind_t                  issue_kind;
    logic                        issue_lane;
    logic                        issue_held;
    logic                        in_flight;
    logic [1:0]                  current_held;
    logic [1:0]                  next_held;
    logic [1:0]                  current_move;
    logic [1:0]                  pending_current_held;
    logic [1:0]                  pending_next_held;
    logic [4:0]                  word_1;
    logic [4:0]                  word_2;
    logic                        held_1;
    logic                        written_1;
    logic                        ram_written;
    logic                        landing_fresh;
    logic                        hold_clk;
    read_kind_t                  kind_1;
    read_kind_t                  kind_2;
    logic                        lane_1;
    logic                        lane_2;
    logic                        ready_seen;
    logic                        ram_enable;
    logic                        ram_write;
    logic [5:0]                  ram_address;
    logic [63:0]                 ram_wdata;
    logic [63:0]                 ram_rdata;
    logic [FIELD_BITS-1:0]       read_fields;
    logic [1:0][FIELD_BITS-1:0]  current_profile;

    // Stage 1
    logic [FIELD_BITS-1:0]       profile;
    logic [8:0]                  bytes_per_tile;
    logic [16:0]                 reciprocal;
    logic [15:0]                 subchannels;
    logic [32:0]                 product;
    logic [5:0]                  run_cap;
    logic                        s1_valid;
    logic [15:0]                 s1_bytes;
    logic [8:0]                  s1_bytes_per_tile;
    logic [15:0]                 s1_subchannels;
    logic                        s1_estimate_big;
    logic [4:0]                  s1_estimate;
    logic [5:0]                  s1_cap;
    logic                        s1_no_subchannel;

    // Stage 2
    logic [13:0]                 estimate_bytes;
    logic                        estimate_short;
    logic [5:0]                  tiles;
    logic [5:0]                  length;
    logic                        s2_valid;
    logic [15:0]                 s2_bytes;
    logic [8:0]                  s2_bytes_per_tile;
    logic [5:0]                  s2_length;
    logic                        s2_no_subchannel;

    // Stage 3
    logic [14:0]                 length_bytes;
    logic [15:0]                 placed_bytes;
    logic [PLACE_CYCLES-1:0]       s3_valid;
    logic [PLACE_CYCLES-1:0]       s3_no_subchannel;
    logic [PLACE_CYCLES-1:0][15:0] s3_placed_bytes;
    logic [PLACE_CYCLES-1:0][5:0]  s3_length;

    logic                        sweep_clk;
    logic [1:0]                  terminal_clk;
    logic [1:0]                  current_clk;
    logic [1:0]                  next_clk;
    logic                        s1_clk;
    logic                        s2_clk;
    logic [PLACE_CYCLES-1:0]     s3_clk;

    // ==========================================================================
    // Initialization sweep
    // ==========================================================================

    // A sweep asked for during a walk waits for its end
    assign idle        = ~walk_active & ~walk_start & ~|pending_current & ~|pending_next;
    assign sweep_start = sweep_pending & idle;

    clock_gate u_sweep_gate (
        .clk       (clk),
        .enable    (sweep_active | sweep_start),
        .scan_en   (scan_en),
        .gated_clk (sweep_clk)
    );

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_index <= 6'd0;
        end else if (sweep_start) begin
            sweep_index <= 6'd0;
        end else begin
            sweep_index <= sweep_index + 6'd1;
        end
    end

    // The reset leaves the sweep pending rather than running, so the macro
    // is not written in every cycle of a held reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active  <= 1'b0;
            sweep_pending <= 1'b1;
        end else begin
            sweep_active  <= sweep_start | (sweep_active & (sweep_index != 6'd63));
            sweep_pending <= init_request | (sweep_pending & ~idle);
        end
    end

    assign profile_busy = sweep_active | sweep_pending;

    // ==========================================================================
    // Read-ahead
    // ==========================================================================

    // Current and next terminal per lane
    always_comb begin
        ahead_read = 1'b1;
        ahead_lane = 1'b0;
        ahead_next = 1'b0;
        if (pending_current[0]) begin
            ahead_lane = 1'b0;
        end else if (pending_current[1]) begin
            ahead_lane = 1'b1;
        end else if (pending_next[0]) begin
            ahead_lane = 1'b0;
            ahead_next = 1'b1;
        end else if (pending_next[1]) begin
            ahead_lane = 1'b1;
            ahead_next = 1'b1;
        end else begin
            ahead_read = 1'b0;
        end
    end

    assign ahead_terminal = terminal[ahead_lane] + 5'(ahead_next);

    // The walk start reads the first terminal of lane 0 in its own cycle and
    // leaves the other three reads pending. A read of a word that the lane's
    // profile registers already hold, as the macro has it, keeps its slot,
    // so that profile_ready and the walk's timing do not change, but leaves
    // the macro idle: a held slot.
    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_current_held <= 2'b00;
            pending_next_held    <= 2'b00;
        end else if (walk_start) begin
            pending_current_held <= current_held;
            pending_next_held    <= next_held;
        end else begin
            for (int l = 0; l < 2; l++) begin
                pending_current_held[l] <= pending_current_held[l] & ~((issue_kind == READ_CURRENT) & (issue_lane == 1'(l)));
                pending_next_held[l]    <= pending_next_held[l] & ~((issue_kind == READ_NEXT) & (issue_lane == 1'(l)));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_current <= 2'b00;
            pending_next    <= 2'b00;
        end else if (walk_start) begin
            pending_current <= 2'b10;
            pending_next    <= 2'b11;
        end else begin
            for (int l = 0; l < 2; l++) begin
                pending_current[l] <= pending_current[l] & ~((issue_kind == READ_CURRENT) & (issue_lane == 1'(l)));
                pending_next[l]    <= (term_advance[l] & ahead_more[l]) | (pending_next[l] & ~((issue_kind == READ_NEXT) & (issue_lane == 1'(l))));
            end
        end
    end

    // Current terminal within the lane, and the read-aheads still needed. A
    // lane's 256 steps cover 32 terminals when the walk starts at a terminal
    // boundary and 33 otherwise, so no terminal is read past the last one.
    for (genvar l = 0; l < 2; l++) begin : g_terminal
        logic [4:0] terminal_q;
        logic [4:0] ahead_left;

        clock_gate u_terminal_gate (
            .clk       (clk),
            .enable    (walk_start | term_advance[l]),
            .scan_en   (scan_en),
            .gated_clk (terminal_clk[l])
        );

        always_ff @(posedge terminal_clk[l] or negedge rst_n) begin
            if (!rst_n) begin
                terminal_q <= 5'd0;
                ahead_left <= 5'd0;
            end else if (walk_start) begin
                terminal_q <= walk_first_step[l][7:3];
                ahead_left <= (walk_first_step[l][2:0] == 3'd0) ? 5'd30 : 5'd31;
            end else begin
                terminal_q <= terminal_q + 5'd1;
                ahead_left <= ahead_left - 5'(ahead_more[l]);
            end
        end

        assign terminal[l]   = terminal_q;
        assign ahead_more[l] = ahead_left != 5'd0;
    end

    // Walk-start reads landed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_seen <= 1'b0;
        end else begin
            ready_seen <= ~walk_start & profile_ready;
        end
    end

    assign profile_ready = ready_seen | (~|pending_current & ~|pending_next & ~held_1 & ((kind_1 == READ_NONE) | (kind_1 == READ_ACCESS)));

    // ==========================================================================
    // Memory port
    // ==========================================================================

    assign pcfg_ready = idle & ~sweep_active & ~sweep_pending;
    assign access     = pcfg_valid & pcfg_ready;

    always_comb begin
        ram_enable  = 1'b1;
        ram_write   = 1'b0;
        ram_address = pcfg_index;
        ram_wdata   = pcfg_wdata;
        issue_kind  = READ_NONE;
        issue_lane  = 1'b0;
        issue_held  = 1'b0;
        if (sweep_active) begin
            ram_write   = 1'b1;
            ram_address = sweep_index;
            ram_wdata   = default_profile;
        end else if (walk_start) begin
            ram_address = {1'b0, walk_first_step[0][7:3]};
            issue_kind  = READ_CURRENT;
            issue_held  = current_held[0];
            ram_enable  = ~issue_held;
        end else if (ahead_read) begin
            ram_address = {ahead_lane, ahead_terminal};
            issue_kind  = ahead_next ? READ_NEXT : READ_CURRENT;
            issue_lane  = ahead_lane;
            issue_held  = ahead_next ? pending_next_held[ahead_lane] : pending_current_held[ahead_lane];
            ram_enable  = ~issue_held;
        end else if (access) begin
            ram_write   = pcfg_write;
            issue_kind  = pcfg_write ? READ_NONE : READ_ACCESS;
        end else begin
            ram_enable  = 1'b0;
        end
    end

    sram_1p_64x64 u_profile_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (ram_enable),
        .write   (ram_write),
        .address (ram_address),
        .wdata   (ram_wdata),
        .mask    ({64{1'b1}}),
        .rdata   (ram_rdata)
    );

    // Poll interval copy
    assign poll_interval_write    = ram_enable & ram_write;
    assign poll_interval_terminal = ram_address;
    assign poll_interval_value    = ram_wdata[59:56];

    assign ram_written = ram_enable & ram_write;

    // Read tags, two cycles. A held slot goes down as no read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kind_1 <= READ_NONE;
            kind_2 <= READ_NONE;
            lane_1 <= 1'b0;
            lane_2 <= 1'b0;
        end else begin
            kind_1 <= issue_held ? READ_NONE : issue_kind;
            kind_2 <= kind_1;
            lane_1 <= issue_lane;
            lane_2 <= lane_1;
        end
    end

    // Only registers with no profile read in flight are looked at
    assign in_flight = (kind_1 == READ_CURRENT) | (kind_1 == READ_NEXT) |
                       (kind_2 == READ_CURRENT) | (kind_2 == READ_NEXT);

    // The hold's own registers are clocked only around walk starts, terminal
    // reads, advances and writes, because clocking them in every cycle would
    // cost far more than the reads they save.
    clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (walk_start | ahead_read | ram_written | (|term_advance) | in_flight | held_1 | written_1),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    // Terminal of each read in flight. held_1 keeps profile_ready where a
    // held slot's read would have put it. written_1 marks a write in the
    // cycle after a read, whose data then lands stale.
    always_ff @(posedge hold_clk or negedge rst_n) begin
        if (!rst_n) begin
            word_1    <= 5'd0;
            word_2    <= 5'd0;
            held_1    <= 1'b0;
            written_1 <= 1'b0;
        end else begin
            word_1    <= ram_address[4:0];
            word_2    <= word_1;
            held_1    <= issue_held;
            written_1 <= ram_written;
        end
    end

    assign landing_fresh = ~written_1 & ~ram_written;

    assign pcfg_rvalid = kind_2 == READ_ACCESS;
    assign pcfg_rdata  = ram_rdata;

    // ==========================================================================
    // Profiles in flip-flops
    // ==========================================================================

    assign read_fields = {ram_rdata[55:40], ram_rdata[32:16], ram_rdata[8:0]};

    for (genvar l = 0; l < 2; l++) begin : g_profile
        logic [FIELD_BITS-1:0] current_q;
        logic [FIELD_BITS-1:0] next_q;
        logic                  landing_current;
        logic                  landing_next;
        logic                  move;
        logic [4:0]            current_word;
        logic [4:0]            next_word;
        logic                  current_fresh;
        logic                  next_fresh;
        logic [4:0]            first_terminal;

        // Which terminal each profile register holds, and whether the macro
        // still has the same word there (no write or sweep since the read).
        // The words follow the registers' own loads.
        assign landing_current = (kind_2 == READ_CURRENT) & (lane_2 == 1'(l));
        assign landing_next    = (kind_2 == READ_NEXT) & (lane_2 == 1'(l));
        assign move            = walk_start & current_move[l];

        always_ff @(posedge hold_clk or negedge rst_n) begin
            if (!rst_n) begin
                current_fresh <= 1'b0;
            end else if (term_advance[l] | move) begin
                current_fresh <= next_fresh & ~(ram_written & (ram_address == {1'(l), next_word}));
            end else if (landing_current) begin
                current_fresh <= landing_fresh;
            end else if (ram_written & (ram_address == {1'(l), current_word})) begin
                current_fresh <= 1'b0;
            end
        end

        always_ff @(posedge hold_clk or negedge rst_n) begin
            if (!rst_n) begin
                next_fresh <= 1'b0;
            end else if (landing_next) begin
                next_fresh <= landing_fresh;
            end else if (ram_written & (ram_address == {1'(l), next_word})) begin
                next_fresh <= 1'b0;
            end
        end

        // At the walk start: the first terminal's word is in current_q, or
        // in next_q and moved to current_q at the strobe's edge; the second
        // terminal's word is in next_q.
        assign first_terminal  = walk_first_step[l][7:3];
        assign current_held[l] = ~in_flight & ((current_fresh & (current_word == first_terminal)) |
                                               (next_fresh & (next_word == first_terminal)));
        assign current_move[l] = ~in_flight & ~(current_fresh & (current_word == first_terminal)) &
                                 next_fresh & (next_word == first_terminal);
        assign next_held[l]    = ~in_flight & next_fresh & (next_word == first_terminal + 5'd1);

        clock_gate u_current_gate (
            .clk       (clk),
            .enable    (term_advance[l] | move | landing_current),
            .scan_en   (scan_en),
            .gated_clk (current_clk[l])
        );

        clock_gate u_next_gate (
            .clk       (clk),
            .enable    (landing_next),
            .scan_en   (scan_en),
            .gated_clk (next_clk[l])
        );

        always_ff @(posedge current_clk[l] or negedge rst_n) begin
            if (!rst_n) begin
                current_q    <= '0;
                current_word <= 5'd0;
            end else if (term_advance[l] | move) begin
                current_q    <= next_q;
                current_word <= next_word;
            end else begin
                current_q    <= read_fields;
                current_word <= word_2;
            end
        end

        always_ff @(posedge next_clk[l] or negedge rst_n) begin
            if (!rst_n) begin
                next_q    <= '0;
                next_word <= 5'd0;
            end else begin
                next_q    <= read_fields;
                next_word <= word_2;
            end
        end

        assign current_profile[l] = current_q;
    end

    // ==========================================================================
    // Stage 1: estimate and run cap
    // ==========================================================================

    assign profile        = current_profile[conv_lane];
    assign bytes_per_tile = profile[8:0];
    assign reciprocal     = profile[25:9];
    assign subchannels    = profile[41:26];

    // floor(G * RECIPROCAL / 65536) is ceil(G / BYTES_PER_TILE) or one less,
    // because RECIPROCAL exceeds 65536 / BYTES_PER_TILE by less than one and
    // G is below 65536. Only estimates up to 32 matter.
    assign product = conv_bytes * reciprocal;

    // Run cap over allowed rows
    always_comb begin
        logic [15:0][5:0] level_16;
        logic [7:0][5:0]  level_8;
        logic [3:0][5:0]  level_4;
        logic [1:0][5:0]  level_2;

        for (int r = 0; r < 16; r++) begin
            level_16[r] = subchannels[r] ? row_runs[r] : 6'd0;
        end
        for (int i = 0; i < 8; i++) begin
            level_8[i] = (level_16[2 * i] > level_16[2 * i + 1]) ? level_16[2 * i] : level_16[2 * i + 1];
        end
        for (int i = 0; i < 4; i++) begin
            level_4[i] = (level_8[2 * i] > level_8[2 * i + 1]) ? level_8[2 * i] : level_8[2 * i + 1];
        end
        for (int i = 0; i < 2; i++) begin
            level_2[i] = (level_4[2 * i] > level_4[2 * i + 1]) ? level_4[2 * i] : level_4[2 * i + 1];
        end
        run_cap = (level_2[0] > level_2[1]) ? level_2[0] : level_2[1];
    end

    clock_gate u_s1_gate (
        .clk       (clk),
        .enable    (conv_valid),
        .scan_en   (scan_en),
        .gated_clk (s1_clk)
    );

    always_ff @(posedge s1_clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_bytes          <= '0;
            s1_bytes_per_tile <= '0;
            s1_subchannels    <= '0;
            s1_estimate_big   <= 1'b0;
            s1_estimate       <= '0;
            s1_cap            <= '0;
            s1_no_subchannel  <= 1'b0;
        end else begin
            s1_bytes          <= conv_bytes;
            s1_bytes_per_tile <= bytes_per_tile;
            s1_subchannels    <= subchannels;
            s1_estimate_big   <= |product[32:21];
            s1_estimate       <= product[20:16];
            s1_cap            <= run_cap;
            s1_no_subchannel  <= (bytes_per_tile == 9'd0) | (subchannels == 16'd0);
        end
    end

    // ==========================================================================
    // Stage 2: exact tiles, capped
    // ==========================================================================

    // An estimate of 32 or more is at least the cap
    assign estimate_bytes = s1_estimate * s1_bytes_per_tile;
    assign estimate_short = {2'b00, estimate_bytes} < s1_bytes;
    assign tiles          = {1'b0, s1_estimate} + 6'(estimate_short);
    assign length         = (s1_estimate_big | (tiles > s1_cap)) ? s1_cap : tiles;

    // Request to the packer
    assign place_valid  = s1_valid & ~s1_no_subchannel;
    assign place_mask   = s1_subchannels;
    assign place_length = length;

    clock_gate u_s2_gate (
        .clk       (clk),
        .enable    (s1_valid),
        .scan_en   (scan_en),
        .gated_clk (s2_clk)
    );

    always_ff @(posedge s2_clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_bytes          <= '0;
            s2_bytes_per_tile <= '0;
            s2_length         <= '0;
            s2_no_subchannel  <= 1'b0;
        end else begin
            s2_bytes          <= s1_bytes;
            s2_bytes_per_tile <= s1_bytes_per_tile;
            s2_length         <= length;
            s2_no_subchannel  <= s1_no_subchannel;
        end
    end

    // ==========================================================================
    // Stage 3: placed bytes, beside the placement
    // ==========================================================================

    assign length_bytes = s2_length * s2_bytes_per_tile;
    assign placed_bytes = ({1'b0, length_bytes} < s2_bytes) ? {1'b0, length_bytes} : s2_bytes;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= '0;
        end else begin
            s1_valid <= conv_valid;
            s2_valid <= s1_valid;
            s3_valid <= PLACE_CYCLES'({s3_valid, s2_valid});
        end
    end

    // Extra stage for two-cycle placement
    for (genvar i = 0; i < PLACE_CYCLES; i++) begin : g_s3
        logic        load;
        logic        no_subchannel_in;
        logic [15:0] placed_bytes_in;
        logic [5:0]  length_in;

        if (i == 0) begin : g_first
            assign load             = s2_valid;
            assign no_subchannel_in = s2_no_subchannel;
            assign placed_bytes_in  = placed_bytes;
            assign length_in        = s2_length;
        end else begin : g_later
            assign load             = s3_valid[i - 1];
            assign no_subchannel_in = s3_no_subchannel[i - 1];
            assign placed_bytes_in  = s3_placed_bytes[i - 1];
            assign length_in        = s3_length[i - 1];
        end

        clock_gate u_s3_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (s3_clk[i])
        );

        always_ff @(posedge s3_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                s3_no_subchannel[i] <= 1'b0;
                s3_placed_bytes[i]  <= '0;
                s3_length[i]        <= '0;
            end else begin
                s3_no_subchannel[i] <= no_subchannel_in;
                s3_placed_bytes[i]  <= placed_bytes_in;
                s3_length[i]        <= length_in;
            end
        end
    end

    assign conv_done          = s3_valid[PLACE_CYCLES - 1];
    assign conv_no_subchannel = s3_no_subchannel[PLACE_CYCLES - 1];
    assign conv_placed_bytes  = s3_placed_bytes[PLACE_CYCLES - 1];
    assign conv_length        = s3_length[PLACE_CYCLES - 1];

endmodule
