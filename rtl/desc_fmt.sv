// ==============================================================================
// desc_fmt.sv
// Descriptor FIFO with bypass, and the map history banks
// ==============================================================================

module desc_fmt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        strobe_accepted,
    input  logic [7:0]  map_number,
    input  logic        grant_valid,
    input  logic [23:0] grant_desc,
    input  logic        opportunity_valid,
    input  logic [23:0] opportunity_desc,
    input  logic        opportunities_done,
    input  logic        swap,
    output logic        tx_desc_valid,
    output logic [23:0] tx_desc,
    input  logic        tx_desc_take,
    output logic [8:0]  occupancy,
    input  logic        lookup_read,
    input  logic        lookup_bank,
    input  logic [7:0]  lookup_index,
    output logic [23:0] history_data,
    output logic [1:0]  bank_valid,
    output logic [8:0]  bank_count0,
    output logic [8:0]  bank_count1,
    input  logic        history_read,
    input  logic        history_bank,
    input  logic [7:0]  history_index,
    output logic        history_ready,
    output logic        history_rvalid
);

    logic        new_valid;
    logic        new_counted;
    logic [23:0] new_desc;
    logic [8:0]  desc_count;
    logic        eom_done;
    logic [8:0]  assign_pointer;
    logic [8:0]  tx_pointer;
    logic        out_free;
    logic        out_empty;
    logic        bypass;
    logic        fifo_write;
    logic        refill_read;
    logic        refill_stage1;
    logic        refill_stage2;
    logic        out_clk;
    logic        occupancy_clk;
    logic [31:0] ram_rdata;
    logic [8:0]  map_base;
    logic [8:0]  copy_issued;
    logic        copy_read;
    logic [8:0]  copy_address;
    logic        copy_stage1;
    logic        copy_stage2;
    logic [7:0]  copy_index1;
    logic [7:0]  copy_index2;
    logic        count_clk;
    logic        assign_clk;
    logic        tx_pointer_clk;
    logic        base_clk;
    logic        issue_clk;
    logic        index_clk;
    logic [1:0]  bank_count_clk;
    logic        build_bank;
    logic        swap_done;
    logic        building;
    logic        writing;
    logic        map_complete;
    logic        history_accept;
    logic        read_bank1;
    logic        read_bank2;
    logic        history_stage1;
    logic [1:0]  bank_write;
    logic [1:0]  bank_read;
    logic [7:0]  read_index;
    logic [31:0] history_rdata0;
    logic [31:0] history_rdata1;

    // ------------------------------------------------------------------------
    // Formatting
    // ------------------------------------------------------------------------

    // Data grants come during the walk, report opportunities after it, and
    // the end of map last, so at most one source is valid in a cycle.
    assign new_counted = grant_valid | opportunity_valid;
    assign new_valid   = new_counted | opportunities_done;

    always_comb begin
        if (grant_valid) begin
            new_desc = grant_desc;
        end else if (opportunity_valid) begin
            new_desc = opportunity_desc;
        end else begin
            new_desc = {2'b11, map_number, 5'd0, desc_count};
        end
    end

    clock_gate u_count_gate (
        .clk       (clk),
        .enable    (strobe_accepted | new_counted),
        .scan_en   (scan_en),
        .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            desc_count <= 9'd0;
        end else begin
            desc_count <= strobe_accepted ? 9'd0 : desc_count + 9'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eom_done <= 1'b0;
        end else begin
            eom_done <= ~strobe_accepted & (eom_done | opportunities_done);
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor FIFO
    // ------------------------------------------------------------------------

    // Every descriptor takes a FIFO slot, also when it bypasses to the
    // transmit register, so that the history copy finds the whole map there.
    assign out_free    = ~tx_desc_valid | tx_desc_take;
    assign out_empty   = out_free & (tx_pointer == assign_pointer) & ~refill_stage1 & ~refill_stage2;
    assign bypass      = new_valid & out_empty;
    assign refill_read = out_free & (tx_pointer != assign_pointer) & ~refill_stage1 & ~refill_stage2;

    // The end-of-map descriptor is not copied to the history, so when it
    // bypasses, its slot is never read and is left unwritten
    assign fifo_write = new_counted | (opportunities_done & ~out_empty);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refill_stage1 <= 1'b0;
            refill_stage2 <= 1'b0;
            tx_desc_valid <= 1'b0;
        end else begin
            refill_stage1 <= refill_read;
            refill_stage2 <= refill_stage1;
            tx_desc_valid <= bypass | refill_stage2 | (tx_desc_valid & ~tx_desc_take);
        end
    end

    clock_gate u_assign_gate (
        .clk       (clk),
        .enable    (new_valid),
        .scan_en   (scan_en),
        .gated_clk (assign_clk)
    );

    always_ff @(posedge assign_clk or negedge rst_n) begin
        if (!rst_n) begin
            assign_pointer <= 9'd0;
        end else begin
            assign_pointer <= assign_pointer + 9'd1;
        end
    end

    clock_gate u_tx_pointer_gate (
        .clk       (clk),
        .enable    (bypass | refill_read),
        .scan_en   (scan_en),
        .gated_clk (tx_pointer_clk)
    );

    always_ff @(posedge tx_pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_pointer <= 9'd0;
        end else begin
            tx_pointer <= tx_pointer + 9'd1;
        end
    end

    clock_gate u_out_gate (
        .clk       (clk),
        .enable    (bypass | refill_stage2),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_desc <= 24'd0;
        end else begin
            tx_desc <= bypass ? new_desc : ram_rdata[23:0];
        end
    end

    // Occupancy
    clock_gate u_occupancy_gate (
        .clk       (clk),
        .enable    (new_valid ^ tx_desc_take),
        .scan_en   (scan_en),
        .gated_clk (occupancy_clk)
    );

    always_ff @(posedge occupancy_clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy <= 9'd0;
        end else begin
            occupancy <= new_valid ? occupancy + 9'd1 : occupancy - 9'd1;
        end
    end

    sram_2p_256x32 u_desc_ram (
        .clk       (clk),
        .scan_en   (scan_en),
        .a_read    (refill_read | copy_read),
        .a_address (refill_read ? tx_pointer[7:0] : copy_address[7:0]),
        .a_rdata   (ram_rdata),
        .b_write   (fifo_write),
        .b_address (assign_pointer[7:0]),
        .b_wdata   ({8'd0, new_desc}),
        .b_mask    (32'hFFFF_FFFF)
    );

    // ------------------------------------------------------------------------
    // History copy
    // ------------------------------------------------------------------------

    // The map's descriptors are copied from the FIFO into its history bank
    // once the strobe's marker has swapped the banks, because reports that
    // precede the marker still look up the old map in that bank.
    assign copy_address = map_base + copy_issued;
    assign copy_read    = swap_done & (copy_issued != desc_count) & ~refill_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_stage1 <= 1'b0;
            copy_stage2 <= 1'b0;
        end else begin
            copy_stage1 <= copy_read;
            copy_stage2 <= copy_stage1;
        end
    end

    clock_gate u_base_gate (
        .clk       (clk),
        .enable    (strobe_accepted),
        .scan_en   (scan_en),
        .gated_clk (base_clk)
    );

    always_ff @(posedge base_clk or negedge rst_n) begin
        if (!rst_n) begin
            map_base <= 9'd0;
        end else begin
            map_base <= assign_pointer;
        end
    end

    // Copy index, through the read latency of the FIFO RAM
    clock_gate u_issue_gate (
        .clk       (clk),
        .enable    (strobe_accepted | copy_read),
        .scan_en   (scan_en),
        .gated_clk (issue_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_issued <= 9'd0;
            copy_index1 <= 8'd0;
        end else begin
            copy_issued <= strobe_accepted ? 9'd0 : copy_issued + 9'd1;
            copy_index1 <= copy_issued[7:0];
        end
    end

    clock_gate u_index_gate (
        .clk       (clk),
        .enable    (copy_stage1),
        .scan_en   (scan_en),
        .gated_clk (index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_index2 <= 8'd0;
        end else begin
            copy_index2 <= copy_index1;
        end
    end

    // ------------------------------------------------------------------------
    // Bank state
    // ------------------------------------------------------------------------

    assign writing      = building & swap_done;
    assign map_complete = writing & eom_done & (copy_issued == desc_count) & ~copy_stage1 & ~copy_stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            build_bank <= 1'b1;
            swap_done  <= 1'b0;
            building   <= 1'b0;
            bank_valid <= 2'b00;
        end else begin
            if (swap) begin
                build_bank              <= ~build_bank;
                swap_done               <= 1'b1;
                bank_valid[~build_bank] <= 1'b0;
            end else if (strobe_accepted) begin
                swap_done <= 1'b0;
            end

            if (strobe_accepted) begin
                building <= 1'b1;
            end else if (map_complete) begin
                building <= 1'b0;
            end

            if (map_complete) begin
                bank_valid[build_bank] <= 1'b1;
            end
        end
    end

    clock_gate u_count0_gate (
        .clk       (clk),
        .enable    (map_complete & ~build_bank),
        .scan_en   (scan_en),
        .gated_clk (bank_count_clk[0])
    );

    always_ff @(posedge bank_count_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            bank_count0 <= 9'd0;
        end else begin
            bank_count0 <= desc_count;
        end
    end

    clock_gate u_count1_gate (
        .clk       (clk),
        .enable    (map_complete & build_bank),
        .scan_en   (scan_en),
        .gated_clk (bank_count_clk[1])
    );

    always_ff @(posedge bank_count_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            bank_count1 <= 9'd0;
        end else begin
            bank_count1 <= desc_count;
        end
    end

    // ------------------------------------------------------------------------
    // History banks
    // ------------------------------------------------------------------------

    // Register reads wait for report lookups, and for the bank being written
    assign history_ready  = history_read & ~lookup_read & ~(writing & (history_bank == build_bank));
    assign history_accept = history_ready;

    assign bank_write[0] = copy_stage2 & ~build_bank;
    assign bank_write[1] = copy_stage2 & build_bank;
    assign bank_read[0]  = (lookup_read & ~lookup_bank) | (history_accept & ~history_bank);
    assign bank_read[1]  = (lookup_read & lookup_bank) | (history_accept & history_bank);
    assign read_index    = lookup_read ? lookup_index : history_index;

    sram_1p_256x32 u_history_ram0 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (bank_write[0] | bank_read[0]),
        .write   (bank_write[0]),
        .address (bank_write[0] ? copy_index2 : read_index),
        .wdata   (ram_rdata),
        .mask    (32'hFFFF_FFFF),
        .rdata   (history_rdata0)
    );

    sram_1p_256x32 u_history_ram1 (
        .clk     (clk),
        .scan_en (scan_en),
        .enable  (bank_write[1] | bank_read[1]),
        .write   (bank_write[1]),
        .address (bank_write[1] ? copy_index2 : read_index),
        .wdata   (ram_rdata),
        .mask    (32'hFFFF_FFFF),
        .rdata   (history_rdata1)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank1     <= 1'b0;
            read_bank2     <= 1'b0;
            history_stage1 <= 1'b0;
            history_rvalid <= 1'b0;
        end else begin
            read_bank1     <= lookup_read ? lookup_bank : history_bank;
            read_bank2     <= read_bank1;
            history_stage1 <= history_accept;
            history_rvalid <= history_stage1;
        end
    end

    assign history_data = read_bank2 ? history_rdata1[23:0] : history_rdata0[23:0];

endmodule
