// ----------------------------------------------------------------------------
// bank_arbiter.sv
// Bank grants and crossbars for the packet buffer
// ----------------------------------------------------------------------------

module bank_arbiter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Writers
  input  logic [3:0]   wr_valid,
  input  logic [11:0]  wr_bank,
  input  logic [35:0]  wr_row,
  input  logic [255:0] wr_data,
  output logic [3:0]   wr_ready,

  // Readers
  input  logic [1:0]   rd_valid,
  input  logic [5:0]   rd_bank,
  input  logic [17:0]  rd_row,
  output logic [1:0]   rd_ready,
  output logic [1:0]   rd_data_valid,
  output logic [63:0]  rd_data_a,
  output logic [63:0]  rd_data_b,

  // Banks
  output logic [7:0]   bank_enable,
  output logic [7:0]   bank_write,
  output logic [71:0]  bank_addr,
  output logic [255:0] pair_wdata,
  input  logic [511:0] bank_rdata
);

  localparam logic [2:0] WRITE_PATIENCE = 3'd4;

  // One-hot pick of the first request above the last winner, wrapping
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [3:0] above_last);
    logic [3:0] masked;
    logic [3:0] candidates;
    logic [3:0] pick;
    logic       taken;
    masked     = request & above_last;
    candidates = (masked != '0) ? masked : request;
    taken      = 1'b0;
    for (int w = 0; w < 4; w++) begin
      pick[w] = candidates[w] && !taken;
      taken   = taken || candidates[w];
    end
    return pick;
  endfunction

  // ==========================================================================
  // Request fields
  // ==========================================================================

  logic [2:0]  write_bank [4];
  logic [1:0]  write_pair [4];
  logic [8:0]  write_row  [4];
  logic [63:0] write_data [4];
  logic [2:0]  read_bank  [2];
  logic [8:0]  read_row   [2];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      write_bank[w] = wr_bank[3*w +: 3];
      write_pair[w] = write_bank[w][2:1];
      write_row[w]  = wr_row[9*w +: 9];
      write_data[w] = wr_data[64*w +: 64];
    end
    for (int r = 0; r < 2; r++) begin
      read_bank[r] = rd_bank[3*r +: 3];
      read_row[r]  = rd_row[9*r +: 9];
    end
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  logic [2:0] write_wait [4];
  logic [3:0] pair_above [4];
  logic       read_last;
  logic [3:0] write_urgent;
  logic [7:0] bank_reserved;

  // A write that has waited four cycles reserves its bank ahead of the readers.
  // Two such writes on one pair may reserve both banks for a single write.
  always_comb begin
    bank_reserved = '0;
    for (int w = 0; w < 4; w++) begin
      write_urgent[w] = wr_valid[w] && (write_wait[w] == WRITE_PATIENCE);
      if (write_urgent[w])
        bank_reserved[write_bank[w]] = 1'b1;
    end
  end

  // Reads. When both readers want one bank, the reader that lost the last
  // such conflict, on any bank, wins. With a turn for each bank, a faster
  // port that meets a slower one would stay one bank behind it.
  logic [7:0] read_grant;
  logic [7:0] read_winner;

  always_comb begin
    logic want_a;
    logic want_b;
    for (int k = 0; k < 8; k++) begin
      want_a         = rd_valid[0] && (read_bank[0] == 3'(k));
      want_b         = rd_valid[1] && (read_bank[1] == 3'(k));
      read_grant[k]  = (want_a || want_b) && !bank_reserved[k];
      read_winner[k] = want_b && (!want_a || !read_last);
    end
  end

  logic read_conflict;

  assign read_conflict = rd_valid[0] && rd_valid[1] && (read_bank[0] == read_bank[1])
                      && !bank_reserved[read_bank[0]];

  always_comb begin
    for (int r = 0; r < 2; r++)
      rd_ready[r] = rd_valid[r] && read_grant[read_bank[r]] && (read_winner[read_bank[r]] == 1'(r));
  end

  // Writes, one per bank pair, urgent ones first
  logic [3:0] pair_grant [4];
  logic [3:0] pair_found;
  logic [7:0] write_grant;

  always_comb begin
    logic [3:0] urgent_request;
    logic [3:0] request;
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4; w++) begin
        urgent_request[w] = write_urgent[w] && (write_pair[w] == 2'(p));
        request[w]        = wr_valid[w] && (write_pair[w] == 2'(p)) && !read_grant[write_bank[w]];
      end
      if (urgent_request != '0)
        request = urgent_request;
      pair_grant[p] = round_robin(request, pair_above[p]);
      pair_found[p] = (request != '0);
    end
  end

  always_comb begin
    wr_ready    = '0;
    write_grant = '0;
    for (int p = 0; p < 4; p++) begin
      for (int w = 0; w < 4; w++) begin
        wr_ready[w] = wr_ready[w] || pair_grant[p][w];
        if (pair_grant[p][w])
          write_grant[2*p + int'(write_bank[w][0])] = 1'b1;
      end
    end
  end

  // Arbiter state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= '0;
      for (int p = 0; p < 4; p++)
        pair_above[p] <= 4'b1110;
      for (int w = 0; w < 4; w++)
        write_wait[w] <= '0;
    end else begin
      if (read_conflict)
        read_last <= !read_last;
      for (int p = 0; p < 4; p++) begin
        if (pair_found[p])
          pair_above[p] <= {|pair_grant[p][2:0], |pair_grant[p][1:0], pair_grant[p][0], 1'b0};
      end
      for (int w = 0; w < 4; w++) begin
        if (!wr_valid[w] || wr_ready[w])
          write_wait[w] <= '0;
        else if (write_wait[w] != WRITE_PATIENCE)
          write_wait[w] <= write_wait[w] + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Bank pins
  // ==========================================================================

  // Write crossbar
  logic [8:0]  pair_row  [4];
  logic [63:0] pair_data [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pair_row[p]  = '0;
      pair_data[p] = '0;
      for (int w = 0; w < 4; w++) begin
        pair_row[p]  = pair_row[p]  | ({9{pair_grant[p][w]}}  & write_row[w]);
        pair_data[p] = pair_data[p] | ({64{pair_grant[p][w]}} & write_data[w]);
      end
    end
  end

  // These registers drive the macro pins, so hold delay is added at their outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write  <= '0;
      bank_addr   <= '0;
      pair_wdata  <= '0;
    end else begin
      bank_enable <= read_grant | write_grant;
      bank_write  <= write_grant;
      for (int k = 0; k < 8; k++) begin
        if (read_grant[k])
          bank_addr[9*k +: 9] <= read_row[read_winner[k]];
        else if (write_grant[k])
          bank_addr[9*k +: 9] <= pair_row[k/2];
      end
      for (int p = 0; p < 4; p++) begin
        if (pair_found[p])
          pair_wdata[64*p +: 64] <= pair_data[p];
      end
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // Read tracking
  logic [1:0] read_valid_1;
  logic [1:0] read_valid_2;
  logic [1:0] read_valid_3;
  logic [2:0] read_bank_1 [2];
  logic [2:0] read_bank_2 [2];
  logic [2:0] read_bank_3 [2];
  logic [7:0] capture_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1   <= '0;
      read_valid_2   <= '0;
      read_valid_3   <= '0;
      capture_enable <= '0;
      for (int r = 0; r < 2; r++) begin
        read_bank_1[r] <= '0;
        read_bank_2[r] <= '0;
        read_bank_3[r] <= '0;
      end
    end else begin
      read_valid_1   <= rd_valid & rd_ready;
      read_valid_2   <= read_valid_1;
      read_valid_3   <= read_valid_2;
      capture_enable <= bank_enable & ~bank_write;
      read_bank_1    <= read_bank;
      read_bank_2    <= read_bank_1;
      read_bank_3    <= read_bank_2;
    end
  end

  // Bank data registers, one clock gate a bank. The gate opens in the cycle
  // after the macro captures a read, when its output holds the word.
  logic        read_clock [8];
  logic [63:0] bank_data  [8];

  // The data registers have no reset. They sit in the channels beside the
  // banks, and a reset net into all eight channels missed its recovery time.
  // Their words are used only under read_valid_3, which is reset.
  for (genvar k = 0; k < 8; k++) begin : g_bank
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (capture_enable[k]),
      .test_enable (test_enable),
      .gated_clk   (read_clock[k])
    );

    logic [63:0] read_data;

    always_ff @(posedge read_clock[k]) begin
      read_data <= bank_rdata[64*k +: 64];
    end

    assign bank_data[k] = read_data;
  end

  // Read crossbar
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data_valid <= '0;
      rd_data_a     <= '0;
      rd_data_b     <= '0;
    end else begin
      rd_data_valid <= read_valid_3;
      if (read_valid_3[0])
        rd_data_a <= bank_data[read_bank_3[0]];
      if (read_valid_3[1])
        rd_data_b <= bank_data[read_bank_3[1]];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  one_access_per_bank: assert property (@(posedge clk)
    (read_grant & write_grant) == '0);

  one_write_per_pair: assert property (@(posedge clk)
    !(write_grant[0] && write_grant[1]) &&
    !(write_grant[2] && write_grant[3]) &&
    !(write_grant[4] && write_grant[5]) &&
    !(write_grant[6] && write_grant[7]));

endmodule
