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
    input  logic [5:0]      address,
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
    logic   write_issue;

    // Reads in flight and in the profile registers, by number
    int     next_id  = 0;
    int     stage1   = -1;
    int     stage2   = -1;
    int     current_tag [2] = '{-1, -1};
    int     next_tag    [2] = '{-1, -1};
    bit     taken    [int];
    string  category [int];

    // What each read holds. A copy points at the first read of its word,
    // which is still held or in flight.
    int         origin       [int];
    logic [1:0] kind_of      [int];
    int         address_of   [int];
    bit         stale        [int];
    longint     terminal_key [int];

    // A reset pulse between two edges clears the registers as well
    bit     reset_seen = 1'b0;

    // Walk position of each lane, and the terminals that the merge granted
    int         walks = 0;
    int         advances       [2] = '{0, 0};
    bit         aligned        [2] = '{1'b1, 1'b1};
    logic [4:0] first_terminal [2] = '{5'd0, 5'd0};
    bit         granted        [longint];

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

    assign write_issue = (men === 1'b1) && (wen === 1'b1);

    function automatic longint walk_key(input int walk, input int lane, input int relative);
        return longint'(walk) * 128 + lane * 64 + relative;
    endfunction

    // ------------------------------------------------------------------------
    // Reads and their copies
    // ------------------------------------------------------------------------

    function automatic bit holds(input int tag, input int id);
        return (tag >= 0) && ((tag == id) || (origin[tag] == id));
    endfunction

    function automatic bit held(input int id);
        for (int l = 0; l < 2; l++) begin
            if (holds(current_tag[l], id) || holds(next_tag[l], id)) begin
                return 1'b1;
            end
        end
        return holds(stage1, id) || holds(stage2, id);
    endfunction

    // A profile read of the word that a register or a read in flight
    // already holds
    function automatic int copy_of(input int word);
        int tags [6];

        tags = '{current_tag[0], current_tag[1], next_tag[0], next_tag[1], stage1, stage2};
        foreach (tags[i]) begin
            if (tags[i] >= 0 && kind_of[tags[i]] != READ_ACCESS && !stale[tags[i]] && address_of[tags[i]] == word) begin
                return origin[tags[i]];
            end
        end
        return -1;
    endfunction

    function automatic void take(input int id);
        int first;

        first = origin[id];
        if (taken.exists(first) && !taken[first]) begin
            taken[first] = 1'b1;
            u_profile.note_used();
        end
    endfunction

    function automatic string unused_category(input int id);
        if (category[id] != "") begin
            return category[id];
        end
        if (granted.exists(terminal_key[id])) begin
            return "granted terminal not converted";
        end
        if (kind_of[id] == READ_NEXT) begin
            return "read-ahead of a terminal with no grant";
        end
        if (terminal_key[id] % 64 == 0) begin
            return "walk-start read of a terminal with no grant";
        end
        return "current read of a terminal with no grant";
    endfunction

    // A read is closed once no register holds its data or a copy of it. A
    // copy is never used, since its first read counts the conversion.
    function automatic void release_read(input int id, input bit reset = 1'b0);
        int first;

        if (id < 0 || !taken.exists(id) || held(id)) begin
            return;
        end
        first = origin[id];
        if (first != id) begin
            u_profile.note_unused(category[id]);
        end else if (!taken[id]) begin
            u_profile.note_unused(reset ? "lost in a reset" : unused_category(id));
        end
        taken.delete(id);
        category.delete(id);
        origin.delete(id);
        kind_of.delete(id);
        address_of.delete(id);
        stale.delete(id);
        terminal_key.delete(id);
        if (first != id) begin
            release_read(first, reset);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Every cycle
    // ------------------------------------------------------------------------

    always @(negedge rst_n) begin
        reset_seen = 1'b1;
    end

    always @(posedge clk) begin
        int old_current [2];
        int old_next    [2];
        int tags        [6];
        int landing;
        int id;
        int relative;
        int copy;

        if (rst_n !== 1'b1 || reset_seen) begin
            tags        = '{current_tag[0], current_tag[1], next_tag[0], next_tag[1], stage1, stage2};
            current_tag = '{-1, -1};
            next_tag    = '{-1, -1};
            stage1      = -1;
            stage2      = -1;
            foreach (tags[i]) begin
                release_read(tags[i], 1'b1);
            end
            reset_seen = 1'b0;
        end

        if (rst_n === 1'b1) begin
            // Stage 1 of the converter takes the lane's current profile
            if (conv_valid === 1'b1) begin
                granted[walk_key(walks, conv_lane, advances[conv_lane])] = 1'b1;
                if (current_tag[conv_lane] >= 0) begin
                    take(current_tag[conv_lane]);
                end
            end

            // Landing read
            landing = stage2;
            stage2  = -1;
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

            // A write leaves the copies of its word stale
            if (write_issue) begin
                tags = '{current_tag[0], current_tag[1], next_tag[0], next_tag[1], stage1, -1};
                foreach (tags[i]) begin
                    if (tags[i] >= 0 && address_of[tags[i]] == int'(address)) begin
                        stale[tags[i]] = 1'b1;
                    end
                end
            end

            // Walk position, counted as the lane merge moves each lane on
            if (walk_start === 1'b1) begin
                walks++;
                for (int l = 0; l < 2; l++) begin
                    advances[l]       = 0;
                    aligned[l]        = walk_first_step[l][2:0] == 3'd0;
                    first_terminal[l] = walk_first_step[l][7:3];
                end
            end

            // New read, with the terminal that it reads relative to the walk
            id = -1;
            if (read_issue) begin
                id = next_id;
                next_id++;
                taken[id]        = 1'b0;
                origin[id]       = id;
                kind_of[id]      = issue_kind;
                address_of[id]   = address;
                stale[id]        = 1'b0;
                category[id]     = "";
                terminal_key[id] = -1;
                if (issue_kind == READ_ACCESS) begin
                    category[id] = "register read never returned";
                end else begin
                    relative = advances[issue_lane] + ((issue_kind == READ_NEXT) ? 1 : 0);
                    terminal_key[id] = walk_key(walks, issue_lane, relative);
                    if (address !== {issue_lane, 5'(first_terminal[issue_lane] + 5'(relative))}) begin
                        u_profile.note_error("profile read of a terminal outside the walk order");
                    end
                    copy = copy_of(address);
                    if (copy >= 0) begin
                        origin[id]   = copy;
                        category[id] = (terminal_key[copy] / 128 == walks) ? "duplicate"
                                                                           : "first terminal held from the last walk";
                    end else if (relative > (aligned[issue_lane] ? 31 : 32)) begin
                        category[id] = "read ahead past the last terminal";
                    end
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
        stage1      = -1;
        stage2      = -1;
        foreach (open[i]) begin
            release_read(open[i]);
        end
        u_profile.report();
    end

endmodule
