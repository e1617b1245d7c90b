// Register on a divided clock

module rdc_untraced (
    input  logic clk,
    input  logic rst_n,
    input  logic s_axil_aclk,
    input  logic s_axil_aresetn,
    input  logic data_in,
    output logic data_out
);

    // Divide the core clock by two
    logic half_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_clk <= 1'b0;
        end else begin
            half_clk <= !half_clk;
        end
    end

    // Sample on the divided clock
    always_ff @(posedge half_clk) begin
        data_out <= data_in;
    end

endmodule
