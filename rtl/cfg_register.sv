// ==============================================================================
// cfg_register.sv
// Clock-gated configuration register with reset value
// ==============================================================================

module cfg_register #(
    parameter int              WIDTH = 32,
    parameter logic [WIDTH-1:0] RESET = '0
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             write,
    input  logic [WIDTH-1:0] wdata,
    output logic [WIDTH-1:0] value
);

    logic register_clk;

    clock_gate u_register_gate (
        .clk       (clk),
        .enable    (write),
        .scan_en   (scan_en),
        .gated_clk (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            value <= RESET;
        end else begin
            value <= wdata;
        end
    end

endmodule
