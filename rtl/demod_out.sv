// Carrier output stream
module demod_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        stall,

    input  logic        q_valid,
    input  logic [63:0] q_data,
    input  logic [8:0]  q_user,
    input  logic        q_last,

    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic [8:0]  m_axis_tuser,
    output logic        m_axis_tlast,

    output logic        out_afull_next,
    output logic        symbol_sent
);

    // Five stored beats behind the port register give the six-beat FIFO
    localparam int DEPTH = 5;
    localparam int AFULL = 4;

    logic        push;
    logic        pop;
    logic        port_free;
    logic [73:0] push_beat;

    assign push = q_valid && !stall;
    assign pop = m_axis_tvalid && m_axis_tready;
    assign port_free = !m_axis_tvalid || m_axis_tready;
    assign push_beat = {q_last, q_user, q_data};

    // Storage pointers and count
    logic [2:0] write_ptr;
    logic [2:0] read_ptr;
    logic [2:0] stored;
    logic       from_store;
    logic       bypass;
    logic       store_push;

    assign from_store = port_free && stored != 3'd0;
    assign bypass = port_free && stored == 3'd0 && push;
    assign store_push = push && !bypass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= '0;
            read_ptr <= '0;
            stored <= '0;
        end else begin
            if (store_push) begin
                write_ptr <= (write_ptr == 3'(DEPTH - 1)) ? 3'd0 : write_ptr + 3'd1;
            end
            if (from_store) begin
                read_ptr <= (read_ptr == 3'(DEPTH - 1)) ? 3'd0 : read_ptr + 3'd1;
            end
            stored <= stored + 3'(store_push) - 3'(from_store);
        end
    end

    // Storage entries
    // Write the slot under write_ptr on every push, so that its enable does
    // not wait for m_axis_tready. A bypassed beat leaves the pointer alone.
    logic [73:0] entry [DEPTH];

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        logic        entry_clk;
        logic [73:0] beat;

        clock_gate u_gate_entry (
            .clk(clk),
            .enable(push && write_ptr == 3'(e)),
            .scan_en(scan_en),
            .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            beat <= push_beat;
        end

        assign entry[e] = beat;
    end

    // Port register
    logic port_load;
    logic port_clk;

    assign port_load = from_store || bypass;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
        end else if (port_free) begin
            m_axis_tvalid <= port_load;
        end
    end

    clock_gate u_gate_port (
        .clk(clk),
        .enable(port_load),
        .scan_en(scan_en),
        .gated_clk(port_clk)
    );

    logic [73:0] port_beat;

    assign port_beat = from_store ? entry[read_ptr] : push_beat;

    always_ff @(posedge port_clk) begin
        {m_axis_tuser, m_axis_tdata} <= port_beat[72:0];
    end

    // Clear the last flag so that no control output is unknown after reset
    always_ff @(posedge port_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tlast <= 1'b0;
        end else begin
            m_axis_tlast <= port_beat[73];
        end
    end

    // Almost full after this cycle's push and pop
    logic [2:0] held;
    logic [2:0] held_next;

    assign held = stored + 3'(m_axis_tvalid);
    assign held_next = held + 3'(push) - 3'(pop);
    assign out_afull_next = held_next >= 3'(AFULL);

    // Symbol boundary taken by the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            symbol_sent <= 1'b0;
        end else begin
            symbol_sent <= pop && m_axis_tlast;
        end
    end

endmodule
