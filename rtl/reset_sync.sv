// ==============================================================================
// reset_sync.sv
// Reset synchronizer with scan bypass to the pad reset
// ==============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic sync_rst_n
);

    logic request_n;
    logic stage;
    logic release_n;

    // In test mode both the flops and the output follow the pad reset, so
    // that no scan flop is reset from logic while the chains shift. Kit mux
    // cells keep the pad reset off the functional path when test_mode is 0.
    sg13g2_mux2_2 u_request_mux (
        .A0 (rst_n),
        .A1 (test_rst_n),
        .S  (test_mode),
        .X  (request_n)
    );

    always_ff @(posedge clk or negedge request_n) begin
        if (!request_n) begin
            stage     <= 1'b0;
            release_n <= 1'b0;
        end else begin
            stage     <= 1'b1;
            release_n <= stage;
        end
    end

    sg13g2_mux2_2 u_output_mux (
        .A0 (release_n),
        .A1 (test_rst_n),
        .S  (test_mode),
        .X  (sync_rst_n)
    );

endmodule
