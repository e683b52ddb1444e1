// ==============================================================================
// cfg_regs.sv
// Core registers, status counters and memory access
// ==============================================================================

module cfg_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        request,
    input  logic        request_write,
    input  logic [6:0]  request_address,
    input  logic [31:0] request_wdata,
    output logic        acknowledge,
    output logic [31:0] response_rdata,
    output logic        sched_enable,
    output logic        init_request,
    output logic [15:0] default_quantum,
    output logic [15:0] default_rate,
    output logic [15:0] deficit_cap,
    output logic [15:0] token_cap,
    output logic [63:0] default_profile,
    output logic [31:0] beacon_slots,
    output logic [79:0] report_slots,
    input  logic [1:0]  lane_busy,
    input  logic        profile_busy,
    input  logic        walk_active,
    input  logic        map_active,
    input  logic [7:0]  map_number,
    input  logic [8:0]  start_position,
    input  logic [8:0]  desc_occupancy,
    input  logic        count_strobe_accepted,
    input  logic        count_strobe_ignored,
    input  logic        count_report_accepted,
    input  logic        count_report_unmatched,
    input  logic        count_report_busy,
    input  logic [1:0]  count_report_stale,
    input  logic        count_grant,
    input  logic        count_refusal,
    input  logic        count_no_subchannel,
    input  logic        count_poll,
    input  logic        count_map,
    input  logic [1:0]  count_rx_overflow,
    output logic [1:0]  lane_cfg_valid,
    input  logic [1:0]  lane_cfg_ready,
    output logic        mem_write,
    output logic [1:0]  mem_target,
    output logic [7:0]  mem_index,
    output logic [31:0] mem_wdata,
    input  logic [1:0]  lane_cfg_rvalid,
    input  logic [31:0] lane0_cfg_rdata,
    input  logic [31:0] lane1_cfg_rdata,
    output logic        pcfg_valid,
    input  logic        pcfg_ready,
    output logic [5:0]  pcfg_index,
    output logic [63:0] pcfg_wdata,
    input  logic        pcfg_rvalid,
    input  logic [63:0] pcfg_rdata,
    output logic        history_read,
    output logic        history_bank,
    output logic [7:0]  history_index,
    input  logic        history_ready,
    input  logic        history_rvalid,
    input  logic [23:0] history_data
);

    localparam logic [31:0] CHIP_ID = 32'h4D41_4302;

    typedef enum logic [1:0] {
        MEM_IDLE,
        MEM_REQUEST,
        MEM_WAIT
    } mem_state_t;

    logic         request_seen;
    logic         access;
    logic         write_access;
    logic [127:0] write_select;
    logic [31:0]  read_value;
    logic         response_clk;
    logic [31:0]  quanta;
    logic [31:0]  caps;
    logic [31:0]  mem_address;
    logic [31:0]  mem_wdata_high;
    logic [2:0]   mem_unit;
    logic         mem_lane;
    mem_state_t   mem_state;
    logic         mem_pending;
    logic         mem_start;
    logic         mem_complete;
    logic         mem_reading;
    logic         mem_taken;
    logic         mem_returned;
    logic [63:0]  mem_result;
    logic [63:0]  mem_rdata;
    logic         rdata_clk;
    logic         request_taken;
    logic         capture;
    logic         field_clk;
    logic         field_write;
    logic [6:0]   field_address;
    logic [31:0]  field_wdata;
    logic [15:0]  counter [12];
    logic [1:0]   counter_increment [12];
    logic         peak_write;
    logic         peak_rise;
    logic         peak_clk;
    logic [8:0]   desc_peak;

    // ------------------------------------------------------------------------
    // Ring handshake, core half
    // ------------------------------------------------------------------------

    // One access per request. The ring's held fields are taken into flops of
    // this domain in the first cycle that sees the synchronized request, with
    // no logic on the crossing, and the access follows a cycle later. Decoding
    // them straight from the ring's flops put the whole read multiplexer
    // inside the crossing's bound of one period.
    sync_2ff u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_taken <= 1'b0;
            acknowledge   <= 1'b0;
        end else begin
            request_taken <= request_seen;
            acknowledge   <= request_taken;
        end
    end

    assign capture = request_seen & ~request_taken;

    clock_gate u_field_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk or negedge rst_n) begin
        if (!rst_n) begin
            field_write   <= 1'b0;
            field_address <= 7'd0;
            field_wdata   <= 32'd0;
        end else begin
            field_write   <= request_write;
            field_address <= request_address;
            field_wdata   <= request_wdata;
        end
    end

    assign access       = request_taken & ~acknowledge;
    assign write_access = access & field_write;

    always_comb begin
        write_select = '0;
        write_select[field_address] = write_access;
    end

    clock_gate u_response_gate (
        .clk       (clk),
        .enable    (access & ~field_write),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk or negedge rst_n) begin
        if (!rst_n) begin
            response_rdata <= 32'd0;
        end else begin
            response_rdata <= read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sched_enable <= 1'b1;
            init_request <= 1'b0;
        end else begin
            if (write_select[7'h01]) begin
                sched_enable <= field_wdata[0];
            end
            init_request <= write_select[7'h01] & field_wdata[1];
        end
    end

    cfg_register #(.WIDTH(32), .RESET(32'h0400_0200)) u_quanta (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_select[7'h03]),
        .wdata   (field_wdata),
        .value   (quanta)
    );

    cfg_register #(.WIDTH(32), .RESET(32'h2000_2000)) u_caps (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_select[7'h04]),
        .wdata   (field_wdata),
        .value   (caps)
    );

    cfg_register #(.WIDTH(32), .RESET(32'h0400_0040)) u_profile_low (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_select[7'h05]),
        .wdata   (field_wdata),
        .value   (default_profile[31:0])
    );

    cfg_register #(.WIDTH(32), .RESET(32'h00FF_FF00)) u_profile_high (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_select[7'h06]),
        .wdata   (field_wdata),
        .value   (default_profile[63:32])
    );

    cfg_register #(.WIDTH(32), .RESET(32'h0000_0001)) u_beacon_slots (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_select[7'h07]),
        .wdata   (field_wdata),
        .value   (beacon_slots)
    );

    for (genvar k = 0; k < 8; k++) begin : g_report_slot
        cfg_register #(.WIDTH(10)) u_report_slot (
            .clk     (clk),
            .rst_n   (rst_n),
            .scan_en (scan_en),
            .write   (write_select[7'h08 + k]),
            .wdata   (field_wdata[9:0]),
            .value   (report_slots[k * 10 +: 10])
        );
    end

    assign default_quantum = quanta[15:0];
    assign default_rate    = quanta[31:16];
    assign deficit_cap     = caps[15:0];
    assign token_cap       = caps[31:16];

    // ------------------------------------------------------------------------
    // Memory access
    // ------------------------------------------------------------------------

    cfg_register #(.WIDTH(12)) u_mem_address (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_select[7'h10]),
        .wdata   (field_wdata[11:0]),
        .value   (mem_address[11:0])
    );

    cfg_register #(.WIDTH(32)) u_mem_wdata_low (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_select[7'h11]),
        .wdata   (field_wdata),
        .value   (mem_wdata)
    );

    cfg_register #(.WIDTH(32)) u_mem_wdata_high (
        .clk     (clk),
        .rst_n   (rst_n),
        .scan_en (scan_en),
        .write   (write_select[7'h12]),
        .wdata   (field_wdata),
        .value   (mem_wdata_high)
    );

    assign mem_address[31:12] = 20'd0;
    assign mem_unit           = mem_address[11:9];
    assign mem_lane           = mem_address[8];
    assign mem_target         = mem_unit[1:0];
    assign mem_index          = mem_address[7:0];
    assign pcfg_index         = mem_address[5:0];
    assign pcfg_wdata         = {mem_wdata_high, mem_wdata};
    assign history_bank       = mem_unit[0];
    assign history_index      = mem_address[7:0];

    // Targets 4 and 5 are read only, and 6 and 7 hold no memory. Such an
    // access completes at once, and a read returns 0.
    assign mem_start    = write_select[7'h13] & ~mem_pending & (field_wdata[1:0] != 2'd0) & (field_wdata[1:0] != 2'd3);
    assign mem_pending  = (mem_state != MEM_IDLE);
    assign mem_taken    = (mem_unit[2] ? history_ready : (mem_unit[1:0] == 2'd3 ? pcfg_ready : lane_cfg_ready[mem_lane]));
    assign mem_returned = (mem_unit[2] ? history_rvalid : (mem_unit[1:0] == 2'd3 ? pcfg_rvalid : lane_cfg_rvalid[mem_lane]));

    always_comb begin
        if (mem_unit[2]) begin
            mem_result = {40'd0, history_data};
        end else if (mem_unit[1:0] == 2'd3) begin
            mem_result = pcfg_rdata;
        end else if (mem_lane) begin
            mem_result = {32'd0, lane1_cfg_rdata};
        end else begin
            mem_result = {32'd0, lane0_cfg_rdata};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_state <= MEM_IDLE;
            mem_write <= 1'b0;
        end else begin
            case (mem_state)
                MEM_IDLE: begin
                    if (mem_start) begin
                        mem_write <= field_wdata[1];
                        if (mem_unit[2:1] == 2'b11 || (mem_unit[2] && field_wdata[1])) begin
                            mem_state <= MEM_IDLE;
                        end else begin
                            mem_state <= MEM_REQUEST;
                        end
                    end
                end

                MEM_REQUEST: begin
                    if (mem_taken) begin
                        mem_state <= (mem_write || mem_returned) ? MEM_IDLE : MEM_WAIT;
                    end
                end

                MEM_WAIT: begin
                    if (mem_returned) begin
                        mem_state <= MEM_IDLE;
                    end
                end

                default: begin
                    mem_state <= MEM_IDLE;
                end
            endcase
        end
    end

    assign lane_cfg_valid[0] = (mem_state == MEM_REQUEST) & ~mem_unit[2] & (mem_unit[1:0] != 2'd3) & ~mem_lane;
    assign lane_cfg_valid[1] = (mem_state == MEM_REQUEST) & ~mem_unit[2] & (mem_unit[1:0] != 2'd3) & mem_lane;
    assign pcfg_valid        = (mem_state == MEM_REQUEST) & (mem_unit == 3'd3);
    assign history_read      = (mem_state == MEM_REQUEST) & mem_unit[2] & ~mem_unit[1];

    // Read data
    assign mem_reading  = (mem_state == MEM_WAIT) | ((mem_state == MEM_REQUEST) & mem_taken & ~mem_write);
    assign mem_complete = (mem_reading & mem_returned)
                        | (mem_start & ~field_wdata[1] & (mem_unit[2:1] == 2'b11));

    clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (mem_complete),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_rdata <= 64'd0;
        end else begin
            mem_rdata <= mem_reading ? mem_result : 64'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Status counters
    // ------------------------------------------------------------------------

    assign counter_increment[0]  = {1'b0, count_strobe_accepted};
    assign counter_increment[1]  = {1'b0, count_strobe_ignored};
    assign counter_increment[2]  = {1'b0, count_report_accepted};
    assign counter_increment[3]  = {1'b0, count_report_unmatched};
    assign counter_increment[4]  = {1'b0, count_report_busy};
    assign counter_increment[5]  = {1'b0, count_report_stale[0]} + {1'b0, count_report_stale[1]};
    assign counter_increment[6]  = {1'b0, count_grant};
    assign counter_increment[7]  = {1'b0, count_refusal};
    assign counter_increment[8]  = {1'b0, count_no_subchannel};
    assign counter_increment[9]  = {1'b0, count_poll};
    assign counter_increment[10] = {1'b0, count_map};
    assign counter_increment[11] = {1'b0, count_rx_overflow[0]} + {1'b0, count_rx_overflow[1]};

    for (genvar i = 0; i < 12; i++) begin : g_counter
        cfg_counter u_counter (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .increment (counter_increment[i]),
            .clear     (write_select[7'h20 + i]),
            .count     (counter[i])
        );
    end

    // ------------------------------------------------------------------------
    // Descriptor FIFO peak
    // ------------------------------------------------------------------------

    // Every branch loads the occupancy, so a write that meets a new peak gives
    // the same value in either order. The branches stay apart because the
    // coverage of the chip must show that cycle.
    assign peak_write = write_select[7'h17];
    assign peak_rise  = desc_occupancy > desc_peak;

    clock_gate u_peak_gate (
        .clk       (clk),
        .enable    (peak_write | peak_rise),
        .scan_en   (scan_en),
        .gated_clk (peak_clk)
    );

    always_ff @(posedge peak_clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_peak <= 9'd0;
        end else begin
            case ({peak_write, peak_rise})
                2'b11:   desc_peak <= desc_occupancy;
                2'b10:   desc_peak <= desc_occupancy;
                default: desc_peak <= desc_occupancy;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------

    always_comb begin
        read_value = 32'd0;
        case (field_address)
            7'h00: read_value = CHIP_ID;
            7'h01: read_value = {31'd0, sched_enable};
            7'h02: read_value = {16'd0, map_number + 8'd1, 2'd0, mem_pending, map_active, walk_active, profile_busy, lane_busy};
            7'h03: read_value = quanta;
            7'h04: read_value = caps;
            7'h05: read_value = default_profile[31:0];
            7'h06: read_value = default_profile[63:32];
            7'h07: read_value = beacon_slots;
            7'h10: read_value = mem_address;
            7'h11: read_value = mem_wdata;
            7'h12: read_value = mem_wdata_high;
            7'h14: read_value = mem_rdata[31:0];
            7'h15: read_value = mem_rdata[63:32];
            7'h16: read_value = {23'd0, start_position};
            7'h17: read_value = {23'd0, desc_peak};
            default: begin
                if (field_address[6:3] == 4'h1) begin
                    read_value = {22'd0, report_slots[field_address[2:0] * 10 +: 10]};
                end else if (field_address[6:4] == 3'h2) begin
                    for (int index = 0; index < 12; index++) begin
                        if (field_address[3:0] == 4'(index)) begin
                            read_value = {16'd0, counter[index]};
                        end
                    end
                end
            end
        endcase
    end

endmodule
