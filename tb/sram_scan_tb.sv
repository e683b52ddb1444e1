// ==============================================================================
// sram_scan_tb.sv
// Chip in scan shift with capture cycles, SRAMs closed
// ==============================================================================

`timescale 1ns/10ps

module sram_scan_tb;

    // Scan shift runs at 25 MHz on the core clock pad
    localparam real CLK_PERIOD     = 40.0;
    localparam real INPUT_DELAY    = 10.0;
    localparam int  RESET_CYCLES   = 4;
    localparam int  SHIFT_CYCLES   = 600;
    localparam int  CAPTURE_EVERY  = 37;
    localparam int  FORCE_CYCLES   = 64;
    localparam int  MACROS         = 10;

    logic       rx_clk;
    logic [7:0] rx_data;
    logic       rx_valid;
    logic       rx_strobe;
    wire        tx_clk;
    wire  [7:0] tx_data;
    wire        tx_valid;
    logic       clk;
    logic       rst_n;
    logic       ring_clk;
    logic       ring_din;
    wire        ring_dout;
    logic       scan_en;
    logic       test_mode;
    logic [3:0] scan_in;
    wire  [3:0] scan_out;

    mac_chip dut (
        .rx_clk    (rx_clk),
        .rx_data   (rx_data),
        .rx_valid  (rx_valid),
        .rx_strobe (rx_strobe),
        .tx_clk    (tx_clk),
        .tx_data   (tx_data),
        .tx_valid  (tx_valid),
        .clk       (clk),
        .rst_n     (rst_n),
        .ring_clk  (ring_clk),
        .ring_din  (ring_din),
        .ring_dout (ring_dout),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    // ==========================================================================
    // Clock and pins
    // ==========================================================================

    // In test mode the receive and ring domains take the core clock pad
    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        rx_clk    = 1'b0;
        ring_clk  = 1'b0;
        test_mode = 1'b1;
        scan_en   = 1'b1;
        rst_n     = 1'b0;
        rx_data   = 8'd0;
        rx_valid  = 1'b0;
        rx_strobe = 1'b0;
        ring_din  = 1'b0;
        scan_in   = 4'd0;
    end

    // ==========================================================================
    // Owner requests
    // ==========================================================================

    // The history banks see no access in a short run of random pins, so at
    // the end of the run every owner's request is forced to 1
    task automatic force_requests();
        force dut.u_lane0.u_backlog_ram.a_read      = 1'b1;
        force dut.u_lane0.u_backlog_ram.b_write     = 1'b1;
        force dut.u_lane0.u_credit_ram.a_read       = 1'b1;
        force dut.u_lane0.u_credit_ram.b_write      = 1'b1;
        force dut.u_lane0.u_rate_ram.enable         = 1'b1;
        force dut.u_lane1.u_backlog_ram.a_read      = 1'b1;
        force dut.u_lane1.u_backlog_ram.b_write     = 1'b1;
        force dut.u_lane1.u_credit_ram.a_read       = 1'b1;
        force dut.u_lane1.u_credit_ram.b_write      = 1'b1;
        force dut.u_lane1.u_rate_ram.enable         = 1'b1;
        force dut.u_tile_conv.u_profile_ram.enable  = 1'b1;
        force dut.u_desc_fmt.u_desc_ram.a_read      = 1'b1;
        force dut.u_desc_fmt.u_desc_ram.b_write     = 1'b1;
        force dut.u_desc_fmt.u_history_ram0.enable  = 1'b1;
        force dut.u_desc_fmt.u_history_ram1.enable  = 1'b1;
    endtask

    task automatic release_requests();
        release dut.u_lane0.u_backlog_ram.a_read;
        release dut.u_lane0.u_backlog_ram.b_write;
        release dut.u_lane0.u_credit_ram.a_read;
        release dut.u_lane0.u_credit_ram.b_write;
        release dut.u_lane0.u_rate_ram.enable;
        release dut.u_lane1.u_backlog_ram.a_read;
        release dut.u_lane1.u_backlog_ram.b_write;
        release dut.u_lane1.u_credit_ram.a_read;
        release dut.u_lane1.u_credit_ram.b_write;
        release dut.u_lane1.u_rate_ram.enable;
        release dut.u_tile_conv.u_profile_ram.enable;
        release dut.u_desc_fmt.u_desc_ram.a_read;
        release dut.u_desc_fmt.u_desc_ram.b_write;
        release dut.u_desc_fmt.u_history_ram0.enable;
        release dut.u_desc_fmt.u_history_ram1.enable;
    endtask

    // ==========================================================================
    // Run
    // ==========================================================================

    // The design's own assertions describe functional operation, which a
    // shift with every clock gate open does not keep
    initial begin
        $assertoff(0, dut);
    end

    // The pad reset reaches every register in test mode. The pins then move
    // at random in every cycle, as a chain load would move the registers,
    // and every CAPTURE_EVERY cycles one capture cycle runs with scan_en at
    // 0, after which the enables must fall again.
    initial begin
        int captures;

        captures = 0;
        repeat (RESET_CYCLES) @(posedge clk);
        #(INPUT_DELAY);
        rst_n = 1'b1;

        for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
            @(posedge clk);
            #(INPUT_DELAY);
            scan_en   = ((cycle + 1) % CAPTURE_EVERY) != 0;
            captures += !scan_en;
            scan_in   = 4'($urandom);
            rx_data   = 8'($urandom);
            rx_valid  = 1'($urandom);
            rx_strobe = ($urandom % 16) == 0;
            ring_din  = 1'($urandom);
            if (cycle == SHIFT_CYCLES - FORCE_CYCLES) begin
                force_requests();
            end
        end
        @(posedge clk);
        #(INPUT_DELAY);
        scan_en = 1'b1;
        release_requests();
        repeat (4) @(posedge clk);

        if (sram_scan_count::checkers != MACROS) begin
            $display("SRAM-SCAN FAIL: %0d checkers bound, %0d macros expected", sram_scan_count::checkers, MACROS);
        end else if (sram_scan_count::faults != 0) begin
            $display("SRAM-SCAN FAIL: %0d of %0d macros enabled while scan_en is 1", sram_scan_count::faults, MACROS);
        end else if (sram_scan_count::requested != MACROS) begin
            $display("SRAM-SCAN FAIL: only %0d of %0d owners asked for an access while scan_en is 1",
                     sram_scan_count::requested, MACROS);
        end else begin
            $display("SRAM-SCAN PASS: %0d macros closed over %0d shift cycles and %0d captures, every owner asking",
                     MACROS, SHIFT_CYCLES - captures, captures);
        end
        $finish;
    end

endmodule

// ==============================================================================
// Checks at the macro pins
// ==============================================================================

bind sram_2p_256x32 sram_scan_check u_scan_check (
    .clk     (clk),
    .scan_en (scan_en),
    .request (a_read | b_write),
    .a_men   (u_macro.A_MEN),
    .a_wen   (u_macro.A_WEN),
    .a_ren   (u_macro.A_REN),
    .b_men   (u_macro.B_MEN),
    .b_wen   (u_macro.B_WEN),
    .b_ren   (u_macro.B_REN)
);

bind sram_1p_256x32 sram_scan_check u_scan_check (
    .clk     (clk),
    .scan_en (scan_en),
    .request (enable),
    .a_men   (u_macro.A_MEN),
    .a_wen   (u_macro.A_WEN),
    .a_ren   (u_macro.A_REN),
    .b_men   (1'b0),
    .b_wen   (1'b0),
    .b_ren   (1'b0)
);

bind sram_1p_64x64 sram_scan_check u_scan_check (
    .clk     (clk),
    .scan_en (scan_en),
    .request (enable),
    .a_men   (u_macro.A_MEN),
    .a_wen   (u_macro.A_WEN),
    .a_ren   (u_macro.A_REN),
    .b_men   (1'b0),
    .b_wen   (1'b0),
    .b_ren   (1'b0)
);
