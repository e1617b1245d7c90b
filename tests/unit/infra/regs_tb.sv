// Register file unit testbench
module regs_tb;

    parameter int NUM_CHANNELS = 4;
    localparam logic [4:0] CHANNELS = 5'((1 << NUM_CHANNELS) - 1);
    localparam logic [31:0] EVENTS_MASK = {7'd0, 1'b1, 3'd0, CHANNELS, 3'd0, CHANNELS, 3'd0, CHANNELS};
    localparam logic [31:0] WINDOW_MASK = 32'h3f1f1f1f;
    localparam logic [31:0] WINDOW_RESET = 32'h00020905;
    localparam logic [11:0] A_ID = 12'h000;
    localparam logic [11:0] A_CTRL = 12'h004;
    localparam logic [11:0] A_RESTART = 12'h008;
    localparam logic [11:0] A_WINDOW = 12'h00c;
    localparam logic [11:0] A_EVENTS = 12'h010;
    localparam logic [11:0] A_SYMBOLS = 12'h014;
    localparam logic [11:0] A_STATUS = 12'h020;
    localparam real HALF = 4.1665;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        s_axil_aclk = 1'b0;
    logic        s_axil_aresetn = 1'b0;
    logic        s_axil_awvalid = 1'b0;
    logic        s_axil_awready;
    logic [11:0] s_axil_awaddr = 12'd0;
    logic        s_axil_wvalid = 1'b0;
    logic        s_axil_wready;
    logic [31:0] s_axil_wdata = 32'd0;
    logic [3:0]  s_axil_wstrb = 4'd0;
    logic        s_axil_bvalid;
    logic        s_axil_bready = 1'b0;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_arvalid = 1'b0;
    logic        s_axil_arready;
    logic [11:0] s_axil_araddr = 12'd0;
    logic        s_axil_rvalid;
    logic        s_axil_rready = 1'b0;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic [4:0]  cfg_ch_en;
    logic [4:0]  cfg_win_thr;
    logic [4:0]  cfg_tap_thr;
    logic [4:0]  cfg_margin;
    logic [5:0]  cfg_target;
    logic [4:0]  restart_strobe;
    logic [4:0]  ev_length_err = 5'd0;
    logic [4:0]  ev_index_err = 5'd0;
    logic [4:0]  ev_drop = 5'd0;
    logic        ev_bad_channel = 1'b0;
    logic [31:0] symbols_count = 32'd0;
    logic [29:0] ch_spread = 30'd0;
    logic [29:0] ch_first = 30'd0;
    logic [14:0] ch_cnt = 15'd0;

    regs #(.NUM_CHANNELS(NUM_CHANNELS)) dut (
        .s_axil_aclk(s_axil_aclk),
        .s_axil_aresetn(s_axil_aresetn),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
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

    // Edge-aligned clocks, s_axil_aclk rising with every second clk edge
    initial begin
        forever begin
            #(HALF);
            s_axil_aclk = 1'b1;
            clk = 1'b1;
            #(HALF);
            clk = 1'b0;
            #(HALF);
            s_axil_aclk = 1'b0;
            clk = 1'b1;
            #(HALF);
            clk = 1'b0;
        end
    end

    // Watchdog
    initial begin
        #20ms;
        $display("regs_tb: watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    int errors = 0;
    int reads_checked = 0;
    int writes_done = 0;
    int events_raised = 0;
    int strobes_seen = 0;

    task automatic fail(input string message);
        errors++;
        if (errors < 20) begin
            $display("regs_tb: %s at %0.3f ns", message, $realtime);
        end
    endtask

    // Reference registers
    logic [4:0]  ref_ch_en = 5'd0;
    logic [31:0] ref_window = WINDOW_RESET;
    logic [15:0] ref_events = 16'd0;
    logic [15:0] ref_hold = 16'd0;
    logic [4:0]  ref_pulse = 5'd0;
    logic [4:0]  ref_strobe = 5'd0;

    // Writes in flight, oldest first, applied when bvalid rises
    typedef struct packed {
        logic [11:0] addr;
        logic [31:0] data;
        logic [3:0]  strb;
    } write_t;

    write_t      writes_open [$];
    logic [31:0] reads_due [$];

    function automatic logic [31:0] strobe_bits(input logic [3:0] strb);
        return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    endfunction

    function automatic logic [31:0] events_word(input logic [15:0] bits);
        return {7'd0, bits[15], 3'd0, bits[14:10], 3'd0, bits[9:5], 3'd0, bits[4:0]};
    endfunction

    function automatic logic [15:0] events_bits(input logic [31:0] word);
        return {word[24], word[20:16], word[12:8], word[4:0]};
    endfunction

    function automatic logic [31:0] status_word(input int c);
        return {13'd0, ch_cnt[3*c +: 3], 2'd0, ch_first[6*c +: 6], 2'd0, ch_spread[6*c +: 6]};
    endfunction

    // The core status reads 0 whenever rst_n is low, including the first cycle of a core reset
    function automatic logic [31:0] read_model(input logic [11:0] addr, input logic core_running);
        logic [9:0] word;
        word = addr[11:2];
        if (word == A_ID[11:2]) return {16'h5044, 8'h01, 5'd0, 3'(NUM_CHANNELS)};
        if (word == A_CTRL[11:2]) return {27'd0, ref_ch_en};
        if (word == A_WINDOW[11:2]) return ref_window;
        if (word == A_EVENTS[11:2]) return events_word(ref_events);
        if (word == A_SYMBOLS[11:2]) return core_running ? symbols_count : 32'd0;
        for (int c = 0; c < NUM_CHANNELS; c++) begin
            if (word == A_STATUS[11:2] + 10'(c)) return core_running ? status_word(c) : 32'd0;
        end
        return 32'd0;
    endfunction

    // Reference model and port checks, evaluated at every clk edge from the
    // second one on, once the resets have acted
    int edges = 0;

    always @(posedge clk) begin
        logic        axil_edge;
        logic        aresetn_before;
        logic        rst_n_before;
        logic        bvalid_before;
        logic [15:0] event_in;
        logic [15:0] captured;
        logic [15:0] clear;
        logic [4:0]  pulse_next;

        axil_edge = s_axil_aclk;
        aresetn_before = s_axil_aresetn;
        rst_n_before = rst_n;
        bvalid_before = s_axil_bvalid;
        event_in = {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} & events_bits(EVENTS_MASK);

        // s_axil_aresetn acts at once, but on the registers the core reads only at an s_axil_aclk edge
        if (!aresetn_before) begin
            ref_events = 16'd0;
            writes_open.delete();
            reads_due.delete();
        end

        // Core-side strobe, exactly one core cycle
        edges++;
        if (edges > 1 && restart_strobe !== (rst_n_before ? ref_strobe : 5'd0)) begin
            fail($sformatf("restart_strobe %b, expected %b", restart_strobe, ref_strobe));
        end
        if (restart_strobe != 5'd0) begin
            strobes_seen++;
        end

        // Register outputs and ready rules
        if (edges > 1 && (cfg_ch_en !== ref_ch_en || {cfg_target, cfg_margin, cfg_tap_thr, cfg_win_thr} !==
            {ref_window[29:24], ref_window[20:16], ref_window[12:8], ref_window[4:0]})) begin
            fail($sformatf("configuration outputs %h %h %h %h %h differ from the register model %h %h", cfg_ch_en, cfg_target, cfg_margin, cfg_tap_thr, cfg_win_thr, ref_ch_en, ref_window));
        end
        if (edges > 1 && !aresetn_before && (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)) begin
            fail("ready or valid high during s_axil_aresetn");
        end

        if (axil_edge && aresetn_before) begin
            if (s_axil_rvalid && s_axil_arready) begin
                fail("arready with a read outstanding");
            end
            if (s_axil_bvalid && s_axil_bresp !== 2'b00) begin
                fail("bresp not OKAY");
            end
            if (s_axil_arvalid && s_axil_arready) begin
                reads_due.push_back(read_model(s_axil_araddr, rst_n_before));
            end
            if (s_axil_rvalid && s_axil_rready) begin
                reads_checked++;
                if (s_axil_rresp !== 2'b00) begin
                    fail("rresp not OKAY");
                end
                if (reads_due.size() == 0) begin
                    fail("read data without a request");
                end else begin
                    if (s_axil_rdata !== reads_due[0]) begin
                        fail($sformatf("read data %h, expected %h", s_axil_rdata, reads_due[0]));
                    end
                    void'(reads_due.pop_front());
                end
            end
        end

        // Hold core events until a register edge takes them. The hold clears at the first clk edge
        // of a core reset, so a register edge that coincides with it still takes the held events.
        captured = 16'd0;
        if (axil_edge && aresetn_before) begin
            captured = ref_hold;
        end
        if (!rst_n_before) begin
            ref_hold = 16'd0;
            ref_strobe = 5'd0;
        end else begin
            if (axil_edge && aresetn_before) begin
                ref_hold = event_in;
            end else begin
                ref_hold = ref_hold | event_in;
            end
            ref_strobe = axil_edge ? 5'd0 : (ref_pulse & {5{aresetn_before}});
        end

        // A write takes effect at the edge that raises bvalid
        #0.5;
        if (axil_edge) begin
            clear = 16'd0;
            pulse_next = 5'd0;
            if (aresetn_before) begin
                if (s_axil_bvalid && !bvalid_before) begin
                    write_t w;
                    if (writes_open.size() == 0) begin
                        fail("bvalid without a write");
                    end else begin
                        w = writes_open.pop_front();
                        writes_done++;
                        if (w.addr[11:2] == A_CTRL[11:2] && w.strb[0]) begin
                            ref_ch_en = w.data[4:0] & CHANNELS;
                        end
                        if (w.addr[11:2] == A_WINDOW[11:2]) begin
                            ref_window = ((ref_window & ~strobe_bits(w.strb)) | (w.data & strobe_bits(w.strb))) & WINDOW_MASK;
                        end
                        if (w.addr[11:2] == A_EVENTS[11:2]) begin
                            clear = events_bits(w.data & strobe_bits(w.strb));
                        end
                        if (w.addr[11:2] == A_RESTART[11:2] && w.strb[0]) begin
                            pulse_next = w.data[4:0] & CHANNELS;
                        end
                    end
                end
                ref_events = (ref_events & ~clear) | captured;
            end else begin
                ref_ch_en = 5'd0;
                ref_window = WINDOW_RESET;
            end
            ref_pulse = pulse_next;
        end
    end

    // AXI4-Lite master
    task automatic wait_axil();
        @(posedge s_axil_aclk);
        #1;
    endtask

    task automatic send_aw(input logic [11:0] addr, input int delay);
        repeat (delay) wait_axil();
        s_axil_awvalid = 1'b1;
        s_axil_awaddr = addr;
        do begin
            @(posedge s_axil_aclk);
        end while (!s_axil_awready);
        #1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 12'($urandom);
    endtask

    task automatic send_w(input logic [31:0] data, input logic [3:0] strb, input int delay);
        repeat (delay) wait_axil();
        s_axil_wvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = strb;
        do begin
            @(posedge s_axil_aclk);
        end while (!s_axil_wready);
        #1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom;
        s_axil_wstrb = 4'($urandom);
    endtask

    task automatic take_b(input int delay);
        repeat (delay) wait_axil();
        s_axil_bready = 1'b1;
        do begin
            @(posedge s_axil_aclk);
        end while (!s_axil_bvalid);
        #1;
        s_axil_bready = 1'b0;
    endtask

    task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input int aw_delay = 0, input int w_delay = 0, input int b_delay = 0);
        write_t w;
        w.addr = addr;
        w.data = data;
        w.strb = strb;
        writes_open.push_back(w);
        fork
            send_aw(addr, aw_delay);
            send_w(data, strb, w_delay);
        join
        take_b(b_delay);
    endtask

    task automatic axil_read(input logic [11:0] addr, input int r_delay = 0);
        s_axil_arvalid = 1'b1;
        s_axil_araddr = addr;
        do begin
            @(posedge s_axil_aclk);
        end while (!s_axil_arready);
        #1;
        s_axil_arvalid = 1'b0;
        s_axil_araddr = 12'($urandom);
        repeat (r_delay) wait_axil();
        s_axil_rready = 1'b1;
        do begin
            @(posedge s_axil_aclk);
        end while (!s_axil_rvalid);
        #1;
        s_axil_rready = 1'b0;
    endtask

    task automatic random_write(input logic [11:0] addr);
        axil_write(addr, $urandom, 4'($urandom), $urandom_range(2), $urandom_range(2), $urandom_range(2));
    endtask

    task automatic random_read(input logic [11:0] addr);
        axil_read(addr, $urandom_range(2));
    endtask

    // Wait for the model's queues to settle before comparing directly
    task automatic settle();
        repeat (3) wait_axil();
    endtask

    task automatic read_all();
        logic [11:0] addresses [13] = '{A_ID, A_CTRL, A_RESTART, A_WINDOW, A_EVENTS, A_SYMBOLS,
                                        12'h020, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h018, 12'h034};
        foreach (addresses[i]) begin
            axil_read(addresses[i]);
        end
    endtask

    // Core event pulses, one core cycle each
    task automatic pulse_event(input logic [15:0] bits);
        @(posedge clk);
        #1;
        {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} = bits;
        events_raised += $countones(bits);
        @(posedge clk);
        #1;
        {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} = 16'd0;
    endtask

    // Wait for a core edge of the given phase, 1 = an edge that is also an axil edge
    task automatic align_core(input logic axil);
        do begin
            @(posedge clk);
        end while (s_axil_aclk != axil);
        #1;
    endtask

    // Status inputs change now and then on core edges
    always @(posedge clk) begin
        #1;
        if ($urandom_range(7) == 0) begin
            symbols_count = symbols_count + 32'd1;
            ch_spread = {$urandom, $urandom};
            ch_first = {$urandom, $urandom};
            ch_cnt = 15'($urandom);
        end
    end

    logic [15:0] all_events;

    initial begin
        all_events = events_bits(EVENTS_MASK);
        $display("regs_tb: %0d channels", NUM_CHANNELS);

        // Both resets, released on different edges
        repeat (2) @(posedge clk);
        align_core(1'b0);
        rst_n = 1'b1;
        if (s_axil_awready || s_axil_wready || s_axil_arready) begin
            fail("ready high during s_axil_aresetn");
        end
        align_core(1'b1);
        s_axil_aresetn = 1'b1;
        #0.1;

        $display("regs_tb: access in the first cycle after s_axil_aresetn, taken at the next edge");
        if (s_axil_awready || s_axil_wready || s_axil_arready) begin
            fail("ready high in the first cycle after s_axil_aresetn");
        end
        fork
            axil_write(A_WINDOW, 32'h15131107, 4'hf);
            axil_read(A_WINDOW);
        join

        $display("regs_tb: reset values and the whole map");
        settle();
        axil_write(A_WINDOW, WINDOW_RESET, 4'hf);
        read_all();

        $display("regs_tb: every RW register, all ones and patterns");
        for (int i = 0; i < 8; i++) begin
            logic [31:0] pattern;
            pattern = (i == 0) ? 32'hffffffff : (i == 1) ? 32'h0 : (i == 2) ? 32'haaaaaaaa : (i == 3) ? 32'h55555555 : $urandom;
            axil_write(A_CTRL, pattern, 4'hf);
            axil_read(A_CTRL);
            axil_write(A_WINDOW, pattern, 4'hf);
            axil_read(A_WINDOW);
        end

        $display("regs_tb: byte strobes");
        for (int strb = 0; strb < 16; strb++) begin
            axil_write(A_WINDOW, $urandom, 4'(strb));
            axil_read(A_WINDOW);
            axil_write(A_CTRL, $urandom, 4'(strb));
            axil_read(A_CTRL);
        end

        $display("regs_tb: writes to read-only and unmapped addresses");
        axil_write(A_ID, 32'hffffffff, 4'hf);
        axil_write(A_SYMBOLS, 32'hffffffff, 4'hf);
        axil_write(A_STATUS, 32'hffffffff, 4'hf);
        axil_write(12'h01c, 32'hffffffff, 4'hf);
        axil_write(12'h804, 32'hffffffff, 4'hf);
        axil_write(12'h40c, 32'hffffffff, 4'hf);
        read_all();

        $display("regs_tb: write and read in the same cycle");
        for (int i = 0; i < 12; i++) begin
            logic [11:0] addr;
            addr = (i % 3 == 0) ? A_CTRL : (i % 3 == 1) ? A_WINDOW : A_EVENTS;
            if (i % 3 == 2) begin
                pulse_event(16'($urandom) & all_events);
                settle();
            end
            fork
                axil_write(addr, $urandom, 4'hf, 0, 0, $urandom_range(1));
                axil_read(addr, $urandom_range(1));
            join
            axil_read(addr);
        end

        $display("regs_tb: AW and W in either order, held responses");
        for (int i = 0; i < 40; i++) begin
            axil_write((i % 2 == 0) ? A_WINDOW : A_CTRL, $urandom, 4'($urandom),
                       $urandom_range(4), $urandom_range(4), $urandom_range(5));
            axil_read((i % 2 == 0) ? A_WINDOW : A_CTRL, $urandom_range(5));
        end

        $display("regs_tb: a second write offered while the response waits");
        for (int i = 0; i < 10; i++) begin
            write_t first;
            write_t second;
            first.addr = A_WINDOW;
            first.data = $urandom;
            first.strb = 4'hf;
            second.addr = A_CTRL;
            second.data = $urandom;
            second.strb = 4'h1;
            writes_open.push_back(first);
            writes_open.push_back(second);
            fork
                send_aw(first.addr, 0);
                send_w(first.data, first.strb, 0);
            join
            fork
                send_aw(second.addr, 0);
                send_w(second.data, second.strb, $urandom_range(2));
            join
            repeat ($urandom_range(4)) wait_axil();
            take_b(0);
            take_b($urandom_range(3));
            axil_read(A_WINDOW);
            axil_read(A_CTRL);
        end

        $display("regs_tb: one read outstanding, read held");
        for (int i = 0; i < 6; i++) begin
            fork
                axil_read(A_WINDOW, 6);
                begin
                    repeat (2) wait_axil();
                    axil_read(A_ID, 0);
                end
            join
        end

        $display("regs_tb: events on both core phases against a clear");
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            if (all_events[bit_index]) begin
                for (int offset = 0; offset < 8; offset++) begin
                    pulse_event(16'd1 << bit_index);
                    settle();
                    fork
                        axil_write(A_EVENTS, 32'hffffffff, 4'hf);
                        begin
                            repeat (offset) @(posedge clk);
                            #1;
                            {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} = 16'd1 << bit_index;
                            events_raised++;
                            @(posedge clk);
                            #1;
                            {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} = 16'd0;
                        end
                    join
                    settle();
                    axil_read(A_EVENTS);
                end
            end
        end

        $display("regs_tb: event storms with random clears and strobes");
        for (int i = 0; i < 60; i++) begin
            fork
                begin
                    repeat ($urandom_range(1, 6)) begin
                        pulse_event(16'($urandom) & all_events);
                    end
                end
                axil_write(A_EVENTS, $urandom, 4'($urandom), $urandom_range(2), $urandom_range(2), 0);
            join
            axil_read(A_EVENTS, $urandom_range(2));
        end

        $display("regs_tb: RESTART strobes");
        for (int i = 0; i < 40; i++) begin
            axil_write(A_RESTART, $urandom, 4'($urandom) | 4'(i < 20), $urandom_range(2), $urandom_range(2), $urandom_range(2));
            if (i % 4 == 0) begin
                axil_read(A_RESTART);
            end
        end
        for (int i = 0; i < 10; i++) begin
            axil_write(A_RESTART, 32'h1f, 4'h1);
            axil_write(A_RESTART, 32'h0a, 4'h1);
        end

        $display("regs_tb: core reset alone in mid-traffic");
        axil_write(A_CTRL, 32'h1f, 4'hf);
        axil_write(A_WINDOW, 32'h1b0a1703, 4'hf);
        for (int phase = 0; phase < 2; phase++) begin
            fork
                axil_write(A_RESTART, 32'h1f, 4'h1);
                begin
                    pulse_event(all_events);
                    #1;
                    rst_n = 1'b0;
                end
            join
            #0.2;
            if (restart_strobe !== 5'd0) begin
                fail("restart_strobe high during rst_n");
            end
            axil_read(A_CTRL);
            axil_read(A_EVENTS);
            fork
                axil_write(A_RESTART, 32'h05, 4'h1);
                pulse_event(all_events);
            join
            align_core(1'(phase));
            rst_n = 1'b1;
            $display("regs_tb: event and strobe in the first core cycle after rst_n, phase %0d", phase);
            {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} = 16'h0001 & all_events;
            events_raised++;
            @(posedge clk);
            #1;
            {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} = 16'd0;
            axil_write(A_RESTART, 32'h03, 4'h1);
            settle();
            axil_read(A_EVENTS);
            axil_read(A_WINDOW);
            axil_write(A_EVENTS, 32'hffffffff, 4'hf);
        end

        for (int phase = 0; phase < 2; phase++) begin
            $display("regs_tb: event held and status read as rst_n falls, phase %0d", phase);
            axil_write(A_EVENTS, 32'hffffffff, 4'hf);
            settle();
            align_core(1'(phase));
            {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} = 16'h0002 & all_events;
            events_raised++;
            fork
                axil_read(A_SYMBOLS);
                begin
                    @(posedge clk);
                    #1;
                    {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} = 16'd0;
                    rst_n = 1'b0;
                end
            join
            axil_read(A_STATUS);
            axil_read(A_EVENTS);
            repeat (2) wait_axil();
            align_core(1'(phase));
            rst_n = 1'b1;
            settle();
            axil_read(A_EVENTS);
            axil_read(A_SYMBOLS);
        end

        $display("regs_tb: register reset alone in mid-traffic");
        for (int phase = 0; phase < 3; phase++) begin
            axil_write(A_CTRL, 32'h1f, 4'hf);
            axil_write(A_WINDOW, $urandom, 4'hf);
            pulse_event(all_events);
            settle();
            s_axil_arvalid = 1'b1;
            s_axil_araddr = A_WINDOW;
            writes_open.push_back('{A_CTRL, 32'h0, 4'hf});
            s_axil_awvalid = 1'b1;
            s_axil_awaddr = A_CTRL;
            wait_axil();
            s_axil_arvalid = 1'b0;
            s_axil_awvalid = 1'b0;
            repeat (phase) @(posedge clk);
            #2.5;
            s_axil_aresetn = 1'b0;
            #0.1;
            if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
                fail("ready or valid high right after s_axil_aresetn fell");
            end
            // The configuration resets on the first s_axil_aclk edge of the reset
            @(posedge s_axil_aclk);
            #0.1;
            if (cfg_ch_en !== 5'd0 || {cfg_target, cfg_margin, cfg_tap_thr, cfg_win_thr} !== 21'h000925) begin
                fail("configuration not at reset values during s_axil_aresetn");
            end
            // An event raised during the register reset is lost with EVENTS, so none is raised here
            repeat (3) wait_axil();
            align_core(1'b1);
            s_axil_aresetn = 1'b1;
            #0.1;
            if (s_axil_awready || s_axil_wready || s_axil_arready) begin
                fail("ready high in the first cycle after s_axil_aresetn");
            end
            $display("regs_tb: accesses and an event in the first cycle after s_axil_aresetn, case %0d", phase);
            {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} = 16'h0004 & all_events;
            events_raised++;
            fork
                axil_read(A_WINDOW);
                axil_write(A_RESTART, 32'h1f, 4'h1);
                begin
                    @(posedge clk);
                    #1;
                    {ev_bad_channel, ev_drop, ev_index_err, ev_length_err} = 16'd0;
                end
            join
            settle();
            read_all();
            axil_write(A_EVENTS, 32'hffffffff, 4'hf);
        end

        $display("regs_tb: random traffic");
        for (int i = 0; i < 300; i++) begin
            logic [11:0] addr;
            addr = {$urandom_range(12), 2'b00};
            fork
                if ($urandom_range(1)) random_write(addr);
                random_read({$urandom_range(12), 2'b00});
                if ($urandom_range(3) == 0) pulse_event(16'($urandom) & all_events);
            join
        end

        settle();
        if (writes_open.size() != 0 || reads_due.size() != 0) begin
            fail("transactions left open");
        end
        $display("regs_tb: %0d writes, %0d reads checked, %0d events raised, %0d strobe cycles, %0d errors",
                 writes_done, reads_checked, events_raised, strobes_seen, errors);
        if (errors == 0 && reads_checked > 500) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
