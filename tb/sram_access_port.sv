// ==============================================================================
// sram_access_port.sv
// Access count of one SRAM port at its pins
// ==============================================================================

module sram_access_port #(
    parameter string MACRO    = "",
    parameter string PORT     = "A",
    parameter bit    DEFERRED = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_en,
    input  logic men,
    input  logic wen,
    input  logic ren,
    input  logic write_needed,
    input  logic consume,
    output logic read_issue
);

    longint cycles      = 0;
    longint men_cycles  = 0;
    longint writes      = 0;
    longint reads       = 0;
    longint used        = 0;
    longint unused      = 0;
    longint idle_men    = 0;
    longint idle_wen    = 0;
    longint idle_ren    = 0;
    longint errors      = 0;
    string  scope;
    longint unused_by   [string];
    longint idle_men_by [string];
    longint idle_wen_by [string];
    longint idle_ren_by [string];

    logic   men_on;
    logic   wen_on;
    logic   ren_on;
    logic   access_idle;

    // Read data register: the read that it holds, and the read on its way
    bit     visible      = 1'b0;
    bit     visible_used = 1'b0;
    bit     landing      = 1'b0;
    bit     reset_seen   = 1'b0;

    initial begin
        scope = $sformatf("%m");
    end

    // ------------------------------------------------------------------------
    // Pins
    // ------------------------------------------------------------------------

    assign men_on = men === 1'b1;
    assign wen_on = wen === 1'b1;
    assign ren_on = ren === 1'b1;

    // An access while the owner is in reset or shifts is never needed
    assign access_idle = men_on & ((rst_n !== 1'b1) | (scan_en !== 1'b0));
    assign read_issue  = men_on & ren_on & ~wen_on & ~access_idle;

    function automatic void note_idle(input string pin, input string category);
        case (pin)
            "MEN": begin
                idle_men++;
                idle_men_by[category]++;
            end
            "WEN": begin
                idle_wen++;
                idle_wen_by[category]++;
            end
            default: begin
                idle_ren++;
                idle_ren_by[category]++;
            end
        endcase
    endfunction

    function automatic void note_used();
        used++;
    endfunction

    function automatic void note_unused(input string category);
        unused++;
        unused_by[category]++;
    endfunction

    function automatic void note_error(input string text);
        errors++;
        if (errors <= 5) begin
            $display("SRAM-ACCESS-ERROR scope=%s macro=%s port=%s: %s at %0t", scope, MACRO, PORT, text, $realtime);
        end
    endfunction

    // A reset pulse between two edges clears the owner's registers as well
    always @(negedge rst_n) begin
        reset_seen = 1'b1;
    end

    // ------------------------------------------------------------------------
    // Every cycle, on the values that the rising edge samples
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        cycles++;

        if ($isunknown(men)) begin
            note_idle("MEN", "unknown");
        end
        if (men_on) begin
            men_cycles++;
        end
        if (men_on & wen_on) begin
            writes++;
        end
        if (men_on & ren_on & ~wen_on) begin
            reads++;
        end

        // Enables that serve no access
        if (~men_on) begin
            if (wen_on) begin
                note_idle("WEN", "held without MEN");
            end
            if (ren_on) begin
                note_idle("REN", "held without MEN");
            end
        end else if (rst_n !== 1'b1) begin
            note_idle("MEN", "owner in reset");
        end else if (scan_en !== 1'b0) begin
            note_idle("MEN", "scan shift");
        end else if (~wen_on & ~ren_on) begin
            note_idle("MEN", "no read or write");
        end else if (wen_on & (write_needed !== 1'b1)) begin
            note_idle("MEN", "write no access can read");
            note_idle("WEN", "write no access can read");
        end
        if (men_on & wen_on & ren_on) begin
            note_idle("REN", "write-through");
        end

        // Read data use, for owners that take the register directly. A reset
        // clears the stages that would take it.
        if (!DEFERRED && (rst_n !== 1'b1 || reset_seen)) begin
            if (visible && !visible_used) begin
                note_unused("lost in a reset");
            end else if (visible) begin
                note_used();
            end
            if (landing) begin
                note_unused("lost in a reset");
            end
            visible = 1'b0;
            landing = 1'b0;
        end
        reset_seen = 1'b0;
        if (!DEFERRED) begin
            if (consume === 1'b1) begin
                if (visible) begin
                    visible_used = 1'b1;
                end else begin
                    note_error("read data taken with no read behind it");
                end
            end
            if (landing) begin
                if (visible) begin
                    if (visible_used) begin
                        note_used();
                    end else begin
                        note_unused("overwritten");
                    end
                end
                visible      = 1'b1;
                visible_used = 1'b0;
            end
            landing = read_issue;
        end
    end

    // ------------------------------------------------------------------------
    // Result lines
    // ------------------------------------------------------------------------

    // Owners that judge use themselves close their reads first and then
    // call report
    function automatic void report();
        if (!DEFERRED) begin
            if (visible) begin
                if (visible_used) begin
                    note_used();
                end else begin
                    note_unused("never taken");
                end
            end
            if (landing) begin
                note_unused("never taken");
            end
        end
        $display("SRAM-ACCESS scope=%s macro=%s port=%s cycles=%0d men=%0d writes=%0d reads=%0d used=%0d unused=%0d idle_men=%0d idle_wen=%0d idle_ren=%0d errors=%0d",
                 scope, MACRO, PORT, cycles, men_cycles, writes, reads, used, unused, idle_men, idle_wen, idle_ren, errors);
        foreach (unused_by[category]) begin
            $display("SRAM-ACCESS-UNUSED scope=%s macro=%s port=%s count=%0d category=%s", scope, MACRO, PORT, unused_by[category], category);
        end
        foreach (idle_men_by[category]) begin
            $display("SRAM-ACCESS-IDLE scope=%s macro=%s port=%s pin=MEN count=%0d category=%s", scope, MACRO, PORT, idle_men_by[category], category);
        end
        foreach (idle_wen_by[category]) begin
            $display("SRAM-ACCESS-IDLE scope=%s macro=%s port=%s pin=WEN count=%0d category=%s", scope, MACRO, PORT, idle_wen_by[category], category);
        end
        foreach (idle_ren_by[category]) begin
            $display("SRAM-ACCESS-IDLE scope=%s macro=%s port=%s pin=REN count=%0d category=%s", scope, MACRO, PORT, idle_ren_by[category], category);
        end
    endfunction

    final begin
        if (!DEFERRED) begin
            report();
        end
    end

endmodule
