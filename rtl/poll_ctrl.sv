// ==============================================================================
// poll_ctrl.sv
// Silence counts and report-opportunity assignment
// ==============================================================================

module poll_ctrl (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        strobe_accepted,
    input  logic [79:0] report_slots,
    input  logic        swap,
    input  logic        heard_valid,
    input  logic [5:0]  heard_terminal,
    input  logic        interval_write,
    input  logic [5:0]  interval_terminal,
    input  logic [3:0]  interval_value,
    input  logic        walk_done,
    output logic        opportunity_valid,
    output logic [23:0] opportunity_desc,
    output logic        opportunities_done,
    output logic        count_poll
);

    logic [79:0] slots;
    logic        slots_clk;
    logic [63:0] heard;
    logic [3:0]  silence  [64];
    logic [3:0]  interval [64];
    logic        scan_active;
    logic [5:0]  scan_step;
    logic [5:0]  scan_terminal;
    logic [5:0]  poll_pointer;
    logic [7:0]  free_slots;
    logic [7:0]  free_lowest;
    logic [7:0]  free_after;
    logic [7:0]  assigned;
    logic [7:0]  assigned_lowest;
    logic [2:0]  assigned_index;
    logic [5:0]  slot_terminal [8];
    logic [3:0]  current_silence;
    logic [3:0]  current_interval;
    logic        eligible;
    logic        take;
    logic        scan_end;
    logic        list_ready;
    logic        emit_pending;
    logic        emit;
    logic        emit_end;
    logic        desc_clk;
    logic        scan_clk;
    logic        pointer_clk;
    logic        assigned_clk;

    // ------------------------------------------------------------------------
    // Report slots of the walk
    // ------------------------------------------------------------------------

    clock_gate u_slots_gate (
        .clk       (clk),
        .enable    (strobe_accepted),
        .scan_en   (scan_en),
        .gated_clk (slots_clk)
    );

    always_ff @(posedge slots_clk or negedge rst_n) begin
        if (!rst_n) begin
            slots <= 80'd0;
        end else begin
            slots <= report_slots;
        end
    end

    // ------------------------------------------------------------------------
    // Per-terminal state
    // ------------------------------------------------------------------------

    assign current_silence  = silence[scan_terminal];
    assign current_interval = interval[scan_terminal];
    assign eligible         = (current_interval != 4'd0) & (current_silence >= current_interval);
    assign free_lowest      = free_slots & (~free_slots + 8'd1);
    assign take             = scan_active & eligible & (free_slots != 8'd0);
    assign free_after       = take ? (free_slots & ~free_lowest) : free_slots;

    for (genvar t = 0; t < 64; t++) begin : g_terminal
        logic       interval_clk;
        logic       silence_clk;
        logic       cleared;
        logic [3:0] interval_value_held;
        logic [3:0] silence_value;

        clock_gate u_interval_gate (
            .clk       (clk),
            .enable    (interval_write & (interval_terminal == t[5:0])),
            .scan_en   (scan_en),
            .gated_clk (interval_clk)
        );

        always_ff @(posedge interval_clk or negedge rst_n) begin
            if (!rst_n) begin
                interval_value_held <= 4'd0;
            end else begin
                interval_value_held <= interval_value;
            end
        end

        assign interval[t] = interval_value_held;

        // Silence count
        // At the map start every count grows or restarts, and during the
        // scan an assigned terminal's count returns to 0.
        assign cleared = take & (scan_terminal == t[5:0]);

        clock_gate u_silence_gate (
            .clk       (clk),
            .enable    (swap | cleared),
            .scan_en   (scan_en),
            .gated_clk (silence_clk)
        );

        always_ff @(posedge silence_clk or negedge rst_n) begin
            if (!rst_n) begin
                silence_value <= 4'd0;
            end else if (cleared || (swap && heard[t])) begin
                silence_value <= 4'd0;
            end else if (silence_value != 4'd15) begin
                silence_value <= silence_value + 4'd1;
            end
        end

        assign silence[t] = silence_value;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                heard[t] <= 1'b0;
            end else begin
                heard[t] <= (heard[t] & ~swap) | (heard_valid & (heard_terminal == t[5:0]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assignment scan
    // ------------------------------------------------------------------------

    // Terminals are visited once each in round-robin order from the poll
    // pointer, and each eligible one takes the lowest free report slot. The
    // pointer follows the last terminal assigned.
    assign scan_end = scan_active & ((scan_step == 6'd63) | (free_after == 8'd0));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_active <= 1'b0;
            list_ready  <= 1'b0;
            count_poll  <= 1'b0;
        end else begin
            scan_active <= swap | (scan_active & ~scan_end);
            list_ready  <= ~swap & (scan_end | (list_ready & ~emit_end));
            count_poll  <= take;
        end
    end

    clock_gate u_scan_gate (
        .clk       (clk),
        .enable    (swap | scan_active),
        .scan_en   (scan_en),
        .gated_clk (scan_clk)
    );

    always_ff @(posedge scan_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_step     <= 6'd0;
            scan_terminal <= 6'd0;
            free_slots    <= 8'd0;
        end else if (swap) begin
            scan_step     <= 6'd0;
            scan_terminal <= poll_pointer;
            for (int k = 0; k < 8; k++) begin
                free_slots[k] <= slots[k * 10 + 9];
            end
        end else begin
            scan_step     <= scan_step + 6'd1;
            scan_terminal <= scan_terminal + 6'd1;
            free_slots    <= free_after;
        end
    end

    clock_gate u_pointer_gate (
        .clk       (clk),
        .enable    (take),
        .scan_en   (scan_en),
        .gated_clk (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            poll_pointer <= 6'd0;
        end else begin
            poll_pointer <= scan_terminal + 6'd1;
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_slot
        logic       terminal_clk;
        logic [5:0] terminal_value;

        clock_gate u_terminal_gate (
            .clk       (clk),
            .enable    (take & free_lowest[k]),
            .scan_en   (scan_en),
            .gated_clk (terminal_clk)
        );

        always_ff @(posedge terminal_clk or negedge rst_n) begin
            if (!rst_n) begin
                terminal_value <= 6'd0;
            end else begin
                terminal_value <= scan_terminal;
            end
        end

        assign slot_terminal[k] = terminal_value;
    end

    // ------------------------------------------------------------------------
    // Report opportunities after the walk
    // ------------------------------------------------------------------------

    assign emit            = emit_pending & list_ready;
    assign emit_end        = emit & (assigned == 8'd0);
    assign assigned_lowest = assigned & (~assigned + 8'd1);

    always_comb begin
        assigned_index = 3'd0;
        for (int k = 7; k >= 0; k--) begin
            if (assigned[k]) begin
                assigned_index = k[2:0];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_pending       <= 1'b0;
            opportunity_valid  <= 1'b0;
            opportunities_done <= 1'b0;
        end else begin
            emit_pending       <= walk_done | (emit_pending & ~emit_end);
            opportunity_valid  <= emit & (assigned != 8'd0);
            opportunities_done <= emit_end;
        end
    end

    clock_gate u_assigned_gate (
        .clk       (clk),
        .enable    (swap | take | emit),
        .scan_en   (scan_en),
        .gated_clk (assigned_clk)
    );

    always_ff @(posedge assigned_clk or negedge rst_n) begin
        if (!rst_n) begin
            assigned <= 8'd0;
        end else if (swap) begin
            assigned <= 8'd0;
        end else if (take) begin
            assigned <= assigned | free_lowest;
        end else begin
            assigned <= assigned & ~assigned_lowest;
        end
    end

    clock_gate u_desc_gate (
        .clk       (clk),
        .enable    (emit & (assigned != 8'd0)),
        .scan_en   (scan_en),
        .gated_clk (desc_clk)
    );

    always_ff @(posedge desc_clk or negedge rst_n) begin
        if (!rst_n) begin
            opportunity_desc <= 24'd0;
        end else begin
            opportunity_desc <= {2'b10,
                                 slot_terminal[assigned_index],
                                 2'b00,
                                 slots[assigned_index * 10 + 5 +: 4],
                                 slots[assigned_index * 10 +: 5],
                                 5'd0};
        end
    end

endmodule
