// ==============================================================================
// ring_if.sv
// Register ring delay line, frame decode and ring registers
// ==============================================================================

module ring_if (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        link_rst_n,
    input  logic        scan_en,
    input  logic        ring_din,
    output logic        ring_dout,
    input  logic        core_status,
    input  logic        rx_status,
    output logic        reset_core,
    output logic        reset_rx,
    output logic        core_request,
    output logic        core_write,
    output logic [6:0]  core_address,
    output logic [31:0] core_wdata,
    input  logic        core_acknowledge,
    input  logic [31:0] core_rdata
);

    localparam logic [1:0] CMD_WRITE    = 2'b00;
    localparam logic [1:0] CMD_READ     = 2'b01;
    localparam logic [1:0] CMD_FETCH    = 2'b10;

    localparam logic [1:0] STATUS_OK    = 2'b00;
    localparam logic [1:0] STATUS_ERROR = 2'b01;
    localparam logic [1:0] STATUS_BUSY  = 2'b10;
    localparam logic [1:0] STATUS_BAD   = 2'b11;

    typedef enum logic [1:0] {
        READ_NONE,
        READ_PENDING,
        READ_DONE,
        READ_FAILED
    } read_state_t;

    logic [50:0]  line;
    logic [5:0]   frame_position;
    logic         frame_full;
    logic [3:0]   hops;
    logic [1:0]   command;
    logic         done;
    logic [7:0]   address;
    logic [31:0]  data;
    logic         for_chip;
    logic         ring_register;
    logic         core_running;
    logic         rx_running;
    logic         acknowledge_seen;
    logic         core_busy;
    logic         core_start;
    logic [1:0]   fetch_status;
    logic [1:0]   status;
    logic [31:0]  ring_read_data;
    logic [49:0]  reply;
    read_state_t  read_state;
    logic [31:0]  held_data;
    logic         held_clk;
    logic         held_load;
    logic         ring_read;
    logic         response_load;
    logic         request_clk;

    // ------------------------------------------------------------------------
    // Status inputs
    // ------------------------------------------------------------------------

    sync_2ff u_core_running_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (core_status),
        .data_out (core_running)
    );

    sync_2ff u_rx_running_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (rx_status),
        .data_out (rx_running)
    );

    sync_2ff u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (link_rst_n),
        .data_in  (core_acknowledge),
        .data_out (acknowledge_seen)
    );

    // ------------------------------------------------------------------------
    // Frame position
    // ------------------------------------------------------------------------

    // line[0] is the input flop and line[50] drives the pad, so a bit leaves
    // exactly 50 cycles after it was sampled. A frame is complete in line[49:0]
    // when its last bit has just been sampled.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            frame_position <= 6'd0;
        end else if (frame_position == 6'd0 || frame_full) begin
            frame_position <= {5'd0, ring_din};
        end else begin
            frame_position <= frame_position + 6'd1;
        end
    end

    assign frame_full = (frame_position == 6'd50);

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------

    assign hops          = line[48:45];
    assign command       = line[44:43];
    assign done          = line[42];
    assign address       = line[39:32];
    assign data          = line[31:0];
    assign for_chip      = frame_full & ~done & (hops == 4'd0);
    assign ring_register = address[7];
    assign core_busy     = core_request | acknowledge_seen;

    always_comb begin
        case (read_state)
            READ_PENDING: fetch_status = STATUS_BUSY;
            READ_DONE:    fetch_status = STATUS_OK;
            default:      fetch_status = STATUS_ERROR;
        endcase
    end

    always_comb begin
        if (command == 2'b11) begin
            status = STATUS_BAD;
        end else if (command == CMD_FETCH) begin
            status = fetch_status;
        end else if (ring_register) begin
            status = STATUS_OK;
        end else if (!core_running) begin
            status = STATUS_ERROR;
        end else if (core_busy) begin
            status = STATUS_BUSY;
        end else begin
            status = STATUS_OK;
        end
    end

    assign core_start = for_chip & ~ring_register & (status == STATUS_OK)
                      & ((command == CMD_WRITE) | (command == CMD_READ));

    always_comb begin
        case (address)
            8'h80:   ring_read_data = {30'd0, reset_rx, reset_core};
            8'h81:   ring_read_data = {30'd0, ~rx_running, ~core_running};
            default: ring_read_data = 32'd0;
        endcase
    end

    // Reply fields
    always_comb begin
        reply = line[49:0];
        if (frame_full && !done) begin
            if (hops != 4'd0) begin
                reply[48:45] = hops - 4'd1;
            end else begin
                reply[42]    = 1'b1;
                reply[41:40] = status;
                if (command == CMD_FETCH) begin
                    reply[31:0] = held_data;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            line <= 51'd0;
        end else begin
            line <= {reply, ring_din};
        end
    end

    assign ring_dout = line[50];

    // ------------------------------------------------------------------------
    // Ring registers and read state
    // ------------------------------------------------------------------------

    // A ring read or a newer core read supersedes a core read in progress,
    // whose data is then dropped.
    assign ring_read     = for_chip & ring_register & (command == CMD_READ);
    assign response_load = core_request & acknowledge_seen & ~core_write & (read_state == READ_PENDING);
    assign held_load     = ring_read | response_load;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            reset_core <= 1'b0;
            reset_rx   <= 1'b0;
            read_state <= READ_NONE;
        end else begin
            if (for_chip && ring_register && command == CMD_WRITE && address == 8'h80) begin
                reset_core <= data[0];
                reset_rx   <= data[1];
            end

            if (ring_read) begin
                read_state <= READ_DONE;
            end else if (core_start && command == CMD_READ) begin
                read_state <= READ_PENDING;
            end else if (response_load) begin
                read_state <= READ_DONE;
            end else if (read_state == READ_PENDING && !core_running) begin
                read_state <= READ_FAILED;
            end
        end
    end

    clock_gate u_held_gate (
        .clk       (ring_clk),
        .enable    (held_load),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            held_data <= 32'd0;
        end else begin
            held_data <= ring_read ? ring_read_data : core_rdata;
        end
    end

    // ------------------------------------------------------------------------
    // Core handshake, ring half
    // ------------------------------------------------------------------------

    // The request is held until the acknowledge comes back. Both are reset
    // with the core, so a core reset never leaves a request to replay.
    always_ff @(posedge ring_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            core_request <= 1'b0;
        end else if (core_start) begin
            core_request <= 1'b1;
        end else if (acknowledge_seen) begin
            core_request <= 1'b0;
        end
    end

    clock_gate u_request_gate (
        .clk       (ring_clk),
        .enable    (core_start),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            core_write   <= 1'b0;
            core_address <= 7'd0;
            core_wdata   <= 32'd0;
        end else begin
            core_write   <= (command == CMD_WRITE);
            core_address <= address[6:0];
            core_wdata   <= data;
        end
    end

endmodule
