`timescale 1ns/1ps

// Four-state reset check of the control outputs, on the RTL or a netlist
module reset_tb;

  // Clocks, with hclk started off the clk grid
  localparam real CLK_LOW = 0.472;
  localparam real CLK_HIGH = 0.471;
  localparam real HCLK_HALF = 1.25;
  localparam real SAMPLE_AHEAD = 0.02;
  localparam real DRIVE_DELAY = 0.1;

  // Reset lengths from the specification: 4 hclk cycles cover 4 clk cycles
  localparam real COMPUTE_RESET_NS = 10.0;
  localparam integer FABRIC_RESET_CYCLES = 4;
  localparam integer MINIMUM_EDGES = 4;
  localparam integer CHECK_CYCLES = 50;

  // Register offsets and values after reset
  localparam [11:0] ADDRESS_ID = 12'h000;
  localparam [11:0] ADDRESS_STATUS = 12'h004;
  localparam [11:0] ADDRESS_COMMIT = 12'h008;
  localparam [11:0] ADDRESS_RESULTS = 12'h00C;
  localparam [15:0] ID_CODE = 16'h4D56;

  // Cases
  localparam integer POWER_UP = 0;
  localparam integer COMPUTE_ALONE = 1;
  localparam integer FABRIC_ALONE = 2;
  localparam integer CASES = 3;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b1;
  reg hresetn = 1'b0;
  reg window_valid = 1'b0;
  reg [255:0] window_data = 256'd0;
  wire window_ready;
  reg command_valid = 1'b0;
  reg [127:0] command_data = 128'd0;
  wire command_ready;
  reg original_valid = 1'b0;
  reg [127:0] original_data = 128'd0;
  wire original_ready;
  wire result_valid;
  wire [63:0] result_data;
  reg result_ready = 1'b0;
  reg hsel = 1'b0;
  reg [11:0] haddr = 12'd0;
  reg [1:0] htrans = 2'b00;
  reg hwrite = 1'b0;
  reg [2:0] hsize = 3'd2;
  reg [31:0] hwdata = 32'd0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire [15:0] scan_out;

  fragaria_mmvd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .window_valid   (window_valid),
    .window_data    (window_data),
    .window_ready   (window_ready),
    .command_valid  (command_valid),
    .command_data   (command_data),
    .command_ready  (command_ready),
    .original_valid (original_valid),
    .original_data  (original_data),
    .original_ready (original_ready),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hreadyout),
    .hrdata         (hrdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Run settings
  real hclk_phase;
  integer hclk_phase_ps;
  integer fine_lanes;
  reg [31:0] id_mask = 32'hFFFF_FF00;

  initial begin
    if (!$value$plusargs("hclk_phase_ps=%d", hclk_phase_ps))
      hclk_phase_ps = 613;
    // the lane count in ID is checked only when given, since a netlist does not show it
    if ($value$plusargs("fine_lanes=%d", fine_lanes))
      id_mask = 32'hFFFF_FFFF;
    else
      fine_lanes = 0;
    hclk_phase = hclk_phase_ps / 1000.0;
  end

  // Sample events just ahead of each clock edge, where a receiver samples
  event clk_sample;
  event hclk_sample;

  initial begin
    forever begin
      #(CLK_LOW - SAMPLE_AHEAD);
      -> clk_sample;
      #(SAMPLE_AHEAD);
      clk = 1'b1;
      #(CLK_HIGH - SAMPLE_AHEAD);
      -> clk_sample;
      #(SAMPLE_AHEAD);
      clk = 1'b0;
    end
  end

  initial begin
    #(hclk_phase - SAMPLE_AHEAD);
    forever begin
      -> hclk_sample;
      #(SAMPLE_AHEAD);
      hclk = 1'b1;
      #(HCLK_HALF - SAMPLE_AHEAD);
      -> hclk_sample;
      #(SAMPLE_AHEAD);
      hclk = 1'b0;
      #(HCLK_HALF - SAMPLE_AHEAD);
    end
  end

  // Check state
  integer current_case = POWER_UP;
  reg compute_watch = 1'b0;
  reg fabric_watch = 1'b0;
  reg window_open = 1'b0;
  reg idle_bus = 1'b1;
  integer clk_edges_low = 0;
  integer hclk_edges_low = 0;
  integer hclk_edges_fabric_low = 0;
  integer clk_edges_after = 0;
  integer hclk_edges_after = 0;

  integer reset_samples [0:CASES-1];
  integer reset_errors [0:CASES-1];
  integer after_samples [0:CASES-1];
  integer after_errors [0:CASES-1];
  integer idle_errors [0:CASES-1];
  integer changes_unknown [0:CASES-1];
  integer read_count [0:CASES-1];
  integer read_errors [0:CASES-1];
  integer length_errors [0:CASES-1];
  integer reported = 0;
  integer index;

  initial begin
    for (index = 0; index < CASES; index = index + 1) begin
      reset_samples[index] = 0;
      reset_errors[index] = 0;
      after_samples[index] = 0;
      after_errors[index] = 0;
      idle_errors[index] = 0;
      changes_unknown[index] = 0;
      read_count[index] = 0;
      read_errors[index] = 0;
      length_errors[index] = 0;
    end
  end

  task report(input string message);
    begin
      reported = reported + 1;
      if (reported <= 20)
        $display("  at %0.3f ns: %0s", $realtime, message);
    end
  endtask

  function bit known(input logic value);
    known = (value === 1'b0) || (value === 1'b1);
  endfunction

  function bit compute_outputs_known();
    compute_outputs_known = known(window_ready) && known(command_ready) && known(original_ready) && known(result_valid);
  endfunction

  function bit fabric_outputs_known();
    fabric_outputs_known = known(hreadyout) && known(hresp);
  endfunction

  function string compute_levels();
    compute_levels = $sformatf("window_ready %b, command_ready %b, original_ready %b, result_valid %b",
                               window_ready, command_ready, original_ready, result_valid);
  endfunction

  function string fabric_levels();
    fabric_levels = $sformatf("hreadyout %b, hresp %b", hreadyout, hresp);
  endfunction

  // Compute link outputs at every clk edge
  always @(clk_sample) begin
    if (!rst_n && clk == 1'b0)
      clk_edges_low = clk_edges_low + 1;
    if (window_open && clk == 1'b0)
      clk_edges_after = clk_edges_after + 1;

    if (compute_watch && !rst_n) begin
      reset_samples[current_case] = reset_samples[current_case] + 1;
      if ({window_ready, command_ready, original_ready, result_valid} !== 4'b0000) begin
        reset_errors[current_case] = reset_errors[current_case] + 1;
        report({"compute link output not low while rst_n is low, ", compute_levels()});
      end
    end else if (compute_watch) begin
      after_samples[current_case] = after_samples[current_case] + 1;
      if (!compute_outputs_known()) begin
        after_errors[current_case] = after_errors[current_case] + 1;
        report({"compute link output unknown, ", compute_levels()});
      end
      if (window_open && result_valid !== 1'b0) begin
        idle_errors[current_case] = idle_errors[current_case] + 1;
        report("result_valid high with no work given");
      end
    end
  end

  // Fabric outputs at every hclk edge
  always @(hclk_sample) begin
    if (hclk == 1'b0) begin
      if (!rst_n)
        hclk_edges_low = hclk_edges_low + 1;
      if (!hresetn)
        hclk_edges_fabric_low = hclk_edges_fabric_low + 1;
      if (window_open)
        hclk_edges_after = hclk_edges_after + 1;
    end

    // hreadyout and hresp hold their reset values from the first hclk edge in reset
    if (fabric_watch && !hresetn && hclk_edges_fabric_low > 1) begin
      reset_samples[current_case] = reset_samples[current_case] + 1;
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        reset_errors[current_case] = reset_errors[current_case] + 1;
        report({"hreadyout not high or hresp not low while hresetn is low, ", fabric_levels()});
      end
    end else if (fabric_watch && hresetn) begin
      after_samples[current_case] = after_samples[current_case] + 1;
      if (!fabric_outputs_known()) begin
        after_errors[current_case] = after_errors[current_case] + 1;
        report({"hreadyout or hresp unknown, ", fabric_levels()});
      end
      if (window_open && idle_bus && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        idle_errors[current_case] = idle_errors[current_case] + 1;
        report({"error response on an idle bus, ", fabric_levels()});
      end
    end
  end

  // Any change to an unknown level between the samples. The level is judged 1 ps after the
  // change, because the netlist's outputs leave an unknown start one at a time.
  always @(window_ready or command_ready or original_ready or result_valid) begin
    #0.001;
    if (compute_watch && !compute_outputs_known()) begin
      changes_unknown[current_case] = changes_unknown[current_case] + 1;
      report({"compute link output changed to an unknown level, ", compute_levels()});
    end
  end

  always @(hreadyout or hresp) begin
    #0.001;
    if (fabric_watch && hresetn && !fabric_outputs_known()) begin
      changes_unknown[current_case] = changes_unknown[current_case] + 1;
      report({"hreadyout or hresp changed to an unknown level, ", fabric_levels()});
    end
  end

  // Resets
  task compute_reset;
    begin
      clk_edges_low = 0;
      hclk_edges_low = 0;
      rst_n = 1'b0;
      compute_watch = 1'b1;
      #(COMPUTE_RESET_NS);
      rst_n = 1'b1;
      if (clk_edges_low < MINIMUM_EDGES || hclk_edges_low < MINIMUM_EDGES)
        length_errors[current_case] = length_errors[current_case] + 1;
      $display("rst_n low for %0.3f ns, %0d clk and %0d hclk rising edges", COMPUTE_RESET_NS,
               clk_edges_low, hclk_edges_low);
    end
  endtask

  // Asserted and released just after hclk edges, as a fabric flop drives it
  task fabric_reset_assert;
    begin
      hclk_edges_fabric_low = 0;
      hresetn = 1'b0;
    end
  endtask

  task fabric_reset_release;
    begin
      while (hclk_edges_fabric_low < FABRIC_RESET_CYCLES)
        @(posedge hclk);
      #(DRIVE_DELAY);
      hresetn = 1'b1;
      if (hclk_edges_fabric_low < MINIMUM_EDGES)
        length_errors[current_case] = length_errors[current_case] + 1;
      $display("hresetn low for %0d hclk rising edges", hclk_edges_fabric_low);
    end
  endtask

  // Window of CHECK_CYCLES cycles of each clock
  task check_window;
    begin
      clk_edges_after = 0;
      hclk_edges_after = 0;
      window_open = 1'b1;
      while (clk_edges_after < CHECK_CYCLES || hclk_edges_after < CHECK_CYCLES)
        @(posedge hclk or posedge clk);
      window_open = 1'b0;
    end
  endtask

  // One AHB-Lite read, entered just after an hclk edge; its data phase is checked before the
  // edge that ends it
  task read_register(input [11:0] address, input [31:0] expected, input [31:0] mask);
    begin
      idle_bus = 1'b0;
      hsel = 1'b1;
      htrans = 2'b10;
      hwrite = 1'b0;
      hsize = 3'd2;
      haddr = address;
      @(posedge hclk);
      #(DRIVE_DELAY);
      hsel = 1'b0;
      htrans = 2'b00;
      haddr = 12'd0;
      @(hclk_sample);
      read_count[current_case] = read_count[current_case] + 1;
      if (^hrdata === 1'bx || (hrdata & mask) !== (expected & mask) || hreadyout !== 1'b1 || hresp !== 1'b0) begin
        read_errors[current_case] = read_errors[current_case] + 1;
        $display("  read of 0x%03h gave %h, hreadyout %b, hresp %b, expected %h", address, hrdata,
                 hreadyout, hresp, expected);
      end
      @(posedge hclk);
      #(DRIVE_DELAY);
      idle_bus = 1'b1;
    end
  endtask

  task read_after_reset;
    begin
      read_register(ADDRESS_ID, {ID_CODE, 8'd0, fine_lanes[7:0]}, id_mask);
      read_register(ADDRESS_STATUS, 32'd0, 32'hFFFF_FFFF);
      read_register(ADDRESS_COMMIT, 32'd0, 32'hFFFF_FFFF);
      read_register(ADDRESS_RESULTS, 32'd0, 32'hFFFF_FFFF);
    end
  endtask

  // One line per check
  integer failures = 0;
  reg start_unknown = 1'b0;

  task verdict(input string name, input integer samples, input integer errors);
    begin
      if (errors == 0) begin
        $display("check %0s: %0d samples, ok", name, samples);
      end else begin
        $display("check %0s: %0d samples, %0d failed, FAIL", name, samples, errors);
        failures = failures + 1;
      end
    end
  endtask

  task case_lines(input integer case_index, input string label);
    begin
      verdict({label, ", reset length"}, 1, length_errors[case_index]);
      verdict({label, ", outputs in reset"}, reset_samples[case_index], reset_errors[case_index]);
      verdict({label, ", outputs known out of their reset"}, after_samples[case_index], after_errors[case_index]);
      verdict({label, ", no change to unknown"}, after_samples[case_index], changes_unknown[case_index]);
      verdict({label, ", idle levels after release"}, after_samples[case_index], idle_errors[case_index]);
      verdict({label, ", register reads"}, read_count[case_index], read_errors[case_index]);
      if (reset_samples[case_index] == 0 || after_samples[case_index] == 0 || read_count[case_index] == 0) begin
        $display("check %0s, samples taken: a check took no sample, FAIL", label);
        failures = failures + 1;
      end
    end
  endtask

  // Sequence
  initial begin
    #0.001;
    $display("reset check: clk 0.943 ns, hclk 2.500 ns with its first edge at %0.3f ns", hclk_phase);

    // power-up: both resets from an unknown start, hresetn low from the start
    current_case = POWER_UP;
    $display("case power-up reset: both resets from an unknown start");
    fabric_watch = 1'b1;
    #0.1;
    start_unknown = !known(result_valid);
    #0.1;
    fork
      compute_reset;
      begin
        fabric_reset_assert;
        fabric_reset_release;
      end
    join
    check_window;
    read_after_reset;

    // compute reset alone, between edges
    current_case = COMPUTE_ALONE;
    $display("case rst_n alone, hresetn high");
    repeat (3) @(posedge hclk);
    #0.9;
    compute_reset;
    check_window;
    read_register(ADDRESS_STATUS, 32'd0, 32'hFFFF_FFFF);
    read_register(ADDRESS_RESULTS, 32'd0, 32'hFFFF_FFFF);

    // fabric reset alone, with a read in the first cycle after release
    current_case = FABRIC_ALONE;
    $display("case hresetn alone, rst_n high, a read in the first cycle after release");
    repeat (3) @(posedge hclk);
    #(DRIVE_DELAY);
    fabric_reset_assert;
    fabric_reset_release;
    fork
      check_window;
      read_after_reset;
    join

    // a two-state simulator would start every register at 0 and prove nothing
    verdict("power-up, result_valid unknown before reset", 1, !start_unknown);
    case_lines(POWER_UP, "power-up reset");
    case_lines(COMPUTE_ALONE, "rst_n alone");
    case_lines(FABRIC_ALONE, "hresetn alone");
    $display("note: scan_out is not checked, result_data and hrdata only where defined");

    if (failures == 0) begin
      $display("RESET PASS");
      $finish(0);
    end else begin
      $display("RESET FAIL");
      $fatal(1, "%0d checks failed", failures);
    end
  end

  // Watchdog
  initial begin
    #2000;
    $display("RESET FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
