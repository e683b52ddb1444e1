// ==============================================================================
// tx_if.sv
// Descriptor bytes and forwarded clock at the east pads
// ==============================================================================

module tx_if (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        desc_valid,
    input  logic [23:0] desc,
    output logic        desc_take,
    input  logic        strobe_accepted,
    output logic        map_active,
    output logic        count_map,
    output logic        tx_clk,
    output logic [7:0]  tx_data,
    output logic        tx_valid
);

    logic        tx_phase;
    logic        load_cycle;
    logic [1:0]  byte_index;
    logic [15:0] remaining;
    logic        remaining_clk;
    logic        current_eom;
    logic        last_eom_byte;
    logic        send;
    logic [7:0]  send_byte;
    logic        output_clk;

    // ------------------------------------------------------------------------
    // Divider
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_phase <= 1'b0;
        end else begin
            tx_phase <= ~tx_phase;
        end
    end

    assign tx_clk = tx_phase;

    // ------------------------------------------------------------------------
    // Byte sequence
    // ------------------------------------------------------------------------

    // A byte is chosen in the clk cycle after tx_clk rises and leaves on the
    // falling clk edge in the middle of that cycle.
    assign load_cycle    = tx_phase;
    assign desc_take     = load_cycle & (byte_index == 2'd0) & desc_valid;
    assign send          = load_cycle & ((byte_index != 2'd0) | desc_valid);
    assign last_eom_byte = load_cycle & (byte_index == 2'd2) & current_eom;

    always_comb begin
        case (byte_index)
            2'd1:    send_byte = remaining[15:8];
            2'd2:    send_byte = remaining[7:0];
            default: send_byte = desc[23:16];
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_index  <= 2'd0;
            current_eom <= 1'b0;
        end else if (desc_take) begin
            byte_index  <= 2'd1;
            current_eom <= (desc[23:22] == 2'b11);
        end else if (send) begin
            byte_index  <= (byte_index == 2'd2) ? 2'd0 : byte_index + 2'd1;
        end
    end

    clock_gate u_remaining_gate (
        .clk       (clk),
        .enable    (desc_take),
        .scan_en   (scan_en),
        .gated_clk (remaining_clk)
    );

    always_ff @(posedge remaining_clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 16'd0;
        end else begin
            remaining <= desc[15:0];
        end
    end

    // Map in progress
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_active <= 1'b0;
            count_map  <= 1'b0;
        end else begin
            map_active <= strobe_accepted | desc_take | (map_active & ~last_eom_byte);
            count_map  <= last_eom_byte;
        end
    end

    // ------------------------------------------------------------------------
    // Falling-edge output registers
    // ------------------------------------------------------------------------

    // The gate opens on the falling edges that follow a rising edge of
    // tx_clk, so tx_data and tx_valid change only in the quarter tx_clk
    // period after it. The enable is latched while tx_clk is still low.
    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (~tx_phase),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(negedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_data  <= 8'd0;
            tx_valid <= 1'b0;
        end else begin
            tx_valid <= send;
            if (send) begin
                tx_data <= send_byte;
            end
        end
    end

endmodule
