module rcu_tb_sink #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        port_rst_n,
  input  logic        core_rst_n,
  input  logic [31:0] data,
  input  logic        valid,
  input  logic        sof,
  input  logic        eof,
  output logic        ready
);
  import rcu_tb_pkg::*;

  int burst;
  logic [31:0] pattern;

  initial begin
    ready = 1'b1;
    link_position[PORT] = 0;
    burst = 0;
    pattern = 32'h8765_4321 ^ PORT;
  end

  function automatic logic next_ready();
    pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
    burst = (burst + 1) % 32;
    case (sink_pattern[PORT])
      1: return pattern[7:0] >= 8'd64;
      2: return burst < 24;
      3: return 1'b0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void advance(frame_t f);
    if (f.kind == KIND_CODE && link_position[PORT] % case_line_words[f.case_id] == 0) begin
      line_marks[PORT].push_back('{serial: f.serial, case_id: f.case_id, line: link_position[PORT] / case_line_words[f.case_id], ps: now_ps()});
    end
    link_position[PORT]++;
    if (link_position[PORT] == link_length(f)) begin
      frame_done_ps[f.serial] = now_ps();
      void'(expect_q[PORT].pop_front());
      link_position[PORT] = 0;
      frames_delivered[PORT]++;
    end
  endfunction

  // A reset may cut the frame on the link at a word boundary and drop the
  // frames that started before its end. The word after the cut must then be
  // the first word of a later frame, and only one cut is allowed per reset.
  function automatic bit resync(logic [33:0] word);
    int found;
    found = 0;
    if (cut_budget[PORT] == 0 || !word[33]) begin
      return 1'b0;
    end
    for (int j = 1; j < expect_q[PORT].size(); j++) begin
      if (!droppable(PORT, expect_q[PORT][j - 1])) begin
        break;
      end
      if (word == link_word(expect_q[PORT][j], 0)) begin
        found = j;
        break;
      end
    end
    if (found == 0) begin
      return 1'b0;
    end
    for (int j = 0; j < found; j++) begin
      note($sformatf("port %0d: %s cut or dropped by a reset after %0d words", PORT,
                     frame_name(expect_q[PORT][0]), j == 0 ? link_position[PORT] : 0));
      void'(expect_q[PORT].pop_front());
      frames_dropped[PORT]++;
    end
    cut_budget[PORT]--;
    link_position[PORT] = 0;
    return 1'b1;
  endfunction

  // Where else the word occurs, to tell a lost or repeated word from a wrong one
  function automatic string where_else(frame_t f, logic [33:0] word);
    for (int i = 0; i < link_length(f); i++) begin
      if (link_word(f, i) == word) begin
        return $sformatf(" (the frame's word %0d)", i);
      end
    end
    return "";
  endfunction

  function automatic void take(logic [33:0] word);
    frame_t f;
    logic [33:0] wanted;
    last_link_ps[PORT] = now_ps();
    if (sink_broken[PORT]) begin
      return;
    end
    if (expect_q[PORT].size() > 0) begin
      f = expect_q[PORT][0];
      wanted = link_word(f, link_position[PORT]);
      if (word == wanted) begin
        advance(f);
        return;
      end
    end
    if (resync(word)) begin
      advance(expect_q[PORT][0]);
      return;
    end
    if (expect_q[PORT].size() == 0) begin
      fail($sformatf("port %0d: link word %h (sof %b eof %b) when no frame is due",
                     PORT, word[31:0], word[33], word[32]));
    end else begin
      fail($sformatf("port %0d: %s word %0d of %0d: link gave %h sof %b eof %b, expected %h sof %b eof %b%s",
                     PORT, frame_name(f), link_position[PORT], link_length(f), word[31:0], word[33], word[32],
                     wanted[31:0], wanted[33], wanted[32], where_else(f, word)));
    end
    // Stop checking this port, so one fault gives one message
    sink_broken[PORT] = 1'b1;
    expect_q[PORT].delete();
    link_position[PORT] = 0;
  endfunction

  // The first edge is not judged. From a random start the reset acts only
  // at that edge, because a reset that is low from time zero never falls.
  bit edge_seen = 1'b0;

  always @(posedge clk) begin
    if (valid && !port_rst_n && edge_seen) begin
      fail($sformatf("port %0d: tx_valid high %0.3f ns after port%0d_rst_n fell", PORT,
                     real'(now_ps() - port_fall_ps[PORT]) / 1000.0, PORT));
    end
    if (valid && !core_rst_n && now_ps() - core_fall_ps > LINK_CLEAR_PS) begin
      fail($sformatf("port %0d: tx_valid high %0d ns into a core reset", PORT, (now_ps() - core_fall_ps) / 1000));
    end
    if (valid && ready && edge_seen) begin
      take({sof, eof, data});
    end
    ready <= next_ready();
    edge_seen = 1'b1;
  end

endmodule
