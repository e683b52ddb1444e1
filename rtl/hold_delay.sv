// ==============================================================================
// hold_delay.sv
// Fixed output delay for hold margin, kit cell wrapper
// ==============================================================================

module hold_delay (
    input  logic data_in,
    output logic data_out
);

    sg13g2_dlygate4sd3_1 u_cell (
        .A (data_in),
        .X (data_out)
    );

endmodule
