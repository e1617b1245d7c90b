// Transform engine butterfly stage

module fft_stage #(
    parameter int IN_W = 16,
    parameter int OUT_W = 16
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    butterfly,
    input  logic                    rotate,
    input  logic                    halve,
    input  logic                    load,
    input  logic signed [IN_W-1:0]  in_re,
    input  logic signed [IN_W-1:0]  in_im,
    input  logic signed [OUT_W-1:0] line_re,
    input  logic signed [OUT_W-1:0] line_im,
    output logic signed [OUT_W-1:0] feed_re,
    output logic signed [OUT_W-1:0] feed_im,
    output logic signed [OUT_W-1:0] out_re,
    output logic signed [OUT_W-1:0] out_im
);

    logic signed [IN_W-1:0] late_re;
    logic signed [IN_W-1:0] late_im;
    logic signed [1:0] carry;
    logic signed [OUT_W:0] plus_re;
    logic signed [OUT_W:0] plus_im;
    logic signed [OUT_W:0] minus_re;
    logic signed [OUT_W:0] minus_im;
    logic signed [OUT_W-1:0] plus_re_scaled;
    logic signed [OUT_W-1:0] plus_im_scaled;
    logic signed [OUT_W-1:0] minus_re_scaled;
    logic signed [OUT_W-1:0] minus_im_scaled;
    logic signed [OUT_W-1:0] sum_re;
    logic signed [OUT_W-1:0] sum_im;
    logic signed [OUT_W-1:0] diff_re;
    logic signed [OUT_W-1:0] diff_im;
    logic gated_clk;

    // Halve a sum that already carries +1, clearing bit 0 on a tie
    function automatic logic signed [OUT_W-1:0] halve_plus(input logic signed [OUT_W:0] value, input logic tie,
                                                            input logic enable);
        return enable ? {value[OUT_W:2], value[1] & ~tie} : OUT_W'(value);
    endfunction

    // Halve a difference that already carries its rounding step
    function automatic logic signed [OUT_W-1:0] halve_minus(input logic signed [OUT_W:0] value, input logic enable);
        return enable ? OUT_W'(value >>> 1) : OUT_W'(value);
    endfunction

    // Rounding a halved difference half to even adds 2 when both low bits of
    // the difference are set. Those bits follow from the two low bits of each
    // operand, so the step joins the subtraction instead of a second carry
    // chain after it.
    function automatic logic signed [2:0] minus_step(input logic [1:0] line, input logic [1:0] late,
                                                     input logic enable);
        logic low;
        logic next;
        low = line[0] ^ late[0];
        next = line[1] ^ late[1] ^ (~line[0] & late[0]);
        return {1'b0, enable & low & next, 1'b0};
    endfunction

    // Multiplying the later sample by -j swaps its parts and exchanges the
    // imaginary sum and difference, so no negation is needed.
    assign late_re = rotate ? in_im : in_re;
    assign late_im = rotate ? in_re : in_im;

    // Add and subtract, with the rounding carry of a halved sum
    assign carry = {1'b0, halve};
    assign plus_re = line_re + late_re + carry;
    assign plus_im = line_im + late_im + carry;
    assign minus_re = line_re - late_re + minus_step(line_re[1:0], late_re[1:0], halve);
    assign minus_im = line_im - late_im + minus_step(line_im[1:0], late_im[1:0], halve);

    assign plus_re_scaled = halve_plus(plus_re, line_re[0] ^ late_re[0], halve);
    assign plus_im_scaled = halve_plus(plus_im, line_im[0] ^ late_im[0], halve);
    assign minus_re_scaled = halve_minus(minus_re, halve);
    assign minus_im_scaled = halve_minus(minus_im, halve);

    assign sum_re = plus_re_scaled;
    assign diff_re = minus_re_scaled;
    assign sum_im = rotate ? minus_im_scaled : plus_im_scaled;
    assign diff_im = rotate ? plus_im_scaled : minus_im_scaled;

    // Feed the delay line
    assign feed_re = butterfly ? diff_re : OUT_W'(in_re);
    assign feed_im = butterfly ? diff_im : OUT_W'(in_im);

    // Register the stage output
    clock_gate u_gate_out (
        .clk(clk),
        .enable(load),
        .scan_en(scan_en),
        .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        out_re <= butterfly ? sum_re : line_re;
        out_im <= butterfly ? sum_im : line_im;
    end

endmodule
