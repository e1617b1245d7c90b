`timescale 1ns / 1ps

// Power measurement window around the top-level testbench
module power_window (
  output logic window
);

  portofino_demod_tb bench ();

  // Read the window options
  int unsigned from_symbol = 0;
  int unsigned to_symbol = 0;
  int unsigned after_write = 0;
  int unsigned window_cycles = 0;

  initial begin
    window = 1'b0;
    void'($value$plusargs("power_from_symbol=%d", from_symbol));
    void'($value$plusargs("power_to_symbol=%d", to_symbol));
    void'($value$plusargs("power_after_write=%d", after_write));
    void'($value$plusargs("power_cycles=%d", window_cycles));
    if (to_symbol > from_symbol)
      $display("power window: from the end of symbol %0d to the end of symbol %0d", from_symbol, to_symbol);
    else if (after_write > 0 && window_cycles > 0)
      $display("power window: %0d cycles, %0d cycles after the first register write", window_cycles, after_write);
    else
      $display("power window: no window requested");
  end

  // Watch the port traffic
  wire symbol_end = bench.s_axis_tvalid && bench.s_axis_tready && bench.s_axis_tlast;
  wire carrier_beat = bench.m_axis_tvalid && bench.m_axis_tready;
  wire timing_report = bench.tcorr_valid;
  wire write_response = bench.s_axil_bvalid && bench.s_axil_bready;

  int unsigned symbols = 0;
  longint unsigned cycles_since_write = 0;
  bit written = 1'b0;
  bit closed = 1'b0;

  int unsigned open_cycles = 0;
  int unsigned open_symbols = 0;
  int unsigned open_beats = 0;
  int unsigned open_reports = 0;
  int unsigned open_writes = 0;
  realtime open_time = 0.0;

  // Open and close on rising edges of the core clock, so that the window holds whole cycles
  always @(posedge bench.clk) begin
    bit open_now;
    bit close_now;

    if (symbol_end)
      symbols <= symbols + 1;
    if (written)
      cycles_since_write <= cycles_since_write + 1;

    open_now = 1'b0;
    close_now = 1'b0;
    if (!window && !closed) begin
      if (to_symbol > from_symbol)
        open_now = symbol_end && symbols + 1 == from_symbol;
      else if (after_write > 0 && window_cycles > 0)
        open_now = written && cycles_since_write + 1 == after_write;
    end
    if (window) begin
      if (to_symbol > from_symbol)
        close_now = symbol_end && symbols + 1 == to_symbol;
      else
        close_now = open_cycles + 1 == window_cycles;
    end

    if (open_now) begin
      window <= 1'b1;
      open_time = $realtime;
      $display("power window: opens at %0.3f ns", open_time);
    end
    if (window) begin
      open_cycles <= open_cycles + 1;
      open_symbols <= open_symbols + int'(symbol_end);
      open_beats <= open_beats + int'(carrier_beat);
      open_reports <= open_reports + int'(timing_report);
      open_writes <= open_writes + int'(write_response);
    end
    if (close_now) begin
      window <= 1'b0;
      closed <= 1'b1;
      $display("power window: closes at %0.3f ns", $realtime);
      $display("POWER_WINDOW start_ns=%0.3f end_ns=%0.3f cycles=%0d symbols=%0d carrier_beats=%0d timing_reports=%0d register_writes=%0d",
               open_time, $realtime, open_cycles + 1, open_symbols + int'(symbol_end),
               open_beats + int'(carrier_beat), open_reports + int'(timing_report),
               open_writes + int'(write_response));
    end
  end

  // Note the first register write response
  always @(posedge bench.s_axil_aclk)
    if (write_response)
      written <= 1'b1;

  final
    if (window || !closed)
      $display("POWER_WINDOW incomplete: the run ended with the window %0s", window ? "open" : "never opened");

endmodule
