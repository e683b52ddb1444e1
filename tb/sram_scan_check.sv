// ==============================================================================
// sram_scan_check.sv
// SRAM enables held low while scan_en is 1
// ==============================================================================

package sram_scan_count;
    int checkers  = 0;
    int requested = 0;
    int faults    = 0;
endpackage

module sram_scan_check (
    input  logic clk,
    input  logic scan_en,
    input  logic request,
    input  logic a_men,
    input  logic a_wen,
    input  logic a_ren,
    input  logic b_men,
    input  logic b_wen,
    input  logic b_ren
);

    longint shift_cycles = 0;
    longint requests     = 0;
    longint enables      = 0;
    string  scope;

    initial begin
        scope = $sformatf("%m");
        sram_scan_count::checkers++;
    end

    // Every pin must be exactly 0, an unknown enable included
    function automatic void check(input string edge_name);
        logic [5:0] pins;
        string      names [6] = '{"B_REN", "B_WEN", "B_MEN", "A_REN", "A_WEN", "A_MEN"};

        pins = {a_men, a_wen, a_ren, b_men, b_wen, b_ren};
        for (int i = 0; i < 6; i++) begin
            if (pins[i] !== 1'b0) begin
                enables++;
                if (enables == 1) begin
                    sram_scan_count::faults++;
                end
                if (enables <= 3) begin
                    $display("SRAM-SCAN error scope=%s: %s is %b at the %s edge while scan_en is 1 at %0t",
                             scope, names[i], pins[i], edge_name, $realtime);
                end
            end
        end
    endfunction

    always @(posedge clk) begin
        if (scan_en === 1'b1) begin
            shift_cycles++;
            if (request !== 1'b0) begin
                requests++;
                if (requests == 1) begin
                    sram_scan_count::requested++;
                end
            end
            check("rising");
        end
    end

    always @(negedge clk) begin
        if (scan_en === 1'b1) begin
            check("falling");
        end
    end

    final begin
        $display("SRAM-SCAN scope=%s shift_cycles=%0d requests=%0d enables=%0d", scope, shift_cycles, requests, enables);
    end

endmodule
