// ----------------------------------------------------------------------------
// agg_bench_pkg.sv
// Link drivers, port receivers and ring agent
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package agg_bench_pkg;

  import agg_model_pkg::*;

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // Own generator, so that a run repeats whatever seeds the simulator uses.
  class bench_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      if (state == 0) state = 64'h1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit percent(int chance);
      return int'(next() % 100) < chance;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Link packets
  // --------------------------------------------------------------------------

  class link_packet;
    bit [31:0] beats[$];
    string     note;
    int        ready_from = -1;
    bit        last_may_wait = 0;

    function int size();
      return beats.size();
    endfunction
  endclass

  // Long packet with a tag in its first payload bytes, so that every packet
  // of a run differs from every other.
  function automatic link_packet long_packet(bench_random random, bit [1:0] vc, bit [5:0] dt,
                                             int wc, bit [31:0] tag);
    link_packet packet;
    byte unsigned bytes[$];
    int total;
    packet = new();
    packet.beats.push_back(make_header({vc, dt}, 16'(wc)));
    for (int k = 0; k < wc + 2; k++) begin
      if (k < 4) bytes.push_back(tag[8*k +: 8]);
      else bytes.push_back(8'(random.next()));
    end
    total = (wc + 2 + 3) / 4;
    for (int j = 0; j < total; j++) begin
      bit [31:0] beat;
      beat = random.next();
      for (int i = 0; i < 4; i++) begin
        if (4 * j + i < bytes.size()) beat[8*i +: 8] = bytes[4*j + i];
      end
      packet.beats.push_back(beat);
    end
    packet.note = $sformatf("long VC %0d DT 0x%02h WC %0d", vc, dt, wc);
    return packet;
  endfunction

  function automatic link_packet short_packet(bit [1:0] vc, bit [5:0] dt, bit [15:0] field);
    link_packet packet;
    packet = new();
    packet.beats.push_back(make_header({vc, dt}, field));
    packet.note = $sformatf("short VC %0d DT 0x%02h field 0x%04h", vc, dt, field);
    return packet;
  endfunction

  // --------------------------------------------------------------------------
  // Link driver
  // --------------------------------------------------------------------------

  // Acts as a link decoder. It counts credit pulses, charges a page at every
  // page_beats-th beat up to the quota, and holds back a beat whose charge it
  // cannot pay. An eager driver presents it anyway, to test linkN_ready.
  class link_driver;
    int          link;
    agg_model    model;
    bench_random random;

    link_packet  queue[$];
    link_packet  current;
    int          beat_index;
    int          pages_charged;

    // Pins driven
    bit          valid;
    bit [31:0]   data;
    bit          last;

    // Credit mirror
    int          credit;
    int          pulses;
    int          charged;
    int          reset_hold;

    // Pacing: a beat is presented when budget reaches its cost
    int          budget;
    int          budget_add;
    int          budget_cap;
    int          cost_beat;
    int          cost_short;
    int          idle_percent;
    bit          paused;
    bit          hold_new;
    bit          eager;

    // Statistics
    longint      halfwords;
    int          packets_sent;

    function new(int link, agg_model model, bench_random random);
      this.link = link;
      this.model = model;
      this.random = random;
      current = null;
      valid = 0;
      data = '0;
      last = 0;
      credit = 0;
      pulses = 0;
      charged = 0;
      reset_hold = 0;
      halfwords = 0;
      packets_sent = 0;
      full_rate();
      paused = 0;
      hold_new = 0;
      eager = 0;
    endfunction

    function void full_rate();
      budget = 0;
      budget_add = 1;
      budget_cap = 1;
      cost_beat = 0;
      cost_short = 0;
      idle_percent = 0;
    endfunction

    // Beats at add/cost per cycle, a short packet costing a whole word
    function void paced(int add, int cost);
      budget = 0;
      budget_add = add;
      budget_cap = 2 * cost;
      cost_beat = cost;
      cost_short = 2 * cost;
      idle_percent = 0;
    endfunction

    function void send(link_packet packet);
      queue.push_back(packet);
    endfunction

    // Null tests stand alone, because the simulator miscompiles them inside
    // a longer logical expression.
    function bit in_packet();
      if (current == null) return 0;
      return 1;
    endfunction

    function bit idle();
      if (in_packet()) return 0;
      if (queue.size() != 0) return 0;
      return !valid;
    endfunction

    function bit presenting_header();
      return valid && beat_index == 0;
    endfunction

    function bit needs_charge();
      return (beat_index % page_beats) == 0 && pages_charged < quota;
    endfunction

    // Decoder reset, from rst_core_n or from its own slower synchronizer
    function void reset();
      if (current != null) model.abandon_link(link);
      current = null;
      valid = 0;
      credit = 0;
      budget = 0;
    endfunction

    function void step(bit block_reset, bit ready, bit credit_pulse);
      if (block_reset || reset_hold > 0) begin
        if (credit_pulse) begin
          model.report_error($sformatf("%t link %0d: credit pulse while the decoder is in reset",
                                       $realtime, link));
        end
        if (reset_hold > 0) reset_hold--;
        reset();
        return;
      end

      if (credit_pulse) begin
        credit++;
        pulses++;
      end

      if (valid && !ready) begin
        if (current.ready_from >= 0 && beat_index >= current.ready_from
            && !(last && current.last_may_wait)) begin
          model.report_error($sformatf("%t link %0d: ready low at beat %0d of a dropped packet (%s)",
                                       $realtime, link, beat_index, current.note));
        end
      end

      if (valid && ready) begin
        if (needs_charge()) begin
          if (credit == 0) begin
            model.report_error($sformatf("%t link %0d: beat %0d taken with no credit left",
                                         $realtime, link, beat_index));
          end
          credit--;
          charged++;
          pages_charged++;
        end
        model.link_beat(link, data, last);
        halfwords++;
        if (last) begin
          if (current.size() % 2 == 1) halfwords++;
          packets_sent++;
          current = null;
        end else begin
          beat_index++;
        end
        valid = 0;
      end

      if (credit > quota) begin
        model.report_error($sformatf("%t link %0d: %0d credits held, more than the quota of %0d",
                                     $realtime, link, credit, quota));
        credit = quota;
      end

      budget += budget_add;
      if (budget > budget_cap) budget = budget_cap;
      if (valid || paused) return;

      if (current == null) begin
        if (queue.size() == 0 || hold_new) return;
        current = queue.pop_front();
        beat_index = 0;
        pages_charged = 0;
      end
      if (needs_charge() && credit == 0 && !eager) return;
      if (idle_percent > 0 && random.percent(idle_percent)) return;
      if (current.size() == 1) begin
        if (budget < cost_short) return;
        budget -= cost_short;
      end else begin
        if (budget < cost_beat) return;
        budget -= cost_beat;
      end
      valid = 1;
      data = current.beats[beat_index];
      last = (beat_index == current.size() - 1);
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Port receiver
  // --------------------------------------------------------------------------

  typedef enum int {
    READY_ALWAYS,
    READY_NEVER,
    READY_RANDOM,
    READY_PERIODIC
  } ready_mode_t;

  // One packet from its 16th beat to its end beat, with its largest lag
  // behind the floor rate in 1/65536 beats
  typedef struct {
    int     packet;
    longint beats;
    longint cycles;
    longint lag;
  } packet_rate_t;

  class port_receiver;
    int          port;
    agg_model    model;
    bench_random random;

    ready_mode_t mode;
    int          percent;
    int          period_on;
    int          period_off;
    int          phase;
    bit          ready;

    port_beat_t  current[$];
    bit          in_packet;
    realtime     started;
    bit          held;
    port_beat_t  held_beat;
    bit          relaxed;

    // Pacing bounds in 1/65536 beats: n x pace / 65536 + 2 beats over cycles
    // with port_X_ready high in them and in the two before, + 4 otherwise
    int          pace_limit;
    longint      bucket;
    longint      bucket_settled;
    int          ready_streak;

    // Pacing floor: n x floor_pace / 65536 - 4 beats over any n cycles from
    // the 16th beat of a packet to its end, with port_X_ready high. Off at 0.
    int           floor_pace;
    int           packet_beats;
    int           packets_timed;
    bit           window_open;
    bit           floor_missed;
    longint       window_beats;
    longint       window_cycles;
    longint       shortfall;
    longint       shortfall_low;
    longint       lag;
    packet_rate_t rates[$];

    longint      beats_total;

    function new(int port, agg_model model, bench_random random);
      this.port = port;
      this.model = model;
      this.random = random;
      mode = READY_ALWAYS;
      percent = 100;
      period_on = 1;
      period_off = 0;
      phase = 0;
      ready = 1;
      in_packet = 0;
      held = 0;
      relaxed = 0;
      pace_limit = PORT_PACE_RESET;
      bucket = 4 * 65536;
      bucket_settled = 2 * 65536;
      ready_streak = 0;
      floor_pace = 0;
      packet_beats = 0;
      packets_timed = 0;
      window_open = 0;
      beats_total = 0;
    endfunction

    function string name();
      return port ? "B" : "A";
    endfunction

    function void set_mode(ready_mode_t mode, int percent = 100, int on = 1, int off = 0);
      this.mode = mode;
      this.percent = percent;
      this.period_on = on;
      this.period_off = off;
      phase = 0;
    endfunction

    // Drops a partial packet, as a receiver reset after a flush or core reset
    function void abandon();
      current.delete();
      in_packet = 0;
      held = 0;
      bucket = 4 * 65536;
      bucket_settled = 2 * 65536;
      ready_streak = 0;
      window_open = 0;
    endfunction

    function bit busy();
      return in_packet;
    endfunction

    function void step(bit block_reset, bit valid, port_beat_t beat);
      if (block_reset) begin
        abandon();
        pace_limit = PORT_PACE_RESET;
        ready = next_ready();
        return;
      end

      if (held && !relaxed) begin
        if (!valid) begin
          model.report_error($sformatf("%t port %s: valid fell before its beat was taken",
                                       $realtime, name()));
        end else if (beat !== held_beat) begin
          model.report_error($sformatf("%t port %s: beat changed while stalled, %s then %s",
                                       $realtime, name(), agg_model::show(held_beat),
                                       agg_model::show(beat)));
        end
      end
      held = valid && !ready;
      held_beat = beat;

      ready_streak = ready ? ready_streak + 1 : 0;
      if (bucket > 4 * 65536) bucket = 4 * 65536;
      bucket += pace_limit;
      if (ready_streak < 3 || bucket_settled > 2 * 65536) bucket_settled = 2 * 65536;
      bucket_settled += pace_limit;

      if (valid && ready) begin
        beats_total++;
        bucket -= 65536;
        bucket_settled -= 65536;
        if (bucket < 0 || (ready_streak >= 3 && bucket_settled < 0)) begin
          model.report_error($sformatf("%t port %s: more beats than PACE %0d allows",
                                       $realtime, name(), pace_limit));
          bucket = 4 * 65536;
          bucket_settled = 2 * 65536;
        end
        if (beat.first) begin
          if (in_packet) begin
            model.report_error($sformatf("%t port %s: start inside a packet of %0d beats",
                                         $realtime, name(), current.size()));
          end
          current.delete();
          in_packet = 1;
          started = $realtime;
        end else if (!in_packet) begin
          model.report_error($sformatf("%t port %s: beat without start outside a packet, %s",
                                       $realtime, name(), agg_model::show(beat)));
        end
        if (in_packet) current.push_back(beat);
        if (beat.last && in_packet) begin
          model.port_packet(port, current, started);
          current.delete();
          in_packet = 0;
        end
      end

      check_floor(valid && ready, beat);
      ready = next_ready();
    endfunction

    // The shortfall against the floor rate, in 1/65536 beats, may rise by at
    // most four beats above its lowest point in the window. One report is
    // made for each packet, and the packet is still timed.
    function void check_floor(bit transfer, port_beat_t beat);
      if (floor_pace == 0 || !ready) begin
        window_open = 0;
        return;
      end
      if (transfer && beat.first) packet_beats = 0;
      if (transfer) packet_beats++;

      if (window_open) begin
        window_cycles++;
        shortfall += floor_pace;
        if (transfer) begin
          window_beats++;
          shortfall -= 65536;
        end
        if (shortfall - shortfall_low > lag) lag = shortfall - shortfall_low;
        if (shortfall - shortfall_low > 4 * 65536 && !floor_missed) begin
          model.report_error($sformatf("%t port %s: %0.2f beats below the floor of PACE %0d inside a packet, %0d beats in %0d cycles from its 16th beat",
                                       $realtime, name(), real'(shortfall - shortfall_low) / 65536.0 - 4.0,
                                       floor_pace, window_beats, window_cycles));
          floor_missed = 1;
        end
        if (shortfall < shortfall_low) shortfall_low = shortfall;
        if (transfer && beat.last) begin
          rates.push_back('{packets_timed, window_beats, window_cycles, lag});
          packets_timed++;
          window_open = 0;
        end
      end else if (transfer && packet_beats == 16 && !beat.last) begin
        window_open = 1;
        floor_missed = 0;
        window_beats = 0;
        window_cycles = 0;
        shortfall = 0;
        shortfall_low = 0;
        lag = 0;
      end
    endfunction

    function bit next_ready();
      case (mode)
        READY_ALWAYS: return 1;
        READY_NEVER:  return 0;
        READY_RANDOM: return random.percent(percent);
        default: begin
          phase = (phase + 1) % (period_on + period_off);
          return phase < period_on;
        end
      endcase
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Ring agent
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [15:0] header;
    logic [15:0] data;
  } ring_frame_t;

  class ring_request;
    ring_frame_t frame;
    bit          done;
    bit          lost;
    ring_frame_t response;
    longint      taken_cycle;
    bit          stalled;
  endclass

  class ring_agent;
    agg_model    model;
    bench_random random;

    // ring_in side
    ring_request send_queue[$];
    int          word;
    bit          valid;
    bit [15:0]   data;
    int          gap_percent;

    // ring_out side
    ready_mode_t mode;
    int          percent;
    bit          ready;
    bit          have_header;
    bit [15:0]   out_header;
    longint      header_cycle;
    bit          held;
    bit [15:0]   held_data;

    // Frames taken by the node, in order
    ring_request awaiting[$];
    ring_frame_t forwarded[$];

    int          responses;
    int          forwards;
    longint      cycle;

    function new(agg_model model, bench_random random);
      this.model = model;
      this.random = random;
      word = 0;
      valid = 0;
      data = '0;
      gap_percent = 0;
      mode = READY_ALWAYS;
      percent = 100;
      ready = 1;
      have_header = 0;
      held = 0;
      responses = 0;
      forwards = 0;
      cycle = 0;
    endfunction

    static function ring_frame_t request_frame(bit write, bit [2:0] node, bit [9:0] address,
                                               bit [15:0] data);
      ring_frame_t frame;
      frame.header = {1'b0, write, 1'b0, node, address};
      frame.data = data;
      return frame;
    endfunction

    function ring_request push(ring_frame_t frame);
      ring_request request;
      request = new();
      request.frame = frame;
      request.done = 0;
      request.lost = 0;
      send_queue.push_back(request);
      return request;
    endfunction

    function bit idle();
      return send_queue.size() == 0 && awaiting.size() == 0 && forwarded.size() == 0 && !valid;
    endfunction

    static function bit for_node(ring_frame_t frame);
      return !frame.header[15] && frame.header[12:10] == NODE_ID;
    endfunction

    // The access in flight is lost on a ring reset, and so are frames held
    // by the node for forwarding.
    function void reset();
      if (word != 0 && send_queue.size() != 0) begin
        send_queue[0].lost = 1;
        send_queue[0].done = 1;
        void'(send_queue.pop_front());
      end
      word = 0;
      valid = 0;
      foreach (awaiting[i]) begin
        awaiting[i].lost = 1;
        awaiting[i].done = 1;
      end
      awaiting.delete();
      forwarded.delete();
      have_header = 0;
      held = 0;
    endfunction

    function void step(bit ring_reset, bit in_ready, bit out_valid, bit [15:0] out_data, bit irq);
      cycle++;
      if (ring_reset) begin
        if (in_ready || out_valid || irq) begin
          model.report_error($sformatf("%t ring: ring_in_ready %0b ring_out_valid %0b ring_irq %0b in ring reset",
                                       $realtime, in_ready, out_valid, irq));
        end
        reset();
        ready = next_ready();
        return;
      end

      // ring_in is held off while a request for this node waits for its response
      if (in_ready && awaiting.size() != 0 && cycle > awaiting[awaiting.size() - 1].taken_cycle + 1) begin
        model.report_error($sformatf("%t ring: ring_in_ready high while a request waits for its response",
                                     $realtime));
      end

      // ring_in
      if (valid && in_ready) begin
        if (word == 0) begin
          word = 1;
        end else begin
          ring_request request;
          request = send_queue.pop_front();
          if (for_node(request.frame)) begin
            request.taken_cycle = cycle;
            request.stalled = 0;
            awaiting.push_back(request);
          end else begin
            forwarded.push_back(request.frame);
            request.done = 1;
          end
          word = 0;
        end
        valid = 0;
      end
      if (!valid && send_queue.size() != 0 && !(gap_percent > 0 && random.percent(gap_percent))) begin
        valid = 1;
        data = word ? send_queue[0].frame.data : send_queue[0].frame.header;
      end

      // ring_out
      if (!ready) begin
        foreach (awaiting[i]) awaiting[i].stalled = 1;
      end
      if (held) begin
        if (!out_valid || out_data != held_data) begin
          model.report_error($sformatf("%t ring: ring_out word 0x%04h not held until taken",
                                       $realtime, held_data));
        end
      end
      held = out_valid && !ready;
      held_data = out_data;
      if (out_valid && ready) begin
        if (!have_header) begin
          out_header = out_data;
          header_cycle = cycle;
          have_header = 1;
        end else begin
          have_header = 0;
          frame_out({out_header, out_data});
        end
      end
      ready = next_ready();
    endfunction

    function void frame_out(ring_frame_t frame);
      if (awaiting.size() != 0 && frame.header[15]
          && frame.header[14] == awaiting[0].frame.header[14]
          && frame.header[12:0] == awaiting[0].frame.header[12:0]) begin
        awaiting[0].response = frame;
        awaiting[0].done = 1;
        if (!awaiting[0].stalled && header_cycle - awaiting[0].taken_cycle > 16) begin
          model.report_error($sformatf("%t ring: response to 0x%04h presented %0d ring cycles after its request",
                                       $realtime, awaiting[0].frame.header,
                                       header_cycle - awaiting[0].taken_cycle));
        end
        void'(awaiting.pop_front());
        responses++;
        return;
      end
      if (forwarded.size() != 0 && frame == forwarded[0]) begin
        void'(forwarded.pop_front());
        forwards++;
        return;
      end
      model.report_error($sformatf("%t ring: unexpected frame 0x%04h 0x%04h", $realtime,
                                   frame.header, frame.data));
    endfunction

    function bit next_ready();
      case (mode)
        READY_ALWAYS: return 1;
        READY_NEVER:  return 0;
        default:      return random.percent(percent);
      endcase
    endfunction
  endclass

endpackage
