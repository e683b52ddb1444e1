// ==============================================================================
// sram_access_formatter.sv
// Access count of the descriptor FIFO and history SRAMs
// ==============================================================================

module sram_access_formatter (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic desc_a_men,
    input  logic desc_a_wen,
    input  logic desc_a_ren,
    input  logic desc_b_men,
    input  logic desc_b_wen,
    input  logic desc_b_ren,
    input  logic history0_men,
    input  logic history0_wen,
    input  logic history0_ren,
    input  logic history1_men,
    input  logic history1_wen,
    input  logic history1_ren,
    input  logic refill_stage2,
    input  logic copy_stage2,
    input  logic new_valid,
    input  logic new_counted,
    input  logic bypass,
    input  logic read_bank2,
    input  logic lookup_decode,
    input  logic register_return
);

    logic desc_take;
    logic eom_bypass;
    logic history_take;

    // FIFO words go to the transmit register or to the history copy. The
    // end-of-map descriptor is never copied, so when it bypasses to the
    // transmit register no later access can read its FIFO word. This is
    // the only write that the count judges idle.
    assign desc_take  = refill_stage2 | copy_stage2;
    assign eom_bypass = new_valid & ~new_counted & bypass;

    // A history word is forwarded when the report receiver decodes it or a
    // register read returns it. Every copy write is a descriptor of the map
    // that a report can name.
    assign history_take = lookup_decode | register_return;

    sram_access_port #(.MACRO("u_desc_fmt.u_desc_ram"), .PORT("A")) u_desc_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .men          (desc_a_men),
        .wen          (desc_a_wen),
        .ren          (desc_a_ren),
        .write_needed (1'b1),
        .consume      (desc_take),
        .read_issue   ()
    );

    sram_access_port #(.MACRO("u_desc_fmt.u_desc_ram"), .PORT("B")) u_desc_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .men          (desc_b_men),
        .wen          (desc_b_wen),
        .ren          (desc_b_ren),
        .write_needed (~eom_bypass),
        .consume      (1'b0),
        .read_issue   ()
    );

    sram_access_port #(.MACRO("u_desc_fmt.u_history_ram0"), .PORT("A")) u_history0 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .men          (history0_men),
        .wen          (history0_wen),
        .ren          (history0_ren),
        .write_needed (1'b1),
        .consume      (history_take & ~read_bank2),
        .read_issue   ()
    );

    sram_access_port #(.MACRO("u_desc_fmt.u_history_ram1"), .PORT("A")) u_history1 (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .men          (history1_men),
        .wen          (history1_wen),
        .ren          (history1_ren),
        .write_needed (1'b1),
        .consume      (history_take & read_bank2),
        .read_issue   ()
    );

endmodule
