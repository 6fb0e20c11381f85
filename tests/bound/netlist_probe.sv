// Coarse-to-fine bound at the SRAM macro pins, where a netlist keeps its names. A macro read is
// ce_in high with we_in low. The bound runs from the cycle after the last read of a decimated
// macro (u_dec_l0, u_dec_l1) to the first read of a window macro (u_win_*), as in the RTL probe.
module macro_pin_probe (
  input measuring,
  input decimated_clk,
  input decimated_read,
  input window_clk,
  input window_read
);

  real    last_decimated_read;
  real    last_window_edge;
  real    period;
  integer bound;
  integer worst;
  integer bases;
  integer limit;
  integer count [0:31];
  integer index;
  reg     waiting;

  initial begin
    worst = 0;
    bases = 0;
    waiting = 1'b0;
    period = 0.0;
    last_window_edge = 0.0;
    last_decimated_read = 0.0;
    for (index = 0; index < 32; index = index + 1)
      count[index] = 0;
    if (!$value$plusargs("bound_limit=%d", limit))
      limit = 9;
  end

  // Each macro's pins are read at its own clock pin, as the macro samples them. Reads count
  // only out of reset, since a two-state start leaves the pins at random levels before it.
  always @(posedge decimated_clk) begin
    if (!measuring) begin
      waiting = 1'b0;
    end else if (decimated_read) begin
      last_decimated_read = $realtime;
      waiting = 1'b1;
    end
  end

  // The clock tree skews nothing in this simulation, so cycles are counted from edge times
  always @(posedge window_clk) begin
    if (last_window_edge > 0.0)
      period = $realtime - last_window_edge;
    last_window_edge = $realtime;

    if (waiting && window_read && period > 0.0) begin
      bound = $rtoi(($realtime - last_decimated_read) / period + 0.5) - 1;
      waiting = 1'b0;
      bases = bases + 1;
      if (bound > worst)
        worst = bound;
      if (bound >= 0 && bound < 32)
        count[bound] = count[bound] + 1;
      if (bound > limit)
        $display("BOUND FAIL %0d cycles at %0.3f ns, limit %0d", bound, $realtime, limit);
    end
  end

  final begin
    $display("BOUND PINS %0d bases, longest %0d cycles, limit %0d", bases, worst, limit);
    for (index = 0; index < 32; index = index + 1)
      if (count[index] > 0)
        $display("BOUND PINS %0d cycles in %0d bases", index, count[index]);
    if (bases == 0)
      $display("BOUND FAIL no base measured");
  end

endmodule

// The placed and routed netlists keep each macro as one flat instance with an escaped name
module bound_netlist_top;

  fragaria_mmvd_tb bench ();

  wire decimated_read;
  wire window_read;

  assign decimated_read = (bench.dut.\u_dec_l0.u_macro .ce_in & ~bench.dut.\u_dec_l0.u_macro .we_in)
                        | (bench.dut.\u_dec_l1.u_macro .ce_in & ~bench.dut.\u_dec_l1.u_macro .we_in);

  assign window_read = (bench.dut.\u_win_l0_a.u_macro .ce_in & ~bench.dut.\u_win_l0_a.u_macro .we_in)
                     | (bench.dut.\u_win_l0_b.u_macro .ce_in & ~bench.dut.\u_win_l0_b.u_macro .we_in)
                     | (bench.dut.\u_win_l1_a.u_macro .ce_in & ~bench.dut.\u_win_l1_a.u_macro .we_in)
                     | (bench.dut.\u_win_l1_b.u_macro .ce_in & ~bench.dut.\u_win_l1_b.u_macro .we_in);

  macro_pin_probe probe (
    .measuring      (bench.rst_n),
    .decimated_clk  (bench.dut.\u_dec_l0.u_macro .clk),
    .decimated_read (decimated_read),
    .window_clk     (bench.dut.\u_win_l0_a.u_macro .clk),
    .window_read    (window_read)
  );

endmodule

// The same definition on the RTL, beside the RTL probe, with both read definitions compared
// in every cycle
module bound_pins_rtl_top;

  fragaria_mmvd_tb bench ();

  wire decimated_read;
  wire window_read;

  assign decimated_read = (bench.dut.u_dec_l0.u_macro.ce_in & ~bench.dut.u_dec_l0.u_macro.we_in)
                        | (bench.dut.u_dec_l1.u_macro.ce_in & ~bench.dut.u_dec_l1.u_macro.we_in);

  assign window_read = (bench.dut.u_win_l0_a.u_macro.ce_in & ~bench.dut.u_win_l0_a.u_macro.we_in)
                     | (bench.dut.u_win_l0_b.u_macro.ce_in & ~bench.dut.u_win_l0_b.u_macro.we_in)
                     | (bench.dut.u_win_l1_a.u_macro.ce_in & ~bench.dut.u_win_l1_a.u_macro.we_in)
                     | (bench.dut.u_win_l1_b.u_macro.ce_in & ~bench.dut.u_win_l1_b.u_macro.we_in);

  macro_pin_probe probe (
    .measuring      (bench.rst_n),
    .decimated_clk  (bench.dut.u_dec_l0.u_macro.clk),
    .decimated_read (decimated_read),
    .window_clk     (bench.dut.u_win_l0_a.u_macro.clk),
    .window_read    (window_read)
  );

  coarse_fine_probe rtl_probe ();

  integer cycles = 0;
  integer differences = 0;

  always @(posedge bench.dut.clk) begin
    cycles <= cycles + 1;
    if (decimated_read != bench.dut.coarse_dec_read_enable || window_read != bench.dut.source_win_read_enable)
      differences <= differences + 1;
  end

  final
    $display("BOUND COMPARE %0d cycles, %0d with differing read definitions", cycles, differences);

endmodule
