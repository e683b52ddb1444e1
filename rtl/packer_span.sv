// ==============================================================================
// packer_span.sv
// Span of the first fit in a group of four rows
// ==============================================================================

module packer_span (
    input  logic [3:0]       row_ok,
    input  logic [3:0][31:0] start_seen,
    input  logic [5:0]       length,
    output logic [31:0]      span
);

    logic [3:0]       first_row;
    logic [31:0]      seen;
    logic [6:0][31:0] seen_late;

    // ==========================================================================
    // First fitting row
    // ==========================================================================

    // Only the row that the packer selects is clocked, so the span of the
    // group's first fitting row serves every row of the group.
    assign first_row[0] = row_ok[0];
    assign first_row[1] = row_ok[1] & ~row_ok[0];
    assign first_row[2] = row_ok[2] & ~|row_ok[1:0];
    assign first_row[3] = row_ok[3] & ~|row_ok[2:0];

    always_comb begin
        seen = '0;
        for (int i = 0; i < 4; i++) begin
            seen = seen | ({32{first_row[i]}} & start_seen[i]);
        end
    end

    // ==========================================================================
    // Span
    // ==========================================================================

    // First fit minus first fit moved up by the length
    assign seen_late[0] = seen;

    for (genvar k = 0; k < 6; k++) begin : g_late
        assign seen_late[k + 1] = length[k] ? (seen_late[k] << (1 << k)) : seen_late[k];
    end

    assign span = seen & ~seen_late[6];

endmodule
