// Transform engine twiddle multiplier

module fft_twiddle_mult #(
    parameter int STEP = 1,
    parameter int IN_W = 16,
    parameter int OUT_W = 17
) (
    input  logic                    clk,
    input  logic                    scan_en,
    input  logic                    load_operand,
    input  logic [7:0]              next_pos,
    input  logic [1:0]              next_kind,
    input  logic                    load_product,
    input  logic                    load_result,
    input  logic signed [IN_W-1:0]  in_re,
    input  logic signed [IN_W-1:0]  in_im,
    output logic signed [OUT_W-1:0] out_re,
    output logic signed [OUT_W-1:0] out_im
);

    localparam logic [1:0] KIND_I = 2'd1;
    localparam logic [1:0] KIND_Z = 2'd2;
    localparam int N3_W = 8 - 2 * STEP;
    localparam int HIGH_W = IN_W + 8;
    localparam int LOW_W = IN_W + 9;
    localparam int ACC_W = IN_W + 17;

    logic [N3_W-1:0] n3;
    logic [1:0] digit;
    logic [7:0] angle;
    logic signed [15:0] rom_re;
    logic signed [15:0] rom_im;
    logic signed [15:0] w_re;
    logic signed [15:0] w_im;
    logic signed [15:0] w_re_copy;
    logic signed [15:0] w_im_copy;
    logic signed [HIGH_W-1:0] rr_high;
    logic signed [HIGH_W-1:0] ii_high;
    logic signed [HIGH_W-1:0] ri_high;
    logic signed [HIGH_W-1:0] ir_high;
    logic signed [LOW_W-1:0] rr_low;
    logic signed [LOW_W-1:0] ii_low;
    logic signed [LOW_W-1:0] ri_low;
    logic signed [LOW_W-1:0] ir_low;
    logic signed [ACC_W-1:0] acc_re;
    logic signed [ACC_W-1:0] acc_im;
    logic operand_clk;
    logic copy_clk;
    logic product_clk;
    logic result_clk;

    // Round a sum biased by 8192 at 2^14 and clear bit 0 on a tie
    function automatic logic signed [OUT_W-1:0] round14(input logic signed [ACC_W-1:0] biased);
        logic tie;
        tie = (biased[13:0] == 14'h0000);
        return OUT_W'({biased[ACC_W-1:15], biased[14] & ~tie});
    endfunction

    // Decode the exponent of the next sample
    assign n3 = next_pos[N3_W-1:0];
    assign digit = {next_pos[N3_W], next_pos[N3_W+1]};

    // The grid offset of Z frames is folded into the first multiplier, and I
    // frames pass it with the exact unity twiddle.
    always_comb begin
        angle = 8'((n3 * digit) << (2 * (STEP - 1)));
        if (STEP == 1 && next_kind == KIND_Z) begin
            angle = 8'(n3 * digit) - 8'(n3 << 1) + {n3[N3_W-1], 7'd0};
        end
        if (STEP == 1 && next_kind == KIND_I) begin
            angle = 8'd0;
        end
    end

    twiddle_rom u_rom (
        .angle(angle),
        .w_re(rom_re),
        .w_im(rom_im)
    );

    // Register the twiddle with the data operand. Each part is held twice,
    // behind its own clock gate, so that every copy drives the multipliers of
    // one data part only and synthesis cannot merge the two.
    clock_gate u_gate_operand (
        .clk(clk),
        .enable(load_operand),
        .scan_en(scan_en),
        .gated_clk(operand_clk)
    );

    clock_gate u_gate_operand_copy (
        .clk(clk),
        .enable(load_operand),
        .scan_en(scan_en),
        .gated_clk(copy_clk)
    );

    always_ff @(posedge operand_clk) begin
        w_re <= rom_re;
        w_im <= rom_im;
    end

    always_ff @(posedge copy_clk) begin
        w_re_copy <= rom_re;
        w_im_copy <= rom_im;
    end

    // Multiply by each twiddle byte
    // A 16x16 product does not fit one cycle at the slow corner, so this
    // cycle forms the products with the signed high and the unsigned low byte,
    // and the result cycle adds them. The byte goes second because the Booth
    // mapping recodes that operand, which keeps the rows few.
    clock_gate u_gate_product (
        .clk(clk),
        .enable(load_product),
        .scan_en(scan_en),
        .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk) begin
        rr_high <= in_re * $signed(w_re[15:8]);
        ii_high <= in_im * $signed(w_im[15:8]);
        ri_high <= in_re * $signed(w_im_copy[15:8]);
        ir_high <= in_im * $signed(w_re_copy[15:8]);
        rr_low <= in_re * $signed({1'b0, w_re[7:0]});
        ii_low <= in_im * $signed({1'b0, w_im[7:0]});
        ri_low <= in_re * $signed({1'b0, w_im_copy[7:0]});
        ir_low <= in_im * $signed({1'b0, w_re_copy[7:0]});
    end

    // Sum with the rounding bias, then round
    // The byte products stay separate terms, so that they share one adder
    // tree and a single carry chain.
    assign acc_re = (ACC_W'(rr_high) <<< 8) - (ACC_W'(ii_high) <<< 8) + ACC_W'(rr_low) - ACC_W'(ii_low) + ACC_W'(8192);
    assign acc_im = (ACC_W'(ri_high) <<< 8) + (ACC_W'(ir_high) <<< 8) + ACC_W'(ri_low) + ACC_W'(ir_low) + ACC_W'(8192);

    clock_gate u_gate_result (
        .clk(clk),
        .enable(load_result),
        .scan_en(scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
        out_re <= round14(acc_re);
        out_im <= round14(acc_im);
    end

endmodule
