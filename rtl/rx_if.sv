// ==============================================================================
// rx_if.sv
// Report capture, report FIFO and strobe crossing
// ==============================================================================

module rx_if (
    input  logic        rx_clk,
    input  logic        rx_rst_n,
    input  logic [7:0]  rx_data,
    input  logic        rx_valid,
    input  logic        rx_strobe,
    input  logic        clk,
    input  logic        read_rst_n,
    input  logic        scan_en,
    input  logic        block,
    output logic        strobe_event,
    output logic        fifo_valid,
    output logic [32:0] fifo_data,
    input  logic        fifo_pop,
    output logic [1:0]  overflow
);

    logic [7:0]  data_sample;
    logic        valid_sample;
    logic        strobe_sample;
    logic        strobe_previous;
    logic [1:0]  byte_count;
    logic        aligned;
    logic [23:0] word_head;
    logic        word_clk;
    logic        report_done;
    logic        strobe_rise;
    logic [2:0]  write_pointer;
    logic [2:0]  write_pointer_next;
    logic [2:0]  write_gray;
    logic [2:0]  read_gray_seen;
    logic [2:0]  read_pointer_seen;
    logic [2:0]  used;
    logic        full;
    logic        write_report;
    logic        strobe_taken;
    logic        marker_pending;
    logic        write_enable;
    logic        write_marker;
    logic        entry_lost;
    logic        both_lost;
    logic        strobe_toggle;
    logic        overflow_toggle;
    logic        double_toggle;
    logic [32:0] entry [4];
    logic [3:0]  entry_clk;
    logic [2:0]  write_gray_seen;
    logic [2:0]  read_pointer;
    logic [2:0]  read_pointer_next;
    logic [2:0]  read_gray;
    logic        strobe_synced;
    logic        strobe_seen;
    logic        overflow_synced;
    logic        overflow_seen;
    logic        double_synced;
    logic        double_seen;

    // ========================================================================
    // rx_clk side
    // ========================================================================

    // Pad flops
    // valid_sample resets to 1, so that bytes count only after rx_valid has
    // been seen low once. A run of reports that was cut by the reset is
    // then not taken up in the middle of a report.
    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            data_sample     <= 8'd0;
            valid_sample    <= 1'b1;
            strobe_sample   <= 1'b0;
            strobe_previous <= 1'b0;
        end else begin
            data_sample     <= rx_data;
            valid_sample    <= rx_valid;
            strobe_sample   <= rx_strobe;
            strobe_previous <= strobe_sample;
        end
    end

    // Report assembly
    assign report_done = aligned & valid_sample & (byte_count == 2'd3);
    assign strobe_rise = strobe_sample & ~strobe_previous;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            aligned <= 1'b0;
        end else begin
            aligned <= aligned | ~valid_sample;
        end
    end

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            byte_count <= 2'd0;
        end else if (valid_sample) begin
            byte_count <= byte_count + 2'd1;
        end else begin
            byte_count <= 2'd0;
        end
    end

    clock_gate u_word_gate (
        .clk       (rx_clk),
        .enable    (valid_sample),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            word_head <= 24'd0;
        end else begin
            word_head <= {word_head[15:0], data_sample};
        end
    end

    // FIFO fill level seen from the write side
    sync_2ff #(.WIDTH(3)) u_read_pointer_sync (
        .clk      (rx_clk),
        .rst_n    (rx_rst_n),
        .data_in  (read_gray),
        .data_out (read_gray_seen)
    );

    assign read_pointer_seen = {read_gray_seen[2],
                                read_gray_seen[2] ^ read_gray_seen[1],
                                read_gray_seen[2] ^ read_gray_seen[1] ^ read_gray_seen[0]};
    assign used = write_pointer - read_pointer_seen;
    assign full = used[2];

    // Write selection
    // A strobe is taken only when its marker has room, counting a report
    // completed on the same edge, which goes first. Its marker is then
    // written on the next edge, which can carry neither a report nor a strobe.
    assign write_report = report_done & ~full;
    assign strobe_taken = strobe_rise & (report_done ? (used < 3'd3) : ~full);
    assign write_marker = marker_pending | (strobe_taken & ~report_done);
    assign write_enable = write_report | write_marker;
    assign entry_lost   = (report_done & full) | (strobe_rise & ~strobe_taken);

    // A report and a strobe lost on one edge are two losses: the first
    // toggle counts the edge, the second the extra loss. Each toggle changes
    // at most once an rx_clk edge and crosses on its own.
    assign both_lost    = report_done & full & strobe_rise;

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            marker_pending  <= 1'b0;
            strobe_toggle   <= 1'b0;
            overflow_toggle <= 1'b0;
            double_toggle   <= 1'b0;
        end else begin
            marker_pending  <= strobe_taken & report_done;
            strobe_toggle   <= strobe_toggle ^ strobe_taken;
            overflow_toggle <= overflow_toggle ^ entry_lost;
            double_toggle   <= double_toggle ^ both_lost;
        end
    end

    // Write pointer
    assign write_pointer_next = write_pointer + {2'd0, write_enable};

    always_ff @(posedge rx_clk or negedge rx_rst_n) begin
        if (!rx_rst_n) begin
            write_pointer <= 3'd0;
            write_gray    <= 3'd0;
        end else begin
            write_pointer <= write_pointer_next;
            write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // FIFO entries
    for (genvar i = 0; i < 4; i++) begin : g_entry
        clock_gate u_entry_gate (
            .clk       (rx_clk),
            .enable    (write_enable & (write_pointer[1:0] == i[1:0])),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[i])
        );

        logic [32:0] value;

        always_ff @(posedge entry_clk[i] or negedge rx_rst_n) begin
            if (!rx_rst_n) begin
                value <= 33'd0;
            end else begin
                value <= {write_marker, word_head, data_sample};
            end
        end

        assign entry[i] = value;
    end

    // ========================================================================
    // clk side
    // ========================================================================

    sync_2ff #(.WIDTH(3)) u_write_pointer_sync (
        .clk      (clk),
        .rst_n    (read_rst_n),
        .data_in  (write_gray),
        .data_out (write_gray_seen)
    );

    assign fifo_valid = (read_gray != write_gray_seen) & ~block;
    assign fifo_data  = entry[read_pointer[1:0]];

    assign read_pointer_next = read_pointer + {2'd0, fifo_pop};

    always_ff @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pointer <= 3'd0;
            read_gray    <= 3'd0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    // Strobe event
    // A strobe that arrives during the block is held back, not dropped, so
    // that events and FIFO markers stay paired until the clear.
    sync_2ff u_strobe_sync (
        .clk      (clk),
        .rst_n    (read_rst_n),
        .data_in  (strobe_toggle),
        .data_out (strobe_synced)
    );

    always_ff @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            strobe_seen <= 1'b0;
        end else if (!block) begin
            strobe_seen <= strobe_synced;
        end
    end

    assign strobe_event = (strobe_synced ^ strobe_seen) & ~block;

    // Lost entries
    sync_2ff u_overflow_sync (
        .clk      (clk),
        .rst_n    (read_rst_n),
        .data_in  (overflow_toggle),
        .data_out (overflow_synced)
    );

    sync_2ff u_double_sync (
        .clk      (clk),
        .rst_n    (read_rst_n),
        .data_in  (double_toggle),
        .data_out (double_synced)
    );

    always_ff @(posedge clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            overflow_seen <= 1'b0;
            double_seen   <= 1'b0;
        end else begin
            overflow_seen <= overflow_synced;
            double_seen   <= double_synced;
        end
    end

    assign overflow = {double_synced ^ double_seen, overflow_synced ^ overflow_seen};

endmodule
