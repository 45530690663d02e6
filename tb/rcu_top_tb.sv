module rcu_top_tb;
  import rcu_pkg::*;
  import rcu_tb_pkg::*;

  // REGISTERS
  localparam logic [15:0] ST_REENCODE = 16'h0001;
  localparam logic [15:0] ST_GRANTED = 16'h0002;
  localparam logic [15:0] ST_POOL_WAIT = 16'h0004;
  localparam logic [15:0] ST_SOURCE_REFUSED = 16'h0008;
  localparam logic [15:0] ST_TARGET_REFUSED = 16'h0010;
  localparam logic [15:0] ST_COMMIT_PENDING = 16'h0020;
  localparam logic [15:0] ST_DRAINING = 16'h0040;
  localparam logic [15:0] CONTROL_REQUEST = 16'h0001;
  localparam logic [15:0] CONTROL_COMMIT = 16'h0002;

  // Minimum reset lengths of the specification, in ns
  localparam real CORE_RESET_NS = 200.0;
  localparam real PORT_RESET_NS = 200.0;
  localparam real RING_RESET_NS = 400.0;

  // Scan shift clock period, in ns
  localparam real SCAN_PERIOD_NS = 10.0;

  // Rising core_clk edges after core_rst_n rises at which strmN_ready is
  // still low: the release passes two synchronizer stages and the fan-out's
  // ready register
  localparam int CORE_RELEASE_EDGES = 3;

  // Sustained re-encode rate of a port, in Mpixel/s
  localparam real PORT_RATE = 800.0;

  // SIGNALS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic port_clk [PORTS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic port_rst_n [PORTS] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [63:0] strm_data [PORTS];
  logic strm_valid [PORTS];
  logic strm_ready [PORTS];
  logic strm_sof [PORTS];
  logic strm_eof [PORTS];
  logic strm_sos [PORTS];
  logic strm_eos [PORTS];
  logic [31:0] tx_data [PORTS];
  logic tx_valid [PORTS];
  logic tx_ready [PORTS];
  logic tx_sof [PORTS];
  logic tx_eof [PORTS];
  logic ring_in_valid;
  logic ring_in_first;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_first;
  logic [15:0] ring_out_data;

  // DESIGN
  rcu_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .port0_clk(port_clk[0]),
    .port0_rst_n(port_rst_n[0]),
    .port1_clk(port_clk[1]),
    .port1_rst_n(port_rst_n[1]),
    .port2_clk(port_clk[2]),
    .port2_rst_n(port_rst_n[2]),
    .port3_clk(port_clk[3]),
    .port3_rst_n(port_rst_n[3]),
    .strm0_data(strm_data[0]),
    .strm0_valid(strm_valid[0]),
    .strm0_ready(strm_ready[0]),
    .strm0_sof(strm_sof[0]),
    .strm0_eof(strm_eof[0]),
    .strm0_sos(strm_sos[0]),
    .strm0_eos(strm_eos[0]),
    .strm1_data(strm_data[1]),
    .strm1_valid(strm_valid[1]),
    .strm1_ready(strm_ready[1]),
    .strm1_sof(strm_sof[1]),
    .strm1_eof(strm_eof[1]),
    .strm1_sos(strm_sos[1]),
    .strm1_eos(strm_eos[1]),
    .strm2_data(strm_data[2]),
    .strm2_valid(strm_valid[2]),
    .strm2_ready(strm_ready[2]),
    .strm2_sof(strm_sof[2]),
    .strm2_eof(strm_eof[2]),
    .strm2_sos(strm_sos[2]),
    .strm2_eos(strm_eos[2]),
    .strm3_data(strm_data[3]),
    .strm3_valid(strm_valid[3]),
    .strm3_ready(strm_ready[3]),
    .strm3_sof(strm_sof[3]),
    .strm3_eof(strm_eof[3]),
    .strm3_sos(strm_sos[3]),
    .strm3_eos(strm_eos[3]),
    .port0_tx_data(tx_data[0]),
    .port0_tx_valid(tx_valid[0]),
    .port0_tx_ready(tx_ready[0]),
    .port0_tx_sof(tx_sof[0]),
    .port0_tx_eof(tx_eof[0]),
    .port1_tx_data(tx_data[1]),
    .port1_tx_valid(tx_valid[1]),
    .port1_tx_ready(tx_ready[1]),
    .port1_tx_sof(tx_sof[1]),
    .port1_tx_eof(tx_eof[1]),
    .port2_tx_data(tx_data[2]),
    .port2_tx_valid(tx_valid[2]),
    .port2_tx_ready(tx_ready[2]),
    .port2_tx_sof(tx_sof[2]),
    .port2_tx_eof(tx_eof[2]),
    .port3_tx_data(tx_data[3]),
    .port3_tx_valid(tx_valid[3]),
    .port3_tx_ready(tx_ready[3]),
    .port3_tx_sof(tx_sof[3]),
    .port3_tx_eof(tx_eof[3]),
    .ring_in_valid(ring_in_valid),
    .ring_in_first(ring_in_first),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_first(ring_out_first),
    .ring_out_data(ring_out_data),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // STREAMS AND LINKS
  // The stream and link models run on the clock that the block's ports run
  // on, which is scan_clk in scan mode.
  logic source_clk;
  logic sink_clk [PORTS];

  assign source_clk = scan_mode ? scan_clk : core_clk;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    assign sink_clk[p] = scan_mode ? scan_clk : port_clk[p];

    rcu_tb_source #(.PORT(p)) u_source (
      .clk(source_clk),
      .rst_n(core_rst_n),
      .ready(strm_ready[p]),
      .data(strm_data[p]),
      .valid(strm_valid[p]),
      .sof(strm_sof[p]),
      .eof(strm_eof[p]),
      .sos(strm_sos[p]),
      .eos(strm_eos[p])
    );

    rcu_tb_sink #(.PORT(p)) u_sink (
      .clk(sink_clk[p]),
      .port_rst_n(port_rst_n[p]),
      .core_rst_n(core_rst_n),
      .data(tx_data[p]),
      .valid(tx_valid[p]),
      .sof(tx_sof[p]),
      .eof(tx_eof[p]),
      .ready(tx_ready[p])
    );
  end

  rcu_tb_ring u_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_first(ring_in_first),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_first(ring_out_first),
    .out_data(ring_out_data)
  );

  // CLOCKS
  real core_half_ns = 0.625;
  real ring_half_ns = 10.0;
  real port_half_ns [PORTS] = '{0.8, 0.8, 0.8, 0.8};
  real phase_ns [PORTS + 1] = '{0.0, 0.0, 0.0, 0.0, 0.0};
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever #(core_half_ns) core_clk = ~core_clk;
  end

  initial begin
    wait (clocks_on);
    #(phase_ns[PORTS]);
    forever #(ring_half_ns) ring_clk = ~ring_clk;
  end

  initial begin
    wait (clocks_on);
    #(phase_ns[0]);
    forever #(port_half_ns[0]) port_clk[0] = ~port_clk[0];
  end

  initial begin
    wait (clocks_on);
    #(phase_ns[1]);
    forever #(port_half_ns[1]) port_clk[1] = ~port_clk[1];
  end

  initial begin
    wait (clocks_on);
    #(phase_ns[2]);
    forever #(port_half_ns[2]) port_clk[2] = ~port_clk[2];
  end

  initial begin
    wait (clocks_on);
    #(phase_ns[3]);
    forever #(port_half_ns[3]) port_clk[3] = ~port_clk[3];
  end

  bit scan_clock_on = 1'b0;

  initial begin
    forever begin
      wait (scan_clock_on);
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
    end
  end

  function automatic void set_port_periods(real p0, real p1, real p2, real p3);
    real periods [PORTS];
    periods = '{p0, p1, p2, p3};
    for (int p = 0; p < PORTS; p++) begin
      port_half_ns[p] = periods[p] / 2.0;
      port_period_ps[p] = longint'(periods[p] * 1000.0);
    end
  endfunction

  // CHECKS WHILE IN RESET
  // The first edge is not judged. From a random start the reset acts only
  // at that edge, because a reset that is low from time zero never falls.
  bit core_edge_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n && core_edge_seen) begin
      for (int p = 0; p < PORTS; p++) begin
        if (strm_ready[p]) begin
          fail($sformatf("port %0d: strm%0d_ready high %0.3f ns after core_rst_n fell", p, p,
                         real'(now_ps() - core_fall_ps) / 1000.0));
        end
      end
    end
    core_edge_seen = 1'b1;
  end

  // Edges are counted from the rise of core_rst_n, and ready is sampled as
  // it stood before each edge.
  int core_release_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || scan_mode) begin
      core_release_edges = 0;
    end else if (core_release_edges <= CORE_RELEASE_EDGES) begin
      core_release_edges++;
      if (core_release_edges <= CORE_RELEASE_EDGES) begin
        for (int p = 0; p < PORTS; p++) begin
          if (strm_ready[p]) begin
            fail($sformatf("port %0d: strm%0d_ready high at core_clk edge %0d after core_rst_n rose", p, p,
                           core_release_edges));
          end
        end
      end
    end
  end

  // RESETS
  longint core_release_ps = -FOREVER;
  longint ring_release_ps = -FOREVER;
  longint port_release_ps [PORTS] = '{-FOREVER, -FOREVER, -FOREVER, -FOREVER};
  logic [15:0] reg_model [PORTS][256];

  function automatic longint later(longint a, longint b);
    return a > b ? a : b;
  endfunction

  function automatic void update_windows();
    for (int p = 0; p < PORTS; p++) begin
      if (!core_rst_n || !port_rst_n[p]) begin
        cut_release_ps[p] = FOREVER;
      end else begin
        cut_release_ps[p] = later(core_release_ps, port_release_ps[p]);
      end
    end
    if (!core_rst_n || !ring_rst_n) begin
      ring_settle_ps = FOREVER;
    end else begin
      ring_settle_ps = later(core_release_ps, ring_release_ps) + SETTLE_PS;
    end
  endfunction

  function automatic void set_core_reset(bit active);
    if (active) begin
      core_rst_n = 1'b0;
      core_fall_ps = now_ps();
      for (int p = 0; p < PORTS; p++) begin
        cut_budget[p]++;
        source_abort[p] = 1'b1;
        feed_kind[p] = KIND_SYNTHETIC;
      end
      ring_mark_droppable();
    end else begin
      core_rst_n = 1'b1;
      core_fall_ps = FOREVER;
      core_release_ps = now_ps();
      ring_drop_before(now_ps());
      for (int p = 0; p < PORTS; p++) begin
        frames_started[p] = 0;
        for (int a = 0; a < 256; a++) begin
          reg_model[p][a] = 16'h0000;
        end
      end
    end
    update_windows();
  endfunction

  function automatic void set_port_reset(int port, bit active);
    port_rst_n[port] = !active;
    if (active) begin
      port_fall_ps[port] = now_ps();
      cut_budget[port]++;
    end else begin
      port_release_ps[port] = now_ps();
    end
    update_windows();
  endfunction

  function automatic void set_ring_reset(bit active);
    ring_rst_n = !active;
    if (active) begin
      ring_fall_ps = now_ps();
      ring_drop_before(FOREVER);
      ring_clear_receiver = 1'b1;
    end else begin
      ring_release_ps = now_ps();
      ring_drop_before(now_ps());
    end
    update_windows();
  endfunction

  task automatic wait_ns(real ns);
    if (ns > 0.0) begin
      #(ns);
    end
  endtask

  task automatic wait_until_ps(longint time_ps);
    longint now;
    now = now_ps();
    if (time_ps > now) begin
      #(real'(time_ps - now) / 1000.0);
    end
  endtask

  task automatic start_up();
    set_core_reset(1'b1);
    set_ring_reset(1'b1);
    for (int p = 0; p < PORTS; p++) begin
      set_port_reset(p, 1'b1);
    end
    clocks_on = 1'b1;
    wait_ns(450.3);
    set_ring_reset(1'b0);
    for (int p = 0; p < PORTS; p++) begin
      wait_ns(3.1);
      set_port_reset(p, 1'b0);
    end
    wait_ns(17.7);
    set_core_reset(1'b0);
    wait_ns(100.0);
  endtask

  // RING ACCESS
  function automatic logic [15:0] reg_mask(logic [7:0] addr);
    case (addr)
      REG_CONTROL: return 16'h0001;
      REG_STATUS: return 16'h007f;
      REG_FRAMES_IN, REG_FRAMES_OUT: return 16'hffff;
      default: ;
    endcase
    if ((addr >= 8'h10 && addr <= 8'h18) || (addr >= 8'h20 && addr <= 8'h28)) begin
      case (addr[3:0])
        4'h0: return 16'h0fff;
        4'h2: return 16'h1fff;
        4'h4: return 16'h03ff;
        4'h5: return 16'h0fff;
        4'h8: return 16'h0001;
        default: return 16'hffff;
      endcase
    end
    return 16'h0000;
  endfunction

  function automatic bit writable(logic [7:0] addr);
    return addr == REG_CONTROL || (addr >= 8'h10 && addr <= 8'h18) || (addr >= 8'h20 && addr <= 8'h28);
  endfunction

  function automatic int ring_queue(bit write, int port, logic [7:0] addr, logic [15:0] data,
                                    int shape = SHAPE_WHOLE, longint not_before = 0);
    ring_msg_t message;
    message = '0;
    message.id = ring_next_id++;
    message.header = {write, 1'b0, 2'(port), 4'b0000, addr};
    message.data = write ? data : 16'h0000;
    message.shape = shape;
    message.may_drop = (shape != SHAPE_WHOLE);
    message.not_before_ps = not_before;
    message.sent_ps = FOREVER;
    ring_state[message.id] = RING_QUEUED;
    ring_send_q.push_back(message);
    return message.id;
  endfunction

  function automatic int ring_queue_check(int port, logic [7:0] addr, logic [15:0] expected, logic [15:0] mask,
                                          longint not_before = 0);
    int id;
    id = ring_queue(1'b0, port, addr, 16'h0000, SHAPE_WHOLE, not_before);
    ring_send_q[$].check = 1'b1;
    ring_send_q[$].expect_data = expected;
    ring_send_q[$].mask = mask;
    return id;
  endfunction

  task automatic ring_wait(int id);
    longint limit;
    limit = now_ps() + 5_000_000;
    while (ring_state[id] == RING_QUEUED) begin
      @(posedge ring_clk);
      if (now_ps() > limit) begin
        fail($sformatf("ring: message %0d not returned within 5 us", id));
        ring_forget(id);
      end
    end
  endtask

  task automatic ring_wait_sent(int id);
    while (!ring_sent_ps.exists(id)) begin
      @(posedge ring_clk);
    end
  endtask

  function automatic void model_write(int port, logic [7:0] addr, logic [15:0] data);
    if (writable(addr)) begin
      reg_model[port][addr] = data & reg_mask(addr);
    end
  endfunction

  task automatic reg_write(int port, logic [7:0] addr, logic [15:0] data);
    int id;
    id = ring_queue(1'b1, port, addr, data);
    ring_wait(id);
    if (ring_state[id] == RING_RETURNED) begin
      model_write(port, addr, data);
    end else begin
      fail($sformatf("ring: write of port %0d address %h was dropped", port, addr));
    end
  endtask

  bit last_read_returned;

  task automatic reg_read(int port, logic [7:0] addr, output logic [15:0] value);
    int id;
    id = ring_queue(1'b0, port, addr, 16'h0000);
    ring_wait(id);
    value = ring_result.exists(id) ? ring_result[id] : 16'h0000;
    last_read_returned = (ring_state[id] == RING_RETURNED);
    if (!last_read_returned) begin
      fail($sformatf("ring: read of port %0d address %h was dropped", port, addr));
      value = 16'h0000;
    end
  endtask

  task automatic reg_expect(int port, logic [7:0] addr, logic [15:0] expected, logic [15:0] mask, string what);
    logic [15:0] value;
    reg_read(port, addr, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("port %0d %s: register %h reads %h, expected %h under mask %h", port, what, addr, value, expected, mask));
    end
  endtask

  task automatic status_expect(int port, logic [15:0] mask, logic [15:0] expected, string what);
    reg_expect(port, REG_STATUS, expected, mask, what);
  endtask

  task automatic wait_status(int port, logic [15:0] mask, logic [15:0] expected, string what, real limit_ns = 20000.0);
    logic [15:0] value;
    longint limit;
    limit = now_ps() + longint'(limit_ns * 1000.0);
    forever begin
      reg_read(port, REG_STATUS, value);
      if ((value & mask) == expected) begin
        break;
      end
      if (now_ps() > limit || stop_request) begin
        fail($sformatf("port %0d %s: STATUS stays %h, waiting for %h under mask %h", port, what, value, expected, mask));
        break;
      end
    end
  endtask

  // Writes a list of registers back to back and waits for the last
  task automatic reg_write_list(int port, logic [7:0] addrs [$], logic [15:0] values [$]);
    int ids [$];
    foreach (addrs[i]) begin
      ids.push_back(ring_queue(1'b1, port, addrs[i], values[i]));
    end
    foreach (ids[i]) begin
      ring_wait(ids[i]);
      if (ring_state[ids[i]] == RING_RETURNED) begin
        model_write(port, addrs[i], values[i]);
      end else begin
        fail($sformatf("ring: write of port %0d address %h was dropped", port, addrs[i]));
      end
    end
  endtask

  task automatic write_sets(int port, logic [15:0] params [18], bit commit, bit request);
    logic [7:0] addrs [$];
    logic [15:0] values [$];
    for (int i = 0; i < 9; i++) begin
      addrs.push_back(REG_SOURCE_SET + 8'(i));
      values.push_back(params[i]);
      addrs.push_back(REG_TARGET_SET + 8'(i));
      values.push_back(params[9 + i]);
    end
    if (commit) begin
      addrs.push_back(REG_CONTROL);
      values.push_back(CONTROL_COMMIT | 16'(request));
    end
    reg_write_list(port, addrs, values);
  endtask

  task automatic load_sets(int port, int case_id, bit request);
    logic [15:0] params [18];
    for (int i = 0; i < 18; i++) begin
      params[i] = case_param[case_id][i];
    end
    write_sets(port, params, 1'b1, request);
  endtask

  task automatic set_request(int port, bit request);
    reg_write(port, REG_CONTROL, 16'(request));
  endtask

  task automatic commit(int port);
    reg_write(port, REG_CONTROL, CONTROL_COMMIT | reg_model[port][REG_CONTROL]);
  endtask

  // Waits until FRAMES_IN has counted every frame accepted at the stream
  // port, which is when the last of them took its sets
  task automatic wait_taken(int port, real limit_ns = 20000.0);
    logic [15:0] value;
    longint limit;
    limit = now_ps() + longint'(limit_ns * 1000.0);
    forever begin
      reg_read(port, REG_FRAMES_IN, value);
      if (value == 16'(frames_started[port])) begin
        break;
      end
      if (now_ps() > limit || stop_request) begin
        fail($sformatf("port %0d: FRAMES_IN stays %0d with %0d frames accepted", port, value, frames_started[port]));
        break;
      end
    end
  endtask

  task automatic check_counters(int port);
    reg_expect(port, REG_FRAMES_IN, 16'(frames_started[port]), 16'hffff, "FRAMES_IN");
    reg_expect(port, REG_FRAMES_OUT, 16'(frames_started[port]), 16'hffff, "FRAMES_OUT");
  endtask

  task automatic check_registers(int port, string what);
    int ids [$];
    for (int a = 0; a < 256; a++) begin
      if (writable(8'(a))) begin
        ids.push_back(ring_queue_check(port, 8'(a), reg_model[port][a], reg_mask(8'(a))));
      end
    end
    foreach (ids[i]) begin
      ring_wait(ids[i]);
      if (ring_state[ids[i]] != RING_RETURNED) begin
        fail($sformatf("ring: %s read of port %0d dropped", what, port));
      end
    end
  endtask

  // Measures the ring's round trip with a read of port 3
  task automatic ring_round_trip(output longint trip_ps);
    int id;
    id = ring_queue(1'b0, 3, REG_CONTROL, 16'h0000);
    ring_wait(id);
    trip_ps = ring_state[id] == RING_RETURNED ? ring_return_ps[id] - ring_sent_ps[id] : 200_000;
  endtask

  // CASES
  function automatic int find_case(string name);
    for (int i = 0; i < case_count; i++) begin
      if (case_name[i] == name) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  function automatic int load_case(string name);
    string folder;
    logic [31:0] count [2];
    logic [15:0] params [18];
    int id;
    int frames;
    int start;
    int width;
    int slices;
    id = find_case(name);
    if (id >= 0) begin
      return id;
    end
    id = case_count++;
    folder = {"tests/cases/", name};
    count = '{32'hffff_ffff, 32'hffff_ffff};
    $readmemh({folder, "/count.hex"}, count);
    $readmemh({folder, "/params.hex"}, params);
    case_name[id] = name;
    for (int i = 0; i < 18; i++) begin
      case_param[id][i] = params[i];
    end
    if (count[0] == 0 || count[1] == 0 || source_used + int'(count[0]) > SOURCE_DEPTH
        || target_used + int'(count[1]) > TARGET_DEPTH) begin
      fail($sformatf("case %s: count.hex gives %0d source and %0d target words, which the bench cannot hold",
                     name, count[0], count[1]));
      case_frames[id] = 0;
      return id;
    end
    $readmemh({folder, "/source.hex"}, source_mem, source_used, source_used + int'(count[0]) - 1);
    $readmemh({folder, "/target.hex"}, target_mem, target_used, target_used + int'(count[1]) - 1);

    // SPLIT INTO FRAMES
    frames = 0;
    start = -1;
    for (int i = 0; i < int'(count[0]); i++) begin
      if (source_mem[source_used + i][67]) begin
        start = i;
      end
      if (source_mem[source_used + i][66] && start >= 0 && frames < MAX_CASE_FRAMES) begin
        frame_source_base[id][frames] = source_used + start;
        frame_source_words[id][frames] = i - start + 1;
        frames++;
        start = -1;
      end
    end
    case_frames[id] = frames;
    frames = 0;
    start = -1;
    for (int i = 0; i < int'(count[1]); i++) begin
      if (target_mem[target_used + i][33]) begin
        start = i;
      end
      if (target_mem[target_used + i][32] && start >= 0 && frames < MAX_CASE_FRAMES) begin
        frame_target_base[id][frames] = target_used + start;
        frame_target_words[id][frames] = i - start + 1;
        frames++;
        start = -1;
      end
    end
    if (frames != case_frames[id] || frames == 0) begin
      fail($sformatf("case %s: %0d source frames and %0d target frames", name, case_frames[id], frames));
      case_frames[id] = 0;
    end
    source_used += int'(count[0]);
    target_used += int'(count[1]);

    // GEOMETRY
    width = int'(params[0]);
    slices = width == 0 ? 1 : int'(params[2]) / width;
    case_pic_width[id] = int'(params[2]);
    case_lines[id] = int'(params[3]);
    case_line_words[id] = slices * ceil_div(ceil_div(width * int'(params[13]), 128), 4);
    if (case_line_words[id] == 0) begin
      case_line_words[id] = 1;
    end
    note($sformatf("case %s: %0d frames, %0d x %0d pixels in slices of %0d x %0d, %0d source and %0d target words",
                   name, case_frames[id], params[2], params[3], params[0], params[1], count[0], count[1]));
    return id;
  endfunction

  // A re-encoded frame of a case must have the length the link format gives
  function automatic bit case_reencodes(int case_id);
    return case_frames[case_id] > 0
        && frame_target_words[case_id][0] == case_lines[case_id] * case_line_words[case_id];
  endfunction

  // The model's link words of a case that it passes through must be the
  // source words split in two, so the bench and the model agree on the mode
  function automatic bit case_passes(int case_id);
    frame_t f;
    logic [35:0] target;
    if (case_frames[case_id] == 0) begin
      return 1'b0;
    end
    f = '0;
    f.kind = KIND_PASS;
    f.case_id = case_id;
    for (int i = 0; i < case_frames[case_id]; i++) begin
      f.frame = i;
      if (frame_target_words[case_id][i] != 2 * frame_source_words[case_id][i]) begin
        return 1'b0;
      end
      for (int w = 0; w < frame_target_words[case_id][i]; w++) begin
        target = target_mem[frame_target_base[case_id][i] + w];
        if (target[33:0] != link_word(f, w)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // FRAMES
  function automatic frame_t new_frame(int kind, int case_id, int frame, int words);
    frame_t f;
    logic [63:0] hash;
    f = '0;
    f.serial = serial_next++;
    f.kind = kind;
    f.case_id = case_id;
    f.frame = frame;
    f.words = words;
    hash = mix64(64'(f.serial) ^ random_state);
    f.seed = int'(hash[31:0]);
    return f;
  endfunction

  function automatic int send_synthetic(int port, int words, longint not_before = 0);
    frame_t f;
    f = new_frame(KIND_SYNTHETIC, 0, 0, words);
    f.not_before_ps = not_before;
    source_q[port].push_back(f);
    return f.serial;
  endfunction

  function automatic int send_case_frame(int port, int case_id, int frame, int kind);
    frame_t f;
    f = new_frame(kind, case_id, frame, 0);
    source_q[port].push_back(f);
    return f.serial;
  endfunction

  function automatic int send_case(int port, int case_id, int kind);
    frame_t f;
    for (int i = 0; i < case_frames[case_id]; i++) begin
      f = new_frame(kind, case_id, i, 0);
      source_q[port].push_back(f);
    end
    return f.serial;
  endfunction

  task automatic wait_started(int serial);
    while (!frame_accept_ps.exists(serial) && !stop_request) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_done(int serial);
    while (!frame_done_ps.exists(serial) && !stop_request) begin
      @(posedge core_clk);
    end
  endtask

  // Waits until a port has sent and delivered everything. Frames that a
  // reset allowed to be dropped are given up once the link has been quiet.
  task automatic drain_port(int port, real limit_ns = 50000.0);
    longint limit;
    bit all_droppable;
    limit = now_ps() + longint'(limit_ns * 1000.0);
    forever begin
      @(posedge core_clk);
      if (stop_request) begin
        break;
      end
      // A port that failed a check is only let run dry
      if (sink_broken[port] && source_q[port].size() == 0 && !source_busy[port]
          && now_ps() - last_link_ps[port] > 1_000_000) begin
        break;
      end
      if (source_q[port].size() == 0 && !source_busy[port]) begin
        if (expect_q[port].size() == 0) begin
          break;
        end
        all_droppable = 1'b1;
        foreach (expect_q[port][i]) begin
          all_droppable &= droppable(port, expect_q[port][i]);
        end
        if (all_droppable && now_ps() - last_link_ps[port] > 1_000_000 && now_ps() - cut_release_ps[port] > 1_000_000) begin
          while (expect_q[port].size() > 0) begin
            note($sformatf("port %0d: %s dropped by a reset", port, frame_name(expect_q[port][0])));
            void'(expect_q[port].pop_front());
            frames_dropped[port]++;
          end
          link_position[port] = 0;
          break;
        end
      end
      if (now_ps() > limit) begin
        fail($sformatf("port %0d: %0d frames to send and %0d to deliver after %0.0f ns",
                       port, source_q[port].size() + source_busy[port], expect_q[port].size(), limit_ns));
        break;
      end
    end
  endtask

  task automatic drain_all();
    for (int p = 0; p < PORTS; p++) begin
      drain_port(p);
    end
  endtask

  // FEEDERS
  bit feed_on [PORTS];
  int feed_kind [PORTS];
  int feed_case [PORTS];
  int feed_words [PORTS] = '{256, 256, 256, 256};

  always @(posedge core_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (feed_on[p] && source_q[p].size() < 2) begin
        if (feed_kind[p] == KIND_SYNTHETIC) begin
          void'(send_synthetic(p, feed_words[p]));
        end else begin
          void'(send_case(p, feed_case[p], feed_kind[p]));
        end
      end
    end
  end

  function automatic void feed(int port, int kind, int case_id = 0, int words = 256);
    feed_on[port] = 1'b1;
    feed_kind[port] = kind;
    feed_case[port] = case_id;
    feed_words[port] = words;
  endfunction

  // Ring traffic in the background, for resets to catch in flight
  bit chatter_on = 1'b0;

  always @(posedge ring_clk) begin
    if (chatter_on && ring_send_q.size() == 0 && ring_wait_q.size() < 2) begin
      void'(ring_queue(1'b0, int'(random_below(4)), REG_STATUS, 16'h0000));
    end
  end

  // RATE
  // The sustained rate of a port is taken at its link output over whole
  // lines. Within each re-encoded frame of the case (the first one left out
  // when asked) a window runs from the first word of the frame's second line
  // to the first word of its last line. Frames of fewer than three lines are
  // taken from the first word of one frame to the first word of the last one.
  function automatic void line_windows(int port, int case_id, bit skip_first,
                                       output real pixels, output real span_ps, output int windows);
    longint first_ps [int];
    longint last_ps [int];
    longint frame_start_ps [int];
    int serials [$];
    int lines;
    int first;
    lines = case_lines[case_id];
    foreach (line_marks[port][i]) begin
      if (line_marks[port][i].case_id != case_id) begin
        continue;
      end
      if (line_marks[port][i].line == 0) begin
        serials.push_back(line_marks[port][i].serial);
        frame_start_ps[line_marks[port][i].serial] = line_marks[port][i].ps;
      end
      if (line_marks[port][i].line == 1) begin
        first_ps[line_marks[port][i].serial] = line_marks[port][i].ps;
      end
      if (line_marks[port][i].line == lines - 1) begin
        last_ps[line_marks[port][i].serial] = line_marks[port][i].ps;
      end
    end
    pixels = 0.0;
    span_ps = 0.0;
    windows = 0;
    first = skip_first ? 1 : 0;
    if (lines >= 3) begin
      for (int i = first; i < serials.size(); i++) begin
        if (first_ps.exists(serials[i]) && last_ps.exists(serials[i])) begin
          pixels += real'((lines - 2) * case_pic_width[case_id]);
          span_ps += real'(last_ps[serials[i]] - first_ps[serials[i]]);
          windows++;
        end
      end
    end else if (serials.size() >= first + 2) begin
      pixels = real'((serials.size() - 1 - first) * lines * case_pic_width[case_id]);
      span_ps = real'(frame_start_ps[serials[serials.size() - 1]] - frame_start_ps[serials[first]]);
      windows = 1;
    end
  endfunction

  function automatic real line_rate(int port, int case_id, bit skip_first);
    real pixels;
    real span_ps;
    int windows;
    line_windows(port, case_id, skip_first, pixels, span_ps, windows);
    if (span_ps <= 0.0) begin
      return 0.0;
    end
    return pixels * 1.0e6 / span_ps;
  endfunction

  // A window's ends move by up to one core cycle with the merge's line
  // starts and are stamped on the port clock, so each window is read to
  // within one core period plus one port period. The rate passes unless it
  // is below the target by more than that resolution.
  function automatic real line_resolution(int port, int case_id, bit skip_first);
    real pixels;
    real span_ps;
    int windows;
    line_windows(port, case_id, skip_first, pixels, span_ps, windows);
    if (span_ps <= 0.0) begin
      return 0.0;
    end
    return pixels * 1.0e6 / span_ps * real'(windows) * real'(core_period_ps + port_period_ps[port]) / span_ps;
  endfunction

  // TESTS
  // Cases of the runs other than the workload; +case=NAME replaces them
  string switch_case = "work";
  string pool_case = "modes";
  string ring_case = "slices2x";
  string reset_case = "work";

  function automatic bit usable(int case_id, string what);
    if (!case_reencodes(case_id)) begin
      fail($sformatf("case %s cannot serve %s: its target is not a re-encoded frame", case_name[case_id], what));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // WORKLOAD
  // Ports 0 and 1 re-encode while ports 2 and 3 pass through, every stream
  // at full rate and every link always ready. Covers R2 at the work case's
  // source bits per pixel and R3 through the line-to-line rate.
  task automatic test_workload();
    int work;
    int repeats;
    real rate [2];
    longint from_ps;
    longint to_ps;
    set_port_periods(1.6, 1.6, 1.6, 1.6);
    work = load_case("work");
    if (!usable(work, "the workload")) begin
      return;
    end
    start_up();
    load_sets(0, work, 1'b1);
    load_sets(1, work, 1'b1);
    wait_status(0, ST_GRANTED, ST_GRANTED, "grant");
    wait_status(1, ST_GRANTED, ST_GRANTED, "grant");
    feed(2, KIND_SYNTHETIC, 0, 256);
    feed(3, KIND_SYNTHETIC, 0, 256);

    from_ps = now_ps();
    repeats = ceil_div(6, case_frames[work]);
    for (int r = 0; r < repeats; r++) begin
      void'(send_case(0, work, KIND_CODE));
      void'(send_case(1, work, KIND_CODE));
    end
    drain_port(0);
    drain_port(1);
    to_ps = now_ps();
    feed_on[2] = 1'b0;
    feed_on[3] = 1'b0;
    drain_port(2);
    drain_port(3);

    for (int p = 0; p < 2; p++) begin
      status_expect(p, ST_GRANTED | ST_POOL_WAIT | ST_SOURCE_REFUSED | ST_TARGET_REFUSED, ST_GRANTED, "after the workload");
    end
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end

    rate[0] = line_rate(0, work, 1'b1);
    rate[1] = line_rate(1, work, 1'b1);
    $display("re-encode rate at the link: port 0 %0.1f, port 1 %0.1f Mpixel/s, resolution %0.1f and %0.1f",
             rate[0], rate[1], line_resolution(0, work, 1'b1), line_resolution(1, work, 1'b1));
    if (rate[0] <= 0.0 || rate[1] <= 0.0) begin
      fail("the re-encode rate could not be measured");
    end else begin
      $display("FIGURE port_reencode_mpixel_s %0.1f", rate[0] < rate[1] ? rate[0] : rate[1]);
    end
    $display("FIGURE steady_from_ns %0d", from_ps / 1000);
    $display("FIGURE steady_to_ns %0d", to_ps / 1000);
  endtask

  // IDLE
  task automatic test_idle();
    longint from_ps;
    longint to_ps;
    set_port_periods(1.6, 1.6, 1.6, 1.6);
    start_up();
    from_ps = now_ps();
    for (int p = 0; p < PORTS; p++) begin
      feed(p, KIND_SYNTHETIC, 0, 256);
    end
    wait_ns(20000.0);
    to_ps = now_ps();
    for (int p = 0; p < PORTS; p++) begin
      feed_on[p] = 1'b0;
    end
    drain_all();
    for (int p = 0; p < PORTS; p++) begin
      status_expect(p, ST_REENCODE | ST_GRANTED | ST_POOL_WAIT, 16'h0000, "idle");
      check_counters(p);
    end
    $display("FIGURE steady_from_ns %0d", from_ps / 1000);
    $display("FIGURE steady_to_ns %0d", to_ps / 1000);
  endtask

  // SWITCH
  // One frame per letter, back to back: P passed through, R re-encoded
  task automatic run_switch(int port, int case_id, string pattern);
    bit request;
    bit want;
    bit was_code;
    int serials [$];
    int serial;
    int previous;
    int pattern_before;
    longint limit;
    request = 1'b0;
    was_code = 1'b0;
    previous = 0;
    for (int i = 0; i < pattern.len(); i++) begin
      want = (pattern[i] == "R");
      if (want != request) begin
        set_request(port, want);
        request = want;
        if (want) begin
          wait_status(port, ST_GRANTED, ST_GRANTED, "grant before a re-encoded frame");
        end
      end
      if (want) begin
        serial = send_case_frame(port, case_id, 0, KIND_CODE);
      end else begin
        serial = send_synthetic(port, 384);
      end
      serials.push_back(serial);

      // Drain before a return to passthrough. The link is stopped once the
      // last word of the re-encoded frame is in, so that the drain lasts
      // until STATUS has been read.
      if (!want && was_code) begin
        while (!frame_end_ps.exists(previous) && !stop_request) begin
          @(posedge core_clk);
        end
        pattern_before = sink_pattern[port];
        sink_pattern[port] = 3;
        limit = now_ps() + 2_000_000;
        while (!source_stalled[port] && now_ps() < limit) begin
          @(posedge core_clk);
        end
        if (source_stalled[port]) begin
          repeat (20) @(posedge core_clk);
          status_expect(port, ST_DRAINING, ST_DRAINING, "frame held for a drain");
          if (source_index[port] >= HOLD_WORDS || frame_done_ps.exists(previous)) begin
            fail($sformatf("port %0d: frame %0d flowed in before the re-encoded frame before it had left", port, serial));
          end
        end else begin
          fail($sformatf("port %0d: frame %0d was not held while the link was stopped after a re-encoded frame", port, serial));
        end
        sink_pattern[port] = pattern_before;
        wait_done(previous);
      end

      wait_started(serial);
      repeat (40) @(posedge core_clk);
      if (want) begin
        status_expect(port, ST_REENCODE | ST_GRANTED, ST_REENCODE | ST_GRANTED, "re-encoded frame");
      end else begin
        status_expect(port, ST_REENCODE, 16'h0000, "passed frame");
      end
      was_code = want;
      previous = serial;
    end
    drain_port(port);

    for (int i = 1; i < serials.size(); i++) begin
      if (frame_gap[serials[i]] != 0) begin
        fail($sformatf("port %0d: frame %0d offered %0d cycles after the previous one, not back to back", port, serials[i], frame_gap[serials[i]]));
      end
    end
    if (request) begin
      set_request(port, 1'b0);
    end
    wait_status(port, ST_GRANTED | ST_DRAINING, 16'h0000, "set released");
  endtask

  task automatic test_switch();
    int c;
    set_port_periods(1.6, 2.7, 6.1, 10.0);
    c = load_case(switch_case);
    if (!usable(c, "switching")) begin
      return;
    end
    start_up();
    load_sets(0, c, 1'b0);
    load_sets(1, c, 1'b0);
    feed(2, KIND_SYNTHETIC, 0, 100);
    feed(3, KIND_SYNTHETIC, 0, 40);
    sink_pattern[2] = 1;
    sink_pattern[3] = 2;
    fork
      run_switch(0, c, "PRRPPRP");
      run_switch(1, c, "RPRRPPR");
    join
    feed_on[2] = 1'b0;
    feed_on[3] = 1'b0;
    drain_all();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // POOL
  task automatic test_pool();
    int c;
    int serial;
    set_port_periods(1.6, 2.2, 3.0, 4.4);
    c = load_case(pool_case);
    if (!usable(c, "the pool test")) begin
      return;
    end
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      load_sets(p, c, 1'b0);
    end

    // Two ports take both sets
    set_request(0, 1'b1);
    set_request(1, 1'b1);
    wait_status(0, ST_GRANTED | ST_POOL_WAIT, ST_GRANTED, "first request");
    wait_status(1, ST_GRANTED | ST_POOL_WAIT, ST_GRANTED, "second request");

    // Port 3 asks before port 2, and both wait
    set_request(3, 1'b1);
    wait_status(3, ST_GRANTED | ST_POOL_WAIT, ST_POOL_WAIT, "third request");
    set_request(2, 1'b1);
    wait_status(2, ST_GRANTED | ST_POOL_WAIT, ST_POOL_WAIT, "fourth request");

    // Waiting ports pass their frames through
    void'(send_case(0, c, KIND_CODE));
    void'(send_case(1, c, KIND_CODE));
    void'(send_case(2, c, KIND_PASS));
    void'(send_case(3, c, KIND_PASS));
    drain_all();
    status_expect(2, ST_REENCODE | ST_GRANTED | ST_POOL_WAIT, ST_POOL_WAIT, "waiting port");
    status_expect(3, ST_REENCODE | ST_GRANTED | ST_POOL_WAIT, ST_POOL_WAIT, "waiting port");

    // A released set goes to the lower waiting port, not the earlier one
    set_request(0, 1'b0);
    wait_status(2, ST_GRANTED | ST_POOL_WAIT, ST_GRANTED, "grant after port 0 releases");
    status_expect(3, ST_GRANTED | ST_POOL_WAIT, ST_POOL_WAIT, "port 3 still waits");
    status_expect(0, ST_GRANTED | ST_POOL_WAIT, 16'h0000, "port 0 released");
    void'(send_case(2, c, KIND_CODE));
    void'(send_case(3, c, KIND_PASS));
    drain_port(2);
    drain_port(3);

    // A grant during a frame leaves that frame passed through
    serial = send_synthetic(3, 512);
    wait_started(serial);
    repeat (20) @(posedge core_clk);
    set_request(1, 1'b0);
    wait_status(3, ST_GRANTED, ST_GRANTED, "grant after port 1 releases");
    if (frame_end_ps.exists(serial)) begin
      note("port 3: the frame ended before the grant came, so the grant did not meet a frame in progress");
    end
    drain_port(3);
    status_expect(3, ST_REENCODE, 16'h0000, "frame that started before its grant");
    void'(send_case(3, c, KIND_CODE));
    drain_port(3);

    // Request cleared during a re-encoded frame
    serial = send_case(2, c, KIND_CODE);
    void'(send_case(2, c, KIND_PASS));
    wait_started(serial);
    repeat (20) @(posedge core_clk);
    set_request(2, 1'b0);
    if (frame_done_ps.exists(serial)) begin
      note("port 2: the frame ended before the request was cleared");
    end
    drain_port(2);
    wait_status(2, ST_GRANTED | ST_DRAINING, 16'h0000, "release after the drain");
    status_expect(2, ST_REENCODE, 16'h0000, "frame after the request was cleared");

    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // CASES
  task automatic run_case(int port, string name, int repeats = 1);
    int c;
    c = load_case(name);
    if (!usable(c, "bit-exact re-encoding")) begin
      return;
    end
    load_sets(port, c, 1'b1);
    wait_status(port, ST_GRANTED, ST_GRANTED, {"grant for ", name});
    for (int r = 0; r < repeats; r++) begin
      void'(send_case(port, c, KIND_CODE));
    end
    drain_port(port);
    status_expect(port, ST_SOURCE_REFUSED | ST_TARGET_REFUSED | ST_POOL_WAIT, 16'h0000, name);
    if (!sink_broken[port]) begin
      note($sformatf("port %0d: case %s re-encoded", port, name));
    end
  endtask

  // The sustained rate of a two-slice case at the link, from its second frame
  function automatic void check_link_rate(int port, string name);
    int c;
    real rate;
    real resolution;
    c = find_case(name);
    if (c < 0 || !case_reencodes(c)) begin
      return;
    end
    rate = line_rate(port, c, 1'b1);
    resolution = line_resolution(port, c, 1'b1);
    $display("case %s: %0.1f Mpixel/s at the link, resolution %0.1f (core_clk %0.2f ns, port %0d clock %0.2f ns)",
             name, rate, resolution, real'(core_period_ps) / 1000.0, port, real'(port_period_ps[port]) / 1000.0);
    if (case_pic_width[c] == 2 * int'(case_param[c][0]) && rate < PORT_RATE - resolution) begin
      fail($sformatf("case %s re-encodes at %0.1f Mpixel/s, below %0.0f by more than the resolution of %0.1f",
                     name, rate, PORT_RATE, resolution));
    end
  endfunction

  // Every decoder mode, widths that are not a multiple of three, one slice,
  // the clamp (R4) and a high source bits per pixel (R2). Cases of several
  // lines are bit-exact only if each line buffer restarts its pop and push
  // counts on its own (R3). Both ports run case wide, so that each port's
  // engines see pixel positions past 1,024, and case odd, so that each
  // engine ends its lines with a part group. Port 1 also runs the widest
  // slice with a part group (edge), fed one word in 16 cycles so that each
  // line starts well after the line above has been pushed, and slices whose
  // lines end just past pixel 1,024 (carry) at full rate. Port 0 holds set
  // A and runs lines whose ends its decoders skip (tail).
  task automatic test_cases_a();
    set_port_periods(1.6, 1.9, 7.3, 10.0);
    start_up();
    feed(2, KIND_SYNTHETIC, 0, 64);
    feed(3, KIND_SYNTHETIC, 0, 64);
    source_duty[2] = 128;
    sink_pattern[0] = 1;
    fork
      begin
        run_case(0, "modes");
        run_case(0, "odd");
        run_case(0, "white");
        run_case(0, "wide");
        run_case(0, "tail");
      end
      begin
        run_case(1, "one");
        run_case(1, "hibpp", 3);
        run_case(1, "wide");
        run_case(1, "odd");
        source_duty[1] = 16;
        run_case(1, "edge");
        source_duty[1] = 256;
        run_case(1, "carry", 2);
      end
    join
    check_link_rate(1, "hibpp");
    check_link_rate(1, "carry");
    feed_on[2] = 1'b0;
    feed_on[3] = 1'b0;
    drain_all();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // A commit that changes only the target set, taking effect at the frame
  // start right behind a re-encoded frame. The new frame has the same source
  // words, and it must be coded with the new target although the sets that
  // the engines hold still match its source set.
  task automatic run_retarget(int port);
    int first;
    int second;
    int serial;
    logic [7:0] addrs [$];
    logic [15:0] values [$];
    first = load_case("broad");
    second = load_case("retarget");
    if (!usable(first, "a change of target") || !usable(second, "a change of target")) begin
      return;
    end
    for (int i = 0; i < 9; i++) begin
      if (case_param[first][i] != case_param[second][i]) begin
        fail("cases broad and retarget differ in their source sets");
        return;
      end
    end

    load_sets(port, first, 1'b1);
    wait_status(port, ST_GRANTED, ST_GRANTED, "grant for broad");
    for (int i = 0; i < 9; i++) begin
      addrs.push_back(REG_TARGET_SET + 8'(i));
      values.push_back(case_param[second][9 + i]);
    end
    reg_write_list(port, addrs, values);

    serial = send_case(port, first, KIND_CODE);
    wait_started(serial);
    wait_taken(port);
    commit(port);
    if (frame_done_ps.exists(serial)) begin
      fail($sformatf("port %0d: frame %0d left before the commit, so the next frame does not follow it", port, serial));
    end
    void'(send_case(port, second, KIND_CODE));
    drain_port(port);
    status_expect(port, ST_REENCODE | ST_SOURCE_REFUSED | ST_TARGET_REFUSED | ST_COMMIT_PENDING, ST_REENCODE,
                  "frame after a change of target");
  endtask

  // Frames queued behind a stopped link. One-line frames stop in the engines
  // only once four chunk lengths of each engine wait for the merge, so five
  // frames can be taken while the merge holds the first. A frame with other
  // sets follows them and must wait at the input until the link moves on.
  task automatic run_backlog(int port);
    int short_case;
    int long_case;
    int serial;
    int pattern_before;
    logic [15:0] value;
    short_case = load_case("line");
    long_case = load_case("broad");
    if (!usable(short_case, "a backlog") || !usable(long_case, "a backlog")) begin
      return;
    end
    load_sets(port, short_case, 1'b1);
    wait_status(port, ST_GRANTED, ST_GRANTED, "grant for line");

    pattern_before = sink_pattern[port];
    sink_pattern[port] = 3;
    for (int i = 0; i < 5; i++) begin
      serial = send_case(port, short_case, KIND_CODE);
      wait_started(serial);
      wait_taken(port);
    end
    load_sets(port, long_case, 1'b1);
    void'(send_case(port, long_case, KIND_CODE));
    repeat (2000) @(posedge core_clk);
    reg_read(port, REG_FRAMES_IN, value);
    note($sformatf("port %0d: %0d frames taken behind the stopped link, %0d accepted", port, value, frames_started[port]));
    sink_pattern[port] = pattern_before;
    drain_port(port);
    status_expect(port, ST_REENCODE | ST_SOURCE_REFUSED | ST_TARGET_REFUSED | ST_COMMIT_PENDING, ST_REENCODE,
                  "frame after a backlog");
  endtask

  // Two slices of 2,304 pixels (R1), two slice rows, a last group of one
  // pixel on lines with a line above, ICH groups on history entries that the
  // line has not filled, a frame of 512 lines, coded chunks of more than 64
  // words, frames queued behind a stopped link and lines of one line-buffer
  // word that differ from the line two above. Ports 2 and 3 re-encode
  // here, because every port holds its own engines and the other runs
  // re-encode mostly on ports 0 and 1.
  task automatic test_cases_b();
    set_port_periods(5.3, 8.9, 1.6, 2.3);
    start_up();
    feed(0, KIND_SYNTHETIC, 0, 32);
    sink_pattern[2] = 2;
    sink_pattern[3] = 1;
    fork
      begin
        run_case(2, "wide");
        run_case(2, "slices2x");
        run_case(2, "tall");
        run_backlog(2);
        run_case(2, "sliver");
      end
      begin
        run_case(3, "wide");
        run_case(3, "lone");
        run_case(3, "history");
        run_retarget(3);
      end
    join
    feed_on[0] = 1'b0;
    drain_all();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // REFUSALS
  function automatic logic [7:0] set_address(int index);
    return index < 9 ? REG_SOURCE_SET + 8'(index) : REG_TARGET_SET + 8'(index - 9);
  endfunction

  function automatic logic [15:0] qp_word(int init, int max, int mppf);
    return 16'((mppf << 8) | (max << 4) | init);
  endfunction

  // Commits the base sets with some registers changed, passes a frame and
  // compares STATUS. Each change breaks one rule and leaves the others met.
  task automatic refusal(int port, logic [15:0] base [18], int changes [$], logic [15:0] mask,
                         logic [15:0] expected, string what);
    logic [15:0] params [18];
    logic [7:0] addrs [$];
    logic [15:0] values [$];
    params = base;
    for (int i = 0; i + 1 < changes.size(); i += 2) begin
      params[changes[i]] = 16'(changes[i + 1]);
    end
    for (int i = 0; i < 18; i++) begin
      if (params[i] != reg_model[port][set_address(i)]) begin
        addrs.push_back(set_address(i));
        values.push_back(params[i]);
      end
    end
    addrs.push_back(REG_CONTROL);
    values.push_back(CONTROL_COMMIT | CONTROL_REQUEST);
    reg_write_list(port, addrs, values);
    void'(send_synthetic(port, 3));
    drain_port(port);
    status_expect(port, mask, expected, what);
  endtask

  task automatic test_refused();
    int refused;
    int badtarget;
    int chunk;
    int passed [3];
    int valid;
    logic [15:0] base [18];
    int width;
    int slice_height;
    int pic_height;
    int bpp;
    int target_bpp;
    int mppf;
    int target_mppf;
    logic [15:0] source_only;
    logic [15:0] both;
    set_port_periods(1.6, 2.3, 6.7, 10.0);
    refused = load_case("refused");
    badtarget = load_case("badtarget");
    chunk = load_case("chunklimit");
    valid = load_case(ring_case);
    start_up();

    // R1: four slices per line, and a target of other geometry
    load_sets(0, refused, 1'b1);
    load_sets(1, badtarget, 1'b1);
    wait_status(0, ST_GRANTED, ST_GRANTED, "grant");
    wait_status(1, ST_GRANTED, ST_GRANTED, "grant");
    passed = '{refused, badtarget, chunk};
    foreach (passed[i]) begin
      if (!case_passes(passed[i])) begin
        fail($sformatf("case %s: the model's link words are not the passthrough of its source words", case_name[passed[i]]));
      end
    end
    void'(send_case(0, refused, KIND_PASS));
    void'(send_case(1, badtarget, KIND_PASS));
    drain_port(0);
    drain_port(1);
    status_expect(0, ST_REENCODE | ST_SOURCE_REFUSED, ST_SOURCE_REFUSED, "case refused");
    status_expect(1, ST_REENCODE | ST_SOURCE_REFUSED | ST_TARGET_REFUSED, ST_TARGET_REFUSED, "case badtarget");

    // S2: a coded frame one step of bpp16 over the chunk limit, on a port
    // that holds its set, leaves the link as the source words
    load_sets(0, chunk, 1'b1);
    void'(send_case(0, chunk, KIND_PASS));
    drain_port(0);
    status_expect(0, ST_REENCODE | ST_GRANTED | ST_SOURCE_REFUSED | ST_TARGET_REFUSED,
                  ST_GRANTED | ST_SOURCE_REFUSED, "case chunklimit");

    // Port 3 waits for a set, and its own checks still refuse each set
    load_sets(3, refused, 1'b1);
    void'(send_case(3, refused, KIND_PASS));
    drain_port(3);
    status_expect(3, ST_REENCODE | ST_POOL_WAIT | ST_SOURCE_REFUSED | ST_TARGET_REFUSED,
                  ST_POOL_WAIT | ST_SOURCE_REFUSED, "case refused while waiting");
    load_sets(3, badtarget, 1'b1);
    void'(send_case(3, badtarget, KIND_PASS));
    drain_port(3);
    status_expect(3, ST_REENCODE | ST_POOL_WAIT | ST_SOURCE_REFUSED | ST_TARGET_REFUSED,
                  ST_POOL_WAIT | ST_TARGET_REFUSED, "case badtarget while waiting");
    set_request(3, 1'b0);
    set_request(0, 1'b0);
    set_request(1, 1'b0);

    // Each check of the parameter sets, one at a time, on port 2
    for (int i = 0; i < 18; i++) begin
      base[i] = case_param[valid][i];
    end
    width = int'(base[0]);
    slice_height = int'(base[1]);
    pic_height = int'(base[3]);
    bpp = int'(base[4]);
    target_bpp = int'(base[13]);
    mppf = int'(base[5][11:8]);
    target_mppf = int'(base[14][11:8]);
    source_only = ST_REENCODE | ST_SOURCE_REFUSED;
    both = ST_REENCODE | ST_SOURCE_REFUSED | ST_TARGET_REFUSED;
    load_sets(2, valid, 1'b1);
    wait_status(2, ST_GRANTED, ST_GRANTED, "grant");

    refusal(2, base, '{2, 3 * width, 11, 3 * width}, source_only, ST_SOURCE_REFUSED, "three slices per line");
    refusal(2, base, '{0, 2, 2, 4, 9, 2, 11, 4, 4, 128, 5, qp_word(0, 7, 1), 13, 96, 14, qp_word(0, 7, 1)},
            source_only, ST_SOURCE_REFUSED, "slice_width 2");
    refusal(2, base, '{0, 1, 2, 2, 9, 1, 11, 2, 4, 256, 5, qp_word(0, 7, 1), 13, 200, 14, qp_word(0, 7, 1)},
            source_only, ST_SOURCE_REFUSED, "slice_width 1");
    refusal(2, base, '{0, 2305, 2, 2305, 9, 2305, 11, 2305, 4, 96, 5, qp_word(0, 7, 1), 13, 80, 14, qp_word(0, 7, 1)},
            source_only, ST_SOURCE_REFUSED, "slice_width 2,305");
    refusal(2, base, '{1, 0, 10, 0}, source_only, ST_SOURCE_REFUSED, "slice_height 0");
    if (slice_height > 1) begin
      refusal(2, base, '{3, pic_height + 1, 12, pic_height + 1}, source_only, ST_SOURCE_REFUSED, "pic_height not a multiple");
    end else begin
      refusal(2, base, '{1, 2, 10, 2, 3, 3, 12, 3}, source_only, ST_SOURCE_REFUSED, "pic_height not a multiple");
    end
    refusal(2, base, '{8, 0}, source_only, ST_SOURCE_REFUSED, "source convert_rgb 0");
    refusal(2, base, '{5, qp_word(3, 2, mppf)}, source_only, ST_SOURCE_REFUSED, "source qp_init above qp_max");
    refusal(2, base, '{5, qp_word(0, 8, mppf)}, source_only, ST_SOURCE_REFUSED, "source qp_max 8");
    refusal(2, base, '{5, qp_word(0, 7, 0)}, source_only, ST_SOURCE_REFUSED, "source mppf_bits 0");
    refusal(2, base, '{5, qp_word(0, 7, 8)}, source_only, ST_SOURCE_REFUSED, "source mppf_bits 8");
    if (3 * bpp < 16 * (4 + 9 * 7)) begin
      refusal(2, base, '{5, qp_word(0, 7, 7)}, source_only, ST_SOURCE_REFUSED, "source line cannot fit");
    end

    // Chunk limit, one step of bpp16 above the largest accepted value. The
    // three bpp16 values (129, 130 and 1,021) set every bit of the register
    // between them.
    refusal(2, base, '{0, 2304, 2, 4608, 9, 2304, 11, 4608, 4, 129}, source_only, ST_SOURCE_REFUSED,
            "chunk limit at 2,304 pixels");
    refusal(2, base, '{0, 2280, 2, 4560, 9, 2280, 11, 4560, 4, 130}, source_only, ST_SOURCE_REFUSED,
            "chunk limit at 2,280 pixels");
    refusal(2, base, '{0, 289, 2, 578, 9, 289, 11, 578, 4, 1021}, source_only, ST_SOURCE_REFUSED,
            "chunk limit at 289 pixels");

    refusal(2, base, '{9, width + 3 <= 2304 ? width + 3 : width - 3}, both, ST_TARGET_REFUSED, "target slice_width");
    refusal(2, base, '{10, slice_height + 1}, both, ST_TARGET_REFUSED, "target slice_height");
    refusal(2, base, '{11, int'(base[2]) + 3}, both, ST_TARGET_REFUSED, "target pic_width");
    refusal(2, base, '{12, pic_height + slice_height}, both, ST_TARGET_REFUSED, "target pic_height");
    refusal(2, base, '{17, 0}, both, ST_TARGET_REFUSED, "target convert_rgb 0");
    refusal(2, base, '{14, qp_word(3, 2, target_mppf)}, both, ST_TARGET_REFUSED, "target qp_init above qp_max");
    refusal(2, base, '{14, qp_word(0, 8, target_mppf)}, both, ST_TARGET_REFUSED, "target qp_max 8");
    refusal(2, base, '{14, qp_word(0, 7, 0)}, both, ST_TARGET_REFUSED, "target mppf_bits 0");
    refusal(2, base, '{14, qp_word(0, 7, 8)}, both, ST_TARGET_REFUSED, "target mppf_bits 8");
    if (3 * target_bpp < 16 * (4 + 9 * 7)) begin
      refusal(2, base, '{14, qp_word(0, 7, 7)}, both, ST_TARGET_REFUSED, "target line cannot fit");
    end
    refusal(2, base, '{13, bpp}, both, ST_TARGET_REFUSED, "target bpp16 equal to the source's");
    refusal(2, base, '{13, bpp + 16}, both, ST_TARGET_REFUSED, "target bpp16 above the source's");

    // The base sets are accepted and re-encode
    load_sets(2, valid, 1'b1);
    void'(send_case(2, valid, KIND_CODE));
    drain_port(2);
    status_expect(2, both, ST_REENCODE, "base sets");
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // RING
  task automatic test_ring();
    int c;
    int serial;
    int id;
    int steps;
    int stride;
    bit seen_old;
    bit seen_new;
    bit took_old;
    bit took_new;
    longint trip_ps;
    longint release_ps;
    logic [15:0] value;
    logic [7:0] addrs [$];
    logic [15:0] values [$];
    logic [7:0] reserved [$];
    set_port_periods(1.6, 3.1, 4.7, 8.3);
    c = load_case(ring_case);
    if (!usable(c, "the ring test")) begin
      return;
    end
    start_up();

    // REGISTER MAP
    for (int p = 0; p < PORTS; p++) begin
      check_registers(p, "reset value");
      addrs.delete();
      values.delete();
      for (int a = 8'h10; a <= 8'h28; a++) begin
        if (writable(8'(a))) begin
          addrs.push_back(8'(a));
          values.push_back(16'hffff);
        end
      end
      reg_write_list(p, addrs, values);
      check_registers(p, "all ones");
      foreach (values[i]) begin
        values[i] = 16'h5a5a ^ (16'(p) * 16'h1111) ^ (16'(addrs[i]) * 16'h0101);
      end
      reg_write_list(p, addrs, values);
      check_registers(p, "pattern");
    end
    reserved = '{8'h04, 8'h0f, 8'h19, 8'h1f, 8'h29, 8'h80, 8'hff};
    foreach (reserved[i]) begin
      reg_write(1, reserved[i], 16'hffff);
      reg_expect(1, reserved[i], 16'h0000, 16'hffff, "reserved address");
    end
    reg_write(1, REG_STATUS, 16'hffff);
    reg_write(1, REG_FRAMES_IN, 16'hffff);
    reg_write(1, REG_FRAMES_OUT, 16'hffff);
    reg_expect(1, REG_STATUS, 16'h0000, 16'hffff, "STATUS after a write");
    reg_expect(1, REG_FRAMES_IN, 16'h0000, 16'hffff, "FRAMES_IN after a write");
    reg_expect(1, REG_FRAMES_OUT, 16'h0000, 16'hffff, "FRAMES_OUT after a write");
    reg_write(1, REG_CONTROL, CONTROL_COMMIT);
    reg_expect(1, REG_CONTROL, 16'h0000, 16'hffff, "commit reads 0");
    status_expect(1, ST_COMMIT_PENDING, ST_COMMIT_PENDING, "commit with no frame");

    // COMMIT SEMANTICS
    // A write during a frame changes neither it nor the next frame
    load_sets(0, c, 1'b1);
    wait_status(0, ST_GRANTED, ST_GRANTED, "grant");
    serial = send_case(0, c, KIND_CODE);
    wait_started(serial - case_frames[c] + 1);
    repeat (20) @(posedge core_clk);
    reg_write_list(0, '{REG_SOURCE_SET, REG_TARGET_SET + 8'h4}, '{16'd7, 16'd1});
    if (frame_done_ps.exists(serial)) begin
      note("port 0: the frame ended before the shadow writes");
    end
    drain_port(0);
    status_expect(0, ST_COMMIT_PENDING | ST_SOURCE_REFUSED, 16'h0000, "frame with shadow writes");
    void'(send_case(0, c, KIND_CODE));
    drain_port(0);

    // A commit takes effect at the next frame start
    commit(0);
    status_expect(0, ST_COMMIT_PENDING, ST_COMMIT_PENDING, "commit before a frame");
    void'(send_synthetic(0, 5));
    drain_port(0);
    status_expect(0, ST_COMMIT_PENDING | ST_SOURCE_REFUSED | ST_REENCODE, ST_SOURCE_REFUSED, "frame after the commit");
    load_sets(0, c, 1'b1);
    void'(send_case(0, c, KIND_CODE));
    drain_port(0);
    status_expect(0, ST_COMMIT_PENDING | ST_SOURCE_REFUSED | ST_TARGET_REFUSED, 16'h0000, "sets restored");

    // Commit swept across a frame start. The old sets refuse the source and
    // the new ones the target, so STATUS tells which sets the frame took.
    load_sets(1, c, 1'b1);
    wait_status(1, ST_GRANTED, ST_GRANTED, "grant");
    ring_round_trip(trip_ps);
    steps = int'(trip_ps / core_period_ps) + 8;
    stride = steps > 64 ? (steps + 63) / 64 : 1;
    seen_old = 1'b0;
    seen_new = 1'b0;
    for (int d = 0; d < steps && !stop_request; d += stride) begin
      reg_write_list(1, '{REG_SOURCE_SET + 8'h8, REG_TARGET_SET + 8'h8, REG_CONTROL}, '{16'h0000, 16'h0001, CONTROL_COMMIT | CONTROL_REQUEST});
      void'(send_synthetic(1, 2));
      drain_port(1);
      reg_write_list(1, '{REG_SOURCE_SET + 8'h8, REG_TARGET_SET + 8'h8}, '{16'h0001, 16'h0000});
      id = ring_queue(1'b1, 1, REG_CONTROL, CONTROL_COMMIT | CONTROL_REQUEST);
      ring_wait_sent(id);
      void'(send_synthetic(1, 2, ring_sent_ps[id] + longint'(d) * core_period_ps));
      ring_wait(id);
      drain_port(1);
      reg_read(1, REG_STATUS, value);
      took_old = value[3] && !value[4];
      took_new = value[4] && !value[3];
      if (took_old == took_new) begin
        fail($sformatf("commit sweep, step %0d: STATUS %h shows neither or both sets", d, value));
      end else if (took_old) begin
        if (!value[5]) begin
          fail($sformatf("commit sweep, step %0d: the frame took the old sets but commit_pending is 0", d));
        end
        if (seen_new) begin
          fail($sformatf("commit sweep, step %0d: a later frame start took older sets", d));
        end
        seen_old = 1'b1;
        void'(send_synthetic(1, 2));
        drain_port(1);
        status_expect(1, ST_SOURCE_REFUSED | ST_TARGET_REFUSED | ST_COMMIT_PENDING, ST_TARGET_REFUSED, "frame after a pending commit");
      end else begin
        if (value[5]) begin
          fail($sformatf("commit sweep, step %0d: the frame took the new sets but commit_pending is 1", d));
        end
        seen_new = 1'b1;
      end
    end
    if (!seen_old || !seen_new) begin
      fail($sformatf("commit sweep over %0d cycles did not cross the frame start", steps));
    end
    load_sets(1, c, 1'b1);

    // FIRST FLIT
    // A data flit with no header is dropped
    void'(ring_queue(1'b1, 2, 8'h00, 16'h0001, SHAPE_DATA));
    reg_expect(2, REG_CONTROL, reg_model[2][REG_CONTROL], 16'hffff, "after a lone data flit");
    // A header followed by another header starts a new message
    void'(ring_queue(1'b1, 2, REG_SOURCE_SET + 8'h1, 16'h0bad, SHAPE_HEADER));
    reg_expect(2, REG_SOURCE_SET + 8'h1, reg_model[2][REG_SOURCE_SET + 8'h1], 16'hffff, "after an abandoned header");
    // A ring reset between a header and its data flit
    id = ring_queue(1'b1, 3, REG_SOURCE_SET + 8'h2, 16'h0bad);
    ring_wait_sent(id);
    wait_until_ps(ring_sent_ps[id] + 5_000);
    set_ring_reset(1'b1);
    release_ps = now_ps() + longint'(RING_RESET_NS * 1000.0);
    void'(ring_queue(1'b1, 3, 8'h00, 16'h0001, SHAPE_DATA, release_ps));
    wait_until_ps(release_ps);
    set_ring_reset(1'b0);
    wait_ns(250.0);
    reg_expect(3, REG_SOURCE_SET + 8'h2, reg_model[3][REG_SOURCE_SET + 8'h2], 16'hffff, "write cut by a ring reset");
    reg_expect(3, REG_CONTROL, reg_model[3][REG_CONTROL], 16'hffff, "data flit after a ring reset");
    drain_all();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask

  // RESETS IN TRAFFIC
  // SCAN-MODE RESET
  // In scan mode every clock root carries scan_clk, held low at first, and
  // the reset pin passes the synchronizers. With no edge at all, strmN_ready
  // must follow core_rst_n at once and come back when it rises.
  task automatic scan_mode_reset();
    logic [PORTS-1:0] ready_before;
    for (int p = 0; p < PORTS; p++) begin
      ready_before[p] = strm_ready[p];
    end
    if (ready_before != '1) begin
      fail($sformatf("scan-mode reset: strm_ready is %b before scan mode, not all high", ready_before));
    end
    scan_mode = 1'b1;
    wait_ns(5.0);
    for (int p = 0; p < PORTS; p++) begin
      if (strm_ready[p] != ready_before[p]) begin
        fail($sformatf("scan-mode reset: strm%0d_ready changed when scan mode was entered", p));
      end
    end
    core_rst_n = 1'b0;
    wait_ns(1.0);
    for (int p = 0; p < PORTS; p++) begin
      if (strm_ready[p]) begin
        fail($sformatf("scan-mode reset: strm%0d_ready high with core_rst_n low", p));
      end
    end
    core_rst_n = 1'b1;
    wait_ns(1.0);
    for (int p = 0; p < PORTS; p++) begin
      if (strm_ready[p] != ready_before[p]) begin
        fail($sformatf("scan-mode reset: strm%0d_ready did not follow the release of core_rst_n", p));
      end
    end

    // With the pin high no logic is in reset, so frames pass while scan_clk
    // runs. Port 0 still requests re-encode, so ports 1 to 3 carry them.
    scan_clock_on = 1'b1;
    for (int p = 1; p < PORTS; p++) begin
      void'(send_synthetic(p, 4));
    end
    for (int p = 1; p < PORTS; p++) begin
      drain_port(p, 5000.0);
    end
    scan_clock_on = 1'b0;
  endtask

  task automatic test_reset();
    int c;
    int id;
    longint release_ps;
    set_port_periods(1.6, 2.9, 5.1, 10.0);
    c = load_case(reset_case);
    if (!usable(c, "the reset test")) begin
      return;
    end
    start_up();
    load_sets(0, c, 1'b1);
    wait_status(0, ST_GRANTED, ST_GRANTED, "grant");
    feed(0, KIND_CODE, c);
    feed(1, KIND_SYNTHETIC, 0, 200);
    feed(2, KIND_SYNTHETIC, 0, 120);
    feed(3, KIND_SYNTHETIC, 0, 64);
    sink_pattern[1] = 1;
    sink_pattern[2] = 2;
    chatter_on = 1'b1;
    wait_ns(3000.0);

    // Port 1 alone, with ring accesses to the port during its reset
    wait_ns(0.41);
    set_port_reset(1, 1'b1);
    release_ps = now_ps() + 300_000;
    reg_write(1, REG_SOURCE_SET + 8'h1, 16'h1234);
    reg_expect(1, REG_SOURCE_SET + 8'h1, 16'h1234, 16'hffff, "read during a port reset");
    wait_until_ps(release_ps);
    set_port_reset(1, 1'b0);
    wait_ns(3000.0);
    check_registers(1, "after a port reset");

    // Port 0 alone, while it re-encodes
    wait_ns(0.77);
    set_port_reset(0, 1'b1);
    wait_ns(300.0);
    set_port_reset(0, 1'b0);
    wait_ns(4000.0);
    status_expect(0, ST_REENCODE | ST_GRANTED, ST_REENCODE | ST_GRANTED, "re-encode kept over a port reset");
    check_registers(0, "after a port reset");

    // Ring alone: a write sent during the reset is not served
    wait_ns(3.3);
    set_ring_reset(1'b1);
    release_ps = now_ps() + 600_000;
    wait_ns(30.0);
    void'(ring_queue(1'b1, 2, REG_SOURCE_SET + 8'h2, 16'h0abc));
    void'(ring_queue_check(2, REG_SOURCE_SET + 8'h2, reg_model[2][REG_SOURCE_SET + 8'h2], 16'hffff, release_ps));
    wait_until_ps(release_ps);
    set_ring_reset(1'b0);
    wait_ns(300.0);
    check_registers(2, "after a ring reset");

    // Core alone: streams restart with a frame, ring messages are dropped
    wait_ns(1.9);
    set_core_reset(1'b1);
    release_ps = now_ps() + 500_000;
    repeat (2) @(posedge core_clk);
    void'(ring_queue(1'b1, 0, REG_SOURCE_SET + 8'h3, 16'h0055));
    void'(ring_queue_check(0, REG_SOURCE_SET, 16'h0000, 16'hffff, release_ps));
    wait_until_ps(release_ps);
    set_core_reset(1'b0);
    wait_ns(400.0);
    for (int p = 0; p < PORTS; p++) begin
      check_registers(p, "after a core reset");
      status_expect(p, ST_REENCODE | ST_GRANTED | ST_POOL_WAIT | ST_COMMIT_PENDING, 16'h0000, "after a core reset");
    end

    // Re-encode again after the core reset
    feed_on[0] = 1'b0;
    drain_port(0);
    load_sets(0, c, 1'b1);
    wait_status(0, ST_GRANTED, ST_GRANTED, "grant after a core reset");
    feed(0, KIND_CODE, c);
    wait_ns(4000.0);
    chatter_on = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      feed_on[p] = 1'b0;
    end
    drain_all();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
    scan_mode_reset();
  endtask

  // MINIMUM-LENGTH RESETS FROM A RANDOM STATE
  // The state at each reset is whatever random traffic left, with engines
  // stopped mid-frame, so R5 and R6 are met from a start that is not clean
  task automatic min_core_reset(bit with_ports, bit with_ring);
    longint release_ps;
    set_core_reset(1'b1);
    if (with_ring) begin
      set_ring_reset(1'b1);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (with_ports) begin
        set_port_reset(p, 1'b1);
      end
    end
    release_ps = now_ps() + longint'(CORE_RESET_NS * 1000.0);
    repeat (2) @(posedge core_clk);
    void'(ring_queue_check(int'(random_below(4)), REG_SOURCE_SET, 16'h0000, 16'hffff, release_ps));
    wait_until_ps(release_ps);
    set_core_reset(1'b0);
    for (int p = 0; p < PORTS; p++) begin
      if (with_ports) begin
        set_port_reset(p, 1'b0);
      end
    end
    if (with_ring) begin
      wait_ns(RING_RESET_NS - CORE_RESET_NS);
      set_ring_reset(1'b0);
    end
  endtask

  // R5: the first frame re-encoded after a core reset must be bit-exact
  task automatic recover_after_core(int c, bit request_1);
    wait_ns(300.0);
    for (int p = 0; p < PORTS; p++) begin
      check_registers(p, "after a core reset");
    end
    feed_on[0] = 1'b0;
    feed_on[1] = 1'b0;
    drain_port(0);
    drain_port(1);
    load_sets(0, c, 1'b1);
    load_sets(1, c, request_1);
    wait_status(0, ST_GRANTED, ST_GRANTED, "grant after a core reset");
    feed(0, KIND_CODE, c);
    if (request_1) begin
      wait_status(1, ST_GRANTED, ST_GRANTED, "grant after a core reset");
      feed(1, KIND_CODE, c);
    end else begin
      feed(1, KIND_SYNTHETIC, 0, 150);
    end
  endtask

  // R5: the first frame that each port re-encodes after the power-on reset
  // must be bit-exact. From a random register start an engine whose gate
  // stayed shut through the reset would keep its random state. The pool has
  // two sets, so the ports take them in pairs.
  task automatic first_frames(int c);
    int serial [PORTS];
    for (int pair = 0; pair < PORTS; pair += 2) begin
      for (int p = pair; p < pair + 2; p++) begin
        load_sets(p, c, 1'b1);
      end
      for (int p = pair; p < pair + 2; p++) begin
        wait_status(p, ST_GRANTED, ST_GRANTED, "grant after the power-on reset");
        serial[p] = send_case_frame(p, c, 0, KIND_CODE);
      end
      for (int p = pair; p < pair + 2; p++) begin
        wait_done(serial[p]);
        set_request(p, 1'b0);
      end
      for (int p = pair; p < pair + 2; p++) begin
        wait_status(p, ST_GRANTED | ST_DRAINING, 16'h0000, "set released after the first frame");
      end
    end
  endtask

  task automatic test_minreset();
    int c;
    int order [4];
    int swap;
    int other;
    int port;
    int id;
    bit request_1;
    real choices [7];
    longint release_ps;
    logic [15:0] value;
    choices = '{1.6, 2.0, 2.7, 3.9, 5.5, 7.7, 10.0};
    set_port_periods(choices[random_below(3)], choices[random_below(7)], choices[random_below(7)], choices[random_below(7)]);
    c = load_case(reset_case);
    if (!usable(c, "the reset test")) begin
      return;
    end
    start_up();
    first_frames(c);

    // Random start
    for (int p = 0; p < PORTS; p++) begin
      source_duty[p] = 192 + int'(random_below(65));
      sink_pattern[p] = int'(random_below(3));
    end
    request_1 = random_below(2) == 1;
    load_sets(0, c, 1'b1);
    load_sets(1, c, request_1);
    wait_status(0, ST_GRANTED, ST_GRANTED, "grant");
    feed(0, KIND_CODE, c);
    if (request_1) begin
      wait_status(1, ST_GRANTED, ST_GRANTED, "grant");
      feed(1, KIND_CODE, c);
    end else begin
      feed(1, KIND_SYNTHETIC, 0, 150);
    end
    feed(2, KIND_SYNTHETIC, 0, 16 + int'(random_below(300)));
    feed(3, KIND_SYNTHETIC, 0, 16 + int'(random_below(300)));
    chatter_on = 1'b1;
    wait_ns(500.0 + real'(random_below(2500)));

    // Each reset alone and all together, in random order
    order = '{0, 1, 2, 3};
    for (int i = 3; i > 0; i--) begin
      other = int'(random_below(i + 1));
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    foreach (order[i]) begin
      wait_ns(300.0 + real'(random_below(1200)) + real'(random_below(1000)) / 1000.0);
      case (order[i])
        0: begin
          note("core reset alone at its minimum length");
          min_core_reset(1'b0, 1'b0);
          recover_after_core(c, request_1);
        end
        1: begin
          port = int'(random_below(4));
          note($sformatf("port %0d reset alone at its minimum length", port));
          set_port_reset(port, 1'b1);
          release_ps = now_ps() + longint'(PORT_RESET_NS * 1000.0);
          value = 16'(random_below(65536));
          id = ring_queue(1'b1, port, REG_SOURCE_SET + 8'h6, value);
          wait_until_ps(release_ps);
          set_port_reset(port, 1'b0);
          ring_wait(id);
          if (ring_state[id] == RING_RETURNED) begin
            model_write(port, REG_SOURCE_SET + 8'h6, value);
          end else begin
            fail($sformatf("ring: write to port %0d during its reset was dropped", port));
          end
          wait_ns(500.0);
          check_registers(port, "after a port reset");
        end
        2: begin
          note("ring reset alone at its minimum length");
          set_ring_reset(1'b1);
          release_ps = now_ps() + longint'(RING_RESET_NS * 1000.0);
          port = int'(random_below(4));
          void'(ring_queue_check(port, REG_SOURCE_SET + 8'h4, reg_model[port][REG_SOURCE_SET + 8'h4], 16'hffff, release_ps));
          wait_until_ps(release_ps);
          set_ring_reset(1'b0);
          wait_ns(300.0);
          check_registers(port, "after a ring reset");
        end
        default: begin
          note("core, port and ring resets together at their minimum lengths");
          min_core_reset(1'b1, 1'b1);
          recover_after_core(c, request_1);
        end
      endcase
    end

    wait_ns(3000.0);
    chatter_on = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      feed_on[p] = 1'b0;
    end
    drain_all();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      check_registers(p, "at the end");
    end
  endtask

  // SWEEPS ACROSS THE CROSSINGS
  // R6: a reset at its minimum length asserted in each core cycle of a word's
  // way from the stream port through the link FIFO, then a word offered in
  // the first cycle after the reset and another after the crossing settles
  task automatic sweep_link(int port, bit core_reset);
    int steps;
    int serial;
    int id;
    longint release_ps;
    steps = int'((10 * core_period_ps + 4 * port_period_ps[port]) / core_period_ps);
    note($sformatf("port %0d: %s reset swept over %0d cycles of the link crossing", port, core_reset ? "core" : "port", steps));
    for (int k = 0; k < steps && !stop_request; k++) begin
      serial = send_synthetic(port, 1);
      wait_started(serial);
      wait_until_ps(frame_accept_ps[serial] + longint'(k + 1) * core_period_ps + 370);
      if (core_reset) begin
        set_core_reset(1'b1);
        release_ps = now_ps() + longint'(CORE_RESET_NS * 1000.0);
        repeat (2) @(posedge core_clk);
        id = -1;
      end else begin
        set_port_reset(port, 1'b1);
        release_ps = now_ps() + longint'(PORT_RESET_NS * 1000.0);
        id = ring_queue_check(port, REG_CONTROL, reg_model[port][REG_CONTROL], 16'hffff);
      end
      void'(send_synthetic(port, 3, release_ps));
      wait_until_ps(release_ps);
      if (core_reset) begin
        set_core_reset(1'b0);
      end else begin
        set_port_reset(port, 1'b0);
      end
      if (id >= 0) begin
        ring_wait(id);
        if (ring_state[id] != RING_RETURNED) begin
          fail($sformatf("ring: read of port %0d during its reset was dropped", port));
        end
      end
      wait_ns(real'(SETTLE_PS) / 1000.0 + 10.0);
      void'(send_synthetic(port, 4));
      drain_port(port);
    end
  endtask

  // R6: a ring reset at its minimum length asserted in steps of a quarter ring
  // cycle over a write's round trip. The write is served once or not at all,
  // a write sent during the reset never, and no earlier write comes back.
  task automatic sweep_ring();
    longint trip_ps;
    longint release_ps;
    int steps;
    int port;
    int id;
    logic [7:0] addr;
    logic [15:0] mask;
    logic [15:0] old_value;
    logic [15:0] value;
    logic [15:0] got;
    int last_port;
    logic [7:0] last_addr;
    ring_round_trip(trip_ps);
    steps = int'((trip_ps + 2 * ring_period_ps) / 5_000) + 1;
    note($sformatf("ring reset swept over %0d steps of a %0d ns round trip", steps, trip_ps / 1000));
    last_port = -1;
    for (int k = 0; k < steps && !stop_request; k++) begin
      port = k % PORTS;
      addr = REG_SOURCE_SET + 8'(k % 8);
      mask = reg_mask(addr);
      old_value = reg_model[port][addr];
      value = (old_value + 16'(k) + 16'h0101) & mask;
      id = ring_queue(1'b1, port, addr, value);
      ring_wait_sent(id);
      wait_until_ps(ring_sent_ps[id] + longint'(k) * 5_000 + 300);
      set_ring_reset(1'b1);
      release_ps = now_ps() + longint'(RING_RESET_NS * 1000.0);
      void'(ring_queue(1'b1, port, addr, ~value & ~old_value & mask));
      void'(ring_queue(1'b0, port, addr, 16'h0000, SHAPE_WHOLE, release_ps));
      wait_until_ps(release_ps);
      set_ring_reset(1'b0);
      wait_ns(real'(SETTLE_PS) / 1000.0 + 20.0);
      reg_read(port, addr, got);
      got = got & mask;
      if (!last_read_returned) begin
        got = reg_model[port][addr];
      end else if (got == value) begin
        reg_model[port][addr] = value;
      end else if (got != old_value) begin
        fail($sformatf("ring sweep, step %0d: port %0d register %h reads %h, neither the old %h nor the written %h",
                       k, port, addr, got, old_value, value));
        reg_model[port][addr] = got;
      end
      if (last_port >= 0) begin
        reg_expect(last_port, last_addr, reg_model[last_port][last_addr], 16'hffff, "register of the previous step");
      end
      reg_write(port, addr, ~got & mask);
      reg_expect(port, addr, reg_model[port][addr], 16'hffff, "write after a ring reset");
      last_port = port;
      last_addr = addr;
    end
  endtask

  // A core reset over a write's round trip: after it every register reads 0
  task automatic sweep_ring_core();
    longint trip_ps;
    longint step_ps;
    int id;
    ring_round_trip(trip_ps);
    step_ps = (trip_ps + ring_period_ps) / 12;
    for (int k = 0; k < 12 && !stop_request; k++) begin
      id = ring_queue(1'b1, k % PORTS, REG_SOURCE_SET + 8'h1, 16'h1357 + 16'(k));
      ring_wait_sent(id);
      wait_until_ps(ring_sent_ps[id] + longint'(k) * step_ps + 300);
      set_core_reset(1'b1);
      wait_ns(CORE_RESET_NS);
      set_core_reset(1'b0);
      wait_ns(real'(SETTLE_PS) / 1000.0 + 20.0);
      reg_expect(k % PORTS, REG_SOURCE_SET + 8'h1, 16'h0000, 16'hffff, "write in flight at a core reset");
    end
  endtask

  task automatic test_sweep();
    set_port_periods(1.6, 2.5, 4.0, 10.0);
    start_up();
    sweep_link(0, 1'b0);
    sweep_link(3, 1'b0);
    sweep_link(0, 1'b1);
    sweep_link(3, 1'b1);
    sweep_ring();
    sweep_ring_core();
    drain_all();
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
    end
  endtask


  // RUN
  string test_name;
  int seed;
  real period_ns;
  real watchdog_us;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      for (int a = 0; a < 256; a++) begin
        reg_model[p][a] = 16'h0000;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("case=%s", switch_case)) begin
      pool_case = switch_case;
      ring_case = switch_case;
      reset_case = switch_case;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    random_state = mix64(64'(seed) + 64'h1234_5678_9abc_def1);
    core_half_ns = period_ns / 2.0;
    core_period_ps = longint'(period_ns * 1000.0);
    for (int p = 0; p <= PORTS; p++) begin
      phase_ns[p] = real'(random_below(1000)) / 1000.0 * 1.7 + 0.05;
    end
    case (test_name)
      "sweep": watchdog_us = 400.0;
      "ring": watchdog_us = 250.0;
      "cases_a": watchdog_us = 120.0;
      "workload", "idle", "cases_b": watchdog_us = 100.0;
      default: watchdog_us = 150.0;
    endcase
    $display("test %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);
    run_test();
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (clocks_on);
    for (int t = 0; t < int'(watchdog_us); t++) begin
      wait_ns(1000.0);
      if (stop_request) begin
        finish_run();
      end
    end
    fail($sformatf("watchdog: test %s did not finish within %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "idle": test_idle();
      "switch": test_switch();
      "pool": test_pool();
      "cases_a": test_cases_a();
      "cases_b": test_cases_b();
      "refused": test_refused();
      "ring": test_ring();
      "reset": test_reset();
      "minreset": test_minreset();
      "sweep": test_sweep();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  task automatic finish_run();
    frame_t f;
    for (int p = 0; p < PORTS; p++) begin
      if (sink_broken[p]) begin
        continue;
      end
      foreach (expect_q[p][i]) begin
        f = expect_q[p][i];
        if (!droppable(p, f)) begin
          fail($sformatf("port %0d: %s never delivered (%0d of %0d words seen)", p, frame_name(f),
                         i == 0 ? link_position[p] : 0, link_length(f)));
        end
      end
      if (source_q[p].size() > 0 || source_busy[p]) begin
        fail($sformatf("port %0d: %0d frames never taken at the stream input", p, source_q[p].size() + source_busy[p]));
      end
    end
    foreach (ring_wait_q[i]) begin
      if (!ring_wait_q[i].may_drop) begin
        fail($sformatf("ring: message %h %h never returned", ring_wait_q[i].header, ring_wait_q[i].data));
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d frames started, %0d delivered, %0d dropped by resets",
               p, frames_started[p], frames_delivered[p], frames_dropped[p]);
    end
    $display("ring: %0d messages returned", ring_returned_count);
    if (errors > 0) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
