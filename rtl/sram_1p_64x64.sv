// ==============================================================================
// sram_1p_64x64.sv
// Single-port 64 x 64 SRAM with registered read data
// ==============================================================================

module sram_1p_64x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [5:0]  address,
    input  logic [63:0] wdata,
    input  logic [63:0] mask,
    output logic [63:0] rdata
);

    logic        access;
    logic        access_write;
    logic        access_read;
    logic [63:0] dout;
    logic        read_done;
    logic        rdata_clk;

    // WEN and REN are raised only with MEN, because the macro's clock draws
    // power on either of them while MEN is low. Scan shift never opens the
    // macro.
    assign access       = enable & ~scan_en;
    assign access_write = access & write;
    assign access_read  = access & ~write;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (access),
        .A_WEN       (access_write),
        .A_REN       (access_read),
        .A_ADDR      (address),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (6'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // DOUT register at the macro. Read data is valid two cycles after the
    // request and holds until the next read.
    always_ff @(posedge clk) begin
        read_done <= enable & ~write;
    end

    clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rdata <= dout;
    end

endmodule
