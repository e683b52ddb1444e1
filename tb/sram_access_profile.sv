// ==============================================================================
// sram_access_profile.sv
// Access count of the profile SRAM and its read-ahead
// ==============================================================================

module sram_access_profile (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,
    input  logic            men,
    input  logic            wen,
    input  logic            ren,
    input  logic [1:0]      issue_kind,
    input  logic            issue_lane,
    input  logic [1:0]      kind_2,
    input  logic            lane_2,
    input  logic            walk_start,
    input  logic [1:0][7:0] walk_first_step,
    input  logic [1:0]      term_advance,
    input  logic            conv_valid,
    input  logic            conv_lane,
    input  logic            pcfg_rvalid
);

    // Read tags of tile_conv
    localparam logic [1:0] READ_ACCESS  = 2'd1;
    localparam logic [1:0] READ_CURRENT = 2'd2;
    localparam logic [1:0] READ_NEXT    = 2'd3;

    logic   read_issue;

    // Reads in flight and in the profile registers, by number
    int     next_id  = 0;
    int     stage1   = -1;
    int     stage2   = -1;
    int     current_tag [2] = '{-1, -1};
    int     next_tag    [2] = '{-1, -1};
    bit     taken    [int];
    string  category [int];

    // A reset pulse between two edges clears the registers as well
    bit     reset_seen = 1'b0;

    // Walk position of each lane
    int     advances [2] = '{0, 0};
    bit     aligned  [2] = '{1'b1, 1'b1};

    sram_access_port #(.MACRO("u_profile_ram"), .PORT("A"), .DEFERRED(1'b1)) u_profile (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .men          (men),
        .wen          (wen),
        .ren          (ren),
        .write_needed (1'b1),
        .consume      (1'b0),
        .read_issue   (read_issue)
    );

    function automatic bit held(input int id);
        return (current_tag[0] == id) || (current_tag[1] == id) || (next_tag[0] == id) || (next_tag[1] == id);
    endfunction

    function automatic void take(input int id);
        if (!taken[id]) begin
            taken[id] = 1'b1;
            u_profile.note_used();
        end
    endfunction

    // A read is closed once no register holds its data
    function automatic void release_read(input int id, input bit reset = 1'b0);
        if (id < 0 || held(id) || !taken.exists(id)) begin
            return;
        end
        if (!taken[id]) begin
            u_profile.note_unused(reset ? "lost in a reset" : category[id]);
        end
        taken.delete(id);
        category.delete(id);
    endfunction

    always @(negedge rst_n) begin
        reset_seen = 1'b1;
    end

    always @(posedge clk) begin
        int old_current [2];
        int old_next    [2];
        int landing;
        int id;
        int relative;

        if (rst_n !== 1'b1 || reset_seen) begin
            for (int l = 0; l < 2; l++) begin
                old_current[l] = current_tag[l];
                old_next[l]    = next_tag[l];
                current_tag[l] = -1;
                next_tag[l]    = -1;
                release_read(old_current[l], 1'b1);
                release_read(old_next[l], 1'b1);
            end
            old_current[0] = stage1;
            old_current[1] = stage2;
            stage1 = -1;
            stage2 = -1;
            release_read(old_current[0], 1'b1);
            release_read(old_current[1], 1'b1);
            reset_seen = 1'b0;
        end

        if (rst_n === 1'b1) begin
            // Stage 1 of the converter takes the lane's current profile
            if (conv_valid === 1'b1 && current_tag[conv_lane] >= 0) begin
                take(current_tag[conv_lane]);
            end

            // Landing read
            landing = stage2;
            if (landing >= 0 && kind_2 == READ_ACCESS && pcfg_rvalid === 1'b1) begin
                take(landing);
            end

            // Profile registers at the coming edge
            for (int l = 0; l < 2; l++) begin
                old_current[l] = current_tag[l];
                old_next[l]    = next_tag[l];
                if (term_advance[l]) begin
                    current_tag[l] = old_next[l];
                end else if (kind_2 == READ_CURRENT && lane_2 == 1'(l)) begin
                    current_tag[l] = landing;
                end
                if (kind_2 == READ_NEXT && lane_2 == 1'(l)) begin
                    next_tag[l] = landing;
                end
            end
            if (landing >= 0 && kind_2 != READ_ACCESS && kind_2 != READ_CURRENT && kind_2 != READ_NEXT) begin
                u_profile.note_error("read landed without a tag");
            end
            if (landing < 0 && (kind_2 == READ_CURRENT || kind_2 == READ_NEXT || kind_2 == READ_ACCESS)) begin
                u_profile.note_error("tag landed without a read");
            end
            for (int l = 0; l < 2; l++) begin
                release_read(old_current[l]);
                release_read(old_next[l]);
            end
            release_read(landing);

            // Walk position, counted as the lane merge moves each lane on
            if (walk_start === 1'b1) begin
                for (int l = 0; l < 2; l++) begin
                    advances[l] = 0;
                    aligned[l]  = walk_first_step[l][2:0] == 3'd0;
                end
            end

            // New read, with the terminal that it reads relative to the walk
            id = -1;
            if (read_issue) begin
                id = next_id;
                next_id++;
                taken[id] = 1'b0;
                relative = advances[issue_lane] + ((issue_kind == READ_NEXT) ? 1 : 0);
                if (issue_kind == READ_ACCESS) begin
                    category[id] = "register read never returned";
                end else if (relative > (aligned[issue_lane] ? 31 : 32)) begin
                    category[id] = "read ahead past the last terminal";
                end else begin
                    category[id] = "terminal with no conversion";
                end
            end

            for (int l = 0; l < 2; l++) begin
                if (term_advance[l]) begin
                    advances[l]++;
                end
            end

            stage2 = stage1;
            stage1 = id;
        end
    end

    final begin
        int open [$];

        foreach (taken[id]) begin
            open.push_back(id);
        end
        current_tag = '{-1, -1};
        next_tag    = '{-1, -1};
        foreach (open[i]) begin
            release_read(open[i]);
        end
        u_profile.report();
    end

endmodule
