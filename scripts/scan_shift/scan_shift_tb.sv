// ----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift patterns through the routed netlist's scan chains
// ----------------------------------------------------------------------------

`timescale 1ns / 10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD      = 40.0;
  localparam int  SLACK_BITS  = 16;

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) if (LENGTH[chain] > result) result = LENGTH[chain];
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN_BITS + SLACK_BITS;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  wire link0_ready, link0_credit, link1_ready, link1_credit;
  wire link2_ready, link2_credit, link3_ready, link3_credit;
  wire port_a_valid, port_a_start, port_a_end;
  wire port_b_valid, port_b_start, port_b_end;
  wire [63:0] port_a_data, port_b_data;
  wire [7:0] port_a_strobe, port_b_strobe;
  wire ring_in_ready, ring_out_valid, ring_irq;
  wire [15:0] ring_out_data;

  cassowary_agg dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .link0_valid    (1'b0),
    .link0_last     (1'b0),
    .link0_data     (32'h0),
    .link0_ready    (link0_ready),
    .link0_credit   (link0_credit),
    .link1_valid    (1'b0),
    .link1_last     (1'b0),
    .link1_data     (32'h0),
    .link1_ready    (link1_ready),
    .link1_credit   (link1_credit),
    .link2_valid    (1'b0),
    .link2_last     (1'b0),
    .link2_data     (32'h0),
    .link2_ready    (link2_ready),
    .link2_credit   (link2_credit),
    .link3_valid    (1'b0),
    .link3_last     (1'b0),
    .link3_data     (32'h0),
    .link3_ready    (link3_ready),
    .link3_credit   (link3_credit),
    .port_a_valid   (port_a_valid),
    .port_a_start   (port_a_start),
    .port_a_end     (port_a_end),
    .port_a_data    (port_a_data),
    .port_a_strobe  (port_a_strobe),
    .port_a_ready   (1'b0),
    .port_b_valid   (port_b_valid),
    .port_b_start   (port_b_start),
    .port_b_end     (port_b_end),
    .port_b_data    (port_b_data),
    .port_b_strobe  (port_b_strobe),
    .port_b_ready   (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'h0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (1'b0),
    .ring_irq       (ring_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Patterns
  // ==========================================================================
  // Every chain gets its own PRBS-15 sequence, so that a chain one flop
  // short or long, or swapped with another, can't match by accident.
  logic [14:0] prbs [CHAINS];
  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 15'h1 + 15'(chain * 4099);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = prbs[chain][14];
        prbs[chain] = {prbs[chain][13:0], prbs[chain][14] ^ prbs[chain][13]};
      end
    end
  end

  function automatic int differences(int chain, int delay);
    int count = 0;
    for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
      logic seen = observed[chain][delay + bit_index];
      if (seen !== (pattern[chain][bit_index] ^ INVERT[chain])) count++;
    end
    return count;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Both clocks rise at 20 ns in every 40 ns period. Inputs change 5 ns after
  // the falling edge and the outputs are strobed 5 ns before the rising edge.
  // The resets are pulsed before the first edge, which test_mode routes
  // straight to every flop.
  always #(PERIOD / 2) begin
    clk_core = !clk_core;
    clk_ring = !clk_ring;
  end

  initial begin
    automatic int failed = 0;

    #2;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #3;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #10;
      for (int chain = 0; chain < CHAINS; chain++) observed[chain][cycle] = scan_out[chain];
      #30;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int errors = differences(chain, LENGTH[chain]);
      if (errors == 0) begin
        $display("PASS chain %0d shift: %0d bits out after %0d cycles", chain, PATTERN_BITS, LENGTH[chain]);
      end else begin
        automatic int found = -1;
        for (int delay = 0; delay + PATTERN_BITS <= CYCLES && found < 0; delay++)
          if (differences(chain, delay) == 0) found = delay;
        failed++;
        if (found >= 0)
          $display("FAIL chain %0d shift: %0d of %0d bits differ after %0d cycles, pattern seen after %0d",
                   chain, errors, PATTERN_BITS, LENGTH[chain], found);
        else
          $display("FAIL chain %0d shift: %0d of %0d bits differ after %0d cycles, pattern seen at no delay",
                   chain, errors, PATTERN_BITS, LENGTH[chain]);
      end
    end
    $display("shift done: %0d cycles, %0d chains failed", CYCLES, failed);
    $finish;
  end

endmodule
