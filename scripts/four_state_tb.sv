// ==============================================================================
// four_state_tb.sv
// Control outputs known from reset on, four-state
// ==============================================================================

`timescale 1ns/10ps

module four_state_tb;

    // ==========================================================================
    // Constants
    // ==========================================================================

    localparam real CLK_PERIOD         = 7.2727;
    localparam real RX_PERIOD          = 14.5454;
    localparam real RX_PHASE           = 2.9;
    localparam real RX_INPUT_DELAY     = 3.0;
    localparam real RING_PERIOD        = 50.0;
    localparam real RING_PHASE         = 11.3;
    localparam real RING_INPUT_DELAY   = 10.0;

    localparam int  RESET_RING_CYCLES  = 3;
    localparam real RELEASE_OFFSET     = 7.0;

    // The strobe waits out both initialization sweeps (256 core cycles and
    // a few more)
    localparam int  STROBE_WAIT_CYCLES = 400;
    localparam int  MAP_LIMIT_CYCLES   = 2100;
    localparam int  FRAME_BITS         = 50;
    localparam int  RING_DELAY_CYCLES  = 50;
    localparam int  TAIL_CYCLES        = 32;

    localparam int  OUTPUTS            = 11;

    // Read of STATUS, for this chip
    localparam logic [49:0] RING_FRAME = {1'b1, 4'd0, 2'b01, 1'b0, 2'b00, 8'h02, 32'd0};

    // ==========================================================================
    // Chip
    // ==========================================================================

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
    // Clocks and static inputs
    // ==========================================================================

    initial begin
        clk = 1'b0;
        forever #(CLK_PERIOD / 2) clk = ~clk;
    end

    initial begin
        rx_clk = 1'b0;
        #(RX_PHASE);
        forever #(RX_PERIOD / 2) rx_clk = ~rx_clk;
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_PHASE);
        forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end

    initial begin
        rx_data   = 8'd0;
        rx_valid  = 1'b0;
        rx_strobe = 1'b0;
        ring_din  = 1'b0;
        scan_en   = 1'b0;
        test_mode = 1'b0;
        scan_in   = 4'd0;
    end

    // ==========================================================================
    // Reset
    // ==========================================================================

    // The pad is unknown until 1 ns, as at power-up, then held low for a few
    // cycles of the slowest clock and released between edges of every clock.
    bit  checking;
    bit  released;
    real release_time;

    initial begin
        rst_n = 1'bx;
        #1;
        rst_n    = 1'b0;
        checking = 1'b1;
        repeat (RESET_RING_CYCLES) @(posedge ring_clk);
        #(RELEASE_OFFSET);
        rst_n        = 1'b1;
        released     = 1'b1;
        release_time = $realtime;
    end

    // ==========================================================================
    // Output check
    // ==========================================================================

    // Every domain holds its pads low while it is in reset, so the pads are
    // checked from the reset on, across each domain's release, at both edges
    // of clk.
    wire [OUTPUTS-1:0] outputs = {tx_clk, tx_valid, tx_data, ring_dout};
    string output_names [OUTPUTS] = '{"tx_clk", "tx_valid", "tx_data[7]", "tx_data[6]", "tx_data[5]",
                                      "tx_data[4]", "tx_data[3]", "tx_data[2]", "tx_data[1]",
                                      "tx_data[0]", "ring_dout"};

    int  edges;
    int  unknown_count [OUTPUTS];
    real first_unknown [OUTPUTS];

    always @(clk) begin
        if (checking) begin
            edges++;
            for (int i = 0; i < OUTPUTS; i++) begin
                if ($isunknown(outputs[OUTPUTS-1-i])) begin
                    if (unknown_count[i] == 0) begin
                        first_unknown[i] = $realtime;
                    end
                    unknown_count[i]++;
                end
            end
        end
    end

    // ==========================================================================
    // Traffic after the release
    // ==========================================================================

    // One ring read and one accepted strobe, so that the pads also carry a
    // ring reply and a map
    bit          reply_seen;
    logic [49:0] reply;
    bit          strobe_sent;
    bit          map_seen;
    logic [7:0]  tx_bytes [$];

    initial begin
        wait (released);
        repeat (4) @(posedge ring_clk);
        for (int bit_index = FRAME_BITS - 1; bit_index >= 0; bit_index--) begin
            #(RING_INPUT_DELAY) ring_din = RING_FRAME[bit_index];
            @(posedge ring_clk);
        end
        #(RING_INPUT_DELAY) ring_din = 1'b0;
    end

    // ring_dout is sampled half a ring cycle after its launch
    initial begin
        int bits;
        wait (released);
        while (!reply_seen) begin
            @(negedge ring_clk);
            if (bits > 0 || ring_dout === 1'b1) begin
                reply = {reply[48:0], ring_dout};
                bits++;
                reply_seen = (bits == FRAME_BITS);
            end
        end
    end

    task automatic send_byte(input logic [7:0] value, input logic valid, input logic strobe);
        @(posedge rx_clk);
        #(RX_INPUT_DELAY);
        rx_data   = value;
        rx_valid  = valid;
        rx_strobe = strobe;
    endtask

    // A report that names no valid map, then the strobe
    initial begin
        wait (released);
        repeat (STROBE_WAIT_CYCLES) @(posedge clk);
        send_byte(8'h00, 1'b1, 1'b0);
        send_byte(8'h00, 1'b1, 1'b0);
        send_byte(8'h01, 1'b1, 1'b0);
        send_byte(8'h00, 1'b1, 1'b0);
        send_byte(8'h00, 1'b0, 1'b0);
        send_byte(8'h00, 1'b0, 1'b1);
        send_byte(8'h00, 1'b0, 1'b0);
        strobe_sent = 1'b1;
    end

    // The map is one end-of-map descriptor, three bytes
    always @(posedge tx_clk) begin
        if (tx_valid === 1'b1) begin
            tx_bytes.push_back(tx_data);
            map_seen = (tx_bytes.size() >= 3);
        end
    end

    // ==========================================================================
    // Verdict
    // ==========================================================================

    initial begin
        string failures;
        int    map_cycles;
        int    ring_cycles;

        wait (strobe_sent);
        while (!map_seen && map_cycles < MAP_LIMIT_CYCLES) begin
            @(posedge clk);
            map_cycles++;
        end
        while (!reply_seen && ring_cycles < RING_DELAY_CYCLES + 2 * FRAME_BITS) begin
            @(posedge ring_clk);
            ring_cycles++;
        end
        repeat (TAIL_CYCLES) @(posedge clk);

        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown_count[i] != 0) begin
                failures = {failures, $sformatf(" %s unknown at %0d of %0d clk edges from %.1f ns;",
                                                output_names[i], unknown_count[i], edges, first_unknown[i])};
            end
        end
        if (!map_seen) begin
            failures = {failures, $sformatf(" %0d of the map's 3 tx bytes within %0d core cycles of the strobe;",
                                            tx_bytes.size(), MAP_LIMIT_CYCLES)};
        end
        if (!reply_seen) begin
            failures = {failures, " no ring reply;"};
        end

        $display("FOUR-STATE reset released at %.1f ns, %0d clk edges checked to %.1f ns",
                 release_time, edges, $realtime);
        if (map_seen) begin
            $display("FOUR-STATE map bytes %h %h %h", tx_bytes[0], tx_bytes[1], tx_bytes[2]);
        end
        if (reply_seen) begin
            $display("FOUR-STATE ring reply %h", reply);
        end
        if (failures.len() != 0) begin
            $display("FOUR-STATE FAIL:%s", failures);
            $error("four-state check failed");
        end else begin
            $display("FOUR-STATE PASS: tx_clk, tx_valid, tx_data and ring_dout known at every clk edge");
        end
        $finish;
    end

endmodule
