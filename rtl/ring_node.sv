// ----------------------------------------------------------------------------
// ring_node.sv
// Register ring framing, forwarding and core handshake
// ----------------------------------------------------------------------------

module ring_node #(
  parameter logic [2:0] NODE_ID = 3'd1
) (
  input  logic        clk,
  input  logic        rst_n,

  // ring
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,
  output logic        ring_irq,

  // core handshake
  output logic        req,
  output logic [9:0]  addr,
  output logic        write,
  output logic [15:0] wdata,
  input  logic        ack,
  input  logic [15:0] rdata,
  input  logic        error,
  input  logic        core_ready,
  input  logic        irq
);

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_ISSUE,
    ACCESS_WAIT_ACK,
    ACCESS_WAIT_RELEASE,
    ACCESS_RESPOND
  } access_state_t;

  // --------------------------------------------------------------------------
  // Core status synchronizer
  // --------------------------------------------------------------------------
  logic [2:0] core_sync;
  logic       ack_sync;
  logic       core_ready_sync;

  sync_2ff #(
    .WIDTH (3)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({irq, core_ready, ack}),
    .q     (core_sync)
  );

  assign ack_sync        = core_sync[0];
  assign core_ready_sync = core_sync[1];
  assign ring_irq        = core_sync[2];

  // --------------------------------------------------------------------------
  // Input framing
  // --------------------------------------------------------------------------
  logic in_take;
  logic in_data_phase;
  logic in_own;
  logic header_own;
  logic take_own_header;
  logic take_own_data;
  logic forward_push;

  assign in_take         = ring_in_valid && ring_in_ready;
  assign header_own      = !ring_in_data[15] && ring_in_data[12:10] == NODE_ID;
  assign take_own_header = in_take && !in_data_phase && header_own;
  assign take_own_data   = in_take && in_data_phase && in_own;
  assign forward_push    = in_take && !(in_data_phase ? in_own : header_own);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data_phase <= 1'b0;
      in_own        <= 1'b0;
    end else if (in_take) begin
      in_data_phase <= !in_data_phase;
      if (!in_data_phase) begin
        in_own <= header_own;
      end
    end
  end

  // Held for the core without reset. They change only while req is low and
  // the core has dropped ack.
  always_ff @(posedge clk) begin
    if (take_own_header) begin
      addr  <= ring_in_data[9:0];
      write <= ring_in_data[14];
    end
    if (take_own_data) begin
      wdata <= ring_in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Forward buffer, one frame
  // --------------------------------------------------------------------------
  logic [15:0] forward_word [0:1];
  logic        forward_head;
  logic        forward_tail;
  logic [1:0]  forward_count;
  logic [1:0]  forward_count_next;
  logic        forward_pop;

  always_ff @(posedge clk) begin
    if (forward_push) begin
      forward_word[forward_tail] <= ring_in_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_head  <= 1'b0;
      forward_tail  <= 1'b0;
      forward_count <= '0;
    end else begin
      forward_head  <= forward_head ^ forward_pop;
      forward_tail  <= forward_tail ^ forward_push;
      forward_count <= forward_count_next;
    end
  end

  assign forward_count_next = forward_count + {1'b0, forward_push} - {1'b0, forward_pop};

  // --------------------------------------------------------------------------
  // Core access
  // --------------------------------------------------------------------------
  access_state_t access_state;
  logic          response_error;
  logic [15:0]   response_data;
  logic [15:0]   response_header;
  logic          response_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      req          <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (take_own_data) begin
            access_state <= ACCESS_ISSUE;
          end
        end

        // A core that is in reset, or has not yet seen req low after its
        // reset, gets no request and the access is answered with an error.
        // A stale ack left by a ring reset is waited out first.
        ACCESS_ISSUE: begin
          if (!core_ready_sync) begin
            access_state <= ACCESS_WAIT_RELEASE;
          end else if (!ack_sync) begin
            access_state <= ACCESS_WAIT_ACK;
            req          <= 1'b1;
          end
        end

        ACCESS_WAIT_ACK: begin
          if (ack_sync || !core_ready_sync) begin
            access_state <= ACCESS_WAIT_RELEASE;
            req          <= 1'b0;
          end
        end

        ACCESS_WAIT_RELEASE: begin
          if (!ack_sync) begin
            access_state <= ACCESS_RESPOND;
          end
        end

        ACCESS_RESPOND: begin
          if (response_taken) begin
            access_state <= ACCESS_IDLE;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
          req          <= 1'b0;
        end
      endcase
    end
  end

  // Response data and error, captured when the access ends
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_ISSUE && !core_ready_sync) begin
      response_error <= 1'b1;
      response_data  <= '0;
    end else if (access_state == ACCESS_WAIT_ACK && ack_sync) begin
      response_error <= error;
      response_data  <= error ? 16'd0 : write ? wdata : rdata;
    end else if (access_state == ACCESS_WAIT_ACK && !core_ready_sync) begin
      response_error <= 1'b1;
      response_data  <= '0;
    end
  end

  assign response_header = {1'b1, write, response_error, NODE_ID, addr};

  // --------------------------------------------------------------------------
  // Output frame selection
  // --------------------------------------------------------------------------
  logic        out_second;
  logic        out_response;
  logic        stage_valid;
  logic [15:0] stage_data;
  logic        stage_response;
  logic        stage_take;
  logic        skid_valid;

  // A frame starts only at a boundary, response first, and a forwarded frame
  // only once both its words are in the buffer, so frames never stall midway.
  always_comb begin
    stage_valid    = 1'b0;
    stage_data     = forward_word[forward_head];
    stage_response = 1'b0;
    if (out_second) begin
      stage_valid    = 1'b1;
      stage_response = out_response;
      if (out_response) begin
        stage_data = response_data;
      end
    end else if (access_state == ACCESS_RESPOND) begin
      stage_valid    = 1'b1;
      stage_response = 1'b1;
      stage_data     = response_header;
    end else if (forward_count == 2'd2) begin
      stage_valid = 1'b1;
    end
  end

  assign stage_take     = stage_valid && !skid_valid;
  assign forward_pop    = stage_take && !stage_response;
  assign response_taken = stage_take && out_second && out_response;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_second   <= 1'b0;
      out_response <= 1'b0;
    end else if (stage_take) begin
      out_second <= !out_second;
      if (!out_second) begin
        out_response <= stage_response;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register and skid buffer
  // --------------------------------------------------------------------------
  logic [15:0] skid_data;
  logic        skid_response_end;
  logic        out_response_end;
  logic        out_load;

  assign out_load = !ring_out_valid || ring_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid   <= 1'b0;
      ring_out_data    <= '0;
      out_response_end <= 1'b0;
      skid_valid       <= 1'b0;
    end else if (out_load) begin
      ring_out_valid <= skid_valid || stage_take;
      skid_valid     <= 1'b0;
      if (skid_valid) begin
        ring_out_data    <= skid_data;
        out_response_end <= skid_response_end;
      end else if (stage_take) begin
        ring_out_data    <= stage_data;
        out_response_end <= response_taken;
      end
    end else if (stage_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_load && stage_take) begin
      skid_data         <= stage_data;
      skid_response_end <= response_taken;
    end
  end

  // --------------------------------------------------------------------------
  // Input ready
  // --------------------------------------------------------------------------
  // Ready stays low from a request for this node until its response has left
  // the pins. The data word of that request is still taken.
  logic request_busy;
  logic request_busy_next;
  logic response_sent;
  logic in_data_phase_next;
  logic in_own_next;

  assign response_sent      = ring_out_valid && ring_out_ready && out_response_end;
  assign request_busy_next  = take_own_data || (request_busy && !response_sent);
  assign in_data_phase_next = in_data_phase ^ in_take;
  assign in_own_next        = in_take && !in_data_phase ? header_own : in_own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_busy  <= 1'b0;
      ring_in_ready <= 1'b0;
    end else begin
      request_busy  <= request_busy_next;
      ring_in_ready <= in_data_phase_next && in_own_next
                    || forward_count_next != 2'd2 && (in_data_phase_next || !request_busy_next);
    end
  end

endmodule
