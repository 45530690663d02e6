`timescale 1ns / 1ps

package rcu_rate_pkg;

  typedef struct {
    int     port;
    int     engine;
    int     width;
    int     lines;
    int     bpp16;
    int     pixels;
    longint span;          // core cycles from the first group slot to the end of the last
    int     output_wait;
    int     line_wait;
    int     rate_wait;
    int     gate_wait;
    int     other_wait;
    int     duty;          // source words offered in 256 cycles, at the first group
  } frame_record_t;

  frame_record_t records [$];

  function automatic int waits(frame_record_t r);
    return r.output_wait + r.line_wait + r.rate_wait + r.gate_wait + r.other_wait;
  endfunction

endpackage

// One engine. A group of three pixels is due in every cycle where the
// decoder runs a frame with lines left and its six-cycle slot is free. From
// the frame's first group on, a due group that does not start is a lost
// cycle, and so is a cycle with the engine clock gated.
module rcu_rate_engine #(
  parameter int PORT = 0,
  parameter int ENGINE = 0
) (
  input logic        clk,
  input logic        gate_open,
  input logic        run_begin,
  input logic        run,
  input logic [15:0] lines_left,
  input logic        slot_free,
  input logic        start,
  input logic        last,
  input logic [1:0]  valid_count,
  input logic        enc_space,
  input logic        above_ready,
  input logic        window_ok,
  input logic [11:0] width,
  input logic [15:0] lines,
  input logic [9:0]  bpp16
);
  import rcu_rate_pkg::*;

  longint cycle = 0;
  bit steady = 1'b0;
  longint first_start;
  frame_record_t frame;

  always @(posedge clk) begin
    cycle++;
    if (run_begin) begin
      steady = 1'b0;
      frame = '{PORT, ENGINE, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
    end else if (steady && run && lines_left != 16'd0) begin
      if (!gate_open) begin
        frame.gate_wait++;
      end else if (slot_free && !start) begin
        if (!enc_space) begin
          frame.output_wait++;
        end else if (!above_ready) begin
          frame.line_wait++;
        end else if (!window_ok) begin
          frame.rate_wait++;
        end else begin
          frame.other_wait++;
        end
      end
    end

    if (gate_open && run && start) begin
      if (!steady) begin
        steady = 1'b1;
        first_start = cycle;
        frame.width = int'(width);
        frame.lines = int'(lines);
        frame.bpp16 = int'(bpp16);
        frame.duty = rcu_tb_pkg::source_duty[PORT];
      end
      frame.pixels += int'(valid_count);
      if (last && lines_left == 16'd1) begin
        frame.span = cycle - first_start + 6;
        records.push_back(frame);
        steady = 1'b0;
      end
    end
  end

endmodule

module rcu_rate_tb;
  import rcu_tb_pkg::*;
  import rcu_rate_pkg::*;

  localparam real PORT_RATE = 800.0;

  rcu_top_tb bench ();

  // ENGINES
  `define RCU_RATE_PORT(P) \
    for (genvar e = 0; e < rcu_pkg::RCU_ENGINES; e++) begin : g_port``P \
      rcu_rate_engine #(.PORT(P), .ENGINE(e)) u_engine ( \
        .clk         (bench.dut.u_port``P.core_clk), \
        .gate_open   (bench.dut.u_port``P.u_engine_gate.enable), \
        .run_begin   (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.run_begin), \
        .run         (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.run), \
        .lines_left  (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.lines_left), \
        .slot_free   (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.slot_free), \
        .start       (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.start), \
        .last        (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.last), \
        .valid_count (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.valid_count), \
        .enc_space   (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.enc_space), \
        .above_ready (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.above_ready), \
        .window_ok   (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.window_ok), \
        .width       (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.width), \
        .lines       (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.lines), \
        .bpp16       (bench.dut.u_port``P.g_engine[e].u_engine.u_dec.bpp16) \
      ); \
    end

  `RCU_RATE_PORT(0)
  `RCU_RATE_PORT(1)
  `RCU_RATE_PORT(2)
  `RCU_RATE_PORT(3)

  // JUDGED PORTS
  // The workload's re-encoding ports and port 1 of run cases_a have their
  // links always ready, so no engine there may lose a cycle. A frame whose
  // source offers fewer words than the engines take is not judged.
  string test_name;
  bit judged [PORTS];
  int problems = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    judged = '{0, 0, 0, 0};
    case (test_name)
      "workload": judged = '{1, 1, 0, 0};
      "cases_a": judged = '{0, 1, 0, 0};
      default: ;
    endcase
  end

  function automatic string case_of(frame_record_t r);
    for (int c = 0; c < case_count; c++) begin
      if (int'(case_param[c][0]) == r.width && int'(case_param[c][3]) == r.lines && int'(case_param[c][4]) == r.bpp16) begin
        return case_name[c];
      end
    end
    return "?";
  endfunction

  // Rate of one port over the whole frames of a case, the sum of its
  // engines' rates. Each engine's span is counted in core cycles, so one
  // core cycle a frame is the resolution.
  function automatic void case_rate(int port, string name, output real rate, output real resolution, output int frames,
                                    output int engines);
    real pixels [rcu_pkg::RCU_ENGINES];
    real cycles [rcu_pkg::RCU_ENGINES];
    int spans [rcu_pkg::RCU_ENGINES];
    real engine_rate;
    rate = 0.0;
    resolution = 0.0;
    frames = 0;
    engines = 0;
    foreach (pixels[e]) begin
      pixels[e] = 0.0;
      cycles[e] = 0.0;
      spans[e] = 0;
    end
    foreach (records[i]) begin
      if (records[i].port == port && case_of(records[i]) == name && records[i].duty >= 256) begin
        pixels[records[i].engine] += real'(records[i].pixels);
        cycles[records[i].engine] += real'(records[i].span);
        spans[records[i].engine]++;
      end
    end
    foreach (pixels[e]) begin
      if (cycles[e] > 0.0) begin
        engine_rate = pixels[e] * 1.0e6 / (cycles[e] * real'(core_period_ps));
        rate += engine_rate;
        resolution += engine_rate * real'(spans[e]) / cycles[e];
        engines++;
      end
      frames = spans[e] > frames ? spans[e] : frames;
    end
  endfunction

  function automatic int width_of(int port, string name);
    foreach (records[i]) begin
      if (records[i].port == port && case_of(records[i]) == name && records[i].duty >= 256) begin
        return records[i].width;
      end
    end
    return 0;
  endfunction

  function automatic bit listed(string names [$], string name);
    foreach (names[i]) begin
      if (names[i] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // RESULTS
  // A case of one slice a line runs engine 0 alone, at its share of the
  // port's rate. A part group at a line end takes a whole six-cycle slot, so
  // the rate is judged only for slices of whole groups; the lost cycles are
  // judged for every frame.
  final begin
    real rate;
    real resolution;
    real target;
    int frames;
    int engines;
    string names [$];
    foreach (records[i]) begin
      $display("engine rate: port %0d engine %0d, case %s: %0d pixels in %0d cycles, lost cycles: output %0d, line buffer %0d, rate buffer %0d, gate %0d, other %0d",
               records[i].port, records[i].engine, case_of(records[i]), records[i].pixels, records[i].span,
               records[i].output_wait, records[i].line_wait, records[i].rate_wait, records[i].gate_wait, records[i].other_wait);
      if (judged[records[i].port] && records[i].duty >= 256 && waits(records[i]) > 0) begin
        $display("ERROR: port %0d engine %0d lost %0d cycles in a frame of case %s", records[i].port, records[i].engine,
                 waits(records[i]), case_of(records[i]));
        problems++;
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      if (!judged[p]) begin
        continue;
      end
      names.delete();
      foreach (records[i]) begin
        if (records[i].port == p && records[i].duty >= 256 && !listed(names, case_of(records[i]))) begin
          names.push_back(case_of(records[i]));
        end
      end
      if (names.size() == 0) begin
        $display("ERROR: port %0d re-encoded no frame", p);
        problems++;
      end
      foreach (names[n]) begin
        case_rate(p, names[n], rate, resolution, frames, engines);
        target = PORT_RATE * real'(engines) / real'(rcu_pkg::RCU_ENGINES);
        $display("engine rate: port %0d, case %s: %0.1f Mpixel/s over %0d whole frames on %0d engines, resolution %0.1f (core_clk %0.2f ns)",
                 p, names[n], rate, frames, engines, resolution, real'(core_period_ps) / 1000.0);
        if (width_of(p, names[n]) % 3 == 0 && rate < target - resolution) begin
          $display("ERROR: port %0d, case %s: %0.1f Mpixel/s, below %0.0f by more than %0.1f", p, names[n], rate, target, resolution);
          problems++;
        end
      end
    end

    if (problems > 0) begin
      $display("RATE FAIL: %0d errors", problems);
    end else begin
      $display("RATE PASS");
    end
  end

endmodule

// MODELS
module ICGx4_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA || SE;
    end
  end

  assign GCLK = CLK && enable_latch;

endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);

  assign Y = (A1 && A2) || (B1 && B2);

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = !A;

endmodule
