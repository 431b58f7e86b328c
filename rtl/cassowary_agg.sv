// ----------------------------------------------------------------------------
// cassowary_agg.sv
// Four-link CSI-2 replicator and aggregator, top level
// ----------------------------------------------------------------------------

module cassowary_agg #(
  parameter int         PAGES   = 64,
  parameter logic [2:0] NODE_ID = 3'd1
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  input  logic        link0_valid,
  input  logic        link0_last,
  input  logic [31:0] link0_data,
  output logic        link0_ready,
  output logic        link0_credit,

  input  logic        link1_valid,
  input  logic        link1_last,
  input  logic [31:0] link1_data,
  output logic        link1_ready,
  output logic        link1_credit,

  input  logic        link2_valid,
  input  logic        link2_last,
  input  logic [31:0] link2_data,
  output logic        link2_ready,
  output logic        link2_credit,

  input  logic        link3_valid,
  input  logic        link3_last,
  input  logic [31:0] link3_data,
  output logic        link3_ready,
  output logic        link3_credit,

  output logic        port_a_valid,
  output logic        port_a_start,
  output logic        port_a_end,
  output logic [63:0] port_a_data,
  output logic [7:0]  port_a_strobe,
  input  logic        port_a_ready,

  output logic        port_b_valid,
  output logic        port_b_start,
  output logic        port_b_end,
  output logic [63:0] port_b_data,
  output logic [7:0]  port_b_strobe,
  input  logic        port_b_ready,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,
  output logic        ring_irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_rst_n;
  logic ring_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_n     (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // --------------------------------------------------------------------------
  // Internal nets
  // --------------------------------------------------------------------------
  // page allocation and use
  logic [3:0]   page_request;
  logic [3:0]   page_grant;
  logic [7:0]   grant_page;
  logic [3:0]   page_use_valid;
  logic [31:0]  page_use_page;
  logic [7:0]   page_use_readers;
  logic [3:0]   page_use_prev_valid;
  logic [31:0]  page_use_prev;

  // discards, charge returns and credits
  logic [3:0]   discard_valid;
  logic [31:0]  discard_first_page;
  logic [23:0]  discard_pages;
  logic [3:0]   discard_ready;
  logic [3:0]   return_valid;
  logic [23:0]  return_pages;
  logic [3:0]   credit;

  // buffer writes
  logic [3:0]   wr_valid;
  logic [11:0]  wr_bank;
  logic [35:0]  wr_row;
  logic [255:0] wr_data;
  logic [3:0]   wr_ready;

  // descriptors
  logic [3:0]   desc_valid_a;
  logic [3:0]   desc_valid_b;
  logic [127:0] desc_data;
  logic [3:0]   desc_ready_a;
  logic [3:0]   desc_ready_b;

  // ingress events
  logic [3:0]   ev_packet;
  logic [3:0]   ev_corrected;
  logic [3:0]   ev_header_error;
  logic [3:0]   ev_length_error;
  logic [3:0]   ev_dropped;
  logic [3:0]   ev_discard;
  logic [3:0]   ev_remap_refused_a;
  logic [3:0]   ev_remap_refused_b;

  // scheduler reads, reader a in bit 0
  logic [1:0]   rd_valid;
  logic [5:0]   rd_bank;
  logic [17:0]  rd_row;
  logic [1:0]   rd_ready;
  logic [1:0]   rd_data_valid;
  logic [63:0]  rd_data_a;
  logic [63:0]  rd_data_b;

  // releases and page links
  logic         release_valid_a;
  logic [7:0]   release_page_a;
  logic         release_valid_b;
  logic [7:0]   release_page_b;
  logic [7:0]   link_read_page_a;
  logic [7:0]   link_read_next_a;
  logic [7:0]   link_read_page_b;
  logic [7:0]   link_read_next_b;

  // banks
  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [71:0]  bank_addr;
  logic [255:0] pair_wdata;
  logic [511:0] bank_rdata;

  // registers and remap tables
  logic [1:0]   lanes_a;
  logic         flush_a;
  logic [15:0]  pace_a;
  logic [1:0]   lanes_b;
  logic         flush_b;
  logic [15:0]  pace_b;
  logic         table_write_a;
  logic         table_write_b;
  logic [3:0]   table_index;
  logic [15:0]  table_wdata;
  logic [255:0] table_flat_a;
  logic [255:0] table_flat_b;
  logic         ev_packet_sent_a;
  logic         ev_packet_sent_b;

  // ring handshake
  logic         ring_req;
  logic [9:0]   ring_addr;
  logic         ring_write;
  logic [15:0]  ring_wdata;
  logic         core_ack;
  logic [15:0]  core_rdata;
  logic         core_error;
  logic         core_ready;
  logic         core_irq;

  assign link0_credit = credit[0];
  assign link1_credit = credit[1];
  assign link2_credit = credit[2];
  assign link3_credit = credit[3];

  // --------------------------------------------------------------------------
  // Link ingress
  // --------------------------------------------------------------------------
  link_ingress #(
    .PAGES (PAGES),
    .LINK  (0)
  ) u_ingress_0 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .in_valid            (link0_valid),
    .in_data             (link0_data),
    .in_last             (link0_last),
    .in_ready            (link0_ready),
    .entries_a           (table_flat_a[63:0]),
    .entries_b           (table_flat_b[63:0]),
    .flush_a             (flush_a),
    .flush_b             (flush_b),
    .page_request        (page_request[0]),
    .page_grant          (page_grant[0]),
    .grant_page          (grant_page),
    .page_use_valid      (page_use_valid[0]),
    .page_use_page       (page_use_page[7:0]),
    .page_use_readers    (page_use_readers[1:0]),
    .page_use_prev_valid (page_use_prev_valid[0]),
    .page_use_prev       (page_use_prev[7:0]),
    .discard_valid       (discard_valid[0]),
    .discard_first_page  (discard_first_page[7:0]),
    .discard_pages       (discard_pages[5:0]),
    .discard_ready       (discard_ready[0]),
    .return_valid        (return_valid[0]),
    .return_pages        (return_pages[5:0]),
    .credit_pulse        (credit[0]),
    .wr_valid            (wr_valid[0]),
    .wr_bank             (wr_bank[2:0]),
    .wr_row              (wr_row[8:0]),
    .wr_data             (wr_data[63:0]),
    .wr_ready            (wr_ready[0]),
    .desc_valid_a        (desc_valid_a[0]),
    .desc_valid_b        (desc_valid_b[0]),
    .desc_data           (desc_data[31:0]),
    .desc_ready_a        (desc_ready_a[0]),
    .desc_ready_b        (desc_ready_b[0]),
    .ev_packet           (ev_packet[0]),
    .ev_corrected        (ev_corrected[0]),
    .ev_header_error     (ev_header_error[0]),
    .ev_length_error     (ev_length_error[0]),
    .ev_dropped          (ev_dropped[0]),
    .ev_discard          (ev_discard[0]),
    .ev_remap_refused_a  (ev_remap_refused_a[0]),
    .ev_remap_refused_b  (ev_remap_refused_b[0])
  );

  link_ingress #(
    .PAGES (PAGES),
    .LINK  (1)
  ) u_ingress_1 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .in_valid            (link1_valid),
    .in_data             (link1_data),
    .in_last             (link1_last),
    .in_ready            (link1_ready),
    .entries_a           (table_flat_a[127:64]),
    .entries_b           (table_flat_b[127:64]),
    .flush_a             (flush_a),
    .flush_b             (flush_b),
    .page_request        (page_request[1]),
    .page_grant          (page_grant[1]),
    .grant_page          (grant_page),
    .page_use_valid      (page_use_valid[1]),
    .page_use_page       (page_use_page[15:8]),
    .page_use_readers    (page_use_readers[3:2]),
    .page_use_prev_valid (page_use_prev_valid[1]),
    .page_use_prev       (page_use_prev[15:8]),
    .discard_valid       (discard_valid[1]),
    .discard_first_page  (discard_first_page[15:8]),
    .discard_pages       (discard_pages[11:6]),
    .discard_ready       (discard_ready[1]),
    .return_valid        (return_valid[1]),
    .return_pages        (return_pages[11:6]),
    .credit_pulse        (credit[1]),
    .wr_valid            (wr_valid[1]),
    .wr_bank             (wr_bank[5:3]),
    .wr_row              (wr_row[17:9]),
    .wr_data             (wr_data[127:64]),
    .wr_ready            (wr_ready[1]),
    .desc_valid_a        (desc_valid_a[1]),
    .desc_valid_b        (desc_valid_b[1]),
    .desc_data           (desc_data[63:32]),
    .desc_ready_a        (desc_ready_a[1]),
    .desc_ready_b        (desc_ready_b[1]),
    .ev_packet           (ev_packet[1]),
    .ev_corrected        (ev_corrected[1]),
    .ev_header_error     (ev_header_error[1]),
    .ev_length_error     (ev_length_error[1]),
    .ev_dropped          (ev_dropped[1]),
    .ev_discard          (ev_discard[1]),
    .ev_remap_refused_a  (ev_remap_refused_a[1]),
    .ev_remap_refused_b  (ev_remap_refused_b[1])
  );

  link_ingress #(
    .PAGES (PAGES),
    .LINK  (2)
  ) u_ingress_2 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .in_valid            (link2_valid),
    .in_data             (link2_data),
    .in_last             (link2_last),
    .in_ready            (link2_ready),
    .entries_a           (table_flat_a[191:128]),
    .entries_b           (table_flat_b[191:128]),
    .flush_a             (flush_a),
    .flush_b             (flush_b),
    .page_request        (page_request[2]),
    .page_grant          (page_grant[2]),
    .grant_page          (grant_page),
    .page_use_valid      (page_use_valid[2]),
    .page_use_page       (page_use_page[23:16]),
    .page_use_readers    (page_use_readers[5:4]),
    .page_use_prev_valid (page_use_prev_valid[2]),
    .page_use_prev       (page_use_prev[23:16]),
    .discard_valid       (discard_valid[2]),
    .discard_first_page  (discard_first_page[23:16]),
    .discard_pages       (discard_pages[17:12]),
    .discard_ready       (discard_ready[2]),
    .return_valid        (return_valid[2]),
    .return_pages        (return_pages[17:12]),
    .credit_pulse        (credit[2]),
    .wr_valid            (wr_valid[2]),
    .wr_bank             (wr_bank[8:6]),
    .wr_row              (wr_row[26:18]),
    .wr_data             (wr_data[191:128]),
    .wr_ready            (wr_ready[2]),
    .desc_valid_a        (desc_valid_a[2]),
    .desc_valid_b        (desc_valid_b[2]),
    .desc_data           (desc_data[95:64]),
    .desc_ready_a        (desc_ready_a[2]),
    .desc_ready_b        (desc_ready_b[2]),
    .ev_packet           (ev_packet[2]),
    .ev_corrected        (ev_corrected[2]),
    .ev_header_error     (ev_header_error[2]),
    .ev_length_error     (ev_length_error[2]),
    .ev_dropped          (ev_dropped[2]),
    .ev_discard          (ev_discard[2]),
    .ev_remap_refused_a  (ev_remap_refused_a[2]),
    .ev_remap_refused_b  (ev_remap_refused_b[2])
  );

  link_ingress #(
    .PAGES (PAGES),
    .LINK  (3)
  ) u_ingress_3 (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .in_valid            (link3_valid),
    .in_data             (link3_data),
    .in_last             (link3_last),
    .in_ready            (link3_ready),
    .entries_a           (table_flat_a[255:192]),
    .entries_b           (table_flat_b[255:192]),
    .flush_a             (flush_a),
    .flush_b             (flush_b),
    .page_request        (page_request[3]),
    .page_grant          (page_grant[3]),
    .grant_page          (grant_page),
    .page_use_valid      (page_use_valid[3]),
    .page_use_page       (page_use_page[31:24]),
    .page_use_readers    (page_use_readers[7:6]),
    .page_use_prev_valid (page_use_prev_valid[3]),
    .page_use_prev       (page_use_prev[31:24]),
    .discard_valid       (discard_valid[3]),
    .discard_first_page  (discard_first_page[31:24]),
    .discard_pages       (discard_pages[23:18]),
    .discard_ready       (discard_ready[3]),
    .return_valid        (return_valid[3]),
    .return_pages        (return_pages[23:18]),
    .credit_pulse        (credit[3]),
    .wr_valid            (wr_valid[3]),
    .wr_bank             (wr_bank[11:9]),
    .wr_row              (wr_row[35:27]),
    .wr_data             (wr_data[255:192]),
    .wr_ready            (wr_ready[3]),
    .desc_valid_a        (desc_valid_a[3]),
    .desc_valid_b        (desc_valid_b[3]),
    .desc_data           (desc_data[127:96]),
    .desc_ready_a        (desc_ready_a[3]),
    .desc_ready_b        (desc_ready_b[3]),
    .ev_packet           (ev_packet[3]),
    .ev_corrected        (ev_corrected[3]),
    .ev_header_error     (ev_header_error[3]),
    .ev_length_error     (ev_length_error[3]),
    .ev_dropped          (ev_dropped[3]),
    .ev_discard          (ev_discard[3]),
    .ev_remap_refused_a  (ev_remap_refused_a[3]),
    .ev_remap_refused_b  (ev_remap_refused_b[3])
  );

  // --------------------------------------------------------------------------
  // Buffer manager
  // --------------------------------------------------------------------------
  buffer_manager #(
    .PAGES (PAGES)
  ) u_buffer_manager (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .page_request        (page_request),
    .page_grant          (page_grant),
    .grant_page          (grant_page),
    .page_use_valid      (page_use_valid),
    .page_use_page       (page_use_page),
    .page_use_readers    (page_use_readers),
    .page_use_prev_valid (page_use_prev_valid),
    .page_use_prev       (page_use_prev),
    .release_valid_a     (release_valid_a),
    .release_page_a      (release_page_a),
    .release_valid_b     (release_valid_b),
    .release_page_b      (release_page_b),
    .discard_valid       (discard_valid),
    .discard_first_page  (discard_first_page),
    .discard_pages       (discard_pages),
    .discard_ready       (discard_ready),
    .link_read_page_a    (link_read_page_a),
    .link_read_next_a    (link_read_next_a),
    .link_read_page_b    (link_read_page_b),
    .link_read_next_b    (link_read_next_b),
    .return_valid        (return_valid),
    .return_pages        (return_pages),
    .credit              (credit)
  );

  // --------------------------------------------------------------------------
  // Bank arbiter and packet buffer
  // --------------------------------------------------------------------------
  bank_arbiter u_bank_arbiter (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_enable   (scan_en),
    .wr_valid      (wr_valid),
    .wr_bank       (wr_bank),
    .wr_row        (wr_row),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .rd_valid      (rd_valid),
    .rd_bank       (rd_bank),
    .rd_row        (rd_row),
    .rd_ready      (rd_ready),
    .rd_data_valid (rd_data_valid),
    .rd_data_a     (rd_data_a),
    .rd_data_b     (rd_data_b),
    .bank_enable   (bank_enable),
    .bank_write    (bank_write),
    .bank_addr     (bank_addr),
    .pair_wdata    (pair_wdata),
    .bank_rdata    (bank_rdata)
  );

  sram_512x64 u_bank_0 (
    .clk    (clk_core),
    .enable (bank_enable[0]),
    .write  (bank_write[0]),
    .addr   (bank_addr[8:0]),
    .wdata  (pair_wdata[63:0]),
    .rdata  (bank_rdata[63:0])
  );

  sram_512x64 u_bank_1 (
    .clk    (clk_core),
    .enable (bank_enable[1]),
    .write  (bank_write[1]),
    .addr   (bank_addr[17:9]),
    .wdata  (pair_wdata[63:0]),
    .rdata  (bank_rdata[127:64])
  );

  sram_512x64 u_bank_2 (
    .clk    (clk_core),
    .enable (bank_enable[2]),
    .write  (bank_write[2]),
    .addr   (bank_addr[26:18]),
    .wdata  (pair_wdata[127:64]),
    .rdata  (bank_rdata[191:128])
  );

  sram_512x64 u_bank_3 (
    .clk    (clk_core),
    .enable (bank_enable[3]),
    .write  (bank_write[3]),
    .addr   (bank_addr[35:27]),
    .wdata  (pair_wdata[127:64]),
    .rdata  (bank_rdata[255:192])
  );

  sram_512x64 u_bank_4 (
    .clk    (clk_core),
    .enable (bank_enable[4]),
    .write  (bank_write[4]),
    .addr   (bank_addr[44:36]),
    .wdata  (pair_wdata[191:128]),
    .rdata  (bank_rdata[319:256])
  );

  sram_512x64 u_bank_5 (
    .clk    (clk_core),
    .enable (bank_enable[5]),
    .write  (bank_write[5]),
    .addr   (bank_addr[53:45]),
    .wdata  (pair_wdata[191:128]),
    .rdata  (bank_rdata[383:320])
  );

  sram_512x64 u_bank_6 (
    .clk    (clk_core),
    .enable (bank_enable[6]),
    .write  (bank_write[6]),
    .addr   (bank_addr[62:54]),
    .wdata  (pair_wdata[255:192]),
    .rdata  (bank_rdata[447:384])
  );

  sram_512x64 u_bank_7 (
    .clk    (clk_core),
    .enable (bank_enable[7]),
    .write  (bank_write[7]),
    .addr   (bank_addr[71:63]),
    .wdata  (pair_wdata[255:192]),
    .rdata  (bank_rdata[511:448])
  );

  // --------------------------------------------------------------------------
  // Output schedulers
  // --------------------------------------------------------------------------
  output_scheduler #(
    .PAGES (PAGES),
    .PORT  (0)
  ) u_scheduler_a (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .table_write    (table_write_a),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .table_flat     (table_flat_a),
    .lanes          (lanes_a),
    .flush          (flush_a),
    .pace           (pace_a),
    .ev_packet_sent (ev_packet_sent_a),
    .desc_valid     (desc_valid_a),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready_a),
    .link_read_page (link_read_page_a),
    .link_read_next (link_read_next_a),
    .rd_valid       (rd_valid[0]),
    .rd_bank        (rd_bank[2:0]),
    .rd_row         (rd_row[8:0]),
    .rd_ready       (rd_ready[0]),
    .rd_data_valid  (rd_data_valid[0]),
    .rd_data        (rd_data_a),
    .release_valid  (release_valid_a),
    .release_page   (release_page_a),
    .port_valid     (port_a_valid),
    .port_data      (port_a_data),
    .port_strobe    (port_a_strobe),
    .port_start     (port_a_start),
    .port_end       (port_a_end),
    .port_ready     (port_a_ready)
  );

  output_scheduler #(
    .PAGES (PAGES),
    .PORT  (1)
  ) u_scheduler_b (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .table_write    (table_write_b),
    .table_index    (table_index),
    .table_wdata    (table_wdata),
    .table_flat     (table_flat_b),
    .lanes          (lanes_b),
    .flush          (flush_b),
    .pace           (pace_b),
    .ev_packet_sent (ev_packet_sent_b),
    .desc_valid     (desc_valid_b),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready_b),
    .link_read_page (link_read_page_b),
    .link_read_next (link_read_next_b),
    .rd_valid       (rd_valid[1]),
    .rd_bank        (rd_bank[5:3]),
    .rd_row         (rd_row[17:9]),
    .rd_ready       (rd_ready[1]),
    .rd_data_valid  (rd_data_valid[1]),
    .rd_data        (rd_data_b),
    .release_valid  (release_valid_b),
    .release_page   (release_page_b),
    .port_valid     (port_b_valid),
    .port_data      (port_b_data),
    .port_strobe    (port_b_strobe),
    .port_start     (port_b_start),
    .port_end       (port_b_end),
    .port_ready     (port_b_ready)
  );

  // --------------------------------------------------------------------------
  // Registers and ring
  // --------------------------------------------------------------------------
  register_file u_register_file (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .test_enable        (scan_en),
    .req                (ring_req),
    .addr               (ring_addr),
    .write              (ring_write),
    .wdata              (ring_wdata),
    .ack                (core_ack),
    .rdata              (core_rdata),
    .error              (core_error),
    .core_ready         (core_ready),
    .irq                (core_irq),
    .lanes_a            (lanes_a),
    .flush_a            (flush_a),
    .pace_a             (pace_a),
    .lanes_b            (lanes_b),
    .flush_b            (flush_b),
    .pace_b             (pace_b),
    .table_write_a      (table_write_a),
    .table_write_b      (table_write_b),
    .table_index        (table_index),
    .table_wdata        (table_wdata),
    .table_flat_a       (table_flat_a),
    .table_flat_b       (table_flat_b),
    .ev_packet          (ev_packet),
    .ev_corrected       (ev_corrected),
    .ev_header_error    (ev_header_error),
    .ev_length_error    (ev_length_error),
    .ev_dropped         (ev_dropped),
    .ev_discard         (ev_discard),
    .ev_remap_refused_a (ev_remap_refused_a),
    .ev_remap_refused_b (ev_remap_refused_b),
    .ev_packet_sent_a   (ev_packet_sent_a),
    .ev_packet_sent_b   (ev_packet_sent_b)
  );

  ring_node #(
    .NODE_ID (NODE_ID)
  ) u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .ring_irq       (ring_irq),
    .req            (ring_req),
    .addr           (ring_addr),
    .write          (ring_write),
    .wdata          (ring_wdata),
    .ack            (core_ack),
    .rdata          (core_rdata),
    .error          (core_error),
    .core_ready     (core_ready),
    .irq            (core_irq)
  );

endmodule
