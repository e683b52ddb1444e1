// ==============================================================================
// sram_access_bind.sv
// Access counters bound into the SRAM owners
// ==============================================================================

bind sched_lane sram_access_lane u_sram_access (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .backlog_a_men  (u_backlog_ram.u_macro.A_MEN),
    .backlog_a_wen  (u_backlog_ram.u_macro.A_WEN),
    .backlog_a_ren  (u_backlog_ram.u_macro.A_REN),
    .backlog_b_men  (u_backlog_ram.u_macro.B_MEN),
    .backlog_b_wen  (u_backlog_ram.u_macro.B_WEN),
    .backlog_b_ren  (u_backlog_ram.u_macro.B_REN),
    .credit_a_men   (u_credit_ram.u_macro.A_MEN),
    .credit_a_wen   (u_credit_ram.u_macro.A_WEN),
    .credit_a_ren   (u_credit_ram.u_macro.A_REN),
    .credit_b_men   (u_credit_ram.u_macro.B_MEN),
    .credit_b_wen   (u_credit_ram.u_macro.B_WEN),
    .credit_b_ren   (u_credit_ram.u_macro.B_REN),
    .rate_men       (u_rate_ram.u_macro.A_MEN),
    .rate_wen       (u_rate_ram.u_macro.A_WEN),
    .rate_ren       (u_rate_ram.u_macro.A_REN),
    .read_stage2    (read_stage2),
    .return_stage2  (return_stage2),
    .return_target2 (return_target2)
);

bind tile_conv sram_access_profile u_sram_access (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .men             (u_profile_ram.u_macro.A_MEN),
    .wen             (u_profile_ram.u_macro.A_WEN),
    .ren             (u_profile_ram.u_macro.A_REN),
    .address         (u_profile_ram.u_macro.A_ADDR),
    .issue_kind      (issue_kind),
    .issue_lane      (issue_lane),
    .kind_2          (kind_2),
    .lane_2          (lane_2),
    .walk_start      (walk_start),
    .walk_first_step (walk_first_step),
    .term_advance    (term_advance),
    .conv_valid      (conv_valid),
    .conv_lane       (conv_lane),
    .pcfg_rvalid     (pcfg_rvalid)
);

// The history words are forwarded by the report receiver and the register
// file, so the formatter's memories are counted from the top
bind mac_chip sram_access_formatter u_sram_access (
    .clk             (clk_in),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en_in),
    .desc_a_men      (u_desc_fmt.u_desc_ram.u_macro.A_MEN),
    .desc_a_wen      (u_desc_fmt.u_desc_ram.u_macro.A_WEN),
    .desc_a_ren      (u_desc_fmt.u_desc_ram.u_macro.A_REN),
    .desc_b_men      (u_desc_fmt.u_desc_ram.u_macro.B_MEN),
    .desc_b_wen      (u_desc_fmt.u_desc_ram.u_macro.B_WEN),
    .desc_b_ren      (u_desc_fmt.u_desc_ram.u_macro.B_REN),
    .history0_men    (u_desc_fmt.u_history_ram0.u_macro.A_MEN),
    .history0_wen    (u_desc_fmt.u_history_ram0.u_macro.A_WEN),
    .history0_ren    (u_desc_fmt.u_history_ram0.u_macro.A_REN),
    .history1_men    (u_desc_fmt.u_history_ram1.u_macro.A_MEN),
    .history1_wen    (u_desc_fmt.u_history_ram1.u_macro.A_WEN),
    .history1_ren    (u_desc_fmt.u_history_ram1.u_macro.A_REN),
    .refill_stage2   (u_desc_fmt.refill_stage2),
    .copy_stage2     (u_desc_fmt.copy_stage2),
    .new_valid       (u_desc_fmt.new_valid),
    .new_counted     (u_desc_fmt.new_counted),
    .bypass          (u_desc_fmt.bypass),
    .read_bank2      (u_desc_fmt.read_bank2),
    .lookup_decode   (u_report_rx.state == 3'd3),
    .register_return (u_cfg_regs.mem_reading & u_cfg_regs.mem_returned & u_cfg_regs.mem_unit[2])
);

// Writes that no read reaches, or that leave the word as it was
bind sched_lane sram_access_words #(.MACRO("u_backlog_ram"), .WIDTH(32), .ADDRESS_BITS(8)) u_backlog_words (
    .clk       (clk),
    .sweep     (sweep_running),
    .a_men     (u_backlog_ram.u_macro.A_MEN),
    .a_wen     (u_backlog_ram.u_macro.A_WEN),
    .a_ren     (u_backlog_ram.u_macro.A_REN),
    .a_address (u_backlog_ram.u_macro.A_ADDR),
    .a_wdata   (u_backlog_ram.u_macro.A_DIN),
    .a_mask    (u_backlog_ram.u_macro.A_BM),
    .b_men     (u_backlog_ram.u_macro.B_MEN),
    .b_wen     (u_backlog_ram.u_macro.B_WEN),
    .b_ren     (u_backlog_ram.u_macro.B_REN),
    .b_address (u_backlog_ram.u_macro.B_ADDR),
    .b_wdata   (u_backlog_ram.u_macro.B_DIN),
    .b_mask    (u_backlog_ram.u_macro.B_BM)
);

