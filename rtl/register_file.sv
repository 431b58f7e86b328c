// ----------------------------------------------------------------------------
// register_file.sv
// Control registers, interrupt status and event counters
// ----------------------------------------------------------------------------

module register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // ring handshake
  input  logic         req,
  input  logic [9:0]   addr,
  input  logic         write,
  input  logic [15:0]  wdata,
  output logic         ack,
  output logic [15:0]  rdata,
  output logic         error,
  output logic         core_ready,
  output logic         irq,

  // port settings
  output logic [1:0]   lanes_a,
  output logic         flush_a,
  output logic [15:0]  pace_a,
  output logic [1:0]   lanes_b,
  output logic         flush_b,
  output logic [15:0]  pace_b,

  // remap tables
  output logic         table_write_a,
  output logic         table_write_b,
  output logic [3:0]   table_index,
  output logic [15:0]  table_wdata,
  input  logic [255:0] table_flat_a,
  input  logic [255:0] table_flat_b,

  // events, link N in bit N
  input  logic [3:0]   ev_packet,
  input  logic [3:0]   ev_corrected,
  input  logic [3:0]   ev_header_error,
  input  logic [3:0]   ev_length_error,
  input  logic [3:0]   ev_dropped,
  input  logic [3:0]   ev_discard,
  input  logic [3:0]   ev_remap_refused_a,
  input  logic [3:0]   ev_remap_refused_b,
  input  logic         ev_packet_sent_a,
  input  logic         ev_packet_sent_b
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [9:0]  ADDR_IRQ_STATUS          = 10'h001;
  localparam logic [9:0]  ADDR_IRQ_ENABLE          = 10'h002;
  localparam logic [9:0]  ADDR_PORT_A_CTRL         = 10'h010;
  localparam logic [9:0]  ADDR_PORT_A_PACE         = 10'h011;
  localparam logic [9:0]  ADDR_PORT_A_PACKETS      = 10'h012;
  localparam logic [9:0]  ADDR_PORT_A_REMAP_ERRORS = 10'h013;
  localparam logic [9:0]  ADDR_PORT_B_CTRL         = 10'h020;
  localparam logic [9:0]  ADDR_PORT_B_PACE         = 10'h021;
  localparam logic [9:0]  ADDR_PORT_B_PACKETS      = 10'h022;
  localparam logic [9:0]  ADDR_PORT_B_REMAP_ERRORS = 10'h023;

  localparam logic [5:0]  PAGE_SYSTEM              = 6'h00;
  localparam logic [5:0]  PAGE_PORT_A              = 6'h01;
  localparam logic [5:0]  PAGE_PORT_B              = 6'h02;
  localparam logic [5:0]  PAGE_REMAP_A             = 6'h04;
  localparam logic [5:0]  PAGE_REMAP_B             = 6'h05;
  localparam logic [5:0]  PAGE_LINK                = 6'h08;

  localparam logic [15:0] ID_VALUE                 = 16'hCA5A;
  localparam logic [2:0]  CTRL_RESET               = 3'b010;
  localparam logic [15:0] PACE_RESET               = 16'hD0B2;

  // --------------------------------------------------------------------------
  // Request handshake
  // --------------------------------------------------------------------------
  localparam logic [3:0] SETTLE_END = 4'd15;

  logic       req_sync;
  logic [3:0] settle_count;
  logic       settled;
  logic       access;
  logic       access_write;

  sync_2ff #(
    .WIDTH (1)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // The synchronizer flops reset to 0, so for two cycles after reset they
  // show a low request that may not be real. A request held across a short
  // reset must still see core_ready low, hence the wait before it rises.
  // The node raises its request up to two ring cycles after it sampled
  // core_ready, perhaps before the reset. A request seen before the count
  // ends is refused: core_ready falls and stays low until the request does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 4'd1;
    end
  end

  assign settled = settle_count == SETTLE_END;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (req_sync && !settled) begin
      core_ready <= 1'b0;
    end else if (settle_count >= 4'd2 && !req_sync) begin
      core_ready <= 1'b1;
    end
  end

  assign access       = core_ready && settled && req_sync && !ack;
  assign access_write = access && write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Settings, behind one clock gate
  // --------------------------------------------------------------------------
  logic        settings_select;
  logic        settings_clk;
  logic [13:0] irq_enable;
  logic [2:0]  ctrl_a;
  logic [2:0]  ctrl_b;

  assign settings_select = addr == ADDR_IRQ_ENABLE
                        || addr == ADDR_PORT_A_CTRL
                        || addr == ADDR_PORT_A_PACE
                        || addr == ADDR_PORT_B_CTRL
                        || addr == ADDR_PORT_B_PACE;

  // The gate stays open during reset so that the reset values load on a clock
  // edge as well. A two-state simulation that starts in reset sees no reset edge.
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (access_write && settings_select || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
      ctrl_a     <= CTRL_RESET;
      pace_a     <= PACE_RESET;
      ctrl_b     <= CTRL_RESET;
      pace_b     <= PACE_RESET;
    end else begin
      if (addr == ADDR_IRQ_ENABLE) begin
        irq_enable <= wdata[13:0];
      end
      if (addr == ADDR_PORT_A_CTRL) begin
        ctrl_a <= wdata[2:0];
      end
      if (addr == ADDR_PORT_A_PACE) begin
        pace_a <= wdata;
      end
      if (addr == ADDR_PORT_B_CTRL) begin
        ctrl_b <= wdata[2:0];
      end
      if (addr == ADDR_PORT_B_PACE) begin
        pace_b <= wdata;
      end
    end
  end

  assign lanes_a = ctrl_a[1:0];
  assign flush_a = ctrl_a[2];
  assign lanes_b = ctrl_b[1:0];
  assign flush_b = ctrl_b[2];

  // --------------------------------------------------------------------------
  // Remap table writes
  // --------------------------------------------------------------------------
  // Index and data go straight from the ring node's held registers. They stay
  // stable until the ring sees ack, long after the table write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_write_a <= 1'b0;
      table_write_b <= 1'b0;
    end else begin
      table_write_a <= access_write && addr[9:4] == PAGE_REMAP_A;
      table_write_b <= access_write && addr[9:4] == PAGE_REMAP_B;
    end
  end

  assign table_index = addr[3:0];
  assign table_wdata = wdata;

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------
  logic [13:0] irq_status;
  logic [13:0] irq_event;
  logic [13:0] irq_clear;

  assign irq_event = {|ev_remap_refused_b, |ev_remap_refused_a, ev_dropped, ev_length_error, ev_header_error};
  assign irq_clear = access_write && addr == ADDR_IRQ_STATUS ? wdata[13:0] : '0;

  // An event in the cycle of a clearing write sets its bit again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  // A clearing write restarts the counter at the events of its own cycle, so
  // no event is lost.
  logic [15:0] packets_a;
  logic [15:0] packets_b;
  logic [15:0] remap_errors_a;
  logic [15:0] remap_errors_b;
  logic [15:0] link_count [0:15];
  logic [15:0] link_event;
  logic [15:0] link_clear;
  logic [2:0]  refused_a;
  logic [2:0]  refused_b;
  logic        clear_packets_a;
  logic        clear_packets_b;
  logic        clear_remap_errors_a;
  logic        clear_remap_errors_b;

  assign refused_a = {2'b0, ev_remap_refused_a[0]} + {2'b0, ev_remap_refused_a[1]}
                   + {2'b0, ev_remap_refused_a[2]} + {2'b0, ev_remap_refused_a[3]};
  assign refused_b = {2'b0, ev_remap_refused_b[0]} + {2'b0, ev_remap_refused_b[1]}
                   + {2'b0, ev_remap_refused_b[2]} + {2'b0, ev_remap_refused_b[3]};

  assign clear_packets_a      = access_write && addr == ADDR_PORT_A_PACKETS;
  assign clear_remap_errors_a = access_write && addr == ADDR_PORT_A_REMAP_ERRORS;
  assign clear_packets_b      = access_write && addr == ADDR_PORT_B_PACKETS;
  assign clear_remap_errors_b = access_write && addr == ADDR_PORT_B_REMAP_ERRORS;

  always_comb begin
    for (int link = 0; link < 4; link++) begin
      link_event[4*link + 0] = ev_packet[link];
      link_event[4*link + 1] = ev_corrected[link];
      link_event[4*link + 2] = ev_header_error[link];
      link_event[4*link + 3] = ev_discard[link];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      link_clear[i] = access_write && addr[9:4] == PAGE_LINK && addr[3:0] == 4'(i);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packets_a      <= '0;
      packets_b      <= '0;
      remap_errors_a <= '0;
      remap_errors_b <= '0;
    end else begin
      packets_a      <= (clear_packets_a ? 16'd0 : packets_a) + {15'd0, ev_packet_sent_a};
      packets_b      <= (clear_packets_b ? 16'd0 : packets_b) + {15'd0, ev_packet_sent_b};
      remap_errors_a <= (clear_remap_errors_a ? 16'd0 : remap_errors_a) + {13'd0, refused_a};
      remap_errors_b <= (clear_remap_errors_b ? 16'd0 : remap_errors_b) + {13'd0, refused_b};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        link_count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        link_count[i] <= (link_clear[i] ? 16'd0 : link_count[i]) + {15'd0, link_event[i]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  logic [15:0] read_value;
  logic        mapped;

  always_comb begin
    read_value = '0;
    mapped     = 1'b1;
    case (addr[9:4])
      PAGE_SYSTEM: begin
        case (addr[3:0])
          4'h0:    read_value = ID_VALUE;
          4'h1:    read_value = {2'b0, irq_status};
          4'h2:    read_value = {2'b0, irq_enable};
          default: mapped = 1'b0;
        endcase
      end
      PAGE_PORT_A: begin
        case (addr[3:0])
          4'h0:    read_value = {13'b0, ctrl_a};
          4'h1:    read_value = pace_a;
          4'h2:    read_value = packets_a;
          4'h3:    read_value = remap_errors_a;
          default: mapped = 1'b0;
        endcase
      end
      PAGE_PORT_B: begin
        case (addr[3:0])
          4'h0:    read_value = {13'b0, ctrl_b};
          4'h1:    read_value = pace_b;
          4'h2:    read_value = packets_b;
          4'h3:    read_value = remap_errors_b;
          default: mapped = 1'b0;
        endcase
      end
      PAGE_REMAP_A: read_value = table_flat_a[16*addr[3:0] +: 16];
      PAGE_REMAP_B: read_value = table_flat_b[16*addr[3:0] +: 16];
      PAGE_LINK:    read_value = link_count[addr[3:0]];
      default:      mapped = 1'b0;
    endcase
  end

  // Held until the next access, without reset, so that a core reset between
  // ack and the ring's capture cannot change an answer already given.
  always_ff @(posedge clk) begin
    if (access) begin
      rdata <= read_value;
      error <= !mapped;
    end
  end

endmodule
