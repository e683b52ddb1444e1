// ==============================================================================
// lane_inflight.sv
// Sixteen-slot table of walk steps awaiting write-back
// ==============================================================================

module lane_inflight (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        allocate,
    input  logic [3:0]  allocate_slot,
    input  logic        result_write,
    input  logic [3:0]  result_slot,
    input  logic [15:0] result_effective,
    input  logic [15:0] result_deficit,
    input  logic [15:0] result_tokens,
    input  logic [15:0] result_grant,
    input  logic        placed_write,
    input  logic [3:0]  placed_slot,
    input  logic [13:0] placed_bytes,
    input  logic        report_mark,
    input  logic [3:0]  report_slot,
    input  logic [3:0]  grant_slot,
    output logic [15:0] grant,
    input  logic [3:0]  verdict_slot,
    output logic [15:0] verdict_deficit,
    output logic [15:0] verdict_tokens,
    input  logic [3:0]  writeback_slot,
    output logic [15:0] writeback_effective,
    output logic [13:0] writeback_placed,
    output logic        writeback_reported
);

    logic [15:0] effective_table [16];
    logic [15:0] deficit_table   [16];
    logic [15:0] tokens_table    [16];
    logic [15:0] grant_table     [16];
    logic [13:0] placed_table    [16];
    logic [15:0] reported;

    // ==========================================================================
    // Slots
    // ==========================================================================

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        logic        result_clk;
        logic        placed_clk;
        logic [15:0] effective_value;
        logic [15:0] deficit_value;
        logic [15:0] tokens_value;
        logic [15:0] grant_value;
        logic [13:0] placed_value;

        // Step result
        clock_gate u_result_gate (
            .clk       (clk),
            .enable    (result_write & (result_slot == slot)),
            .scan_en   (scan_en),
            .gated_clk (result_clk)
        );

        always_ff @(posedge result_clk) begin
            effective_value <= result_effective;
            deficit_value   <= result_deficit;
            tokens_value    <= result_tokens;
            grant_value     <= result_grant;
        end

        // Placed bytes
        clock_gate u_placed_gate (
            .clk       (clk),
            .enable    (placed_write & (placed_slot == slot)),
            .scan_en   (scan_en),
            .gated_clk (placed_clk)
        );

        always_ff @(posedge placed_clk) begin
            placed_value <= placed_bytes;
        end

        assign effective_table[slot] = effective_value;
        assign deficit_table[slot]   = deficit_value;
        assign tokens_table[slot]    = tokens_value;
        assign grant_table[slot]     = grant_value;
        assign placed_table[slot]    = placed_value;
    end

    // Report marks. A slot is cleared when its read is issued, and marked
    // when a report writes its queue before the write-back.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reported <= '0;
        end else begin
            if (allocate) begin
                reported[allocate_slot] <= 1'b0;
            end
            if (report_mark) begin
                reported[report_slot] <= 1'b1;
            end
        end
    end

    // ==========================================================================
    // Read ports
    // ==========================================================================

    assign grant               = grant_table[grant_slot];
    assign verdict_deficit     = deficit_table[verdict_slot];
    assign verdict_tokens      = tokens_table[verdict_slot];
    assign writeback_effective = effective_table[writeback_slot];
    assign writeback_placed    = placed_table[writeback_slot];
    assign writeback_reported  = reported[writeback_slot];

endmodule
