// ==============================================================================
// sched_lane.sv
// Scheduler lane: queue state, reports and the walk
// ==============================================================================

module sched_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out,
    input  logic        walk_start,
    input  logic [7:0]  walk_first_step,
    input  logic        walk_parity,
    input  logic        walk_init,
    input  logic [15:0] walk_quantum,
    input  logic [15:0] walk_rate,
    input  logic [15:0] walk_deficit_cap,
    input  logic [15:0] walk_token_cap,
    output logic        walk_busy,
    output logic        walk_active,
    input  logic        rpt_valid,
    output logic        rpt_ready,
    input  logic [7:0]  rpt_queue,
    input  logic [15:0] rpt_backlog,
    input  logic        rpt_parity,
    output logic        rpt_stale,
    output logic        req_valid,
    input  logic        req_ready,
    output logic [7:0]  req_step,
    output logic [15:0] req_bytes,
    input  logic        vrd_valid,
    input  logic [15:0] vrd_bytes,
    input  logic        cfg_valid,
    output logic        cfg_ready,
    input  logic        cfg_write,
    input  logic [1:0]  cfg_target,
    input  logic [7:0]  cfg_index,
    input  logic [31:0] cfg_wdata,
    output logic        cfg_rvalid,
    output logic [31:0] cfg_rdata
);

    // Port registers
    logic        start_in;
    logic [7:0]  first_step_in;
    logic        parity_in;
    logic        init_in;
    logic [15:0] quantum_in;
    logic [15:0] rate_in;
    logic [15:0] deficit_cap_in;
    logic [15:0] token_cap_in;
    logic        verdict_in;
    logic [13:0] placed_in;
    logic        ready_in;

    // Reports
    logic        report_clk;
    logic        report_load;
    logic        report_valid;
    logic        report_taken;
    logic [7:0]  report_queue;
    logic [15:0] report_backlog;
    logic        report_parity;
    logic        report_hold;
    logic [7:0]  report_offset;
    logic        report_read;
    logic        report_in_flight;
    logic        report_stale;
    logic        read_conflict;
    logic        report_blocked;
    logic        report_write;
    logic        report_drop;
    logic        report_done;

    // Memory accesses
    logic        access_clk;
    logic        access_load;
    logic        access_valid;
    logic        access_taken;
    logic        access_write;
    logic [1:0]  access_target;
    logic [7:0]  access_index;
    logic [31:0] access_wdata;
    logic        access_hold;
    logic        access_execute;
    logic        access_read;
    logic        access_store;
    logic        access_rate;
    logic        access_backlog;
    logic        access_credit;
    logic        return_stage1;
    logic        return_stage2;
    logic [1:0]  return_target1;
    logic [1:0]  return_target2;
    logic        rdata_clk;

    // Initialization sweep
    logic        sweep_pending;
    logic        sweep_running;
    logic        sweep_begin;
    logic        sweep_last;
    logic        pending_next;
    logic        running_next;
    logic        sweep_clk;
    logic [7:0]  sweep_address;

    // Walk
    logic        lane_idle;
    logic        start_accept;
    logic        walk_clk;
    logic [7:0]  walk_first;
    logic        current_parity;
    logic        read_clk;
    logic [8:0]  read_count;
    logic [7:0]  read_address;
    logic        read_room;
    logic        issue;
    logic [7:0]  issue_address;
    logic        occupancy_clk;
    logic [4:0]  occupancy;
    logic        read_stage1;
    logic        read_stage2;
    logic        result_valid;
    logic [15:0] result_effective;
    logic [15:0] result_deficit;
    logic [15:0] result_tokens;
    logic [15:0] result_grant;
    logic        result_clk;
    logic [3:0]  result_slot;
    logic        ready_clk;
    logic [4:0]  ready_count;
    logic        output_load;
    logic        output_clk;
    logic [7:0]  output_address;
    logic        request_clk;
    logic [15:0] table_grant;
    logic        verdict_clk;
    logic [7:0]  verdict_address;
    logic [15:0] verdict_deficit;
    logic [15:0] verdict_tokens;
    logic        update_clk;
    logic        credit_update_valid;
    logic [7:0]  credit_update_address;
    logic [31:0] credit_update_data;
    logic        pending_clk;
    logic [4:0]  pending_count;
    logic        writeback_ready;
    logic        writeback_write;
    logic        writeback_clk;
    logic [8:0]  writeback_count;
    logic [7:0]  writeback_address;
    logic [15:0] writeback_effective;
    logic [13:0] writeback_placed;
    logic        writeback_reported;
    logic [15:0] writeback_backlog;
    logic        walk_end;

    // Memory ports
    logic [7:0]  memory_read_address;
    logic        backlog_read;
    logic [31:0] backlog_rdata;
    logic        backlog_write;
    logic [7:0]  backlog_write_address;
    logic [31:0] backlog_write_data;
    logic [31:0] backlog_write_mask;
    logic        credit_read;
    logic [31:0] credit_rdata;
    logic        credit_write;
    logic [7:0]  credit_write_address;
    logic [31:0] credit_write_data;
    logic        rate_enable;
    logic        rate_write;
    logic [7:0]  rate_address;
    logic [31:0] rate_wdata;
    logic [31:0] rate_rdata;

    // Chains are stitched after placement
    assign scan_out = 2'b00;

    // ==========================================================================
    // Port registers
    // ==========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_in       <= 1'b0;
            first_step_in  <= '0;
            parity_in      <= 1'b0;
            init_in        <= 1'b0;
            quantum_in     <= '0;
            rate_in        <= '0;
            deficit_cap_in <= '0;
            token_cap_in   <= '0;
            verdict_in     <= 1'b0;
            placed_in      <= '0;
            ready_in       <= 1'b0;
        end else begin
            start_in       <= walk_start;
            first_step_in  <= walk_first_step;
            parity_in      <= walk_parity;
            init_in        <= walk_init;
            quantum_in     <= walk_quantum;
            rate_in        <= walk_rate;
            deficit_cap_in <= walk_deficit_cap;
            token_cap_in   <= walk_token_cap;
            verdict_in     <= vrd_valid;
            placed_in      <= vrd_bytes[13:0];
            ready_in       <= req_ready;
        end
    end

    // ==========================================================================
    // Initialization sweep
    // ==========================================================================

    // An init that arrives during a walk waits for the walk's last write-back
    assign sweep_begin  = sweep_pending & ~sweep_running & ~walk_active & ~start_in;
    assign sweep_last   = sweep_address == 8'd255;
    assign pending_next = init_in | (sweep_pending & ~sweep_begin);
    assign running_next = sweep_begin | (sweep_running & ~sweep_last);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_pending <= 1'b1;
            sweep_running <= 1'b0;
            walk_busy     <= 1'b1;
        end else begin
            sweep_pending <= pending_next;
            sweep_running <= running_next;
            walk_busy     <= pending_next | running_next;
        end
    end

    clock_gate u_sweep_gate (
        .clk       (clk),
        .enable    (sweep_running),
        .scan_en   (scan_en),
        .gated_clk (sweep_clk)
    );

    always_ff @(posedge sweep_clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_address <= '0;
        end else begin
            sweep_address <= sweep_address + 8'd1;
        end
    end

    // ==========================================================================
    // Walk reads
    // ==========================================================================

    // A start during a sweep is kept and its reads follow the sweep
    assign start_accept  = start_in & ~walk_active;
    assign read_room     = walk_active & ~read_count[8] & ~occupancy[4];
    assign issue         = ~sweep_running & (start_accept | read_room);
    assign issue_address = start_accept ? first_step_in : read_address;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_active <= 1'b0;
            read_stage1 <= 1'b0;
            read_stage2 <= 1'b0;
        end else begin
            walk_active <= start_accept | (walk_active & ~walk_end);
            read_stage1 <= issue;
            read_stage2 <= read_stage1;
        end
    end

    // Walk registers
    clock_gate u_walk_gate (
        .clk       (clk),
        .enable    (start_accept),
        .scan_en   (scan_en),
        .gated_clk (walk_clk)
    );

    always_ff @(posedge walk_clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_first     <= '0;
            current_parity <= 1'b0;
        end else begin
            walk_first     <= first_step_in;
            current_parity <= parity_in;
        end
    end

    // Read counter
    clock_gate u_read_gate (
        .clk       (clk),
        .enable    (issue | start_accept),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count   <= '0;
            read_address <= '0;
        end else begin
            read_count   <= start_accept ? {8'd0, issue} : read_count + 9'd1;
            read_address <= issue ? issue_address + 8'd1 : first_step_in;
        end
    end

    // Slots from read issue to backlog write-back
    clock_gate u_occupancy_gate (
        .clk       (clk),
        .enable    (issue ^ writeback_write),
        .scan_en   (scan_en),
        .gated_clk (occupancy_clk)
    );

    always_ff @(posedge occupancy_clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy <= '0;
        end else begin
            occupancy <= issue ? occupancy + 5'd1 : occupancy - 5'd1;
        end
    end

    // ==========================================================================
    // Step arithmetic and in-flight table
    // ==========================================================================

    lane_grant u_grant (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .read_valid   (read_stage2),
        .backlog_word (backlog_rdata),
        .credit_word  (credit_rdata),
        .rate_word    (rate_rdata),
        .deficit_cap  (deficit_cap_in),
        .token_cap    (token_cap_in),
        .result_valid (result_valid),
        .effective    (result_effective),
        .deficit      (result_deficit),
        .tokens       (result_tokens),
        .grant        (result_grant)
    );

    clock_gate u_result_gate (
        .clk       (clk),
        .enable    (result_valid | start_accept),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_slot <= '0;
        end else begin
            result_slot <= start_accept ? first_step_in[3:0] : result_slot + 4'd1;
        end
    end

    lane_inflight u_inflight (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .allocate            (issue),
        .allocate_slot       (issue_address[3:0]),
        .result_write        (result_valid),
        .result_slot         (result_slot),
        .result_effective    (result_effective),
        .result_deficit      (result_deficit),
        .result_tokens       (result_tokens),
        .result_grant        (result_grant),
        .placed_write        (verdict_in),
        .placed_slot         (verdict_address[3:0]),
        .placed_bytes        (placed_in),
        .report_mark         (report_write & report_in_flight),
        .report_slot         (report_queue[3:0]),
        .grant_slot          (output_address[3:0]),
        .grant               (table_grant),
        .verdict_slot        (verdict_address[3:0]),
        .verdict_deficit     (verdict_deficit),
        .verdict_tokens      (verdict_tokens),
        .writeback_slot      (writeback_address[3:0]),
        .writeback_effective (writeback_effective),
        .writeback_placed    (writeback_placed),
        .writeback_reported  (writeback_reported)
    );

    // ==========================================================================
    // Requests to the merge
    // ==========================================================================

    // req_ready reaches this decision through its port register, so a request
    // can still follow in each of the two cycles after req_ready falls.
    assign output_load = (ready_count != 5'd0) & ready_in;

    clock_gate u_ready_gate (
        .clk       (clk),
        .enable    (result_valid ^ output_load),
        .scan_en   (scan_en),
        .gated_clk (ready_clk)
    );

    always_ff @(posedge ready_clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_count <= '0;
        end else begin
            ready_count <= result_valid ? ready_count + 5'd1 : ready_count - 5'd1;
        end
    end

    clock_gate u_output_gate (
        .clk       (clk),
        .enable    (output_load | start_accept),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_address <= '0;
        end else begin
            output_address <= start_accept ? first_step_in : output_address + 8'd1;
        end
    end

    clock_gate u_request_gate (
        .clk       (clk),
        .enable    (output_load),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk or negedge rst_n) begin
        if (!rst_n) begin
            req_step  <= '0;
            req_bytes <= '0;
        end else begin
            req_step  <= output_address;
            req_bytes <= table_grant;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid <= 1'b0;
        end else begin
            req_valid <= output_load;
        end
    end

    // ==========================================================================
    // Verdicts and write-back
    // ==========================================================================

    clock_gate u_verdict_gate (
        .clk       (clk),
        .enable    (verdict_in | start_accept),
        .scan_en   (scan_en),
        .gated_clk (verdict_clk)
    );

    always_ff @(posedge verdict_clk or negedge rst_n) begin
        if (!rst_n) begin
            verdict_address <= '0;
        end else begin
            verdict_address <= start_accept ? first_step_in : verdict_address + 8'd1;
        end
    end

    // Credit write-back
    clock_gate u_update_gate (
        .clk       (clk),
        .enable    (verdict_in),
        .scan_en   (scan_en),
        .gated_clk (update_clk)
    );

    always_ff @(posedge update_clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_update_address <= '0;
            credit_update_data    <= '0;
        end else begin
            credit_update_address <= verdict_address;
            credit_update_data    <= {verdict_tokens - {2'd0, placed_in}, verdict_deficit - {2'd0, placed_in}};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_update_valid <= 1'b0;
        end else begin
            credit_update_valid <= verdict_in;
        end
    end

    // Backlog write-backs waiting behind reports
    assign writeback_ready = pending_count != 5'd0;
    assign writeback_write = writeback_ready & ~report_write;
    assign writeback_backlog = writeback_effective - {2'd0, writeback_placed};
    assign walk_end = writeback_write & (writeback_count == 9'd255);

    clock_gate u_pending_gate (
        .clk       (clk),
        .enable    (verdict_in ^ writeback_write),
        .scan_en   (scan_en),
        .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_count <= '0;
        end else begin
            pending_count <= verdict_in ? pending_count + 5'd1 : pending_count - 5'd1;
        end
    end

    clock_gate u_writeback_gate (
        .clk       (clk),
        .enable    (writeback_write | start_accept),
        .scan_en   (scan_en),
        .gated_clk (writeback_clk)
    );

    always_ff @(posedge writeback_clk or negedge rst_n) begin
        if (!rst_n) begin
            writeback_count   <= '0;
            writeback_address <= '0;
        end else begin
            writeback_count   <= start_accept ? 9'd0 : writeback_count + 9'd1;
            writeback_address <= start_accept ? first_step_in : writeback_address + 8'd1;
        end
    end

    // ==========================================================================
    // Reports
    // ==========================================================================

    // The port register holds a taken report until it is written or dropped
    assign report_hold = report_valid & report_taken;
    assign report_load = ~report_hold | report_done;

    clock_gate u_report_gate (
        .clk       (clk),
        .enable    (report_load),
        .scan_en   (scan_en),
        .gated_clk (report_clk)
    );

    always_ff @(posedge report_clk or negedge rst_n) begin
        if (!rst_n) begin
            report_valid   <= 1'b0;
            report_taken   <= 1'b0;
            report_queue   <= '0;
            report_backlog <= '0;
            report_parity  <= 1'b0;
        end else begin
            report_valid   <= rpt_valid;
            report_taken   <= rpt_ready;
            report_queue   <= rpt_queue;
            report_backlog <= rpt_backlog;
            report_parity  <= rpt_parity;
        end
    end

    // Stale rule against the last walk started
    assign report_offset    = report_queue - walk_first;
    assign report_read      = {1'b0, report_offset} < read_count;
    assign report_in_flight = report_read & ({1'b0, report_offset} >= writeback_count);
    assign report_stale     = report_read & (report_parity == current_parity);

    // A report waits while its queue is read on port A, and in the start
    // cycle of a walk, whose registers are not loaded yet.
    assign read_conflict  = issue & (issue_address == report_queue);
    assign report_blocked = start_accept | sweep_running | (access_execute & access_backlog) | read_conflict;
    assign report_write   = report_hold & ~report_blocked & ~report_stale;
    assign report_drop    = report_hold & ~report_blocked & report_stale;
    assign report_done    = report_write | report_drop;

    // Ready pulses for a request seen in the port register, which is taken
    // in the cycle where rpt_valid and rpt_ready are both high.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_ready <= 1'b0;
            rpt_stale <= 1'b0;
        end else begin
            rpt_ready <= report_valid & ~report_taken & ~rpt_ready & ~walk_busy;
            rpt_stale <= report_drop;
        end
    end

    // ==========================================================================
    // Memory accesses
    // ==========================================================================

    assign access_hold    = access_valid & access_taken;
    assign access_load    = ~access_hold | access_execute;
    assign lane_idle      = ~walk_active & ~start_in & ~sweep_pending & ~sweep_running;
    assign access_execute = access_hold & lane_idle;
    assign access_read    = access_execute & ~access_write;
    assign access_store   = access_execute & access_write;
    assign access_rate    = access_target == 2'd0;
    assign access_backlog = access_target == 2'd1;
    assign access_credit  = access_target == 2'd2;

    clock_gate u_access_gate (
        .clk       (clk),
        .enable    (access_load),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    always_ff @(posedge access_clk or negedge rst_n) begin
        if (!rst_n) begin
            access_valid  <= 1'b0;
            access_taken  <= 1'b0;
            access_write  <= 1'b0;
            access_target <= '0;
            access_index  <= '0;
            access_wdata  <= '0;
        end else begin
            access_valid  <= cfg_valid;
            access_taken  <= cfg_ready;
            access_write  <= cfg_write;
            access_target <= cfg_target;
            access_index  <= cfg_index;
            access_wdata  <= cfg_wdata;
        end
    end

    // Same handshake as reports, raised only while the lane is idle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ready      <= 1'b0;
            return_stage1  <= 1'b0;
            return_stage2  <= 1'b0;
            return_target1 <= '0;
            return_target2 <= '0;
            cfg_rvalid     <= 1'b0;
        end else begin
            cfg_ready      <= access_valid & ~access_taken & ~cfg_ready & lane_idle;
            return_stage1  <= access_read;
            return_stage2  <= return_stage1;
            return_target1 <= access_target;
            return_target2 <= return_target1;
            cfg_rvalid     <= return_stage2;
        end
    end

    // Read data
    clock_gate u_rdata_gate (
        .clk       (clk),
        .enable    (return_stage2),
        .scan_en   (scan_en),
        .gated_clk (rdata_clk)
    );

    always_ff @(posedge rdata_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_rdata <= '0;
        end else begin
            case (return_target2)
                2'd1:    cfg_rdata <= backlog_rdata;
                2'd2:    cfg_rdata <= credit_rdata;
                default: cfg_rdata <= rate_rdata;
            endcase
        end
    end

    // ==========================================================================
    // Memories
    // ==========================================================================

    assign memory_read_address = issue ? issue_address : access_index;

    // Backlog array
    assign backlog_read  = issue | (access_read & access_backlog);
    assign backlog_write = sweep_running | (access_store & access_backlog) | report_write | writeback_write;

    always_comb begin
        backlog_write_address = access_index;
        backlog_write_data    = access_wdata;
        backlog_write_mask    = 32'hFFFF_FFFF;
        if (report_write) begin
            backlog_write_address = report_queue;
            backlog_write_data    = {15'd0, report_parity, report_backlog};
            backlog_write_mask    = 32'h0001_FFFF;
        end else if (writeback_write) begin
            backlog_write_address = writeback_address;
            backlog_write_data    = {current_parity, writeback_placed, current_parity, writeback_backlog};
            backlog_write_mask    = writeback_reported ? 32'hFFFE_0000 : 32'hFFFF_FFFF;
        end else if (sweep_running) begin
            backlog_write_address = sweep_address;
            backlog_write_data    = 32'd0;
        end
    end

    sram_2p_256x32 u_backlog_ram (
        .clk       (clk),
        .scan_en   (scan_en),
        .a_read    (backlog_read),
        .a_address (memory_read_address),
        .a_rdata   (backlog_rdata),
        .b_write   (backlog_write),
        .b_address (backlog_write_address),
        .b_wdata   (backlog_write_data),
        .b_mask    (backlog_write_mask)
    );

    // Credit array
    assign credit_read  = issue | (access_read & access_credit);
    assign credit_write = sweep_running | (access_store & access_credit) | credit_update_valid;

    always_comb begin
        credit_write_address = access_index;
        credit_write_data    = access_wdata;
        if (credit_update_valid) begin
            credit_write_address = credit_update_address;
            credit_write_data    = credit_update_data;
        end else if (sweep_running) begin
            credit_write_address = sweep_address;
            credit_write_data    = 32'd0;
        end
    end

    sram_2p_256x32 u_credit_ram (
        .clk       (clk),
        .scan_en   (scan_en),
        .a_read    (credit_read),
        .a_address (memory_read_address),
        .a_rdata   (credit_rdata),
        .b_write   (credit_write),
        .b_address (credit_write_address),
        .b_wdata   (credit_write_data),
        .b_mask    (32'hFFFF_FFFF)
    );

    // Quanta and rates
    assign rate_enable  = issue | sweep_running | (access_execute & access_rate);
    assign rate_write   = sweep_running | (access_store & access_rate);
    assign rate_address = issue ? issue_address : (sweep_running ? sweep_address : access_index);
    assign rate_wdata   = sweep_running ? {rate_in, quantum_in} : access_wdata;

    sram_1p_256x32 u_rate_ram (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (rate_enable),
        .write   (rate_write),
        .address (rate_address),
        .wdata   (rate_wdata),
        .mask    (32'hFFFF_FFFF),
        .rdata   (rate_rdata)
    );

    // ==========================================================================
    // Assertions
    // ==========================================================================

    // The two-port macros have no same-address handling. Every check holds
    // only out of reset, since a state from before the reset means nothing.
    // The checks run at the falling edge, on the values that the next rising
    // edge takes, since a reset that a random start state leaves high until
    // the first rising edge has acted by then.
    always_ff @(negedge clk) begin
        if (rst_n & backlog_read & backlog_write) begin
            assert (memory_read_address != backlog_write_address);
        end
        if (rst_n & credit_read & credit_write) begin
            assert (memory_read_address != credit_write_address);
        end
    end

    // A start during a walk would be lost, and a verdict needs a request
    always_ff @(negedge clk) begin
        if (rst_n & start_in) begin
            assert (!walk_active);
        end
        if (rst_n & verdict_in) begin
            assert (verdict_address != output_address);
        end
    end

endmodule
