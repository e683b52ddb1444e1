// ==============================================================================
// cfg_counter.sv
// Saturating 16-bit status counter
// ==============================================================================

module cfg_counter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [1:0]  increment,
    input  logic        clear,
    output logic [15:0] count
);

    logic [16:0] sum;
    logic        count_clk;

    assign sum = {1'b0, count} + {15'd0, increment};

    clock_gate u_count_gate (
        .clk       (clk),
        .enable    (clear | (increment != 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 16'd0;
        end else if (clear) begin
            count <= 16'd0;
        end else if (sum[16]) begin
            count <= 16'hFFFF;
        end else begin
            count <= sum[15:0];
        end
    end

endmodule
