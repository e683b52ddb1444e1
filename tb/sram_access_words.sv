// ==============================================================================
// sram_access_words.sv
// Overwritten and unchanged writes of one SRAM
// ==============================================================================

module sram_access_words #(
    parameter string MACRO     = "",
    parameter int WIDTH        = 32,
    parameter int ADDRESS_BITS = 8
) (
    input  logic                    clk,
    input  logic                    sweep,
    input  logic                    a_men,
    input  logic                    a_wen,
    input  logic                    a_ren,
    input  logic [ADDRESS_BITS-1:0] a_address,
    input  logic [WIDTH-1:0]        a_wdata,
    input  logic [WIDTH-1:0]        a_mask,
    input  logic                    b_men,
    input  logic                    b_wen,
    input  logic                    b_ren,
    input  logic [ADDRESS_BITS-1:0] b_address,
    input  logic [WIDTH-1:0]        b_wdata,
    input  logic [WIDTH-1:0]        b_mask
);

    localparam int WORDS = 1 << ADDRESS_BITS;

    longint writes      = 0;
    longint overwritten = 0;
    longint unchanged   = 0;
    longint errors      = 0;

    // An initialization sweep rewrites words that may already hold their
    // reset values, so its writes are not counted as unchanged.

    // Contents as written, and the open write of each bit with the count of
    // its bits that no read or later write has reached
    logic [WIDTH-1:0] value [WORDS];
    bit   [WIDTH-1:0] known [WORDS];
    int               owner [WORDS][WIDTH];
    int               open_bits [int];
    int               next_write = 0;

    initial begin
        for (int w = 0; w < WORDS; w++) begin
            known[w] = '0;
            for (int b = 0; b < WIDTH; b++) begin
                owner[w][b] = -1;
            end
        end
    end

    function automatic void note_error(input string text);
        errors++;
        if (errors <= 5) begin
            $display("SRAM-ACCESS-ERROR scope=%m macro=%s: %s at %0t", MACRO, text, $realtime);
        end
    endfunction

    // A read reaches every bit of the word
    function automatic void read_word(input logic [ADDRESS_BITS-1:0] address);
        if ($isunknown(address)) begin
            note_error("read of an unknown address");
            return;
        end
        for (int b = 0; b < WIDTH; b++) begin
            if (owner[address][b] >= 0) begin
                open_bits.delete(owner[address][b]);
                owner[address][b] = -1;
            end
        end
    endfunction

    function automatic void write_word(input logic [ADDRESS_BITS-1:0] address, input logic [WIDTH-1:0] wdata,
                                       input logic [WIDTH-1:0] mask);
        int  id;
        int  last;
        bit  same;

        if ($isunknown(address) || $isunknown(mask)) begin
            note_error("write of an unknown address or mask");
            return;
        end
        writes++;
        id   = next_write;
        same = 1'b1;
        next_write++;
        open_bits[id] = 0;
        for (int b = 0; b < WIDTH; b++) begin
            if (mask[b]) begin
                if (!known[address][b] || value[address][b] !== wdata[b]) begin
                    same = 1'b0;
                end
                value[address][b] = wdata[b];
                known[address][b] = !$isunknown(wdata[b]);
                last = owner[address][b];
                if (last >= 0 && open_bits.exists(last)) begin
                    open_bits[last]--;
                    if (open_bits[last] == 0) begin
                        overwritten++;
                        open_bits.delete(last);
                    end
                end
                owner[address][b] = id;
                open_bits[id]++;
            end
        end
        if (same && sweep !== 1'b1) begin
            unchanged++;
        end
        if (open_bits[id] == 0) begin
            open_bits.delete(id);
        end
    endfunction

    // Reads first, since a read and a write of one cycle never share a word
    always @(posedge clk) begin
        if (a_men === 1'b1 && a_ren === 1'b1 && a_wen !== 1'b1) begin
            read_word(a_address);
        end
        if (b_men === 1'b1 && b_ren === 1'b1 && b_wen !== 1'b1) begin
            read_word(b_address);
        end
        if (a_men === 1'b1 && a_wen === 1'b1) begin
            write_word(a_address, a_wdata, a_mask);
        end
        if (b_men === 1'b1 && b_wen === 1'b1) begin
            write_word(b_address, b_wdata, b_mask);
        end
    end

    final begin
        $display("SRAM-ACCESS-WORDS scope=%m macro=%s writes=%0d overwritten=%0d unchanged=%0d errors=%0d",
                 MACRO, writes, overwritten, unchanged, errors);
    end

endmodule
