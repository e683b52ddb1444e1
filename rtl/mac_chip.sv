// ==============================================================================
// mac_chip.sv
// Bangassou-MAC chip: pad ring, clocks, resets and units
// ==============================================================================

module mac_chip (
    input  wire       rx_clk,
    input  wire [7:0] rx_data,
    input  wire       rx_valid,
    input  wire       rx_strobe,
    output wire       tx_clk,
    output wire [7:0] tx_data,
    output wire       tx_valid,
    input  wire       clk,
    input  wire       rst_n,
    input  wire       ring_clk,
    input  wire       ring_din,
    output wire       ring_dout,
    input  wire       scan_en,
    input  wire       test_mode,
    input  wire [3:0] scan_in,
    output wire [3:0] scan_out
);

    // Rows searched per placement cycle, 8 or 16
    localparam int ROWS_PER_CYCLE = 16;

    // Pad nets
    logic        rx_clk_in;
    logic [7:0]  rx_data_in;
    logic        rx_valid_in;
    logic        rx_strobe_in;
    logic        clk_in;
    logic        rst_n_in;
    logic        ring_clk_in;
    logic        ring_din_in;
    logic        scan_en_in;
    logic        test_mode_in;
    logic [3:0]  scan_in_in;
    logic        tx_clk_out;
    logic [7:0]  tx_data_out;
    logic        tx_valid_out;
    logic        ring_dout_out;

    // Clocks and resets
    logic        rx_clock;
    logic        ring_clock;
    logic        core_rst_n;
    logic        rx_read_rst_n;
    logic        rx_rst_n;
    logic        ring_rst_n;
    logic        ring_link_rst_n;
    logic        rx_block;
    logic        rx_clear;
    logic        reset_core;
    logic        reset_rx;
    logic        core_running;
    logic        rx_running;

    // Reports
    logic        strobe_event;
    logic        fifo_valid;
    logic [32:0] fifo_data;
    logic        fifo_pop;
    logic [1:0]  rx_overflow;
    logic        swap;
    logic        lookup_read;
    logic        lookup_bank;
    logic [7:0]  lookup_index;
    logic [23:0] history_data;
    logic [1:0]  bank_valid;
    logic [8:0]  bank_count0;
    logic [8:0]  bank_count1;
    logic        heard_valid;
    logic [5:0]  heard_terminal;
    logic [1:0]  rpt_valid;
    logic [1:0]  rpt_ready;
    logic [7:0]  rpt_queue;
    logic [15:0] rpt_backlog;
    logic        rpt_parity;
    logic [1:0]  rpt_stale;
    logic        count_report_accepted;
    logic        count_report_unmatched;
    logic        count_report_busy;

    // Walk and map
    logic        strobe_accepted;
    logic        strobe_ignored;
    logic [7:0]  map_number;
    logic        walk_active;
    logic        walk_done;
    logic [8:0]  start_position;
    logic        map_active;
    logic        grant_valid;
    logic [23:0] grant_desc;
    logic        count_refusal;
    logic        count_no_subchannel;
    logic        opportunity_valid;
    logic [23:0] opportunity_desc;
    logic        opportunities_done;
    logic        count_poll;
    logic        tx_desc_valid;
    logic [23:0] tx_desc;
    logic        tx_desc_take;
    logic [8:0]  desc_occupancy;
    logic        count_map;

    // Packing
    logic             profile_ready;
    logic [79:0]      walk_report_slots;
    logic [15:0][5:0] row_runs;
    logic [1:0]       term_advance;
    logic             conv_valid;
    logic             conv_lane;
    logic [15:0]      conv_bytes;
    logic             place_valid;
    logic [15:0]      place_mask;
    logic [5:0]       place_length;
    logic             conv_done;
    logic             conv_no_subchannel;
    logic [15:0]      conv_placed_bytes;
    logic [5:0]       conv_length;
    logic             result_placed;
    logic [3:0]       result_subchannel;
    logic [4:0]       result_slot;

    // Lanes
    logic        walk_start;
    logic        walk_parity;
    logic [1:0][7:0]  walk_first_step;
    logic [1:0]  lane0_scan_out;
    logic [1:0]  lane1_scan_out;
    logic [1:0]  lane_busy;
    logic [1:0]  lane_walk_active;
    logic [1:0]  req_valid;
    logic [1:0]  req_ready;
    logic [1:0][7:0]  req_step;
    logic [1:0][15:0] req_bytes;
    logic [1:0]  vrd_valid;
    logic [1:0][15:0] vrd_bytes;
    logic [1:0]  lane_cfg_valid;
    logic [1:0]  lane_cfg_ready;
    logic        mem_write;
    logic [1:0]  mem_target;
    logic [7:0]  mem_index;
    logic [31:0] mem_wdata;
    logic [1:0]  lane_cfg_rvalid;
    logic [31:0] lane_cfg_rdata [2];

    // Configuration
    logic        sched_enable;
    logic        init_request;
    logic [15:0] default_quantum;
    logic [15:0] default_rate;
    logic [15:0] deficit_cap;
    logic [15:0] token_cap;
    logic [63:0] default_profile;
    logic [31:0] beacon_slots;
    logic [79:0] report_slots;
    logic        profile_busy;
    logic        pcfg_valid;
    logic        pcfg_ready;
    logic [5:0]  pcfg_index;
    logic [63:0] pcfg_wdata;
    logic        pcfg_rvalid;
    logic [63:0] pcfg_rdata;
    logic        poll_interval_write;
    logic [5:0]  poll_interval_terminal;
    logic [3:0]  poll_interval_value;
    logic        history_read;
    logic        history_bank;
    logic [7:0]  history_index;
    logic        history_ready;
    logic        history_rvalid;

    // Ring handshake
    logic        core_request;
    logic        core_write;
    logic [6:0]  core_address;
    logic [31:0] core_wdata;
    logic        core_acknowledge;
    logic [31:0] core_rdata;

    // Ring output
    logic        ring_line_out;

    // ========================================================================
    // Pads
    // ========================================================================

    // The pad cells' supply pins are left open here and connected by the
    // layout to the pad ring's supply rails.
    sg13g2_IOPadIn      u_pad_rx_clk    (.pad (rx_clk),      .p2c (rx_clk_in));
    sg13g2_IOPadIn      u_pad_rx_strobe (.pad (rx_strobe),   .p2c (rx_strobe_in));
    sg13g2_IOPadIn      u_pad_rx_valid  (.pad (rx_valid),    .p2c (rx_valid_in));
    sg13g2_IOPadIn      u_pad_rx_data0  (.pad (rx_data[0]),  .p2c (rx_data_in[0]));
    sg13g2_IOPadIn      u_pad_rx_data1  (.pad (rx_data[1]),  .p2c (rx_data_in[1]));
    sg13g2_IOPadIn      u_pad_rx_data2  (.pad (rx_data[2]),  .p2c (rx_data_in[2]));
    sg13g2_IOPadIn      u_pad_rx_data3  (.pad (rx_data[3]),  .p2c (rx_data_in[3]));
    sg13g2_IOPadIn      u_pad_rx_data4  (.pad (rx_data[4]),  .p2c (rx_data_in[4]));
    sg13g2_IOPadIn      u_pad_rx_data5  (.pad (rx_data[5]),  .p2c (rx_data_in[5]));
    sg13g2_IOPadIn      u_pad_rx_data6  (.pad (rx_data[6]),  .p2c (rx_data_in[6]));
    sg13g2_IOPadIn      u_pad_rx_data7  (.pad (rx_data[7]),  .p2c (rx_data_in[7]));
    sg13g2_IOPadIn      u_pad_clk       (.pad (clk),         .p2c (clk_in));
    sg13g2_IOPadIn      u_pad_rst_n     (.pad (rst_n),       .p2c (rst_n_in));
    sg13g2_IOPadIn      u_pad_ring_clk  (.pad (ring_clk),    .p2c (ring_clk_in));
    sg13g2_IOPadIn      u_pad_ring_din  (.pad (ring_din),    .p2c (ring_din_in));
    sg13g2_IOPadIn      u_pad_scan_en   (.pad (scan_en),     .p2c (scan_en_in));
    sg13g2_IOPadIn      u_pad_test_mode (.pad (test_mode),   .p2c (test_mode_in));
    sg13g2_IOPadIn      u_pad_scan_in0  (.pad (scan_in[0]),  .p2c (scan_in_in[0]));
    sg13g2_IOPadIn      u_pad_scan_in1  (.pad (scan_in[1]),  .p2c (scan_in_in[1]));
    sg13g2_IOPadIn      u_pad_scan_in2  (.pad (scan_in[2]),  .p2c (scan_in_in[2]));
    sg13g2_IOPadIn      u_pad_scan_in3  (.pad (scan_in[3]),  .p2c (scan_in_in[3]));

    sg13g2_IOPadOut30mA u_pad_tx_clk    (.pad (tx_clk),      .c2p (tx_clk_out));
    sg13g2_IOPadOut30mA u_pad_tx_valid  (.pad (tx_valid),    .c2p (tx_valid_out));
    sg13g2_IOPadOut30mA u_pad_tx_data0  (.pad (tx_data[0]),  .c2p (tx_data_out[0]));
    sg13g2_IOPadOut30mA u_pad_tx_data1  (.pad (tx_data[1]),  .c2p (tx_data_out[1]));
    sg13g2_IOPadOut30mA u_pad_tx_data2  (.pad (tx_data[2]),  .c2p (tx_data_out[2]));
    sg13g2_IOPadOut30mA u_pad_tx_data3  (.pad (tx_data[3]),  .c2p (tx_data_out[3]));
    sg13g2_IOPadOut30mA u_pad_tx_data4  (.pad (tx_data[4]),  .c2p (tx_data_out[4]));
    sg13g2_IOPadOut30mA u_pad_tx_data5  (.pad (tx_data[5]),  .c2p (tx_data_out[5]));
    sg13g2_IOPadOut30mA u_pad_tx_data6  (.pad (tx_data[6]),  .c2p (tx_data_out[6]));
    sg13g2_IOPadOut30mA u_pad_tx_data7  (.pad (tx_data[7]),  .c2p (tx_data_out[7]));
    sg13g2_IOPadOut30mA u_pad_ring_dout (.pad (ring_dout),   .c2p (ring_dout_out));

    sg13g2_IOPadOut16mA u_pad_scan_out0 (.pad (scan_out[0]), .c2p (1'b0));
    sg13g2_IOPadOut16mA u_pad_scan_out1 (.pad (scan_out[1]), .c2p (1'b0));
    sg13g2_IOPadOut16mA u_pad_scan_out2 (.pad (scan_out[2]), .c2p (1'b0));
    sg13g2_IOPadOut16mA u_pad_scan_out3 (.pad (scan_out[3]), .c2p (1'b0));

    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west    ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_east    ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north0  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north1  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north2  ();

    (* keep *) sg13g2_IOPadVss   u_pad_vss_south   ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_east    ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north0  ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north1  ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north2  ();
    (* keep *) sg13g2_IOPadVss   u_pad_vss_north3  ();

    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();

    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    // In scan shift the rx and ring domains run on the core clock pad
    clock_mux u_rx_clock_mux (
        .functional_clk (rx_clk_in),
        .test_clk       (clk_in),
        .test_mode      (test_mode_in),
        .clk_out        (rx_clock)
    );

    clock_mux u_ring_clock_mux (
        .functional_clk (ring_clk_in),
        .test_clk       (clk_in),
        .test_mode      (test_mode_in),
        .clk_out        (ring_clock)
    );

    reset_ctrl u_reset_ctrl (
        .clk             (clk_in),
        .rx_clk          (rx_clock),
        .ring_clk        (ring_clock),
        .pad_rst_n       (rst_n_in),
        .test_mode       (test_mode_in),
        .reset_core      (reset_core),
        .reset_rx        (reset_rx),
        .core_rst_n      (core_rst_n),
        .rx_read_rst_n   (rx_read_rst_n),
        .rx_rst_n        (rx_rst_n),
        .ring_rst_n      (ring_rst_n),
        .ring_link_rst_n (ring_link_rst_n),
        .rx_block        (rx_block),
        .rx_clear        (rx_clear),
        .core_running    (core_running),
        .rx_running      (rx_running)
    );

    // ========================================================================
    // Reports
    // ========================================================================

    rx_if u_rx_if (
        .rx_clk       (rx_clock),
        .rx_rst_n     (rx_rst_n),
        .rx_data      (rx_data_in),
        .rx_valid     (rx_valid_in),
        .rx_strobe    (rx_strobe_in),
        .clk          (clk_in),
        .read_rst_n   (rx_read_rst_n),
        .scan_en      (scan_en_in),
        .block        (rx_block),
        .strobe_event (strobe_event),
        .fifo_valid   (fifo_valid),
        .fifo_data    (fifo_data),
        .fifo_pop     (fifo_pop),
        .overflow     (rx_overflow)
    );

    report_rx u_report_rx (
        .clk             (clk_in),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en_in),
        .fifo_valid      (fifo_valid),
        .fifo_data       (fifo_data),
        .fifo_pop        (fifo_pop),
        .rx_clear        (rx_clear),
        .strobe_accepted (strobe_accepted),
        .strobe_ignored  (strobe_ignored),
        .swap            (swap),
        .bank_valid      (bank_valid),
        .bank_count0     (bank_count0),
        .bank_count1     (bank_count1),
        .lookup_read     (lookup_read),
        .lookup_bank     (lookup_bank),
        .lookup_index    (lookup_index),
        .lookup_desc     (history_data),
        .heard_valid     (heard_valid),
        .heard_terminal  (heard_terminal),
        .lane_busy       (lane_busy),
        .rpt_valid       (rpt_valid),
        .rpt_ready       (rpt_ready),
        .rpt_queue       (rpt_queue),
        .rpt_backlog     (rpt_backlog),
        .rpt_parity      (rpt_parity),
        .count_accepted  (count_report_accepted),
        .count_unmatched (count_report_unmatched),
        .count_busy      (count_report_busy)
    );

    // ========================================================================
    // Lanes
    // ========================================================================

    // Lane 0 holds queues 0 to 255 and lane 1 queues 256 to 511. The scan
    // chains through the lanes are stitched in the layout.
    sched_lane u_lane0 (
        .clk              (clk_in),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode_in),
        .scan_en          (scan_en_in),
        .scan_in          (2'b00),
        .scan_out         (lane0_scan_out),
        .walk_start       (walk_start),
        .walk_first_step  (walk_first_step[0]),
        .walk_parity      (walk_parity),
        .walk_init        (init_request),
        .walk_quantum     (default_quantum),
        .walk_rate        (default_rate),
        .walk_deficit_cap (deficit_cap),
        .walk_token_cap   (token_cap),
        .walk_busy        (lane_busy[0]),
        .walk_active      (lane_walk_active[0]),
        .rpt_valid        (rpt_valid[0]),
        .rpt_ready        (rpt_ready[0]),
        .rpt_queue        (rpt_queue),
        .rpt_backlog      (rpt_backlog),
        .rpt_parity       (rpt_parity),
        .rpt_stale        (rpt_stale[0]),
        .req_valid        (req_valid[0]),
        .req_ready        (req_ready[0]),
        .req_step         (req_step[0]),
        .req_bytes        (req_bytes[0]),
        .vrd_valid        (vrd_valid[0]),
        .vrd_bytes        (vrd_bytes[0]),
        .cfg_valid        (lane_cfg_valid[0]),
        .cfg_ready        (lane_cfg_ready[0]),
        .cfg_write        (mem_write),
        .cfg_target       (mem_target),
        .cfg_index        (mem_index),
        .cfg_wdata        (mem_wdata),
        .cfg_rvalid       (lane_cfg_rvalid[0]),
        .cfg_rdata        (lane_cfg_rdata[0])
    );

    sched_lane u_lane1 (
        .clk              (clk_in),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode_in),
        .scan_en          (scan_en_in),
        .scan_in          (2'b00),
        .scan_out         (lane1_scan_out),
        .walk_start       (walk_start),
        .walk_first_step  (walk_first_step[1]),
        .walk_parity      (walk_parity),
        .walk_init        (init_request),
        .walk_quantum     (default_quantum),
        .walk_rate        (default_rate),
        .walk_deficit_cap (deficit_cap),
        .walk_token_cap   (token_cap),
        .walk_busy        (lane_busy[1]),
        .walk_active      (lane_walk_active[1]),
        .rpt_valid        (rpt_valid[1]),
        .rpt_ready        (rpt_ready[1]),
        .rpt_queue        (rpt_queue),
        .rpt_backlog      (rpt_backlog),
        .rpt_parity       (rpt_parity),
        .rpt_stale        (rpt_stale[1]),
        .req_valid        (req_valid[1]),
        .req_ready        (req_ready[1]),
        .req_step         (req_step[1]),
        .req_bytes        (req_bytes[1]),
        .vrd_valid        (vrd_valid[1]),
        .vrd_bytes        (vrd_bytes[1]),
        .cfg_valid        (lane_cfg_valid[1]),
        .cfg_ready        (lane_cfg_ready[1]),
        .cfg_write        (mem_write),
        .cfg_target       (mem_target),
        .cfg_index        (mem_index),
        .cfg_wdata        (mem_wdata),
        .cfg_rvalid       (lane_cfg_rvalid[1]),
        .cfg_rdata        (lane_cfg_rdata[1])
    );

    // ========================================================================
    // Packing
    // ========================================================================

    lane_merge #(
        .ROWS_PER_CYCLE (ROWS_PER_CYCLE)
    ) u_lane_merge (
        .clk                 (clk_in),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en_in),
        .strobe_event        (strobe_event),
        .map_active          (map_active),
        .sched_enable        (sched_enable),
        .profile_busy        (profile_busy),
        .lane_busy           (lane_busy),
        .lane_active         (lane_walk_active),
        .strobe_accepted     (strobe_accepted),
        .strobe_ignored      (strobe_ignored),
        .map_number          (map_number),
        .walk_active         (walk_active),
        .walk_done           (walk_done),
        .start_position      (start_position),
        .walk_start          (walk_start),
        .walk_first_step     (walk_first_step),
        .walk_parity         (walk_parity),
        .req_valid           (req_valid),
        .req_ready           (req_ready),
        .req_bytes           (req_bytes),
        .vrd_valid           (vrd_valid),
        .vrd_bytes           (vrd_bytes),
        .profile_ready       (profile_ready),
        .term_advance        (term_advance),
        .conv_valid          (conv_valid),
        .conv_lane           (conv_lane),
        .conv_bytes          (conv_bytes),
        .conv_done           (conv_done),
        .conv_no_subchannel  (conv_no_subchannel),
        .conv_placed_bytes   (conv_placed_bytes),
        .conv_length         (conv_length),
        .result_placed       (result_placed),
        .result_subchannel   (result_subchannel),
        .result_slot         (result_slot),
        .grant_valid         (grant_valid),
        .grant_desc          (grant_desc),
        .count_refusal       (count_refusal),
        .count_no_subchannel (count_no_subchannel)
    );

    tile_conv #(
        .ROWS_PER_CYCLE (ROWS_PER_CYCLE)
    ) u_tile_conv (
        .clk                    (clk_in),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en_in),
        .init_request           (init_request),
        .default_profile        (default_profile),
        .profile_busy           (profile_busy),
        .pcfg_valid             (pcfg_valid),
        .pcfg_ready             (pcfg_ready),
        .pcfg_write             (mem_write),
        .pcfg_index             (pcfg_index),
        .pcfg_wdata             (pcfg_wdata),
        .pcfg_rvalid            (pcfg_rvalid),
        .pcfg_rdata             (pcfg_rdata),
        .poll_interval_write    (poll_interval_write),
        .poll_interval_terminal (poll_interval_terminal),
        .poll_interval_value    (poll_interval_value),
        .walk_start             (walk_start),
        .walk_active            (walk_active),
        .walk_first_step        (walk_first_step),
        .term_advance           (term_advance),
        .profile_ready          (profile_ready),
        .conv_valid             (conv_valid),
        .conv_lane              (conv_lane),
        .conv_bytes             (conv_bytes),
        .row_runs               (row_runs),
        .place_valid            (place_valid),
        .place_mask             (place_mask),
        .place_length           (place_length),
        .conv_done              (conv_done),
        .conv_no_subchannel     (conv_no_subchannel),
        .conv_placed_bytes      (conv_placed_bytes),
        .conv_length            (conv_length)
    );

    frame_packer #(
        .ROWS_PER_CYCLE (ROWS_PER_CYCLE)
    ) u_frame_packer (
        .clk               (clk_in),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en_in),
        .walk_start        (walk_start),
        .walk_done         (walk_done),
        .beacon_slots      (beacon_slots),
        .report_slots      (report_slots),
        .walk_report_slots (walk_report_slots),
        .row_runs          (row_runs),
        .place_valid       (place_valid),
        .place_mask        (place_mask),
        .place_length      (place_length),
        .result_placed     (result_placed),
        .result_subchannel (result_subchannel),
        .result_slot       (result_slot)
    );

    // ========================================================================
    // Map output
    // ========================================================================

    poll_ctrl u_poll_ctrl (
        .clk                (clk_in),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en_in),
        .strobe_accepted    (strobe_accepted),
        .report_slots       (walk_report_slots),
        .swap               (swap),
        .heard_valid        (heard_valid),
        .heard_terminal     (heard_terminal),
        .interval_write     (poll_interval_write),
        .interval_terminal  (poll_interval_terminal),
        .interval_value     (poll_interval_value),
        .walk_done          (walk_done),
        .opportunity_valid  (opportunity_valid),
        .opportunity_desc   (opportunity_desc),
        .opportunities_done (opportunities_done),
        .count_poll         (count_poll)
    );

    desc_fmt u_desc_fmt (
        .clk                (clk_in),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en_in),
        .strobe_accepted    (strobe_accepted),
        .map_number         (map_number),
        .grant_valid        (grant_valid),
        .grant_desc         (grant_desc),
        .opportunity_valid  (opportunity_valid),
        .opportunity_desc   (opportunity_desc),
        .opportunities_done (opportunities_done),
        .swap               (swap),
        .tx_desc_valid      (tx_desc_valid),
        .tx_desc            (tx_desc),
        .tx_desc_take       (tx_desc_take),
        .occupancy          (desc_occupancy),
        .lookup_read        (lookup_read),
        .lookup_bank        (lookup_bank),
        .lookup_index       (lookup_index),
        .history_data       (history_data),
        .bank_valid         (bank_valid),
        .bank_count0        (bank_count0),
        .bank_count1        (bank_count1),
        .history_read       (history_read),
        .history_bank       (history_bank),
        .history_index      (history_index),
        .history_ready      (history_ready),
        .history_rvalid     (history_rvalid)
    );

    tx_if u_tx_if (
        .clk             (clk_in),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en_in),
        .desc_valid      (tx_desc_valid),
        .desc            (tx_desc),
        .desc_take       (tx_desc_take),
        .strobe_accepted (strobe_accepted),
        .map_active      (map_active),
        .count_map       (count_map),
        .tx_clk          (tx_clk_out),
        .tx_data         (tx_data_out),
        .tx_valid        (tx_valid_out)
    );

    // ========================================================================
    // Register ring
    // ========================================================================

    ring_if u_ring_if (
        .ring_clk         (ring_clock),
        .ring_rst_n       (ring_rst_n),
        .link_rst_n       (ring_link_rst_n),
        .scan_en          (scan_en_in),
        .ring_din         (ring_din_in),
        .ring_dout        (ring_line_out),
        .core_status      (core_running),
        .rx_status        (rx_running),
        .reset_core       (reset_core),
        .reset_rx         (reset_rx),
        .core_request     (core_request),
        .core_write       (core_write),
        .core_address     (core_address),
        .core_wdata       (core_wdata),
        .core_acknowledge (core_acknowledge),
        .core_rdata       (core_rdata)
    );

    // About 0.3 ns more clock-to-out keeps the 2 ns ring hold at the fast corner
    hold_delay u_ring_dout_delay (
        .data_in  (ring_line_out),
        .data_out (ring_dout_out)
    );

    cfg_regs u_cfg_regs (
        .clk                    (clk_in),
        .rst_n                  (core_rst_n),
        .scan_en                (scan_en_in),
        .request                (core_request),
        .request_write          (core_write),
        .request_address        (core_address),
        .request_wdata          (core_wdata),
        .acknowledge            (core_acknowledge),
        .response_rdata         (core_rdata),
        .sched_enable           (sched_enable),
        .init_request           (init_request),
        .default_quantum        (default_quantum),
        .default_rate           (default_rate),
        .deficit_cap            (deficit_cap),
        .token_cap              (token_cap),
        .default_profile        (default_profile),
        .beacon_slots           (beacon_slots),
        .report_slots           (report_slots),
        .lane_busy              (lane_busy),
        .profile_busy           (profile_busy),
        .walk_active            (walk_active),
        .map_active             (map_active),
        .map_number             (map_number),
        .start_position         (start_position),
        .desc_occupancy         (desc_occupancy),
        .count_strobe_accepted  (strobe_accepted),
        .count_strobe_ignored   (strobe_ignored),
        .count_report_accepted  (count_report_accepted),
        .count_report_unmatched (count_report_unmatched),
        .count_report_busy      (count_report_busy),
        .count_report_stale     (rpt_stale),
        .count_grant            (grant_valid),
        .count_refusal          (count_refusal),
        .count_no_subchannel    (count_no_subchannel),
        .count_poll             (count_poll),
        .count_map              (count_map),
        .count_rx_overflow      (rx_overflow),
        .lane_cfg_valid         (lane_cfg_valid),
        .lane_cfg_ready         (lane_cfg_ready),
        .mem_write              (mem_write),
        .mem_target             (mem_target),
        .mem_index              (mem_index),
        .mem_wdata              (mem_wdata),
        .lane_cfg_rvalid        (lane_cfg_rvalid),
        .lane0_cfg_rdata        (lane_cfg_rdata[0]),
        .lane1_cfg_rdata        (lane_cfg_rdata[1]),
        .pcfg_valid             (pcfg_valid),
        .pcfg_ready             (pcfg_ready),
        .pcfg_index             (pcfg_index),
        .pcfg_wdata             (pcfg_wdata),
        .pcfg_rvalid            (pcfg_rvalid),
        .pcfg_rdata             (pcfg_rdata),
        .history_read           (history_read),
        .history_bank           (history_bank),
        .history_index          (history_index),
        .history_ready          (history_ready),
        .history_rvalid         (history_rvalid),
        .history_data           (history_data)
    );


endmodule
