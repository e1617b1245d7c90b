// Register file
module regs #(
    parameter int NUM_CHANNELS = 4
) (
    input  logic        s_axil_aclk,
    input  logic        s_axil_aresetn,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    output logic [1:0]  s_axil_bresp,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    input  logic [11:0] s_axil_araddr,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    output logic [4:0]  cfg_ch_en,
    output logic [4:0]  cfg_win_thr,
    output logic [4:0]  cfg_tap_thr,
    output logic [4:0]  cfg_margin,
    output logic [5:0]  cfg_target,
    output logic [4:0]  restart_strobe,

    input  logic [4:0]  ev_length_err,
    input  logic [4:0]  ev_index_err,
    input  logic [4:0]  ev_drop,
    input  logic        ev_bad_channel,
    input  logic [31:0] symbols_count,
    input  logic [29:0] ch_spread,
    input  logic [29:0] ch_first,
    input  logic [14:0] ch_cnt
);

    localparam logic [9:0] WORD_ID = 10'h000;
    localparam logic [9:0] WORD_CTRL = 10'h001;
    localparam logic [9:0] WORD_RESTART = 10'h002;
    localparam logic [9:0] WORD_WINDOW = 10'h003;
    localparam logic [9:0] WORD_EVENTS = 10'h004;
    localparam logic [9:0] WORD_SYMBOLS = 10'h005;
    localparam logic [9:0] WORD_STATUS = 10'h008;

    localparam logic [4:0] CHANNELS = 5'((1 << NUM_CHANNELS) - 1);
    localparam logic [15:0] EVENT_BITS = {1'b1, CHANNELS, CHANNELS, CHANNELS};

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // Write address and data, taken independently
    logic        aw_held;
    logic        w_held;
    logic        aw_take;
    logic        w_take;
    logic        write_fire;
    logic        waddr_clk;
    logic        wdata_clk;
    logic [9:0]  write_word;
    logic [31:0] write_data;
    logic [3:0]  write_strb;

    // The ready outputs come from registers, because a path from s_axil_aresetn
    // through a gate to a ready output cannot meet both 9.0 ns port budgets.
    logic port_open;

    always_ff @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            port_open <= 1'b0;
        end else begin
            port_open <= 1'b1;
        end
    end

    assign s_axil_awready = port_open && !aw_held;
    assign s_axil_wready = port_open && !w_held;
    assign aw_take = s_axil_awvalid && s_axil_awready;
    assign w_take = s_axil_wvalid && s_axil_wready;
    assign write_fire = aw_held && w_held && !s_axil_bvalid;

    always_ff @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            aw_held <= 1'b0;
            w_held <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else begin
            if (aw_take) begin
                aw_held <= 1'b1;
            end else if (write_fire) begin
                aw_held <= 1'b0;
            end

            if (w_take) begin
                w_held <= 1'b1;
            end else if (write_fire) begin
                w_held <= 1'b0;
            end

            if (write_fire) begin
                s_axil_bvalid <= 1'b1;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end
        end
    end

    clock_gate u_gate_waddr (
        .clk(s_axil_aclk),
        .enable(aw_take),
        .scan_en(scan_en),
        .gated_clk(waddr_clk)
    );

    always_ff @(posedge waddr_clk) begin
        write_word <= s_axil_awaddr[11:2];
    end

    clock_gate u_gate_wdata (
        .clk(s_axil_aclk),
        .enable(w_take),
        .scan_en(scan_en),
        .gated_clk(wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
        write_data <= s_axil_wdata;
        write_strb <= s_axil_wstrb;
    end

    // Decode the write
    logic write_ctrl;
    logic write_restart;
    logic write_window;
    logic write_events;

    assign write_ctrl = write_fire && write_word == WORD_CTRL;
    assign write_restart = write_fire && write_word == WORD_RESTART;
    assign write_window = write_fire && write_word == WORD_WINDOW;
    assign write_events = write_fire && write_word == WORD_EVENTS;

    // CTRL and WINDOW
    // The core reads these registers directly, so they reset synchronously and
    // change only on s_axil_aclk edges, which are also core_clk edges.
    always_ff @(posedge s_axil_aclk) begin
        if (!s_axil_aresetn) begin
            cfg_ch_en <= 5'd0;
            cfg_win_thr <= 5'd5;
            cfg_tap_thr <= 5'd9;
            cfg_margin <= 5'd2;
            cfg_target <= 6'd0;
        end else begin
            if (write_ctrl && write_strb[0]) begin
                cfg_ch_en <= write_data[4:0] & CHANNELS;
            end
            if (write_window && write_strb[0]) begin
                cfg_win_thr <= write_data[4:0];
            end
            if (write_window && write_strb[1]) begin
                cfg_tap_thr <= write_data[12:8];
            end
            if (write_window && write_strb[2]) begin
                cfg_margin <= write_data[20:16];
            end
            if (write_window && write_strb[3]) begin
                cfg_target <= write_data[29:24];
            end
        end
    end

    // RESTART strobe for one register cycle
    logic [4:0] restart_pulse;

    always_ff @(posedge s_axil_aclk) begin
        if (!s_axil_aresetn) begin
            restart_pulse <= 5'd0;
        end else if (write_restart && write_strb[0]) begin
            restart_pulse <= write_data[4:0] & CHANNELS;
        end else begin
            restart_pulse <= 5'd0;
        end
    end

    // Register clock phase seen from the core
    logic axil_phase;
    logic core_phase;
    logic first_cycle;

    always_ff @(posedge s_axil_aclk) begin
        if (!s_axil_aresetn) begin
            axil_phase <= 1'b0;
        end else begin
            axil_phase <= !axil_phase;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_phase <= 1'b0;
        end else begin
            core_phase <= axil_phase;
        end
    end

    assign first_cycle = axil_phase ^ core_phase;

    // Act on a strobe in the first core cycle only
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            restart_strobe <= 5'd0;
        end else begin
            restart_strobe <= restart_pulse & {5{first_cycle}};
        end
    end

    // Hold core events until an axil_clk edge has taken them
    // EVENTS samples the hold, so it clears through D. A reset-pin arc is not timed into the
    // s_axil_aclk domain, and rst_n asserted alone could then break setup there.
    logic [15:0] event_in;
    logic [15:0] event_hold;

    assign event_in = {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} & EVENT_BITS;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            event_hold <= 16'd0;
        end else begin
            event_hold <= event_in | (event_hold & {16{first_cycle}});
        end
    end

    // EVENTS, write 1 to clear
    logic [15:0] events;
    logic [15:0] event_clear;

    always_comb begin
        event_clear = 16'd0;
        if (write_events) begin
            event_clear[4:0] = write_data[4:0] & {5{write_strb[0]}};
            event_clear[9:5] = write_data[12:8] & {5{write_strb[1]}};
            event_clear[14:10] = write_data[20:16] & {5{write_strb[2]}};
            event_clear[15] = write_data[24] & write_strb[3];
        end
    end

    always_ff @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            events <= 16'd0;
        end else begin
            events <= (events & ~event_clear) | event_hold;
        end
    end

    // Read one register at a time
    logic        ar_take;
    logic        rdata_clk;
    logic [9:0]  read_word;
    logic [31:0] read_value;

    assign s_axil_arready = port_open && !s_axil_rvalid;
    assign ar_take = s_axil_arvalid && s_axil_arready;
    assign read_word = s_axil_araddr[11:2];

    // Mask the core status with rst_n itself. The status registers clear only at the first clk edge
    // of a core reset, and a read in that cycle would otherwise return their old values.
    always_comb begin
        read_value = 32'd0;
        case (read_word)
            WORD_ID: read_value = {16'h5044, 8'h01, 5'd0, 3'(NUM_CHANNELS)};
            WORD_CTRL: read_value = {27'd0, cfg_ch_en};
            WORD_WINDOW: read_value = {2'd0, cfg_target, 3'd0, cfg_margin, 3'd0, cfg_tap_thr, 3'd0, cfg_win_thr};
            WORD_EVENTS: read_value = {7'd0, events[15], 3'd0, events[14:10], 3'd0, events[9:5], 3'd0, events[4:0]};
            WORD_SYMBOLS: read_value = rst_n ? symbols_count : 32'd0;
            default: begin
                for (int c = 0; c < NUM_CHANNELS; c++) begin
                    if (read_word == WORD_STATUS + 10'(c) && rst_n) begin
                        read_value = {13'd0, ch_cnt[3*c +: 3], 2'd0, ch_first[6*c +: 6], 2'd0, ch_spread[6*c +: 6]};
                    end
                end
            end
        endcase
    end

    always_ff @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            s_axil_rvalid <= 1'b0;
        end else if (ar_take) begin
            s_axil_rvalid <= 1'b1;
        end else if (s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
        end
    end

    clock_gate u_gate_rdata (
        .clk(s_axil_aclk),
        .enable(ar_take),
        .scan_en(scan_en),
        .gated_clk(rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        s_axil_rdata <= read_value;
    end

endmodule
