// ----------------------------------------------------------------------------
// output_scheduler.sv
// Output port: remap table, descriptor queue, page reads
// ----------------------------------------------------------------------------

module output_scheduler #(
  parameter int PAGES = 128,
  parameter int PORT  = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // remap table
  input  logic         table_write,
  input  logic [3:0]   table_index,
  input  logic [15:0]  table_wdata,
  output logic [255:0] table_flat,

  // settings and events
  input  logic [1:0]   lanes,
  input  logic         flush,
  input  logic [15:0]  pace,
  output logic         ev_packet_sent,

  // descriptor enqueue
  input  logic [3:0]   desc_valid,
  input  logic [127:0] desc_data,
  output logic [3:0]   desc_ready,

  // page links
  output logic [7:0]   link_read_page,
  input  logic [7:0]   link_read_next,

  // bank reads
  output logic         rd_valid,
  output logic [2:0]   rd_bank,
  output logic [8:0]   rd_row,
  input  logic         rd_ready,
  input  logic         rd_data_valid,
  input  logic [63:0]  rd_data,

  // page release
  output logic         release_valid,
  output logic [7:0]   release_page,

  // port pins
  output logic         port_valid,
  output logic [63:0]  port_data,
  output logic [7:0]   port_strobe,
  output logic         port_start,
  output logic         port_end,
  input  logic         port_ready
);

  localparam int PAGE_BITS  = $clog2(PAGES);
  localparam int PAGE_WORDS = 4096 / PAGES;
  localparam int WORD_BITS  = $clog2(PAGE_WORDS);
  localparam int INDEX_BITS = 10;

  // --------------------------------------------------------------------------
  // Remap table
  // --------------------------------------------------------------------------

  logic              table_clk;
  logic [15:0][15:0] table_entry;

  // Open during reset, so a simulation that starts in reset still loads the reset values.
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_write || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 16; i++) begin
        table_entry[i] <= 16'(((i % 4) << 1) | 1);
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (table_write && table_index == 4'(i)) begin
          table_entry[i] <= table_wdata;
        end
      end
    end
  end

  assign table_flat = table_entry;

  // --------------------------------------------------------------------------
  // Descriptor enqueue
  // --------------------------------------------------------------------------

  logic [3:0][6:0] queue_head;
  logic [3:0][6:0] queue_tail;
  logic [3:0][6:0] head_next;
  logic [3:0][6:0] tail_next;
  logic [1:0]      enqueue_last;
  logic [1:0]      enqueue_link;
  logic            enqueue_any;
  logic            write_valid;
  logic [5:0]      write_index;
  logic [31:0]     write_data;

  // round robin after the last granted link
  always_comb begin
    enqueue_any  = 1'b0;
    enqueue_link = enqueue_last;
    for (int i = 1; i <= 4; i++) begin
      if (!enqueue_any && desc_valid[2'(enqueue_last + 2'(i))]) begin
        enqueue_any  = 1'b1;
        enqueue_link = 2'(enqueue_last + 2'(i));
      end
    end
  end

  always_comb begin
    desc_ready = '0;
    desc_ready[enqueue_link] = enqueue_any;
  end

  always_comb begin
    tail_next = queue_tail;
    if (enqueue_any) begin
      tail_next[enqueue_link] = queue_tail[enqueue_link] + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_tail   <= '0;
      enqueue_last <= '0;
      write_valid  <= 1'b0;
    end else begin
      queue_tail  <= tail_next;
      write_valid <= enqueue_any;
      if (enqueue_any) begin
        enqueue_last <= enqueue_link;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_index <= queue_tail[enqueue_link][5:0];
    write_data  <= desc_data[32*enqueue_link +: 32];
  end

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------

  logic        fetch_issue;
  logic [1:0]  fetch_last;
  logic [5:0]  fetch_index;
  logic [31:0] queue_rdata;

  sram_256x32_2p u_queue (
    .clk      (clk),
    .a_enable (write_valid),
    .a_addr   ({enqueue_last, write_index}),
    .a_wdata  (write_data),
    .b_enable (fetch_issue),
    .b_addr   ({fetch_last, fetch_index}),
    .b_rdata  (queue_rdata)
  );

  // --------------------------------------------------------------------------
  // Descriptor fetch
  // --------------------------------------------------------------------------

  logic [3:0]      queue_filled;
  logic [1:0]      fetch_link;
  logic            fetch_any;
  logic            fetch_start;
  logic            fetch_walk_issue;
  logic            fetch_return;
  logic            fetch_walk_return;
  logic            flush_held;
  logic            flush_fall;
  logic [3:0][6:0] drain_count;
  logic            next_valid;
  logic            next_walk_held;
  logic            next_walk;
  logic [31:0]     next_desc;
  logic            take;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      queue_filled[i] = (queue_tail[i] != queue_head[i]);
    end
  end

  // round robin over links with a queued packet
  always_comb begin
    fetch_any  = 1'b0;
    fetch_link = fetch_last;
    for (int i = 1; i <= 4; i++) begin
      if (!fetch_any && queue_filled[2'(fetch_last + 2'(i))]) begin
        fetch_any  = 1'b1;
        fetch_link = 2'(fetch_last + 2'(i));
      end
    end
  end

  assign flush_fall  = flush_held & ~flush;
  assign fetch_start = fetch_any & ~fetch_issue & ~fetch_return & ~next_valid & ~flush_fall;

  always_comb begin
    head_next = queue_head;
    if (fetch_start) begin
      head_next[fetch_link] = queue_head[fetch_link] + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head        <= '0;
      fetch_last        <= '0;
      fetch_issue       <= 1'b0;
      fetch_index       <= '0;
      fetch_walk_issue  <= 1'b0;
      fetch_return      <= 1'b0;
      fetch_walk_return <= 1'b0;
    end else begin
      queue_head        <= head_next;
      fetch_issue       <= fetch_start;
      fetch_return      <= fetch_issue;
      fetch_walk_return <= fetch_walk_issue | flush;
      if (fetch_start) begin
        fetch_last       <= fetch_link;
        fetch_index      <= queue_head[fetch_link][5:0];
        fetch_walk_issue <= flush | (drain_count[fetch_link] != 7'd0);
      end
    end
  end

  // Descriptors queued when flush is cleared are still drained, so a short
  // flush empties the queue as it stood at that moment. No fetch starts in
  // the cycle the counts are loaded.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_held  <= 1'b0;
      drain_count <= '0;
    end else begin
      flush_held <= flush;
      for (int i = 0; i < 4; i++) begin
        if (flush_fall) begin
          drain_count[i] <= queue_tail[i] - queue_head[i];
        end else if (fetch_start && fetch_link == 2'(i) && drain_count[i] != 7'd0) begin
          drain_count[i] <= drain_count[i] - 7'd1;
        end
      end
    end
  end

  assign next_walk = next_walk_held | flush;

  always_ff @(posedge clk) begin
    if (fetch_return) begin
      next_desc <= queue_rdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid     <= 1'b0;
      next_walk_held <= 1'b0;
    end else if (fetch_return) begin
      next_valid     <= 1'b1;
      next_walk_held <= fetch_walk_return | flush;
    end else if (take) begin
      next_valid <= 1'b0;
    end else begin
      next_walk_held <= next_walk;
    end
  end

  // --------------------------------------------------------------------------
  // Next packet header and length
  // --------------------------------------------------------------------------

  logic [7:0]            next_identifier;
  logic [15:0]           next_word_count;
  logic                  next_short;
  logic [5:0]            next_ecc;
  logic [31:0]           next_header;
  logic [INDEX_BITS-1:0] next_last_word;

  assign next_identifier = next_desc[31:24];
  assign next_word_count = next_desc[23:8];
  assign next_short      = (next_identifier[5:4] == 2'b00);

  header_ecc_gen u_header_ecc (
    .identifier (next_identifier),
    .word_count (next_word_count),
    .ecc        (next_ecc)
  );

  assign next_header = {2'b00, next_ecc, next_word_count, next_identifier};

  // A stored long packet has a word count of at most 8186, so 13 bits carry
  // the length arithmetic.
  always_comb begin
    if (next_short) begin
      next_last_word = '0;
    end else begin
      next_last_word = INDEX_BITS'((next_word_count[12:0] + 13'd5) >> 3);
    end
  end

  // --------------------------------------------------------------------------
  // Read requester
  // --------------------------------------------------------------------------

  logic                  cur_active;
  logic                  cur_walk;
  logic [7:0]            cur_page;
  logic [INDEX_BITS-1:0] cur_word;
  logic [INDEX_BITS-1:0] cur_last_word;
  logic                  cur_page_end;
  logic                  cur_packet_end;
  logic                  walk_last_page;
  logic                  walk_step;
  logic                  cur_finish;
  logic                  request_load;
  logic                  rd_grant;
  logic                  rd_release;
  logic                  rd_discard;
  logic [3:0]            read_pipe_valid;
  logic [3:0]            read_pipe_discard;
  logic [3:0]            fifo_count;
  logic [3:0]            reserved;
  logic                  space_ok;
  logic [2:0]            info_count;
  logic                  info_push;

  assign rd_grant = rd_valid & rd_ready;

  // FIFO places held: stored words, reads in flight and the request presented
  assign reserved = fifo_count
                  + 4'(read_pipe_valid[0]) + 4'(read_pipe_valid[1])
                  + 4'(read_pipe_valid[2]) + 4'(read_pipe_valid[3])
                  + 4'(rd_valid);
  assign space_ok = (reserved < 4'd8);

  assign cur_packet_end = (cur_word == cur_last_word);
  assign cur_page_end   = &cur_word[WORD_BITS-1:0];
  assign walk_last_page = (cur_word[INDEX_BITS-1:WORD_BITS] == cur_last_word[INDEX_BITS-1:WORD_BITS]);

  assign request_load = cur_active & ~cur_walk & ~flush & space_ok & (~rd_valid | rd_ready);

  // A walked page waits until the presented read is granted, so the two
  // release sources never meet in one cycle.
  assign walk_step = cur_active & cur_walk & ~rd_valid;

  assign cur_finish = (request_load & cur_packet_end) | (walk_step & walk_last_page);

  assign take      = next_valid & (next_walk | (info_count != 3'd4)) & (~cur_active | cur_finish);
  assign info_push = take & ~next_walk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_active    <= 1'b0;
      cur_walk      <= 1'b0;
      cur_page      <= '0;
      cur_word      <= '0;
      cur_last_word <= '0;
    end else if (take) begin
      cur_active    <= 1'b1;
      cur_walk      <= next_walk;
      cur_page      <= next_desc[7:0];
      cur_word      <= '0;
      cur_last_word <= next_last_word;
    end else begin
      cur_walk <= cur_walk | flush;
      if (cur_finish) begin
        cur_active <= 1'b0;
      end
      if (request_load) begin
        cur_word <= cur_word + 1'b1;
        if (cur_page_end) begin
          cur_page <= link_read_next;
        end
      end else if (walk_step) begin
        cur_word <= {cur_word[INDEX_BITS-1:WORD_BITS] + 1'b1, WORD_BITS'(0)};
        cur_page <= link_read_next;
      end
    end
  end

  assign link_read_page = cur_page;

  // request register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      rd_bank    <= '0;
      rd_row     <= '0;
      rd_release <= 1'b0;
    end else if (request_load) begin
      rd_valid   <= 1'b1;
      rd_bank    <= cur_word[2:0];
      rd_row     <= {cur_page[PAGE_BITS-1:0], cur_word[WORD_BITS-1:3]};
      rd_release <= cur_page_end | cur_packet_end;
    end else if (rd_grant) begin
      rd_valid <= 1'b0;
    end
  end

  // A read presented when flush arrives is still granted, and its data is
  // dropped on return.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_discard        <= 1'b0;
      read_pipe_valid   <= '0;
      read_pipe_discard <= '0;
    end else begin
      rd_discard        <= ~request_load & (rd_discard | flush);
      read_pipe_valid   <= {read_pipe_valid[2:0], rd_grant};
      read_pipe_discard <= {read_pipe_discard[2:0] | {3{flush}}, rd_discard | flush};
    end
  end

  // page release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_page  <= '0;
    end else begin
      release_valid <= (rd_grant & rd_release) | walk_step;
      release_page  <= walk_step ? cur_page : 8'(rd_row[8 -: PAGE_BITS]);
    end
  end

  // --------------------------------------------------------------------------
  // Packet information FIFO
  // --------------------------------------------------------------------------

  logic [31:0] info_header [4];
  logic [1:0]  info_write;
  logic [1:0]  info_read;
  logic        packet_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write <= '0;
      info_read  <= '0;
      info_count <= '0;
    end else if (flush) begin
      info_write <= '0;
      info_read  <= '0;
      info_count <= '0;
    end else begin
      info_write <= info_write + 2'(info_push);
      info_read  <= info_read + 2'(packet_done);
      info_count <= info_count + 3'(info_push) - 3'(packet_done);
    end
  end

  // The free entry is written every cycle and kept by the push, which keeps
  // the late read grant off the entry enables.
  always_ff @(posedge clk) begin
    if (info_count != 3'd4) begin
      info_header[info_write] <= next_header;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch FIFO
  // --------------------------------------------------------------------------

  logic        fifo_clk;
  logic        fifo_push;
  logic        word_pop;
  logic [2:0]  fifo_write;
  logic [2:0]  fifo_read;
  logic [63:0] fifo_word [8];

  assign fifo_push = rd_data_valid & ~read_pipe_discard[3] & ~flush;

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (fifo_push),
    .test_enable (test_enable),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk) begin
    if (fifo_push) begin
      fifo_word[fifo_write] <= rd_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else if (flush) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      fifo_write <= fifo_write + 3'(fifo_push);
      fifo_read  <= fifo_read + 3'(word_pop);
      fifo_count <= fifo_count + 4'(fifo_push) - 4'(word_pop);
    end
  end

  // --------------------------------------------------------------------------
  // Lane distributor
  // --------------------------------------------------------------------------

  lane_distributor u_lanes (
    .clk            (clk),
    .rst_n          (rst_n),
    .lanes          (lanes),
    .pace           (pace),
    .flush          (flush),
    .word_valid     (fifo_count != 4'd0),
    .word_data      (fifo_word[fifo_read]),
    .word_pop       (word_pop),
    .packet_valid   (info_count != 3'd0),
    .packet_header  (info_header[info_read]),
    .packet_done    (packet_done),
    .port_valid     (port_valid),
    .port_data      (port_data),
    .port_strobe    (port_strobe),
    .port_start     (port_start),
    .port_end       (port_end),
    .port_ready     (port_ready),
    .ev_packet_sent (ev_packet_sent)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      parameter_range : assert ((PORT == 0 || PORT == 1) && PAGES >= 64 && PAGES <= 256 && (PAGES & (PAGES - 1)) == 0);

      queue_no_overflow : assert (!enqueue_any || (queue_tail[enqueue_link] - queue_head[enqueue_link]) < 7'd64);

      fifo_no_overflow  : assert (reserved <= 4'd8);
      fifo_no_underflow : assert (!word_pop || fifo_count != 4'd0);
      info_no_overflow  : assert (!info_push || info_count != 3'd4);
      info_no_underflow : assert (!packet_done || info_count != 3'd0);

      read_latency : assert (rd_data_valid == read_pipe_valid[3]);

      long_packet_length : assert (!take || next_short || next_word_count <= 16'd8186);
      first_page_range   : assert (!take || {1'b0, next_desc[7:0]} < 9'(PAGES));
      next_page_range    : assert (!((request_load && cur_page_end && !cur_packet_end) || (walk_step && !walk_last_page))
                                   || {1'b0, link_read_next} < 9'(PAGES));

      // Every page of a packet is released once: a pending read that
      // releases its page never shares it with the requester, and one that
      // does not leaves the page to the requester.
      release_handover : assert (!(rd_valid && cur_active) || rd_release == (rd_row[8 -: PAGE_BITS] != cur_page[PAGE_BITS-1:0]));
    end
  end

endmodule
