// ----------------------------------------------------------------------------
// cassowary_agg_tb.sv
// Top-level testbench with twelve runs
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module cassowary_agg_tb;

  import agg_model_pkg::*;
  import agg_bench_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  localparam real RING_PERIOD_NS = 40.0;

  real        period_ns;
  logic       clk_core;
  logic       clk_ring;
  logic       rst_core_n;
  logic       rst_ring_n;
  logic       scan_en;
  logic       test_mode;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.695;
    clk_core = 1'b0;
    forever begin
      #(period_ns / 2.0) clk_core = 1'b1;
      #(period_ns - period_ns / 2.0) clk_core = 1'b0;
    end
  end

  initial begin
    clk_ring = 1'b0;
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // --------------------------------------------------------------------------
  // Block under test
  // --------------------------------------------------------------------------

  logic [3:0]  link_valid;
  logic [3:0]  link_last;
  logic [31:0] link_data[4];
  wire  [3:0]  link_ready;
  wire  [3:0]  link_credit;

  wire         port_a_valid;
  wire         port_a_start;
  wire         port_a_end;
  wire  [63:0] port_a_data;
  wire  [7:0]  port_a_strobe;
  logic        port_a_ready;
  wire         port_b_valid;
  wire         port_b_start;
  wire         port_b_end;
  wire  [63:0] port_b_data;
  wire  [7:0]  port_b_strobe;
  logic        port_b_ready;

  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  logic        ring_out_ready;
  wire         ring_irq;

  cassowary_agg dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .link0_valid    (link_valid[0]),
    .link0_data     (link_data[0]),
    .link0_last     (link_last[0]),
    .link0_ready    (link_ready[0]),
    .link0_credit   (link_credit[0]),
    .link1_valid    (link_valid[1]),
    .link1_data     (link_data[1]),
    .link1_last     (link_last[1]),
    .link1_ready    (link_ready[1]),
    .link1_credit   (link_credit[1]),
    .link2_valid    (link_valid[2]),
    .link2_data     (link_data[2]),
    .link2_last     (link_last[2]),
    .link2_ready    (link_ready[2]),
    .link2_credit   (link_credit[2]),
    .link3_valid    (link_valid[3]),
    .link3_data     (link_data[3]),
    .link3_last     (link_last[3]),
    .link3_ready    (link_ready[3]),
    .link3_credit   (link_credit[3]),
    .port_a_valid   (port_a_valid),
    .port_a_data    (port_a_data),
    .port_a_strobe  (port_a_strobe),
    .port_a_start   (port_a_start),
    .port_a_end     (port_a_end),
    .port_a_ready   (port_a_ready),
    .port_b_valid   (port_b_valid),
    .port_b_data    (port_b_data),
    .port_b_strobe  (port_b_strobe),
    .port_b_start   (port_b_start),
    .port_b_end     (port_b_end),
    .port_b_ready   (port_b_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .ring_irq       (ring_irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  agg_model     model;
  bench_random  random;
  link_driver   driver[4];
  port_receiver receiver[2];
  ring_agent    ring;

  string        test_name;
  int           seed;
  int           pages_option;
  longint       cycle;
  longint       cycle_limit;
  bit           core_reset_seen;
  bit           ring_reset_seen;
  bit           in_core_reset;
  longint       core_release_cycle;
  int           release_watch;
  int           first_pulse[4];
  int           last_pulse[4];
  int           pulses_since_reset[4];
  bit           check_flush_idle[2];
  int           tag_count;
  longint       link_end_cycle[4];
  longint       port_start_cycle[2];

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("pages=%d", pages_option)) set_pages(pages_option);
    model = new();
    if ($test$plusargs("verbose")) model.verbose = 1;
    if ($test$plusargs("trace")) model.verbose = 2;
    random = new(seed);
    for (int l = 0; l < 4; l++) driver[l] = new(l, model, random);
    for (int p = 0; p < 2; p++) receiver[p] = new(p, model, random);
    ring = new(model, random);
    cycle = 0;
    cycle_limit = 150000;
    core_reset_seen = 0;
    ring_reset_seen = 0;
    in_core_reset = 0;
    core_release_cycle = 0;
    release_watch = 0;
    check_flush_idle = '{0, 0};
    tag_count = 0;
    link_end_cycle = '{0, 0, 0, 0};
    port_start_cycle = '{0, 0};
    for (int l = 0; l < 4; l++) begin
      first_pulse[l] = -1;
      last_pulse[l] = -1;
      pulses_since_reset[l] = 0;
    end
  end

  // Pins at time zero, before the first edge
  initial begin
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    link_valid = '0;
    link_last = '0;
    for (int l = 0; l < 4; l++) link_data[l] = '0;
    port_a_ready = 1'b0;
    port_b_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
  end

  // A reset pulse between two edges still resets the domain.
  always @(negedge rst_core_n) core_reset_seen = 1'b1;
  always @(negedge rst_ring_n) ring_reset_seen = 1'b1;

  // --------------------------------------------------------------------------
  // Core clock side
  // --------------------------------------------------------------------------

  always @(posedge clk_core) begin : core_side
    bit block_reset;
    port_beat_t beat_a;
    port_beat_t beat_b;

    cycle++;
    block_reset = !rst_core_n || core_reset_seen;
    core_reset_seen = 1'b0;

    // Outputs in reset
    if (block_reset) begin
      if (!in_core_reset) model.reset_core();
      in_core_reset = 1'b1;
      if (!rst_core_n && (link_ready != 4'h0 || link_credit != 4'h0 || port_a_valid || port_b_valid)) begin
        model.report_error($sformatf("%t core reset: ready %b credit %b port valid %b%b", $realtime,
                                     link_ready, link_credit, port_a_valid, port_b_valid));
      end
    end else if (in_core_reset) begin
      in_core_reset = 1'b0;
      core_release_cycle = cycle;
      release_watch = test_mode ? 0 : 2;
      for (int l = 0; l < 4; l++) begin
        first_pulse[l] = -1;
        last_pulse[l] = -1;
        pulses_since_reset[l] = 0;
      end
    end

    // The synchronizer holds the core in reset for two edges after the pin
    if (release_watch > 0) begin
      release_watch--;
      if (link_ready != 4'h0 || port_a_valid || port_b_valid) begin
        model.report_error($sformatf("%t core reset: ready %b port valid %b%b before the synchronizer released",
                                     $realtime, link_ready, port_a_valid, port_b_valid));
      end
    end

    // Transfer times for the latency checks
    for (int l = 0; l < 4; l++) begin
      if (link_valid[l] && link_ready[l] && link_last[l]) link_end_cycle[l] = cycle;
    end
    if (port_a_valid && port_a_ready && port_a_start) port_start_cycle[0] = cycle;
    if (port_b_valid && port_b_ready && port_b_start) port_start_cycle[1] = cycle;

    // Links
    for (int l = 0; l < 4; l++) begin
      if (!block_reset && link_credit[l]) begin
        if (first_pulse[l] < 0) first_pulse[l] = int'(cycle - core_release_cycle);
        last_pulse[l] = int'(cycle - core_release_cycle);
        pulses_since_reset[l]++;
      end
      driver[l].step(block_reset, link_ready[l], link_credit[l]);
    end

    // Ports
    beat_a = '{port_a_data, port_a_strobe, port_a_start, port_a_end};
    beat_b = '{port_b_data, port_b_strobe, port_b_start, port_b_end};
    receiver[0].step(block_reset, port_a_valid, beat_a);
    receiver[1].step(block_reset, port_b_valid, beat_b);
    if (check_flush_idle[0] && port_a_valid) begin
      model.report_error($sformatf("%t port A: valid high while flushing", $realtime));
    end
    if (check_flush_idle[1] && port_b_valid) begin
      model.report_error($sformatf("%t port B: valid high while flushing", $realtime));
    end

    for (int l = 0; l < 4; l++) begin
      link_valid[l] <= driver[l].valid;
      link_data[l] <= driver[l].data;
      link_last[l] <= driver[l].last;
    end
    port_a_ready <= receiver[0].ready;
    port_b_ready <= receiver[1].ready;

    // Watchdog
    if (cycle > cycle_limit) begin
      model.report_error($sformatf("watchdog: test %s still running after %0d core cycles",
                                   test_name, cycle_limit));
      model.report_pending();
      $display("BENCH FAIL");
      $error("watchdog");
      $finish(0);
    end
  end

  // --------------------------------------------------------------------------
  // Ring clock side
  // --------------------------------------------------------------------------

  always @(posedge clk_ring) begin : ring_side
    bit reset_now;
    reset_now = !rst_ring_n || ring_reset_seen;
    ring_reset_seen = 1'b0;
    ring.step(reset_now, ring_in_ready, ring_out_valid, ring_out_data, ring_irq);
    ring_in_valid <= ring.valid;
    ring_in_data <= ring.data;
    ring_out_ready <= ring.ready;
  end

  // --------------------------------------------------------------------------
  // Common tasks
  // --------------------------------------------------------------------------

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_ring(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  function automatic void fail(string message);
    model.report_error(message);
  endfunction

  function automatic bit [31:0] next_tag(int link);
    tag_count++;
    return {link[3:0], 4'h0, 24'(tag_count)};
  endfunction

  function automatic link_packet long_for(int link, bit [1:0] vc, bit [5:0] dt, int wc);
    return long_packet(random, vc, dt, wc, next_tag(link));
  endfunction

  // Short packet fields carry the link in the top bits to keep them unique.
  function automatic link_packet short_for(int link, bit [1:0] vc, bit [5:0] dt, int number);
    return short_packet(vc, dt, {link[1:0], 14'(number)});
  endfunction

  function automatic bit drivers_idle();
    for (int l = 0; l < 4; l++) begin
      if (!driver[l].idle()) return 0;
    end
    return 1;
  endfunction

  task automatic show_links();
    for (int l = 0; l < 4; l++) begin
      $display("  link %0d: %0d packets queued, credit %0d, valid %0b, pulses %0d, pages charged %0d",
               l, driver[l].queue.size(), driver[l].credit, driver[l].valid, driver[l].pulses,
               driver[l].charged);
    end
  endtask

  task automatic wait_drivers_idle(int limit);
    int waited;
    waited = 0;
    while (!drivers_idle()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%t drivers still busy after %0d cycles", $realtime, limit));
        show_links();
        return;
      end
    end
  endtask

  // Waits until every packet sent has left both ports, then checks that each
  // link holds its whole quota.
  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (!drivers_idle() || !model.links_idle() || model.queued_all() != 0
           || receiver[0].busy() || receiver[1].busy()) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%t traffic not drained after %0d cycles", $realtime, limit));
        model.report_pending();
        show_links();
        return;
      end
    end
    wait_core(200);
    check_quota();
  endtask

  task automatic check_quota();
    for (int l = 0; l < 4; l++) begin
      if (driver[l].credit != quota) begin
        fail($sformatf("%t link %0d: %0d credits held when idle, expected %0d (pulses %0d, pages charged %0d)",
                       $realtime, l, driver[l].credit, quota, driver[l].pulses, driver[l].charged));
      end
    end
  endtask

  task automatic wait_quota(int limit);
    int waited;
    waited = 0;
    while (driver[0].credit != quota || driver[1].credit != quota || driver[2].credit != quota
           || driver[3].credit != quota) begin
      @(posedge clk_core);
      waited++;
      if (waited > limit) break;
    end
    wait_core(20);
    check_quota();
  endtask

  // The quota after a core reset comes as pulses on consecutive cycles. With
  // the synchronizer in use the first is seen at the 19th or 20th edge after
  // rst_core_n rises, counted here from the first edge after the rise.
  task automatic check_reset_pulses(int earliest, int latest);
    for (int l = 0; l < 4; l++) begin
      if (first_pulse[l] < earliest || first_pulse[l] > latest || pulses_since_reset[l] != quota
          || last_pulse[l] - first_pulse[l] != quota - 1) begin
        fail($sformatf("link %0d: %0d pulses after core reset, first at cycle %0d and last at %0d",
                       l, pulses_since_reset[l], first_pulse[l], last_pulse[l]));
      end
    end
  endtask

  task automatic go_all();
    for (int l = 0; l < 4; l++) driver[l].paused = 1'b0;
  endtask

  task automatic pause_all();
    for (int l = 0; l < 4; l++) driver[l].paused = 1'b1;
  endtask

  task automatic hold_headers();
    int waited;
    for (int l = 0; l < 4; l++) driver[l].hold_new = 1'b1;
    waited = 0;
    while (driver[0].presenting_header() || driver[1].presenting_header()
           || driver[2].presenting_header() || driver[3].presenting_header()) begin
      @(posedge clk_core);
      if (++waited > 2000) begin
        fail($sformatf("%t header beats still waiting after %0d cycles", $realtime, waited));
        break;
      end
    end
  endtask

  task automatic release_headers();
    for (int l = 0; l < 4; l++) driver[l].hold_new = 1'b0;
  endtask

  task automatic ports_ready(ready_mode_t mode_a, ready_mode_t mode_b, int percent = 100);
    receiver[0].set_mode(mode_a, percent);
    receiver[1].set_mode(mode_b, percent);
  endtask

  // --------------------------------------------------------------------------
  // Ring accesses
  // --------------------------------------------------------------------------

  task automatic wait_request(ring_request request, int limit);
    int waited;
    waited = 0;
    while (!request.done) begin
      @(posedge clk_ring);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%t ring: no response to frame 0x%04h 0x%04h", $realtime,
                       request.frame.header, request.frame.data));
        return;
      end
    end
  endtask

  task automatic ring_access(bit write, bit [9:0] address, bit [15:0] data,
                             output bit [15:0] read_data, output bit error, output bit taken);
    ring_request request;
    request = ring.push(ring_agent::request_frame(write, NODE_ID, address, data));
    wait_request(request, 400);
    taken = request.done && !request.lost;
    error = request.response.header[13];
    read_data = request.response.data;
    if (taken && error && read_data != 16'h0000) begin
      fail($sformatf("%t ring: error response to 0x%03h carries data 0x%04h", $realtime, address,
                     read_data));
    end
  endtask

  task automatic reg_write(bit [9:0] address, bit [15:0] data);
    bit [15:0] echo;
    bit error;
    bit taken;
    ring_access(1'b1, address, data, echo, error, taken);
    if (!taken) begin
      fail($sformatf("%t ring: write of 0x%03h lost", $realtime, address));
      return;
    end
    if (error != !model.mapped(address)) begin
      fail($sformatf("%t ring: write of 0x%03h answered error %0b", $realtime, address, error));
    end
    if (!error && echo != data) begin
      fail($sformatf("%t ring: write of 0x%03h echoed 0x%04h, written 0x%04h", $realtime, address,
                     echo, data));
    end
    if (!error) model.write(address, data);
  endtask

  task automatic reg_read(bit [9:0] address, output bit [15:0] value);
    bit error;
    bit taken;
    ring_access(1'b0, address, 16'h0000, value, error, taken);
    if (!taken) begin
      fail($sformatf("%t ring: read of 0x%03h lost", $realtime, address));
      return;
    end
    if (error != !model.mapped(address)) begin
      fail($sformatf("%t ring: read of 0x%03h answered error %0b", $realtime, address, error));
    end
  endtask

  task automatic reg_check(bit [9:0] address);
    bit [15:0] value;
    reg_read(address, value);
    if (value != model.read(address)) begin
      fail($sformatf("%t ring: 0x%03h reads 0x%04h, expected 0x%04h", $realtime, address, value,
                     model.read(address)));
    end
  endtask

  task automatic check_registers();
    reg_check(ADDR_ID);
    reg_check(ADDR_IRQ_STATUS);
    reg_check(ADDR_IRQ_ENABLE);
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++) reg_check(ADDR_PORT_BASE[p] + 10'(i));
      for (int i = 0; i < 16; i++) reg_check(ADDR_REMAP_BASE[p] + 10'(i));
    end
    for (int i = 0; i < 16; i++) reg_check(ADDR_LINK_BASE + 10'(i));
  endtask

  task automatic check_irq_pin();
    wait_ring(4);
    if (ring_irq !== model.irq_level()) begin
      fail($sformatf("%t ring_irq %b, expected %b (status 0x%04h enable 0x%04h)", $realtime,
                     ring_irq, model.irq_level(), model.irq_status, model.irq_enable));
    end
  endtask

  function automatic bit [15:0] entry(bit enable, bit [1:0] vc_out, bit sub_enable = 0,
                                      bit [5:0] dt_match = 0, bit [5:0] dt_new = 0);
    return {dt_new, dt_match, sub_enable, vc_out, enable};
  endfunction

  task automatic set_entry(int port, int link, int vc, bit [15:0] value);
    reg_write(ADDR_REMAP_BASE[port] + 10'(4 * link + vc), value);
  endtask

  task automatic restore_tables();
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 16; i++) begin
        if (model.remap[p][i] != agg_model::reset_entry(i % 4)) begin
          set_entry(p, i / 4, i % 4, agg_model::reset_entry(i % 4));
        end
      end
    end
  endtask

  task automatic set_lanes(int port, int code);
    if (model.verbose > 0) $display("%t port %s: lane code %0d requested", $realtime, port ? "B" : "A", code);
    model.lanes_changing(port, 16'(code));
    reg_write(ADDR_PORT_BASE[port] + PORT_CTRL, 16'(code));
    if (model.verbose > 0) $display("%t port %s: lane code %0d written", $realtime, port ? "B" : "A", code);
  endtask

  // The pacing bound takes the larger increment while the write is on its way.
  task automatic set_pace(int port, bit [15:0] value);
    if (value > receiver[port].pace_limit) receiver[port].pace_limit = value;
    reg_write(ADDR_PORT_BASE[port] + PORT_PACE, value);
    receiver[port].pace_limit = value;
  endtask

  // --------------------------------------------------------------------------
  // Start and end of a run
  // --------------------------------------------------------------------------

  task automatic model_self_check();
    expected_packet packet;
    port_beat_t beats[$];
    bit [31:0] repaired;
    packet = new(0, 0, 8'hAA, 16'd5);
    packet.stream = '{8'hAA, 8'h05, 8'h00, 8'h30, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'hC1, 8'hC2};
    packet.to_beats(4, beats);
    if (beats.size() != 2 || beats[0] != port_beat_t'{64'h44303300_220511AA, 8'hFF, 1'b1, 1'b0}
        || beats[1] != port_beat_t'{64'h000000C2_00C10055, 8'h15, 1'b0, 1'b1}) begin
      fail("model: four-lane example beats differ");
    end
    packet.to_beats(2, beats);
    if (beats.size() != 3 || beats[0] != port_beat_t'{64'h300500AA, 8'h0F, 1'b1, 1'b0}
        || beats[1] != port_beat_t'{64'h44223311, 8'h0F, 1'b0, 1'b0}
        || beats[2] != port_beat_t'{64'h00C1C255, 8'h07, 1'b0, 1'b1}) begin
      fail("model: two-lane example beats differ");
    end
    if (make_header(8'h1E, 16'h0F00) != 32'h140F001E || make_header(8'hAA, 16'd5) != 32'h300005AA) begin
      fail("model: header code differs from the examples");
    end
    if (check_header(32'h29000522, repaired) != HEADER_CORRECTED || repaired != 32'h2900052A) begin
      fail("model: correction example differs");
    end
  endtask

  task automatic start_block();
    model_self_check();
    wait_core(6);
    #1.7 rst_ring_n = 1'b1;
    wait_core(3);
    #2.1 rst_core_n = 1'b1;
    wait_quota(200);
    check_reset_pulses(18, 19);
    wait_ring(4);
  endtask

  task automatic end_run();
    wait_quiet(40000);
    check_registers();
    check_irq_pin();
    for (int l = 0; l < 4; l++) begin
      $display("%t link %0d: %0d stored, %0d header errors, %0d dropped, %0d length errors",
               $realtime, l, model.outcome_count[l][OUTCOME_STORED],
               model.outcome_count[l][OUTCOME_HEADER_ERROR], model.outcome_count[l][OUTCOME_DROPPED],
               model.outcome_count[l][OUTCOME_LENGTH_ERROR]);
    end
    $display("%t port A took %0d packets, port B took %0d, the ring answered %0d requests and forwarded %0d frames",
             $realtime, model.delivered[0], model.delivered[1], ring.responses, ring.forwards);
    $display("FIGURE cycles %0d", cycle);
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", model.errors);
      $error("test %s failed", test_name);
    end
    $finish(0);
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  // Lines of 3,840 bytes at one word per five cycles on every link, in step.
  // The window is eight line periods after two periods of warm-up.
  task automatic test_workload();
    localparam int LINES = 12;
    localparam int PERIOD = 5 * 481;
    longint start;
    longint window;
    longint link_halfwords[2];
    longint port_beats[2][2];
    longint figures[3];

    pause_all();
    for (int l = 0; l < 4; l++) begin
      driver[l].paced(2, 5);
      driver[l].send(short_for(l, 2'd0, 6'h00, 1));
      for (int n = 0; n < LINES; n++) driver[l].send(long_for(l, 2'd0, 6'h1E, 3840));
      driver[l].send(short_for(l, 2'd0, 6'h01, 1));
    end

    @(posedge clk_core);
    go_all();
    start = cycle + 5;
    window = 8 * PERIOD;
    for (int w = 0; w < 2; w++) begin
      while (cycle < start + 2 * PERIOD + w * window) @(posedge clk_core);
      link_halfwords[w] = 0;
      for (int l = 0; l < 4; l++) link_halfwords[w] += driver[l].halfwords;
      for (int p = 0; p < 2; p++) port_beats[w][p] = receiver[p].beats_total;
    end

    $display("%t workload: %0d cycles, %0d link words, %0d and %0d port words", $realtime, window,
             (link_halfwords[1] - link_halfwords[0]) / 2, port_beats[1][0] - port_beats[0][0],
             port_beats[1][1] - port_beats[0][1]);
    figures[0] = ((link_halfwords[1] - link_halfwords[0]) * 1000 + window) / (2 * window);
    figures[1] = ((port_beats[1][0] - port_beats[0][0]) * 2000 + window) / (2 * window);
    figures[2] = ((port_beats[1][1] - port_beats[0][1]) * 2000 + window) / (2 * window);
    $display("FIGURE link_words_per_kcycle %0d", figures[0]);
    $display("FIGURE port_a_words_per_kcycle %0d", figures[1]);
    $display("FIGURE port_b_words_per_kcycle %0d", figures[2]);
    foreach (figures[i]) begin
      if (figures[i] < 800) fail($sformatf("workload: %0d words per 1000 cycles, below 800", figures[i]));
    end
    wait_drivers_idle(4 * PERIOD);
    for (int l = 0; l < 4; l++) driver[l].full_rate();
  endtask

  // --------------------------------------------------------------------------
  // lanes
  // --------------------------------------------------------------------------

  // Word counts 0 to 23 give every total length modulo 8 three times.
  task automatic lanes_batch(int count);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < count; i++) begin
        if (i % 6 == 5) begin
          driver[l].send(short_for(l, 2'(i), 6'(random.range(0, 15)), i + 1));
        end else begin
          driver[l].send(long_for(l, 2'(i), 6'(random.range(16, 63)),
                                  i < 24 ? (i + 5 * l) % 24 : random.range(0, 300)));
        end
      end
    end
  endtask

  task automatic measure_rate(int cycles, output longint rate_a, output longint rate_b);
    longint start;
    longint beats_start[2];
    start = cycle;
    beats_start[0] = receiver[0].beats_total;
    beats_start[1] = receiver[1].beats_total;
    wait_core(cycles);
    rate_a = (receiver[0].beats_total - beats_start[0]) * 65536 / (cycle - start);
    rate_b = (receiver[1].beats_total - beats_start[1]) * 65536 / (cycle - start);
  endtask

  task automatic test_lanes();
    int codes_a[4] = '{0, 1, 2, 3};
    int codes_b[4] = '{2, 1, 0, 0};
    longint rate_a;
    longint rate_b;

    // Each lane mode on each port
    for (int phase = 0; phase < 4; phase++) begin
      set_lanes(0, codes_a[phase]);
      set_lanes(1, codes_b[phase]);
      receiver[0].set_mode(READY_RANDOM, 70);
      receiver[1].set_mode(READY_PERIODIC, 100, 3, 2);
      lanes_batch(26);
      wait_quiet(40000);
    end

    // Lane changes between packets, while packets flow
    receiver[0].set_mode(READY_RANDOM, 85);
    receiver[1].set_mode(READY_ALWAYS);
    lanes_batch(60);
    for (int i = 0; i < 16; i++) begin
      wait_core(150 + random.range(0, 200));
      set_lanes(i % 2, (lanes_of(model.port_ctrl[i % 2]) == 4) ? random.range(0, 1) : random.range(2, 3));
    end
    wait_quiet(40000);
    set_lanes(0, 2);
    set_lanes(1, 2);

    // Slow pacing with a backlog, against both bounds
    set_lanes(1, 0);
    set_pace(0, 16'd16384);
    set_pace(1, 16'd40000);
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 4; i++) driver[l].send(long_for(l, 2'(i), 6'h2A, 600 + 2 * i + l));
    end
    wait_core(500);
    measure_rate(3000, rate_a, rate_b);
    $display("%t lanes: %0d and %0d beats per 65536 cycles at PACE 16384 and 40000", $realtime,
             rate_a, rate_b);
    if (rate_a < 16384 * 95 / 100) fail($sformatf("port A: %0d beats per 65536 cycles at PACE 16384", rate_a));
    if (rate_b < 40000 * 95 / 100) fail($sformatf("port B: %0d beats per 65536 cycles at PACE 40000", rate_b));

    // The smallest and largest increments
    set_pace(0, 16'd1);
    set_pace(1, 16'd65535);
    measure_rate(1500, rate_a, rate_b);
    $display("%t lanes: %0d and %0d beats per 65536 cycles at PACE 1 and 65535", $realtime, rate_a, rate_b);
    set_pace(0, 16'd0);
    measure_rate(600, rate_a, rate_b);
    if (rate_a != 0) fail($sformatf("port A: beats sent at PACE 0"));
    set_pace(0, 16'd65535);
    wait_quiet(40000);
    set_pace(0, PORT_PACE_RESET);
    set_pace(1, PORT_PACE_RESET);

    // Slots counted exactly, at increments whose low bits carry a share of
    // the rate. Each slot must carry a beat while a backlog waits.
    set_lanes(0, 0);
    set_lanes(1, 0);
    for (int step = 0; step < 2; step++) begin
      bit [15:0] pace_value[2];
      longint beats_start[2];
      longint start;
      pace_value = step ? '{16'h40C0, 16'h8100} : '{16'h8100, 16'h40C0};
      set_pace(0, pace_value[0]);
      set_pace(1, pace_value[1]);
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 2; i++) driver[l].send(long_for(l, 2'(i), 6'h2A, 900 + 2 * i + l));
      end
      wait_core(400);
      start = cycle;
      for (int p = 0; p < 2; p++) beats_start[p] = receiver[p].beats_total;
      wait_core(6000);
      for (int p = 0; p < 2; p++) begin
        longint slots;
        longint taken;
        slots = (cycle - start) * pace_value[p] / 65536;
        taken = receiver[p].beats_total - beats_start[p];
        $display("%t lanes: port %s took %0d beats in %0d slots at PACE 0x%04h", $realtime,
                 receiver[p].name(), taken, slots, pace_value[p]);
        if (taken < slots - 4) begin
          fail($sformatf("%t port %s: %0d beats in %0d cycles at PACE 0x%04h, expected %0d",
                         $realtime, receiver[p].name(), taken, cycle - start, pace_value[p], slots));
        end
      end
      set_pace(0, 16'hFFFF);
      set_pace(1, 16'hFFFF);
      wait_quiet(40000);
    end
    set_pace(0, PORT_PACE_RESET);
    set_pace(1, PORT_PACE_RESET);
    set_lanes(1, 2);

    // Shorts and the smallest longs at one lane
    set_lanes(0, 0);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 6; i++) begin
        driver[l].send(short_for(l, 2'd1, 6'(i), 100 + i));
        driver[l].send(long_for(l, 2'd1, 6'h12, i));
      end
    end
    wait_quiet(20000);
    set_lanes(0, 2);
  endtask

  // --------------------------------------------------------------------------
  // remap
  // --------------------------------------------------------------------------

  task automatic remap_traffic();
    for (int i = 0; i < 6; i++) begin
      driver[0].send(long_for(0, 2'd0, 6'h2A, 40 + i));
      driver[0].send(long_for(0, 2'd0, 6'h1E, 21 + i));
      driver[0].send(short_for(0, 2'd1, 6'h02, i + 1));
      driver[1].send(long_for(1, 2'd1, 6'h12, 60 + 3 * i));
      driver[1].send(long_for(1, 2'd1, 6'h13, 17));
      driver[1].send(long_for(1, 2'd2, 6'h12, 8));
      driver[2].send(short_for(2, 2'd2, 6'h08, i + 1));
      driver[2].send(short_for(2, 2'd2, 6'h09, i + 7));
      driver[2].send(long_for(2, 2'd2, 6'h28, 33));
      driver[3].send(long_for(3, 2'd3, 6'h1E, 90));
      driver[3].send(long_for(3, 2'd0, 6'h2B, 45 + i));
      driver[3].send(short_for(3, 2'd0, 6'h00, i + 1));
      driver[3].send(short_for(3, 2'd3, 6'h01, i + 1));
    end
  endtask

  // Data types in use by the table test, two of each class per VC
  function automatic bit [5:0] remap_type(int vc, int which);
    bit [5:0] types[8] = '{6'h00, 6'h2A, 6'h03, 6'h1E, 6'h2B, 6'h08, 6'h12, 6'h0C};
    return types[(2 * vc + which) % 8];
  endfunction

  task automatic remap_entry_traffic(int count);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < count; i++) begin
        int vc;
        bit [5:0] dt;
        vc = (i + l) % 4;
        dt = remap_type(vc, i / 4);
        if (is_short(dt)) driver[l].send(short_for(l, 2'(vc), dt, 16'h100 + i));
        else driver[l].send(long_for(l, 2'(vc), dt, random.range(20, 700)));
      end
    end
  endtask

  task automatic test_remap();
    // VC remap, substitutions within and across classes, disables
    set_entry(0, 0, 0, entry(1, 2'd2));
    set_entry(1, 0, 0, entry(1, 2'd3, 1, 6'h2A, 6'h2B));
    set_entry(0, 1, 1, entry(1, 2'd1, 1, 6'h12, 6'h1E));
    set_entry(1, 1, 1, entry(0, 2'd1));
    set_entry(0, 2, 2, entry(0, 2'd2));
    set_entry(1, 2, 2, entry(1, 2'd0, 1, 6'h08, 6'h0A));
    set_entry(0, 3, 3, entry(0, 2'd3));
    set_entry(1, 3, 3, entry(0, 2'd1, 1, 6'h1E, 6'h1F));
    set_entry(0, 3, 0, entry(1, 2'd0, 1, 6'h2B, 6'h01));
    set_entry(1, 3, 0, entry(1, 2'd1, 1, 6'h00, 6'h10));
    ports_ready(READY_RANDOM, READY_ALWAYS, 80);
    remap_traffic();
    wait_quiet(40000);
    check_registers();

    // Refusal bits to ring_irq, cleared one at a time
    reg_write(ADDR_IRQ_ENABLE, 16'h3000);
    check_irq_pin();
    reg_write(ADDR_IRQ_STATUS, 16'h1000);
    check_irq_pin();
    reg_check(ADDR_IRQ_STATUS);
    reg_write(ADDR_IRQ_STATUS, 16'h2000);
    check_irq_pin();
    reg_check(ADDR_IRQ_STATUS);
    reg_write(ADDR_PORT_BASE[0] + PORT_REMAP_ERRORS, 16'hFFFF);
    reg_check(ADDR_PORT_BASE[0] + PORT_REMAP_ERRORS);
    restore_tables();

    // Refusals on all four links in the same cycles
    for (int l = 0; l < 4; l++) begin
      set_entry(0, l, 3, entry(1, 2'd3, 1, 6'h2B, 6'h01));
      set_entry(1, l, 3, entry(1, 2'd0, 1, 6'h02, 6'h31));
    end
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    pause_all();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 5; i++) begin
        driver[l].send(long_for(l, 2'd3, 6'h2B, 60));
        driver[l].send(short_for(l, 2'd3, 6'h02, i + 1));
      end
    end
    @(posedge clk_core);
    go_all();
    wait_quiet(20000);
    check_registers();
    restore_tables();

    // Headers that wait for a page behind a short packet, each followed by a
    // payload beat that reads as a header with the opposite refusal
    for (int l = 0; l < 4; l++) begin
      set_entry(0, l, 3, entry(1, 2'd3, 1, 6'h2B, 6'h01));
      set_entry(1, l, 2, entry(1, 2'd2, 1, 6'h2C, 6'h02));
    end
    pause_all();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 6; i++) begin
        link_packet packet;
        driver[l].send(short_for(l, 2'd0, 6'h02, 2 * i + 1));
        packet = long_for(l, 2'd0, 6'h2A, 40 + i);
        packet.beats[1][7:0] = (i % 2) ? {2'd3, 6'h2B} : {2'd2, 6'h2C};
        driver[l].send(packet);
        driver[l].send(short_for(l, 2'd1, 6'h02, 2 * i + 2));
        packet = (i % 2) ? long_for(l, 2'd3, 6'h2B, 50 + i) : long_for(l, 2'd2, 6'h2C, 50 + i);
        packet.beats[1][7:0] = {2'd0, 6'h2A};
        driver[l].send(packet);
      end
    end
    @(posedge clk_core);
    go_all();
    wait_quiet(20000);
    check_registers();
    restore_tables();

    // Every field of every entry rewritten while packets of that entry are
    // stored or being received
    for (int round = 0; round < 2; round++) begin
      ports_ready(READY_NEVER, READY_NEVER);
      remap_entry_traffic(24);
      wait_core(1500);
      hold_headers();
      wait_core(300);
      for (int p = 0; p < 2; p++) begin
        for (int i = 0; i < 16; i++) begin
          bit [5:0] match;
          bit [5:0] replacement;
          match = remap_type(i % 4, random.range(0, 1));
          replacement = random.percent(50) ? 6'(random.range(0, 15)) : 6'(random.range(16, 63));
          set_entry(p, i / 4, i % 4, entry(random.percent(85), 2'(random.range(0, 3)),
                                           random.percent(70), match, replacement));
        end
      end
      release_headers();
      remap_entry_traffic(12);
      wait_core(500);
      ports_ready(READY_ALWAYS, READY_RANDOM, 60);
      wait_quiet(60000);
      check_registers();
    end
    restore_tables();
  endtask

  // --------------------------------------------------------------------------
  // errors
  // --------------------------------------------------------------------------

  task automatic test_errors();
    link_packet packet;

    // Whole charge back at the last beat, with both ports stopped
    ports_ready(READY_NEVER, READY_NEVER);
    packet = long_for(0, 2'd0, 6'h2A, 600);
    packet.beats[0][1] = ~packet.beats[0][1];
    packet.beats[0][11] = ~packet.beats[0][11];
    driver[0].send(packet);
    packet = long_for(1, 2'd0, 6'h2A, 700);
    packet.beats = packet.beats[0:150];
    driver[1].send(packet);
    driver[2].send(long_for(2, 2'd0, 6'h2A, 9000));
    packet = long_for(3, 2'd0, 6'h2A, 300);
    while (packet.beats.size() < 700) packet.beats.push_back(random.next());
    driver[3].send(packet);
    wait_drivers_idle(5000);
    wait_core(40);
    check_quota();

    // Small charges returned whole, from drops at the header and from early
    // ends, one packet at a time on every link
    for (int pages_charged = 1; pages_charged <= 5; pages_charged++) begin
      for (int l = 0; l < 4; l++) begin
        int beats;
        beats = (pages_charged - 1) * page_beats + 1 + (l * 37) % (page_beats - 1);
        packet = long_for(l, 2'(l), 6'h2A, 4 * page_beats * pages_charged + 40);
        packet.beats = packet.beats[0:beats - 1];
        driver[l].send(packet);
        packet = long_for(l, 2'(l), 6'h2B, 4 * page_beats * pages_charged);
        packet.beats[0][0] = ~packet.beats[0][0];
        packet.beats[0][1] = ~packet.beats[0][1];
        packet.beats = packet.beats[0:beats - 1];
        packet.ready_from = 32;
        driver[l].send(packet);
      end
      wait_drivers_idle(5000);
      wait_core(60);
      check_quota();
    end

    // Single-bit errors in each data and code bit, on every link
    ports_ready(READY_ALWAYS, READY_RANDOM, 75);
    for (int b = 0; b < 30; b++) begin
      for (int l = 0; l < 4; l++) begin
        if ((b + l) % 3 == 0) packet = short_for(l, 2'(b), 6'(b % 16), b + 1);
        else packet = long_for(l, 2'(b + l), 6'h10 + 6'(b), 20 + b);
        packet.beats[0][b] = ~packet.beats[0][b];
        driver[l].send(packet);
        if (b % 4 == l) driver[l].send(long_for(l, 2'd0, 6'h2C, 10 + b));
      end
    end

    // Code bits 7:6 are ignored
    for (int l = 0; l < 4; l++) begin
      packet = long_for(l, 2'd2, 6'h22, 77);
      packet.beats[0][31:30] = 2'(l);
      driver[l].send(packet);
    end
    wait_quiet(20000);
    check_registers();

    // Two-bit errors on a long and a short packet
    packet = long_for(0, 2'd1, 6'h2B, 500);
    packet.beats[0][3] = ~packet.beats[0][3];
    packet.beats[0][17] = ~packet.beats[0][17];
    packet.ready_from = 32;
    driver[0].send(packet);
    driver[0].send(long_for(0, 2'd1, 6'h2B, 501));
    packet = short_for(1, 2'd0, 6'h00, 9);
    packet.beats[0][0] = ~packet.beats[0][0];
    packet.beats[0][1] = ~packet.beats[0][1];
    driver[1].send(packet);
    driver[1].send(short_for(1, 2'd0, 6'h00, 10));

    // Early last, overrun
    packet = long_for(2, 2'd0, 6'h2A, 400);
    packet.beats = packet.beats[0:98];
    driver[2].send(packet);
    driver[2].send(long_for(2, 2'd0, 6'h2A, 401));
    packet = long_for(3, 2'd0, 6'h2A, 400);
    packet.beats.push_back(32'h1234_5678);
    packet.beats.push_back(32'h9ABC_DEF0);
    driver[3].send(packet);
    driver[3].send(long_for(3, 2'd0, 6'h2A, 402));
    packet = short_for(0, 2'd2, 6'h03, 5);
    packet.beats.push_back(32'hFFFF_0000);
    driver[0].send(packet);
    packet = long_for(1, 2'd2, 6'h2A, 250);
    packet.beats = packet.beats[0:62];
    driver[1].send(packet);
    driver[1].send(long_for(1, 2'd2, 6'h2A, 250));

    // WC above 8,186, next to the largest packet
    packet = long_for(1, 2'd3, 6'h2C, 8187);
    packet.ready_from = 32;
    driver[1].send(packet);
    driver[1].send(short_for(1, 2'd3, 6'h02, 1));
    driver[2].send(long_for(2, 2'd3, 6'h2C, 8186));

    // Missed end, far past the word count and the quota
    packet = long_for(3, 2'd1, 6'h2D, 100);
    while (packet.beats.size() < 2500) packet.beats.push_back(random.next());
    packet.ready_from = 27 + 32;
    packet.last_may_wait = 1'b1;
    driver[3].send(packet);
    driver[3].send(long_for(3, 2'd1, 6'h2D, 101));
    wait_quiet(40000);

    // Two-bit errors on the other links, a corrected header with an early
    // last, and a corrected header that turns out oversize
    packet = long_for(2, 2'd0, 6'h2A, 130);
    packet.beats[0][8] = ~packet.beats[0][8];
    packet.beats[0][30 - 6] = ~packet.beats[0][30 - 6];
    packet.ready_from = 32;
    driver[2].send(packet);
    packet = short_for(3, 2'd1, 6'h01, 3);
    packet.beats[0][20] = ~packet.beats[0][20];
    packet.beats[0][21] = ~packet.beats[0][21];
    driver[3].send(packet);
    packet = long_for(0, 2'd3, 6'h2E, 96);
    packet.beats[0][13] = ~packet.beats[0][13];
    packet.beats = packet.beats[0:10];
    driver[0].send(packet);
    packet = long_for(3, 2'd2, 6'h2F, 9000);
    packet.beats[0][2] = ~packet.beats[0][2];
    packet.ready_from = 32;
    driver[3].send(packet);
    for (int l = 0; l < 4; l++) driver[l].send(long_for(l, 2'd0, 6'h2A, 70 + l));
    wait_quiet(40000);

    // No port enabled
    set_entry(0, 0, 2, entry(0, 2'd2));
    set_entry(1, 0, 2, entry(0, 2'd2, 1, 6'h2A, 6'h00));
    set_entry(0, 3, 2, entry(0, 2'd2));
    set_entry(1, 3, 2, entry(0, 2'd0));
    for (int l = 0; l < 4; l += 3) begin
      for (int i = 0; i < 3; i++) begin
        packet = long_for(l, 2'd2, 6'h2A, 200 + i);
        packet.ready_from = 32;
        driver[l].send(packet);
        driver[l].send(short_for(l, 2'd2, 6'h00, i + 1));
        driver[l].send(long_for(l, 2'd1, 6'h2A, 20 + i));
      end
    end
    set_entry(0, 2, 1, entry(0, 2'd1));
    set_entry(1, 2, 1, entry(0, 2'd1));
    for (int i = 0; i < 40; i++) begin
      if (i % 2) begin
        driver[2].send(short_for(2, 2'd1, 6'h02, i + 1));
      end else begin
        packet = long_for(2, 2'd1, 6'h2A, 300 + i);
        packet.ready_from = 32;
        driver[2].send(packet);
      end
    end
    driver[2].send(long_for(2, 2'd0, 6'h2A, 64));
    wait_quiet(40000);
    restore_tables();
    check_registers();

    // Discards ending together on all links, with stored packets between
    ports_ready(READY_ALWAYS, READY_RANDOM, 80);
    for (int round = 0; round < 3; round++) begin
      pause_all();
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 4; i++) begin
          packet = long_for(l, 2'(i), 6'h2A, 4 * page_beats * (1 + (i + round) % 3) + 100);
          packet.beats = packet.beats[0:page_beats * (1 + (i + round) % 3) - 1 + 4 * round];
          driver[l].send(packet);
          if ((i + l) % 2) driver[l].send(long_for(l, 2'(i), 6'h2B, 4 * page_beats - 30));
        end
      end
      @(posedge clk_core);
      go_all();
      wait_quiet(40000);
    end
    fill_quota(1);
    check_registers();

    reg_write(ADDR_IRQ_ENABLE, 16'h3FFF);
    check_irq_pin();
    reg_write(ADDR_IRQ_STATUS, 16'h3FFF);
    check_irq_pin();
    reg_check(ADDR_IRQ_STATUS);
  endtask

  // --------------------------------------------------------------------------
  // short
  // --------------------------------------------------------------------------

  task automatic test_short();
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    for (int l = 0; l < 4; l++) begin
      for (int f = 0; f < 4; f++) begin
        driver[l].send(short_for(l, 2'(f), 6'h00, 16'h1234 + f));
        for (int n = 0; n < 4; n++) begin
          driver[l].send(short_for(l, 2'(f), 6'h02, 16'h2000 + n + 1));
          driver[l].send(long_for(l, 2'(f), 6'h2B, random.range(16, 56)));
          driver[l].send(short_for(l, 2'(f), 6'h03, 16'h2000 + n + 1));
        end
        driver[l].send(short_for(l, 2'(f), 6'h01, 16'h1234 + f));
      end
    end
    wait_quiet(40000);

    // Every short type, more than a quota of them in a row
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 80; i++) driver[l].send(short_for(l, 2'(i / 16), 6'(i % 16), 16'h3FFF - i));
    end
    wait_quiet(40000);

    receiver[0].set_mode(READY_PERIODIC, 100, 1, 1);
    receiver[1].set_mode(READY_RANDOM, 50);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 40; i++) driver[l].send(short_for(l, 2'd3, 6'(i % 4), 16'h0F0F + i));
    end
    wait_quiet(40000);
  endtask

  // --------------------------------------------------------------------------
  // credits
  // --------------------------------------------------------------------------

  task automatic credits_exhausted(string phase);
    for (int l = 0; l < 4; l++) begin
      if (driver[l].credit != 0 || driver[l].idle()) begin
        fail($sformatf("%t %s: link %0d holds %0d credits, idle %0b, expected none with work waiting",
                       $realtime, phase, l, driver[l].credit, driver[l].idle()));
      end
    end
  endtask

  task automatic test_credits();
    // Quota after a core reset, with the links idle
    wait_core(20);
    #(period_ns * 0.5) rst_core_n = 1'b0;
    wait_core(10);
    #(period_ns * 0.2) rst_core_n = 1'b1;
    wait_quota(200);
    check_reset_pulses(18, 19);
    wait_ring(4);

    // Exhaustion by stopped ports, two links presenting beats regardless
    ports_ready(READY_NEVER, READY_NEVER);
    driver[0].eager = 1'b1;
    driver[2].eager = 1'b1;
    for (int i = 0; i < 40; i++) driver[0].send(long_for(0, 2'd0, 6'h2A, 100));
    for (int i = 0; i < 12; i++) driver[1].send(long_for(1, 2'd0, 6'h2A, 790));
    for (int i = 0; i < 3; i++) driver[2].send(long_for(2, 2'd0, 6'h2A, 4000));
    driver[3].send(long_for(3, 2'd0, 6'h2A, 8186));
    driver[3].send(short_for(3, 2'd0, 6'h00, 1));
    wait_core(6000);
    credits_exhausted("exhaustion");
    ports_ready(READY_ALWAYS, READY_RANDOM, 70);
    wait_quiet(40000);
    driver[0].eager = 1'b0;
    driver[2].eager = 1'b0;

    // Split VCs so that every page has one reader, both ports released in
    // one cycle
    for (int l = 0; l < 4; l++) begin
      set_entry(0, l, 0, entry(1, 2'd0));
      set_entry(1, l, 0, entry(0, 2'd0));
      set_entry(0, l, 1, entry(0, 2'd1));
      set_entry(1, l, 1, entry(1, 2'd1));
    end
    ports_ready(READY_NEVER, READY_NEVER);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 40; i++) driver[l].send(long_for(l, 2'(i % 2), 6'h2A, 100));
    end
    wait_core(2000);
    credits_exhausted("split VCs");
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    wait_quiet(40000);

    // Split VCs with packets of several pages
    ports_ready(READY_RANDOM, READY_RANDOM, 80);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 16; i++) driver[l].send(long_for(l, 2'(i % 2), 6'h2A, 100 + 256 * (i % 5)));
    end
    wait_quiet(40000);
    restore_tables();
    for (int l = 0; l < 4; l++) begin
      $display("%t credits: link %0d received %0d pulses for %0d pages charged", $realtime, l,
               driver[l].pulses, driver[l].charged);
    end
  endtask

  // --------------------------------------------------------------------------
  // conflicts
  // --------------------------------------------------------------------------

  task automatic lockstep_batch(int wc);
    pause_all();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 6; i++) driver[l].send(long_for(l, 2'(i), 6'h2A, wc));
    end
    @(posedge clk_core);
    go_all();
  endtask

  task automatic test_conflicts();
    int sizes[6] = '{254, 250, 510, 502, 2, 6};

    // Page crossings and ends in the same cycle, both ports in step
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    for (int s = 0; s < 6; s++) begin
      lockstep_batch(sizes[s]);
      wait_quiet(20000);
    end

    receiver[1].set_mode(READY_PERIODIC, 100, 3, 1);
    lockstep_batch(254);
    wait_quiet(20000);

    // Shorts ending in the same cycle on every link
    pause_all();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 24; i++) driver[l].send(short_for(l, 2'd0, 6'h02, i + 1));
    end
    @(posedge clk_core);
    go_all();
    wait_quiet(20000);

    // Writers and readers spread over the banks
    ports_ready(READY_RANDOM, READY_RANDOM, 90);
    pause_all();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 8; i++) driver[l].send(long_for(l, 2'(l), 6'h2A, 250 + 8 * l + 16 * i));
    end
    @(posedge clk_core);
    go_all();
    wait_quiet(40000);

    port_b_latency();
  endtask

  // Cycles from the last beat of a packet on its link to its start beat on
  // the port, with nothing else queued for that port
  task automatic packet_latency(int link, int port, int wc, output longint latency);
    longint previous;
    int waited;
    previous = port_start_cycle[port];
    driver[link].send(long_for(link, 2'd0, 6'h2A, wc));
    waited = 0;
    while (port_start_cycle[port] == previous) begin
      @(posedge clk_core);
      if (++waited > 2000) begin
        fail($sformatf("%t port %s: packet of link %0d not started after %0d cycles", $realtime,
                       receiver[port].name(), link, waited));
        latency = 0;
        return;
      end
    end
    latency = port_start_cycle[port] - link_end_cycle[link];
    wait_core(2 * wc / 8 + 20);
  endtask

  // Port A reading other links' pages may hold each write of a port B packet
  // for one cycle at its bank and its first read for one turn, so the
  // latency to port B grows by two cycles at most. The packets end in every
  // bank in turn.
  task automatic port_b_latency();
    longint quiet[8];
    longint busy;

    for (int l = 0; l < 4; l++) set_entry(l == 1 ? 0 : 1, l, 0, entry(0, 2'd0));
    set_pace(0, 16'hFFFF);
    set_pace(1, 16'hFFFF);
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    foreach (quiet[i]) packet_latency(1, 1, 8 * (9 + i) - 6, quiet[i]);

    // Three quotas stored for port A, then read while link 1 sends again
    receiver[0].set_mode(READY_NEVER);
    for (int l = 0; l < 4; l++) begin
      if (l != 1) for (int i = 0; i < 2; i++) driver[l].send(long_for(l, 2'd0, 6'h2A, 4000));
    end
    wait_drivers_idle(20000);
    wait_core(50);
    receiver[0].set_mode(READY_ALWAYS);
    wait_core(30);
    foreach (quiet[i]) begin
      packet_latency(1, 1, 8 * (9 + i) - 6, busy);
      if (!receiver[0].busy()) begin
        fail($sformatf("%t port A idle before the latency was measured", $realtime));
      end
      $display("%t conflicts: port B latency %0d cycles alone, %0d beside port A, WC %0d", $realtime,
               quiet[i], busy, 8 * (9 + i) - 6);
      if (busy > quiet[i] + 2) begin
        fail($sformatf("%t port B: packet of WC %0d started %0d cycles after its last beat beside port A traffic, %0d alone",
                       $realtime, 8 * (9 + i) - 6, busy, quiet[i]));
      end
    end
    wait_quiet(40000);
    restore_tables();
    set_pace(0, PORT_PACE_RESET);
    set_pace(1, PORT_PACE_RESET);
  endtask

  // --------------------------------------------------------------------------
  // port_rate
  // --------------------------------------------------------------------------

  // Prints the rate of each packet timed since the last call and checks
  // that every packet was timed.
  task automatic report_rates(string phase, int expected_a, int expected_b);
    int expected[2] = '{expected_a, expected_b};
    for (int p = 0; p < 2; p++) begin
      foreach (receiver[p].rates[i]) begin
        packet_rate_t rate;
        rate = receiver[p].rates[i];
        $display("%t port_rate: %s, port %s packet %0d at PACE 0x%04h: %0d words in %0d cycles from its 16th beat, %0.3f words a cycle, at most %0.2f words behind",
                 $realtime, phase, receiver[p].name(), rate.packet, receiver[p].floor_pace, rate.beats, rate.cycles,
                 real'(rate.beats) / real'(rate.cycles), real'(rate.lag) / 65536.0);
      end
      if (receiver[p].rates.size() != expected[p]) begin
        fail($sformatf("%t %s: port %s timed %0d packets, expected %0d", $realtime, phase, receiver[p].name(),
                       receiver[p].rates.size(), expected[p]));
      end
      receiver[p].rates.delete();
    end
  endtask

  task automatic floor_on(bit [15:0] pace_a, bit [15:0] pace_b);
    receiver[0].floor_pace = pace_a;
    receiver[1].floor_pace = pace_b;
    receiver[0].packets_timed = 0;
    receiver[1].packets_timed = 0;
  endtask

  // Each port must keep its own pace whatever the other port reads. Every
  // packet is the largest, 1,024 words at four lanes, so a packet holds the
  // whole quota of its link and the next one is written as the slower port
  // frees pages.
  task automatic test_port_rate();
    ports_ready(READY_ALWAYS, READY_ALWAYS);

    // Both ports on the same packets, port A at half rate
    set_pace(0, 16'h8000);
    floor_on(16'h8000, PORT_PACE_RESET);
    for (int i = 0; i < 2; i++) driver[0].send(long_for(0, 2'd0, 6'h2B, 8186));
    wait_quiet(40000);
    report_rates("same packets", 2, 2);

    // Port A on link 0, port B on links 1 to 3
    floor_on(0, 0);
    for (int l = 0; l < 4; l++) begin
      for (int v = 0; v < 4; v++) set_entry(l == 0 ? 1 : 0, l, v, entry(0, 2'(v)));
    end
    set_pace(0, 16'h8B23);
    floor_on(16'h8B23, PORT_PACE_RESET);
    pause_all();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 2; i++) driver[l].send(long_for(l, 2'd0, 6'h2B, 8186));
    end
    @(posedge clk_core);
    go_all();
    wait_quiet(40000);
    report_rates("separate links", 2, 6);

    floor_on(0, 0);
    restore_tables();
    set_pace(0, PORT_PACE_RESET);
  endtask

  // --------------------------------------------------------------------------
  // core_reset
  // --------------------------------------------------------------------------

  task automatic ring_expect_error(bit write, bit [9:0] address);
    bit [15:0] data;
    bit error;
    bit taken;
    ring_access(write, address, 16'h00FF, data, error, taken);
    if (!taken || !error) begin
      fail($sformatf("%t ring: access to 0x%03h in core reset answered error %0b", $realtime,
                     address, error));
    end
  endtask

  task automatic background_traffic(int count, int max_wc);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < count; i++) begin
        if (random.percent(20)) driver[l].send(short_for(l, 2'd0, 6'(random.range(0, 15)), i + 1));
        else driver[l].send(long_for(l, 2'd0, 6'(random.range(16, 63)), random.range(0, max_wc)));
      end
    end
  endtask

  task automatic drop_stimulus();
    for (int l = 0; l < 4; l++) driver[l].queue.delete();
  endtask

  task automatic test_core_reset();
    int waited;
    ring_request request;
    link_packet packet;

    // Link 0 out of credit, link 1 at half, links 2 and 3 busy on port B
    for (int l = 2; l < 4; l++) set_entry(0, l, 1, entry(0, 2'd1));
    ports_ready(READY_NEVER, READY_ALWAYS);
    packet = short_for(0, 2'd0, 6'h00, 1);
    packet.beats[0][4] = ~packet.beats[0][4];
    packet.beats[0][12] = ~packet.beats[0][12];
    driver[0].send(packet);
    for (int i = 0; i < 40; i++) driver[0].send(long_for(0, 2'd0, 6'h2A, 100));
    for (int i = 0; i < quota / 2; i++) driver[1].send(long_for(1, 2'd0, 6'h2A, 100));
    for (int l = 2; l < 4; l++) begin
      for (int i = 0; i < 40; i++) driver[l].send(long_for(l, 2'd1, 6'h2A, 1000 + i));
    end
    waited = 0;
    while (driver[0].credit != 0 || driver[1].credit != quota / 2 || !driver[1].idle()
           || !driver[2].in_packet() || !receiver[1].busy()) begin
      @(posedge clk_core);
      if (++waited > 5000) begin
        fail($sformatf("%t core reset: credits %0d and %0d before the reset", $realtime,
                       driver[0].credit, driver[1].credit));
        break;
      end
    end

    // Reset in mid-traffic, with accesses after three ring cycles of it
    reg_write(ADDR_IRQ_ENABLE, 16'h0001);
    check_irq_pin();
    #(period_ns * 0.37) rst_core_n = 1'b0;
    drop_stimulus();
    wait_ring(3);
    if (ring_irq !== 1'b0) fail($sformatf("%t ring_irq still high three ring cycles into core reset", $realtime));
    ring_expect_error(1'b0, ADDR_ID);
    ring_expect_error(1'b1, ADDR_IRQ_ENABLE);

    // Release between the header and the data word of a read, so that the
    // data word is taken at the first ring edge after the release, and one
    // decoder that leaves its own reset 12 cycles late
    @(negedge clk_ring);
    request = ring.push(ring_agent::request_frame(1'b0, NODE_ID, ADDR_ID, 16'h0000));
    @(posedge clk_ring);
    @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.3) rst_core_n = 1'b1;
    driver[3].reset_hold = 12;
    wait_request(request, 400);
    if (request.lost || !request.response.header[13] || request.response.data != 0) begin
      fail($sformatf("%t ring: read taken at the first ring edge after core reset answered error %0b data 0x%04h",
                     $realtime, request.response.header[13], request.response.data));
    end

    // A header in the three ring cycles after the release fails or is
    // executed on the reset values
    request = ring.push(ring_agent::request_frame(1'b0, NODE_ID, ADDR_PORT_BASE[0] + PORT_PACE, 16'h0000));
    wait_request(request, 400);
    if (request.lost || (request.response.header[13] ? request.response.data != 0
                                                     : request.response.data != PORT_PACE_RESET)) begin
      fail($sformatf("%t ring: read soon after core reset answered error %0b data 0x%04h",
                     $realtime, request.response.header[13], request.response.data));
    end
    wait_quota(300);
    check_reset_pulses(18, 19);
    check_registers();

    // Traffic resumed
    ports_ready(READY_ALWAYS, READY_RANDOM, 80);
    background_traffic(12, 600);
    wait_quiet(40000);
    check_registers();

    // A core reset shorter than a ring cycle while an access waits
    reg_write(ADDR_IRQ_ENABLE, 16'h0F00);
    background_traffic(8, 300);
    request = ring.push(ring_agent::request_frame(1'b1, NODE_ID, ADDR_IRQ_ENABLE, 16'h00FF));
    while (ring.awaiting.size() == 0 && !request.done) @(posedge clk_ring);
    wait_ring(1);
    #(period_ns * 0.3) rst_core_n = 1'b0;
    #(period_ns * 1.5) rst_core_n = 1'b1;
    drop_stimulus();
    wait_request(request, 400);
    if (!request.done || request.lost) begin
      fail($sformatf("%t ring: no response after a short core reset", $realtime));
    end else if (!request.response.header[13] && request.response.data != 16'h00FF) begin
      fail($sformatf("%t ring: write across a short core reset echoed 0x%04h", $realtime,
                     request.response.data));
    end
    wait_ring(4);
    wait_quota(300);
    check_registers();

    // A core reset just after the request line rises, before the core can
    // see it, so the access must end with an error
    request = ring.push(ring_agent::request_frame(1'b1, NODE_ID, ADDR_IRQ_ENABLE, 16'h0033));
    waited = 0;
    while (waited < 2) begin
      @(posedge clk_ring);
      if (ring_in_valid && ring_in_ready) waited++;
    end
    @(posedge clk_ring);
    #3.0 rst_core_n = 1'b0;
    #(period_ns * 1.5) rst_core_n = 1'b1;
    drop_stimulus();
    wait_request(request, 400);
    if (!request.done || request.lost || !request.response.header[13] || request.response.data != 0) begin
      fail($sformatf("%t ring: write met by a core reset as its request rose answered error %0b data 0x%04h",
                     $realtime, request.response.header[13], request.response.data));
    end
    wait_ring(4);
    wait_quota(300);
    check_registers();

    // Pages shared by both ports at a core reset, then reused with one reader
    ports_ready(READY_NEVER, READY_NEVER);
    background_traffic(6, 300);
    wait_core(1500);
    #(period_ns * 0.45) rst_core_n = 1'b0;
    drop_stimulus();
    wait_core(5);
    #(period_ns * 0.3) rst_core_n = 1'b1;
    wait_quota(300);
    wait_ring(4);
    for (int l = 0; l < 4; l++) set_entry(l % 2, l, 0, entry(0, 2'd0));
    ports_ready(READY_ALWAYS, READY_RANDOM, 70);
    background_traffic(10, 500);
    wait_quiet(40000);
    restore_tables();

    // With test_mode the reset pin reaches the core directly
    test_mode = 1'b1;
    wait_core(2);
    #(period_ns * 0.4) rst_core_n = 1'b0;
    wait_core(4);
    #(period_ns * 0.4) rst_core_n = 1'b1;
    wait_quota(300);
    test_mode = 1'b0;
    wait_ring(4);
    check_registers();
    background_traffic(8, 400);
  endtask

  // --------------------------------------------------------------------------
  // reset_write
  // --------------------------------------------------------------------------

  // Outcomes of the writes of one sweep
  typedef struct {
    int refused;
    int executed;
    int cleared;
    int promised;
  } write_outcomes_t;

  // One write met by a core reset that falls offset ns after the ring edge
  // that takes the write's data word. The request is pushed at a falling
  // ring edge, so its header is taken at the second rising edge after it
  // and its data word at the third.
  task automatic reset_write_point(bit [9:0] address, bit [15:0] value, bit [15:0] reset_value, real offset,
                                   real width, ref write_outcomes_t outcomes);
    localparam int LEAD = 5;
    localparam int DATA_EDGE = LEAD + 3;
    int edge_index;
    real fraction;
    longint base;
    bit promised;
    bit before_access;
    bit error;
    bit [15:0] echo;
    bit [15:0] value_read;
    ring_request request;
    string point;

    edge_index = int'($floor(offset / RING_PERIOD_NS));
    fraction = offset - edge_index * RING_PERIOD_NS;
    point = $sformatf("write of 0x%04h to 0x%03h with rst_core_n low for %0.1f ns from %0.2f ns after its data word",
                      value, address, width, offset);
    if (DATA_EDGE + edge_index < 1) begin
      fail($sformatf("reset_write: %s falls before the first ring edge of its point", point));
      return;
    end

    // A header taken three ring cycles or more after the release must be
    // executed. A reset that falls no later than a core cycle after the
    // request line rises comes before the core can act on the write.
    promised = -offset - width - RING_PERIOD_NS >= 3.0 * RING_PERIOD_NS;
    before_access = offset <= RING_PERIOD_NS + period_ns;

    @(negedge clk_ring);
    base = ring.cycle;
    fork
      begin
        wait_ring(LEAD);
        @(negedge clk_ring);
        request = ring.push(ring_agent::request_frame(1'b1, NODE_ID, address, value));
      end
      begin
        wait_ring(DATA_EDGE + edge_index);
        #(fraction) rst_core_n = 1'b0;
        #(width) rst_core_n = 1'b1;
      end
    join
    wait_core(2);
    wait_request(request, 400);
    if (!request.done || request.lost) return;
    if (request.taken_cycle != base + DATA_EDGE) begin
      fail($sformatf("%t reset_write: data word taken at ring edge %0d, placed for %0d", $realtime,
                     request.taken_cycle - base, DATA_EDGE));
    end
    error = request.response.header[13];
    echo = request.response.data;

    // The read comes once the quota is back, well after the release
    wait_quota(300);
    wait_ring(3);
    reg_read(address, value_read);

    if (error) begin
      outcomes.refused++;
      if (echo != 16'h0000 || value_read != reset_value) begin
        fail($sformatf("%t reset_write: %s answered error 1 data 0x%04h, register reads 0x%04h, reset value 0x%04h",
                       $realtime, point, echo, value_read, reset_value));
      end
    end else if (echo != value) begin
      fail($sformatf("%t reset_write: %s echoed 0x%04h", $realtime, point, echo));
    end else if (value_read == value) begin
      outcomes.executed++;
    end else if (value_read == reset_value && !before_access) begin
      outcomes.cleared++;
    end else begin
      fail($sformatf("%t reset_write: %s answered error 0, register reads 0x%04h", $realtime, point,
                     value_read));
    end
    if (promised) begin
      outcomes.promised++;
      if (error || value_read != value) begin
        fail($sformatf("%t reset_write: %s not executed, its header taken %0.2f ns after rst_core_n rose",
                       $realtime, point, -offset - width - RING_PERIOD_NS));
      end
    end
    if (value_read == value) model.write(address, value);
  endtask

  // Short core resets swept in steps finer than a core cycle, from well
  // before the header to four ring cycles after the data word, against a
  // remap entry and a setting. Each write must fail without effect or be
  // executed.
  // The offsets end in a quarter nanosecond so that no fall lands on a ring
  // edge.
  task automatic test_reset_write();
    localparam real FIRST_NS = -219.75;
    localparam real LAST_NS = 160.0;
    localparam real STEP_NS = 2.0;
    string names[2] = '{"REMAP_A[1][1]", "PORT_B_PACE"};
    bit [9:0] addresses[2] = '{ADDR_REMAP_BASE[0] + 10'd5, ADDR_PORT_BASE[1] + PORT_PACE};
    bit [15:0] values[2] = '{16'hC000, 16'h4D2C};
    bit [15:0] reset_values[2] = '{16'h0003, PORT_PACE_RESET};
    real widths[2] = '{0.8 * period_ns, 2.0 * period_ns};

    // The 760 writes take about 1.1 ms, 153,000 cycles at 135 MHz
    cycle_limit = cycle + 200000;
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    foreach (widths[w]) begin
      foreach (addresses[r]) begin
        write_outcomes_t outcomes;
        outcomes = '{0, 0, 0, 0};
        for (real offset = FIRST_NS; offset <= LAST_NS; offset += STEP_NS) begin
          reset_write_point(addresses[r], values[r], reset_values[r], offset, widths[w], outcomes);
        end
        $display("%t reset_write: %s, rst_core_n low for %0.2f ns: %0d refused, %0d executed (%0d with the header three ring cycles after the release), %0d answered before the reset",
                 $realtime, names[r], widths[w], outcomes.refused, outcomes.executed, outcomes.promised,
                 outcomes.cleared);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // ring_reset
  // --------------------------------------------------------------------------

  task automatic ring_reset_pulse(int cycles);
    @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.41) rst_ring_n = 1'b0;
    wait_ring(cycles);
    #(RING_PERIOD_NS * 0.23) rst_ring_n = 1'b1;
  endtask

  task automatic test_ring_reset();
    bit [15:0] data;
    bit [15:0] old_value;
    longint released;
    ring_request request;

    ports_ready(READY_ALWAYS, READY_RANDOM, 85);
    for (int l = 0; l < 4; l++) driver[l].idle_percent = 30;
    background_traffic(60, 400);
    wait_core(500);

    // After one access, with the next one waiting in the first ring cycle
    reg_write(ADDR_IRQ_ENABLE, 16'h0101);
    @(posedge clk_ring);
    #(RING_PERIOD_NS * 0.41) rst_ring_n = 1'b0;
    wait_ring(4);
    request = ring.push(ring_agent::request_frame(1'b0, NODE_ID, ADDR_IRQ_ENABLE, 16'h0000));
    #(RING_PERIOD_NS * 0.23) rst_ring_n = 1'b1;
    released = ring.cycle;
    wait_request(request, 400);
    if (request.lost || request.response.header[13] || request.response.data != 16'h0101) begin
      fail($sformatf("%t ring: first access after ring reset answered error %0b data 0x%04h",
                     $realtime, request.response.header[13], request.response.data));
    end
    if (request.taken_cycle - released > 8) begin
      fail($sformatf("%t ring: request held %0d ring cycles after ring reset", $realtime,
                     request.taken_cycle - released));
    end

    // After two accesses, with no access replayed
    set_entry(0, 3, 3, entry(1, 2'd2));
    reg_check(ADDR_IRQ_ENABLE);
    ring_reset_pulse(6);
    wait_ring(40);
    reg_check(ADDR_REMAP_BASE[0] + 10'd15);
    reg_check(ADDR_IRQ_ENABLE);

    // During a write
    request = ring.push(ring_agent::request_frame(1'b1, NODE_ID, ADDR_IRQ_ENABLE, 16'h0F0F));
    while (ring.awaiting.size() == 0) @(posedge clk_ring);
    ring_reset_pulse(3);
    if (!request.lost) fail($sformatf("%t ring: write in flight survived a ring reset", $realtime));
    old_value = model.irq_enable;
    reg_read(ADDR_IRQ_ENABLE, data);
    if (data != old_value && data != 16'h0F0F) begin
      fail($sformatf("%t ring: IRQ_ENABLE reads 0x%04h after a lost write, expected 0x%04h or 0x0F0F",
                     $realtime, data, old_value));
    end
    model.irq_enable = data;
    wait_ring(40);
    reg_check(ADDR_IRQ_ENABLE);
    reg_write(ADDR_IRQ_ENABLE, 16'h0000);
    wait_ring(40);
    reg_check(ADDR_IRQ_ENABLE);

    // With test_mode the reset pin reaches the ring node directly
    test_mode = 1'b1;
    ring_reset_pulse(2);
    reg_check(ADDR_ID);
    test_mode = 1'b0;
    wait_ring(4);
    restore_tables();
    reg_check(ADDR_ID);
    wait_drivers_idle(60000);
    for (int l = 0; l < 4; l++) driver[l].idle_percent = 0;
  endtask

  // --------------------------------------------------------------------------
  // ring
  // --------------------------------------------------------------------------

  task automatic test_ring();
    bit [9:0] unmapped[14] = '{10'h003, 10'h00F, 10'h014, 10'h01F, 10'h024, 10'h030, 10'h03F,
                               10'h060, 10'h07F, 10'h090, 10'h0FF, 10'h100, 10'h200, 10'h3FF};
    bit [15:0] data;
    bit error;
    bit taken;
    bit [15:0] low_mark;
    bit [15:0] high_mark;
    ring_request request[$];
    link_packet packet;

    check_registers();
    ring.gap_percent = 30;

    // Every register written and read
    reg_write(ADDR_IRQ_ENABLE, 16'hFFFF);
    reg_check(ADDR_IRQ_ENABLE);
    reg_write(ADDR_IRQ_ENABLE, 16'h1555);
    reg_check(ADDR_IRQ_ENABLE);
    for (int p = 0; p < 2; p++) begin
      for (int code = 0; code < 4; code++) begin
        set_lanes(p, code | 16'hFFF8);
        reg_check(ADDR_PORT_BASE[p] + PORT_CTRL);
      end
      set_pace(p, 16'h1234 << p);
      reg_check(ADDR_PORT_BASE[p] + PORT_PACE);
      set_pace(p, 16'hFFFF);
      reg_check(ADDR_PORT_BASE[p] + PORT_PACE);
      set_pace(p, PORT_PACE_RESET);
      set_lanes(p, 2);
    end
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 16; i++) reg_write(ADDR_REMAP_BASE[p] + 10'(i), 16'hA5C3 ^ 16'(i * 16'h1111 + p));
    end
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 16; i++) reg_check(ADDR_REMAP_BASE[p] + 10'(i));
    end
    restore_tables();
    reg_write(ADDR_ID, 16'h1234);
    reg_check(ADDR_ID);

    // Unmapped addresses
    foreach (unmapped[i]) begin
      ring_access(1'b0, unmapped[i], 16'h0000, data, error, taken);
      if (!error || data != 0) begin
        fail($sformatf("%t ring: read of unmapped 0x%03h answered error %0b data 0x%04h", $realtime,
                       unmapped[i], error, data));
      end
      ring_access(1'b1, unmapped[i], 16'hFFFF, data, error, taken);
      if (!error || data != 0) begin
        fail($sformatf("%t ring: write of unmapped 0x%03h answered error %0b data 0x%04h", $realtime,
                       unmapped[i], error, data));
      end
    end
    check_registers();

    // Counters and their write-clears
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 5; i++) driver[l].send(long_for(l, 2'(i), 6'h2A, 30 + i));
    end
    packet = long_for(1, 2'd0, 6'h2A, 40);
    packet.beats[0][5] = ~packet.beats[0][5];
    packet.beats[0][6] = ~packet.beats[0][6];
    driver[1].send(packet);
    packet = long_for(2, 2'd0, 6'h2A, 41);
    packet.beats[0][9] = ~packet.beats[0][9];
    driver[2].send(packet);
    packet = long_for(3, 2'd0, 6'h2A, 42);
    packet.beats = packet.beats[0:5];
    driver[3].send(packet);
    wait_quiet(20000);
    check_registers();
    for (int i = 0; i < 16; i++) begin
      reg_write(ADDR_LINK_BASE + 10'(i), 16'(random.next()));
      reg_check(ADDR_LINK_BASE + 10'(i));
    end
    for (int p = 0; p < 2; p++) begin
      reg_write(ADDR_PORT_BASE[p] + PORT_PACKETS, 16'h0001);
      reg_check(ADDR_PORT_BASE[p] + PORT_PACKETS);
    end

    // A counter cleared while it counts keeps only events after the clear,
    // and an IRQ bit cleared while its events arrive is set again
    for (int i = 0; i < 150; i++) begin
      driver[0].send(short_for(0, 2'd0, 6'h02, i + 1));
      packet = long_for(2, 2'd0, 6'h2A, 40);
      packet.beats = packet.beats[0:5];
      driver[2].send(packet);
    end
    for (int l = 0; l < 4; l += 2) driver[l].idle_percent = 80;
    wait_core(300);
    low_mark = model.link_counter[0][LINK_PACKETS];
    wait_core(210);
    ring_access(1'b1, ADDR_LINK_BASE + LINK_PACKETS, 16'h0000, data, error, taken);
    high_mark = model.link_counter[0][LINK_PACKETS];
    if (!taken || error) fail($sformatf("%t ring: clear of LINK_0_PACKETS answered error %0b", $realtime, error));
    model.write(ADDR_LINK_BASE + LINK_PACKETS, 16'h0000);
    reg_write(ADDR_IRQ_STATUS, 16'h0040);
    wait_quiet(60000);
    for (int l = 0; l < 4; l++) driver[l].idle_percent = 0;
    reg_read(ADDR_LINK_BASE + LINK_PACKETS, data);
    if (data < model.link_counter[0][LINK_PACKETS]
        || data > model.link_counter[0][LINK_PACKETS] + (high_mark - low_mark)) begin
      fail($sformatf("%t ring: LINK_0_PACKETS reads %0d after a clear in mid-count, expected %0d to %0d",
                     $realtime, data, model.link_counter[0][LINK_PACKETS],
                     model.link_counter[0][LINK_PACKETS] + (high_mark - low_mark)));
    end
    model.link_counter[0][LINK_PACKETS] = data;
    reg_check(ADDR_IRQ_STATUS);

    // RW1C and ring_irq
    reg_write(ADDR_IRQ_ENABLE, 16'h0000);
    check_irq_pin();
    reg_write(ADDR_IRQ_STATUS, 16'h0000);
    reg_check(ADDR_IRQ_STATUS);
    reg_write(ADDR_IRQ_ENABLE, 16'h0002);
    check_irq_pin();
    reg_write(ADDR_IRQ_STATUS, 16'h0002);
    reg_check(ADDR_IRQ_STATUS);
    check_irq_pin();
    reg_write(ADDR_IRQ_ENABLE, 16'h0040);
    check_irq_pin();
    reg_write(ADDR_IRQ_STATUS, 16'hFFFF);
    check_irq_pin();
    reg_check(ADDR_IRQ_STATUS);

    // The error bit and the data word of a read request are ignored
    request.push_back(ring.push(ring_frame_t'{{1'b0, 1'b0, 1'b1, NODE_ID, ADDR_ID}, 16'h7777}));
    wait_request(request[0], 400);
    if (request[0].response.header[13] || request[0].response.data != ID_VALUE) begin
      fail($sformatf("%t ring: read with the error bit set answered error %0b data 0x%04h", $realtime,
                     request[0].response.header[13], request[0].response.data));
    end
    request.delete();

    // Frames for other nodes, and responses, pass unchanged
    for (int node = 0; node < 8; node++) begin
      if (node != NODE_ID) begin
        void'(ring.push(ring_agent::request_frame(node[0], 3'(node), 10'(node * 37), 16'(node * 4099))));
      end
      void'(ring.push(ring_frame_t'{{1'b1, node[1], node[2], 3'(node), 10'h3A0 + 10'(node)}, 16'hBEEF ^ 16'(node)}));
    end
    while (!ring.idle()) @(posedge clk_ring);

    // A response and forwarded frames meeting at ring_out
    ring.mode = READY_NEVER;
    void'(ring.push(ring_agent::request_frame(1'b0, 3'd2, 10'h011, 16'h5555)));
    request.push_back(ring.push(ring_agent::request_frame(1'b0, NODE_ID, ADDR_ID, 16'h0000)));
    void'(ring.push(ring_agent::request_frame(1'b1, 3'd6, 10'h022, 16'hAAAA)));
    request.push_back(ring.push(ring_agent::request_frame(1'b0, NODE_ID, ADDR_PORT_BASE[1] + PORT_PACE,
                                                         16'h0000)));
    void'(ring.push(ring_agent::request_frame(1'b0, 3'd7, 10'h033, 16'h1234)));
    wait_ring(40);
    ring.mode = READY_ALWAYS;
    while (!ring.idle()) @(posedge clk_ring);
    if (request[0].response.data != ID_VALUE || request[1].response.data != PORT_PACE_RESET) begin
      fail($sformatf("%t ring: responses 0x%04h 0x%04h behind forwarded frames", $realtime,
                     request[0].response.data, request[1].response.data));
    end

    // ring_out_ready stalls
    ring.mode = READY_RANDOM;
    ring.percent = 40;
    for (int i = 0; i < 16; i++) begin
      if (i % 3 == 0) void'(ring.push(ring_agent::request_frame(1'b1, 3'd4, 10'(i), 16'(i * 7))));
      reg_check(i % 2 ? ADDR_ID : ADDR_REMAP_BASE[0] + 10'(i));
    end
    while (!ring.idle()) @(posedge clk_ring);
    ring.mode = READY_ALWAYS;
    ring.gap_percent = 0;
  endtask

  // --------------------------------------------------------------------------
  // flush
  // --------------------------------------------------------------------------

  task automatic flush_port_b();
    receiver[1].relaxed = 1'b1;
    reg_write(ADDR_PORT_BASE[1] + PORT_CTRL, 16'h0006);
    receiver[1].abandon();
    check_flush_idle[1] = 1'b1;
  endtask

  task automatic unflush_port_b();
    check_flush_idle[1] = 1'b0;
    reg_write(ADDR_PORT_BASE[1] + PORT_CTRL, 16'h0002);
    receiver[1].relaxed = 1'b0;
  endtask

  task automatic wait_port_a_drained(int limit);
    int waited;
    waited = 0;
    while (model.queued(0) != 0) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%t port A: %0d stored packets not sent while port B is stopped", $realtime,
                       model.queued(0)));
        return;
      end
    end
  endtask

  task automatic wait_port_drained(int port, int limit);
    int waited;
    waited = 0;
    while (model.queued(port) != 0 || receiver[port].busy()) begin
      @(posedge clk_core);
      if (++waited > limit) begin
        fail($sformatf("%t port %s: %0d stored packets not sent", $realtime, receiver[port].name(),
                       model.queued(port)));
        return;
      end
    end
  endtask

  // Flush set and cleared by two writes in a row
  task automatic short_flush(int port);
    receiver[port].relaxed = 1'b1;
    reg_write(ADDR_PORT_BASE[port] + PORT_CTRL, 16'h0006);
    receiver[port].abandon();
    reg_write(ADDR_PORT_BASE[port] + PORT_CTRL, 16'h0002);
    receiver[port].relaxed = 1'b0;
  endtask

  task automatic test_flush();
    int waited;

    // Port B stopped in mid-packet until every link runs out of credit
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 40; i++) driver[l].send(long_for(l, 2'(i), 6'h2A, random.range(100, 400)));
    end
    while (!receiver[1].busy()) @(posedge clk_core);
    wait_core(3);
    receiver[1].set_mode(READY_NEVER);
    waited = 0;
    while (driver[0].credit != 0 || driver[1].credit != 0 || driver[2].credit != 0
           || driver[3].credit != 0) begin
      @(posedge clk_core);
      if (++waited > 20000) break;
    end
    wait_port_a_drained(20000);
    wait_core(500);
    credits_exhausted("port B stopped");

    // Flush set, port B silent while the links drain through port A
    flush_port_b();
    receiver[1].set_mode(READY_RANDOM, 50);
    wait_drivers_idle(60000);
    wait_port_a_drained(20000);
    wait_core(300);
    check_quota();
    reg_check(ADDR_PORT_BASE[1] + PORT_PACKETS);
    reg_check(ADDR_PORT_BASE[0] + PORT_PACKETS);

    // Flush cleared, port B back in use
    unflush_port_b();
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 10; i++) driver[l].send(long_for(l, 2'(i), 6'h2A, random.range(0, 300)));
    end
    wait_quiet(40000);

    // Flush in mid-packet with port B running
    receiver[1].set_mode(READY_ALWAYS);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 6; i++) driver[l].send(long_for(l, 2'd0, 6'h2A, 1500));
    end
    while (!receiver[1].busy()) @(posedge clk_core);
    flush_port_b();
    wait_drivers_idle(60000);
    wait_port_a_drained(20000);
    wait_core(300);
    check_quota();
    unflush_port_b();

    // Short flushes with packets queued, on each port in turn
    for (int p = 0; p < 2; p++) begin
      receiver[p].set_mode(READY_NEVER);
      receiver[1 - p].set_mode(READY_ALWAYS);
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 3; i++) driver[l].send(long_for(l, 2'(i), 6'h2A, random.range(0, 900)));
      end
      wait_drivers_idle(20000);
      wait_core(300);
      receiver[p].relaxed = 1'b1;
      reg_write(ADDR_PORT_BASE[p] + PORT_CTRL, 16'h0006);
      receiver[p].abandon();
      reg_write(ADDR_PORT_BASE[p] + PORT_CTRL, 16'h0002);
      receiver[p].relaxed = 1'b0;
      receiver[p].set_mode(READY_RANDOM, 70);
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 4; i++) driver[l].send(long_for(l, 2'(i), 6'h2A, random.range(0, 300)));
      end
      wait_quiet(40000);
    end

    // Short flushes that clear while descriptors of every link are still
    // queued, then traffic on the same port
    for (int p = 0; p < 2; p++) begin
      receiver[p].set_mode(READY_NEVER);
      receiver[1 - p].set_mode(READY_ALWAYS);
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < quota; i++) driver[l].send(short_for(l, 2'(i), 6'h02, i + 1));
      end
      wait_drivers_idle(20000);
      wait_port_drained(1 - p, 20000);
      wait_core(100);
      short_flush(p);
      receiver[p].set_mode(READY_RANDOM, 70);
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 6; i++) begin
          if (i % 2) driver[l].send(short_for(l, 2'(i), 6'h03, 16'h0200 + i));
          else driver[l].send(long_for(l, 2'(i), 6'h2A, random.range(0, 600)));
        end
      end
      wait_quiet(40000);
    end

    // Short flushes with reads in flight on a running port
    for (int p = 0; p < 2; p++) begin
      ports_ready(READY_ALWAYS, READY_ALWAYS);
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 2; i++) driver[l].send(long_for(l, 2'(i), 6'h2A, random.range(1200, 1600)));
      end
      wait_drivers_idle(20000);
      while (!receiver[p].busy()) @(posedge clk_core);
      short_flush(p);
      for (int l = 0; l < 4; l++) begin
        for (int i = 0; i < 3; i++) driver[l].send(long_for(l, 2'(i), 6'h2A, random.range(0, 900)));
      end
      wait_quiet(40000);
    end
    fill_quota(0);
  endtask

  // --------------------------------------------------------------------------
  // alloc
  // --------------------------------------------------------------------------

  task automatic random_batch(int count, int short_percent, int max_wc);
    for (int l = 0; l < 4; l++) begin
      driver[l].idle_percent = random.range(0, 10);
      for (int i = 0; i < count; i++) begin
        if (random.percent(short_percent)) begin
          driver[l].send(short_for(l, 2'(random.range(0, 3)), 6'(random.range(0, 15)), i + 1));
        end else begin
          driver[l].send(long_for(l, 2'(random.range(0, 3)), 6'(random.range(16, 63)),
                                  random.range(0, max_wc)));
        end
      end
    end
  endtask

  // Packets that fill each quota exactly, with the ports stopped. All the
  // buffer's pages are then held at once and every beat must be taken, which
  // fails if any page has leaked.
  task automatic fill_quota(int round);
    int sizes[$];
    int total;
    total = 0;
    while (total < quota) begin
      sizes.push_back(round ? 1 + (sizes.size() * 2) % 3 : 1);
      if (total + sizes[$] > quota) sizes[$] = quota - total;
      total += sizes[$];
    end
    ports_ready(READY_NEVER, READY_NEVER);
    for (int l = 0; l < 4; l++) begin
      driver[l].idle_percent = 0;
      foreach (sizes[i]) begin
        driver[l].send(long_for(l, 2'(i + l), 6'h2A, 4 * (sizes[i] * page_beats - 1) - 2));
      end
    end
    wait_drivers_idle(6000);
    wait_core(100);
    for (int l = 0; l < 4; l++) begin
      if (driver[l].credit != 0) begin
        fail($sformatf("%t link %0d: %0d credits left with its quota in use", $realtime, l,
                       driver[l].credit));
      end
    end
    ports_ready(READY_RANDOM, READY_ALWAYS, 60);
    wait_quiet(60000);
  endtask

  task automatic test_alloc();
    // Long runs of grants
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    random_batch(100, 70, 600);
    wait_quiet(60000);
    ports_ready(READY_RANDOM, READY_RANDOM, 70);
    random_batch(80, 50, 900);
    wait_quiet(60000);

    // Every page in use, links held at their quota, then reused
    for (int round = 0; round < 2; round++) begin
      ports_ready(READY_NEVER, READY_NEVER);
      random_batch(60, 40, 500);
      wait_core(4000);
      credits_exhausted("every page in use");
      ports_ready(READY_ALWAYS, READY_RANDOM, 80);
      wait_quiet(60000);
    end

    // Every page held at once
    fill_quota(0);
    fill_quota(1);

    // Four links crossing page boundaries in the same cycles
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    pause_all();
    for (int l = 0; l < 4; l++) begin
      driver[l].idle_percent = 0;
      for (int i = 0; i < 4; i++) driver[l].send(long_for(l, 2'd1, 6'h2A, 2000 + 4 * i));
      for (int i = 0; i < 60; i++) driver[l].send(short_for(l, 2'd1, 6'h02, 16'h1000 + i));
    end
    @(posedge clk_core);
    go_all();
    wait_quiet(40000);
  endtask

  // --------------------------------------------------------------------------
  // discards
  // --------------------------------------------------------------------------

  int discards_sent[4];
  int stored_sent[4];

  // Last beat before the word count ends
  function automatic link_packet early_last(int link, bit [1:0] vc, int beats);
    link_packet packet;
    packet = long_for(link, vc, 6'h2A, 4 * beats + 40);
    packet.beats = packet.beats[0:beats - 1];
    discards_sent[link]++;
    return packet;
  endfunction

  // Beats past the expected count before the last
  function automatic link_packet overrun(int link, bit [1:0] vc, int expected, int extra);
    link_packet packet;
    packet = long_for(link, vc, 6'h2B, 4 * (expected - 1) - 2);
    repeat (extra) packet.beats.push_back(random.next());
    discards_sent[link]++;
    return packet;
  endfunction

  function automatic link_packet short_overrun(int link, bit [1:0] vc, int number);
    link_packet packet;
    packet = short_for(link, vc, 6'h02, number);
    packet.beats.push_back(random.next());
    discards_sent[link]++;
    return packet;
  endfunction

  function automatic link_packet stored_long(int link, bit [1:0] vc, int wc);
    stored_sent[link]++;
    return long_for(link, vc, 6'h1E, wc);
  endfunction

  function automatic link_packet stored_short(int link, bit [1:0] vc, int number);
    stored_sent[link]++;
    return short_for(link, vc, 6'h03, number);
  endfunction

  task automatic clear_discard_counts();
    for (int l = 0; l < 4; l++) begin
      reg_write(ADDR_LINK_BASE + 10'(4 * l + LINK_PACKETS), 16'h0000);
      reg_write(ADDR_LINK_BASE + 10'(4 * l + LINK_DISCARDS), 16'h0000);
      discards_sent[l] = 0;
      stored_sent[l] = 0;
    end
    for (int p = 0; p < 2; p++) reg_write(ADDR_PORT_BASE[p] + PORT_PACKETS, 16'h0000);
    reg_write(ADDR_IRQ_STATUS, 16'hFFFF);
  endtask

  // Counts since the last clear, against the packets sent and not the model
  task automatic check_discard_counts(string phase, bit [15:0] irq_expected);
    bit [15:0] value;
    int stored_total;

    stored_total = 0;
    for (int l = 0; l < 4; l++) begin
      reg_read(ADDR_LINK_BASE + 10'(4 * l + LINK_DISCARDS), value);
      if (value != 16'(discards_sent[l])) begin
        fail($sformatf("%t %s: LINK_%0d_DISCARDS reads %0d, %0d packets discarded", $realtime, phase,
                       l, value, discards_sent[l]));
      end
      reg_read(ADDR_LINK_BASE + 10'(4 * l + LINK_PACKETS), value);
      if (value != 16'(stored_sent[l])) begin
        fail($sformatf("%t %s: LINK_%0d_PACKETS reads %0d, %0d packets stored", $realtime, phase, l,
                       value, stored_sent[l]));
      end
      stored_total += stored_sent[l];
    end

    for (int p = 0; p < 2; p++) begin
      reg_read(ADDR_PORT_BASE[p] + PORT_PACKETS, value);
      if (value != 16'(stored_total)) begin
        fail($sformatf("%t %s: PORT_%s_PACKETS reads %0d, %0d packets stored", $realtime, phase,
                       receiver[p].name(), value, stored_total));
      end
    end

    reg_read(ADDR_IRQ_STATUS, value);
    if (value != irq_expected) begin
      fail($sformatf("%t %s: IRQ_STATUS reads 0x%04h, expected 0x%04h", $realtime, phase, value,
                     irq_expected));
    end
    check_irq_pin();
  endtask

  // Every link with beats waiting must have one taken within the limit
  task automatic watch_progress(int limit, int total_limit);
    longint seen[4];
    longint moved[4];
    int waited;

    for (int l = 0; l < 4; l++) begin
      seen[l] = driver[l].halfwords;
      moved[l] = cycle;
    end
    waited = 0;
    while (!drivers_idle()) begin
      @(posedge clk_core);
      for (int l = 0; l < 4; l++) begin
        if (driver[l].halfwords != seen[l] || driver[l].idle()) begin
          seen[l] = driver[l].halfwords;
          moved[l] = cycle;
        end else if (cycle - moved[l] > limit) begin
          fail($sformatf("%t link %0d: no beat taken for %0d cycles with %0d packets waiting",
                         $realtime, l, limit, driver[l].queue.size()));
          show_links();
          moved[l] = cycle;
        end
      end
      if (++waited > total_limit) begin
        fail($sformatf("%t workload not sent after %0d cycles", $realtime, total_limit));
        return;
      end
    end
  endtask

  // Discards in a row on one link: one to sixteen pages written, last beats
  // on both sides of a page boundary, an overrun charged two pages that
  // writes one, and a short packet with a second beat
  task automatic discard_series(int link);
    driver[link].send(early_last(link, 2'd0, 1));
    driver[link].send(early_last(link, 2'd1, 40));
    driver[link].send(early_last(link, 2'd2, page_beats + 1));
    driver[link].send(overrun(link, 2'd3, page_beats - 8, 20));
    driver[link].send(early_last(link, 2'd0, page_beats));
    driver[link].send(short_overrun(link, 2'd1, 7));
    driver[link].send(early_last(link, 2'd2, 2 * page_beats + 50));
    driver[link].send(overrun(link, 2'd3, 2 * page_beats + 4, 3));
    driver[link].send(early_last(link, 2'd1, 15 * page_beats + 3));
    driver[link].send(early_last(link, 2'd0, 2));
    driver[link].send(stored_long(link, 2'd0, 300 + link));
    driver[link].send(stored_short(link, 2'd1, 16'h0100 + link));
  endtask

  task automatic test_discards();
    int order[4] = '{1, 2, 3, 0};
    int groups[3][$] = '{'{0, 1, 3}, '{1, 2}, '{0, 2, 3}};
    bit [15:0] irq_bits;

    cycle_limit = cycle + 90000;
    reg_write(ADDR_IRQ_ENABLE, 16'h00F0);
    clear_discard_counts();

    // One link at a time, the others idle. The links take their turns in
    // round-robin order, so each series first finds the walker last on the
    // link before it and then on its own link.
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    foreach (order[i]) begin
      discard_series(order[i]);
      wait_quiet(20000);
      check_discard_counts($sformatf("link %0d alone", order[i]), 16'h0010 << order[i]);
      reg_write(ADDR_IRQ_STATUS, 16'h0010 << order[i]);
      check_irq_pin();
    end
    fill_quota(0);

    // Two or three links at once, with stored packets between
    clear_discard_counts();
    foreach (groups[round]) begin
      irq_bits = 16'h0000;
      ports_ready(READY_RANDOM, READY_ALWAYS, 75);
      pause_all();
      foreach (groups[round][g]) begin
        int link;
        link = groups[round][g];
        irq_bits |= 16'h0010 << link;
        for (int i = 0; i < 4; i++) begin
          if (i == 2) driver[link].send(overrun(link, 2'(i), page_beats * (1 + round) + 6, 5));
          else driver[link].send(early_last(link, 2'(i), page_beats * (1 + (i + round) % 3) + 4 * round));
          if (i % 2) driver[link].send(stored_long(link, 2'(i), 200 + 100 * i));
        end
      end
      @(posedge clk_core);
      go_all();
      wait_quiet(40000);
      check_discard_counts($sformatf("links together, round %0d", round), irq_bits);
      reg_write(ADDR_IRQ_STATUS, irq_bits);
    end
    fill_quota(1);

    // Long stored workload on every link
    clear_discard_counts();
    ports_ready(READY_RANDOM, READY_RANDOM, 80);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 30; i++) begin
        if (random.percent(25)) driver[l].send(stored_short(l, 2'(i), 16'h0200 + i));
        else driver[l].send(stored_long(l, 2'(i), random.range(0, 1200)));
      end
    end
    watch_progress(3000, 40000);
    wait_quiet(40000);
    check_discard_counts("stored workload", 16'h0000);
    fill_quota(0);
  endtask

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "workload":   test_workload();
      "lanes":      test_lanes();
      "remap":      test_remap();
      "errors": begin
        test_errors();
        test_discards();
      end
      "short":      test_short();
      "credits":    test_credits();
      "conflicts":  test_conflicts();
      "port_rate":  test_port_rate();
      "core_reset": test_core_reset();
      "reset_write": test_reset_write();
      "ring_reset": test_ring_reset();
      "ring":       test_ring();
      "flush":      test_flush();
      "alloc":      test_alloc();
      "discards":   test_discards();
      default:      fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Tests named together, as +test=short+ring_reset, run one after another
  function automatic void split_tests(string names, ref string tests[$]);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == "+") begin
        tests.push_back(names.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // Settings that a test may leave behind go back to their start values
  // before the next test, and each test gets its own watchdog budget.
  task automatic settle_between_tests();
    wait_quiet(40000);
    for (int l = 0; l < 4; l++) begin
      driver[l].full_rate();
      driver[l].paused = 1'b0;
      driver[l].hold_new = 1'b0;
      driver[l].eager = 1'b0;
    end
    ports_ready(READY_ALWAYS, READY_ALWAYS);
    ring.mode = READY_ALWAYS;
    ring.gap_percent = 0;
    restore_tables();
    for (int p = 0; p < 2; p++) begin
      if (model.port_ctrl[p] != PORT_CTRL_RESET) set_lanes(p, PORT_CTRL_RESET);
      if (model.port_pace[p] != PORT_PACE_RESET) set_pace(p, PORT_PACE_RESET);
    end
    if (model.irq_enable != 16'h0000) reg_write(ADDR_IRQ_ENABLE, 16'h0000);
    cycle_limit = cycle + 150000;
  endtask

  initial begin
    string tests[$];
    #1;
    start_block();
    split_tests(test_name, tests);
    foreach (tests[i]) begin
      if (i > 0) settle_between_tests();
      if (tests.size() > 1) $display("%t test %s from cycle %0d", $realtime, tests[i], cycle);
      run_test(tests[i]);
    end
    end_run();
  end

endmodule
