module prq_ring
  import prq_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [15:0] request_data,
  input  logic        acknowledge,
  input  logic [15:0] response_data,
  input  logic        response_error
);

  logic        aligned;
  logic [1:0]  position;
  logic        frame_request;
  logic        frame_taken;
  logic        frame_captured;
  logic        pending;

  // incoming flit
  logic        header;
  logic [1:0]  kind;
  logic [4:0]  hop;
  logic        for_node;
  logic        take;
  logic        last;
  logic        pass;
  logic        accept;
  logic [15:0] pass_data;

  assign header = position == 2'd0;
  assign kind = ring_in_data[RING_KIND_LSB +: RING_KIND_WIDTH];
  assign hop = ring_in_data[RING_HOP_LSB +: RING_HOP_WIDTH];
  assign for_node = !kind[1] && hop == 5'd0;
  assign take = header ? for_node : frame_taken;
  assign last = !header && (position == (frame_request ? 2'd2 : 2'd1));
  assign pass = ring_in_valid && aligned && !take;
  assign accept = ring_in_valid && aligned && (header ? for_node && !pending : frame_captured);

  always_comb begin
    pass_data = ring_in_data;
    if (header && !kind[1]) begin
      pass_data[RING_HOP_LSB +: RING_HOP_WIDTH] = hop - 5'd1;
    end
  end

  // frame parser
  // frames are separated by idle cycles, so an idle cycle puts the parser at
  // a frame start; a frame that runs through the end of a reset is dropped
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      aligned <= !ring_in_valid;
      position <= '0;
      frame_request <= 1'b0;
      frame_taken <= 1'b0;
      frame_captured <= 1'b0;
    end else if (!ring_in_valid) begin
      aligned <= 1'b1;
      position <= '0;
    end else if (aligned) begin
      if (header) begin
        position <= 2'd1;
        frame_request <= !kind[1];
        frame_taken <= for_node;
        frame_captured <= for_node && !pending;
      end else if (last) begin
        position <= 2'd0;
      end else begin
        position <= position + 2'd1;
      end
    end
  end

  // request taken off the ring, dropped whole while another is pending
  logic [7:0] pending_tag;

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      if (header) begin
        request_write <= kind[0];
        pending_tag <= ring_in_data[RING_TAG_LSB +: RING_TAG_WIDTH];
      end else if (position == 2'd1) begin
        request_address <= ring_in_data;
      end else begin
        request_data <= ring_in_data;
      end
    end
  end

  // crossing to the core, four-phase
  logic acknowledge_synced;
  logic response_taken;

  prq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) acknowledge_sync (
    .clock    (ring_clk),
    .reset    (ring_reset),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  assign response_taken = request && acknowledge_synced;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (accept && last) begin
        pending <= 1'b1;
      end else if (response_taken) begin
        pending <= 1'b0;
      end
      if (response_taken) begin
        request <= 1'b0;
      end else if (pending && !acknowledge_synced) begin
        request <= 1'b1;
      end
    end
  end

  logic        response_write;
  logic        response_failed;
  logic [15:0] response_value;
  logic [7:0]  response_tag;

  always_ff @(posedge ring_clk) begin
    if (response_taken) begin
      response_write <= request_write;
      response_failed <= response_error;
      response_value <= request_write ? '0 : response_data;
      response_tag <= pending_tag;
    end
  end

  // response insertion
  // the response starts only between passed frames, and flits that arrive
  // meanwhile wait in the skid buffer, at most two cycles
  logic             response_ready;
  logic             response_start;
  logic             response_second;
  logic [1:0][15:0] skid_data;
  logic [1:0]       skid_count;
  logic             skid_pop;
  logic             skid_push;
  logic             direct;

  assign response_start = response_ready && skid_count == '0 && !response_second && (header || frame_taken);
  assign skid_pop = skid_count != '0 && !response_start && !response_second;
  assign direct = pass && skid_count == '0 && !response_start && !response_second;
  assign skid_push = pass && !direct;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      response_ready <= 1'b0;
      response_second <= 1'b0;
    end else begin
      if (response_taken) begin
        response_ready <= 1'b1;
      end else if (response_start) begin
        response_ready <= 1'b0;
      end
      response_second <= response_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (skid_pop) begin
      skid_data[0] <= skid_data[1];
    end
    if (skid_push) begin
      skid_data[skid_count - 2'(skid_pop)] <= pass_data;
    end
  end

  // output register
  logic out_valid;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= response_start || response_second || skid_pop || direct;
    end
  end

  // the reset term drops the flit in the reset's first cycle, ahead of the register's clear
  assign ring_out_valid = out_valid & ~ring_reset;

  always_ff @(posedge ring_clk) begin
    if (response_start) begin
      ring_out_data <= '0;
      ring_out_data[RING_KIND_LSB +: RING_KIND_WIDTH] <= response_write ? RING_KIND_WRITE_RESPONSE : RING_KIND_READ_RESPONSE;
      ring_out_data[RING_ERROR_BIT] <= response_failed;
      ring_out_data[RING_TAG_LSB +: RING_TAG_WIDTH] <= response_tag;
    end else if (response_second) begin
      ring_out_data <= response_value;
    end else if (skid_pop) begin
      ring_out_data <= skid_data[0];
    end else if (direct) begin
      ring_out_data <= pass_data;
    end
  end

endmodule
