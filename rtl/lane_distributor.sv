// ----------------------------------------------------------------------------
// lane_distributor.sv
// Port beats: lane placement, pacing and port register
// ----------------------------------------------------------------------------

module lane_distributor (
  input  logic        clk,
  input  logic        rst_n,

  // settings
  input  logic [1:0]  lanes,
  input  logic [15:0] pace,
  input  logic        flush,

  // prefetch FIFO head
  input  logic        word_valid,
  input  logic [63:0] word_data,
  output logic        word_pop,

  // packet information head
  input  logic        packet_valid,
  input  logic [31:0] packet_header,
  output logic        packet_done,

  // port pins
  output logic        port_valid,
  output logic [63:0] port_data,
  output logic [7:0]  port_strobe,
  output logic        port_start,
  output logic        port_end,
  input  logic        port_ready,

  output logic        ev_packet_sent
);

  // --------------------------------------------------------------------------
  // Pacer
  // --------------------------------------------------------------------------

  logic [15:0] pace_accumulator;
  logic [15:0] pace_sum;
  logic        pace_carry;
  logic        slot_held;
  logic        beat_push;

  assign {pace_carry, pace_sum} = {1'b0, pace_accumulator} + {1'b0, pace};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pace_accumulator <= '0;
      slot_held        <= 1'b0;
    end else begin
      pace_accumulator <= pace_sum;
      slot_held        <= pace_carry | (slot_held & ~beat_push);
    end
  end

  // --------------------------------------------------------------------------
  // Beat position
  // --------------------------------------------------------------------------

  logic [1:0]  mode;
  logic [1:0]  mode_held;
  logic        one_lane;
  logic        two_lanes;
  logic        four_lanes;
  logic [3:0]  step;
  logic        packet_open;
  logic        first_word;
  logic [2:0]  offset;
  logic [13:0] remaining_held;
  logic        long_packet;
  logic [12:0] word_count;
  logic [13:0] packet_bytes;
  logic [13:0] remaining;
  logic        remaining_over;
  logic [3:0]  remaining_low;
  logic        last_beat;
  logic        word_end;
  logic        skid_valid;

  // A packet takes the lane mode that is set at its first beat, and keeps it.
  assign mode       = packet_open ? mode_held : lanes;
  assign one_lane   = (mode == 2'd0);
  assign two_lanes  = (mode == 2'd1);
  assign four_lanes = mode[1];

  always_comb begin
    step = 4'd2;
    if (four_lanes) begin
      step = 4'd8;
    end else if (two_lanes) begin
      step = 4'd4;
    end
  end

  // stream bytes: header, payload and footer
  assign long_packet  = (packet_header[5:4] != 2'b00);
  assign word_count   = packet_header[20:8];
  assign packet_bytes = long_packet ? {1'b0, word_count} + 14'd6 : 14'd4;
  assign remaining    = packet_open ? remaining_held : packet_bytes;

  // The first beat is judged from the word count itself, which keeps the
  // length adder off the strobe path.
  always_comb begin
    if (packet_open) begin
      remaining_over = (remaining_held > 14'd8);
      remaining_low  = remaining_held[3:0];
    end else if (long_packet) begin
      remaining_over = (word_count > 13'd2);
      remaining_low  = 4'd6 + {2'b00, word_count[1:0]};
    end else begin
      remaining_over = 1'b0;
      remaining_low  = 4'd4;
    end
  end

  assign last_beat = ~remaining_over & (remaining_low <= step);
  assign word_end  = last_beat | four_lanes | (two_lanes & offset[2]) | (one_lane & offset[2] & offset[1]);

  assign beat_push   = slot_held & ~skid_valid & word_valid & packet_valid & ~flush;
  assign word_pop    = beat_push & word_end;
  assign packet_done = beat_push & last_beat;

  // The lane mode is held inside a packet, because a change there would move
  // the beat boundaries off the stored word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      mode_held <= 2'd2;
    else if (!packet_open)
      mode_held <= lanes;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_open    <= 1'b0;
      first_word     <= 1'b1;
      offset         <= '0;
      remaining_held <= '0;
    end else if (flush) begin
      packet_open <= 1'b0;
      first_word  <= 1'b1;
      offset      <= '0;
    end else if (beat_push) begin
      if (last_beat) begin
        packet_open <= 1'b0;
        first_word  <= 1'b1;
        offset      <= '0;
      end else begin
        packet_open    <= 1'b1;
        first_word     <= first_word & ~word_end;
        offset         <= offset + step[2:0];
        remaining_held <= remaining - {10'd0, step};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat bytes
  // --------------------------------------------------------------------------

  logic [63:0] word;
  logic [7:0]  source [8];
  logic [7:0]  beat_byte [8];
  logic [7:0]  byte_valid;
  logic [7:0]  shown [8];
  logic [63:0] beat_data;
  logic [7:0]  beat_strobe;

  // Word 0 carries the header as received; the regenerated one replaces it.
  assign word = first_word ? {word_data[63:32], packet_header} : word_data;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      source[j] = word[8*j +: 8];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      beat_byte[j] = source[j];
    end
    if (one_lane) begin
      beat_byte[0] = source[{offset[2:1], 1'b0}];
      beat_byte[1] = source[{offset[2:1], 1'b1}];
    end else if (two_lanes) begin
      for (int j = 0; j < 4; j++) begin
        beat_byte[j] = source[{offset[2], 2'(j)}];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_valid[j] = (4'(j) < step) & (remaining_over | (remaining_low > 4'(j)));
      shown[j]      = byte_valid[j] ? beat_byte[j] : 8'd0;
    end
  end

  // lane placement
  always_comb begin
    if (four_lanes) begin
      beat_data   = {shown[7], shown[3], shown[6], shown[2], shown[5], shown[1], shown[4], shown[0]};
      beat_strobe = {byte_valid[7], byte_valid[3], byte_valid[6], byte_valid[2],
                     byte_valid[5], byte_valid[1], byte_valid[4], byte_valid[0]};
    end else if (two_lanes) begin
      beat_data   = {32'd0, shown[3], shown[1], shown[2], shown[0]};
      beat_strobe = {4'd0, byte_valid[3], byte_valid[1], byte_valid[2], byte_valid[0]};
    end else begin
      beat_data   = {48'd0, shown[1], shown[0]};
      beat_strobe = {6'd0, byte_valid[1], byte_valid[0]};
    end
  end

  // --------------------------------------------------------------------------
  // Port register and skid buffer
  // --------------------------------------------------------------------------

  logic [63:0] skid_data;
  logic [7:0]  skid_strobe;
  logic        skid_start;
  logic        skid_end;
  logic        output_load;

  // port_ready only enables the port register and retires the skid entry.
  // The beat source sees the registered skid state.
  assign output_load = ~port_valid | port_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      port_valid <= skid_valid | beat_push;
      skid_valid <= 1'b0;
    end else if (beat_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_data   <= '0;
      port_strobe <= '0;
      port_start  <= 1'b0;
      port_end    <= 1'b0;
    end else if (output_load && skid_valid) begin
      port_data   <= skid_data;
      port_strobe <= skid_strobe;
      port_start  <= skid_start;
      port_end    <= skid_end;
    end else if (output_load && beat_push) begin
      port_data   <= beat_data;
      port_strobe <= beat_strobe;
      port_start  <= ~packet_open;
      port_end    <= last_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_push) begin
      skid_data   <= beat_data;
      skid_strobe <= beat_strobe;
      skid_start  <= ~packet_open;
      skid_end    <= last_beat;
    end
  end

  // packets sent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_packet_sent <= 1'b0;
    end else begin
      ev_packet_sent <= port_valid & port_ready & port_end;
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      word_with_packet : assert (!word_valid || packet_valid);
      skid_behind_port : assert (!skid_valid || port_valid);
      beat_not_empty   : assert (!beat_push || beat_strobe[0]);
    end
  end

endmodule
