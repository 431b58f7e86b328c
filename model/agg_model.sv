// ----------------------------------------------------------------------------
// agg_model.sv
// Reference model of ports, credits and registers
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package agg_model_pkg;

  // --------------------------------------------------------------------------
  // Sizes and addresses
  // --------------------------------------------------------------------------

  localparam int MAX_BEATS    = 2048;
  localparam int LINKS        = 4;
  localparam int PORTS        = 2;
  localparam bit [2:0] NODE_ID = 3'd1;

  localparam bit [9:0] ADDR_ID           = 10'h000;
  localparam bit [9:0] ADDR_IRQ_STATUS   = 10'h001;
  localparam bit [9:0] ADDR_IRQ_ENABLE   = 10'h002;
  localparam bit [9:0] ADDR_PORT_BASE[PORTS] = '{10'h010, 10'h020};
  localparam bit [9:0] ADDR_REMAP_BASE[PORTS] = '{10'h040, 10'h050};
  localparam bit [9:0] ADDR_LINK_BASE    = 10'h080;

  localparam bit [15:0] ID_VALUE         = 16'hCA5A;
  localparam bit [15:0] PORT_CTRL_RESET  = 16'h0002;
  localparam bit [15:0] PORT_PACE_RESET  = 16'd53426;

  // Port offsets within a port block
  localparam int PORT_CTRL    = 0;
  localparam int PORT_PACE    = 1;
  localparam int PORT_PACKETS = 2;
  localparam int PORT_REMAP_ERRORS = 3;

  // Link counter offsets
  localparam int LINK_PACKETS       = 0;
  localparam int LINK_CORRECTED     = 1;
  localparam int LINK_HEADER_ERRORS = 2;
  localparam int LINK_DISCARDS      = 3;

  // Header check results
  localparam int HEADER_GOOD          = 0;
  localparam int HEADER_CORRECTED     = 1;
  localparam int HEADER_UNCORRECTABLE = 2;

  // Packet outcomes
  typedef enum int {
    OUTCOME_STORED,
    OUTCOME_HEADER_ERROR,
    OUTCOME_DROPPED,
    OUTCOME_LENGTH_ERROR
  } outcome_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  strobe;
    logic        first;
    logic        last;
  } port_beat_t;

  // Sizes that follow PAGES, 64 unless a run names another value
  int pages      = 64;
  int quota      = 16;
  int page_beats = 128;

  function automatic void set_pages(int count);
    pages = count;
    quota = count / 4;
    page_beats = 32768 / count / 4;
  endfunction

  // --------------------------------------------------------------------------
  // Header code
  // --------------------------------------------------------------------------

  localparam bit [5:0] ECC_COLUMN[24] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B
  };

  function automatic bit [5:0] header_ecc(bit [23:0] d);
    bit [5:0] p;
    p = 6'h00;
    for (int i = 0; i < 24; i++) begin
      if (d[i]) p ^= ECC_COLUMN[i];
    end
    return p;
  endfunction

  function automatic bit [31:0] make_header(bit [7:0] di, bit [15:0] wc);
    return {2'b00, header_ecc({wc, di}), wc, di};
  endfunction

  // Returns HEADER_GOOD, HEADER_CORRECTED or HEADER_UNCORRECTABLE and the
  // header with its data bits repaired.
  function automatic int check_header(bit [31:0] beat, output bit [31:0] repaired);
    bit [5:0] syndrome;
    repaired = beat;
    syndrome = beat[29:24] ^ header_ecc(beat[23:0]);
    if (syndrome == 6'h00) return HEADER_GOOD;
    if ($countones(syndrome) == 1) return HEADER_CORRECTED;
    for (int i = 0; i < 24; i++) begin
      if (syndrome == ECC_COLUMN[i]) begin
        repaired[i] = ~repaired[i];
        return HEADER_CORRECTED;
      end
    end
    return HEADER_UNCORRECTABLE;
  endfunction

  // --------------------------------------------------------------------------
  // Packet arithmetic
  // --------------------------------------------------------------------------

  function automatic bit is_short(bit [5:0] dt);
    return dt < 6'h10;
  endfunction

  function automatic int expected_beats(bit [5:0] dt, bit [15:0] wc);
    if (is_short(dt)) return 1;
    return 1 + (int'(wc) + 2 + 3) / 4;
  endfunction


  function automatic int lanes_of(bit [15:0] ctrl);
    case (ctrl[1:0])
      2'd0:    return 1;
      2'd1:    return 2;
      default: return 4;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Expected output packet
  // --------------------------------------------------------------------------

  class expected_packet;
    int        link;
    int        serial;
    bit [7:0]  di;
    bit [15:0] wc;
    byte unsigned stream[$];

    function new(int link, int serial, bit [7:0] di, bit [15:0] wc);
      this.link = link;
      this.serial = serial;
      this.di = di;
      this.wc = wc;
    endfunction

    function string describe();
      return $sformatf("link %0d packet %0d DI 0x%02h WC %0d (%0d bytes)",
                       link, serial, di, wc, stream.size());
    endfunction

    // Lane distribution of the byte stream
    function void to_beats(int lanes, ref port_beat_t beats[$]);
      int total;
      int per_beat;
      int count;
      beats.delete();
      total = stream.size();
      per_beat = 2 * lanes;
      count = (total + per_beat - 1) / per_beat;
      for (int b = 0; b < count; b++) begin
        port_beat_t beat;
        int base;
        beat = '0;
        base = b * per_beat;
        for (int n = 0; n < lanes; n++) begin
          int low;
          int high;
          low = base + n;
          high = base + lanes + n;
          if (low < total) begin
            beat.data[16*n +: 8] = stream[low];
            beat.strobe[2*n] = 1'b1;
          end
          if (high < total) begin
            beat.data[16*n+8 +: 8] = stream[high];
            beat.strobe[2*n+1] = 1'b1;
          end
        end
        beat.first = (b == 0);
        beat.last = (b == count - 1);
        beats.push_back(beat);
      end
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Block model
  // --------------------------------------------------------------------------

  class agg_model;

    // Register state
    bit [15:0] remap[PORTS][16];
    bit [15:0] port_ctrl[PORTS];
    bit [15:0] port_pace[PORTS];
    bit [15:0] port_packets[PORTS];
    bit [15:0] port_remap_errors[PORTS];
    bit [15:0] irq_status;
    bit [15:0] irq_enable;
    bit [15:0] link_counter[LINKS][4];

    // Packets being received, with the table entries seen at their header
    bit [31:0] assembly[LINKS][$];
    int        header_status[LINKS];
    bit [31:0] header_repaired[LINKS];
    bit [15:0] header_entry[LINKS][PORTS];

    // Expected streams by port and link
    expected_packet pending[PORTS][LINKS][$];

    // A lane change applies from the next packet, so a packet that starts
    // while the write is on its way may use either mode.
    int        lanes_before[PORTS];
    int        lanes_after[PORTS];
    realtime   change_begin[PORTS];
    realtime   change_end[PORTS];

    // Bookkeeping
    int serial[LINKS];
    int outcome_count[LINKS][4];
    int delivered[PORTS];
    int errors;
    int error_limit;
    int verbose;

    function new();
      errors = 0;
      error_limit = 20;
      verbose = 0;
      reset_core();
    endfunction

    // Mismatches are printed and counted, and the run ends with one $error,
    // because the simulator stops at the first $error by default.
    function void report_error(string message);
      errors++;
      $display("ERROR %s", message);
      if (errors >= error_limit) begin
        report_pending();
        $display("BENCH FAIL (%0d errors)", errors);
        $error("stopped after %0d errors", errors);
        $finish(0);
      end
    endfunction

    function void reset_core();
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 16; i++) remap[p][i] = reset_entry(i % 4);
        port_ctrl[p] = PORT_CTRL_RESET;
        lanes_before[p] = lanes_of(PORT_CTRL_RESET);
        lanes_after[p] = lanes_of(PORT_CTRL_RESET);
        change_begin[p] = 0;
        change_end[p] = 0;
        port_pace[p] = PORT_PACE_RESET;
        port_packets[p] = '0;
        port_remap_errors[p] = '0;
        for (int l = 0; l < LINKS; l++) pending[p][l].delete();
      end
      irq_status = '0;
      irq_enable = '0;
      for (int l = 0; l < LINKS; l++) begin
        assembly[l].delete();
        for (int c = 0; c < 4; c++) link_counter[l][c] = '0;
      end
    endfunction

    static function bit [15:0] reset_entry(int vc);
      return 16'((vc << 1) | 1);
    endfunction

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------

    function bit mapped(bit [9:0] address);
      if (address <= ADDR_IRQ_ENABLE) return 1;
      for (int p = 0; p < PORTS; p++) begin
        if (address >= ADDR_PORT_BASE[p] && address < ADDR_PORT_BASE[p] + 4) return 1;
        if (address >= ADDR_REMAP_BASE[p] && address < ADDR_REMAP_BASE[p] + 16) return 1;
      end
      if (address >= ADDR_LINK_BASE && address < ADDR_LINK_BASE + 16) return 1;
      return 0;
    endfunction

    function bit [15:0] read(bit [9:0] address);
      if (!mapped(address)) return '0;
      if (address == ADDR_ID) return ID_VALUE;
      if (address == ADDR_IRQ_STATUS) return irq_status;
      if (address == ADDR_IRQ_ENABLE) return irq_enable;
      for (int p = 0; p < PORTS; p++) begin
        if (address >= ADDR_PORT_BASE[p] && address < ADDR_PORT_BASE[p] + 4) begin
          case (int'(address - ADDR_PORT_BASE[p]))
            PORT_CTRL:    return port_ctrl[p];
            PORT_PACE:    return port_pace[p];
            PORT_PACKETS: return port_packets[p];
            default:      return port_remap_errors[p];
          endcase
        end
        if (address >= ADDR_REMAP_BASE[p] && address < ADDR_REMAP_BASE[p] + 16) begin
          return remap[p][address - ADDR_REMAP_BASE[p]];
        end
      end
      return link_counter[(address - ADDR_LINK_BASE) / 4][(address - ADDR_LINK_BASE) % 4];
    endfunction

    function void write(bit [9:0] address, bit [15:0] data);
      if (!mapped(address)) return;
      if (address == ADDR_IRQ_STATUS) begin
        irq_status &= ~data;
        return;
      end
      if (address == ADDR_IRQ_ENABLE) begin
        irq_enable = data & 16'h3FFF;
        return;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (address >= ADDR_PORT_BASE[p] && address < ADDR_PORT_BASE[p] + 4) begin
          case (int'(address - ADDR_PORT_BASE[p]))
            PORT_CTRL: begin
              if (change_end[p] < $realtime) begin
                lanes_before[p] = lanes(p);
                change_begin[p] = $realtime;
              end
              lanes_after[p] = lanes_of(data);
              port_ctrl[p] = data & 16'h0007;
              change_end[p] = $realtime;
              if (data[2]) flush_port(p);
            end
            PORT_PACE:    port_pace[p] = data;
            PORT_PACKETS: port_packets[p] = '0;
            default:      port_remap_errors[p] = '0;
          endcase
          return;
        end
        if (address >= ADDR_REMAP_BASE[p] && address < ADDR_REMAP_BASE[p] + 16) begin
          remap[p][address - ADDR_REMAP_BASE[p]] = data;
          return;
        end
      end
      if (address >= ADDR_LINK_BASE) begin
        link_counter[(address - ADDR_LINK_BASE) / 4][(address - ADDR_LINK_BASE) % 4] = '0;
      end
    endfunction

    function void flush_port(int p);
      for (int l = 0; l < LINKS; l++) pending[p][l].delete();
    endfunction

    // Called when a write of PORT_X_CTRL is sent on the ring
    function void lanes_changing(int p, bit [15:0] data);
      lanes_before[p] = lanes(p);
      lanes_after[p] = lanes_of(data);
      change_begin[p] = $realtime;
      change_end[p] = $realtime + 1.0e9;
    endfunction

    function bit irq_level();
      return (irq_status & irq_enable) != 16'h0000;
    endfunction

    function int lanes(int p);
      return lanes_of(port_ctrl[p]);
    endfunction

    function bit flushing(int p);
      return port_ctrl[p][2];
    endfunction

    // ------------------------------------------------------------------------
    // Link side
    // ------------------------------------------------------------------------

    // The decoder and the block drop a partial packet on a core reset.
    function void abandon_link(int link);
      assembly[link].delete();
    endfunction

    function void link_beat(int link, bit [31:0] data, bit last);
      if (assembly[link].size() == 0) begin
        bit [31:0] repaired;
        header_status[link] = check_header(data, repaired);
        header_repaired[link] = repaired;
        for (int p = 0; p < PORTS; p++) begin
          header_entry[link][p] = remap[p][4 * link + repaired[7:6]];
        end
      end
      assembly[link].push_back(data);
      if (last) finish_packet(link);
    endfunction

    function void count(int link, int which);
      link_counter[link][which] = link_counter[link][which] + 16'd1;
    endfunction

    function void finish_packet(int link);
      bit [31:0] header;
      bit [7:0]  di;
      bit [5:0]  dt;
      bit [15:0] wc;
      int        beats;
      int        readers;

      header = header_repaired[link];
      di = header[7:0];
      dt = di[5:0];
      wc = header[23:8];
      beats = assembly[link].size();

      if (header_status[link] == HEADER_UNCORRECTABLE) begin
        count(link, LINK_HEADER_ERRORS);
        count(link, LINK_DISCARDS);
        irq_status[link] = 1'b1;
        outcome_count[link][OUTCOME_HEADER_ERROR]++;
        assembly[link].delete();
        return;
      end
      if (header_status[link] == HEADER_CORRECTED) count(link, LINK_CORRECTED);

      readers = 0;
      for (int p = 0; p < PORTS; p++) readers += header_entry[link][p][0];
      if (expected_beats(dt, wc) > MAX_BEATS || readers == 0) begin
        count(link, LINK_DISCARDS);
        irq_status[8 + link] = 1'b1;
        outcome_count[link][OUTCOME_DROPPED]++;
        assembly[link].delete();
        return;
      end

      // Refusals are counted at the header, for packets kept past it
      for (int p = 0; p < PORTS; p++) begin
        bit [15:0] entry;
        entry = header_entry[link][p];
        if (entry[0] && entry[3] && dt == entry[9:4] && is_short(dt) != is_short(entry[15:10])) begin
          port_remap_errors[p] = port_remap_errors[p] + 16'd1;
          irq_status[12 + p] = 1'b1;
        end
      end

      if (beats != expected_beats(dt, wc)) begin
        count(link, LINK_DISCARDS);
        irq_status[4 + link] = 1'b1;
        outcome_count[link][OUTCOME_LENGTH_ERROR]++;
        assembly[link].delete();
        return;
      end

      count(link, LINK_PACKETS);
      outcome_count[link][OUTCOME_STORED]++;
      for (int p = 0; p < PORTS; p++) begin
        bit [15:0] entry;
        bit [5:0]  dt_out;
        expected_packet packet;
        entry = header_entry[link][p];
        if (!entry[0]) continue;
        dt_out = dt;
        if (entry[3] && dt == entry[9:4] && is_short(dt) == is_short(entry[15:10])) begin
          dt_out = entry[15:10];
        end
        if (flushing(p)) continue;
        packet = new(link, serial[link], {entry[2:1], dt_out}, wc);
        packet.stream.push_back({entry[2:1], dt_out});
        packet.stream.push_back(wc[7:0]);
        packet.stream.push_back(wc[15:8]);
        packet.stream.push_back({2'b00, header_ecc({wc, entry[2:1], dt_out})});
        if (!is_short(dt)) begin
          for (int k = 4; k < 4 + int'(wc) + 2; k++) begin
            packet.stream.push_back(assembly[link][k / 4][8 * (k % 4) +: 8]);
          end
        end
        pending[p][link].push_back(packet);
      end
      serial[link]++;
      assembly[link].delete();
    endfunction

    // ------------------------------------------------------------------------
    // Port side
    // ------------------------------------------------------------------------

    function int queued(int p);
      int total;
      total = 0;
      for (int l = 0; l < LINKS; l++) total += pending[p][l].size();
      return total;
    endfunction

    function int queued_all();
      return queued(0) + queued(1);
    endfunction

    function bit links_idle();
      for (int l = 0; l < LINKS; l++) begin
        if (assembly[l].size() != 0) return 0;
      end
      return 1;
    endfunction

    // Compares a received packet with the head of each link's queue for the
    // port. Packets of one link leave in order, so only heads can match.
    function void port_packet(int p, ref port_beat_t got[$], input realtime started);
      port_beat_t wanted[$];
      string      detail;
      int         best_link;
      int         best_beat;
      int         modes[$];

      modes.delete();
      if (started < change_begin[p]) modes.push_back(lanes_before[p]);
      else if (started > change_end[p]) modes.push_back(lanes(p));
      else begin
        modes.push_back(lanes_before[p]);
        modes.push_back(lanes_after[p]);
      end

      best_link = -1;
      best_beat = -1;
      for (int l = 0; l < LINKS; l++) begin
        if (pending[p][l].size() == 0) continue;
        foreach (modes[m]) begin
          int differ;
          pending[p][l][0].to_beats(modes[m], wanted);
          differ = first_difference(wanted, got);
          if (differ < 0) begin
            if (verbose > 1) begin
              $display("%t port %s: %s, %0d beats from %t", $realtime, p ? "B" : "A",
                       pending[p][l][0].describe(), got.size(), started);
            end
            void'(pending[p][l].pop_front());
            port_packets[p] = port_packets[p] + 16'd1;
            delivered[p]++;
            return;
          end
          if (differ > best_beat) begin
            best_beat = differ;
            best_link = l;
          end
        end
      end

      if (best_link < 0) begin
        report_error($sformatf("%t port %s: packet of %0d beats (first beat %s) with no packet expected",
                               $realtime, p ? "B" : "A", got.size(), show(got[0])));
        return;
      end

      // A head sent whole in another lane mode is reported as such and taken
      // off its queue, so that one fault is not reported again for every
      // packet behind it.
      for (int l = 0; l < LINKS; l++) begin
        int lane_counts[3] = '{1, 2, 4};
        if (pending[p][l].size() == 0) continue;
        foreach (lane_counts[m]) begin
          pending[p][l][0].to_beats(lane_counts[m], wanted);
          if (first_difference(wanted, got) < 0) begin
            report_error($sformatf("%t port %s: %s started at %t in %0d-lane mode, expected %0d lanes%s",
                                   $realtime, p ? "B" : "A", pending[p][l][0].describe(), started,
                                   lane_counts[m], modes[0],
                                   modes.size() > 1 ? $sformatf(" or %0d", modes[1]) : ""));
            void'(pending[p][l].pop_front());
            port_packets[p] = port_packets[p] + 16'd1;
            delivered[p]++;
            return;
          end
        end
      end
      pending[p][best_link][0].to_beats(modes[0], wanted);
      if (best_beat < wanted.size() && best_beat < got.size()) begin
        detail = $sformatf("beat %0d expected %s seen %s", best_beat,
                           show(wanted[best_beat]), show(got[best_beat]));
      end else begin
        detail = $sformatf("expected %0d beats seen %0d", wanted.size(), got.size());
      end
      report_error($sformatf("%t port %s: packet of %0d beats started at %t matches no queue head, nearest %s at %0d lanes, %s",
                             $realtime, p ? "B" : "A", got.size(), started, pending[p][best_link][0].describe(),
                             modes[0], detail));
      for (int l = 0; l < LINKS; l++) begin
        if (pending[p][l].size() != 0) begin
          $display("  link %0d head %s", l, pending[p][l][0].describe());
        end
      end
    endfunction

    static function int first_difference(ref port_beat_t wanted[$], ref port_beat_t got[$]);
      int n;
      n = (wanted.size() < got.size()) ? wanted.size() : got.size();
      for (int b = 0; b < n; b++) begin
        if (wanted[b] !== got[b]) return b;
      end
      if (wanted.size() != got.size()) return n;
      return -1;
    endfunction

    static function string show(port_beat_t beat);
      return $sformatf("data %016h strobe %02h start %0b end %0b",
                       beat.data, beat.strobe, beat.first, beat.last);
    endfunction

    function void report_pending();
      for (int p = 0; p < PORTS; p++) begin
        for (int l = 0; l < LINKS; l++) begin
          if (pending[p][l].size() != 0) begin
            $display("  port %s still expects %0d packets of link %0d, head %s",
                     p ? "B" : "A", pending[p][l].size(), l, pending[p][l][0].describe());
          end
        end
      end
    endfunction

  endclass

endpackage
