// DRM mode E demodulator
module portofino_demod #(
    parameter int NUM_CHANNELS = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [31:0] s_axis_tdata,
    input  logic [16:0] s_axis_tuser,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,

    output logic        tcorr_valid,
    output logic [15:0] tcorr_data,
    output logic [2:0]  tcorr_channel,

    output logic [63:0] m_axis_tdata,
    output logic [8:0]  m_axis_tuser,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic        m_axis_tlast,

    input  logic        s_axil_aclk,
    input  logic        s_axil_aresetn,
    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int PS_AW = (NUM_CHANNELS > 4) ? 9 : 8;

    // Scan chains are stitched in the netlist
    assign scan_out = '0;

    // Engine-wide stall
    logic stall;

    // Register file outputs
    logic [4:0] cfg_ch_en;
    logic [4:0] cfg_win_thr;
    logic [4:0] cfg_tap_thr;
    logic [4:0] cfg_margin;
    logic [5:0] cfg_target;
    logic [4:0] restart_strobe;
    logic [4:0] ev_length_err;
    logic [4:0] ev_index_err;
    logic [4:0] ev_drop;
    logic       ev_bad_channel;
    logic [31:0] symbols_count;
    logic [29:0] ch_spread;
    logic [29:0] ch_first;
    logic [14:0] ch_cnt;

    // Input stream
    logic        head_valid;
    logic [2:0]  head_chan;
    logic [5:0]  head_index;
    logic [7:0]  head_step;
    logic        f_start;
    logic        drop_start;
    logic        f_valid;
    logic        f_first;
    logic        f_last;
    logic [15:0] f_re;
    logic [15:0] f_im;
    logic        f_done;
    logic        f_ok;
    logic        f_starve_next;

    // Interpolation stream
    logic        i_start;
    logic [2:0]  i_chan;
    logic [5:0]  i_sidx;
    logic [2:0]  i_cnt;
    logic [2:0]  i_age;
    logic [7:0]  i_d;
    logic        i_valid;
    logic        i_first;
    logic        i_last;
    logic [15:0] i_re;
    logic [15:0] i_im;

    // Response stream
    logic        z_start;
    logic        z_valid;
    logic        z_first;
    logic        z_last;
    logic [15:0] z_re;
    logic [15:0] z_im;
    logic        win_done;
    logic [7:0]  step_offset;
    logic        st_valid;
    logic [2:0]  st_chan;
    logic [5:0]  st_spread;
    logic [5:0]  st_first;

    // Engine buses
    logic        ei_valid;
    logic        ei_first;
    logic [1:0]  ei_kind;
    logic [11:0] ei_tag;
    logic [15:0] ei_re;
    logic [15:0] ei_im;
    logic        eo_valid;
    logic        eo_first;
    logic        eo_last;
    logic [1:0]  eo_kind;
    logic [11:0] eo_tag;
    logic [7:0]  eo_pos;
    logic [15:0] eo_re;
    logic [15:0] eo_im;
    logic        engine_busy;
    logic        fo_ok;

    // Pilot store writes
    logic             pw_valid;
    logic [PS_AW-1:0] pw_addr;
    logic             pw_half;
    logic [31:0]      pw_data;
    logic             pilot_done;

    // Turns on the derotation multiplier
    logic             turn_request;
    logic [7:0]       turn_angle;
    logic [31:0]      turn_value;
    logic [31:0]      turn_result;

    // Carrier path
    logic [63:0] y_word;
    logic        q_valid;
    logic [63:0] q_data;
    logic [8:0]  q_user;
    logic        q_last;
    logic        out_afull_next;
    logic        symbol_sent;

    regs #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_regs (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .s_axil_aclk(s_axil_aclk),
        .s_axil_aresetn(s_axil_aresetn),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .cfg_ch_en(cfg_ch_en),
        .cfg_win_thr(cfg_win_thr),
        .cfg_tap_thr(cfg_tap_thr),
        .cfg_margin(cfg_margin),
        .cfg_target(cfg_target),
        .restart_strobe(restart_strobe),
        .ev_length_err(ev_length_err),
        .ev_index_err(ev_index_err),
        .ev_drop(ev_drop),
        .ev_bad_channel(ev_bad_channel),
        .symbols_count(symbols_count),
        .ch_spread(ch_spread),
        .ch_first(ch_first),
        .ch_cnt(ch_cnt)
    );

    demod_in u_demod_in (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tuser(s_axis_tuser),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tlast(s_axis_tlast),
        .head_valid(head_valid),
        .head_chan(head_chan),
        .head_index(head_index),
        .head_step(head_step),
        .f_start(f_start),
        .drop_start(drop_start),
        .f_valid(f_valid),
        .f_first(f_first),
        .f_last(f_last),
        .f_re(f_re),
        .f_im(f_im),
        .f_done(f_done),
        .f_ok(f_ok),
        .f_starve_next(f_starve_next)
    );

    sequencer #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_sequencer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .cfg_ch_en(cfg_ch_en),
        .restart_strobe(restart_strobe),
        .head_valid(head_valid),
        .head_chan(head_chan),
        .head_index(head_index),
        .head_step(head_step),
        .f_start(f_start),
        .drop_start(drop_start),
        .f_valid(f_valid),
        .f_first(f_first),
        .f_re(f_re),
        .f_im(f_im),
        .f_done(f_done),
        .f_ok(f_ok),
        .f_starve_next(f_starve_next),
        .i_start(i_start),
        .i_chan(i_chan),
        .i_sidx(i_sidx),
        .i_cnt(i_cnt),
        .i_age(i_age),
        .i_d(i_d),
        .i_valid(i_valid),
        .i_first(i_first),
        .i_re(i_re),
        .i_im(i_im),
        .z_start(z_start),
        .z_valid(z_valid),
        .z_first(z_first),
        .z_last(z_last),
        .z_re(z_re),
        .z_im(z_im),
        .win_done(win_done),
        .step_offset(step_offset),
        .pilot_done(pilot_done),
        .ei_valid(ei_valid),
        .ei_first(ei_first),
        .ei_kind(ei_kind),
        .ei_tag(ei_tag),
        .ei_re(ei_re),
        .ei_im(ei_im),
        .eo_valid(eo_valid),
        .eo_last(eo_last),
        .eo_kind(eo_kind),
        .fo_ok(fo_ok),
        .out_afull_next(out_afull_next),
        .stall(stall),
        .st_valid(st_valid),
        .st_chan(st_chan),
        .st_spread(st_spread),
        .st_first(st_first),
        .symbol_sent(symbol_sent),
        .symbols_count(symbols_count),
        .ch_cnt(ch_cnt),
        .ch_spread(ch_spread),
        .ch_first(ch_first),
        .ev_length_err(ev_length_err),
        .ev_index_err(ev_index_err),
        .ev_drop(ev_drop),
        .ev_bad_channel(ev_bad_channel)
    );

    fft_engine u_fft_engine (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .ei_valid(ei_valid),
        .ei_first(ei_first),
        .ei_kind(ei_kind),
        .ei_tag(ei_tag),
        .ei_re(ei_re),
        .ei_im(ei_im),
        .eo_valid(eo_valid),
        .eo_first(eo_first),
        .eo_last(eo_last),
        .eo_kind(eo_kind),
        .eo_tag(eo_tag),
        .eo_pos(eo_pos),
        .eo_re(eo_re),
        .eo_im(eo_im),
        .busy(engine_busy)
    );

    pilot_unit #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_pilot_unit (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .eo_valid(eo_valid),
        .eo_first(eo_first),
        .eo_last(eo_last),
        .eo_kind(eo_kind),
        .eo_tag(eo_tag),
        .eo_pos(eo_pos),
        .eo_re(eo_re),
        .eo_im(eo_im),
        .fo_ok(fo_ok),
        .pw_valid(pw_valid),
        .pw_addr(pw_addr),
        .pw_half(pw_half),
        .pw_data(pw_data),
        .f_done(pilot_done),
        .turn_request(turn_request),
        .turn_angle(turn_angle),
        .turn_value(turn_value),
        .turn_result(turn_result)
    );

    pilot_interp #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_pilot_interp (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .pw_valid(pw_valid),
        .pw_addr(pw_addr),
        .pw_half(pw_half),
        .pw_data(pw_data),
        .i_start(i_start),
        .i_chan(i_chan),
        .i_sidx(i_sidx),
        .i_cnt(i_cnt),
        .i_age(i_age),
        .i_d(i_d),
        .i_valid(i_valid),
        .i_first(i_first),
        .i_last(i_last),
        .i_re(i_re),
        .i_im(i_im),
        .turn_request(turn_request),
        .turn_angle(turn_angle),
        .turn_value(turn_value),
        .turn_result(turn_result)
    );

    cir_unit u_cir_unit (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .eo_valid(eo_valid),
        .eo_first(eo_first),
        .eo_last(eo_last),
        .eo_kind(eo_kind),
        .eo_tag(eo_tag),
        .eo_pos(eo_pos),
        .eo_re(eo_re),
        .eo_im(eo_im),
        .cfg_win_thr(cfg_win_thr),
        .cfg_tap_thr(cfg_tap_thr),
        .cfg_margin(cfg_margin),
        .cfg_target(cfg_target),
        .step_offset(step_offset),
        .win_done(win_done),
        .tcorr_valid(tcorr_valid),
        .tcorr_data(tcorr_data),
        .tcorr_channel(tcorr_channel),
        .st_valid(st_valid),
        .st_chan(st_chan),
        .st_spread(st_spread),
        .st_first(st_first),
        .z_start(z_start),
        .z_valid(z_valid),
        .z_first(z_first),
        .z_last(z_last),
        .z_re(z_re),
        .z_im(z_im)
    );

    carrier_store #(
        .NUM_CHANNELS(NUM_CHANNELS)
    ) u_carrier_store (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .eo_valid(eo_valid),
        .eo_first(eo_first),
        .eo_last(eo_last),
        .eo_kind(eo_kind),
        .eo_tag(eo_tag),
        .eo_pos(eo_pos),
        .eo_re(eo_re),
        .eo_im(eo_im),
        .fo_ok(fo_ok),
        .y_word(y_word)
    );

    equalizer u_equalizer (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .eo_valid(eo_valid),
        .eo_first(eo_first),
        .eo_last(eo_last),
        .eo_kind(eo_kind),
        .eo_tag(eo_tag),
        .eo_pos(eo_pos),
        .eo_re(eo_re),
        .eo_im(eo_im),
        .y_word(y_word),
        .q_valid(q_valid),
        .q_data(q_data),
        .q_user(q_user),
        .q_last(q_last)
    );

    demod_out u_demod_out (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .stall(stall),
        .q_valid(q_valid),
        .q_data(q_data),
        .q_user(q_user),
        .q_last(q_last),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tuser(m_axis_tuser),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tlast(m_axis_tlast),
        .out_afull_next(out_afull_next),
        .symbol_sent(symbol_sent)
    );

endmodule
