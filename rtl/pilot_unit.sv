// Gain reference derotation
module pilot_unit #(
    parameter int NUM_CHANNELS = 4,
    localparam int PS_AW = (NUM_CHANNELS > 4) ? 9 : 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             stall,

    input  logic             eo_valid,
    input  logic             eo_first,
    input  logic             eo_last,
    input  logic [1:0]       eo_kind,
    input  logic [11:0]      eo_tag,
    input  logic [7:0]       eo_pos,
    input  logic [15:0]      eo_re,
    input  logic [15:0]      eo_im,
    input  logic             fo_ok,

    output logic             pw_valid,
    output logic [PS_AW-1:0] pw_addr,
    output logic             pw_half,
    output logic [31:0]      pw_data,
    output logic             f_done,

    input  logic             turn_request,
    input  logic [7:0]       turn_angle,
    input  logic [31:0]      turn_value,
    output logic [31:0]      turn_result
);

    localparam logic [1:0] KIND_F = 2'd0;
    localparam int CH_W = PS_AW - 6;

    // Round half to even at 2^14 and saturate a sum that already carries half an output step. A tie then lands
    // on an odd value one above the even result, so rounding only clears the low bit, and no increment follows
    // the adder.
    function automatic logic [15:0] round_saturate(input logic signed [30:0] biased);
        logic signed [16:0] whole;

        whole = biased[30:14];
        whole[0] = biased[14] && (biased[13:0] != '0);
        if (whole > 17'sd32767) begin
            return 16'sd32767;
        end
        if (whole < -17'sd32767) begin
            return -16'sd32767;
        end
        return whole[15:0];
    endfunction

    // Bin and grid point of the bus position
    logic [7:0] bin;
    logic [5:0] grid;
    logic       in_band;
    logic       reference;
    logic       take;
    logic       hit;
    logic       frame_end;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            bin[i] = eo_pos[7 - i];
        end
    end

    assign grid = bin[7:2];
    assign in_band = (grid <= 6'd26) || (grid >= 6'd37);
    assign reference = (bin[1:0] == 2'b10) && (bin[3:2] == eo_tag[1:0]) && in_band;
    assign take = eo_valid && !stall && (eo_kind == KIND_F);
    assign hit = take && fo_ok && reference;

    // Every reference position lies in 64..127, so the frame's last write follows position 127.
    assign frame_end = take && (eo_pos == 8'd127);

    // Look up the reference phase
    logic       [9:0] phase;
    logic signed [8:0] carrier;
    logic              boost;

    assign carrier = {bin[7], bin};

    // Flag the boosted references on carriers 102, 106, -106 and -102
    assign boost = (grid == 6'd25) || (grid == 6'd26) || (grid == 6'd37) || (grid == 6'd38);

    pilot_phase_rom u_pilot_phase_rom (
        .symbol_index(eo_tag[5:0]),
        .carrier(carrier),
        .phase(phase)
    );

    // The interpolator asks for a turn one cycle ahead of its observation, so that its angle goes through the
    // phase register and the table is read from a register. A derotation wins if the two ever meet, which keeps
    // the pilot store intact, but the sequencer's guard window keeps them apart.
    logic turn;

    assign turn = turn_request && !stall;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(hit && turn));
        end
    end

    // Control pipeline
    logic valid_a;
    logic valid_b;
    logic valid_c;
    logic valid_d;
    logic end_a;
    logic end_b;
    logic end_c;
    logic end_d;
    logic turn_a;
    logic turn_b;
    logic control_enable;
    logic control_clk;

    assign control_enable = !stall && (take || valid_a || valid_b || valid_c || valid_d || end_a || end_b || end_c || end_d
                                       || turn_request || turn_a || turn_b);

    clock_gate u_gate_control (
        .clk(clk),
        .enable(control_enable),
        .scan_en(scan_en),
        .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_a <= 1'b0;
            valid_b <= 1'b0;
            valid_c <= 1'b0;
            valid_d <= 1'b0;
            end_a <= 1'b0;
            end_b <= 1'b0;
            end_c <= 1'b0;
            end_d <= 1'b0;
            turn_a <= 1'b0;
            turn_b <= 1'b0;
        end else begin
            valid_a <= hit;
            valid_b <= valid_a;
            valid_c <= valid_b;
            valid_d <= valid_c;
            end_a <= frame_end;
            end_b <= end_a;
            end_c <= end_b;
            end_d <= end_c;
            turn_a <= turn && !hit;
            turn_b <= turn_a;
        end
    end

    assign pw_valid = valid_d;
    assign f_done = end_d && !stall;

    // Stage A: phase and observation
    logic             phase_clk;
    logic             a_clk;
    logic [9:0]       phase_a;
    logic             boost_a;
    logic [31:0]      sample_a;
    logic [PS_AW-1:0] addr_a;
    logic             half_a;

    clock_gate u_gate_phase (
        .clk(clk),
        .enable(hit || turn),
        .scan_en(scan_en),
        .gated_clk(phase_clk)
    );

    // W256[e] equals entry 4e of the unboosted derotation table, so a turn needs no table of its own
    always_ff @(posedge phase_clk) begin
        phase_a <= hit ? phase : {turn_angle, 2'b00};
        boost_a <= hit && boost;
    end

    clock_gate u_gate_stage_a (
        .clk(clk),
        .enable(hit),
        .scan_en(scan_en),
        .gated_clk(a_clk)
    );

    always_ff @(posedge a_clk) begin
        sample_a <= {eo_im, eo_re};
        addr_a <= {eo_tag[9 + CH_W - 1:9], grid};
        half_a <= eo_tag[2];
    end

    // Stage B: multiplier operands
    logic                b_clk;
    logic [31:0]         operand;
    logic signed [15:0]  rom_re;
    logic signed [15:0]  rom_im;
    logic signed [15:0]  sample_re_b;
    logic signed [15:0]  sample_im_b;
    logic [PS_AW-1:0]    addr_b;
    logic                half_b;

    assign operand = turn_a ? turn_value : sample_a;

    clock_gate u_gate_stage_b (
        .clk(clk),
        .enable((valid_a || turn_a) && !stall),
        .scan_en(scan_en),
        .gated_clk(b_clk)
    );

    // Look up the first quadrant only and turn the sample by the quadrant instead. The table is exactly symmetric,
    // so Y (-j)^q T equals Y W, and the negation stays out of the ROM path.
    phase_rom u_phase_rom (
        .phase({2'b00, phase_a[7:0]}),
        .boost(boost_a),
        .w_re(rom_re),
        .w_im(rom_im)
    );

    logic [1:0]         quadrant;
    logic signed [15:0] swap_re;
    logic signed [15:0] swap_im;
    logic signed [15:0] weight_re_b;
    logic signed [15:0] weight_im_b;

    assign quadrant = phase_a[9:8];
    assign swap_re = quadrant[0] ? operand[31:16] : operand[15:0];
    assign swap_im = quadrant[0] ? operand[15:0] : operand[31:16];

    always_ff @(posedge b_clk) begin
        weight_re_b <= rom_re;
        weight_im_b <= rom_im;
        sample_re_b <= quadrant[1] ? -swap_re : swap_re;
        sample_im_b <= (quadrant[0] ^ quadrant[1]) ? -swap_im : swap_im;
        addr_b <= addr_a;
        half_b <= half_a;
    end

    // Stage C: partial products
    logic               c_clk;
    logic signed [23:0] high_rr;
    logic signed [23:0] high_ii;
    logic signed [23:0] high_ri;
    logic signed [23:0] high_ir;
    logic signed [23:0] low_rr;
    logic signed [23:0] low_ii;
    logic signed [23:0] low_ri;
    logic signed [23:0] low_ir;
    logic [PS_AW-1:0]   addr_c;
    logic               half_c;

    clock_gate u_gate_stage_c (
        .clk(clk),
        .enable((valid_b || turn_b) && !stall),
        .scan_en(scan_en),
        .gated_clk(c_clk)
    );

    // Split each weight into a signed high byte and an unsigned low byte. A 16x16 multiply does not fit one
    // cycle at the slow corner, so this stage holds the 16x8 products and the next one adds them.
    always_ff @(posedge c_clk) begin
        high_rr <= 24'(sample_re_b * $signed(weight_re_b[15:8]));
        high_ii <= 24'(sample_im_b * $signed(weight_im_b[15:8]));
        high_ri <= 24'(sample_re_b * $signed(weight_im_b[15:8]));
        high_ir <= 24'(sample_im_b * $signed(weight_re_b[15:8]));
        low_rr <= 24'(sample_re_b * $signed({1'b0, weight_re_b[7:0]}));
        low_ii <= 24'(sample_im_b * $signed({1'b0, weight_im_b[7:0]}));
        low_ri <= 24'(sample_re_b * $signed({1'b0, weight_im_b[7:0]}));
        low_ir <= 24'(sample_im_b * $signed({1'b0, weight_re_b[7:0]}));
        addr_c <= addr_b;
        half_c <= half_b;
    end

    // Sum, round half to even, saturate
    // The byte products stay separate terms, so that they share one adder
    // tree and a single carry chain.
    logic signed [30:0] sum_re;
    logic signed [30:0] sum_im;
    logic [31:0]        product;

    assign sum_re = (31'(high_rr) <<< 8) - (31'(high_ii) <<< 8) + 31'(low_rr) - 31'(low_ii) + 31'sd8192;
    assign sum_im = (31'(high_ri) <<< 8) + (31'(high_ir) <<< 8) + 31'(low_ri) + 31'(low_ir) + 31'sd8192;
    assign product = {round_saturate(sum_im), round_saturate(sum_re)};

    // The interpolator registers its turned observation in its own stage
    assign turn_result = product;

    // Stage D: pilot write
    logic d_clk;

    clock_gate u_gate_stage_d (
        .clk(clk),
        .enable(valid_c && !stall),
        .scan_en(scan_en),
        .gated_clk(d_clk)
    );

    always_ff @(posedge d_clk) begin
        pw_data <= product;
        pw_addr <= addr_c;
        pw_half <= half_c;
    end

endmodule
