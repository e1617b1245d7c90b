// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 8192;
    localparam real PERIOD_NS = 40.0;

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

    // Both clock pins carry the shift clock
    assign s_axil_aclk = clk;

    // Marker 111, then the chain number as three bits each after a 0, then 0011 repeated
    function automatic logic pattern(input int chain, input int position);
        if (position < 3) return 1'b1;
        if (position < 10) begin
            case (position)
                4: return chain[2];
                6: return chain[1];
                8: return chain[0];
                default: return 1'b0;
            endcase
        end
        return ((position - 10) % 4) >= 2;
    endfunction

    int length [CHAINS];
    int inverted [CHAINS];
    int cycles;
    logic [MAX_CYCLES-1:0] captured [CHAINS];

    // Read the traced lengths
    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            length[chain] = -1;
            inverted[chain] = 0;
            if ($value$plusargs($sformatf("length%0d=%%d", chain), value)) length[chain] = value;
            if ($value$plusargs($sformatf("inverted%0d=%%d", chain), value)) inverted[chain] = value;
        end
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 2000;
        if (cycles > MAX_CYCLES) begin
            $display("scan_shift: error: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
            $display("SCAN SHIFT FAIL");
            $finish;
        end
    end

    // Shift mode with both resets held inactive
    initial begin
        clk = 1'b0;
        rst_n = 1'b1;
        s_axil_aresetn = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;
        s_axis_tdata = '0;
        s_axis_tuser = '0;
        s_axis_tvalid = 1'b0;
        s_axis_tlast = 1'b0;
        m_axis_tready = 1'b0;
        s_axil_awaddr = '0;
        s_axil_awvalid = 1'b0;
        s_axil_wdata = '0;
        s_axil_wstrb = '0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_araddr = '0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
    end

    // Sample scan_out, apply the next scan_in bit, then clock
    initial begin
        #1;
        $display("scan_shift: shifting %0d cycles of %0.0f ns through %0d chains", cycles, PERIOD_NS, CHAINS);
        $fflush;
        for (int position = 0; position < cycles; position++) begin
            #(PERIOD_NS / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                captured[chain][position] = scan_out[chain];
                scan_in[chain] = pattern(chain, position);
            end
            #(PERIOD_NS / 4);
            clk = 1'b1;
            #(PERIOD_NS / 2);
            clk = 1'b0;
            if (position % 500 == 499) begin
                $display("scan_shift: %0d cycles shifted", position + 1);
                $fflush;
            end
        end
        judge;
        $finish;
    end

    // Compare each chain's output with its input, delayed by the chain length
    task automatic judge;
        int failures;
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int   marker;
            int   delay;
            int   mismatches;
            int   first_mismatch;
            logic one;
            string traced;

            // Find the marker
            one = !inverted[chain];
            marker = -1;
            for (int position = 0; position + 2 < cycles && marker < 0; position++) begin
                if (captured[chain][position] === one && captured[chain][position + 1] === one
                        && captured[chain][position + 2] === one) begin
                    marker = position;
                end
            end

            // Check every bit after the chain length
            delay = (length[chain] >= 0) ? length[chain] : marker;
            mismatches = 0;
            first_mismatch = -1;
            if (delay >= 0) begin
                for (int position = delay; position < cycles; position++) begin
                    if (captured[chain][position] !== (pattern(chain, position - delay) ^ inverted[chain][0])) begin
                        mismatches++;
                        if (first_mismatch < 0) first_mismatch = position;
                    end
                end
            end

            traced = "not traced";
            if (length[chain] >= 0) traced = $sformatf("%0d flip-flops traced", length[chain]);
            if (marker < 0) begin
                $display("scan_shift: chain %0d: %s, error: no marker within %0d cycles", chain, traced, cycles);
                failures++;
            end else if (length[chain] < 0) begin
                $display("scan_shift: chain %0d: not traced, marker after %0d cycles, error", chain, marker);
                failures++;
            end else if (marker != length[chain] || mismatches > 0) begin
                $display("scan_shift: chain %0d: %s, marker after %0d cycles, %0d of %0d bits wrong from cycle %0d, error",
                         chain, traced, marker, mismatches, cycles - delay, first_mismatch);
                failures++;
            end else begin
                $display("scan_shift: chain %0d: %s, marker after %0d cycles, %0d bits compared, passed",
                         chain, traced, marker, cycles - delay);
            end
        end
        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("scan_shift: %0d of %0d chains failed", failures, CHAINS);
            $display("SCAN SHIFT FAIL");
        end
    endtask

endmodule
