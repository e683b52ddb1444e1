// ==============================================================================
// lane_grant.sv
// Deficit, token and grant arithmetic of one walk step
// ==============================================================================

module lane_grant (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        read_valid,
    input  logic [31:0] backlog_word,
    input  logic [31:0] credit_word,
    input  logic [31:0] rate_word,
    input  logic [15:0] deficit_cap,
    input  logic [15:0] token_cap,
    output logic        result_valid,
    output logic [15:0] effective,
    output logic [15:0] deficit,
    output logic [15:0] tokens,
    output logic [15:0] grant
);

    logic [15:0] backlog;
    logic [13:0] charge;
    logic        charge_unreported;
    logic [16:0] backlog_net;
    logic [15:0] effective_next;
    logic [16:0] tokens_sum;
    logic [15:0] tokens_next;
    logic [16:0] deficit_sum;
    logic [15:0] deficit_next;
    logic        stage_clk;
    logic [15:0] deficit_capped;
    logic        effective_lowest;
    logic        deficit_below_tokens;

    // ==========================================================================
    // First stage, from the DOUT registers
    // ==========================================================================

    // Effective backlog
    assign backlog           = backlog_word[15:0];
    assign charge            = backlog_word[30:17];
    assign charge_unreported = backlog_word[16] ^ backlog_word[31];
    assign backlog_net       = {1'b0, backlog} - {3'd0, charge};

    always_comb begin
        effective_next = backlog;
        if (charge_unreported) begin
            effective_next = backlog_net[16] ? 16'd0 : backlog_net[15:0];
        end
    end

    // Token bucket
    assign tokens_sum  = {1'b0, credit_word[31:16]} + {1'b0, rate_word[31:16]};
    assign tokens_next = (tokens_sum > {1'b0, token_cap}) ? token_cap : tokens_sum[15:0];

    // Deficit plus quantum
    assign deficit_sum  = {1'b0, credit_word[15:0]} + {1'b0, rate_word[15:0]};
    assign deficit_next = (deficit_sum > {1'b0, deficit_cap}) ? deficit_cap : deficit_sum[15:0];

    // Stage register
    clock_gate u_stage_gate (
        .clk       (clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        effective      <= effective_next;
        tokens         <= tokens_next;
        deficit_capped <= deficit_next;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= read_valid;
        end
    end

    // ==========================================================================
    // Second stage, into the in-flight table
    // ==========================================================================

    // Deficit cleared on an empty queue
    assign deficit = (effective == 16'd0) ? 16'd0 : deficit_capped;

    // Grant is the least of backlog, deficit and tokens. An empty queue
    // grants 0 whichever deficit is compared, so the capped deficit is used.
    assign effective_lowest     = (effective <= deficit_capped) & (effective <= tokens);
    assign deficit_below_tokens = deficit_capped <= tokens;

    always_comb begin
        grant = tokens;
        if (effective_lowest) begin
            grant = effective;
        end else if (deficit_below_tokens) begin
            grant = deficit_capped;
        end
    end

endmodule
