// ----------------------------------------------------------------------------
// buffer_manager.sv
// Page allocator, page links, reader counts and credits
// ----------------------------------------------------------------------------

module buffer_manager #(
  parameter int PAGES = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  // Allocation
  input  logic [3:0]  page_request,
  output logic [3:0]  page_grant,
  output logic [7:0]  grant_page,

  // Page use
  input  logic [3:0]  page_use_valid,
  input  logic [31:0] page_use_page,
  input  logic [7:0]  page_use_readers,
  input  logic [3:0]  page_use_prev_valid,
  input  logic [31:0] page_use_prev,

  // Release
  input  logic        release_valid_a,
  input  logic [7:0]  release_page_a,
  input  logic        release_valid_b,
  input  logic [7:0]  release_page_b,

  // Discard
  input  logic [3:0]  discard_valid,
  input  logic [31:0] discard_first_page,
  input  logic [23:0] discard_pages,
  output logic [3:0]  discard_ready,

  // Link table reads
  input  logic [7:0]  link_read_page_a,
  output logic [7:0]  link_read_next_a,
  input  logic [7:0]  link_read_page_b,
  output logic [7:0]  link_read_next_b,

  // Charge returns
  input  logic [3:0]  return_valid,
  input  logic [23:0] return_pages,

  // Credits
  output logic [3:0]  credit
);

  localparam int PAGE_BITS  = $clog2(PAGES);
  localparam int QUOTA      = PAGES / 4;
  localparam int COUNT_BITS = $clog2(QUOTA + 1);
  localparam int GROUPS     = 8;
  localparam int GROUP_SIZE = PAGES / GROUPS;
  localparam int GROUP_BITS = $clog2(GROUP_SIZE);

  // The pending count is loaded at the 15th edge after reset release, so the
  // first quota pulse leaves at the 16th.
  localparam logic [3:0] STARTUP_LOAD = 4'd14;

  localparam logic [COUNT_BITS-1:0] QUOTA_COUNT = COUNT_BITS'(QUOTA);

  // ==========================================================================
  // Input fields
  // ==========================================================================

  logic [PAGE_BITS-1:0]  use_page         [4];
  logic [PAGE_BITS-1:0]  use_prev         [4];
  logic [1:0]            use_readers      [4];
  logic [PAGE_BITS-1:0]  discard_first    [4];
  logic [COUNT_BITS-1:0] discard_count    [4];
  logic [COUNT_BITS-1:0] return_count     [4];
  logic [PAGE_BITS-1:0]  release_index_a;
  logic [PAGE_BITS-1:0]  release_index_b;

  // A six-bit page count of zero stands for 64, which only occurs at PAGES = 256.
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      use_page[n]      = page_use_page[8*n +: PAGE_BITS];
      use_prev[n]      = page_use_prev[8*n +: PAGE_BITS];
      use_readers[n]   = page_use_readers[2*n +: 2];
      discard_first[n] = discard_first_page[8*n +: PAGE_BITS];

      if (discard_pages[6*n +: 6] == 6'd0)
        discard_count[n] = QUOTA_COUNT;
      else
        discard_count[n] = COUNT_BITS'(discard_pages[6*n +: 6]);

      if (return_pages[6*n +: 6] == 6'd0)
        return_count[n] = QUOTA_COUNT;
      else
        return_count[n] = COUNT_BITS'(return_pages[6*n +: 6]);
    end
  end

  assign release_index_a = release_page_a[PAGE_BITS-1:0];
  assign release_index_b = release_page_b[PAGE_BITS-1:0];

  // ==========================================================================
  // State
  // ==========================================================================

  // Every flop in the library has a reset pin, so the tables are reset as well
  // and four-state simulation never sees an unknown page or owner.
  logic [PAGES-1:0]      free_map;
  logic [1:0]            reader_count [PAGES];
  logic [PAGE_BITS-1:0]  next_page    [PAGES];
  logic [1:0]            page_owner   [PAGES];
  logic [COUNT_BITS-1:0] held         [4];
  logic [COUNT_BITS-1:0] pending      [4];

  // ==========================================================================
  // Allocator
  // ==========================================================================

  // Group search, registered
  logic [GROUPS-1:0]     group_free_comb;
  logic [GROUP_BITS-1:0] group_first_comb [GROUPS];
  logic [GROUPS-1:0]     group_free;
  logic [GROUP_BITS-1:0] group_first      [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_free_comb[g]  = |free_map[g*GROUP_SIZE +: GROUP_SIZE];
      group_first_comb[g] = '0;
      for (int i = GROUP_SIZE - 1; i >= 0; i--) begin
        if (free_map[g*GROUP_SIZE + i])
          group_first_comb[g] = GROUP_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_free <= '0;
      for (int g = 0; g < GROUPS; g++)
        group_first[g] <= '0;
    end else begin
      group_free  <= group_free_comb;
      group_first <= group_first_comb;
    end
  end

  // Page choice
  logic [2:0]           chosen_group;
  logic [PAGE_BITS-1:0] chosen_page;

  always_comb begin
    chosen_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (group_free[g])
        chosen_group = 3'(g);
    end
  end

  assign chosen_page = {chosen_group, group_first[chosen_group]};

  // Link choice, round robin
  logic [3:0] eligible;
  logic [1:0] grant_last;
  logic [1:0] grant_link;
  logic       grant_found;
  logic       grant_fire;

  always_comb begin
    for (int n = 0; n < 4; n++)
      eligible[n] = page_request[n] && (held[n] < QUOTA_COUNT);
  end

  always_comb begin
    grant_link  = grant_last;
    grant_found = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (eligible[grant_last + 2'(k)]) begin
        grant_link  = grant_last + 2'(k);
        grant_found = 1'b1;
      end
    end
  end

  // The search registered in the cycle of a grant pulse predates that grant's
  // bitmap update, so no grant is made while the pulse is out.
  assign grant_fire = grant_found && (|group_free) && !(|page_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_grant <= '0;
      grant_page <= '0;
      grant_last <= '0;
    end else begin
      page_grant <= '0;
      if (grant_fire) begin
        page_grant[grant_link] <= 1'b1;
        grant_page             <= 8'(chosen_page);
        grant_last             <= grant_link;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAGES; p++)
        page_owner[p] <= '0;
    end else if (grant_fire) begin
      page_owner[chosen_page] <= grant_link;
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  // Reader count check
  logic [1:0] count_a;
  logic [1:0] count_b;
  logic       same_page;
  logic       release_frees_a;
  logic       release_frees_b;

  assign count_a   = reader_count[release_index_a];
  assign count_b   = reader_count[release_index_b];
  assign same_page = release_valid_a && release_valid_b && (release_index_a == release_index_b);

  assign release_frees_a = release_valid_a && ((count_a == 2'd1) || (same_page && count_a == 2'd2));
  assign release_frees_b = release_valid_b && !same_page && (count_b == 2'd1);

  // Freed pages, registered
  logic                 freed_valid_a;
  logic                 freed_valid_b;
  logic [PAGE_BITS-1:0] freed_page_a;
  logic [PAGE_BITS-1:0] freed_page_b;
  logic [1:0]           freed_owner_a;
  logic [1:0]           freed_owner_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freed_valid_a <= 1'b0;
      freed_valid_b <= 1'b0;
      freed_page_a  <= '0;
      freed_page_b  <= '0;
      freed_owner_a <= '0;
      freed_owner_b <= '0;
    end else begin
      freed_valid_a <= release_frees_a;
      freed_valid_b <= release_frees_b;
      freed_page_a  <= release_index_a;
      freed_page_b  <= release_index_b;
      freed_owner_a <= page_owner[release_index_a];
      freed_owner_b <= page_owner[release_index_b];
    end
  end

  // Reader counts
  logic [1:0] reader_count_next [PAGES];

  always_comb begin
    for (int p = 0; p < PAGES; p++) begin
      reader_count_next[p] = reader_count[p];
      if (release_valid_a && release_index_a == PAGE_BITS'(p))
        reader_count_next[p] = reader_count_next[p] - 2'd1;
      if (release_valid_b && release_index_b == PAGE_BITS'(p))
        reader_count_next[p] = reader_count_next[p] - 2'd1;
      for (int n = 0; n < 4; n++) begin
        if (page_use_valid[n] && use_page[n] == PAGE_BITS'(p))
          reader_count_next[p] = use_readers[n];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAGES; p++)
        reader_count[p] <= '0;
    end else begin
      reader_count <= reader_count_next;
    end
  end

  // ==========================================================================
  // Page links
  // ==========================================================================

  // Two links never name the same previous page in one cycle, so the writes merge by OR
  logic                 link_write [PAGES];
  logic [PAGE_BITS-1:0] link_value [PAGES];

  always_comb begin
    for (int p = 0; p < PAGES; p++) begin
      link_write[p] = 1'b0;
      link_value[p] = '0;
      for (int n = 0; n < 4; n++) begin
        if (page_use_valid[n] && page_use_prev_valid[n] && use_prev[n] == PAGE_BITS'(p)) begin
          link_write[p] = 1'b1;
          link_value[p] = link_value[p] | use_page[n];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < PAGES; p++)
        next_page[p] <= '0;
    end else begin
      for (int p = 0; p < PAGES; p++) begin
        if (link_write[p])
          next_page[p] <= link_value[p];
      end
    end
  end

  assign link_read_next_a = 8'(next_page[link_read_page_a[PAGE_BITS-1:0]]);
  assign link_read_next_b = 8'(next_page[link_read_page_b[PAGE_BITS-1:0]]);

  // ==========================================================================
  // Discard walker
  // ==========================================================================

  logic                  walk_active;
  logic [1:0]            walk_link;
  logic [PAGE_BITS-1:0]  walk_page;
  logic [COUNT_BITS-1:0] walk_remaining;
  logic [1:0]            discard_last;
  logic [1:0]            discard_link;
  logic                  discard_found;

  always_comb begin
    discard_link  = discard_last;
    discard_found = 1'b0;
    for (int k = 4; k >= 1; k--) begin
      if (discard_valid[discard_last + 2'(k)]) begin
        discard_link  = discard_last + 2'(k);
        discard_found = 1'b1;
      end
    end
  end

  always_comb begin
    discard_ready = '0;
    if (!walk_active && discard_found)
      discard_ready[discard_link] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_active    <= 1'b0;
      walk_link      <= '0;
      walk_page      <= '0;
      walk_remaining <= '0;
      discard_last   <= '0;
    end else if (!walk_active) begin
      if (discard_found) begin
        walk_active    <= 1'b1;
        walk_link      <= discard_link;
        walk_page      <= discard_first[discard_link];
        walk_remaining <= discard_count[discard_link];
        discard_last   <= discard_link;
      end
    end else begin
      walk_page      <= next_page[walk_page];
      walk_remaining <= walk_remaining - COUNT_BITS'(1);
      if (walk_remaining == COUNT_BITS'(1))
        walk_active <= 1'b0;
    end
  end

  // ==========================================================================
  // Free-page bitmap
  // ==========================================================================

  // One update takes the grant's clear and up to three frees
  logic [PAGES-1:0] free_map_next;

  always_comb begin
    free_map_next = free_map;
    if (grant_fire)
      free_map_next[chosen_page] = 1'b0;
    if (freed_valid_a)
      free_map_next[freed_page_a] = 1'b1;
    if (freed_valid_b)
      free_map_next[freed_page_b] = 1'b1;
    if (walk_active)
      free_map_next[walk_page] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      free_map <= '1;
    else
      free_map <= free_map_next;
  end

  // ==========================================================================
  // Held pages and credits
  // ==========================================================================

  logic [3:0] startup_count;
  logic       startup_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      startup_count <= '0;
    else if (startup_count != 4'd15)
      startup_count <= startup_count + 4'd1;
  end

  assign startup_load = (startup_count == STARTUP_LOAD);

  // Increments by link
  logic [COUNT_BITS-1:0] held_add      [4];
  logic [COUNT_BITS-1:0] held_subtract [4];
  logic [COUNT_BITS-1:0] credit_add    [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      held_add[n]      = COUNT_BITS'(grant_fire && grant_link == 2'(n));
      credit_add[n]    = COUNT_BITS'(freed_valid_a && freed_owner_a == 2'(n))
                       + COUNT_BITS'(freed_valid_b && freed_owner_b == 2'(n));
      held_subtract[n] = credit_add[n]
                       + COUNT_BITS'(walk_active && walk_link == 2'(n));
      if (return_valid[n])
        credit_add[n] = credit_add[n] + return_count[n];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        held[n]    <= '0;
        pending[n] <= '0;
      end
      credit <= '0;
    end else begin
      for (int n = 0; n < 4; n++) begin
        held[n] <= held[n] + held_add[n] - held_subtract[n];
        credit[n] <= (pending[n] != '0);
        if (startup_load)
          pending[n] <= QUOTA_COUNT;
        else
          pending[n] <= pending[n] + credit_add[n] - COUNT_BITS'(pending[n] != '0);
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Checks start at the first edge after reset release
  logic       checks_on;
  logic [1:0] walk_owner;
  logic [1:0] use_owner [4];

  assign checks_on  = (startup_count != 4'd0);
  assign walk_owner = page_owner[walk_page];

  always_comb begin
    for (int n = 0; n < 4; n++)
      use_owner[n] = page_owner[use_page[n]];
  end

  pages_in_range: assert property (@(posedge clk) disable iff (!checks_on)
    (!release_valid_a || 32'(release_page_a) < PAGES) &&
    (!release_valid_b || 32'(release_page_b) < PAGES) &&
    32'(link_read_page_a) < PAGES &&
    32'(link_read_page_b) < PAGES);

  grant_of_free_page: assert property (@(posedge clk) disable iff (!checks_on)
    !grant_fire || free_map[chosen_page]);

  release_a_of_used_page: assert property (@(posedge clk) disable iff (!checks_on)
    !release_valid_a || (!free_map[release_index_a] && count_a != 2'd0));

  release_b_of_used_page: assert property (@(posedge clk) disable iff (!checks_on)
    !release_valid_b || (!free_map[release_index_b] && count_b != 2'd0));

  double_release_of_shared_page: assert property (@(posedge clk) disable iff (!checks_on)
    !same_page || count_a == 2'd2);

  free_of_used_page: assert property (@(posedge clk) disable iff (!checks_on)
    (!freed_valid_a || !free_map[freed_page_a]) &&
    (!freed_valid_b || !free_map[freed_page_b]) &&
    (!walk_active || !free_map[walk_page]));

  single_free_per_page: assert property (@(posedge clk) disable iff (!checks_on)
    (!(freed_valid_a && freed_valid_b) || freed_page_a != freed_page_b) &&
    (!(freed_valid_a && walk_active) || freed_page_a != walk_page) &&
    (!(freed_valid_b && walk_active) || freed_page_b != walk_page));

  walk_of_own_page: assert property (@(posedge clk) disable iff (!checks_on)
    !walk_active || walk_owner == walk_link);

  for (genvar n = 0; n < 4; n++) begin : g_link_checks
    link_pages_in_range: assert property (@(posedge clk) disable iff (!checks_on)
      (!page_use_valid[n] || 32'(page_use_page[8*n +: 8]) < PAGES) &&
      (!(page_use_valid[n] && page_use_prev_valid[n]) || 32'(page_use_prev[8*n +: 8]) < PAGES) &&
      (!discard_valid[n] || 32'(discard_first_page[8*n +: 8]) < PAGES));

    held_within_quota: assert property (@(posedge clk) disable iff (!checks_on)
      held[n] <= QUOTA_COUNT);

    pending_within_quota: assert property (@(posedge clk) disable iff (!checks_on)
      startup_load || (32'(pending[n]) + 32'(credit_add[n]) <= QUOTA));

    use_of_own_page: assert property (@(posedge clk) disable iff (!checks_on)
      !page_use_valid[n] || (!free_map[use_page[n]] && use_owner[n] == 2'(n)));

    use_with_readers: assert property (@(posedge clk) disable iff (!checks_on)
      !page_use_valid[n] || (use_readers[n] != 2'd0 && use_readers[n] != 2'd3));
  end

endmodule
