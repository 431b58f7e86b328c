// ----------------------------------------------------------------------------
// xcheck_tb.sv
// Unknown control outputs after reset, four-state RTL
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD  = 8.695;
  localparam real RING_PERIOD  = 40.0;
  localparam real RESET_TIME   = 400.0;
  localparam real SETTLE_TIME  = 200.0;
  localparam real WATCH_TIME   = 800.0;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic sink_ready = 1'b0;

  wire link0_ready, link0_credit, link1_ready, link1_credit;
  wire link2_ready, link2_credit, link3_ready, link3_credit;
  wire port_a_valid, port_a_start, port_a_end;
  wire port_b_valid, port_b_start, port_b_end;
  wire [63:0] port_a_data, port_b_data;
  wire [7:0] port_a_strobe, port_b_strobe;
  wire ring_in_ready, ring_out_valid, ring_irq;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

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
    .port_a_ready   (sink_ready),
    .port_b_valid   (port_b_valid),
    .port_b_start   (port_b_start),
    .port_b_end     (port_b_end),
    .port_b_data    (port_b_data),
    .port_b_strobe  (port_b_strobe),
    .port_b_ready   (sink_ready),
    .ring_in_valid  (1'b0),
    .ring_in_data   (16'h0),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (sink_ready),
    .ring_irq       (ring_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk_core = !clk_core;
  always #(RING_PERIOD / 2) clk_ring = !clk_ring;

  // ==========================================================================
  // Output watch
  // ==========================================================================
  // Control outputs must be known at every sample. A data output may be
  // unknown only while the valid that qualifies it is low.
  typedef struct {
    string name;
    logic [63:0] value;
    int width;
    bit control;
    logic qualifier;
  } output_sample;

  bit watching = 1'b0;
  real first_unknown [string];
  int samples = 0;

  function automatic output_sample sample(string name, logic [63:0] value, int width,
                                          bit control, logic qualifier = 1'b1);
    output_sample result;
    result.name = name;
    result.value = value;
    result.width = width;
    result.control = control;
    result.qualifier = qualifier;
    return result;
  endfunction

  function automatic void outputs(ref output_sample list [$]);
    list = {};
    list.push_back(sample("link0_ready",    link0_ready,    1, 1));
    list.push_back(sample("link0_credit",   link0_credit,   1, 1));
    list.push_back(sample("link1_ready",    link1_ready,    1, 1));
    list.push_back(sample("link1_credit",   link1_credit,   1, 1));
    list.push_back(sample("link2_ready",    link2_ready,    1, 1));
    list.push_back(sample("link2_credit",   link2_credit,   1, 1));
    list.push_back(sample("link3_ready",    link3_ready,    1, 1));
    list.push_back(sample("link3_credit",   link3_credit,   1, 1));
    list.push_back(sample("port_a_valid",   port_a_valid,   1, 1));
    list.push_back(sample("port_a_start",   port_a_start,   1, 1));
    list.push_back(sample("port_a_end",     port_a_end,     1, 1));
    list.push_back(sample("port_b_valid",   port_b_valid,   1, 1));
    list.push_back(sample("port_b_start",   port_b_start,   1, 1));
    list.push_back(sample("port_b_end",     port_b_end,     1, 1));
    list.push_back(sample("ring_in_ready",  ring_in_ready,  1, 1));
    list.push_back(sample("ring_out_valid", ring_out_valid, 1, 1));
    list.push_back(sample("ring_irq",       ring_irq,       1, 1));
    list.push_back(sample("port_a_data",    port_a_data,   64, 0, port_a_valid));
    list.push_back(sample("port_a_strobe",  port_a_strobe,  8, 0, port_a_valid));
    list.push_back(sample("port_b_data",    port_b_data,   64, 0, port_b_valid));
    list.push_back(sample("port_b_strobe",  port_b_strobe,  8, 0, port_b_valid));
    list.push_back(sample("ring_out_data",  ring_out_data, 16, 0, ring_out_valid));
  endfunction

  function automatic string hex(output_sample item);
    string text = "";
    for (int nibble = (item.width + 3) / 4 - 1; nibble >= 0; nibble--)
      text = {text, $sformatf("%h", item.value[nibble * 4 +: 4])};
    return text;
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic bit unknown(output_sample item);
    automatic logic [63:0] mask = (item.width == 64) ? '1 : ((64'd1 << item.width) - 1);
    return $isunknown(item.value & mask);
  endfunction

  function automatic bit faulty(output_sample item);
    if (item.control) return unknown(item);
    return unknown(item) && item.qualifier !== 1'b0;
  endfunction

  // Outputs are sampled 1 ns before each rising edge of either clock.
  task automatic watch();
    output_sample list [$];
    outputs(list);
    samples++;
    foreach (list[index])
      if (faulty(list[index]) && !first_unknown.exists(list[index].name))
        first_unknown[list[index].name] = $realtime;
  endtask

  always @(negedge clk_core) if (watching) begin
    #(CORE_PERIOD / 2 - 1.0);
    watch();
  end

  always @(negedge clk_ring) if (watching) begin
    #(RING_PERIOD / 2 - 1.0);
    watch();
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The sinks stay not ready through reset and the first half of the watch,
  // so that a valid without reset can't be cleared by a transfer, and are
  // ready for the second half.
  initial begin
    output_sample list [$];
    automatic int failed = 0;

    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_TIME);
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    #(SETTLE_TIME);
    watching = 1'b1;
    #(WATCH_TIME / 2);
    sink_ready = 1'b1;
    #(WATCH_TIME / 2);
    watching = 1'b0;

    outputs(list);
    foreach (list[index]) begin
      automatic output_sample item = list[index];
      automatic string kind = item.control ? "control" : "data";
      if (first_unknown.exists(item.name)) begin
        failed++;
        $display("FAIL %s %s %s, unknown from %0.3f ns", padded(item.name, 15), padded(kind, 7),
                 hex(item), first_unknown[item.name]);
      end else begin
        $display("PASS %s %s %s", padded(item.name, 15), padded(kind, 7), hex(item));
      end
    end
    $display("xcheck done: %0d samples from %0.1f to %0.1f ns, %0d outputs failed",
             samples, RESET_TIME + SETTLE_TIME + 1.0, $realtime, failed);
    if (failed != 0) $error("%0d outputs unknown after reset", failed);
    $finish;
  end

endmodule
