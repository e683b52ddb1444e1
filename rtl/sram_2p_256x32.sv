// ==============================================================================
// sram_2p_256x32.sv
// Two-port 256 x 32 SRAM, port A reads, port B writes
// ==============================================================================

module sram_2p_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        a_read,
    input  logic [7:0]  a_address,
    output logic [31:0] a_rdata,
    input  logic        b_write,
    input  logic [7:0]  b_address,
    input  logic [31:0] b_wdata,
    input  logic [31:0] b_mask
);

    logic        a_access;
    logic        b_access;
    logic [31:0] a_dout;
    logic [31:0] b_dout;
    logic        read_done;
    logic        rdata_clk;

    // REN and WEN follow MEN, because the macro's clock draws power on either
    // of them while MEN is low. Scan shift opens neither port.
    assign a_access = a_read & ~scan_en;
    assign b_access = b_write & ~scan_en;

    // Port A reads and port B writes, so one owner per port and no
    // same-address conflict handling is needed inside the macro.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_access),
        .A_WEN       (1'b0),
        .A_REN       (a_access),
        .A_ADDR      (a_address),
        .A_DIN       (32'd0),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        (32'd0),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_access),
        .B_WEN       (b_access),
        .B_REN       (1'b0),
        .B_ADDR      (b_address),
        .B_DIN       (b_wdata),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        (b_mask),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // DOUT register at the macro. Read data is valid two cycles after the
    // request and holds until the next read.
    always_ff @(posedge clk) begin
        read_done <= a_read;
    end

    clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (read_done),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        a_rdata <= a_dout;
    end

endmodule
