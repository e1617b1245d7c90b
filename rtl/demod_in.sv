// Sample input port
module demod_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,

    input  logic [31:0] s_axis_tdata,
    input  logic [16:0] s_axis_tuser,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    input  logic        s_axis_tlast,

    output logic        head_valid,
    output logic [2:0]  head_chan,
    output logic [5:0]  head_index,
    output logic [7:0]  head_step,
    input  logic        f_start,
    input  logic        drop_start,

    output logic        f_valid,
    output logic        f_first,
    output logic        f_last,
    output logic [15:0] f_re,
    output logic [15:0] f_im,
    output logic        f_done,
    output logic        f_ok,
    output logic        f_starve_next
);

    localparam int DEPTH = 4;

    typedef enum logic [1:0] {
        IDLE,
        FEED,
        DRAIN
    } state_t;

    // Beat FIFO
    logic [49:0]              fifo_data [DEPTH];
    logic [$clog2(DEPTH)-1:0] write_ptr;
    logic [$clog2(DEPTH)-1:0] read_ptr;
    logic [$clog2(DEPTH):0]   count;
    logic                     push;
    logic                     pop;
    logic                     empty;
    logic [49:0]              head;

    assign empty = (count == '0);
    assign push = s_axis_tvalid && s_axis_tready;

    // Ready comes from a register next to the port: low in reset and in the
    // first cycle after it, then high whenever the FIFO has room next cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axis_tready <= 1'b0;
        end else begin
            s_axis_tready <= (count + push - pop) != DEPTH[$clog2(DEPTH):0];
        end
    end
    assign head = fifo_data[read_ptr];

    // Clock the FIFO words only on a write, so that they stop between symbols
    logic fifo_clk;

    clock_gate u_gate_fifo (
        .clk(clk),
        .enable(push),
        .scan_en(scan_en),
        .gated_clk(fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
        if (push) begin
            fifo_data[write_ptr] <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
            count <= count + push - pop;
        end
    end

    // Symbol sequencing
    state_t     state;
    logic [7:0] position;
    logic       ended;

    assign head_valid = (state == IDLE) && !empty;
    assign head_chan = head[34:32];
    assign head_index = head[40:35];
    assign head_step = head[48:41];

    logic feeding;
    logic take_beat;
    logic head_last;

    assign feeding = f_start || ((state == FEED) && !stall);
    assign take_beat = feeding && !ended;
    assign head_last = head[49];
    assign pop = take_beat || ((drop_start || (state == DRAIN)) && !empty);

    assign f_valid = f_start || (state == FEED);
    assign f_first = f_start;
    assign f_last = (state == FEED) && (position == 8'd255);

    // Map -32768 to -32767 and pad a short symbol with zeros
    logic [15:0] raw_re;
    logic [15:0] raw_im;

    assign raw_re = head[15:0];
    assign raw_im = head[31:16];
    assign f_re = ended ? 16'd0 : ((raw_re == 16'h8000) ? 16'h8001 : raw_re);
    assign f_im = ended ? 16'd0 : ((raw_im == 16'h8000) ? 16'h8001 : raw_im);

    // Verdict on the symbol length
    logic frame_end;
    logic beat_ends;

    assign frame_end = feeding && (f_start ? 1'b0 : (position == 8'd255));
    assign beat_ends = take_beat && head_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            position <= '0;
            ended <= 1'b0;
            f_done <= 1'b0;
            f_ok <= 1'b0;
        end else begin
            f_done <= 1'b0;
            case (state)
                IDLE: begin
                    if (f_start) begin
                        state <= FEED;
                        position <= 8'd1;
                        ended <= head_last;
                    end else if (drop_start) begin
                        state <= (!empty && head_last) ? IDLE : DRAIN;
                    end
                end
                FEED: begin
                    if (!stall) begin
                        position <= position + 1'b1;
                        if (beat_ends) begin
                            ended <= 1'b1;
                        end
                        if (position == 8'd255) begin
                            f_done <= 1'b1;
                            f_ok <= take_beat && head_last;
                            ended <= 1'b0;
                            state <= (ended || beat_ends) ? IDLE : DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if (!empty && head_last) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Starvation one cycle ahead
    logic [$clog2(DEPTH):0] count_next;
    logic                   needs_beat_next;

    assign count_next = count + push - pop;
    assign needs_beat_next = (state == FEED) && !(stall ? ended : (ended || beat_ends || frame_end))
                             || (f_start && !stall && !head_last);
    assign f_starve_next = needs_beat_next && (count_next == '0);

endmodule
