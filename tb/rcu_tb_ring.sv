module rcu_tb_ring (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic        in_first,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic        out_first,
  input  logic [15:0] out_data
);
  import rcu_tb_pkg::*;

  ring_msg_t current;
  bit data_due;
  bit have_header;
  logic [15:0] held_header;
  int held_owner;

  initial begin
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    data_due = 1'b0;
    have_header = 1'b0;
  end

  // SEND
  always @(posedge clk) begin
    if (data_due) begin
      in_valid <= 1'b1;
      in_first <= 1'b0;
      in_data <= current.data;
      data_due = 1'b0;
    end else if (ring_send_q.size() > 0 && now_ps() + ring_period_ps >= ring_send_q[0].not_before_ps) begin
      current = ring_send_q.pop_front();
      current.sent_ps = now_ps() + ring_period_ps;
      if (current.sent_ps < ring_settle_ps) begin
        current.may_drop = 1'b1;
      end
      ring_sent_ps[current.id] = current.sent_ps;
      in_valid <= 1'b1;
      if (current.shape == SHAPE_DATA) begin
        in_first <= 1'b0;
        in_data <= current.data;
        ring_state[current.id] = RING_DROPPED;
      end else begin
        in_first <= 1'b1;
        in_data <= current.header;
        ring_wait_q.push_back(current);
        data_due = (current.shape == SHAPE_WHOLE);
      end
    end else begin
      in_valid <= 1'b0;
    end
  end

  // RECEIVE
  function automatic bit fits(ring_msg_t message, logic [15:0] header, logic [15:0] data);
    return message.shape == SHAPE_WHOLE && header == returned_header(message.header)
           && (message.header[15] == 1'b0 || data == message.data);
  endfunction

  function automatic bit read_passes(ring_msg_t message, logic [15:0] data);
    return !message.check || (data & message.mask) == (message.expect_data & message.mask);
  endfunction

  // Index of the first message that must return, or the queue size
  function automatic int first_kept();
    foreach (ring_wait_q[i]) begin
      if (!ring_wait_q[i].may_drop) begin
        return i;
      end
    end
    return ring_wait_q.size();
  endfunction

  function automatic void complete(logic [15:0] header, logic [15:0] data);
    ring_msg_t head;
    ring_msg_t spare;
    logic [15:0] wanted;
    int kept;
    int found;
    kept = first_kept();
    found = -1;
    for (int i = 0; i <= kept && i < ring_wait_q.size(); i++) begin
      if (found < 0 && fits(ring_wait_q[i], header, data)) begin
        found = i;
      end
    end

    // A droppable message can carry the same header as the first message
    // that must return. Credit the return to the latter and leave the
    // droppable one in its place, so a second identical return still lines up.
    if (found >= 0 && found < kept && kept < ring_wait_q.size()
        && fits(ring_wait_q[kept], header, data) && read_passes(ring_wait_q[kept], data)) begin
      spare = ring_wait_q[found];
      head = ring_wait_q[kept];
      ring_wait_q[kept] = spare;
      for (int i = 0; i <= found; i++) begin
        if (i < found) begin
          ring_state[ring_wait_q[0].id] = RING_DROPPED;
        end
        void'(ring_wait_q.pop_front());
      end
    end else if (found >= 0) begin
      for (int i = 0; i < found; i++) begin
        ring_state[ring_wait_q[0].id] = RING_DROPPED;
        void'(ring_wait_q.pop_front());
      end
      head = ring_wait_q.pop_front();
    end

    if (found >= 0) begin
      ring_state[head.id] = RING_RETURNED;
      ring_result[head.id] = data;
      ring_return_ps[head.id] = now_ps();
      ring_returned_count++;
      wanted = head.expect_data & head.mask;
      if (!read_passes(head, data)) begin
        fail($sformatf("ring: read of port %0d address %h returned %h, expected %h (mask %h)",
                       head.header[13:12], head.header[7:0], data, wanted, head.mask));
      end
      return;
    end

    // No match
    for (int i = 0; i < kept; i++) begin
      ring_state[ring_wait_q[0].id] = RING_DROPPED;
      void'(ring_wait_q.pop_front());
    end
    if (ring_wait_q.size() == 0) begin
      fail($sformatf("ring: message %h %h returned that was not sent or was sent before a reset", header, data));
    end else begin
      head = ring_wait_q[0];
      fail($sformatf("ring: returned %h %h, expected header %h for message %h %h",
                     header, data, returned_header(head.header), head.header, head.data));
      ring_state[head.id] = RING_DROPPED;
      void'(ring_wait_q.pop_front());
    end
  endfunction

  // Message a returned header could belong to, taken when the header arrives
  function automatic int header_owner(logic [15:0] header);
    int kept;
    kept = first_kept();
    for (int i = 0; i <= kept && i < ring_wait_q.size(); i++) begin
      if (ring_wait_q[i].shape != SHAPE_DATA && header == returned_header(ring_wait_q[i].header)) begin
        return ring_wait_q[i].id;
      end
    end
    return -1;
  endfunction

  // A header returned without its data flit is only allowed for a message
  // that was abandoned or caught by a reset. Its owner is found when the
  // header arrives, because a reset release can remove the owner from the
  // queue before the next header shows that the data flit is missing.
  function automatic void lone_header(logic [15:0] header, int owner);
    int place;
    place = -1;
    foreach (ring_wait_q[i]) begin
      if (place < 0 && ring_wait_q[i].id == owner) begin
        place = i;
      end
    end
    if (owner >= 0 && place >= 0 && ring_wait_q[place].may_drop) begin
      for (int i = 0; i <= place; i++) begin
        ring_state[ring_wait_q[0].id] = RING_DROPPED;
        void'(ring_wait_q.pop_front());
      end
      return;
    end
    if (owner >= 0 && place < 0 && ring_state[owner] == RING_DROPPED) begin
      return;
    end
    fail($sformatf("ring: header %h returned without its data flit", header));
  endfunction

  // The first edge is not judged. From a random start the reset acts only
  // at that edge, because a reset that is low from time zero never falls.
  bit edge_seen = 1'b0;

  always @(posedge clk) begin
    if (ring_clear_receiver) begin
      ring_clear_receiver = 1'b0;
      have_header = 1'b0;
    end
    if (out_valid && !rst_n && edge_seen) begin
      fail($sformatf("ring: ring_out_valid high %0.3f ns after ring_rst_n fell", real'(now_ps() - ring_fall_ps) / 1000.0));
    end
    if (out_valid && edge_seen) begin
      if (out_first) begin
        if (have_header) begin
          lone_header(held_header, held_owner);
        end
        held_header = out_data;
        held_owner = header_owner(out_data);
        have_header = 1'b1;
      end else if (have_header) begin
        complete(held_header, out_data);
        have_header = 1'b0;
      end else begin
        fail($sformatf("ring: data flit %h returned with no header", out_data));
      end
    end
    edge_seen = 1'b1;
  end

endmodule
