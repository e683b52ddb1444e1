// ==============================================================================
// sram_2p_256x32_tb.sv
// Read data and read-register clock of the two-port SRAM wrapper
// ==============================================================================

`timescale 1ns/10ps

module sram_2p_256x32_tb;

    localparam real PERIOD_NS = 7.2727;
    localparam int  CYCLES    = 4000;

    logic        clk = 1'b0;
    logic        a_read = 1'b0;
    logic [7:0]  a_address = 8'd0;
    logic [31:0] a_rdata;
    logic        b_write = 1'b0;
    logic [7:0]  b_address = 8'd0;
    logic [31:0] b_wdata = 32'd0;
    logic [31:0] b_mask = 32'hffffffff;

    logic [31:0] memory [256];
    logic [31:0] expected;
    logic        last_read = 1'b0;
    logic        earlier_read = 1'b0;
    logic [31:0] last_value;
    logic [31:0] earlier_value;
    logic        known = 1'b0;
    int          reads = 0;
    int          register_clocks = 0;
    int          errors = 0;

    sram_2p_256x32 dut (
        .clk       (clk),
        .scan_en   (1'b0),
        .a_read    (a_read),
        .a_address (a_address),
        .a_rdata   (a_rdata),
        .b_write   (b_write),
        .b_address (b_address),
        .b_wdata   (b_wdata),
        .b_mask    (b_mask)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // The read register is clocked only in the cycle after each read, to
    // save its 32 flip-flops' clock power
    always @(posedge dut.rdata_clk) begin
        register_clocks++;
    end

    task automatic fail(input string text);
        errors++;
        if (errors <= 10) begin
            $display("SRAM-UNIT error at %.1f ns: %s", $realtime, text);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus and checks, one cycle a step
    // ------------------------------------------------------------------------

    initial begin
        // Every word is written once before the first read
        for (int address = 0; address < 256; address++) begin
            @(negedge clk);
            b_write   = 1'b1;
            b_address = address[7:0];
            b_wdata   = $urandom;
            memory[address] = b_wdata;
        end
        @(negedge clk);
        b_write = 1'b0;
        @(negedge clk);

        // read_done starts unknown, so clocks are counted from here
        register_clocks = 0;
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            // A read's data is held from the second edge after it until the
            // next read's
            if (earlier_read) begin
                expected = earlier_value;
                known    = 1'b1;
            end
            if (known && a_rdata !== expected) begin
                fail($sformatf("a_rdata %h, expected %h", a_rdata, expected));
            end
            if (dut.read_done !== last_read) begin
                fail($sformatf("read_done %b with a_read %b in the cycle before", dut.read_done, last_read));
            end

            a_read    = ($urandom % 3) == 0;
            a_address = $urandom;
            b_write   = ($urandom % 4) == 0;
            b_address = $urandom;
            b_wdata   = $urandom;
            b_mask    = ($urandom % 2) ? 32'hffffffff : $urandom;
            if (b_write && b_address == a_address) begin
                b_address = a_address + 8'd1;
            end
            earlier_read  = last_read;
            earlier_value = last_value;
            last_read     = a_read;
            last_value    = memory[a_address];
            if (a_read) begin
                reads++;
            end
            if (b_write) begin
                memory[b_address] = (memory[b_address] & ~b_mask) | (b_wdata & b_mask);
            end
            @(negedge clk);
        end

        a_read  = 1'b0;
        b_write = 1'b0;
        repeat (3) @(negedge clk);
        if (register_clocks != reads) begin
            fail($sformatf("read register clocked %0d times for %0d reads", register_clocks, reads));
        end
        if (errors == 0) begin
            $display("SRAM-UNIT PASS: %0d reads over %0d cycles, read register clocked %0d times",
                     reads, CYCLES, register_clocks);
        end else begin
            $display("SRAM-UNIT FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
