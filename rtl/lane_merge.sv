// ==============================================================================
// lane_merge.sv
// Walk control and in-order merge of the two lanes
// ==============================================================================

module lane_merge #(
    parameter int ROWS_PER_CYCLE = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             strobe_event,
    input  logic             map_active,
    input  logic             sched_enable,
    input  logic             profile_busy,
    input  logic [1:0]       lane_busy,
    input  logic [1:0]       lane_active,
    output logic             strobe_accepted,
    output logic             strobe_ignored,
    output logic [7:0]       map_number,
    output logic             walk_active,
    output logic             walk_done,
    output logic [8:0]       start_position,

    output logic             walk_start,
    output logic [1:0][7:0]  walk_first_step,
    output logic             walk_parity,

    input  logic [1:0]       req_valid,
    output logic [1:0]       req_ready,
    input  logic [1:0][15:0] req_bytes,
    output logic [1:0]       vrd_valid,
    output logic [1:0][15:0] vrd_bytes,

    input  logic             profile_ready,
    output logic [1:0]       term_advance,
    output logic             conv_valid,
    output logic             conv_lane,
    output logic [15:0]      conv_bytes,

    input  logic             conv_done,
    input  logic             conv_no_subchannel,
    input  logic [15:0]      conv_placed_bytes,
    input  logic [5:0]       conv_length,
    input  logic             result_placed,
    input  logic [3:0]       result_subchannel,
    input  logic [4:0]       result_slot,

    output logic             grant_valid,
    output logic [23:0]      grant_desc,
    output logic             count_refusal,
    output logic             count_no_subchannel
);

    // Merge register, converter, placement
    localparam int PLACE_CYCLES = 16 / ROWS_PER_CYCLE;
    localparam int DEPTH        = 3 + PLACE_CYCLES;

    // Lane queues
    localparam int QUEUE_ENTRIES = 4;
    localparam int POINTER_BITS  = $clog2(QUEUE_ENTRIES);
    localparam int COUNT_BITS    = $clog2(QUEUE_ENTRIES + 2);

    logic                  start_ready;
    logic                  walking;
    logic                  walking_next;
    logic [8:0]            position;
    logic [8:0]            other_position;
    logic [9:0]            remaining;
    logic                  grant_block;

    logic [1:0]            queue_empty;
    logic [1:0]            head_valid;
    logic [1:0][15:0]      head_bytes;
    logic [1:0]            head_grant;

    logic                  go;
    logic                  lead_lane;
    logic                  lead_grant;
    logic                  take_lead;
    logic                  take_other;
    logic [1:0]            take;
    logic [1:0]            take_advance;
    logic [1:0]            take_count;
    logic                  take_last;
    logic                  grant_take;
    logic                  grant_lane;
    logic [8:0]            grant_position;

    logic [15:0]           merged_bytes;
    logic [DEPTH-1:0][1:0] verdict_due;
    logic [DEPTH-2:0]      verdict_grant;
    logic [DEPTH-1:0]      verdict_last;
    logic [DEPTH-1:0][8:0] verdict_position;
    logic                  final_grant;
    logic [8:0]            final_position;

    logic                  refusal_seen;
    logic                  start_refusal;
    logic                  first_refusal;
    logic [8:0]            refusal_position;

    logic                  map_clk;
    logic                  walk_clk;
    logic [DEPTH-1:0]      verdict_clk;
    logic                  refusal_clk;
    logic                  start_clk;

    // ==========================================================================
    // Strobe acceptance
    // ==========================================================================

    // walk_start is the strobe gated by a registered ready, with no register
    // of its own, because the lanes register it at their inputs and the
    // first-grant budget has no cycle to spare.
    assign strobe_accepted = strobe_event & start_ready;
    assign strobe_ignored  = strobe_event & ~start_ready;
    assign walk_start      = strobe_accepted;
    assign walking_next    = strobe_accepted | (walking & ~walk_done);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_ready <= 1'b0;
            walking     <= 1'b0;
        end else begin
            start_ready <= sched_enable & ~|lane_busy & ~|lane_active & ~profile_busy & ~map_active & ~walking_next;
            walking     <= walking_next;
        end
    end

    assign walk_active = walking;

    // Map number, 0xFF until the first map
    clock_gate u_map_gate (
        .clk       (clk),
        .enable    (strobe_accepted),
        .scan_en   (scan_en),
        .gated_clk (map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
        if (!rst_n) begin
            map_number <= 8'hFF;
        end else begin
            map_number <= map_number + 8'd1;
        end
    end

    assign walk_parity = ~map_number[0];

    // Position p is step p / 2 of lane p % 2
    assign walk_first_step[0] = start_position[8:1] + 8'(start_position[0]);
    assign walk_first_step[1] = start_position[8:1];

    // ==========================================================================
    // Lane inputs
    // ==========================================================================

    // The lane registers req_ready at its input, so two requests can still
    // arrive after it falls. req_ready is therefore low whenever fewer than
    // three entries would be free.
    for (genvar l = 0; l < 2; l++) begin : g_lane
        logic                            push;
        logic                            pop;
        logic [COUNT_BITS-1:0]           count;
        logic [COUNT_BITS-1:0]           count_next;
        logic [POINTER_BITS-1:0]         write_pointer;
        logic [POINTER_BITS-1:0]         read_pointer;
        logic [QUEUE_ENTRIES-1:0][15:0]  entry_bytes;

        assign queue_empty[l] = count == '0;
        assign push           = req_valid[l] & ~(queue_empty[l] & take[l]);
        assign pop            = take[l] & ~queue_empty[l];
        assign count_next     = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                count         <= '0;
                write_pointer <= '0;
                read_pointer  <= '0;
                req_ready[l]  <= 1'b1;
            end else begin
                count         <= count_next;
                write_pointer <= write_pointer + POINTER_BITS'(push);
                read_pointer  <= read_pointer + POINTER_BITS'(pop);
                req_ready[l]  <= (count_next <= COUNT_BITS'(QUEUE_ENTRIES - 3));
            end
        end

        // Entries
        for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : g_entry
            logic        entry_clk;
            logic [15:0] bytes_q;

            clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (push & (write_pointer == POINTER_BITS'(e))),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    bytes_q <= '0;
                end else begin
                    bytes_q <= req_bytes[l];
                end
            end

            assign entry_bytes[e] = bytes_q;
        end

        // Head, the arriving request when empty
        assign head_valid[l] = ~queue_empty[l] | req_valid[l];
        assign head_bytes[l] = queue_empty[l] ? req_bytes[l] : entry_bytes[read_pointer];
        assign head_grant[l] = head_valid[l] & (head_bytes[l] != 16'd0);

        // A full queue must never receive a request it cannot keep. Checked
        // out of reset at the falling edge, on the values that the next
        // rising edge takes, since a reset that a random start state leaves
        // high until the first rising edge has acted by then.
        always_ff @(negedge clk) begin
            if (rst_n) begin
                assert (count_next <= COUNT_BITS'(QUEUE_ENTRIES));
            end
        end
    end

    // ==========================================================================
    // Walk order
    // ==========================================================================

    // Two positions go together unless both are grants, because the
    // converter and the packer take one grant a cycle. A two-cycle placement
    // also keeps the cycle after each grant free of grants.
    assign go             = walking & profile_ready & (remaining != 10'd0);
    assign lead_lane      = position[0];
    assign other_position = position + 9'd1;
    assign take_lead      = go & head_valid[lead_lane] & ~(head_grant[lead_lane] & grant_block);
    assign take_other     = take_lead & head_valid[~lead_lane] & (remaining != 10'd1) & ~(head_grant[~lead_lane] & (head_grant[lead_lane] | grant_block));
    assign take_count     = {1'b0, take_lead} + {1'b0, take_other};
    assign take_last      = (take_count != 2'd0) & (remaining == 10'(take_count));

    always_comb begin
        take             = 2'b00;
        take[lead_lane]  = take_lead;
        take[~lead_lane] = take_other;
    end

    assign lead_grant     = take_lead & head_grant[lead_lane];
    assign grant_take     = lead_grant | (take_other & head_grant[~lead_lane]);
    assign grant_lane     = lead_grant ? lead_lane : ~lead_lane;
    assign grant_position = lead_grant ? position : other_position;

    // A lane moves to its next terminal after step 7 of every eight
    always_comb begin
        take_advance             = 2'b00;
        take_advance[lead_lane]  = take_lead & (position[3:1] == 3'd7);
        take_advance[~lead_lane] = take_other & (other_position[3:1] == 3'd7);
    end

    clock_gate u_walk_gate (
        .clk       (clk),
        .enable    (strobe_accepted | go),
        .scan_en   (scan_en),
        .gated_clk (walk_clk)
    );

    always_ff @(posedge walk_clk or negedge rst_n) begin
        if (!rst_n) begin
            position  <= 9'd0;
            remaining <= 10'd0;
        end else if (strobe_accepted) begin
            position  <= start_position;
            remaining <= 10'd512;
        end else begin
            position  <= position + 9'(take_count);
            remaining <= remaining - 10'(take_count);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_block  <= 1'b0;
            term_advance <= 2'b00;
        end else begin
            grant_block  <= (PLACE_CYCLES == 2) & grant_take;
            term_advance <= take_advance;
        end
    end

    // ==========================================================================
    // Verdict pipe
    // ==========================================================================

    // Stage 0 is the merge register that feeds the converter. The
    // converter's result marks the grant in the last stage.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_due   <= '0;
            verdict_grant <= '0;
            verdict_last  <= '0;
        end else begin
            verdict_due   <= {verdict_due[DEPTH-2:0], take};
            verdict_grant <= {verdict_grant[DEPTH-3:0], grant_take};
            verdict_last  <= {verdict_last[DEPTH-2:0], take_last};
        end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : g_verdict_stage
        logic       load;
        logic [8:0] position_in;
        logic [8:0] position_q;

        if (i == 0) begin : g_first
            assign load        = grant_take;
            assign position_in = grant_position;
        end else begin : g_later
            assign load        = verdict_grant[i - 1];
            assign position_in = verdict_position[i - 1];
        end

        clock_gate u_verdict_gate (
            .clk       (clk),
            .enable    (load),
            .scan_en   (scan_en),
            .gated_clk (verdict_clk[i])
        );

        always_ff @(posedge verdict_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                position_q <= '0;
            end else begin
                position_q <= position_in;
            end
        end

        assign verdict_position[i] = position_q;
    end

    // Grant bytes
    always_ff @(posedge verdict_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            merged_bytes <= '0;
        end else begin
            merged_bytes <= head_bytes[grant_lane];
        end
    end

    assign conv_valid = verdict_grant[0];
    assign conv_lane  = verdict_position[0][0];
    assign conv_bytes = merged_bytes;

    // ==========================================================================
    // Verdicts and grants
    // ==========================================================================

    assign final_grant    = conv_done;
    assign final_position = verdict_position[DEPTH - 1];

    for (genvar l = 0; l < 2; l++) begin : g_verdict
        assign vrd_valid[l] = verdict_due[DEPTH - 1][l];
        assign vrd_bytes[l] = (final_grant & result_placed & (final_position[0] == 1'(l))) ? conv_placed_bytes : 16'd0;
    end

    assign grant_valid         = final_grant & result_placed;
    assign grant_desc          = {1'b0, final_position[0], final_position[8:1], result_subchannel, result_slot, 5'(conv_length - 6'd1)};
    assign count_refusal       = final_grant & ~conv_no_subchannel & ~result_placed;
    assign count_no_subchannel = final_grant & conv_no_subchannel;
    assign walk_done           = verdict_last[DEPTH - 1];

    // ==========================================================================
    // Start position
    // ==========================================================================

    // First position refused for want of room. A request refused with CAP 0
    // (its length is 0) is refused wherever the walk starts, so it leaves the
    // start position alone.
    assign start_refusal = count_refusal & (conv_length != 6'd0);
    assign first_refusal = start_refusal & ~refusal_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refusal_seen <= 1'b0;
        end else begin
            refusal_seen <= ~strobe_accepted & (refusal_seen | start_refusal);
        end
    end

    clock_gate u_refusal_gate (
        .clk       (clk),
        .enable    (first_refusal),
        .scan_en   (scan_en),
        .gated_clk (refusal_clk)
    );

    always_ff @(posedge refusal_clk or negedge rst_n) begin
        if (!rst_n) begin
            refusal_position <= '0;
        end else begin
            refusal_position <= final_position;
        end
    end

    clock_gate u_start_gate (
        .clk       (clk),
        .enable    (walk_done & (refusal_seen | start_refusal)),
        .scan_en   (scan_en),
        .gated_clk (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_position <= '0;
        end else if (refusal_seen) begin
            start_position <= refusal_position;
        end else begin
            start_position <= final_position;
        end
    end

endmodule
