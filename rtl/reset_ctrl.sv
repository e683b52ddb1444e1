// ==============================================================================
// reset_ctrl.sv
// Domain resets and the rx soft-reset sequence
// ==============================================================================

module reset_ctrl (
    input  logic clk,
    input  logic rx_clk,
    input  logic ring_clk,
    input  logic pad_rst_n,
    input  logic test_mode,
    input  logic reset_core,
    input  logic reset_rx,
    output logic core_rst_n,
    output logic rx_read_rst_n,
    output logic rx_rst_n,
    output logic ring_rst_n,
    output logic ring_link_rst_n,
    output logic rx_block,
    output logic rx_clear,
    output logic core_running,
    output logic rx_running
);

    logic core_hold;
    logic rx_hold;
    logic rx_write_running;
    logic rx_read_running;
    logic rx_request_n;

    // ------------------------------------------------------------------------
    // Ring register bits into clk
    // ------------------------------------------------------------------------

    sync_2ff u_core_hold_sync (
        .clk      (clk),
        .rst_n    (pad_rst_n),
        .data_in  (reset_core),
        .data_out (core_hold)
    );

    sync_2ff u_rx_hold_sync (
        .clk      (clk),
        .rst_n    (pad_rst_n),
        .data_in  (reset_rx),
        .data_out (rx_hold)
    );

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    reset_sync u_core_reset (
        .clk        (clk),
        .rst_n      (pad_rst_n & ~core_hold),
        .test_mode  (test_mode),
        .test_rst_n (pad_rst_n),
        .sync_rst_n (core_rst_n)
    );

    // The running flops carry each reset as data into the other domains
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Report crossing, both halves
    // ------------------------------------------------------------------------

    assign rx_request_n = core_rst_n & ~rx_clear;

    reset_sync u_rx_read_reset (
        .clk        (clk),
        .rst_n      (rx_request_n),
        .test_mode  (test_mode),
        .test_rst_n (pad_rst_n),
        .sync_rst_n (rx_read_rst_n)
    );

    reset_sync u_rx_reset (
        .clk        (rx_clk),
        .rst_n      (rx_request_n),
        .test_mode  (test_mode),
        .test_rst_n (pad_rst_n),
        .sync_rst_n (rx_rst_n)
    );

    // Running state of both halves
    always_ff @(posedge clk or negedge rx_read_rst_n) begin
        if (!rx_read_rst_n) begin
            rx_read_running <= 1'b0;
        end else begin
            rx_read_running <= 1'b1;
        end
    end

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            rx_running <= 1'b0;
        end else begin
            rx_running <= 1'b1;
        end
    end

    sync_2ff u_rx_running_sync (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .data_in  (rx_running),
        .data_out (rx_write_running)
    );

    // rx soft-reset sequence
    // The core first blocks FIFO reads and strobe events, clears both halves
    // one cycle later, and lifts the block only once both halves run again.
    // The block is also held from a core reset until both halves are out.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rx_block <= 1'b1;
            rx_clear <= 1'b0;
        end else begin
            rx_block <= rx_hold | rx_clear | ~rx_read_running | ~rx_write_running;
            rx_clear <= rx_hold & rx_block;
        end
    end

    // ------------------------------------------------------------------------
    // Ring resets
    // ------------------------------------------------------------------------

    reset_sync u_ring_reset (
        .clk        (ring_clk),
        .rst_n      (pad_rst_n),
        .test_mode  (test_mode),
        .test_rst_n (pad_rst_n),
        .sync_rst_n (ring_rst_n)
    );

    // Ring half of the core handshake, reset with the core
    reset_sync u_ring_link_reset (
        .clk        (ring_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .test_rst_n (pad_rst_n),
        .sync_rst_n (ring_link_rst_n)
    );

endmodule
