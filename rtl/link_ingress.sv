// ----------------------------------------------------------------------------
// link_ingress.sv
// Link ingress: header check, packing and page writes
// ----------------------------------------------------------------------------

module link_ingress #(
  parameter int PAGES = 128,
  /* verilator lint_off UNUSEDPARAM */
  parameter int LINK  = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // Link stream
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic        in_last,
  output logic        in_ready,

  // Remap entries of this link
  input  logic [63:0] entries_a,
  input  logic [63:0] entries_b,
  input  logic        flush_a,
  input  logic        flush_b,

  // Page allocation
  output logic        page_request,
  input  logic        page_grant,
  input  logic [7:0]  grant_page,

  // Page use
  output logic        page_use_valid,
  output logic [7:0]  page_use_page,
  output logic [1:0]  page_use_readers,
  output logic        page_use_prev_valid,
  output logic [7:0]  page_use_prev,

  // Discard after writing
  output logic        discard_valid,
  output logic [7:0]  discard_first_page,
  output logic [5:0]  discard_pages,
  input  logic        discard_ready,

  // Charge return and credit mirror
  output logic        return_valid,
  output logic [5:0]  return_pages,
  input  logic        credit_pulse,

  // Buffer write port
  output logic        wr_valid,
  output logic [2:0]  wr_bank,
  output logic [8:0]  wr_row,
  output logic [63:0] wr_data,
  input  logic        wr_ready,

  // Descriptors
  output logic        desc_valid_a,
  output logic        desc_valid_b,
  output logic [31:0] desc_data,
  input  logic        desc_ready_a,
  input  logic        desc_ready_b,

  // Events
  output logic        ev_packet,
  output logic        ev_corrected,
  output logic        ev_header_error,
  output logic        ev_length_error,
  output logic        ev_dropped,
  output logic        ev_discard,
  output logic        ev_remap_refused_a,
  output logic        ev_remap_refused_b
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int PAGE_BITS   = $clog2(PAGES);
  localparam int PAGE_BYTES  = 32768 / PAGES;
  localparam int PAGE_WORDS  = PAGE_BYTES / 8;
  localparam int WORD_BITS   = $clog2(PAGE_WORDS);
  localparam int PAGE_BEATS  = PAGE_BYTES / 4;
  localparam int BEAT_BITS   = $clog2(PAGE_BEATS);
  localparam int QUOTA       = PAGES / 4;
  localparam int COUNT_BITS  = $clog2(QUOTA + 1);

  // Beat indices saturate at 2048, the first beat past the largest packet
  // and past the charge cap (QUOTA pages of PAGE_BEATS beats at any PAGES).
  localparam logic [11:0] INDEX_CAP = 12'd2048;

  // LINK, flush_a and flush_b are part of the common unit interface. They do
  // not change what is stored or charged, because a flushing scheduler still
  // takes its descriptors and releases the pages itself.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_flush;
  assign unused_flush = flush_a ^ flush_b;
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic starts_page(input logic [11:0] index);
    return (index < INDEX_CAP) && (index[BEAT_BITS-1:0] == '0);
  endfunction

  function automatic logic [11:0] next_index(input logic [11:0] index);
    return index[11] ? index : index + 12'd1;
  endfunction

  // Returns {refused, vc_out, dt_out} for one remap entry.
  function automatic logic [8:0] remap(input logic [15:0] entry, input logic [5:0] dt);
    logic       match;
    logic       same_class;
    logic [5:0] dt_out;
    match      = entry[3] && (entry[9:4] == dt);
    same_class = (entry[15:14] != 2'b00) == (dt[5:4] != 2'b00);
    dt_out     = (match && same_class) ? entry[15:10] : dt;
    return {entry[0] && match && !same_class, entry[2:1], dt_out};
  endfunction

  // ---------------------------------------------------------------------------
  // Input FIFO
  // ---------------------------------------------------------------------------

  logic [31:0] input_data [2];
  logic [1:0]  input_last;
  logic        input_write_ptr;
  logic        input_read_ptr;
  logic [1:0]  input_count;
  logic        accept;
  logic        input_pop;

  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data[input_write_ptr] <= in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_last      <= 2'b00;
      input_write_ptr <= 1'b0;
      input_read_ptr  <= 1'b0;
      input_count     <= 2'd0;
    end else begin
      if (accept) begin
        input_last[input_write_ptr] <= in_last;
        input_write_ptr             <= !input_write_ptr;
      end
      if (input_pop) begin
        input_read_ptr <= !input_read_ptr;
      end
      input_count <= input_count + 2'(accept) - 2'(input_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Charge count and link ready
  // ---------------------------------------------------------------------------

  logic [11:0]           link_index;
  logic [11:0]           link_index_step;
  logic [COUNT_BITS-1:0] credit;
  logic [COUNT_BITS-1:0] credit_kept;
  logic [COUNT_BITS-1:0] credit_charged;
  logic                  charge_now;
  logic                  charge_step;
  logic                  empty_kept;
  logic                  empty_charged;
  logic                  link_charge;
  logic                  charge_ahead;
  logic                  credit_empty;
  logic [2:0]            input_count_bound;
  logic                  ready_next;

  // Both outcomes of the beat on the pins are prepared from registers, so
  // that in_valid and in_last pass only a few gates on their way to in_ready.
  assign link_index_step = next_index(link_index);
  assign charge_now      = starts_page(link_index);
  assign charge_step     = starts_page(link_index_step);
  assign credit_kept     = credit + COUNT_BITS'(credit_pulse);
  assign credit_charged  = credit_kept - COUNT_BITS'(1);
  assign empty_kept      = (credit_kept == '0);
  assign empty_charged   = (credit_charged == '0);

  assign link_charge  = accept && charge_now;
  assign charge_ahead = accept ? (in_last || charge_step) : charge_now;
  assign credit_empty = link_charge ? empty_charged : empty_kept;

  // Assume a beat arrives whenever ready is high, so in_valid stays out of
  // the room check.
  assign input_count_bound = 3'(input_count) + 3'(in_ready) - 3'(input_pop);

  assign ready_next = (input_count_bound < 3'd2) && !(charge_ahead && credit_empty);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_index <= 12'd0;
      credit     <= '0;
      in_ready   <= 1'b0;
    end else begin
      if (accept) begin
        link_index <= in_last ? 12'd0 : link_index_step;
      end
      credit   <= link_charge ? credit_charged : credit_kept;
      in_ready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: header ECC
  // ---------------------------------------------------------------------------

  logic [31:0] input_head;
  logic        input_head_last;
  logic [31:0] checked_header;
  logic        header_corrected;
  logic        header_uncorrectable;
  logic        expect_header;

  logic        s1_valid;
  logic [31:0] s1_data;
  logic        s1_last;
  logic        s1_header;
  logic        s1_corrected;
  logic        s1_uncorrectable;
  logic        s2_free;

  assign input_head      = input_data[input_read_ptr];
  assign input_head_last = input_last[input_read_ptr];

  header_ecc u_header_ecc (
    .header           (input_head),
    .corrected_header (checked_header),
    .corrected        (header_corrected),
    .uncorrectable    (header_uncorrectable)
  );

  assign input_pop = (input_count != 2'd0) && (!s1_valid || s2_free);

  always_ff @(posedge clk) begin
    if (input_pop) begin
      s1_data <= expect_header ? checked_header : input_head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_header    <= 1'b1;
      s1_valid         <= 1'b0;
      s1_last          <= 1'b0;
      s1_header        <= 1'b0;
      s1_corrected     <= 1'b0;
      s1_uncorrectable <= 1'b0;
    end else begin
      if (input_pop) begin
        expect_header    <= input_head_last;
        s1_valid         <= 1'b1;
        s1_last          <= input_head_last;
        s1_header        <= expect_header;
        s1_corrected     <= expect_header && header_corrected;
        s1_uncorrectable <= expect_header && header_uncorrectable;
      end else if (s2_free) begin
        s1_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Header parse and remap lookup
  // ---------------------------------------------------------------------------

  logic [5:0]  parse_dt;
  logic [1:0]  parse_vc;
  logic [15:0] parse_wc;
  logic        parse_long;
  logic        parse_oversize;
  logic [10:0] parse_last_index;
  logic [15:0] parse_entry_a;
  logic [15:0] parse_entry_b;
  logic [8:0]  parse_remap_a;
  logic [8:0]  parse_remap_b;
  logic        parse_drop;

  assign parse_dt   = s1_data[5:0];
  assign parse_vc   = s1_data[7:6];
  assign parse_wc   = s1_data[23:8];
  assign parse_long = (parse_dt[5:4] != 2'b00);

  // Expected beats are 1 + ceil((WC + 2) / 4), kept as the index of the
  // final beat. WC above 8186 needs more than 2048 beats.
  assign parse_oversize   = parse_long && (parse_wc > 16'd8186);
  assign parse_last_index = parse_long ? 11'((parse_wc + 16'd5) >> 2) : 11'd0;

  assign parse_entry_a = entries_a[16*parse_vc +: 16];
  assign parse_entry_b = entries_b[16*parse_vc +: 16];
  assign parse_remap_a = remap(parse_entry_a, parse_dt);
  assign parse_remap_b = remap(parse_entry_b, parse_dt);

  assign parse_drop = s1_uncorrectable
                   || parse_oversize
                   || !(parse_entry_a[0] || parse_entry_b[0]);

  // ---------------------------------------------------------------------------
  // Packet context
  // ---------------------------------------------------------------------------

  logic        s1_advance;
  logic        packet_drop;
  logic [10:0] packet_last_index;
  logic [15:0] packet_wc;
  logic [7:0]  packet_di_a;
  logic [7:0]  packet_di_b;
  logic        packet_enable_a;
  logic        packet_enable_b;
  logic        packet_refused_a;
  logic        packet_refused_b;

  assign s1_advance = s1_valid && s2_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_drop       <= 1'b0;
      packet_last_index <= 11'd0;
      packet_wc         <= 16'd0;
      packet_di_a       <= 8'd0;
      packet_di_b       <= 8'd0;
      packet_enable_a   <= 1'b0;
      packet_enable_b   <= 1'b0;
      packet_refused_a  <= 1'b0;
      packet_refused_b  <= 1'b0;
    end else if (s1_advance && s1_header) begin
      packet_drop       <= parse_drop;
      packet_last_index <= parse_last_index;
      packet_wc         <= parse_wc;
      packet_di_a       <= parse_remap_a[7:0];
      packet_di_b       <= parse_remap_b[7:0];
      packet_enable_a   <= parse_entry_a[0];
      packet_enable_b   <= parse_entry_b[0];
      packet_refused_a  <= parse_remap_a[8];
      packet_refused_b  <= parse_remap_b[8];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2 entry: per beat decisions
  // ---------------------------------------------------------------------------

  logic [11:0] beat_index;
  logic [11:0] entry_index;
  logic        entry_write;
  logic        entry_end;
  logic        entry_page_start;
  logic        entry_push;

  always_comb begin
    if (s1_header) begin
      entry_index = 12'd0;
      entry_write = !parse_drop;
      entry_end   = !parse_long;
    end else begin
      entry_index = next_index(beat_index);
      entry_write = !packet_drop && (beat_index < {1'b0, packet_last_index});
      entry_end   = (entry_index == {1'b0, packet_last_index});
    end
  end

  assign entry_page_start = entry_write && (entry_index[BEAT_BITS-1:0] == '0);
  assign entry_push       = entry_write && (entry_index[0] || s1_last);

  // ---------------------------------------------------------------------------
  // Stage 2: packing, pages and packet end
  // ---------------------------------------------------------------------------

  logic        s2_valid;
  logic [31:0] s2_data;
  logic        s2_last;
  logic        s2_header;
  logic        s2_corrected;
  logic        s2_uncorrectable;
  logic        s2_write;
  logic        s2_end;
  logic        s2_page_start;
  logic        s2_push;
  logic        s2_hold;
  logic        s2_consume;

  logic                  spare_valid;
  logic [PAGE_BITS-1:0]  spare_page;
  logic [PAGE_BITS-1:0]  current_page;
  logic                  current_page_valid;
  logic [PAGE_BITS-1:0]  first_page;
  logic [COUNT_BITS-1:0] page_count;
  logic [PAGE_BITS-1:0]  packet_first_page;
  logic [COUNT_BITS-1:0] packet_pages;
  logic [COUNT_BITS-1:0] packet_charge;
  logic [PAGE_BITS-1:0]  push_page;

  logic                  write_full;
  logic                  slot_busy;
  logic                  slot_load;
  logic                  length_error;

  always_ff @(posedge clk) begin
    if (s1_advance) begin
      s2_data <= s1_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid         <= 1'b0;
      s2_last          <= 1'b0;
      s2_header        <= 1'b0;
      s2_corrected     <= 1'b0;
      s2_uncorrectable <= 1'b0;
      s2_write         <= 1'b0;
      s2_end           <= 1'b0;
      s2_page_start    <= 1'b0;
      s2_push          <= 1'b0;
      beat_index       <= 12'd0;
    end else if (s2_free) begin
      s2_valid <= s1_advance;
      if (s1_advance) begin
        s2_last          <= s1_last;
        s2_header        <= s1_header;
        s2_corrected     <= s1_corrected;
        s2_uncorrectable <= s1_uncorrectable;
        s2_write         <= entry_write;
        s2_end           <= entry_end;
        s2_page_start    <= entry_page_start;
        s2_push          <= entry_push;
        beat_index       <= entry_index;
      end
    end
  end

  // Stall conditions
  assign s2_hold = (s2_push && write_full)
                || (s2_page_start && !spare_valid)
                || (s2_last && !packet_drop && slot_busy);

  assign s2_consume = s2_valid && !s2_hold;
  assign s2_free    = !s2_valid || !s2_hold;

  // Page bookkeeping
  assign packet_first_page = (s2_page_start && s2_header) ? spare_page : first_page;
  assign push_page         = s2_page_start ? spare_page : current_page;

  always_comb begin
    packet_pages = page_count;
    if (s2_page_start) begin
      packet_pages = s2_header ? COUNT_BITS'(1) : page_count + COUNT_BITS'(1);
    end
  end

  assign packet_charge = beat_index[11] ? COUNT_BITS'(QUOTA)
                                        : COUNT_BITS'(beat_index[10:BEAT_BITS]) + COUNT_BITS'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid        <= 1'b0;
      spare_page         <= '0;
      current_page       <= '0;
      current_page_valid <= 1'b0;
      first_page         <= '0;
      page_count         <= '0;
    end else begin
      if (page_grant) begin
        spare_valid <= 1'b1;
        spare_page  <= grant_page[PAGE_BITS-1:0];
      end
      if (s2_consume && s2_page_start) begin
        spare_valid        <= 1'b0;
        current_page       <= spare_page;
        current_page_valid <= 1'b1;
        first_page         <= packet_first_page;
        page_count         <= packet_pages;
      end
      if (s2_consume && s2_last) begin
        current_page_valid <= 1'b0;
      end
    end
  end

  assign page_request = !spare_valid;

  // Page use, charge return and events
  assign length_error = s2_last && !packet_drop && !s2_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_use_valid      <= 1'b0;
      page_use_page       <= 8'd0;
      page_use_readers    <= 2'd0;
      page_use_prev_valid <= 1'b0;
      page_use_prev       <= 8'd0;
      return_valid        <= 1'b0;
      return_pages        <= 6'd0;
      ev_corrected        <= 1'b0;
      ev_header_error     <= 1'b0;
      ev_length_error     <= 1'b0;
      ev_dropped          <= 1'b0;
      ev_discard          <= 1'b0;
      ev_remap_refused_a  <= 1'b0;
      ev_remap_refused_b  <= 1'b0;
    end else begin
      page_use_valid     <= s2_consume && s2_page_start;
      return_valid       <= s2_consume && s2_last && (packet_drop || !s2_end);
      ev_corrected       <= s2_consume && s2_header && s2_corrected;
      ev_header_error    <= s2_consume && s2_header && s2_uncorrectable;
      ev_length_error    <= s2_consume && length_error;
      ev_dropped         <= s2_consume && s2_header && packet_drop && !s2_uncorrectable;
      ev_discard         <= s2_consume && ((s2_header && packet_drop) || length_error);
      ev_remap_refused_a <= s2_consume && s2_header && !packet_drop && packet_refused_a;
      ev_remap_refused_b <= s2_consume && s2_header && !packet_drop && packet_refused_b;
      if (s2_consume && s2_page_start) begin
        page_use_page       <= 8'(spare_page);
        page_use_readers    <= {packet_enable_a && packet_enable_b, packet_enable_a ^ packet_enable_b};
        page_use_prev_valid <= !s2_header;
        page_use_prev       <= 8'(current_page);
      end
      if (s2_consume && s2_last) begin
        return_pages <= 6'(packet_charge);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packing register and write FIFO
  // ---------------------------------------------------------------------------

  logic        pack_enable;
  logic        pack_clk;
  logic [31:0] pack_low;
  logic [63:0] write_data [4];
  logic [2:0]  write_bank [4];
  logic [8:0]  write_row  [4];
  logic [1:0]  write_head;
  logic [1:0]  write_tail;
  logic [2:0]  write_count;
  logic [2:0]  write_count_next;
  logic        write_push;
  logic        write_pop;

  assign pack_enable = s2_consume && s2_write;
  assign write_push  = s2_consume && s2_push;
  assign write_pop   = wr_valid && wr_ready;

  // Open during reset, so a simulation that starts in reset still loads the reset values.
  clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_enable || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (pack_clk)
  );

  always_ff @(posedge pack_clk) begin
    if (!beat_index[0]) begin
      pack_low <= s2_data;
    end
    if (s2_push) begin
      write_data[write_tail] <= beat_index[0] ? {s2_data, pack_low} : {32'd0, s2_data};
    end
  end

  // Addresses are reset so that the arbiter never decodes an unknown bank.
  always_ff @(posedge pack_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        write_bank[i] <= 3'd0;
        write_row[i]  <= 9'd0;
      end
    end else if (s2_push) begin
      write_bank[write_tail] <= beat_index[3:1];
      write_row[write_tail]  <= 9'({push_page, beat_index[WORD_BITS:4]});
    end
  end

  assign write_count_next = write_count + 3'(write_push) - 3'(write_pop);
  assign write_full       = write_count[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_head  <= 2'd0;
      write_tail  <= 2'd0;
      write_count <= 3'd0;
    end else begin
      if (write_push) begin
        write_tail <= write_tail + 2'd1;
      end
      if (write_pop) begin
        write_head <= write_head + 2'd1;
      end
      write_count <= write_count_next;
    end
  end

  assign wr_valid = (write_count != 3'd0);
  assign wr_bank  = write_bank[write_head];
  assign wr_row   = write_row[write_head];
  assign wr_data  = write_data[write_head];

  // ---------------------------------------------------------------------------
  // Descriptor and discard slot
  // ---------------------------------------------------------------------------

  // Both ports share desc_data. When their data identifiers differ, port A
  // takes the descriptor first and port B gets its own identifier after.
  typedef enum logic [1:0] {
    SLOT_IDLE  = 2'd0,
    SLOT_DRAIN = 2'd1,
    SLOT_SHOW  = 2'd2
  } slot_state_t;

  slot_state_t           slot_state;
  logic [2:0]            slot_count;
  logic                  slot_discard;
  logic                  slot_want_a;
  logic                  slot_want_b;
  logic                  slot_follow_b;
  logic [7:0]            slot_di_b;
  logic [COUNT_BITS-1:0] slot_pages;

  assign slot_busy = (slot_state != SLOT_IDLE);
  assign slot_load = s2_consume && s2_last && !packet_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_state    <= SLOT_IDLE;
      slot_count    <= 3'd0;
      slot_discard  <= 1'b0;
      slot_want_a   <= 1'b0;
      slot_want_b   <= 1'b0;
      slot_follow_b <= 1'b0;
      slot_di_b     <= 8'd0;
      slot_pages    <= '0;
      desc_data     <= 32'd0;
      desc_valid_a  <= 1'b0;
      desc_valid_b  <= 1'b0;
      discard_valid <= 1'b0;
      ev_packet     <= 1'b0;
    end else begin
      ev_packet <= 1'b0;
      case (slot_state)
        SLOT_IDLE: begin
          if (slot_load) begin
            slot_state    <= SLOT_DRAIN;
            slot_count    <= write_count_next;
            slot_discard  <= !s2_end;
            slot_want_a   <= packet_enable_a;
            slot_want_b   <= packet_enable_b;
            slot_follow_b <= s2_end && packet_enable_a && packet_enable_b && (packet_di_a != packet_di_b);
            slot_di_b     <= packet_di_b;
            slot_pages    <= packet_pages;
            desc_data     <= {packet_enable_a ? packet_di_a : packet_di_b, packet_wc, 8'(packet_first_page)};
          end
        end
        SLOT_DRAIN: begin
          if (slot_count == 3'd0) begin
            slot_state    <= SLOT_SHOW;
            discard_valid <= slot_discard;
            desc_valid_a  <= !slot_discard && slot_want_a;
            desc_valid_b  <= !slot_discard && slot_want_b && !slot_follow_b;
            ev_packet     <= !slot_discard;
          end else if (write_pop) begin
            slot_count <= slot_count - 3'd1;
          end
        end
        SLOT_SHOW: begin
          if (desc_valid_a && desc_ready_a) begin
            desc_valid_a <= 1'b0;
            if (slot_follow_b) begin
              desc_data[31:24] <= slot_di_b;
              desc_valid_b     <= 1'b1;
              slot_follow_b    <= 1'b0;
            end
          end
          if (desc_valid_b && desc_ready_b) begin
            desc_valid_b <= 1'b0;
          end
          if (discard_valid && discard_ready) begin
            discard_valid <= 1'b0;
          end
          if (!desc_valid_a && !desc_valid_b && !discard_valid && !slot_follow_b) begin
            slot_state <= SLOT_IDLE;
          end
        end
        default: begin
          slot_state <= SLOT_IDLE;
        end
      endcase
    end
  end

  assign discard_first_page = desc_data[7:0];
  assign discard_pages      = 6'(slot_pages);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  /* verilator lint_off SYNCASYNCNET */

  // Page ownership
  assert property (@(posedge clk) disable iff (!rst_n) !page_grant || !spare_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !page_grant || ({1'b0, grant_page} < 9'(PAGES)));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !write_push || (s2_page_start ? spare_valid : current_page_valid));

  // Charge and credit bounds
  assert property (@(posedge clk) disable iff (!rst_n) credit <= COUNT_BITS'(QUOTA));
  assert property (@(posedge clk) disable iff (!rst_n) page_count <= COUNT_BITS'(QUOTA));
  assert property (@(posedge clk) disable iff (!rst_n) !accept || (link_index <= INDEX_CAP));
  assert property (@(posedge clk) disable iff (!rst_n) !link_charge || (credit != '0));

  // Descriptor after the last write
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(desc_valid_a || desc_valid_b || discard_valid) || (slot_count == 3'd0));
  assert property (@(posedge clk) disable iff (!rst_n) write_count <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) input_count <= 2'd2);

  /* verilator lint_on SYNCASYNCNET */

endmodule
