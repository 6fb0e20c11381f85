`timescale 1ns/1ps
// Scan shift through every chain of the gate-level netlist
module scan_tb;

  localparam integer CHAIN_COUNT = 16;
  localparam integer MAX_SHIFTS = 8192;
  localparam integer RANDOM_BITS = 128;
  localparam real PERIOD_NS = 10.0;

  // chain facts from the netlist walk
  reg [31:0] facts [0:CHAIN_COUNT];
  reg [1023:0] facts_file;
  integer chain_length [0:CHAIN_COUNT-1];
  reg chain_inverted [0:CHAIN_COUNT-1];
  reg chain_on_hclk [0:CHAIN_COUNT-1];
  reg chain_walked [0:CHAIN_COUNT-1];
  integer walk_errors;
  integer longest;
  integer shifts;
  integer index;
  reg configured = 1'b0;

  initial begin
    if (!$value$plusargs("chains=%s", facts_file)) begin
      $display("error: no +chains=FILE");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(facts_file, facts);
    if (^facts[CHAIN_COUNT] === 1'bx) begin
      $display("error: chain facts not read");
      $display("SCAN FAIL");
      $finish;
    end

    longest = 0;
    for (index = 0; index < CHAIN_COUNT; index = index + 1) begin
      chain_length[index] = facts[index][15:0];
      chain_inverted[index] = facts[index][16];
      chain_on_hclk[index] = facts[index][17];
      chain_walked[index] = facts[index][18];
      if (chain_length[index] > longest)
        longest = chain_length[index];
    end
    walk_errors = facts[CHAIN_COUNT];
    shifts = longest + RANDOM_BITS;
    configured = 1'b1;
  end

  // shift mode
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) hclk = ~hclk;
  end

  fragaria_mmvd dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .hclk           (hclk),
    .hresetn        (1'b1),
    .window_valid   (1'b0),
    .window_data    (256'd0),
    .window_ready   (),
    .command_valid  (1'b0),
    .command_data   (128'd0),
    .command_ready  (),
    .original_valid (1'b0),
    .original_data  (128'd0),
    .original_ready (),
    .result_valid   (),
    .result_data    (),
    .result_ready   (1'b0),
    .hsel           (1'b0),
    .haddr          (12'd0),
    .htrans         (2'd0),
    .hwrite         (1'b0),
    .hsize          (3'd0),
    .hwdata         (32'd0),
    .hready         (1'b1),
    .hrdata         (),
    .hreadyout      (),
    .hresp          (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // one shifter and checker per chain
  integer checked [0:CHAIN_COUNT-1];
  integer mismatches [0:CHAIN_COUNT-1];
  integer unknown [0:CHAIN_COUNT-1];
  integer first_failure [0:CHAIN_COUNT-1];
  reg [CHAIN_COUNT-1:0] finished = 0;

  genvar chain;
  generate
    for (chain = 0; chain < CHAIN_COUNT; chain = chain + 1) begin : g_chain
      wire shift_clock = chain_on_hclk[chain] ? hclk : clk;
      reg [MAX_SHIFTS:0] pattern;
      reg [31:0] state;
      reg expected;
      reg observed;
      integer shift;

      initial begin
        wait (configured);
        checked[chain] = 0;
        mismatches[chain] = 0;
        unknown[chain] = 0;
        first_failure[chain] = -1;

        // Only the first bits are random (xorshift32, seeded per chain so
        // that crossed chains show) and the rest repeat the last one, because
        // every toggle costs event time across the whole netlist.
        state = 32'h1234_5678 ^ (chain * 32'h9e37_79b9);
        for (shift = 0; shift <= shifts; shift = shift + 1) begin
          state = state ^ (state << 13);
          state = state ^ (state >> 17);
          state = state ^ (state << 5);
          pattern[shift] = shift < RANDOM_BITS ? state[0] : pattern[RANDOM_BITS - 1];
        end

        // bit n enters at rising edge n + 1 and reaches scan_out after edge n + length
        scan_in[chain] = pattern[0];
        for (shift = 1; shift <= shifts; shift = shift + 1) begin
          @(negedge shift_clock);
          if (shift >= chain_length[chain]) begin
            expected = pattern[shift - chain_length[chain]] ^ chain_inverted[chain];
            observed = scan_out[chain];
            checked[chain] = checked[chain] + 1;
            if (observed !== expected) begin
              if (observed === 1'bx || observed === 1'bz)
                unknown[chain] = unknown[chain] + 1;
              else
                mismatches[chain] = mismatches[chain] + 1;
              if (first_failure[chain] < 0)
                first_failure[chain] = shift;
            end
          end
          scan_in[chain] = pattern[shift];
        end
        finished[chain] = 1'b1;
      end
    end
  endgenerate

  // verdict
  reg passed;
  reg all_passed;

  initial begin
    wait (configured);
    if (shifts > MAX_SHIFTS) begin
      $display("error: %0d shifts exceed the pattern store of %0d", shifts, MAX_SHIFTS);
      $display("SCAN FAIL");
      $finish;
    end
    $display("shifting %0d cycles at %0.1f ns on clk and hclk, longest chain %0d", shifts, PERIOD_NS, longest);
    wait (&finished);

    all_passed = walk_errors == 0;
    for (index = 0; index < CHAIN_COUNT; index = index + 1) begin
      passed = chain_walked[index] && chain_length[index] > 0 && checked[index] > 0
               && mismatches[index] == 0 && unknown[index] == 0;
      all_passed = all_passed && passed;
      $write("chain %2d %-4s length %5d walk %-6s checked %5d mismatches %5d unknown %5d  ",
             index, chain_on_hclk[index] ? "hclk" : "clk", chain_length[index],
             chain_walked[index] ? "ok" : "broken", checked[index], mismatches[index], unknown[index]);
      if (passed)
        $display("PASS");
      else if (first_failure[index] >= 0)
        $display("FAIL from shift %0d", first_failure[index]);
      else
        $display("FAIL");
    end

    if (all_passed)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
