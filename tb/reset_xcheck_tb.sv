// Reset X check bench
`timescale 1ns / 1ps

module reset_xcheck_tb;

    localparam real HALF_NS = 4.1665;

    logic        clk;
    logic        rst_n;
    logic [31:0] s_axis_tdata;
    logic [9:0]  s_axis_tuser;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic        s_axis_tlast;
    logic        tcorr_valid;
    logic [15:0] tcorr_data;
    logic [2:0]  tcorr_channel;
    logic [63:0] m_axis_tdata;
    logic [8:0]  m_axis_tuser;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic        m_axis_tlast;
    logic        s_axil_aclk;
    logic        s_axil_aresetn;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    portofino_demod dut (.*);

    // Edge-aligned clocks, s_axil_aclk rising on every second clk edge
    initial begin
        clk = 1'b0;
        s_axil_aclk = 1'b0;
        forever begin
            #(HALF_NS);
            clk = 1'b1;
            s_axil_aclk = !s_axil_aclk;
            #(HALF_NS);
            clk = 1'b0;
        end
    end

    // Functional mode throughout
    initial begin
        scan_en = 1'b0;
        scan_in = '0;
        m_axis_tready = 1'b1;
    end

    string phase = "start";
    logic  checking = 1'b0;
    int    cycle = 0;
    int    errors = 0;
    int    phase_checks = 0;
    int    phase_beats = 0;
    int    phase_corrections = 0;
    int    phase_accesses = 0;

    // Count unknown cycles of each output, reporting the first in each phase
    localparam int CHECKS = 14;
    string names [CHECKS];
    int    unknown_cycles [CHECKS];
    string first_unknown [CHECKS];
    string last_phase [CHECKS];

    initial begin
        for (int i = 0; i < CHECKS; i++) begin
            unknown_cycles[i] = 0;
            last_phase[i] = "";
        end
    end

    task automatic check_known(input int index, input string name, input logic [31:0] value, input int width);
        string bits;
        if ($isunknown(value)) begin
            errors++;
            if (unknown_cycles[index] == 0) begin
                names[index] = name;
                first_unknown[index] = $sformatf("core cycle %0d (%s)", cycle, phase);
            end
            unknown_cycles[index]++;
            if (last_phase[index] != phase) begin
                bits = "";
                for (int i = width - 1; i >= 0; i--) begin
                    bits = {bits, $sformatf("%b", value[i])};
                end
                $display("reset_xcheck: error: %s is %s at core cycle %0d (%s)", name, bits, cycle, phase);
                last_phase[index] = phase;
            end
        end
    endtask

    // Check every core cycle at the falling edge
    always @(negedge clk) begin
        cycle++;
        if (checking) begin
            phase_checks++;
            check_known(0, "s_axis_tready", 32'(s_axis_tready), 1);
            check_known(1, "m_axis_tvalid", 32'(m_axis_tvalid), 1);
            check_known(2, "m_axis_tlast", 32'(m_axis_tlast), 1);
            check_known(3, "tcorr_valid", 32'(tcorr_valid), 1);
            check_known(4, "s_axil_awready", 32'(s_axil_awready), 1);
            check_known(5, "s_axil_wready", 32'(s_axil_wready), 1);
            check_known(6, "s_axil_bvalid", 32'(s_axil_bvalid), 1);
            check_known(7, "s_axil_arready", 32'(s_axil_arready), 1);
            check_known(8, "s_axil_rvalid", 32'(s_axil_rvalid), 1);
            if (m_axis_tvalid === 1'b1) begin
                check_known(9, "m_axis_tuser while m_axis_tvalid", 32'(m_axis_tuser), 9);
            end
            if (tcorr_valid === 1'b1) begin
                check_known(10, "tcorr_channel while tcorr_valid", 32'(tcorr_channel), 3);
            end
            if (s_axil_bvalid === 1'b1) begin
                check_known(11, "s_axil_bresp while s_axil_bvalid", 32'(s_axil_bresp), 2);
            end
            if (s_axil_rvalid === 1'b1) begin
                check_known(12, "s_axil_rresp while s_axil_rvalid", 32'(s_axil_rresp), 2);
                check_known(13, "s_axil_rdata while s_axil_rvalid", s_axil_rdata, 32);
            end
            phase_beats += (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1);
            phase_corrections += (tcorr_valid === 1'b1);
        end
    end

    // Sample stream, channel 0, consecutive indices, always offered
    logic       stream_on = 1'b0;
    logic [7:0] beat = '0;
    logic [5:0] symbol_index = '0;

    function automatic logic [31:0] sample(input logic [7:0] position, input logic [5:0] index);
        logic [15:0] in_phase;
        logic [15:0] quadrature;
        in_phase = 16'($signed({position ^ {index, 2'b01}, 4'b0}) >>> 2);
        quadrature = 16'($signed({position + {index, 2'b10}, 4'b0}) >>> 2);
        return {quadrature, in_phase};
    endfunction

    initial begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = '0;
        s_axis_tuser = '0;
        s_axis_tlast = 1'b0;
        forever begin
            @(posedge clk);
            if (s_axis_tvalid && s_axis_tready) begin
                beat <= beat + 8'd1;
                if (beat == 8'd255) begin
                    symbol_index <= (symbol_index == 6'd39) ? 6'd0 : symbol_index + 6'd1;
                end
            end
            #1;
            s_axis_tvalid = stream_on;
            s_axis_tdata = sample(beat, symbol_index);
            s_axis_tuser = {1'b0, symbol_index, 3'd0};
            s_axis_tlast = (beat == 8'd255);
        end
    end

    // Register accesses, given up after a bound so that a reset cannot hang them
    initial begin
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b1;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b1;
    end

    task automatic register_write(input logic [11:0] address, input logic [31:0] data);
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
        s_axil_wdata = data;
        s_axil_wstrb = 4'hf;
        s_axil_wvalid = 1'b1;
        for (int wait_cycles = 0; wait_cycles < 16 && (s_axil_awvalid || s_axil_wvalid); wait_cycles++) begin
            @(posedge s_axil_aclk);
            if (s_axil_awready === 1'b1) s_axil_awvalid <= 1'b0;
            if (s_axil_wready === 1'b1) s_axil_wvalid <= 1'b0;
            #1;
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        phase_accesses++;
    endtask

    task automatic register_read(input logic [11:0] address);
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
        for (int wait_cycles = 0; wait_cycles < 16 && s_axil_arvalid; wait_cycles++) begin
            @(posedge s_axil_aclk);
            if (s_axil_arready === 1'b1) s_axil_arvalid <= 1'b0;
            #1;
        end
        s_axil_arvalid = 1'b0;
        phase_accesses++;
    endtask

    task automatic register_cycles(input int count);
        repeat (count) @(posedge s_axil_aclk);
        #1;
    endtask

    task automatic core_cycles(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    // Close one phase with its figures
    task automatic end_phase;
        $display("reset_xcheck: %-34s %5d cycles checked, %4d output beats, %2d timing reports, %2d register accesses",
                 phase, phase_checks, phase_beats, phase_corrections, phase_accesses);
        $fflush;
        phase_checks = 0;
        phase_beats = 0;
        phase_corrections = 0;
        phase_accesses = 0;
    endtask

    // Start from X with both resets, then each reset alone in mid-traffic
    int cycles_after;
    logic lost_reset;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles_after)) cycles_after = 2600;
        lost_reset = $test$plusargs("lost_reset");
        rst_n = 1'b0;
        s_axil_aresetn = 1'b0;

        // Hold one register unknown through the first reset, as if its reset were lost
        if (lost_reset) begin
            $display("reset_xcheck: forcing X on u_demod_out.stored through the first reset");
            force dut.u_demod_out.stored = 3'bxxx;
        end

        // Assert both resets
        phase = "both resets";
        $display("reset_xcheck: asserting rst_n and s_axil_aresetn together");
        core_cycles(2);
        checking = 1'b1;
        core_cycles(6);
        register_cycles(1);
        if (lost_reset) begin
            release dut.u_demod_out.stored;
        end
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        end_phase;

        // Enable the channels in the first register cycle, then stream
        phase = "after both resets";
        register_write(12'h004, 32'h0000_000f);
        register_read(12'h00c);
        stream_on = 1'b1;
        core_cycles(cycles_after);
        register_read(12'h014);
        end_phase;

        // Core reset alone, mid-symbol
        phase = "rst_n alone";
        $display("reset_xcheck: asserting rst_n alone at beat %0d of symbol %0d", beat, symbol_index);
        rst_n = 1'b0;
        core_cycles(6);
        rst_n = 1'b1;
        end_phase;
        phase = "after rst_n";
        core_cycles(cycles_after);
        register_read(12'h020);
        end_phase;

        // Register reset alone, during a write and a read
        phase = "s_axil_aresetn alone";
        $display("reset_xcheck: asserting s_axil_aresetn alone during register accesses");
        fork
            register_write(12'h00c, 32'h0003_0a06);
            register_read(12'h004);
        join_none
        register_cycles(1);
        s_axil_aresetn = 1'b0;
        register_cycles(3);
        disable fork;
        s_axil_aresetn = 1'b1;
        end_phase;
        phase = "after s_axil_aresetn";
        register_write(12'h004, 32'h0000_000f);
        register_read(12'h004);
        core_cycles(600);
        end_phase;

        if (errors == 0) begin
            $display("reset_xcheck: no control output was X or Z after reset");
            $display("RESET XCHECK PASS");
        end else begin
            for (int i = 0; i < CHECKS; i++) begin
                if (unknown_cycles[i] > 0) begin
                    $display("reset_xcheck: %s was unknown in %0d cycles, first at %s",
                             names[i], unknown_cycles[i], first_unknown[i]);
                end
            end
            $display("RESET XCHECK FAIL");
        end
        $finish;
    end

endmodule
