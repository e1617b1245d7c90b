// Status read across domains, cleared by the core reset pin

module rdc_bad (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       s_axil_aclk,
    input  logic       s_axil_aresetn,
    input  logic       scan_en,
    input  logic       count_enable,
    input  logic       read_enable,
    output logic       s_axil_rvalid,
    output logic [7:0] s_axil_rdata
);

    // Count core events
    logic [7:0] core_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_count <= 8'd0;
        end else if (count_enable) begin
            core_count <= core_count + 8'd1;
        end
    end

    // Capture the count on a gated register clock
    logic read_clk;

    clock_gate u_gate_read (
        .clk(s_axil_aclk),
        .enable(read_enable),
        .scan_en(scan_en),
        .gated_clk(read_clk)
    );

    always_ff @(posedge read_clk) begin
        s_axil_rdata <= core_count;
    end

    // Flag the read in the register domain
    always_ff @(posedge s_axil_aclk or negedge s_axil_aresetn) begin
        if (!s_axil_aresetn) begin
            s_axil_rvalid <= 1'b0;
        end else begin
            s_axil_rvalid <= read_enable;
        end
    end

endmodule
