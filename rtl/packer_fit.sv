// ==============================================================================
// packer_fit.sv
// First free run of a given length in one map row
// ==============================================================================

module packer_fit (
    input  logic [31:0] used,
    input  logic [5:0]  length,
    output logic        fit_any,
    output logic [4:0]  first_slot,
    output logic [31:0] start_seen
);

    logic [5:0][31:0] window;
    logic [5:0][31:0] fit_low;
    logic [5:1]       tail_empty;
    logic [5:0][31:0] seen;
    logic [4:0]       slot_bits;

    // ==========================================================================
    // Free windows, doubling in size
    // ==========================================================================

    assign window[0] = ~used;

    for (genvar k = 1; k < 6; k++) begin : g_window
        for (genvar s = 0; s < 32; s++) begin : g_slot
            if (s + (1 << (k - 1)) < 32) begin : g_inside
                assign window[k][s] = window[k - 1][s] & window[k - 1][s + (1 << (k - 1))];
            end else begin : g_outside
                assign window[k][s] = 1'b0;
            end
        end
    end

    // ==========================================================================
    // Fit per length bit
    // ==========================================================================

    // fit_low[k][s] is set when slots s to s + (length mod 2^(k+1)) - 1 are
    // free. The block of bit k goes first and the rest follows at a fixed
    // offset, so no stage shifts by an encoded amount. A rest that starts at
    // slot 32 is empty only when the lower length bits are zero.
    for (genvar k = 1; k < 6; k++) begin : g_tail
        assign tail_empty[k] = (length & 6'((1 << k) - 1)) == 6'd0;
    end

    assign fit_low[0] = window[0] | {32{~length[0]}};

    for (genvar k = 1; k < 6; k++) begin : g_fit
        for (genvar s = 0; s < 32; s++) begin : g_slot
            if (s + (1 << k) < 32) begin : g_inside
                assign fit_low[k][s] = length[k] ? (window[k][s] & fit_low[k - 1][s + (1 << k)]) : fit_low[k - 1][s];
            end else if (s + (1 << k) == 32) begin : g_edge
                assign fit_low[k][s] = length[k] ? (window[k][s] & tail_empty[k]) : fit_low[k - 1][s];
            end else begin : g_outside
                assign fit_low[k][s] = ~length[k] & fit_low[k - 1][s];
            end
        end
    end

    // ==========================================================================
    // Fits at or below each slot
    // ==========================================================================

    assign seen[0] = fit_low[5];

    for (genvar d = 1; d < 6; d++) begin : g_seen
        for (genvar i = 0; i < 32; i++) begin : g_slot
            if (i >= (1 << (d - 1))) begin : g_merge
                assign seen[d][i] = seen[d - 1][i] | seen[d - 1][i - (1 << (d - 1))];
            end else begin : g_pass
                assign seen[d][i] = seen[d - 1][i];
            end
        end
    end

    assign start_seen = seen[5];
    assign fit_any    = seen[5][31];

    // ==========================================================================
    // First slot
    // ==========================================================================

    // Thermometer to binary
    always_comb begin
        slot_bits = 5'd0;
        for (int k = 4; k >= 0; k--) begin
            slot_bits[k] = ~seen[5][slot_bits | 5'((1 << k) - 1)];
        end
    end

    assign first_slot = slot_bits;

endmodule