bind sched_lane sram_access_words #(.MACRO("u_credit_ram"), .WIDTH(32), .ADDRESS_BITS(8)) u_credit_words (
    .clk       (clk),
    .sweep     (sweep_running),
    .a_men     (u_credit_ram.u_macro.A_MEN),
    .a_wen     (u_credit_ram.u_macro.A_WEN),
    .a_ren     (u_credit_ram.u_macro.A_REN),
    .a_address (u_credit_ram.u_macro.A_ADDR),
    .a_wdata   (u_credit_ram.u_macro.A_DIN),
    .a_mask    (u_credit_ram.u_macro.A_BM),
    .b_men     (u_credit_ram.u_macro.B_MEN),
    .b_wen     (u_credit_ram.u_macro.B_WEN),
    .b_ren     (u_credit_ram.u_macro.B_REN),
    .b_address (u_credit_ram.u_macro.B_ADDR),
    .b_wdata   (u_credit_ram.u_macro.B_DIN),
    .b_mask    (u_credit_ram.u_macro.B_BM)
);

bind sched_lane sram_access_words #(.MACRO("u_rate_ram"), .WIDTH(32), .ADDRESS_BITS(8)) u_rate_words (
    .clk       (clk),
    .sweep     (sweep_running),
    .a_men     (u_rate_ram.u_macro.A_MEN),
    .a_wen     (u_rate_ram.u_macro.A_WEN),
    .a_ren     (u_rate_ram.u_macro.A_REN),
    .a_address (u_rate_ram.u_macro.A_ADDR),
    .a_wdata   (u_rate_ram.u_macro.A_DIN),
    .a_mask    (u_rate_ram.u_macro.A_BM),
    .b_men     (1'b0),
    .b_wen     (1'b0),
    .b_ren     (1'b0),
    .b_address (8'd0),
    .b_wdata   (32'd0),
    .b_mask    (32'd0)
);

bind tile_conv sram_access_words #(.MACRO("u_profile_ram"), .WIDTH(64), .ADDRESS_BITS(6)) u_profile_words (
    .clk       (clk),
    .sweep     (sweep_active),
    .a_men     (u_profile_ram.u_macro.A_MEN),
    .a_wen     (u_profile_ram.u_macro.A_WEN),
    .a_ren     (u_profile_ram.u_macro.A_REN),
    .a_address (u_profile_ram.u_macro.A_ADDR),
    .a_wdata   (u_profile_ram.u_macro.A_DIN),
    .a_mask    (u_profile_ram.u_macro.A_BM),
    .b_men     (1'b0),
    .b_wen     (1'b0),
    .b_ren     (1'b0),
    .b_address (6'd0),
    .b_wdata   (64'd0),
    .b_mask    (64'd0)
);

bind mac_chip sram_access_words #(.MACRO("u_desc_fmt.u_desc_ram"), .WIDTH(32), .ADDRESS_BITS(8)) u_desc_words (
    .clk       (clk_in),
    .sweep     (1'b0),
    .a_men     (u_desc_fmt.u_desc_ram.u_macro.A_MEN),
    .a_wen     (u_desc_fmt.u_desc_ram.u_macro.A_WEN),
    .a_ren     (u_desc_fmt.u_desc_ram.u_macro.A_REN),
    .a_address (u_desc_fmt.u_desc_ram.u_macro.A_ADDR),
    .a_wdata   (u_desc_fmt.u_desc_ram.u_macro.A_DIN),
    .a_mask    (u_desc_fmt.u_desc_ram.u_macro.A_BM),
    .b_men     (u_desc_fmt.u_desc_ram.u_macro.B_MEN),
    .b_wen     (u_desc_fmt.u_desc_ram.u_macro.B_WEN),
    .b_ren     (u_desc_fmt.u_desc_ram.u_macro.B_REN),
    .b_address (u_desc_fmt.u_desc_ram.u_macro.B_ADDR),
    .b_wdata   (u_desc_fmt.u_desc_ram.u_macro.B_DIN),
    .b_mask    (u_desc_fmt.u_desc_ram.u_macro.B_BM)
);

bind mac_chip sram_access_words #(.MACRO("u_desc_fmt.u_history_ram0"), .WIDTH(32), .ADDRESS_BITS(8)) u_history0_words (
    .clk       (clk_in),
    .sweep     (1'b0),
    .a_men     (u_desc_fmt.u_history_ram0.u_macro.A_MEN),
    .a_wen     (u_desc_fmt.u_history_ram0.u_macro.A_WEN),
    .a_ren     (u_desc_fmt.u_history_ram0.u_macro.A_REN),
    .a_address (u_desc_fmt.u_history_ram0.u_macro.A_ADDR),
    .a_wdata   (u_desc_fmt.u_history_ram0.u_macro.A_DIN),
    .a_mask    (u_desc_fmt.u_history_ram0.u_macro.A_BM),
    .b_men     (1'b0),
    .b_wen     (1'b0),
    .b_ren     (1'b0),
    .b_address (8'd0),
    .b_wdata   (32'd0),
    .b_mask    (32'd0)
);

bind mac_chip sram_access_words #(.MACRO("u_desc_fmt.u_history_ram1"), .WIDTH(32), .ADDRESS_BITS(8)) u_history1_words (
    .clk       (clk_in),
    .sweep     (1'b0),
    .a_men     (u_desc_fmt.u_history_ram1.u_macro.A_MEN),
    .a_wen     (u_desc_fmt.u_history_ram1.u_macro.A_WEN),
    .a_ren     (u_desc_fmt.u_history_ram1.u_macro.A_REN),
    .a_address (u_desc_fmt.u_history_ram1.u_macro.A_ADDR),
    .a_wdata   (u_desc_fmt.u_history_ram1.u_macro.A_DIN),
    .a_mask    (u_desc_fmt.u_history_ram1.u_macro.A_BM),
    .b_men     (1'b0),
    .b_wen     (1'b0),
    .b_ren     (1'b0),
    .b_address (8'd0),
    .b_wdata   (32'd0),
    .b_mask    (32'd0)
);
