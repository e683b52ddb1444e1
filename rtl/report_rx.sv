// ==============================================================================
// report_rx.sv
// Report lookup in the history and routing to the lanes
// ==============================================================================

module report_rx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        fifo_valid,
    input  logic [32:0] fifo_data,
    output logic        fifo_pop,
    input  logic        rx_clear,
    input  logic        strobe_accepted,
    input  logic        strobe_ignored,
    output logic        swap,
    input  logic [1:0]  bank_valid,
    input  logic [8:0]  bank_count0,
    input  logic [8:0]  bank_count1,
    output logic        lookup_read,
    output logic        lookup_bank,
    output logic [7:0]  lookup_index,
    input  logic [23:0] lookup_desc,
    output logic        heard_valid,
    output logic [5:0]  heard_terminal,
    input  logic [1:0]  lane_busy,
    output logic [1:0]  rpt_valid,
    input  logic [1:0]  rpt_ready,
    output logic [7:0]  rpt_queue,
    output logic [15:0] rpt_backlog,
    output logic        rpt_parity,
    output logic        count_accepted,
    output logic        count_unmatched,
    output logic        count_busy
);

    typedef enum logic [2:0] {
        IDLE,
        READ,
        WAIT,
        DECODE,
        OFFER
    } state_t;

    state_t     state;
    logic       head_marker;
    logic       marker_pop;
    logic       report_pop;
    logic [8:0] head_count;
    logic       head_match;
    logic       entry_clk;
    logic [2:0] report_class;
    logic [5:0] terminal;
    logic       lane;
    logic       rpt_lane;
    logic       queue_clk;
    logic [3:0] decisions;
    logic [2:0] decision_count;
    logic [3:0] decisions_left;
    logic [2:0] decisions_left_count;
    logic       decision_push;

    // ------------------------------------------------------------------------
    // FIFO head
    // ------------------------------------------------------------------------

    // A marker leaves the FIFO only once its strobe's decision is known
    assign head_marker = fifo_data[32];
    assign marker_pop  = (state == IDLE) & fifo_valid & head_marker & (decision_count != 3'd0);
    assign report_pop  = (state == IDLE) & fifo_valid & ~head_marker;
    assign fifo_pop    = marker_pop | report_pop;

    assign head_count = fifo_data[23] ? bank_count1 : bank_count0;
    assign head_match = bank_valid[fifo_data[23]] & ({1'b0, fifo_data[31:24]} < head_count);

    clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (report_pop),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_index <= 8'd0;
            lookup_bank  <= 1'b0;
            report_class <= 3'd0;
            rpt_backlog  <= 16'd0;
            rpt_parity   <= 1'b0;
        end else begin
            lookup_index <= fifo_data[31:24];
            lookup_bank  <= fifo_data[23];
            report_class <= fifo_data[22:20];
            rpt_backlog  <= fifo_data[15:0];
            rpt_parity   <= fifo_data[23];
        end
    end

    // ------------------------------------------------------------------------
    // Lookup and routing
    // ------------------------------------------------------------------------

    assign lookup_read = (state == READ);

    // Data grants name QUEUE[8:3], report opportunities TERMINAL
    assign terminal = lookup_desc[23] ? lookup_desc[21:16] : lookup_desc[22:17];
    assign lane     = terminal[5];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            rpt_valid       <= 2'b00;
            rpt_lane        <= 1'b0;
            heard_valid     <= 1'b0;
            count_accepted  <= 1'b0;
            count_unmatched <= 1'b0;
            count_busy      <= 1'b0;
        end else begin
            heard_valid     <= 1'b0;
            count_accepted  <= 1'b0;
            count_unmatched <= 1'b0;
            count_busy      <= 1'b0;

            case (state)
                IDLE: begin
                    if (report_pop && head_match) begin
                        state <= READ;
                    end
                    count_unmatched <= report_pop & ~head_match;
                end

                READ: begin
                    state <= WAIT;
                end

                WAIT: begin
                    state <= DECODE;
                end

                DECODE: begin
                    heard_valid <= 1'b1;
                    rpt_lane    <= lane;
                    if (lane_busy[lane]) begin
                        count_busy <= 1'b1;
                        state      <= IDLE;
                    end else begin
                        rpt_valid[lane] <= 1'b1;
                        state           <= OFFER;
                    end
                end

                OFFER: begin
                    if (rpt_ready[rpt_lane]) begin
                        rpt_valid      <= 2'b00;
                        count_accepted <= 1'b1;
                        state          <= IDLE;
                    end else if (lane_busy[rpt_lane]) begin
                        rpt_valid  <= 2'b00;
                        count_busy <= 1'b1;
                        state      <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    clock_gate u_queue_gate (
        .clk       (clk),
        .enable    (state == DECODE),
        .scan_en   (scan_en),
        .gated_clk (queue_clk)
    );

    always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_queue      <= 8'd0;
            heard_terminal <= 6'd0;
        end else begin
            rpt_queue      <= {terminal[4:0], report_class};
            heard_terminal <= terminal;
        end
    end

    // ------------------------------------------------------------------------
    // Strobe decisions
    // ------------------------------------------------------------------------

    // Decisions wait in strobe order for their markers. When an rx reset
    // clears the FIFO, the markers still in it are lost, so an accepted
    // strobe among them swaps the banks at once.
    assign decision_push        = strobe_accepted | strobe_ignored;
    assign decisions_left       = marker_pop ? {1'b0, decisions[3:1]} : decisions;
    assign decisions_left_count = decision_count - {2'd0, marker_pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decisions      <= 4'd0;
            decision_count <= 3'd0;
            swap           <= 1'b0;
        end else if (rx_clear) begin
            decisions      <= 4'd0;
            decision_count <= 3'd0;
            swap           <= (|decisions) | strobe_accepted;
        end else begin
            decisions      <= decisions_left | ({3'd0, strobe_accepted} << decisions_left_count);
            decision_count <= decisions_left_count + {2'd0, decision_push};
            swap           <= marker_pop & decisions[0];
        end
    end

endmodule
