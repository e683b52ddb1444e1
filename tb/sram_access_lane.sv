// ==============================================================================
// sram_access_lane.sv
// Access count of the lane's three SRAMs
// ==============================================================================

module sram_access_lane (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,
    input  logic       backlog_a_men,
    input  logic       backlog_a_wen,
    input  logic       backlog_a_ren,
    input  logic       backlog_b_men,
    input  logic       backlog_b_wen,
    input  logic       backlog_b_ren,
    input  logic       credit_a_men,
    input  logic       credit_a_wen,
    input  logic       credit_a_ren,
    input  logic       credit_b_men,
    input  logic       credit_b_wen,
    input  logic       credit_b_ren,
    input  logic       rate_men,
    input  logic       rate_wen,
    input  logic       rate_ren,
    input  logic       read_stage2,
    input  logic       return_stage2,
    input  logic [1:0] return_target2
);

    logic walk_take;
    logic backlog_take;
    logic credit_take;
    logic rate_take;

    // The step arithmetic takes all three words two cycles after a walk
    // read, and a configuration read returns the word of its target. Every
    // write is queue state that a later walk or configuration read can see.
    assign walk_take    = read_stage2;
    assign backlog_take = walk_take | (return_stage2 & (return_target2 == 2'd1));
    assign credit_take  = walk_take | (return_stage2 & (return_target2 == 2'd2));
    assign rate_take    = walk_take | (return_stage2 & (return_target2 != 2'd1) & (return_target2 != 2'd2));

    sram_access_port #(.MACRO("u_backlog_ram"), .PORT("A")) u_backlog_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .men          (backlog_a_men),
        .wen          (backlog_a_wen),
        .ren          (backlog_a_ren),
        .write_needed (1'b1),
        .consume      (backlog_take),
        .read_issue   ()
    );

    sram_access_port #(.MACRO("u_backlog_ram"), .PORT("B")) u_backlog_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .men          (backlog_b_men),
        .wen          (backlog_b_wen),
        .ren          (backlog_b_ren),
        .write_needed (1'b1),
        .consume      (1'b0),
        .read_issue   ()
    );

    sram_access_port #(.MACRO("u_credit_ram"), .PORT("A")) u_credit_a (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .men          (credit_a_men),
        .wen          (credit_a_wen),
        .ren          (credit_a_ren),
        .write_needed (1'b1),
        .consume      (credit_take),
        .read_issue   ()
    );

    sram_access_port #(.MACRO("u_credit_ram"), .PORT("B")) u_credit_b (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .men          (credit_b_men),
        .wen          (credit_b_wen),
        .ren          (credit_b_ren),
        .write_needed (1'b1),
        .consume      (1'b0),
        .read_issue   ()
    );

    sram_access_port #(.MACRO("u_rate_ram"), .PORT("A")) u_rate (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .men          (rate_men),
        .wen          (rate_wen),
        .ren          (rate_ren),
        .write_needed (1'b1),
        .consume      (rate_take),
        .read_issue   ()
    );

endmodule
