// ----------------------------------------------------------------------------
// spare_checks.sv
// Checks of the held queue write and skid data
// ----------------------------------------------------------------------------

// ============================================================================
// Descriptor queue write
// ============================================================================
module held_queue_write_check (
  input logic             clk,
  input logic             rst_n,
  input logic [1:0]       enqueue_link,
  input logic [1:0]       enqueue_last,
  input logic [3:0][6:0]  queue_tail,
  input logic [127:0]     desc_data,
  input logic             write_enable,
  input logic [7:0]       write_address,
  input logic [31:0]      write_word
);

  // ECO 1 loads index and data in every cycle
  logic [5:0]  eco1_index;
  logic [31:0] eco1_data;

  always_ff @(posedge clk) begin
    eco1_index <= queue_tail[enqueue_link][5:0];
    eco1_data  <= desc_data[32*enqueue_link +: 32];
  end

  queue_write_address: assert property (@(posedge clk) disable iff (!rst_n)
    write_enable |-> write_address == {enqueue_last, eco1_index})
    else $error("queue write address %h, ECO 1 writes %h", $sampled(write_address),
                 $sampled({enqueue_last, eco1_index}));

  queue_write_data: assert property (@(posedge clk) disable iff (!rst_n)
    write_enable |-> write_word == eco1_data)
    else $error("queue write data %h, ECO 1 writes %h", $sampled(write_word), $sampled(eco1_data));

  // Writes checked
  int unsigned writes = 0;

  always_ff @(posedge clk) begin
    if (rst_n && write_enable)
      writes <= writes + 1;
  end

  final $display("%m: %0d queue writes checked", writes);

endmodule

// ============================================================================
// Lane skid entry
// ============================================================================
module held_skid_check (
  input logic        clk,
  input logic        rst_n,
  input logic        beat_push,
  input logic [63:0] beat_data,
  input logic [7:0]  beat_strobe,
  input logic        packet_open,
  input logic        last_beat,
  input logic        output_load,
  input logic        skid_valid,
  input logic [63:0] skid_data,
  input logic [7:0]  skid_strobe,
  input logic        skid_start,
  input logic        skid_end
);

  // ECO 1 loads the entry with every pushed beat
  logic [63:0] eco1_data;
  logic [7:0]  eco1_strobe;
  logic        eco1_start;
  logic        eco1_end;

  always_ff @(posedge clk) begin
    if (beat_push) begin
      eco1_data   <= beat_data;
      eco1_strobe <= beat_strobe;
      eco1_start  <= ~packet_open;
      eco1_end    <= last_beat;
    end
  end

  // The port register takes the entry under output_load and skid_valid.
  skid_taken: assert property (@(posedge clk) disable iff (!rst_n)
    output_load && skid_valid |->
      {skid_data, skid_strobe, skid_start, skid_end} == {eco1_data, eco1_strobe, eco1_start, eco1_end})
    else $error("skid entry %h %h %b %b, ECO 1 holds %h %h %b %b",
                $sampled(skid_data), $sampled(skid_strobe), $sampled(skid_start), $sampled(skid_end),
                $sampled(eco1_data), $sampled(eco1_strobe), $sampled(eco1_start), $sampled(eco1_end));

  // Entries checked
  int unsigned entries = 0;

  always_ff @(posedge clk) begin
    if (rst_n && output_load && skid_valid)
      entries <= entries + 1;
  end

  final $display("%m: %0d skid entries checked", entries);

endmodule

// ============================================================================
// Binds
// ============================================================================
bind output_scheduler held_queue_write_check u_held_queue_write_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .enqueue_link  (enqueue_link),
  .enqueue_last  (enqueue_last),
  .queue_tail    (queue_tail),
  .desc_data     (desc_data),
  .write_enable  (u_queue.a_enable),
  .write_address (u_queue.a_addr),
  .write_word    (u_queue.a_wdata)
);

bind lane_distributor held_skid_check u_held_skid_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .beat_push   (beat_push),
  .beat_data   (beat_data),
  .beat_strobe (beat_strobe),
  .packet_open (packet_open),
  .last_beat   (last_beat),
  .output_load (output_load),
  .skid_valid  (skid_valid),
  .skid_data   (skid_data),
  .skid_strobe (skid_strobe),
  .skid_start  (skid_start),
  .skid_end    (skid_end)
);
