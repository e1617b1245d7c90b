// Transform engine SRAM delay line

module fft_delay_sram #(
    parameter int DELAY = 128
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               enable,
    input  logic [7:0]         tick,
    input  logic signed [15:0] in_re,
    input  logic signed [15:0] in_im,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im,
    output logic               mem_enable,
    output logic               mem_write,
    output logic [5:0]         mem_addr,
    output logic [63:0]        mem_wdata,
    input  logic [63:0]        mem_rdata
);

    localparam int ADDR_W = $clog2(DELAY / 2);

    logic odd;
    logic [ADDR_W-1:0] word;
    logic [ADDR_W-1:0] write_addr;
    logic [ADDR_W-1:0] read_addr;
    logic [31:0] hold;
    logic [63:0] write_word;
    logic [63:0] read_word;
    logic high_half;
    logic even_clk;
    logic odd_clk;
    logic line_clk;

    // Word m holds the samples of ticks 2m and 2m+1. It is written at tick
    // 2m+3 and read at tick 2m+DELAY-2, so the read register presents it at
    // ticks 2m+DELAY and 2m+DELAY+1. Writes take odd ticks, reads even ticks.
    assign odd = tick[0];
    assign word = tick[ADDR_W:1];
    assign write_addr = word - ADDR_W'(1);
    assign read_addr = word + ADDR_W'(1);

    assign mem_enable = enable;
    assign mem_write = odd;
    assign mem_addr = 6'(odd ? write_addr : read_addr);
    assign mem_wdata = write_word;

    clock_gate u_gate_even (
        .clk(clk),
        .enable(enable & ~odd),
        .scan_en(scan_en),
        .gated_clk(even_clk)
    );

    clock_gate u_gate_odd (
        .clk(clk),
        .enable(enable & odd),
        .scan_en(scan_en),
        .gated_clk(odd_clk)
    );

    // Pair the samples
    always_ff @(posedge even_clk) begin
        hold <= {in_im, in_re};
    end

    // Register the write word and the read data
    always_ff @(posedge odd_clk) begin
        write_word <= {in_im, in_re, hold};
        read_word <= mem_rdata;
    end

    // Track the tick parity here for the read select, which keeps the engine
    // tick counter off the path into the butterfly. The copy only steps while
    // the line is enabled, but the line output is unused until DELAY ticks
    // after it is enabled again, and the copy is in step by then.
    clock_gate u_gate_line (
        .clk(clk),
        .enable(enable),
        .scan_en(scan_en),
        .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk) begin
        high_half <= ~odd;
    end

    assign out_re = high_half ? read_word[47:32] : read_word[15:0];
    assign out_im = high_half ? read_word[63:48] : read_word[31:16];

endmodule
