// Sample input unit testbench
module demod_in_tb;

    localparam int RANDOM_SYMBOLS = 160;
    localparam int DROP_CHANNEL = 7;

    logic        clk = 1'b0;
    logic        rst_n = 1'b1;
    logic        stall;
    logic [31:0] s_axis_tdata = 32'd0;
    logic [16:0] s_axis_tuser = 17'd0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tready;
    logic        s_axis_tlast = 1'b0;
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

    demod_in dut (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(1'b0),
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

    always #4.1665 clk = ~clk;

    // Stall register as the sequencer keeps it, with the output FIFO's request driven here
    logic output_request = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stall <= 1'b0;
        end else begin
            stall <= f_starve_next || output_request;
        end
    end

    // Admission as the sequencer decides it, with the engine input sometimes busy
    logic engine_free = 1'b1;
    logic decide;

    assign decide = head_valid && !f_done;
    assign drop_start = decide && (head_chan == 3'(DROP_CHANNEL));
    assign f_start = decide && (head_chan != 3'(DROP_CHANNEL)) && engine_free && !stall;

    // Watchdog
    initial begin
        #40ms;
        $display("demod_in_tb: watchdog expired");
        $display("BENCH FAIL");
        $finish;
    end

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors < 20) begin
            $display("demod_in_tb: %s at %0.3f ns", message, $realtime);
        end
    endtask

    // Symbols to send, with their beats {tlast, Q, I}
    int unsigned   symbol_length [$];
    logic [16:0]   symbol_tuser [$];
    int unsigned   symbol_start [$];
    logic [32:0]   beats [$];

    function automatic void add_symbol(input int unsigned length, input logic [2:0] chan, input logic [5:0] index,
                                       input logic [7:0] step);
        symbol_length.push_back(length);
        symbol_tuser.push_back({step, index, chan});
        symbol_start.push_back(beats.size());
        for (int unsigned n = 0; n < length; n++) begin
            logic [31:0] sample;
            sample = $urandom;
            if ($urandom_range(15) == 0) begin
                sample[15:0] = 16'h8000;
            end
            if ($urandom_range(15) == 0) begin
                sample[31:16] = 16'h8000;
            end
            beats.push_back({n == length - 1, sample});
        end
    endfunction

    function automatic logic [15:0] symmetric(input logic [15:0] value);
        return (value == 16'h8000) ? 16'h8001 : value;
    endfunction

    // Checker state
    int          cycle = 0;
    int          decided = 0;
    int          frames_done = 0;
    int          frames_failed = 0;
    int          dropped = 0;
    int          frame_symbol = 0;
    int unsigned taken = 0;
    logic        frame_active = 1'b0;
    int          last_real_cycle = 0;
    int          padding_pause_max = 0;
    int unsigned beats_accepted = 0;

    always @(posedge clk) begin
        int unsigned length;
        int unsigned owed;
        int unsigned taken_next;
        logic        take;

        cycle++;
        if (s_axis_tvalid && s_axis_tready) begin
            beats_accepted++;
        end

        // Reset keeps the port closed
        if (!rst_n) begin
            if (s_axis_tready) begin
                fail("s_axis_tready high during rst_n");
            end
        end else begin

            // Head decisions read the first beat's tuser
            if (decide && (f_start || drop_start)) begin
                if (decided >= symbol_tuser.size()) begin
                    fail("decision without a symbol");
                end else begin
                    if ({head_step, head_index, head_chan} !== symbol_tuser[decided]) begin
                        fail($sformatf("head of symbol %0d reads %h, expected %h", decided,
                                       {head_step, head_index, head_chan}, symbol_tuser[decided]));
                    end
                    if (drop_start) begin
                        dropped++;
                    end else begin
                        frame_symbol = decided;
                        frame_active = 1'b1;
                        taken = 0;
                    end
                end
                decided++;
            end
            if (f_start && drop_start) begin
                fail("f_start and drop_start together");
            end

            // Every sample of an F frame, real beats first and then zeros
            length = frame_active ? symbol_length[frame_symbol] : 0;
            owed = (length < 256) ? length : 256;
            take = f_valid && !stall;
            if (take) begin
                logic [31:0] beat;
                logic [31:0] expected;
                if (!frame_active) begin
                    fail("sample outside a frame");
                end else begin
                    beat = beats[symbol_start[frame_symbol] + taken][31:0];
                    expected = (taken < owed) ? {symmetric(beat[31:16]), symmetric(beat[15:0])} : 32'd0;
                    if ({f_im, f_re} !== expected) begin
                        fail($sformatf("symbol %0d sample %0d is %h, expected %h", frame_symbol, taken, {f_im, f_re}, expected));
                    end
                    if (f_first !== (taken == 0)) begin
                        fail($sformatf("f_first %0d at sample %0d", f_first, taken));
                    end
                    if (f_last !== (taken == 255)) begin
                        fail($sformatf("f_last %0d at sample %0d", f_last, taken));
                    end
                    if (taken + 1 == owed) begin
                        last_real_cycle = cycle;
                    end
                end
            end
            taken_next = taken + (take ? 1 : 0);

            // Ask for a stall only while real beats are still owed
            if (f_starve_next && !(frame_active && taken_next < owed)) begin
                fail($sformatf("stall requested with %0d of %0d real beats taken", taken_next, owed));
            end

            // Frame verdict in the cycle after the last sample
            if (f_done) begin
                if (!frame_active || taken != 256) begin
                    fail($sformatf("f_done after %0d samples", taken));
                end else begin
                    if (f_ok !== (length == 256)) begin
                        fail($sformatf("symbol %0d of %0d beats has f_ok %0d", frame_symbol, length, f_ok));
                    end
                    if (length < 256 && cycle - last_real_cycle - 1 - (256 - int'(length)) > padding_pause_max) begin
                        padding_pause_max = cycle - last_real_cycle - 1 - (256 - int'(length));
                    end
                    frames_done++;
                    frames_failed += (length != 256);
                end
                frame_active = 1'b0;
            end
            if (take) begin
                taken = taken_next;
            end
        end
    end

    // Sample source
    int gap_percent = 0;

    task automatic send_symbol(input int symbol);
        for (int unsigned n = 0; n < symbol_length[symbol]; n++) begin
            logic [32:0] beat;
            beat = beats[symbol_start[symbol] + n];
            while ($urandom_range(99) < gap_percent) begin
                s_axis_tvalid <= 1'b0;
                s_axis_tdata <= $urandom;
                s_axis_tlast <= 1'($urandom);
                s_axis_tuser <= 17'($urandom);
                @(posedge clk);
                #1;
            end

            // Later beats carry junk in tuser, which must be ignored
            s_axis_tvalid <= 1'b1;
            s_axis_tdata <= beat[31:0];
            s_axis_tlast <= beat[32];
            s_axis_tuser <= (n == 0) ? symbol_tuser[symbol] : 17'($urandom);
            do begin
                @(posedge clk);
            end while (!s_axis_tready);
            #1;
        end
        s_axis_tvalid <= 1'b0;
        s_axis_tuser <= 17'($urandom);
    endtask

    int sent = 0;

    task automatic send_new(input int unsigned length, input logic [2:0] chan);
        add_symbol(length, chan, 6'($urandom_range(39)), 8'($urandom));
        send_symbol(sent);
        sent++;
    endtask

    // Wait until every symbol sent so far is decided and its frame is done
    task automatic drain();
        int limit;
        limit = 0;
        while ((decided < sent || frame_active) && limit < 2000) begin
            @(posedge clk);
            limit++;
        end
        #1;
        if (limit == 2000) begin
            fail($sformatf("symbols not finished, %0d of %0d decided", decided, sent));
        end
    endtask

    // Random engine holds and busy input
    logic random_engine = 1'b0;

    always @(posedge clk) begin
        #1;
        if (random_engine) begin
            output_request <= ($urandom_range(99) < 8);
            engine_free <= ($urandom_range(99) < 70);
        end else begin
            output_request <= 1'b0;
            engine_free <= 1'b1;
        end
    end

    initial begin
        // Assert the reset with a falling edge, so that the pin-reset registers see it
        #1;
        rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        #0.1;
        if (s_axis_tready) begin
            fail("s_axis_tready high in the first cycle after rst_n");
        end

        $display("demod_in_tb: full symbols back to back");
        for (int i = 0; i < 6; i++) begin
            send_new(256, 3'(i % 4));
        end
        drain();

        $display("demod_in_tb: short symbols with nothing after them");
        for (int i = 0; i < 6; i++) begin
            int unsigned length;
            length = (i == 0) ? 1 : (i == 1) ? 2 : (i == 2) ? 3 : (i == 3) ? 100 : (i == 4) ? 200 : 255;
            send_new(256, 3'd0);
            send_new(length, 3'd2);
            drain();
            repeat (50) @(posedge clk);
            #1;
        end
        if (padding_pause_max != 0) begin
            fail($sformatf("zero padding paused for %0d cycles without an engine hold", padding_pause_max));
        end

        $display("demod_in_tb: long symbols, beats after the 256th dropped up to tlast");
        send_new(257, 3'd1);
        send_new(256, 3'd1);
        send_new(300, 3'd3);
        send_new(5, 3'd3);
        send_new(256, 3'd0);
        drain();

        $display("demod_in_tb: dropped symbols of every length");
        send_new(1, 3'(DROP_CHANNEL));
        send_new(256, 3'd0);
        send_new(3, 3'(DROP_CHANNEL));
        send_new(256, 3'(DROP_CHANNEL));
        send_new(300, 3'(DROP_CHANNEL));
        send_new(100, 3'd1);
        send_new(256, 3'd2);
        drain();

        $display("demod_in_tb: random lengths, input gaps and engine holds");
        random_engine = 1'b1;
        for (int i = 0; i < RANDOM_SYMBOLS; i++) begin
            int unsigned kind;
            kind = $urandom_range(9);
            gap_percent = (i % 3 == 0) ? 0 : (i % 3 == 1) ? 10 : 40;
            case (kind)
                0: send_new($urandom_range(1, 255), 3'($urandom_range(4)));
                1: send_new($urandom_range(257, 400), 3'($urandom_range(4)));
                2: send_new($urandom_range(1, 300), 3'(DROP_CHANNEL));
                default: send_new(256, 3'($urandom_range(4)));
            endcase
        end
        gap_percent = 0;
        drain();
        random_engine = 1'b0;
        repeat (20) @(posedge clk);

        if (decided != sent || beats_accepted != beats.size()) begin
            fail($sformatf("%0d of %0d symbols decided, %0d of %0d beats accepted", decided, sent, beats_accepted, beats.size()));
        end
        $display("demod_in_tb: %0d symbols, %0d frames (%0d discarded), %0d dropped, %0d errors",
                 sent, frames_done, frames_failed, dropped, errors);
        if (errors == 0 && frames_done > 100) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
