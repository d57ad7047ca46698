// Whitney-RBR top-level testbench
`timescale 1ns/1ps

module whitney_rbr_tb;

  import rbr_pkg::FLIT_W;
  import rbr_pkg::N_CLASSES;
  import rbr_tb_pkg::*;

  localparam int PORTS = 4;
  localparam int HISTORY = 64;
  localparam int LINE = 256;
  localparam int MAX_FLITS = 1 << 17;
  localparam int MAX_FAILS = 20;

  // input slot kinds
  localparam byte KIND_NONE = 0;
  localparam byte KIND_PASS = 1;
  localparam byte KIND_EJECT = 2;
  localparam byte KIND_RANDOM_PASS = 3;
  localparam byte KIND_RANDOM = 4;

  // flit states
  localparam byte STATE_RING = 1;
  localparam byte STATE_QUEUED = 2;
  localparam byte STATE_DELIVERED = 3;
  localparam byte STATE_TAKEN = 4;
  localparam byte STATE_LOST = 5;

  // traffic modes of the other stops
  localparam byte TRAFFIC_NONE = 0;
  localparam byte TRAFFIC_EJECT = 1;
  localparam byte TRAFFIC_PASS = 2;
  localparam byte TRAFFIC_MIX = 3;
  localparam byte TRAFFIC_RANDOM_PASS = 4;
  localparam byte TRAFFIC_RANDOM = 5;

  // expected AHB-Lite responses
  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY = 2;

  // transfers the subordinate must skip
  localparam int SKIP_NONE = 0;
  localparam int SKIP_NO_HSEL = 1;
  localparam int SKIP_IDLE = 2;
  localparam int SKIP_BUSY = 3;
  localparam int SKIP_NO_HREADY = 4;

  // pins
  logic clk;
  logic rst_n;
  logic por_n;
  logic [2:0] strap_ring_id;
  logic strap_side;
  logic [PORTS-1:0] in_valid;
  logic [PORTS-1:0][FLIT_W-1:0] in_flit;
  logic [PORTS-1:0] out_valid;
  logic [PORTS-1:0][FLIT_W-1:0] out_flit;
  logic [3:0] ig_req;
  logic [3:0] ig_inhibit;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic hready_force_low;

  assign ahb_hready = ahb_hreadyout & ~hready_force_low;

  whitney_rbr dut (
    .clk(clk),
    .rst_n(rst_n),
    .por_n(por_n),
    .strap_ring_id(strap_ring_id),
    .strap_side(strap_side),
    .gcw_in_valid(in_valid[GCW]),
    .gcw_in_flit(in_flit[GCW]),
    .gcw_out_valid(out_valid[GCW]),
    .gcw_out_flit(out_flit[GCW]),
    .gccw_in_valid(in_valid[GCCW]),
    .gccw_in_flit(in_flit[GCCW]),
    .gccw_out_valid(out_valid[GCCW]),
    .gccw_out_flit(out_flit[GCCW]),
    .lcw_in_valid(in_valid[LCW]),
    .lcw_in_flit(in_flit[LCW]),
    .lcw_out_valid(out_valid[LCW]),
    .lcw_out_flit(out_flit[LCW]),
    .lccw_in_valid(in_valid[LCCW]),
    .lccw_in_flit(in_flit[LCCW]),
    .lccw_out_valid(out_valid[LCCW]),
    .lccw_out_flit(out_flit[LCCW]),
    .ig_req(ig_req),
    .ig_inhibit(ig_inhibit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  real period_ns;
  real high_ns;
  int cycle;
  int max_cycles;
  int fail_count;
  bit finished;

  // model vectors
  flit_t ecc_golden [64];
  logic [287:0] ecc_errors [512];
  logic [3:0] direction_table [256];
  logic [3:0] class_map [4];
  logic [7:0] admission [512];
  logic [79:0] register_sequence [1024];
  int error_vector_count;

  // scoreboard
  flit_t sent_flit [MAX_FLITS];
  flit_t expected_flit [MAX_FLITS];
  byte flit_state [MAX_FLITS];
  byte eject_port [MAX_FLITS];
  byte flit_error [MAX_FLITS];
  int first_cycle [MAX_FLITS];
  int eject_cycle [MAX_FLITS];
  int deflections [MAX_FLITS];
  int last_pass [MAX_FLITS];
  int delivered_cycle [MAX_FLITS];
  byte delivered_port [MAX_FLITS];
  byte source_port [MAX_FLITS];
  byte expected_port [MAX_FLITS];
  bit discard [MAX_FLITS];
  int next_id;
  int outstanding;
  int lost_count;
  int taken_count;

  // ring environment
  logic history_valid [PORTS][HISTORY];
  flit_t history_flit [PORTS][HISTORY];
  byte history_kind [PORTS][HISTORY];
  int history_id [PORTS][HISTORY];
  int line_id [PORTS][LINE];
  int line_delay [PORTS];
  int fifo_last [PORTS];

  // traffic of the other stops
  byte traffic_mode [PORTS];
  int traffic_target [PORTS];
  int traffic_class [PORTS];
  int traffic_rate [PORTS];
  int traffic_class_odd [PORTS];
  int gap_from [PORTS];
  int gap_to [PORTS];
  bit take_deflected [PORTS];
  int clear_from [PORTS];
  int clear_to [PORTS];
  int remove_id [PORTS];
  int eject_rings [PORTS][$];
  int eject_nodes [PORTS][$];
  int pass_rings [$];
  logic [31:0] random_state;

  typedef struct {
    int at;
    byte kind;
    int target;
    int cls;
    int mask;
    bit replace;
  } placement_t;

  placement_t placements [PORTS][$];
  int placed_count [PORTS];
  int placed_id [PORTS];
  int placed_cycle [PORTS];
  int placed_ids [PORTS][$];

  // check windows and switches
  bit checking;
  bit checking_status;
  bit strict_direction;
  bit ig_must_stay_low;
  bit measure_latency;
  int no_eject_from;
  int no_eject_to;
  int no_inject_from;
  int no_inject_to;
  int drop_from;
  int drop_to;
  int empty_from;
  int empty_to;
  int ig_low_from;
  int ig_low_to;
  int pair_from;
  int pair_to;
  int pair_cycles;

  // observed events
  int event_count [PORTS][EVENTS];
  int counter_value [PORTS][EVENTS];
  int measure_from;
  int measure_to;
  int measure_out [PORTS];
  int measure_transfers;
  int through_latency_max;
  int local_global_latency_max;
  int global_local_latency_max;
  int last_inject_cycle [PORTS];
  bit last_inject_empty [PORTS];
  bit eject_log_on;
  int eject_log [PORTS][$];
  int inject_log [PORTS][$];
  int ig_rise_cycle [PORTS];
  int ig_fall_cycle [PORTS];
  logic [3:0] ig_prev;
  bit status_seen;
  int ejects_local;
  int ejects_global;

  // points at which the white-box bench reads the credit counts
  event drained;
  event admission_settled;

  // reset and inhibit control
  logic rst_level;
  logic por_level;
  logic [3:0] inhibit_level;
  int rst_edge0;
  int rst_release;
  int por_edge0;
  int inhibit_since [PORTS];

  // AHB-Lite master
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] wdata;
    bit pipelined;
    int skip;
    int expect_resp;
    logic [2:0] size;
    int hold;
    int serial;
  } ahb_req_t;

  ahb_req_t ahb_queue [$];
  ahb_req_t ahb_data_req;
  int ahb_serial_next;
  logic [2:0] ahb_size;
  bit ahb_done [int];
  logic [31:0] ahb_rdata [int];
  logic [31:0] ahb_wait_rdata [int];
  int ahb_edge [int];
  int ahb_held [int];
  bit ahb_addr_pending;
  ahb_req_t ahb_addr_req;
  bit ahb_data_active;
  int ahb_waits;
  int ahb_error_cycles;

  // failure reporting

  task automatic finish_run();
    finished = 1'b1;
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", fail_count, test_name);
    $finish;
  endtask

  task automatic fail(string message);
    fail_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (fail_count >= MAX_FAILS) begin
      $display("stopping after %0d failures", fail_count);
      finish_run();
    end
  endtask

  // random numbers

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // routing from the model's direction table

  function automatic int preferred_port(int from_port, flit_t flit);
    logic [7:0] index;
    index = {strap_ring_id, strap_side, from_port < 2 ? 1'b1 : 1'b0, 3'(from_port < 2 ? dst_node(flit) : dst_ring(flit))};
    return int'(direction_table[index]);
  endfunction

  function automatic bit wants_eject(int port, flit_t flit);
    if (port < 2) return dst_ring(flit) == int'(strap_ring_id);
    return dst_ring(flit) != int'(strap_ring_id);
  endfunction

  task automatic build_targets();
    logic [7:0] index;
    for (int p = 0; p < PORTS; p++) begin
      eject_rings[p].delete();
      eject_nodes[p].delete();
    end
    pass_rings.delete();
    for (int value = 0; value < 8; value++) begin
      if (value != int'(strap_ring_id)) begin
        index = {strap_ring_id, strap_side, 1'b0, 3'(value)};
        eject_rings[direction_table[index]].push_back(value);
        pass_rings.push_back(value);
      end
      index = {strap_ring_id, strap_side, 1'b1, 3'(value)};
      eject_nodes[direction_table[index]].push_back(value);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (p < 2 && eject_rings[p].size() == 0) fail($sformatf("no ring prefers %s", port_name(p)));
      if (p >= 2 && eject_nodes[p].size() == 0) fail($sformatf("no node prefers %s", port_name(p)));
    end
  endtask

  // flit creation

  function automatic int pick_node(int target);
    return eject_nodes[target][random_below(eject_nodes[target].size())];
  endfunction

  function automatic int pick_ring(int target);
    return eject_rings[target][random_below(eject_rings[target].size())];
  endfunction

  function automatic int pick_pass_ring();
    return pass_rings[random_below(pass_rings.size())];
  endfunction

  task automatic create_flit(input int port, input byte kind, input int target, input int cls, input int mask,
                             output int id, output flit_t flit);
    int ring;
    int node;
    int code;
    int eject_target;
    logic [273:0] coded;
    flit_t clean;
    flit_t error_mask;
    int error_kind;

    id = next_id;
    next_id++;
    if (next_id >= MAX_FLITS) begin
      fail("flit numbers exhausted");
      finish_run();
    end

    // pick the destination
    ring = int'(strap_ring_id);
    node = random_below(8);
    if (kind == KIND_EJECT) begin
      if (port < 2) begin
        eject_target = target >= 2 ? target : 2 + random_below(2);
        node = pick_node(eject_target);
      end else begin
        eject_target = target >= 0 && target < 2 ? target : random_below(2);
        ring = pick_ring(eject_target);
      end
    end else if (port < 2) begin
      ring = pick_pass_ring();
    end
    code = cls >= 0 ? cls : random_below(4);

    // Take tag and source fields from the flit number, so that flits one round trip
    // apart carry different headers for the observer.
    coded = {4'(id), 2'(code), 3'(id >> 4), 3'(id >> 7), 3'(node), 3'(ring), payload(id)};
    clean = encode(coded);
    error_mask = '0;
    error_kind = 0;
    if (mask >= 0) begin
      error_mask = ecc_errors[mask][FLIT_W-1:0];
      error_kind = int'(ecc_errors[mask][287:284]);
    end
    flit = clean ^ error_mask;

    sent_flit[id] = flit;
    expected_flit[id] = error_kind == 2 ? flit : clean;
    flit_error[id] = byte'(error_kind);
    flit_state[id] = STATE_RING;
    eject_port[id] = -1;
    first_cycle[id] = cycle;
    eject_cycle[id] = -1;
    deflections[id] = 0;
    last_pass[id] = -1;
    delivered_cycle[id] = -1;
    delivered_port[id] = -1;
    source_port[id] = byte'(port);
    expected_port[id] = -1;
    discard[id] = 1'b0;
    outstanding++;
  endtask

  function automatic flit_t random_flit(int port, bit must_pass);
    flit_t flit;
    for (int word = 0; word < 9; word++) flit[32*word +: 32] = random_word();
    if (must_pass) begin
      if (port < 2) flit[258:256] = 3'(pick_pass_ring());
      else flit[258:256] = strap_ring_id;
    end
    return flit;
  endfunction

  // flit leaves the testbench's view

  task automatic retire(int id, byte state);
    if (id <= 0) return;
    if (flit_state[id] == STATE_RING || flit_state[id] == STATE_QUEUED) outstanding--;
    flit_state[id] = state;
    if (state == STATE_TAKEN) taken_count++;
    if (state == STATE_LOST) lost_count++;
  endtask

  // output side of one port

  function automatic bit in_window(int value, int from, int to);
    return value >= from && value <= to;
  endfunction

  task automatic handle_injection(int port, flit_t flit, bit empty_slot);
    int id;
    int from;
    int latency;

    if (in_window(cycle, no_inject_from, no_inject_to))
      fail($sformatf("%s injected a flit during reset", port_name(port)));
    if (empty_slot && ig_inhibit[port] && cycle - inhibit_since[port] >= 8)
      fail($sformatf("%s injected into an empty slot while ig_inhibit was asserted", port_name(port)));

    id = int'(flit_number(flit));
    if (id <= 0 || id >= next_id) begin
      fail($sformatf("%s output carries an unknown flit %h", port_name(port), flit));
      return;
    end
    if (flit_state[id] != STATE_QUEUED) begin
      case (flit_state[id])
        STATE_DELIVERED: fail($sformatf("flit %0d delivered twice (%s)", id, port_name(port)));
        STATE_LOST: begin
          fail($sformatf("flit %0d written off reappeared on %s", id, port_name(port)));
          if (measure_latency && eject_port[id] < 0 && cycle - first_cycle[id] > through_latency_max)
            through_latency_max = cycle - first_cycle[id];
        end
        STATE_TAKEN: fail($sformatf("flit %0d taken elsewhere reappeared on %s", id, port_name(port)));
        default: fail($sformatf("flit %0d injected on %s without being ejected", id, port_name(port)));
      endcase
      return;
    end
    from = eject_port[id];
    if ((port < 2) == (from < 2)) begin
      fail($sformatf("flit %0d from %s injected on the same ring (%s)", id, port_name(from), port_name(port)));
      return;
    end
    if (flit != expected_flit[id])
      fail($sformatf("flit %0d on %s differs: bits %h", id, port_name(port), flit ^ expected_flit[id]));
    if (expected_port[id] >= 0 && port != expected_port[id])
      fail($sformatf("flit %0d from %s injected on %s, expected %s", id, port_name(from), port_name(port),
                     port_name(expected_port[id])));
    if (strict_direction && port != preferred_port(from, sent_flit[id]))
      fail($sformatf("flit %0d from %s injected on %s, preferred %s", id, port_name(from), port_name(port),
                     port_name(preferred_port(from, sent_flit[id]))));
    if (eject_cycle[id] <= fifo_last[port])
      fail($sformatf("flit %0d left %s out of arrival order", id, port_name(port)));
    fifo_last[port] = eject_cycle[id];

    // record latency from the first input pin
    latency = cycle - first_cycle[id];
    if (measure_latency) begin
      if (from >= 2 && latency > local_global_latency_max) local_global_latency_max = latency;
      if (from < 2 && latency > global_local_latency_max) global_local_latency_max = latency;
    end

    event_count[port][EVENT_INJECTED]++;
    event_count[port][EVENT_TRANSFERRED]++;
    if (flit_error[id] == 1) event_count[port][EVENT_CORRECTED]++;
    if (flit_error[id] == 2) event_count[port][EVENT_UNCORRECTABLE]++;
    if (in_window(cycle, measure_from, measure_to)) measure_transfers++;
    last_inject_cycle[port] = cycle;
    last_inject_empty[port] = empty_slot;
    if (eject_log_on) inject_log[port].push_back(id);
    delivered_cycle[id] = cycle;
    delivered_port[id] = byte'(port);
    retire(id, STATE_DELIVERED);
  endtask

  task automatic process_output(int port);
    int slot;
    int input_cycle;
    logic input_valid;
    flit_t input_flit;
    byte kind;
    int id;
    bit passed;
    int keep;

    keep = 0;
    input_cycle = cycle - 3;
    slot = input_cycle & (HISTORY - 1);
    input_valid = history_valid[port][slot];
    input_flit = history_flit[port][slot];
    kind = history_kind[port][slot];
    id = history_id[port][slot];
    passed = input_valid && out_valid[port] && out_flit[port] == input_flit;

    if (in_window(cycle, empty_from, empty_to) && out_valid[port])
      fail($sformatf("%s output not empty after por_n", port_name(port)));
    if (in_window(cycle, measure_from, measure_to) && out_valid[port]) measure_out[port]++;

    if (input_valid && passed) begin
      event_count[port][EVENT_PASSED]++;
      if (kind == KIND_PASS) begin
        if (measure_latency && 3 > through_latency_max) through_latency_max = 3;
        delivered_cycle[id] = cycle;
        delivered_port[id] = byte'(port);
        retire(id, STATE_DELIVERED);
      end else if (kind == KIND_EJECT) begin
        if (!in_window(input_cycle, no_eject_from, no_eject_to)) event_count[port][EVENT_DEFLECTED]++;
        deflections[id]++;
        last_pass[id] = input_cycle;
        if (take_deflected[port]) retire(id, STATE_TAKEN);
        else keep = id;
      end
    end else if (input_valid) begin
      if (in_window(input_cycle, drop_from, drop_to)) begin
        if (kind == KIND_PASS || kind == KIND_EJECT) retire(id, STATE_LOST);
      end else if (kind == KIND_PASS || kind == KIND_RANDOM_PASS) begin
        fail($sformatf("%s through flit %0d from cycle %0d is not on the output 3 cycles later",
                       port_name(port), id, input_cycle));
        retire(id, STATE_LOST);
      end else if (kind == KIND_EJECT) begin
        if (in_window(input_cycle, no_eject_from, no_eject_to))
          fail($sformatf("%s ejected flit %0d during reset", port_name(port), id));
        if (flit_state[id] != STATE_RING) fail($sformatf("flit %0d ejected twice", id));
        flit_state[id] = STATE_QUEUED;
        eject_port[id] = byte'(port);
        eject_cycle[id] = input_cycle;
        event_count[port][EVENT_EJECTED]++;
        if (port < 2) ejects_global++;
        else ejects_local++;
        if (eject_log_on) eject_log[port].push_back(input_cycle);
      end
    end

    if (out_valid[port] && !passed) handle_injection(port, out_flit[port], !input_valid);
    line_id[port][cycle & (LINE - 1)] = keep;
  endtask

  // input side of one port

  task automatic drive_input(int port);
    int slot;
    int id;
    byte kind;
    flit_t flit;
    logic valid;
    placement_t placement;

    // The rest of the ring returns each output slot to its own input RTT - 3 cycles
    // later, so a slot passes P_IN every RTT cycles. Through flits and injected
    // flits were taken off at the output, so only deflected flits come back.
    id = line_id[port][(cycle - line_delay[port]) & (LINE - 1)];
    if (id != 0 && (id == remove_id[port] || discard[id])) begin
      retire(id, STATE_TAKEN);
      id = 0;
    end

    // let the other stops take every flit in a clear window
    if (id != 0 && in_window(cycle, clear_from[port], clear_to[port])) begin
      retire(id, STATE_TAKEN);
      id = 0;
    end
    valid = id != 0;
    kind = valid ? KIND_EJECT : KIND_NONE;
    flit = valid ? sent_flit[id] : '0;

    // place a flit that the test asked for
    if (placements[port].size() > 0 && placements[port][0].at >= 0 && placements[port][0].at < cycle) begin
      fail($sformatf("testbench missed the slot at cycle %0d on %s", placements[port][0].at, port_name(port)));
      void'(placements[port].pop_front());
    end
    if (placements[port].size() > 0 && (placements[port][0].at < 0 || placements[port][0].at == cycle)) begin
      placement = placements[port][0];
      if (valid && placement.replace) begin
        retire(id, STATE_TAKEN);
        valid = 1'b0;
      end
      if (!valid) begin
        void'(placements[port].pop_front());
        create_flit(port, placement.kind, placement.target, placement.cls, placement.mask, id, flit);
        valid = 1'b1;
        kind = placement.kind;
        placed_id[port] = id;
        placed_cycle[port] = cycle;
        placed_ids[port].push_back(id);
        placed_count[port]++;
      end else if (placement.at >= 0) begin
        fail($sformatf("testbench slot at cycle %0d on %s is taken", placement.at, port_name(port)));
        void'(placements[port].pop_front());
      end
    end

    // fill an empty slot from the other stops
    if (!valid && traffic_mode[port] != TRAFFIC_NONE && !in_window(cycle, gap_from[port], gap_to[port])
        && !in_window(cycle, clear_from[port], clear_to[port])
        && random_below(100) < traffic_rate[port]) begin
      case (traffic_mode[port])
        TRAFFIC_EJECT: kind = KIND_EJECT;
        TRAFFIC_PASS: kind = KIND_PASS;
        TRAFFIC_MIX: kind = random_below(2) == 0 ? KIND_PASS : KIND_EJECT;
        TRAFFIC_RANDOM_PASS: kind = KIND_RANDOM_PASS;
        default: kind = KIND_RANDOM;
      endcase
      if (kind == KIND_RANDOM_PASS || kind == KIND_RANDOM) begin
        id = 0;
        flit = random_flit(port, kind == KIND_RANDOM_PASS);
      end else begin
        create_flit(port, kind, traffic_target[port],
                    traffic_class_odd[port] >= 0 && cycle % 2 == 1 ? traffic_class_odd[port] : traffic_class[port], -1, id, flit);
      end
      valid = 1'b1;
    end
    if (valid && kind == KIND_EJECT && !wants_eject(port, flit)) kind = KIND_PASS;
    if (valid && kind == KIND_PASS && wants_eject(port, flit)) fail("testbench built a through flit that ejects");

    slot = cycle & (HISTORY - 1);
    history_valid[port][slot] = valid;
    history_flit[port][slot] = flit;
    history_kind[port][slot] = valid ? kind : KIND_NONE;
    history_id[port][slot] = valid ? id : 0;
    in_valid[port] = valid;
    in_flit[port] = valid ? flit : '0;
  endtask

  // injection guarantee and interrupt pins

  task automatic watch_status_pins();
    if (in_window(cycle, ig_low_from, ig_low_to) && (ig_req != 4'b0 || irq))
      fail($sformatf("ig_req %b irq %b not low in reset", ig_req, irq));
    if (status_seen) begin
      for (int p = 0; p < PORTS; p++) begin
        if (ig_req[p] && !ig_prev[p]) begin
          event_count[p][EVENT_IG_REQUEST]++;
          ig_rise_cycle[p] = cycle;
          if (ig_must_stay_low) fail($sformatf("ig_req[%0d] rose without starvation", p));
        end
        if (!ig_req[p] && ig_prev[p]) ig_fall_cycle[p] = cycle;
      end
    end
    status_seen = 1'b1;
    ig_prev = ig_req;
  endtask

  // AHB-Lite master, one step per cycle

  task automatic ahb_step();
    bit completing;
    bit drive;
    ahb_req_t request;

    completing = 1'b0;
    if (ahb_addr_pending) begin
      ahb_addr_pending = 1'b0;
      ahb_data_active = 1'b1;
      ahb_data_req = ahb_addr_req;
      ahb_waits = 0;
      ahb_error_cycles = 0;
      ahb_edge[ahb_data_req.serial] = cycle;
      ahb_hwdata = ahb_data_req.wdata;
    end

    // check the response
    if (!ahb_data_active && cycle > 2 && (!ahb_hreadyout || ahb_hresp))
      fail($sformatf("hreadyout %b hresp %b outside a data phase", ahb_hreadyout, ahb_hresp));
    if (ahb_data_active) begin
      if (ahb_hresp) ahb_error_cycles++;
      if (ahb_hreadyout) begin
        ahb_data_active = 1'b0;
        completing = 1'b1;
        ahb_rdata[ahb_data_req.serial] = ahb_hrdata;
        ahb_done[ahb_data_req.serial] = 1'b1;
        if (ahb_data_req.expect_resp == RESP_OKAY
            && (ahb_hresp || ahb_error_cycles != 0 || ahb_waits != (ahb_data_req.write ? 0 : 1)))
          fail($sformatf("AHB-Lite %s 0x%03h: not an OKAY with %0d wait states (waits %0d, hresp cycles %0d)",
                         ahb_data_req.write ? "write" : "read", ahb_data_req.addr, ahb_data_req.write ? 0 : 1,
                         ahb_waits, ahb_error_cycles));
        if (ahb_data_req.expect_resp == RESP_ERROR && (!ahb_hresp || ahb_error_cycles != 2 || ahb_waits != 1))
          fail($sformatf("AHB-Lite %s 0x%03h: not a two-cycle ERROR (waits %0d, hresp cycles %0d)",
                         ahb_data_req.write ? "write" : "read", ahb_data_req.addr, ahb_waits, ahb_error_cycles));
        if (!ahb_data_req.write && ahb_waits == 1 && ahb_wait_rdata[ahb_data_req.serial] != 32'h0)
          fail($sformatf("AHB-Lite read 0x%03h: hrdata 0x%08h in the first data-phase cycle, not 0",
                         ahb_data_req.addr, ahb_wait_rdata[ahb_data_req.serial]));
      end else begin
        if (ahb_waits == 0) ahb_wait_rdata[ahb_data_req.serial] = ahb_hrdata;
        ahb_waits++;
        if (ahb_waits > 16) begin
          fail("AHB-Lite transfer stalled");
          ahb_data_active = 1'b0;
          ahb_done[ahb_data_req.serial] = 1'b1;
        end
      end
    end

    // Drive the next address phase. A pipelined transfer is driven in the wait
    // states too and held until HREADY is high, as an AHB-Lite master holds it.
    // HREADY held low by another subordinate starts only after the data phase.
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    hready_force_low = 1'b0;
    drive = 1'b0;
    if (ahb_queue.size() > 0) begin
      if (ahb_data_active) drive = ahb_queue[0].pipelined && ahb_queue[0].skip == SKIP_NONE && ahb_queue[0].hold == 0;
      else if (completing) drive = ahb_queue[0].pipelined && ahb_queue[0].hold == 0;
      else drive = 1'b1;
    end
    if (drive) begin
      request = ahb_queue[0];
      ahb_haddr = request.addr;
      ahb_hwrite = request.write;
      ahb_hsize = request.size;
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      case (request.skip)
        SKIP_NO_HSEL: ahb_hsel = 1'b0;
        SKIP_IDLE: ahb_htrans = 2'b00;
        SKIP_BUSY: ahb_htrans = 2'b01;
        SKIP_NO_HREADY: hready_force_low = 1'b1;
        default: ;
      endcase
      if (request.skip != SKIP_NONE) begin
        void'(ahb_queue.pop_front());
        ahb_edge[request.serial] = cycle + 1;
        ahb_done[request.serial] = 1'b1;
      end else if (request.hold > 0) begin
        hready_force_low = 1'b1;
        ahb_queue[0].hold--;
        ahb_held[request.serial]++;
      end else if (ahb_hreadyout) begin
        void'(ahb_queue.pop_front());
        ahb_addr_pending = 1'b1;
        ahb_addr_req = request;
      end
    end
  endtask

  // Sample outputs and drive inputs on the falling edge, so that no input changes
  // at an edge that the design or one of its gated clocks samples.

  always @(negedge clk) begin
    if (!finished) begin
      cycle++;
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: %s still running after %0d cycles", test_name, max_cycles));
        finish_run();
      end

      ahb_step();
      if (checking_status) watch_status_pins();

      // check the outputs
      ejects_local = 0;
      ejects_global = 0;
      for (int p = 0; p < PORTS; p++) begin
        if (checking) process_output(p);
        else line_id[p][cycle & (LINE - 1)] = 0;
      end
      if (checking && in_window(cycle - 3, pair_from, pair_to)) begin
        pair_cycles++;
        if (ejects_local != ejects_global)
          fail($sformatf("%0d local and %0d global ejections with full queues", ejects_local, ejects_global));
      end

      // drive the inputs for the next edge
      for (int p = 0; p < PORTS; p++) drive_input(p);
      if (rst_n && !rst_level) rst_edge0 = cycle + 1;
      if (!rst_n && rst_level) rst_release = cycle + 1;
      if (por_n && !por_level) por_edge0 = cycle + 1;
      rst_n = rst_level;
      por_n = por_level;
      for (int p = 0; p < PORTS; p++) if (ig_inhibit[p] != inhibit_level[p]) inhibit_since[p] = cycle;
      ig_inhibit = inhibit_level;
    end
  end

  // clock from +period_ns
  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0)) / 1000.0;
    clk = 1'b0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // Test steps run just after a rising edge and only set variables, which the
  // falling-edge process applies. now() is the cycle that the next drive applies to.

  function automatic int now();
    return cycle + 1;
  endfunction

  task automatic step(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic at_cycle(int target);
    while (now() < target) @(posedge clk);
  endtask

  task automatic progress(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endtask

  // AHB-Lite transfers for the tests

  task automatic ahb_submit(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit pipelined,
                            input int skip, input int expect_resp, output int serial);
    ahb_submit_held(write, addr, wdata, pipelined, skip, expect_resp, 0, serial);
  endtask

  // offer a transfer with HREADY held low by another subordinate for hold cycles
  task automatic ahb_submit_held(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input bit pipelined,
                                 input int skip, input int expect_resp, input int hold, output int serial);
    ahb_req_t request;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.pipelined = pipelined;
    request.skip = skip;
    request.expect_resp = expect_resp;
    request.size = ahb_size;
    request.hold = hold;
    request.serial = ahb_serial_next;
    serial = ahb_serial_next;
    ahb_serial_next++;
    ahb_done[serial] = 1'b0;
    ahb_held[serial] = 0;
    ahb_queue.push_back(request);
  endtask

  task automatic ahb_wait(int serial);
    int limit;
    limit = 0;
    while (!ahb_done[serial]) begin
      @(posedge clk);
      limit++;
      if (limit > 64) begin
        fail("AHB-Lite transfer never completed");
        return;
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    int serial;
    ahb_submit(1'b1, addr, data, 1'b0, SKIP_NONE, RESP_OKAY, serial);
    ahb_wait(serial);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    int serial;
    ahb_submit(1'b0, addr, 32'h0, 1'b0, SKIP_NONE, RESP_OKAY, serial);
    ahb_wait(serial);
    data = ahb_rdata[serial];
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, data & mask, value & mask));
  endtask

  task automatic read_counters();
    logic [31:0] data;
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < EVENTS; e++) begin
        ahb_read(counter_address(p, e), data);
        counter_value[p][e] = int'(data);
      end
    end
  endtask

  // compare counters with events seen on the pins
  task automatic check_counters(bit [EVENTS-1:0] exact);
    read_counters();
    for (int p = 0; p < PORTS; p++) begin
      progress($sformatf("%-4s counters passed %0d ejected %0d in %0d injected %0d deflected %0d swapped %0d corrected %0d uncorrectable %0d ig %0d inhibited %0d",
                         port_name(p), counter_value[p][0], counter_value[p][1], counter_value[p][2], counter_value[p][3],
                         counter_value[p][4], counter_value[p][5], counter_value[p][6], counter_value[p][7],
                         counter_value[p][8], counter_value[p][9]));
      for (int e = 0; e < EVENTS; e++) begin
        if (exact[e] && counter_value[p][e] != event_count[p][e])
          fail($sformatf("COUNT_%0d_%0d is %0d, %0d events seen on the pins", p, e, counter_value[p][e], event_count[p][e]));
      end
    end
  endtask

  // traffic control

  task automatic set_traffic(int port, byte mode, int target, int cls, int rate);
    traffic_mode[port] = mode;
    traffic_target[port] = target;
    traffic_class[port] = cls;
    traffic_rate[port] = rate;
    traffic_class_odd[port] = -1;
  endtask

  task automatic stop_traffic();
    for (int p = 0; p < PORTS; p++) traffic_mode[p] = TRAFFIC_NONE;
  endtask

  task automatic place_flit(int port, byte kind, int target, int cls, int at, int mask, bit replace);
    placement_t placement;
    placement.at = at;
    placement.kind = kind;
    placement.target = target;
    placement.cls = cls;
    placement.mask = mask;
    placement.replace = replace;
    placements[port].push_back(placement);
  endtask

  // send one flit and return its number and input cycle
  task automatic send(input int port, input byte kind, input int target, input int cls, input int at,
                      input int mask, input bit replace, output int id, output int sent_cycle);
    int count;
    count = placed_count[port];
    place_flit(port, kind, target, cls, at, mask, replace);
    while (placed_count[port] == count) @(posedge clk);
    id = placed_id[port];
    sent_cycle = placed_cycle[port];
  endtask

  task automatic wait_placements();
    int limit;
    limit = 0;
    while (placements[0].size() + placements[1].size() + placements[2].size() + placements[3].size() > 0) begin
      @(posedge clk);
      limit++;
      if (limit > 2000) begin
        fail("testbench flits never found a free slot");
        return;
      end
    end
  endtask

  // wait until every flit has left the bridge
  task automatic drain(int limit, bit report = 1'b1);
    int waited;
    int shown;
    stop_traffic();
    inhibit_level = 4'b0;
    waited = 0;
    while (outstanding > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (outstanding > 0) begin
      fail($sformatf("%0d flits not delivered after %0d cycles", outstanding, limit));
      shown = 0;
      for (int id = 1; id < next_id && shown < 8; id++) begin
        if (flit_state[id] == STATE_RING || flit_state[id] == STATE_QUEUED) begin
          $display("  flit %0d state %0d from %0d ejected at %0d, %0d deflections", id, flit_state[id], eject_port[id],
                   eject_cycle[id], deflections[id]);
          shown++;
        end
      end
    end
    step(40);
    -> drained;
    if (report) progress($sformatf("drained: %0d flits, %0d taken elsewhere, %0d lost", next_id - 1, taken_count, lost_count));
  endtask

  // vectors from the reference model

  task automatic load_vectors();
    for (int i = 0; i < 64; i++) ecc_golden[i] = '0;
    for (int i = 0; i < 512; i++) ecc_errors[i] = '0;
    for (int i = 0; i < 512; i++) admission[i] = 8'hFF;
    for (int i = 0; i < 1024; i++) register_sequence[i] = {4'h3, 76'h0};
    $readmemh("tests/cases/ecc_golden.hex", ecc_golden);
    $readmemh("tests/cases/ecc_errors.hex", ecc_errors);
    $readmemh("tests/cases/direction.hex", direction_table);
    $readmemh("tests/cases/class_map.hex", class_map);
    $readmemh("tests/cases/admission.hex", admission);
    $readmemh("tests/cases/register_sequence.hex", register_sequence);

    error_vector_count = 0;
    while (error_vector_count < 512 && ecc_errors[error_vector_count] != '0) error_vector_count++;
    if (error_vector_count == 0) fail("no error vectors in tests/cases/ecc_errors.hex");
    for (int code = 0; code < 4; code++) begin
      if (int'(class_map[code]) != (code < N_CLASSES ? code : N_CLASSES - 1))
        fail($sformatf("class map entry %0d does not match N_CLASSES %0d: rerun model/gen_cases.py", code, N_CLASSES));
    end
    if (find_vector(1, 1'b0, 0) < 0 || find_vector(2, 1'b0, 0) < 0 || find_vector(2, 1'b1, 2) < 0)
      fail("tests/cases/ecc_errors.hex lacks the vector kinds the tests use");
    for (int i = 0; i < 64; i++) begin
      if (encode(ecc_golden[i][273:0]) != ecc_golden[i])
        fail($sformatf("testbench encoder disagrees with golden codeword %0d", i));
    end
  endtask

  // find an error vector by kind and class bits
  function automatic int find_vector(int kind, bit class_bits, int skip);
    int remaining;
    remaining = skip;
    for (int v = 0; v < error_vector_count; v++) begin
      if (int'(ecc_errors[v][287:284]) == kind && (ecc_errors[v][268] | ecc_errors[v][269]) == class_bits) begin
        if (remaining == 0) return v;
        remaining--;
      end
    end
    return -1;
  endfunction

  // power-up clear, reset and identity registers
  task automatic bring_up(int ring, int side);
    strap_ring_id = 3'(ring);
    strap_side = side[0];
    build_targets();
    ig_low_from = 4;
    ig_low_to = 11;
    at_cycle(4);
    checking_status = 1'b1;
    at_cycle(9);
    rst_level = 1'b1;
    por_level = 1'b1;
    at_cycle(10);
    checking = 1'b1;
    step(2);
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h5242_0100 + N_CLASSES, "ID");
    expect_register(REG_STRAPS, 32'hF, {28'h0, strap_side, strap_ring_id}, "STRAPS");
    progress($sformatf("out of reset, ring %0d side %0d", ring, side));
  endtask

  // ring events with a time limit

  task automatic wait_ejected(input int id, input int limit, output bit ok);
    int waited;
    waited = 0;
    while (flit_state[id] == STATE_RING && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    ok = flit_state[id] != STATE_RING;
  endtask

  task automatic wait_deflections(int id, int count, int limit);
    int waited;
    waited = 0;
    while (deflections[id] < count && flit_state[id] == STATE_RING && waited < limit) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic wait_ig(int port, logic level, int limit, output int seen);
    int waited;
    waited = 0;
    while (ig_req[port] !== level && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = ig_req[port] === level ? cycle : -1;
  endtask

  function automatic int count_log(int port, int from, int to);
    int count;
    count = 0;
    foreach (eject_log[port][i]) if (in_window(eject_log[port][i], from, to)) count++;
    return count;
  endfunction

  // workload run

  task automatic run_workload();
    int window;
    int start;
    real slowest;
    real gbps;

    window = 21500;
    bring_up(3, 0);
    strict_direction = 1'b1;
    ig_must_stay_low = 1'b1;
    set_traffic(GCW, TRAFFIC_EJECT, LCW, -1, 100);
    set_traffic(GCCW, TRAFFIC_EJECT, LCCW, -1, 100);
    set_traffic(LCW, TRAFFIC_EJECT, GCW, -1, 100);
    set_traffic(LCCW, TRAFFIC_EJECT, GCCW, -1, 100);
    start = now();
    measure_from = start + 300;
    measure_to = measure_from + window - 1;
    progress($sformatf("streams started, steady window from cycle %0d for %0d cycles", measure_from, window));
    for (int part = 1; part <= 4; part++) begin
      at_cycle(measure_from + part * window / 4);
      progress($sformatf("%0d flits sent, %0d in flight", next_id - 1, outstanding));
    end
    drain(2000);

    slowest = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      gbps = real'(measure_out[p]) / real'(window) * 256.0 * 1.0625;
      progress($sformatf("%-4s output %0d flits in %0d cycles, %0.1f Gb/s", port_name(p), measure_out[p], window, gbps));
      if (gbps < slowest) slowest = gbps;
    end
    $display("FIGURE port_payload_gbps %0.1f", slowest);
    $display("FIGURE transfer_flits_per_cycle %0.3f", real'(measure_transfers) / real'(window));
    check_counters(10'h3FF);
  endtask

  // latency run

  task automatic expect_latency(int id, int expected, string what);
    int waited;
    waited = 0;
    while (flit_state[id] != STATE_DELIVERED && waited < 60) begin
      @(posedge clk);
      waited++;
    end
    if (flit_state[id] != STATE_DELIVERED) fail($sformatf("%s: flit %0d not delivered", what, id));
    else if (delivered_cycle[id] - first_cycle[id] != expected)
      fail($sformatf("%s: latency %0d cycles, expected %0d", what, delivered_cycle[id] - first_cycle[id], expected));
    else progress($sformatf("%s: %0d cycles", what, expected));
  endtask

  task automatic run_latency();
    int id;
    int sent;
    int id2;
    int sent2;
    int start;

    bring_up(5, 1);
    strict_direction = 1'b1;
    ig_must_stay_low = 1'b1;
    measure_latency = 1'b1;

    // pass one flit on each ring direction
    for (int p = 0; p < PORTS; p++) begin
      send(p, KIND_PASS, -1, -1, -1, -1, 1'b0, id, sent);
      expect_latency(id, 3, $sformatf("%s through", port_name(p)));
    end

    // transfer into empty queues from every port
    for (int p = 0; p < PORTS; p++) begin
      for (int t = 0; t < 2; t++) begin
        send(p, KIND_EJECT, p < 2 ? 2 + t : t, -1, -1, -1, 1'b0, id, sent);
        expect_latency(id, 10, $sformatf("%s to %s transfer", port_name(p), port_name(p < 2 ? 2 + t : t)));
      end
    end
    measure_latency = 1'b0;

    // transfer in all four directions at once
    start = now() + 4;
    place_flit(LCW, KIND_EJECT, GCW, -1, start, -1, 1'b0);
    place_flit(LCCW, KIND_EJECT, GCCW, -1, start, -1, 1'b0);
    place_flit(GCW, KIND_EJECT, LCCW, -1, start, -1, 1'b0);
    place_flit(GCCW, KIND_EJECT, LCW, -1, start, -1, 1'b0);
    wait_placements();
    for (int p = 0; p < PORTS; p++) expect_latency(placed_id[p], 10, $sformatf("%s transfer beside three others", port_name(p)));

    // wait two cycles behind through traffic
    start = now() + 4;
    place_flit(LCW, KIND_EJECT, GCW, -1, start, -1, 1'b0);
    place_flit(GCW, KIND_PASS, -1, -1, start + 7, -1, 1'b0);
    place_flit(GCW, KIND_PASS, -1, -1, start + 8, -1, 1'b0);
    wait_placements();
    expect_latency(placed_id[LCW], 12, "lcw to gcw behind two through flits");

    // inject into the slot that an ejection leaves
    start = now() + 4;
    send(LCW, KIND_EJECT, GCW, -1, start, -1, 1'b0, id, sent);
    send(GCW, KIND_EJECT, LCW, -1, start + 7, -1, 1'b0, id2, sent2);
    expect_latency(id, 10, "lcw to gcw into a slot left by an ejection");
    expect_latency(id2, 10, "gcw to lcw from that slot");
    if (delivered_cycle[id] != sent2 + 3) fail("transfer did not take the slot left by the ejection");

    drain(200);
    $display("FIGURE through_latency_cycles %0d", through_latency_max);
    $display("FIGURE transfer_latency_cycles %0d", local_global_latency_max);
    progress($sformatf("global to local transfer latency %0d cycles", global_local_latency_max));
    check_counters(10'h3FF);
  endtask

  // single_class run

  task automatic run_single_class();
    int phase_start;
    int phase_cycles;
    int settle;

    phase_cycles = 900;
    settle = 120;
    bring_up(6, 1);
    strict_direction = 1'b1;
    ig_must_stay_low = 1'b1;
    for (int code = 0; code < 4; code++) begin
      set_traffic(GCW, TRAFFIC_EJECT, LCW, code, 100);
      set_traffic(GCCW, TRAFFIC_EJECT, LCCW, code, 100);
      set_traffic(LCW, TRAFFIC_EJECT, GCW, code, 100);
      set_traffic(LCCW, TRAFFIC_EJECT, GCCW, code, 100);
      phase_start = now();
      for (int p = 0; p < PORTS; p++) measure_out[p] = 0;
      measure_from = phase_start + settle;
      measure_to = phase_start + phase_cycles - 1;
      at_cycle(phase_start + phase_cycles + 1);
      for (int p = 0; p < PORTS; p++) begin
        if (measure_out[p] != phase_cycles - settle)
          fail($sformatf("class %0d: %s output %0d flits in %0d cycles", code, port_name(p), measure_out[p],
                         phase_cycles - settle));
      end
      progress($sformatf("class %0d: output flits per cycle %0.3f %0.3f %0.3f %0.3f", code,
                         real'(measure_out[0]) / real'(phase_cycles - settle), real'(measure_out[1]) / real'(phase_cycles - settle),
                         real'(measure_out[2]) / real'(phase_cycles - settle), real'(measure_out[3]) / real'(phase_cycles - settle)));
    end
    measure_from = -1;
    measure_to = -1;
    drain(2000);
    check_counters(10'h3FF);
  endtask

  // full_swap run

  // fill every queue, then empty the rings
  task automatic fill_all_queues();
    inhibit_level = 4'hF;
    for (int p = 0; p < PORTS; p++) take_deflected[p] = 1'b1;
    set_traffic(GCW, TRAFFIC_EJECT, LCW, -1, 100);
    set_traffic(GCCW, TRAFFIC_EJECT, LCCW, -1, 100);
    set_traffic(LCW, TRAFFIC_EJECT, GCW, -1, 100);
    set_traffic(LCCW, TRAFFIC_EJECT, GCCW, -1, 100);
    step(160);
    stop_traffic();
    step(60);
  endtask

  // send flits on several ports at once, target -1 for none
  task automatic swap_case(string what, int gcw_target, int gccw_target, int lcw_target, int lccw_target,
                           bit [PORTS-1:0] expect_eject, logic [PORTS-1:0][1:0] route,
                           inout int swapped_ids [$], inout int swapped_ports [$], input int cls = -1);
    int at;
    int id;
    int targets [PORTS];
    bit ejected;

    targets[GCW] = gcw_target;
    targets[GCCW] = gccw_target;
    targets[LCW] = lcw_target;
    targets[LCCW] = lccw_target;
    at = now() + 4;
    for (int p = 0; p < PORTS; p++) begin
      placed_ids[p].delete();
      if (targets[p] >= 0) place_flit(p, KIND_EJECT, targets[p], cls, at, -1, 1'b0);
    end
    wait_placements();
    step(8);
    for (int p = 0; p < PORTS; p++) begin
      if (targets[p] >= 0) begin
        id = placed_ids[p][0];
        ejected = eject_cycle[id] == at;
        if (ejected != expect_eject[p])
          fail($sformatf("%s: flit on %s %s", what, port_name(p), ejected ? "swapped unexpectedly" : "not swapped"));
        if (ejected) begin
          swapped_ids.push_back(id);
          swapped_ports.push_back(int'(route[p]));
          if (last_inject_cycle[p] != at + 3) fail($sformatf("%s: %s did not inject its head", what, port_name(p)));
        end
      end
    end
    progress(what);
  endtask

  // swap beside a reservation held by lcw
  task automatic reservation_swap_case(input int x_target, inout int swapped_ids [$], inout int swapped_ports [$]);
    int x;
    int sent;
    int pass_cycle;
    int at;

    take_deflected[LCW] = 1'b0;
    send(LCW, KIND_EJECT, x_target, -1, -1, -1, 1'b0, x, sent);
    wait_deflections(x, 4, 200);
    if (flit_state[x] != STATE_RING || deflections[x] != 4) begin
      fail("watched flit not denied four times with every queue full");
      return;
    end
    pass_cycle = last_pass[x];

    // swap lccw and gcw past the reservation
    if (x_target == GCW) begin
      at = pass_cycle + 8;
      placed_ids[LCCW].delete();
      placed_ids[GCW].delete();
      place_flit(LCCW, KIND_EJECT, GCW, -1, at, -1, 1'b0);
      place_flit(GCW, KIND_EJECT, LCCW, -1, at, -1, 1'b0);
      wait_placements();
      step(8);
      if (eject_cycle[placed_ids[LCCW][0]] != at || eject_cycle[placed_ids[GCW][0]] != at)
        fail("swap held back by a reservation for the same queue");
      else begin
        swapped_ids.push_back(placed_ids[LCCW][0]);
        swapped_ports.push_back(GCW);
        swapped_ids.push_back(placed_ids[GCW][0]);
        swapped_ports.push_back(LCCW);
        progress("swap beside a reservation for the same queue");
      end
    end

    // pair the reserved flit first
    at = pass_cycle + 22;
    placed_ids[LCCW].delete();
    placed_ids[GCW].delete();
    place_flit(LCCW, KIND_EJECT, GCW, -1, at, -1, 1'b0);
    place_flit(GCW, KIND_EJECT, LCCW, -1, at, -1, 1'b0);
    wait_placements();
    step(8);
    if (eject_cycle[x] != at || eject_cycle[placed_ids[GCW][0]] != at || eject_cycle[placed_ids[LCCW][0]] == at)
      fail($sformatf("reserved flit for %s not paired first", port_name(x_target)));
    else begin
      swapped_ids.push_back(x);
      swapped_ports.push_back(GCW);
      swapped_ids.push_back(placed_ids[GCW][0]);
      swapped_ports.push_back(LCW);
      progress($sformatf("reserved flit for %s paired first with gcw", port_name(x_target)));
    end
    take_deflected[LCW] = 1'b1;
  endtask

  // pair one of two local rivals with gcw
  task automatic rival_case(input bit reserved, input int g_target, inout int swapped_ids [$], inout int swapped_ports [$]);
    int local_ids [PORTS];
    int at;
    int winner;
    int sent;
    string what;

    what = $sformatf("lcw and lccw against one gcw flit for %s", port_name(g_target));
    if (reserved) what = {"reserved ", what};
    take_deflected[LCW] = !reserved;
    take_deflected[LCCW] = !reserved;
    if (reserved) begin
      place_flit(LCW, KIND_EJECT, GCW, -1, now() + 4, -1, 1'b0);
      place_flit(LCCW, KIND_EJECT, GCW, -1, now() + 4, -1, 1'b0);
      wait_placements();
      local_ids[LCW] = placed_id[LCW];
      local_ids[LCCW] = placed_id[LCCW];
      sent = placed_cycle[LCW];
      wait_deflections(local_ids[LCW], 4, 200);
      at = sent + 4 * 22;
      if (deflections[local_ids[LCW]] != 4 || deflections[local_ids[LCCW]] != 4 || last_pass[local_ids[LCW]] != at - 22) begin
        fail($sformatf("%s: watched flits not denied four times", what));
        return;
      end
      place_flit(GCW, KIND_EJECT, g_target, -1, at, -1, 1'b0);
      wait_placements();
    end else begin
      at = now() + 4;
      place_flit(LCW, KIND_EJECT, GCW, -1, at, -1, 1'b0);
      place_flit(LCCW, KIND_EJECT, GCW, -1, at, -1, 1'b0);
      place_flit(GCW, KIND_EJECT, g_target, -1, at, -1, 1'b0);
      wait_placements();
      local_ids[LCW] = placed_id[LCW];
      local_ids[LCCW] = placed_id[LCCW];
    end
    step(8);

    winner = -1;
    if (eject_cycle[local_ids[LCW]] == at) winner = LCW;
    if (eject_cycle[local_ids[LCCW]] == at) winner = winner < 0 ? LCCW : PORTS;
    if (winner != g_target || eject_cycle[placed_id[GCW]] != at) begin
      fail($sformatf("%s: %s", what, winner < 0 ? "no swap" : winner == PORTS ? "both swapped" : {port_name(winner), " swapped"}));
    end else begin
      swapped_ids.push_back(local_ids[winner]);
      swapped_ports.push_back(GCW);
      swapped_ids.push_back(placed_id[GCW]);
      swapped_ports.push_back(winner);
      progress($sformatf("%s: %s paired", what, port_name(winner)));
    end

    // remove the loser before the next case
    take_deflected[LCW] = 1'b1;
    take_deflected[LCCW] = 1'b1;
    step(2 * 22);
  endtask

  task automatic run_full_swap();
    int start;
    int swaps_local;
    int swaps_global;
    int delivered_before;
    int swapped_ids [$];
    int swapped_ports [$];

    bring_up(1, 0);
    inhibit_level = 4'hF;
    set_traffic(GCW, TRAFFIC_EJECT, LCW, -1, 100);
    set_traffic(GCCW, TRAFFIC_EJECT, LCCW, -1, 100);
    set_traffic(LCW, TRAFFIC_EJECT, GCW, -1, 100);
    set_traffic(LCCW, TRAFFIC_EJECT, GCCW, -1, 100);
    start = now();
    pair_from = start + 250;
    pair_to = start + 1400;
    progress("queues filling with every ig_inhibit asserted");

    at_cycle(start + 250);
    delivered_before = event_count[0][EVENT_INJECTED] + event_count[1][EVENT_INJECTED] + event_count[2][EVENT_INJECTED] + event_count[3][EVENT_INJECTED];
    at_cycle(start + 500);
    if (event_count[0][EVENT_INJECTED] + event_count[1][EVENT_INJECTED] + event_count[2][EVENT_INJECTED] + event_count[3][EVENT_INJECTED] == delivered_before)
      fail("no swap while every port was inhibited");
    progress($sformatf("inhibited, full: %0d flits delivered by swaps", event_count[0][EVENT_INJECTED] + event_count[1][EVENT_INJECTED]
                       + event_count[2][EVENT_INJECTED] + event_count[3][EVENT_INJECTED] - delivered_before));

    // release ig_inhibit with full rings
    inhibit_level = 4'h0;
    at_cycle(start + 1000);
    progress("rings full without ig_inhibit");

    // inhibit again and leave empty slots
    inhibit_level = 4'hF;
    for (int p = 0; p < PORTS; p++) traffic_rate[p] = 75;
    at_cycle(start + 1400);
    progress("empty slots while inhibited");

    // release and drain by normal injection
    inhibit_level = 4'h0;
    at_cycle(start + 1700);
    progress($sformatf("%0d cycles checked for paired ejections", pair_cycles));
    if (pair_cycles < 1000) fail("paired-ejection window too short");
    drain(6000);
    check_counters(10'h1DF);
    swaps_local = counter_value[LCW][EVENT_SWAPPED] + counter_value[LCCW][EVENT_SWAPPED];
    swaps_global = counter_value[GCW][EVENT_SWAPPED] + counter_value[GCCW][EVENT_SWAPPED];
    if (swaps_local != swaps_global) fail($sformatf("swap counters %0d local, %0d global", swaps_local, swaps_global));
    for (int p = 0; p < PORTS; p++) begin
      if (counter_value[p][EVENT_SWAPPED] == 0) fail($sformatf("%s took part in no swap", port_name(p)));
      if (counter_value[p][EVENT_INHIBITED] == 0) fail($sformatf("%s counted no inhibited cycle", port_name(p)));
    end

    // swap single flits with every port inhibited
    fill_all_queues();
    progress("every queue full, rings empty");
    swap_case("lcw pairs with gccw when gcw has no flit", -1, LCCW, GCW, -1, 4'b0110,
              {2'(0), 2'(GCCW), 2'(LCW), 2'(0)}, swapped_ids, swapped_ports);
    swap_case("lcw pairs with its preferred gcw first", LCW, LCW, GCW, -1, 4'b0101,
              {2'(0), 2'(GCW), 2'(0), 2'(LCW)}, swapped_ids, swapped_ports);
    swap_case("two swaps in one cycle", LCW, LCCW, GCW, GCCW, 4'b1111,
              {2'(GCCW), 2'(GCW), 2'(LCCW), 2'(LCW)}, swapped_ids, swapped_ports);
    reservation_swap_case(GCW, swapped_ids, swapped_ports);
    reservation_swap_case(GCCW, swapped_ids, swapped_ports);
    rival_case(1'b0, LCW, swapped_ids, swapped_ports);
    rival_case(1'b0, LCCW, swapped_ids, swapped_ports);
    rival_case(1'b1, LCW, swapped_ids, swapped_ports);
    rival_case(1'b1, LCCW, swapped_ids, swapped_ports);
    for (int p = 0; p < PORTS; p++) take_deflected[p] = 1'b0;
    drain(2000);
    foreach (swapped_ids[i]) begin
      if (delivered_port[swapped_ids[i]] != swapped_ports[i])
        fail($sformatf("swapped flit %0d left on %s, expected %s", swapped_ids[i], port_name(delivered_port[swapped_ids[i]]),
                       port_name(swapped_ports[i])));
    end

    // check credits after the swaps
    run_admission_sequences();
  endtask

  // reset run

  // pulse rst_n in mid-traffic
  task automatic reset_pulse(input int length, output int probe);
    int early_serial;
    int read_serial;
    int write_serial;
    int first_serial;
    int queued_before;
    int lost_before;

    queued_before = 0;
    for (int i = 1; i < next_id; i++) if (flit_state[i] == STATE_QUEUED) queued_before++;
    lost_before = lost_count;
    progress($sformatf("rst_n low for %0d cycles with %0d flits queued", length, queued_before));

    // Offer writes at address edges -1 and 0 of the reset and a read at edge
    // 1. Both writes get OKAY, and the reset values replace them.
    ahb_submit(1'b1, REG_OBS_THRESHOLD, 32'h77, 1'b1, SKIP_NONE, RESP_OKAY, early_serial);
    step(1);
    rst_level = 1'b0;
    ahb_submit(1'b1, REG_IG_THRESHOLD, 32'd77, 1'b1, SKIP_NONE, RESP_OKAY, write_serial);
    ahb_submit(1'b0, REG_ID, 32'h0, 1'b1, SKIP_NONE, RESP_ERROR, read_serial);
    step(1);
    no_eject_from = rst_edge0 + 1;
    no_eject_to = rst_edge0 + length - 2;
    no_inject_from = rst_edge0 + 2;
    no_inject_to = rst_edge0 + length + 2;
    ig_low_from = rst_edge0 + 3;
    ig_low_to = rst_edge0 + length + 1;

    // access AHB-Lite during reset
    ahb_wait(read_serial);
    if (ahb_edge[early_serial] != rst_edge0 - 1 || ahb_edge[write_serial] != rst_edge0)
      fail("testbench missed address edges -1 and 0 of reset");
    if (ahb_edge[read_serial] != rst_edge0 + 1) fail("testbench missed address edge 1 of reset");
    if (ahb_rdata[read_serial] != 32'h5242_0100 + N_CLASSES)
      fail($sformatf("read refused at edge 1 of reset returned 0x%08h, not the ID", ahb_rdata[read_serial]));
    if (length >= 7) begin
      ahb_submit(1'b1, REG_IG_THRESHOLD, 32'd77, 1'b0, SKIP_NONE, RESP_ERROR, write_serial);
      ahb_wait(write_serial);
    end

    // write off the queued flits
    if (length > 4) at_cycle(rst_edge0 + 4);
    for (int i = 1; i < next_id; i++) if (flit_state[i] == STATE_QUEUED && eject_cycle[i] <= rst_edge0) retire(i, STATE_LOST);
    at_cycle(rst_edge0 + length - 1);
    rst_level = 1'b1;
    inhibit_level = 4'h0;
    place_flit(LCCW, KIND_EJECT, GCCW, -1, rst_edge0 + length, -1, 1'b1);

    // Write off again once the flits ejected just before edge 0 have left the pass
    // path, because a short reset releases before they are seen.
    at_cycle(rst_edge0 + 4);
    for (int i = 1; i < next_id; i++) if (flit_state[i] == STATE_QUEUED && eject_cycle[i] <= rst_edge0) retire(i, STATE_LOST);

    // access AHB-Lite in the first cycle after reset
    at_cycle(rst_edge0 + length);
    ahb_submit(1'b0, REG_IG_THRESHOLD, 32'h0, 1'b0, SKIP_NONE, RESP_OKAY, first_serial);
    ahb_wait(first_serial);
    if (rst_release != rst_edge0 + length) fail("testbench reset length is wrong");
    if (ahb_edge[first_serial] != rst_release + 1)
      fail($sformatf("first AHB-Lite address phase at edge %0d, reset ended at edge %0d", ahb_edge[first_serial], rst_release));
    if (ahb_rdata[first_serial] != 32'd100) fail($sformatf("IG_THRESHOLD after reset is %0d", ahb_rdata[first_serial]));
    wait_placements();
    probe = placed_id[LCCW];
    step(6);
    if (flit_state[probe] != STATE_QUEUED && flit_state[probe] != STATE_DELIVERED)
      fail($sformatf("flit in the first cycle after reset was not ejected (%0d deflections)", deflections[probe]));
    if (lost_count == lost_before) fail("no queued flit was lost, the test did not reach its case");
    progress($sformatf("reset over: %0d queued flits lost as specified", lost_count - lost_before));

    // check the reset values
    if (irq) fail("irq set after reset");
    expect_register(REG_CTRL, 32'h7, 32'h1, "CTRL after reset");
    expect_register(REG_OBS_THRESHOLD, 32'hFF, 32'd3, "OBS_THRESHOLD after reset");
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h0, "ERR_STATUS after reset");
    expect_register(REG_RTT_GLOBAL, 32'hFF, 32'd48, "RTT_GLOBAL after reset");
    expect_register(REG_RTT_LOCAL, 32'hFF, 32'd22, "RTT_LOCAL after reset");
    for (int p = 0; p < PORTS; p++)
      for (int e = EVENT_SWAPPED; e < EVENTS; e++)
        expect_register(counter_address(p, e), 32'hFFFF_FFFF, 32'h0, $sformatf("COUNT_%0d_%0d after reset", p, e));
  endtask

  // move registers off their reset values
  task automatic change_registers();
    int id;
    int sent;
    bit ok;
    ahb_write(REG_CTRL, 32'h5);
    ahb_write(REG_IG_THRESHOLD, 32'd60);
    ahb_write(REG_OBS_THRESHOLD, 32'd5);
    send(LCCW, KIND_EJECT, GCCW, -1, -1, find_vector(2, 1'b0, 0), 1'b0, id, sent);
    wait_ejected(id, 400, ok);
    step(40);
    if (!irq) fail("irq not set by an uncorrectable flit");
  endtask

  task automatic run_reset();
    int probes [2];
    int seen;

    bring_up(4, 1);
    strict_direction = 1'b1;

    // starve gcw behind through traffic
    set_traffic(GCW, TRAFFIC_PASS, -1, -1, 100);
    set_traffic(GCCW, TRAFFIC_MIX, -1, -1, 80);
    set_traffic(LCW, TRAFFIC_MIX, GCW, -1, 80);
    set_traffic(LCCW, TRAFFIC_MIX, GCCW, -1, 80);
    change_registers();
    wait_ig(GCW, 1'b1, 400, seen);
    if (seen < 0) fail("ig_req[0] did not rise before reset");
    step(20);
    reset_pulse(8, probes[0]);

    // wait for ig_req[0] again
    wait_ig(GCW, 1'b1, 300, seen);
    if (seen < 0) fail("ig_req[0] did not rise again after reset");
    else if (seen - rst_release < 100) fail($sformatf("ig_req[0] rose %0d cycles after reset", seen - rst_release));

    // reset for the shortest time
    change_registers();
    step(20);
    reset_pulse(4, probes[1]);
    drain(4000);
    foreach (probes[i]) if (flit_state[probes[i]] != STATE_DELIVERED) fail("flit from the first cycle after reset not delivered");
  endtask

  // observer run

  task automatic open_gap(int port, int at);
    gap_from[port] = at;
    gap_to[port] = at;
  endtask

  // watch a flit into a full queue against a competitor
  task automatic reservation_case(int watched, int dest, int competitor, int rtt, int threshold, bit disappear);
    int x;
    int sent;
    int pass_cycle;
    int ejected_at;
    string what;

    what = $sformatf("%s to %s against %s", port_name(watched), port_name(dest), port_name(competitor));
    send(watched, KIND_EJECT, dest, disappear ? 2 : 1, -1, -1, 1'b0, x, sent);
    wait_deflections(x, threshold + 1, rtt * (threshold + 3));
    if (flit_state[x] != STATE_RING || deflections[x] != threshold + 1) begin
      fail($sformatf("%s: watched flit not denied %0d times with a full queue", what, threshold + 1));
      return;
    end
    pass_cycle = last_pass[x];
    if (pass_cycle != sent + threshold * rtt) fail($sformatf("%s: passes not %0d cycles apart", what, rtt));

    // free one entry before the next pass
    if (disappear) remove_id[watched] = x;
    open_gap(dest, pass_cycle + 4);
    at_cycle(pass_cycle + rtt + 16);
    if (count_log(competitor, pass_cycle, pass_cycle + rtt - 2) != 0)
      fail($sformatf("%s: competitor granted while a reservation was held", what));
    if (disappear) begin
      if (count_log(competitor, pass_cycle + rtt - 1, pass_cycle + rtt + 12) == 0)
        fail($sformatf("%s: reservation not released after its flit disappeared", what));
      else progress($sformatf("%s: reservation released when its flit was taken elsewhere", what));
      remove_id[watched] = 0;
    end else begin
      ejected_at = eject_cycle[x];
      if (flit_state[x] == STATE_RING) fail($sformatf("%s: reserved flit not granted on the pass after the gap", what));
      else if (ejected_at != pass_cycle + rtt)
        fail($sformatf("%s: reserved flit ejected at cycle %0d, expected %0d", what, ejected_at, pass_cycle + rtt));
      else progress($sformatf("%s: reserved after %0d denials, transferred at cycle %0d", what, threshold, ejected_at));
    end
  endtask

  // Turn the observer off at each cycle of one round trip of a watched flit, then on again,
  // and reserve the next flit after one denial. The first flit is taken elsewhere before it
  // returns, so its header cannot resume the watch.
  task automatic restart_sweep(int watched, int dest, int competitor, int rtt);
    int w;
    int sent;
    int serial;

    for (int offset = 0; offset < rtt; offset++) begin
      send(watched, KIND_EJECT, dest, 1, -1, -1, 1'b0, w, sent);
      remove_id[watched] = w;

      // Offer each write a cycle ahead of the cycle that it aims at, because
      // a write lands one edge after its data phase ends.
      at_cycle(sent + 1 + offset);
      ahb_write(REG_OBS_THRESHOLD, 32'd0);
      at_cycle(sent + rtt + 1);
      ahb_submit(1'b1, REG_OBS_THRESHOLD, 32'd1, 1'b0, SKIP_NONE, RESP_OKAY, serial);
      step(1);
      remove_id[watched] = 0;
      ahb_wait(serial);
      step(1);
      progress($sformatf("observer on %s off and on again at offset %0d of a watch", port_name(watched), offset));
      reservation_case(watched, dest, competitor, rtt, 1, 1'b0);
    end
  endtask

  // tie both ports of the other ring into one queue; with after_reset, the
  // queue has had no grant since reset, so the first tie goes to the
  // lower-numbered port (gcw into a local queue, lcw into a global one)
  task automatic round_robin_case(int dest, int ties, bit after_reset);
    int first;
    int winner;
    int previous;
    int rivals [2];

    rivals[0] = dest < 2 ? LCW : GCW;
    rivals[1] = dest < 2 ? LCCW : GCCW;
    placed_ids[rivals[0]].delete();
    placed_ids[rivals[1]].delete();
    first = now() + 4;
    for (int i = 0; i < ties; i++) begin
      place_flit(rivals[0], KIND_EJECT, dest, -1, first + i, -1, 1'b0);
      place_flit(rivals[1], KIND_EJECT, dest, -1, first + i, -1, 1'b0);
    end
    wait_placements();
    step(8);
    previous = -1;
    for (int i = 0; i < ties; i++) begin
      winner = -1;
      if (eject_cycle[placed_ids[rivals[0]][i]] == first + i) winner = rivals[0];
      if (eject_cycle[placed_ids[rivals[1]][i]] == first + i) winner = winner < 0 ? rivals[1] : PORTS;
      if (winner < 0 || winner == PORTS)
        fail($sformatf("tie %0d into %s: %s", i, port_name(dest), winner < 0 ? "nobody granted" : "both granted"));
      else if (winner == previous) fail($sformatf("tie %0d into %s: %s won twice in a row", i, port_name(dest), port_name(winner)));
      else if (i == 0 && after_reset && winner != rivals[0])
        fail($sformatf("first tie into %s after reset: %s granted, not %s", port_name(dest), port_name(winner), port_name(rivals[0])));
      previous = winner;
    end
    progress($sformatf("%0d ties into %s alternated%s", ties, port_name(dest),
                       after_reset ? $sformatf(", the first after reset to %s", port_name(rivals[0])) : ""));
  endtask

  // fill one queue and start a competitor
  task automatic observer_setup(int dest, int competitor);
    set_traffic(dest, TRAFFIC_PASS, -1, -1, 100);
    set_traffic(competitor, TRAFFIC_EJECT, dest, -1, 100);
    take_deflected[competitor] = 1'b1;
    step(200);
    progress($sformatf("%s queue full, %s competing", port_name(dest), port_name(competitor)));
  endtask

  task automatic observer_finish(int competitor);
    drain(4000);
    take_deflected[competitor] = 1'b0;
  endtask

  task automatic run_observer();
    int x;
    int sent;
    int pass_cycle;
    int taken;
    int threshold;
    int rtt;

    bring_up(2, 0);
    strict_direction = 1'b1;
    eject_log_on = 1'b1;

    // alternate ties, each the first grant into its queue since reset
    round_robin_case(GCW, 6, 1'b1);
    round_robin_case(LCW, 6, 1'b1);
    round_robin_case(GCCW, 2, 1'b1);
    round_robin_case(LCCW, 2, 1'b1);
    drain(400);

    // Deny a watched flit below the threshold, then turn the observer off before the
    // pass that would reserve it. Without a reservation lccw takes every freed entry.
    observer_setup(GCW, LCCW);
    send(LCW, KIND_EJECT, GCW, 1, -1, -1, 1'b0, x, sent);
    taken = 0;
    for (int pass = 1; pass <= 6; pass++) begin
      wait_deflections(x, pass, 200);
      if (flit_state[x] != STATE_RING || deflections[x] != pass) begin
        fail($sformatf("unreserved lcw flit granted at pass %0d against lccw", pass));
        break;
      end
      pass_cycle = last_pass[x];
      open_gap(GCW, pass_cycle + 6);
      if (pass == 3) ahb_write(REG_OBS_THRESHOLD, 32'd0);
      at_cycle(pass_cycle + 22 - 1);
      if (count_log(LCCW, pass_cycle + 6, pass_cycle + 22 - 2) == 0)
        fail($sformatf("lccw did not take the entry freed after pass %0d of an unreserved flit", pass));
      else taken++;
    end
    progress($sformatf("below the threshold and with the observer off: flit deflected %0d times while lccw took %0d freed entries",
                       deflections[x], taken));
    remove_id[LCW] = x;
    step(3 * 22);
    remove_id[LCW] = 0;

    // watch on both local ports
    threshold = 3;
    ahb_write(REG_OBS_THRESHOLD, threshold);
    step(2 * 22);
    reservation_case(LCW, GCW, LCCW, 22, threshold, 1'b0);
    step(2 * 22);
    reservation_case(LCW, GCW, LCCW, 22, threshold, 1'b1);
    ahb_write(REG_OBS_THRESHOLD, 32'd1);
    restart_sweep(LCW, GCW, LCCW, 22);
    ahb_write(REG_OBS_THRESHOLD, threshold);
    observer_finish(LCCW);
    observer_setup(GCCW, LCW);
    reservation_case(LCCW, GCCW, LCW, 22, threshold, 1'b0);
    step(2 * 22);
    reservation_case(LCCW, GCCW, LCW, 22, threshold, 1'b1);
    observer_finish(LCW);

    // watch on both global ports
    threshold = 2;
    rtt = 40;
    ahb_write(REG_OBS_THRESHOLD, threshold);
    ahb_write(REG_RTT_GLOBAL, rtt);
    line_delay[GCW] = rtt - 3;
    line_delay[GCCW] = rtt - 3;
    observer_setup(LCCW, GCW);
    reservation_case(GCCW, LCCW, GCW, rtt, threshold, 1'b0);
    step(2 * rtt);
    reservation_case(GCCW, LCCW, GCW, rtt, threshold, 1'b1);
    observer_finish(GCW);
    observer_setup(LCW, GCCW);
    reservation_case(GCW, LCW, GCCW, rtt, threshold, 1'b0);
    step(2 * rtt);
    reservation_case(GCW, LCW, GCCW, rtt, threshold, 1'b1);
    observer_finish(GCCW);
    check_counters(10'h3FF);
  endtask

  // errors run

  // source port for a queue, as the tests pair them
  function automatic int partner(int dest);
    case (dest)
      GCW: return LCW;
      GCCW: return LCCW;
      LCW: return GCW;
      default: return GCCW;
    endcase
  endfunction

  // stream one admission sequence into an inhibited queue
  task automatic run_admission(inout int index, input int number, input int dest, output int admitted, output int expected);
    int first;
    int id;
    int source;
    int ids [$];
    bit want [$];

    source = partner(dest);
    inhibit_level[dest] = 1'b1;
    take_deflected[source] = 1'b1;
    step(10);
    first = now() + 2;
    want.delete();
    placed_ids[source].delete();
    while (admission[index] != 8'h00 && admission[index] != 8'hFF) begin
      place_flit(source, KIND_EJECT, dest, int'(admission[index][1:0]), first + want.size(), -1, 1'b0);
      want.push_back(admission[index][4]);
      index++;
    end
    index++;
    wait_placements();
    ids = placed_ids[source];
    step(10);
    expected = 0;
    admitted = 0;
    for (int i = 0; i < ids.size(); i++) begin
      id = ids[i];
      if (want[i]) expected++;
      if (flit_state[id] != STATE_TAKEN) admitted++;
      if (want[i] != (flit_state[id] != STATE_TAKEN))
        fail($sformatf("admission into %s, sequence %0d flit %0d class %0d: %s, model says %s", port_name(dest), number, i,
                       class_code(sent_flit[id]), flit_state[id] == STATE_TAKEN ? "deflected" : "admitted", want[i] ? "admit" : "deflect"));
    end
    -> admission_settled;
    inhibit_level[dest] = 1'b0;
    drain(1000, 1'b0);
    take_deflected[source] = 1'b0;
  endtask

  // stream every sequence into every queue
  task automatic run_admission_sequences();
    int index;
    int number;
    int admitted;
    int expected;
    string summary;
    for (int dest = 0; dest < PORTS; dest++) begin
      index = 0;
      number = 0;
      summary = "";
      while (admission[index] != 8'hFF && index < 512) begin
        run_admission(index, number, dest, admitted, expected);
        summary = {summary, $sformatf(" %0d/%0d", admitted, expected)};
        number++;
      end
      progress($sformatf("admission into %s, admitted/model:%s", port_name(dest), summary));
    end
  endtask

  // Check that irq takes its new level at edge D + 2 of the write that has
  // just ended at edge D, and not before. Sample on the falling edges, then
  // return just after a rising edge as the test steps do.
  task automatic expect_irq_after_write(logic level, string what);
    step(1);
    @(negedge clk);
    if (irq === level) fail($sformatf("irq at %b one edge after the write lands, %s", irq, what));
    @(negedge clk);
    if (irq !== level) fail($sformatf("irq not at %b two edges after the write lands, %s", level, what));
    @(posedge clk);
  endtask

  task automatic run_errors();
    int id;
    int sent;

    bring_up(7, 1);
    strict_direction = 1'b1;
    progress($sformatf("%0d error vectors from the model", error_vector_count));

    // check class accounting
    run_admission_sequences();

    // send every error vector through every queue
    ahb_write(REG_CTRL, 32'h5);
    if (irq) fail("irq set with ERR_STATUS clear");
    for (int v = 0; v < error_vector_count; v++) begin
      for (int target = 0; target < PORTS; target++) place_flit(partner(target), KIND_EJECT, target, -1, -1, v, 1'b0);
      step(2);
    end
    wait_placements();
    drain(1000);
    for (int p = 0; p < PORTS; p++) begin
      progress($sformatf("%s dequeued %0d corrected and %0d uncorrectable flits", port_name(p),
                         event_count[p][EVENT_CORRECTED], event_count[p][EVENT_UNCORRECTABLE]));
      if (event_count[p][EVENT_CORRECTED] < error_vector_count / 2 || event_count[p][EVENT_UNCORRECTABLE] < 8)
        fail($sformatf("too few error vectors went through the %s queue", port_name(p)));
    end

    // clear the sticky status
    expect_register(REG_ERR_STATUS, 32'hFF, 32'hFF, "ERR_STATUS after errors on every port");
    if (!irq) fail("irq low with uncorrectable status bits set");
    ahb_write(REG_ERR_STATUS, 32'h01);
    expect_register(REG_ERR_STATUS, 32'hFF, 32'hFE, "ERR_STATUS after clearing bit 0");
    if (!irq) fail("irq low with three uncorrectable status bits set");
    ahb_write(REG_ERR_STATUS, 32'h0E);
    expect_irq_after_write(1'b0, "clearing bits 3:0");
    expect_register(REG_ERR_STATUS, 32'hFF, 32'hF0, "ERR_STATUS with only corrected bits");
    ahb_write(REG_ERR_STATUS, 32'hF0);
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h00, "ERR_STATUS cleared");

    // gate irq with its enable
    ahb_write(REG_CTRL, 32'h1);
    send(LCW, KIND_EJECT, GCW, -1, -1, find_vector(2, 1'b0, 0), 1'b0, id, sent);
    drain(400);
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h01, "ERR_STATUS after one uncorrectable flit at gcw");
    if (irq) fail("irq high with interrupts disabled");
    ahb_write(REG_CTRL, 32'h5);
    expect_irq_after_write(1'b1, "setting the interrupt enable");
    ahb_write(REG_ERR_STATUS, 32'h01);
    expect_irq_after_write(1'b0, "clearing the status");

    // hit class bits, then recheck accounting
    for (int i = 0; i < 48; i++) place_flit(LCW, KIND_EJECT, GCW, 2, -1, find_vector(2, 1'b1, i % 3), 1'b0);
    for (int i = 0; i < 48; i++) place_flit(GCW, KIND_EJECT, LCW, 3, -1, find_vector(2, 1'b1, i % 3), 1'b0);
    wait_placements();
    drain(1000);
    run_admission_sequences();
    check_counters(10'h1FF);
  endtask

  // ahb run

  task automatic pass_flits(int port, int count);
    for (int i = 0; i < count; i++) place_flit(port, KIND_PASS, -1, -1, -1, -1, 1'b0);
    wait_placements();
    step(20);
  endtask

  // Replay the model's register sequence with one address phase in every
  // cycle but the wait states, and place through flits on gcw so that its
  // passed counter counts an event at each edge that the sequence marks.
  task automatic run_register_sequence(int count_delay);
    int serials [$];
    int lines [$];
    int serial;
    int length;
    int start;
    int kind;
    int reads;
    int events;
    logic [79:0] entry;

    length = 0;
    while (length < 1024 && register_sequence[length][77:76] != 2'd3) length++;
    if (length == 0) begin
      fail("no register sequence in tests/cases/register_sequence.hex");
      return;
    end

    // place the counted flits
    start = now() + count_delay + 8;
    events = 0;
    for (int i = 0; i < length; i++) begin
      if (register_sequence[i][78]) begin
        place_flit(GCW, KIND_PASS, -1, -1, start + i - count_delay, -1, 1'b0);
        events++;
      end
    end
    progress($sformatf("register sequence of %0d edges and %0d counted events from edge %0d", length, events, start));

    // offer the transfers back to back, none in a wait state
    at_cycle(start - 1);
    for (int i = 0; i < length; i++) begin
      entry = register_sequence[i];
      if (entry[79]) continue;
      kind = int'(entry[77:76]);
      ahb_submit(kind == 2, entry[75:64], entry[63:32], 1'b1, kind == 0 ? SKIP_IDLE : SKIP_NONE,
                 kind == 0 ? RESP_ANY : RESP_OKAY, serial);
      serials.push_back(serial);
      lines.push_back(i);
    end
    foreach (serials[i]) ahb_wait(serials[i]);

    // compare the edges and the reads with the model
    reads = 0;
    foreach (serials[index]) begin
      entry = register_sequence[lines[index]];
      if (ahb_edge[serials[index]] != start + lines[index]) begin
        fail($sformatf("register sequence line %0d at edge %0d, not %0d", lines[index], ahb_edge[serials[index]],
                       start + lines[index]));
        return;
      end
      if (entry[77:76] == 2'd1) begin
        reads++;
        if (ahb_rdata[serials[index]] != entry[31:0])
          fail($sformatf("register sequence line %0d: 0x%03h reads 0x%08h, the model 0x%08h",
                         lines[index], entry[75:64], ahb_rdata[serials[index]], entry[31:0]));
      end
    end
    wait_placements();
    progress($sformatf("register sequence: %0d reads compared with the model", reads));
  endtask

  // Offer transfers back to back and check the edge of each, which only a
  // read's wait state delays, then reads that HREADY holds off.
  task automatic back_to_back_case();
    localparam int STEPS = 12;
    logic [11:0] first_counter;
    logic [11:0] other_counter;
    bit write [STEPS];
    logic [11:0] address [STEPS];
    logic [31:0] value [STEPS];
    int offset [STEPS];
    int serials [STEPS];
    int serial;
    int last;

    first_counter = counter_address(LCW, EVENT_DEFLECTED);
    other_counter = counter_address(GCCW, EVENT_SWAPPED);
    ahb_write(other_counter, 32'h2222_0002);

    // write, read and clear in every order
    write = '{1, 0, 0, 0, 1, 0, 1, 0, 1, 0, 0, 1};
    address = '{first_counter, first_counter, first_counter, other_counter, other_counter, other_counter,
                REG_IG_THRESHOLD, REG_IG_THRESHOLD, REG_CTRL, first_counter, other_counter, REG_CTRL};
    value = '{32'h1111_0001, 32'h1111_0001, 32'h1111_0001, 32'h2222_0002, 32'h3333_0003, 32'h3333_0003,
              32'h0000_0777, 32'h0000_0777, 32'h3, 32'h0, 32'h0, 32'h1};
    offset = '{0, 1, 3, 5, 7, 8, 10, 11, 13, 14, 16, 18};
    for (int i = 0; i < STEPS; i++) begin
      ahb_submit(write[i], address[i], value[i], i > 0, SKIP_NONE, RESP_OKAY, serial);
      serials[i] = serial;
    end
    ahb_wait(serials[STEPS - 1]);
    for (int i = 0; i < STEPS; i++) begin
      if (ahb_edge[serials[i]] - ahb_edge[serials[0]] != offset[i])
        fail($sformatf("back-to-back transfer %0d at edge %0d after the first, not %0d", i,
                       ahb_edge[serials[i]] - ahb_edge[serials[0]], offset[i]));
      if (!write[i] && ahb_rdata[serials[i]] != value[i])
        fail($sformatf("back-to-back read %0d of 0x%03h returned 0x%08h, expected 0x%08h", i, address[i],
                       ahb_rdata[serials[i]], value[i]));
    end

    // hold a read and a write off with HREADY, each right after a write
    ahb_write(first_counter, 32'h4444_0004);
    ahb_submit_held(1'b0, first_counter, 32'h0, 1'b0, SKIP_NONE, RESP_OKAY, 3, serial);
    ahb_wait(serial);
    if (ahb_held[serial] != 3 || ahb_rdata[serial] != 32'h4444_0004)
      fail($sformatf("read held for %0d cycles returned 0x%08h, expected 3 and 0x44440004", ahb_held[serial], ahb_rdata[serial]));
    ahb_write(REG_IG_THRESHOLD, 32'd99);
    ahb_submit_held(1'b1, REG_IG_THRESHOLD, 32'd100, 1'b0, SKIP_NONE, RESP_OKAY, 2, last);
    ahb_submit(1'b0, REG_IG_THRESHOLD, 32'h0, 1'b1, SKIP_NONE, RESP_OKAY, serial);
    ahb_wait(serial);
    if (ahb_held[last] != 2 || ahb_edge[serial] != ahb_edge[last] + 1 || ahb_rdata[serial] != 32'd100)
      fail($sformatf("write held for %0d cycles, read at edge %0d after it returned %0d", ahb_held[last],
                     ahb_edge[serial] - ahb_edge[last], ahb_rdata[serial]));
    progress("back-to-back transfers, and transfers held off by HREADY, checked");
  endtask

  task automatic run_ahb();
    int serial;
    int last_serial;
    int serials [$];
    int first_edge;
    int increment_edge;
    int stream_start;
    int stream_length;
    int replace_edge;
    int expected;
    int id;
    int sent;
    logic [31:0] value;

    bring_up(0, 1);
    strict_direction = 1'b1;

    // read the reset values
    expect_register(REG_CTRL, 32'h7, 32'h1, "CTRL reset value");
    expect_register(REG_IG_THRESHOLD, 32'hFFFF, 32'd100, "IG_THRESHOLD reset value");
    expect_register(REG_OBS_THRESHOLD, 32'hFF, 32'd3, "OBS_THRESHOLD reset value");
    expect_register(REG_RTT_GLOBAL, 32'hFF, 32'd48, "RTT_GLOBAL reset value");
    expect_register(REG_RTT_LOCAL, 32'hFF, 32'd22, "RTT_LOCAL reset value");
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h0, "ERR_STATUS reset value");
    for (int p = 0; p < PORTS; p++)
      for (int e = 0; e < EVENTS; e++)
        expect_register(counter_address(p, e), 32'hFFFF_FFFF, 32'h0, "counter reset value");
    progress("reset values read");

    // write and read back
    foreach (serials[i]) serials.delete();
    for (int pattern = 0; pattern < 2; pattern++) begin
      value = pattern == 0 ? 32'hFFFF_FFFF : 32'h5A5A_A5A5;
      ahb_write(REG_IG_THRESHOLD, value);
      expect_register(REG_IG_THRESHOLD, 32'hFFFF, value, "IG_THRESHOLD");
      ahb_write(REG_OBS_THRESHOLD, value);
      expect_register(REG_OBS_THRESHOLD, 32'hFF, value, "OBS_THRESHOLD");
      ahb_write(REG_RTT_GLOBAL, value);
      expect_register(REG_RTT_GLOBAL, 32'hFF, value, "RTT_GLOBAL");
      ahb_write(REG_RTT_LOCAL, value);
      expect_register(REG_RTT_LOCAL, 32'hFF, value, "RTT_LOCAL");
      ahb_write(REG_CTRL, value & 32'hFFFF_FFFD);
      expect_register(REG_CTRL, 32'h7, value & 32'h5, "CTRL");
    end
    ahb_write(REG_CTRL, 32'h1);
    ahb_write(REG_IG_THRESHOLD, 32'd100);
    ahb_write(REG_OBS_THRESHOLD, 32'd3);
    ahb_write(REG_RTT_GLOBAL, 32'd48);
    ahb_write(REG_RTT_LOCAL, 32'd22);

    // write read-only registers
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_STRAPS, 32'hFFFF_FFFF);
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h5242_0100 + N_CLASSES, "ID after a write");
    expect_register(REG_STRAPS, 32'hF, {28'h0, strap_side, strap_ring_id}, "STRAPS after a write");

    // write and clear the counters
    for (int p = 0; p < PORTS; p++)
      for (int e = 0; e < EVENTS; e++) ahb_write(counter_address(p, e), 32'h1000_0000 * p + 32'h0101_0101 * e + 32'h11);
    for (int p = 0; p < PORTS; p++)
      for (int e = 0; e < EVENTS; e++)
        expect_register(counter_address(p, e), 32'hFFFF_FFFF, 32'h1000_0000 * p + 32'h0101_0101 * e + 32'h11, "counter write");
    ahb_write(REG_CTRL, 32'h3);
    expect_register(REG_CTRL, 32'h7, 32'h1, "CTRL clear bit reads 0");
    for (int p = 0; p < PORTS; p++)
      for (int e = 0; e < EVENTS; e++) expect_register(counter_address(p, e), 32'hFFFF_FFFF, 32'h0, "counter after clear");
    progress("read-write, read-only and counter clear checked");

    // access unmapped addresses
    foreach (serials[i]) serials.delete();
    for (int i = 0; i < 8; i++) begin
      logic [11:0] address;
      case (i)
        0: address = 12'h020;
        1: address = 12'h0FC;
        2: address = 12'h128;
        3: address = 12'h13C;
        4: address = 12'h1E8;
        5: address = 12'h200;
        6: address = 12'h7FC;
        default: address = 12'hFFC;
      endcase
      ahb_write(address, 32'hFFFF_FFFF);
      expect_register(address, 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    expect_register(REG_CTRL, 32'h7, 32'h1, "CTRL after unmapped writes");
    expect_register(REG_IG_THRESHOLD, 32'hFFFF, 32'd100, "IG_THRESHOLD after unmapped writes");
    expect_register(REG_OBS_THRESHOLD, 32'hFF, 32'd3, "OBS_THRESHOLD after unmapped writes");
    expect_register(REG_RTT_GLOBAL, 32'hFF, 32'd48, "RTT_GLOBAL after unmapped writes");
    expect_register(REG_RTT_LOCAL, 32'hFF, 32'd22, "RTT_LOCAL after unmapped writes");
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h0, "ERR_STATUS after unmapped writes");
    for (int p = 0; p < PORTS; p++)
      for (int e = 0; e < EVENTS; e++) expect_register(counter_address(p, e), 32'hFFFF_FFFF, 32'h0, "counter after unmapped writes");

    // vary address bits 1:0 and hsize
    ahb_size = 3'b000;
    expect_register(12'h003, 32'hFFFF_FFFF, 32'h5242_0100 + N_CLASSES, "ID at byte address 3");
    ahb_write(12'h00E, 32'h0000_1234);
    ahb_size = 3'b001;
    expect_register(REG_IG_THRESHOLD, 32'hFFFF, 32'h1234, "IG_THRESHOLD written at byte address 0x00E");
    ahb_write(counter_address(LCCW, EVENT_INHIBITED) + 12'h2, 32'hCAFE_F00D);
    ahb_size = 3'b010;
    expect_register(counter_address(LCCW, EVENT_INHIBITED), 32'hFFFF_FFFF, 32'hCAFE_F00D, "counter written by a halfword transfer");
    ahb_write(counter_address(LCCW, EVENT_INHIBITED), 32'h0);

    // offer transfers that must be skipped
    for (int skip = SKIP_NO_HSEL; skip <= SKIP_NO_HREADY; skip++) begin
      ahb_submit(1'b1, REG_IG_THRESHOLD, 32'h0000_0BAD, 1'b0, skip, RESP_ANY, serial);
      ahb_wait(serial);
      step(2);
      expect_register(REG_IG_THRESHOLD, 32'hFFFF, 32'h1234, $sformatf("IG_THRESHOLD after an untaken write (%0d)", skip));
    end

    // write and read back to back
    ahb_submit(1'b1, REG_IG_THRESHOLD, 32'd100, 1'b0, SKIP_NONE, RESP_OKAY, serial);
    ahb_submit(1'b0, REG_IG_THRESHOLD, 32'h0, 1'b1, SKIP_NONE, RESP_OKAY, serial);
    ahb_wait(serial);
    if (ahb_rdata[serial][15:0] != 16'd100) fail($sformatf("read right after a write returned %0d", ahb_rdata[serial][15:0]));
    back_to_back_case();
    progress("unmapped, byte-address, untaken and back-to-back transfers checked");

    // write ones to a clear status
    ahb_write(REG_ERR_STATUS, 32'hFF);
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h0, "ERR_STATUS after writing ones");

    // set a status bit with a corrected flit
    send(LCW, KIND_EJECT, GCW, -1, -1, find_vector(1, 1'b0, 0), 1'b0, id, sent);
    drain(200);
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h10, "ERR_STATUS after a corrected flit at gcw");
    ahb_write(REG_ERR_STATUS, 32'h0F);
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h10, "ERR_STATUS after writing ones to other bits");
    ahb_write(REG_ERR_STATUS, 32'h10);
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h00, "ERR_STATUS after write-one-to-clear");

    // count with and without the enable
    ahb_write(REG_CTRL, 32'h3);
    for (int p = 0; p < PORTS; p++) for (int e = 0; e < EVENTS; e++) event_count[p][e] = 0;
    pass_flits(GCCW, 20);
    expect_register(counter_address(GCCW, EVENT_PASSED), 32'hFFFF_FFFF, 32'd20, "gccw passed count");
    ahb_write(REG_CTRL, 32'h0);
    pass_flits(GCCW, 10);
    expect_register(counter_address(GCCW, EVENT_PASSED), 32'hFFFF_FFFF, 32'd20, "gccw passed count while disabled");
    ahb_write(REG_CTRL, 32'h1);

    // wrap a counter
    ahb_write(counter_address(LCW, EVENT_PASSED), 32'hFFFF_FFF8);
    pass_flits(LCW, 16);
    expect_register(counter_address(LCW, EVENT_PASSED), 32'hFFFF_FFFF, 32'd8, "lcw passed count across the wrap");

    // Find the count delay from back-to-back reads, which sample every other
    // edge, so read once from an even and once from an odd edge.
    increment_edge = -1;
    for (int offset = 0; offset < 2; offset++) begin
      int found;
      ahb_write(counter_address(GCW, EVENT_PASSED), 32'h0);
      step(4);
      first_edge = now() + 4 + offset;
      place_flit(GCW, KIND_PASS, -1, -1, first_edge, -1, 1'b0);
      foreach (serials[i]) serials.delete();
      for (int i = 0; i < 16; i++) begin
        ahb_submit(1'b0, counter_address(GCW, EVENT_PASSED), 32'h0, i > 0, SKIP_NONE, RESP_OKAY, serial);
        serials.push_back(serial);
      end
      ahb_wait(serials[15]);
      for (int i = 1; i < 16; i++)
        if (ahb_edge[serials[i]] != ahb_edge[serials[i - 1]] + 2) fail("back-to-back reads not two edges apart");
      found = -1;
      for (int i = 0; i < 16; i++) if (found < 0 && ahb_rdata[serials[i]] == 32'd1) found = ahb_edge[serials[i]];
      if (found < 0) fail("gcw passed counter did not count one flit");
      else if (increment_edge < 0 || found - placed_cycle[GCW] < increment_edge) increment_edge = found - placed_cycle[GCW];
      wait_placements();
    end
    if (increment_edge < 0) increment_edge = 3;
    progress($sformatf("passed counter shows a flit %0d cycles after its input cycle", increment_edge));

    // write a counter while it counts
    stream_length = 40;
    stream_start = now() + 6;
    for (int i = 0; i < stream_length; i++) place_flit(GCW, KIND_PASS, -1, -1, stream_start + i, -1, 1'b0);
    at_cycle(stream_start + increment_edge + 18);
    ahb_submit(1'b1, counter_address(GCW, EVENT_PASSED), 32'h0000_1000, 1'b0, SKIP_NONE, RESP_OKAY, serial);
    ahb_wait(serial);
    replace_edge = ahb_edge[serial] + 1;
    wait_placements();
    step(30);
    expected = 32'h1000;
    for (int i = 0; i < stream_length; i++) if (stream_start + i + increment_edge > replace_edge) expected++;
    expect_register(counter_address(GCW, EVENT_PASSED), 32'hFFFF_FFFF, expected, "counter written while counting");
    progress("counting, enable, wrap and write-while-counting checked");

    // replay the model's sequence with one status bit set
    send(LCW, KIND_EJECT, GCW, -1, -1, find_vector(1, 1'b0, 0), 1'b0, id, sent);
    drain(200);
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h10, "ERR_STATUS before the register sequence");
    run_register_sequence(increment_edge);

    // reset with every register changed and the rings idle
    send(LCCW, KIND_EJECT, GCCW, -1, -1, find_vector(1, 1'b0, 0), 1'b0, id, sent);
    drain(200);
    ahb_write(REG_CTRL, 32'h4);
    ahb_write(REG_IG_THRESHOLD, 32'hBEEF);
    ahb_write(REG_OBS_THRESHOLD, 32'h5A);
    ahb_write(REG_RTT_GLOBAL, 32'hC3);
    ahb_write(REG_RTT_LOCAL, 32'h3C);
    for (int p = 0; p < PORTS; p++)
      for (int e = 0; e < EVENTS; e++) ahb_write(counter_address(p, e), 32'h8000_0001 + 32'h100 * (p * EVENTS + e));
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h20, "ERR_STATUS before reset");
    rst_level = 1'b0;
    step(1);
    ig_low_from = rst_edge0 + 3;
    ig_low_to = rst_edge0 + 4 + 1;

    // Read at edge 1 of reset, and hold the next read through the first ERROR
    // cycle. Each returns the register as after its address edge.
    at_cycle(rst_edge0);
    ahb_submit(1'b0, REG_RTT_LOCAL, 32'h0, 1'b0, SKIP_NONE, RESP_ERROR, serial);
    ahb_submit(1'b0, REG_RTT_GLOBAL, 32'h0, 1'b1, SKIP_NONE, RESP_ERROR, last_serial);
    at_cycle(rst_edge0 + 3);
    rst_level = 1'b1;
    ahb_wait(last_serial);
    if (ahb_edge[serial] != rst_edge0 + 1 || ahb_edge[last_serial] != rst_edge0 + 3)
      fail($sformatf("refused reads at edges %0d and %0d of reset, not 1 and 3", ahb_edge[serial] - rst_edge0,
                     ahb_edge[last_serial] - rst_edge0));
    if (ahb_rdata[serial] != 32'h3C || ahb_rdata[last_serial] != 32'd48)
      fail($sformatf("refused reads of RTT_LOCAL and RTT_GLOBAL returned %0d and %0d, not 60 and 48", ahb_rdata[serial],
                     ahb_rdata[last_serial]));
    step(2);
    expect_register(REG_ID, 32'hFFFF_FFFF, 32'h5242_0100 + N_CLASSES, "ID after reset");
    expect_register(REG_STRAPS, 32'hF, {28'h0, strap_side, strap_ring_id}, "STRAPS after reset");
    expect_register(REG_CTRL, 32'h7, 32'h1, "CTRL after reset");
    expect_register(REG_IG_THRESHOLD, 32'hFFFF, 32'd100, "IG_THRESHOLD after reset");
    expect_register(REG_OBS_THRESHOLD, 32'hFF, 32'd3, "OBS_THRESHOLD after reset");
    expect_register(REG_RTT_GLOBAL, 32'hFF, 32'd48, "RTT_GLOBAL after reset");
    expect_register(REG_RTT_LOCAL, 32'hFF, 32'd22, "RTT_LOCAL after reset");
    expect_register(REG_ERR_STATUS, 32'hFF, 32'h0, "ERR_STATUS after reset");
    for (int p = 0; p < PORTS; p++)
      for (int e = 0; e < EVENTS; e++)
        expect_register(counter_address(p, e), 32'hFFFF_FFFF, 32'h0, $sformatf("COUNT_%0d_%0d after reset", p, e));
    progress("every register back at its reset value after rst_n");

    // read counting counters in reset
    for (int p = 0; p < PORTS; p++) begin
      reset_count_case(p, 2);
      reset_count_case(p, 3);
    end
    progress("no event counted in reset, at either edge that the last events reach the counters");
  endtask

  // The last events before reset reach the counters at edges 2 and 3, which
  // must drop them. A counter read refused at edge 2 or 3 of reset returns the
  // counter after that edge in the second ERROR cycle, so it must read 0.
  task automatic reset_count_case(int port, int read_edge);
    int id;
    int sent;
    int serial;
    logic [31:0] first;
    logic [31:0] data;

    // hold a head behind ig_inhibit
    inhibit_level[port] = 1'b1;
    send((port + 2) % PORTS, KIND_EJECT, port, -1, -1, -1, 1'b0, id, sent);
    step(30);
    ahb_read(counter_address(port, EVENT_INHIBITED), first);
    ahb_read(counter_address(port, EVENT_INHIBITED), data);
    if (data == first) fail($sformatf("%s head not held behind ig_inhibit", port_name(port)));

    // pulse rst_n for 4 cycles
    rst_level = 1'b0;
    step(1);
    ig_low_from = rst_edge0 + 3;
    ig_low_to = rst_edge0 + 4 + 1;
    at_cycle(rst_edge0 + read_edge - 1);
    ahb_submit(1'b0, counter_address(port, EVENT_INHIBITED), 32'h0, 1'b0, SKIP_NONE, RESP_ERROR, serial);
    at_cycle(rst_edge0 + 3);
    rst_level = 1'b1;
    ahb_wait(serial);

    // check the refused read
    if (ahb_edge[serial] != rst_edge0 + read_edge)
      fail($sformatf("testbench missed address edge %0d of reset", read_edge));
    else if (ahb_rdata[serial] != 32'h0)
      fail($sformatf("COUNT_%0d_%0d read at edge %0d of reset shows 0x%08h, counted in reset",
                     port, EVENT_INHIBITED, read_edge, ahb_rdata[serial]));

    // write off the lost head
    at_cycle(rst_edge0 + 6);
    inhibit_level[port] = 1'b0;
    retire(id, STATE_LOST);
    expect_register(counter_address(port, EVENT_INHIBITED), 32'hFFFF_FFFF, 32'h0,
                    $sformatf("COUNT_%0d_%0d after a reset with its head held", port, EVENT_INHIBITED));
    progress($sformatf("%s inhibited counter at %0d before reset, read at edge %0d of reset: 0x%08h",
                       port_name(port), data, read_edge, ahb_rdata[serial]));
  endtask

  // por run

  // Hold a gcw head behind ig_inhibit with every gcw slot full, then pulse por_n. Only
  // the slots that por_n empties are free, and each of them counts as an inhibited cycle.
  task automatic por_inhibit_case();
    int id;
    int sent;
    int length;
    int initial_count;
    int counted;
    logic [31:0] data;

    length = 5;
    inhibit_level[GCW] = 1'b1;
    send(LCW, KIND_EJECT, GCW, -1, -1, -1, 1'b0, id, sent);
    set_traffic(GCW, TRAFFIC_PASS, -1, -1, 100);
    step(40);
    ahb_read(counter_address(GCW, EVENT_INHIBITED), data);
    initial_count = int'(data);
    step(10);
    ahb_read(counter_address(GCW, EVENT_INHIBITED), data);
    if (int'(data) != initial_count) fail($sformatf("gcw counted %0d inhibited cycles with every slot full", int'(data) - initial_count));

    // clear the pass path for length edges
    por_level = 1'b0;
    step(1);
    drop_from = por_edge0 - 2;
    drop_to = por_edge0 + length - 1;
    at_cycle(por_edge0 + length - 1);
    por_level = 1'b1;
    step(20);
    ahb_read(counter_address(GCW, EVENT_INHIBITED), data);
    counted = int'(data) - initial_count;
    progress($sformatf("por_n low for %0d edges with a gcw head held: %0d inhibited cycles counted", length, counted));
    if (counted != length + 1)
      fail($sformatf("gcw counted %0d inhibited cycles for the %0d slots that por_n emptied", counted, length + 1));
    drain(400);
  endtask

  task automatic run_por();
    bring_up(3, 1);
    strict_direction = 1'b1;

    // clear random through flits with por_n alone
    set_traffic(GCW, TRAFFIC_RANDOM_PASS, -1, -1, 70);
    set_traffic(GCCW, TRAFFIC_RANDOM_PASS, -1, -1, 70);
    set_traffic(LCW, TRAFFIC_RANDOM_PASS, -1, -1, 70);
    set_traffic(LCCW, TRAFFIC_RANDOM_PASS, -1, -1, 70);
    step(100);
    por_level = 1'b0;
    step(1);
    drop_from = por_edge0 - 4;
    drop_to = por_edge0 + 8;
    empty_from = por_edge0 + 2;
    empty_to = por_edge0 + 6 + 4;
    at_cycle(por_edge0 + 2);
    stop_traffic();
    at_cycle(por_edge0 + 5);
    por_level = 1'b1;
    at_cycle(por_edge0 + 30);
    progress("por_n alone emptied the outputs");

    // run normal traffic
    set_traffic(GCW, TRAFFIC_MIX, -1, -1, 60);
    set_traffic(GCCW, TRAFFIC_MIX, -1, -1, 60);
    set_traffic(LCW, TRAFFIC_MIX, -1, -1, 60);
    set_traffic(LCCW, TRAFFIC_MIX, -1, -1, 60);
    step(400);
    drain(2000);

    // power up from random flits
    checking = 1'b0;
    set_traffic(GCW, TRAFFIC_RANDOM, -1, -1, 70);
    set_traffic(GCCW, TRAFFIC_RANDOM, -1, -1, 70);
    set_traffic(LCW, TRAFFIC_RANDOM, -1, -1, 70);
    set_traffic(LCCW, TRAFFIC_RANDOM, -1, -1, 70);
    step(300);
    por_level = 1'b0;
    rst_level = 1'b0;
    step(1);
    ig_low_from = por_edge0 + 3;
    ig_low_to = por_edge0 + 8 + 1;
    empty_from = por_edge0 + 2;
    empty_to = por_edge0 + 8 + 60;
    at_cycle(por_edge0 + 2);
    stop_traffic();
    at_cycle(por_edge0 + 3);
    checking = 1'b1;
    at_cycle(por_edge0 + 7);
    por_level = 1'b1;
    rst_level = 1'b1;
    at_cycle(empty_to + 1);
    progress("power-up clear left every output empty");

    // run normal traffic again
    set_traffic(GCW, TRAFFIC_MIX, -1, -1, 60);
    set_traffic(GCCW, TRAFFIC_MIX, -1, -1, 60);
    set_traffic(LCW, TRAFFIC_MIX, -1, -1, 60);
    set_traffic(LCCW, TRAFFIC_MIX, -1, -1, 60);
    step(400);
    drain(2000);

    // count the slots that por_n empties
    por_inhibit_case();
  endtask

  // guarantee run

  task automatic coordinator_gap(input int port, output int gap_cycle);
    gap_cycle = now() + 6;
    inhibit_level = 4'hF & ~(4'b1 << port);
    open_gap(port, gap_cycle);
    at_cycle(gap_cycle + 12);
    inhibit_level = 4'h0;
  endtask

  // starve one port behind through traffic until ig_req rises, then answer as the coordinator
  task automatic starve_case(input int port, input int threshold, output int gap_cycle);
    int first;
    int rise;

    set_traffic(port, TRAFFIC_PASS, -1, -1, 100);
    step(60);
    first = now() + 2;
    for (int i = 0; i < 8; i++) place_flit(partner(port), KIND_EJECT, port, -1, first + i, -1, 1'b0);
    wait_placements();
    wait_ig(port, 1'b1, threshold + 200, rise);
    if (rise < 0) fail($sformatf("ig_req[%0d] never rose", port));
    else begin
      progress($sformatf("ig_req[%0d] rose %0d cycles after the first transfer", port, rise - first));
      if (rise - first < threshold || rise - first > threshold + 16)
        fail($sformatf("ig_req[%0d] rose %0d cycles after the first transfer, IG_THRESHOLD is %0d", port, rise - first, threshold));
    end

    // answer as the coordinator
    coordinator_gap(port, gap_cycle);
    if (last_inject_cycle[port] != gap_cycle + 3 || !last_inject_empty[port])
      fail($sformatf("%s did not inject into the free slot", port_name(port)));
    if (ig_fall_cycle[port] < gap_cycle || ig_fall_cycle[port] > gap_cycle + 6)
      fail($sformatf("ig_req[%0d] fell at cycle %0d, injection at %0d", port, ig_fall_cycle[port], gap_cycle + 3));
    progress($sformatf("injected at cycle %0d, ig_req[%0d] low at %0d", gap_cycle + 3, port, ig_fall_cycle[port]));
  endtask

  // Raise IG_THRESHOLD far above the count while ig_req is high. The request holds
  // until the head is injected outside a swap, not until the new threshold is reached.
  task automatic raised_threshold_case(int port);
    int threshold;
    int raised;
    int first;
    int id;
    int rise;
    int serial;
    int write_edge;
    int gap_cycle;
    bit held;

    threshold = 10;
    raised = 1000;
    ahb_write(REG_IG_THRESHOLD, threshold);
    set_traffic(port, TRAFFIC_PASS, -1, -1, 100);
    step(4);

    // hold one head behind through traffic
    ig_rise_cycle[port] = -1;
    ig_fall_cycle[port] = -1;
    first = now() + 2;
    place_flit(partner(port), KIND_EJECT, port, -1, first, -1, 1'b0);
    wait_placements();
    id = placed_id[partner(port)];
    wait_ig(port, 1'b1, threshold + 40, rise);
    step(1);
    if (ig_rise_cycle[port] < 0) begin
      fail($sformatf("ig_req[%0d] never rose with IG_THRESHOLD %0d", port, threshold));
      return;
    end

    // The head reaches P_HEAD at edge first + 9 and the count reaches the threshold
    // that many cycles later. The pin follows the port one edge after that.
    if (ig_rise_cycle[port] != first + 10 + threshold)
      fail($sformatf("ig_req[%0d] rose at cycle %0d, expected %0d for a transfer at %0d and IG_THRESHOLD %0d", port,
                     ig_rise_cycle[port], first + 10 + threshold, first, threshold));
    progress($sformatf("ig_req[%0d] rose %0d cycles after the transfer, IG_THRESHOLD %0d", port, ig_rise_cycle[port] - first,
                       threshold));

    // raise the threshold while the head still waits
    ahb_submit(1'b1, REG_IG_THRESHOLD, raised, 1'b0, SKIP_NONE, RESP_OKAY, serial);
    ahb_wait(serial);
    write_edge = ahb_edge[serial] + 1;
    at_cycle(write_edge + 64);
    if (flit_state[id] != STATE_QUEUED) fail($sformatf("%s injected its head with every slot full", port_name(port)));
    held = ig_fall_cycle[port] < 0 && ig_req[port];
    if (!held) begin
      fail($sformatf("ig_req[%0d] fell at cycle %0d after IG_THRESHOLD %0d was written at edge %0d, with the head still waiting",
                     port, ig_fall_cycle[port], raised, write_edge));
    end else begin
      progress($sformatf("IG_THRESHOLD %0d written at edge %0d: ig_req[%0d] still high %0d cycles later", raised, write_edge,
                         port, now() - write_edge));
    end

    // answer as the coordinator, which clears the count
    coordinator_gap(port, gap_cycle);
    if (last_inject_cycle[port] != gap_cycle + 3 || !last_inject_empty[port] || flit_state[id] != STATE_DELIVERED)
      fail($sformatf("%s did not inject its head into the free slot", port_name(port)));
    else if (held && ig_fall_cycle[port] != gap_cycle + 4)
      fail($sformatf("ig_req[%0d] fell at cycle %0d, injection at %0d", port, ig_fall_cycle[port], gap_cycle + 3));
    else if (held) progress($sformatf("injected at cycle %0d, ig_req[%0d] low at %0d", gap_cycle + 3, port, ig_fall_cycle[port]));
    drain(200);
    ahb_write(REG_IG_THRESHOLD, 32'd100);
  endtask

  // count every port up to the top of its 16-bit range, where the count stops
  task automatic saturation_case();
    int first;
    int limit;
    int rise [PORTS];

    limit = 65535;
    ahb_write(REG_IG_THRESHOLD, limit);
    inhibit_level = 4'hF;
    first = now() + 2;
    for (int p = 0; p < PORTS; p++) place_flit(partner(p), KIND_EJECT, p, -1, first, -1, 1'b0);
    wait_placements();
    progress($sformatf("one flit in every queue, all inhibited, IG_THRESHOLD %0d", limit));
    for (int p = 0; p < PORTS; p++) rise[p] = -1;
    while (now() < first + limit + 40 && (rise[0] < 0 || rise[1] < 0 || rise[2] < 0 || rise[3] < 0)) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++) if (rise[p] < 0 && ig_req[p]) rise[p] = cycle;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (rise[p] < 0) fail($sformatf("ig_req[%0d] never rose with IG_THRESHOLD %0d", p, limit));
      else if (rise[p] - first < limit || rise[p] - first > limit + 16)
        fail($sformatf("ig_req[%0d] rose %0d cycles after the transfer, IG_THRESHOLD is %0d", p, rise[p] - first, limit));
    end
    step(300);
    if (ig_req != 4'hF) fail($sformatf("ig_req %b fell while the counts were stopped at their top", ig_req));
    progress($sformatf("ig_req rose %0d %0d %0d %0d cycles after the transfers and stayed high", rise[0] - first,
                       rise[1] - first, rise[2] - first, rise[3] - first));
    drain(200);
    if (ig_req != 4'h0) fail("ig_req not cleared by the injections");
    ahb_write(REG_IG_THRESHOLD, 32'd100);
  endtask

  // An IG_THRESHOLD of 0 counts from the first cycle with a head held, and an empty head buffer counts nothing.
  task automatic zero_threshold_case(int port);
    int id;
    int sent;
    int rise;
    int seen;

    ahb_write(REG_IG_THRESHOLD, 32'd0);
    step(40);
    if (ig_req != 4'b0) fail($sformatf("ig_req %b high with every head buffer empty and IG_THRESHOLD 0", ig_req));

    // hold one head behind ig_inhibit
    inhibit_level[port] = 1'b1;
    send(partner(port), KIND_EJECT, port, -1, -1, -1, 1'b0, id, sent);
    wait_ig(port, 1'b1, 30, rise);
    if (rise < 0) fail($sformatf("ig_req[%0d] did not rise with a head held and IG_THRESHOLD 0", port));
    else progress($sformatf("IG_THRESHOLD 0: ig_req[%0d] rose %0d cycles after the transfer", port, rise - sent));

    // release it and stay idle
    inhibit_level[port] = 1'b0;
    wait_ig(port, 1'b0, 20, seen);
    if (seen < 0) fail($sformatf("ig_req[%0d] did not fall after the injection", port));
    step(40);
    if (ig_req != 4'b0) fail($sformatf("ig_req %b high after the injection with IG_THRESHOLD 0", ig_req));
    ahb_write(REG_IG_THRESHOLD, 32'd100);
  endtask

  task automatic run_guarantee();
    int id;
    int sent;
    int first;
    int rise;
    int gap_cycle;
    int seen;
    int refill;
    int swap_cycle;
    int inhibited_gaps;
    int swaps_before [PORTS];
    int swap_serials [PORTS];
    int inhibited_before;
    int threshold;
    logic [31:0] data;

    bring_up(6, 0);
    ahb_write(REG_CTRL, 32'h1);

    // starve gcw with the reset threshold
    starve_case(GCW, 100, gap_cycle);

    // inhibit gcw at its free slots
    ahb_read(counter_address(GCW, EVENT_INHIBITED), data);
    inhibited_before = int'(data);
    inhibit_level[GCW] = 1'b1;
    step(12);
    inhibited_gaps = 0;
    for (int i = 0; i < 5; i++) begin
      open_gap(GCW, now() + 2);
      step(12);
      if (last_inject_cycle[GCW] > gap_cycle + 3) fail("gcw injected while inhibited");
      inhibited_gaps++;
    end
    inhibit_level[GCW] = 1'b0;
    step(10);
    ahb_read(counter_address(GCW, EVENT_INHIBITED), data);
    if (int'(data) - inhibited_before != inhibited_gaps)
      fail($sformatf("inhibited-cycles counter rose by %0d for %0d free slots", int'(data) - inhibited_before, inhibited_gaps));

    // Fill gcw and then lcw, one after the other so that no swap happens.
    take_deflected[LCW] = 1'b1;
    take_deflected[GCW] = 1'b1;
    inhibit_level = 4'b0101;
    set_traffic(LCW, TRAFFIC_EJECT, GCW, -1, 100);
    step(80);
    set_traffic(LCW, TRAFFIC_NONE, -1, -1, 0);
    step(30);
    set_traffic(GCW, TRAFFIC_EJECT, LCW, -1, 100);
    step(80);
    set_traffic(GCW, TRAFFIC_PASS, -1, -1, 100);
    step(30);
    inhibit_level[GCW] = 1'b0;
    step(20);
    progress("gcw and lcw queues full");

    // clear the count by a normal injection
    threshold = 80;
    ahb_write(REG_IG_THRESHOLD, threshold);
    ahb_read(counter_address(GCCW, EVENT_SWAPPED), data);
    swaps_before[GCCW] = int'(data);
    ahb_read(counter_address(LCCW, EVENT_SWAPPED), data);
    swaps_before[LCCW] = int'(data);
    coordinator_gap(GCW, gap_cycle);
    inhibit_level = 4'b0100;
    if (last_inject_cycle[GCW] != gap_cycle + 3) fail("gcw did not inject into the free slot");
    wait_ig(GCW, 1'b0, 20, seen);
    if (seen < 0) fail("ig_req[0] did not fall after the injection");
    refill = 0;
    for (int attempt = 0; attempt < 6 && refill == 0; attempt++) begin
      send(LCW, KIND_EJECT, GCW, -1, -1, -1, 1'b0, id, sent);
      step(8);
      if (flit_state[id] == STATE_QUEUED || flit_state[id] == STATE_DELIVERED) refill = 1;
    end
    if (refill == 0) fail("freed gcw entry was never refilled");

    // Swap three times within IG_THRESHOLD. Read the counters of the swapping
    // ports back to back to leave time for the swaps.
    ahb_submit(1'b0, counter_address(GCW, EVENT_SWAPPED), 32'h0, 1'b0, SKIP_NONE, RESP_OKAY, swap_serials[GCW]);
    ahb_submit(1'b0, counter_address(LCW, EVENT_SWAPPED), 32'h0, 1'b1, SKIP_NONE, RESP_OKAY, swap_serials[LCW]);
    ahb_wait(swap_serials[LCW]);
    swaps_before[GCW] = int'(ahb_rdata[swap_serials[GCW]]);
    swaps_before[LCW] = int'(ahb_rdata[swap_serials[LCW]]);
    first = now() + 4;
    if (first + 40 > gap_cycle + 3 + threshold - 10) fail("testbench too slow to swap within IG_THRESHOLD");
    for (int s = 0; s < 3; s++) begin
      swap_cycle = first + 20 * s;
      place_flit(LCW, KIND_EJECT, GCW, -1, swap_cycle, -1, 1'b0);
      place_flit(GCW, KIND_EJECT, LCW, -1, swap_cycle, -1, 1'b1);
      wait_placements();
      step(6);
      if (flit_state[placed_id[LCW]] != STATE_QUEUED || flit_state[placed_id[GCW]] != STATE_QUEUED)
        fail($sformatf("swap %0d did not happen", s));
      else if (last_inject_cycle[GCW] != swap_cycle + 3 || last_inject_cycle[LCW] != swap_cycle + 3)
        fail($sformatf("swap %0d: heads not injected into the slots of the swapped flits", s));
    end
    wait_ig(GCW, 1'b1, 200, rise);
    if (rise < 0) fail("ig_req[0] never rose with only swaps");
    else begin
      progress($sformatf("ig_req[0] rose %0d cycles after the last normal injection, three swaps between", rise - (gap_cycle + 3)));
      if (rise - (gap_cycle + 3) < threshold || rise - (gap_cycle + 3) > threshold + 6)
        fail($sformatf("ig_req[0] rose %0d cycles after a normal injection, IG_THRESHOLD is %0d", rise - (gap_cycle + 3), threshold));
    end
    for (int p = 0; p < PORTS; p++) begin
      ahb_read(counter_address(p, EVENT_SWAPPED), data);
      if (int'(data) - swaps_before[p] != ((p == GCW || p == LCW) ? 3 : 0))
        fail($sformatf("%s swap counter rose by %0d", port_name(p), int'(data) - swaps_before[p]));
    end
    event_count[GCW][EVENT_SWAPPED] += 3;
    event_count[LCW][EVENT_SWAPPED] += 3;

    // answer again
    coordinator_gap(GCW, gap_cycle);
    wait_ig(GCW, 1'b0, 20, seen);
    if (seen < 0) fail("ig_req[0] did not fall after the second free slot");
    take_deflected[LCW] = 1'b0;
    take_deflected[GCW] = 1'b0;
    drain(4000);

    // starve a local port with another threshold
    threshold = 50;
    ahb_write(REG_IG_THRESHOLD, threshold);
    starve_case(LCCW, threshold, gap_cycle);
    drain(1000);

    // raise the threshold under a held request
    raised_threshold_case(GCCW);

    // count requests with no threshold
    zero_threshold_case(GCCW);
    check_counters(10'h1FF);
    run_admission_sequences();
    saturation_case();
  endtask

  // protocol run

  // Class codes that each queue holds, oldest first, as the test expects them.
  // They equal the switch's counts whenever no transfer is in flight.
  int held [PORTS][$];

  function automatic int escape_class(int code);
    return int'(class_map[code]);
  endfunction

  // rule 2 on the expected contents
  function automatic bit admissible(int dest, int code);
    int count [N_CLASSES];
    int free_shared;
    foreach (count[k]) count[k] = 0;
    foreach (held[dest][i]) count[escape_class(held[dest][i])]++;
    free_shared = 64 - held[dest].size();
    foreach (count[k]) if (count[k] < 2) free_shared -= 2 - count[k];
    return held[dest].size() < 64 && (count[escape_class(code)] < 2 || free_shared > 0);
  endfunction

  // rule 6 for a reservation of class reserved_code into dest
  function automatic bit throttle_allows(int dest, int code, int reserved_code);
    bit allowed;
    if (reserved_code < 0 || !admissible(dest, reserved_code)) return 1'b1;
    held[dest].push_back(code);
    allowed = admissible(dest, reserved_code);
    void'(held[dest].pop_back());
    return allowed;
  endfunction

  function automatic string held_summary(int dest);
    int count [N_CLASSES];
    string text;
    foreach (count[k]) count[k] = 0;
    foreach (held[dest][i]) count[escape_class(held[dest][i])]++;
    text = $sformatf("%s holds %0d, by class", port_name(dest), held[dest].size());
    foreach (count[k]) text = {text, $sformatf(" %0d", count[k])};
    return text;
  endfunction

  function automatic int last_injected(int port);
    return inject_log[port].size() > 0 ? inject_log[port][inject_log[port].size() - 1] : 0;
  endfunction

  // Offer one flit a cycle into an inhibited queue, flit i from sources[i], and check
  // each against rules 2 and 6. A deflected flit is taken off the ring when it comes round.
  task automatic offer_from(int sources [$], int dest, int codes [$], int reserved_code, string what, int spacing = 1);
    int first;
    int id;
    int admitted_count;
    int ids [$];
    bit want;
    bit admitted;

    first = now() + 2;
    foreach (codes[i]) place_flit(sources[i], KIND_EJECT, dest, codes[i], first + spacing * i, -1, 1'b0);
    for (int i = 0; i < codes.size(); i++) begin
      at_cycle(first + spacing * i + 1);
      ids.push_back(placed_id[sources[i]]);
      discard[placed_id[sources[i]]] = 1'b1;
    end
    step(8);
    admitted_count = 0;
    foreach (codes[i]) begin
      id = ids[i];
      want = admissible(dest, codes[i]) && throttle_allows(dest, codes[i], reserved_code);
      admitted = flit_state[id] == STATE_QUEUED || flit_state[id] == STATE_DELIVERED;
      if (admitted != want)
        fail($sformatf("%s: class %0d flit %0d from %s into %s %s, expected %s", what, codes[i], i, port_name(sources[i]),
                       port_name(dest), admitted ? "admitted" : "deflected", want ? "admitted" : "deflected"));
      if (admitted) begin
        held[dest].push_back(codes[i]);
        expected_port[id] = byte'(dest);
        admitted_count++;
      end
    end
    progress($sformatf("%s: %0d of %0d admitted, %s", what, admitted_count, codes.size(), held_summary(dest)));
  endtask

  task automatic offer(int source, int dest, int codes [$], int reserved_code, string what, int spacing = 1);
    int sources [$];
    foreach (codes[i]) sources.push_back(source);
    offer_from(sources, dest, codes, reserved_code, what, spacing);
  endtask

  function automatic void repeat_code(ref int codes [$], input int code, input int count);
    repeat (count) codes.push_back(code);
  endfunction

  // lower one ig_inhibit for a single cycle, so that the port injects exactly one head into its empty ring
  task automatic release_one(int port);
    int injected_before;
    int id;
    injected_before = inject_log[port].size();
    inhibit_level[port] = 1'b0;
    step(1);
    inhibit_level[port] = 1'b1;
    step(7);
    if (inject_log[port].size() != injected_before + 1) begin
      fail($sformatf("%s injected %0d heads for one cycle without ig_inhibit", port_name(port), inject_log[port].size() - injected_before));
      return;
    end
    id = inject_log[port][injected_before];
    if (held[port].size() == 0) fail($sformatf("%s injected from a queue expected empty", port_name(port)));
    else begin
      if (class_code(sent_flit[id]) != held[port][0])
        fail($sformatf("%s head of class %0d, expected class %0d", port_name(port), class_code(sent_flit[id]), held[port][0]));
      void'(held[port].pop_front());
    end
  endtask

  // empty every queue and forget the expected contents
  task automatic protocol_drain(int limit, string what);
    drain(limit, 1'b0);
    for (int p = 0; p < PORTS; p++) begin
      held[p].delete();
      take_deflected[p] = 1'b0;
    end
    progress($sformatf("%s: drained, %0d flits, %0d taken elsewhere", what, next_id - 1, taken_count));
  endtask

  // Rule 6 on one queue. While the reserved class cannot enter, the other classes
  // take their own escape entries. Once it can, the last shared entry is kept for the
  // reserved flit, and only a class with a free escape entry of its own still enters.
  task automatic throttle_clause_case(int dest, int reserved_code, int spare_code, bit crossed = 1'b0, int freed = 1);
    int watcher;
    int source;
    int rtt;
    int x;
    int sent;
    int pass_cycle;
    int codes [$];
    int sources [$];
    int others [$];
    string what;

    watcher = partner(dest);
    if (crossed) watcher = watcher ^ 1;
    if (dest < 2) source = watcher == LCW ? LCCW : LCW;
    else source = watcher == GCW ? GCCW : GCW;
    rtt = watcher < 2 ? 48 : 22;
    what = $sformatf("%s with class %0d reserved", port_name(dest), reserved_code);
    if (freed > 1) what = {what, $sformatf(" and %0d entries freed", freed)};
    for (int code = 0; code < 4; code++) if (code != reserved_code && code != spare_code) others.push_back(code);
    inhibit_level = 4'hF;
    codes = {};
    repeat_code(codes, reserved_code, 58);
    offer(source, dest, codes, -1, $sformatf("%s filled with class %0d", port_name(dest), reserved_code));

    // reserve a flit of that class on the partner port
    take_deflected[watcher] = 1'b0;
    send(watcher, KIND_EJECT, dest, reserved_code, -1, -1, 1'b0, x, sent);
    wait_deflections(x, 4, 5 * rtt);
    if (flit_state[x] != STATE_RING || deflections[x] != 4) begin
      fail($sformatf("%s: watched flit on %s not denied four times", what, port_name(watcher)));
      return;
    end
    pass_cycle = last_pass[x];

    // offer other classes while the reserved class cannot enter
    codes = {};
    foreach (others[i]) repeat_code(codes, others[i], 3);
    codes.push_back(reserved_code);
    offer(source, dest, codes, reserved_code, {what, ", which cannot enter"});

    // free shared entries and offer again before the reserved flit comes round
    at_cycle(pass_cycle + rtt + 2);
    repeat (freed) release_one(dest);
    codes = '{others[0], reserved_code, spare_code, others[1], spare_code, reserved_code};
    sources = '{source, source, source, watcher, watcher, watcher};
    offer_from(sources, dest, codes, reserved_code, {what, ", which can enter"});
    at_cycle(pass_cycle + 2 * rtt + 6);
    if (eject_cycle[x] != pass_cycle + 2 * rtt)
      fail($sformatf("%s: reserved flit not granted at cycle %0d, its first pass after the entry was freed", what, pass_cycle + 2 * rtt));
    else begin
      held[dest].push_back(reserved_code);
      expected_port[x] = byte'(dest);
      progress($sformatf("%s: reserved flit took the last shared entry", what));
    end
    protocol_drain(2000, what);
  endtask

  // first flits of one class that a port carried from a given flit number on
  function automatic void first_of_class(input int port, input int code, input int from_id, input int count, ref int ids [$]);
    ids.delete();
    for (int id = from_id; id < next_id && ids.size() < count; id++)
      if (source_port[id] == port && flit_state[id] != STATE_TAKEN && class_code(sent_flit[id]) == code) ids.push_back(id);
  endfunction

  // longest run of cycles without an injection on a port within a window
  function automatic int longest_silence(int port, int from, int to);
    int last;
    int longest;
    last = from;
    longest = 0;
    foreach (inject_log[port][i]) begin
      if (in_window(delivered_cycle[inject_log[port][i]], from, to)) begin
        if (delivered_cycle[inject_log[port][i]] - last > longest) longest = delivered_cycle[inject_log[port][i]] - last;
        last = delivered_cycle[inject_log[port][i]];
      end
    end
    if (to - last > longest) longest = to - last;
    return longest;
  endfunction

  // throttle livelock of the first wording of rule 6
  task automatic livelock_case();
    int x;
    int y;
    int start;
    int first_id;
    int window;
    int silence;
    int longest;
    int codes [$];
    int ids [$];
    int watched [2];

    watched = '{GCW, LCW};
    inhibit_level = 4'hF;
    codes = {};
    repeat_code(codes, 0, 58);
    offer(LCCW, GCW, codes, -1, "gcw filled with class 0");
    offer(GCCW, LCW, codes, -1, "lcw filled with class 0");

    // Reserve class-0 flits on lcw and gcw one slot apart. Both round trips are
    // even, so the two flits never meet in one cycle and cannot swap.
    take_deflected[LCW] = 1'b0;
    take_deflected[GCW] = 1'b0;
    start = now() + 4;
    if (start % 2 == 1) start++;
    place_flit(LCW, KIND_EJECT, GCW, 0, start, -1, 1'b0);
    place_flit(GCW, KIND_EJECT, LCW, 0, start + 1, -1, 1'b0);
    wait_placements();
    x = placed_id[LCW];
    y = placed_id[GCW];
    wait_deflections(y, 4, 300);
    if (deflections[x] < 4 || deflections[y] != 4 || flit_state[x] != STATE_RING || flit_state[y] != STATE_RING) begin
      fail("class-0 flits on lcw and gcw not denied four times");
      return;
    end
    progress("lcw and gcw hold reservations for class 0, which neither queue admits");

    // fill both rings with classes 0 and 1 in turn, one slot out of phase
    first_id = next_id;
    start = now();
    set_traffic(LCW, TRAFFIC_EJECT, GCW, 0, 100);
    traffic_class_odd[LCW] = 1;
    set_traffic(GCW, TRAFFIC_EJECT, LCW, 1, 100);
    traffic_class_odd[GCW] = 0;
    step(4);
    inhibit_level = 4'h0;
    window = 1200;
    at_cycle(start + 60);

    // own escape entries fill on the first pass
    first_of_class(LCW, 1, first_id, 2, ids);
    foreach (ids[i]) if (eject_cycle[ids[i]] != first_cycle[ids[i]])
      fail($sformatf("class-1 flit %0d on lcw deflected %0d times beside the reservation", ids[i], deflections[ids[i]]));
    first_of_class(GCW, 1, first_id, 2, ids);
    foreach (ids[i]) if (eject_cycle[ids[i]] != first_cycle[ids[i]])
      fail($sformatf("class-1 flit %0d on gcw deflected %0d times beside the reservation", ids[i], deflections[ids[i]]));
    progress("first class-1 flits on both rings took their own escape entries");

    // keep both rings full and watch the deliveries
    at_cycle(start + window);
    longest = 0;
    foreach (watched[i]) begin
      silence = longest_silence(watched[i], start + 60, start + window);
      progress($sformatf("rings full for %0d cycles: %s at most %0d cycles without injection", window, port_name(watched[i]), silence));
      if (silence > 150) fail($sformatf("%s injected nothing for %0d cycles with full rings", port_name(watched[i]), silence));
    end
    stop_traffic();
    drain(4000, 1'b0);
    for (int id = first_id; id < next_id; id++) begin
      if (flit_state[id] == STATE_DELIVERED && delivered_cycle[id] - first_cycle[id] > longest)
        longest = delivered_cycle[id] - first_cycle[id];
    end
    progress($sformatf("every flit delivered, the slowest %0d cycles after its first pass", longest));
    if (longest > 2500) fail($sformatf("a flit took %0d cycles with full rings", longest));
    protocol_drain(200, "throttle livelock");
  endtask

  // swaps on consecutive cycles into full queues, then exact capacities as entries free
  task automatic swap_burst_case();
    int start;
    int burst;
    int id;
    int p;
    int swap_port [PORTS];
    int swap_cycle [PORTS][$];
    int swap_ids [PORTS][$];
    int injected_before [PORTS];
    int codes [$];
    int probe [$];
    bit swapped;

    burst = 3;
    inhibit_level = 4'hF;
    codes = '{1, 0, 1, 0, 2, 3, 2, 3};
    repeat_code(codes, 0, 56);
    offer(LCCW, GCW, codes, -1, "gcw filled, heads of classes 1 and 0");
    offer(GCCW, LCW, codes, -1, "lcw filled, heads of classes 1 and 0");
    codes = {};
    repeat_code(codes, 0, 58);
    offer(LCCW, GCCW, codes, -1, "gccw filled with class 0");
    probe = '{0, 1, 2, 3};
    offer(LCCW, GCW, probe, -1, "full gcw");
    offer(GCCW, LCW, probe, -1, "full lcw");

    // Swap class-0 flits between lcw and gcw on consecutive cycles, then offer lcw
    // and gccw a swap on the next, when lcw's head is not ready.
    for (p = 0; p < PORTS; p++) begin
      injected_before[p] = inject_log[p].size();
      placed_ids[p].delete();
      take_deflected[p] = 1'b1;
    end
    start = now() + 4;
    for (int i = 0; i < burst; i++) begin
      place_flit(LCW, KIND_EJECT, GCW, 0, start + i, -1, 1'b0);
      place_flit(GCW, KIND_EJECT, LCW, 0, start + i, -1, 1'b0);
    end
    place_flit(LCW, KIND_EJECT, GCCW, 0, start + burst, -1, 1'b0);
    place_flit(GCCW, KIND_EJECT, LCW, 0, start + burst, -1, 1'b0);
    for (int i = 0; i < 12; i++) place_flit(LCCW, KIND_EJECT, GCW, i % 4, start + burst + 1 + i, -1, 1'b0);
    wait_placements();
    step(10);

    // every swap moves both flits and injects both heads into the vacated slots
    for (int i = 0; i <= burst; i++) begin
      swap_port[GCW] = i < burst ? GCW : GCCW;
      swap_port[LCW] = LCW;
      swap_ids[LCW].push_back(placed_ids[LCW][i]);
      swap_ids[swap_port[GCW]].push_back(placed_ids[swap_port[GCW]][i < burst ? i : 0]);
      swapped = eject_cycle[swap_ids[LCW][i]] == start + i;
      if (swapped != (eject_cycle[swap_ids[swap_port[GCW]][$]] == start + i))
        fail($sformatf("flit %0d of the burst ejected on one ring only", i));
      else if (!swapped && i < burst) fail($sformatf("swap %0d of the burst did not take place", i));
      else if (swapped && i == burst) fail("lcw swapped with one head left and the swapped flit in P_DEC");
      else if (swapped) begin
        expected_port[swap_ids[LCW][i]] = byte'(swap_port[GCW]);
        expected_port[swap_ids[swap_port[GCW]][$]] = LCW;
        swap_cycle[LCW].push_back(start + i);
        swap_cycle[swap_port[GCW]].push_back(start + i);
        held[LCW].push_back(0);
        held[swap_port[GCW]].push_back(0);
      end
    end
    foreach (placed_ids[LCCW][i])
      if (flit_state[placed_ids[LCCW][i]] != STATE_TAKEN) fail($sformatf("flit %0d admitted into gcw after the burst", i));
    for (p = 0; p < PORTS; p++) begin
      if (inject_log[p].size() - injected_before[p] != swap_cycle[p].size())
        fail($sformatf("%s injected %0d heads for %0d swaps", port_name(p), inject_log[p].size() - injected_before[p], swap_cycle[p].size()));
      for (int i = 0; i < swap_cycle[p].size() && injected_before[p] + i < inject_log[p].size(); i++) begin
        id = inject_log[p][injected_before[p] + i];
        if (delivered_cycle[id] != swap_cycle[p][i] + 3)
          fail($sformatf("%s head %0d injected at cycle %0d, swap at %0d", port_name(p), i, delivered_cycle[id], swap_cycle[p][i]));
        if (class_code(sent_flit[id]) != held[p][0])
          fail($sformatf("%s head %0d of class %0d, expected %0d", port_name(p), i, class_code(sent_flit[id]), held[p][0]));
        void'(held[p].pop_front());
      end
    end
    progress($sformatf("%0d swaps on consecutive cycles and %0s lcw swap after them, nothing admitted, %s", burst,
                       swap_cycle[GCCW].size() > 0 ? "a fourth" : "no", held_summary(GCW)));

    // free entries one at a time and probe the capacity of every class
    probe = '{0, 3, 1, 2, 0, 1, 2, 3};
    for (int freed = 1; freed <= 3; freed++) begin
      repeat (freed) release_one(GCW);
      offer(LCCW, GCW, probe, -1, $sformatf("gcw after %0d normal injections", freed));
      repeat (freed) release_one(LCW);
      offer(GCCW, LCW, probe, -1, $sformatf("lcw after %0d normal injections", freed));
    end
    protocol_drain(2000, "swap burst");
  endtask

  // Three swaps on consecutive cycles leave lcw one head. A through flit in P_DEC keeps
  // that head for the next slot, so lcw swaps again one cycle later.
  task automatic head_ready_case();
    int start;
    int at;
    int lcw_id;
    int gccw_id;
    int codes [$];

    inhibit_level = 4'hF;
    codes = '{1, 1, 2, 2, 3, 3};
    repeat_code(codes, 0, 58);
    offer(LCCW, GCW, codes, -1, "gcw filled");
    offer(GCCW, LCW, codes, -1, "lcw filled");
    codes = {};
    repeat_code(codes, 0, 58);
    offer(LCCW, GCCW, codes, -1, "gccw filled with class 0");

    // swap three times, pass one flit on lcw, then offer lcw and gccw a swap
    for (int p = 0; p < PORTS; p++) begin
      placed_ids[p].delete();
      take_deflected[p] = 1'b1;
    end
    start = now() + 4;
    at = start + 4;
    for (int i = 0; i < 3; i++) begin
      place_flit(LCW, KIND_EJECT, GCW, 0, start + i, -1, 1'b0);
      place_flit(GCW, KIND_EJECT, LCW, 0, start + i, -1, 1'b0);
    end
    place_flit(LCW, KIND_PASS, -1, -1, start + 3, -1, 1'b0);
    place_flit(LCW, KIND_EJECT, GCCW, 0, at, -1, 1'b0);
    place_flit(GCCW, KIND_EJECT, LCW, 0, at, -1, 1'b0);
    wait_placements();
    step(10);

    // check every swap and the heads injected into its slots
    for (int i = 0; i < 3; i++) begin
      if (eject_cycle[placed_ids[LCW][i]] != start + i || eject_cycle[placed_ids[GCW][i]] != start + i)
        fail($sformatf("swap %0d before the through flit did not take place", i));
      expected_port[placed_ids[LCW][i]] = GCW;
      expected_port[placed_ids[GCW][i]] = LCW;
    end
    lcw_id = placed_ids[LCW][4];
    gccw_id = placed_ids[GCCW][0];
    if (eject_cycle[lcw_id] != at || eject_cycle[gccw_id] != at)
      fail("lcw did not swap with one head left and a through flit in P_DEC");
    else if (last_inject_cycle[LCW] != at + 3 || last_inject_cycle[GCCW] != at + 3)
      fail("lcw and gccw did not inject their heads into the swapped slots");
    else begin
      expected_port[lcw_id] = GCCW;
      expected_port[gccw_id] = LCW;
      progress("lcw swapped with one head left behind a through flit");
    end
    protocol_drain(2000, "head ready behind a through flit");
  endtask

  // Offer the last entries of a queue on consecutive cycles after an idle one, once with the
  // total as the limit and once with the escape entries that one class is still owed.
  task automatic last_entries_case(int dest);
    int source;
    int codes [$];
    string name;

    source = partner(dest);
    name = port_name(dest);
    inhibit_level = 4'hF;

    // fill 62 entries with every class past its escape entries
    codes = '{0, 1, 2, 3, 0, 1, 2, 3};
    repeat_code(codes, 0, 54);
    offer(source, dest, codes, -1, $sformatf("%s filled to 62", name));

    // offer three flits for the last two entries
    codes = '{1, 2, 3};
    offer(source, dest, codes, -1, $sformatf("%s, two entries left after a pause", name));

    // free one entry and offer two flits for it
    release_one(dest);
    codes = '{3, 0};
    offer(source, dest, codes, -1, $sformatf("%s, one entry freed", name));
    protocol_drain(2000, $sformatf("%s last entries by total", name));

    // fill 60 entries with class 3 still owed both escape entries
    inhibit_level = 4'hF;
    codes = '{0, 1, 2, 0, 1, 2};
    repeat_code(codes, 0, 54);
    offer(source, dest, codes, -1, $sformatf("%s filled to 60 without class 3", name));

    // offer three flits for two shared entries, then fill the escape entries of class 3
    codes = '{0, 1, 2, 3, 3, 0};
    offer(source, dest, codes, -1, $sformatf("%s, two shared entries left after a pause", name));
    protocol_drain(2000, $sformatf("%s last entries by escape", name));

    // offer three flits for the last two entries with an idle cycle before each
    inhibit_level = 4'hF;
    codes = '{0, 1, 2, 3, 0, 1, 2, 3};
    repeat_code(codes, 0, 54);
    offer(source, dest, codes, -1, $sformatf("%s filled to 62", name));
    codes = '{2, 1, 3};
    offer(source, dest, codes, -1, $sformatf("%s, two entries left, one cycle apart", name), 2);
    protocol_drain(2000, $sformatf("%s last entries one cycle apart", name));
  endtask

  // A reserved flit meets a flit of the other port of its ring that takes its own escape entry.
  // Both are admissible and unthrottled, so the reserved flit wins the destination.
  task automatic reserved_tie_case(int dest, int watcher, int reserved_code, int rival_code);
    int rival;
    int x;
    int y;
    int sent;
    int at;
    int codes [$];
    string what;

    rival = watcher ^ 1;
    what = $sformatf("reserved %s flit against %s into %s", port_name(watcher), port_name(rival), port_name(dest));
    inhibit_level = 4'hF;
    codes = {};
    repeat_code(codes, reserved_code, 58);
    offer(rival, dest, codes, -1, $sformatf("%s filled with class %0d", port_name(dest), reserved_code));

    // reserve a flit that the full queue denies
    take_deflected[watcher] = 1'b0;
    send(watcher, KIND_EJECT, dest, reserved_code, -1, -1, 1'b0, x, sent);
    wait_deflections(x, 4, 5 * 48);
    if (flit_state[x] != STATE_RING || deflections[x] != 4) begin
      fail($sformatf("%s: watched flit not denied four times", what));
      return;
    end

    // free one shared entry and meet the reserved flit on its next pass
    at = last_pass[x] + 48;
    release_one(dest);
    placed_ids[rival].delete();
    place_flit(rival, KIND_EJECT, dest, rival_code, at, -1, 1'b0);
    wait_placements();
    y = placed_ids[rival][0];
    discard[y] = 1'b1;
    at_cycle(at + 6);
    if (eject_cycle[x] != at || eject_cycle[y] == at)
      fail($sformatf("%s: %s", what, eject_cycle[y] == at ? "rival granted" : "reserved flit not granted"));
    else begin
      expected_port[x] = byte'(dest);
      progress($sformatf("%s: reserved flit granted, class %0d rival deflected", what, rival_code));
    end
    protocol_drain(2000, what);
  endtask

  // Raise OBS_THRESHOLD above the deny count of a held reservation, then free one entry.
  // The watched flit is still reserved when it returns, so its own throttle does not hold it back.
  task automatic raised_reservation_case(int dest, int watcher);
    int rtt;
    int x;
    int sent;
    int pass_cycle;
    int serial;
    int write_edge;
    int codes [$];
    string what;

    what = $sformatf("%s flit reserved into %s before OBS_THRESHOLD was raised", port_name(watcher), port_name(dest));
    rtt = 10;
    ahb_write(REG_OBS_THRESHOLD, 32'd1);
    ahb_write(REG_RTT_LOCAL, rtt);
    line_delay[watcher] = rtt - 3;

    // fill the queue with class 0 past its escape entries
    inhibit_level = 4'hF;
    codes = '{0, 1, 2, 3, 0, 1, 2, 3};
    repeat_code(codes, 0, 56);
    offer(watcher ^ 1, dest, codes, -1, $sformatf("%s filled with class 0", port_name(dest)));

    // reserve a class-0 flit at its first due cycle
    send(watcher, KIND_EJECT, dest, 0, -1, -1, 1'b0, x, sent);
    pass_cycle = sent + rtt;

    // raise the threshold after that due cycle, then free one entry before the next
    at_cycle(pass_cycle + 2);
    ahb_submit(1'b1, REG_OBS_THRESHOLD, 32'd5, 1'b0, SKIP_NONE, RESP_OKAY, serial);
    at_cycle(pass_cycle + 8);
    release_one(dest);
    write_edge = ahb_edge[serial] + 1;
    if (write_edge < pass_cycle + 2 || write_edge + 2 > pass_cycle + rtt)
      fail($sformatf("%s: testbench wrote OBS_THRESHOLD at edge %0d, outside the round trip after cycle %0d", what, write_edge,
                     pass_cycle));
    at_cycle(pass_cycle + rtt + 8);
    if (deflections[x] < 2 || last_pass[x] < pass_cycle) begin
      fail($sformatf("%s: not denied at cycles %0d and %0d with the queue full", what, sent, pass_cycle));
    end else if (eject_cycle[x] != pass_cycle + rtt) begin
      fail($sformatf("%s: not granted at cycle %0d after OBS_THRESHOLD 5 was written at edge %0d and an entry was freed (%0d deflections)",
                     what, pass_cycle + rtt, write_edge, deflections[x]));
    end else begin
      expected_port[x] = byte'(dest);
      progress($sformatf("%s: granted at cycle %0d, OBS_THRESHOLD 5 written at edge %0d", what, eject_cycle[x], write_edge));
    end
    protocol_drain(2000, what);
    ahb_write(REG_OBS_THRESHOLD, 32'd3);
    ahb_write(REG_RTT_LOCAL, 32'd22);
    line_delay[watcher] = 22 - 3;
  endtask

  // Swap from lccw with both global ports while their queues owe class 3 its escape entries.
  // The class-0 flits are not admissible, whatever class 3 could take.
  task automatic escape_swap_case();
    int codes [$];
    int swapped_ids [$];
    int swapped_ports [$];

    inhibit_level = 4'hF;
    codes = {};
    repeat_code(codes, 0, 58);
    offer(LCCW, GCW, codes, -1, "gcw filled with class 0");
    offer(LCCW, GCCW, codes, -1, "gccw filled with class 0");
    offer(GCCW, LCCW, codes, -1, "lccw filled with class 0");
    for (int p = 0; p < PORTS; p++) take_deflected[p] = 1'b1;
    swap_case("lccw swaps class 0 with gcw beside free class-3 escape entries", LCCW, -1, -1, GCW, 4'b1001,
              {2'(GCW), 2'(0), 2'(0), 2'(LCCW)}, swapped_ids, swapped_ports, 0);
    swap_case("lccw swaps class 0 with gccw beside free class-3 escape entries", -1, LCCW, -1, GCCW, 4'b1010,
              {2'(GCCW), 2'(0), 2'(LCCW), 2'(0)}, swapped_ids, swapped_ports, 0);
    foreach (swapped_ids[i]) expected_port[swapped_ids[i]] = byte'(swapped_ports[i]);
    protocol_drain(2000, "swap beside free escape entries");
  endtask

  // Stream one class into a full queue while it injects its head, and return the cycle of the
  // first admitted flit counted from that injection. Exactly one flit is admitted.
  task automatic first_admission(int dest, int code, output int delay);
    int source;
    int first;
    int id;
    int admitted [$];

    source = partner(dest);
    take_deflected[source] = 1'b1;
    placed_ids[source].delete();
    first = now() + 2;
    for (int i = 0; i < 20; i++) place_flit(source, KIND_EJECT, dest, code, first + i, -1, 1'b0);
    at_cycle(first + 4);
    release_one(dest);
    wait_placements();
    step(8);
    foreach (placed_ids[source][i]) begin
      id = placed_ids[source][i];
      if (flit_state[id] == STATE_QUEUED || flit_state[id] == STATE_DELIVERED) admitted.push_back(id);
    end
    take_deflected[source] = 1'b0;
    delay = 0;
    if (admitted.size() != 1) begin
      fail($sformatf("%s admitted %0d class-%0d flits for one freed entry", port_name(dest), admitted.size(), code));
      return;
    end
    delay = eject_cycle[admitted[0]] - delivered_cycle[last_injected(dest)];
    held[dest].push_back(code);
    expected_port[admitted[0]] = byte'(dest);
  endtask

  // An entry is freed when its flit is injected, so a freed shared entry and a freed escape
  // entry are first admitted after the same delay.
  task automatic release_delay_case(int dest);
    int shared_delay;
    int escape_delay;
    int codes [$];
    string name;

    name = port_name(dest);
    inhibit_level = 4'hF;
    codes = '{1, 0, 0, 1, 2, 2, 3, 3};
    repeat_code(codes, 1, 56);
    offer(partner(dest), dest, codes, -1, $sformatf("%s filled, class 1 at the head", name));
    first_admission(dest, 2, shared_delay);
    first_admission(dest, 0, escape_delay);
    progress($sformatf("%s first admits %0d cycles after the injection into a shared entry, %0d into an escape entry",
                       name, shared_delay, escape_delay));
    if (shared_delay != escape_delay)
      fail($sformatf("%s admits a freed shared entry %0d cycles after the injection and an escape entry %0d cycles after",
                     name, shared_delay, escape_delay));
    protocol_drain(2000, $sformatf("%s first admission", name));
  endtask

  // Free a shared entry, then an escape entry, with class 0 at three flits and two.
  task automatic class_count_case(int dest);
    int source;
    int codes [$];
    string name;

    source = partner(dest);
    name = port_name(dest);
    inhibit_level = 4'hF;
    codes = '{0, 0, 0, 1, 1, 2, 2, 3, 3};
    repeat_code(codes, 1, 55);
    offer(source, dest, codes, -1, $sformatf("%s filled, three class-0 flits at the head", name));
    release_one(dest);
    codes = '{1, 1};
    offer(source, dest, codes, -1, $sformatf("%s, class 0 down to two flits", name));
    release_one(dest);
    codes = '{1, 0};
    offer(source, dest, codes, -1, $sformatf("%s, class 0 down to one flit", name));
    protocol_drain(2000, $sformatf("%s class-0 count", name));
  endtask

  // pulse rst_n with class-0 flits counted in every queue, then count from zero
  task automatic reset_accounting_case();
    int probe;
    int codes [$];

    inhibit_level = 4'hF;
    codes = '{0, 0, 0, 0, 0};
    for (int dest = 0; dest < PORTS; dest++) offer(partner(dest), dest, codes, -1, $sformatf("%s holds five class-0 flits", port_name(dest)));
    reset_pulse(4, probe);
    for (int p = 0; p < PORTS; p++) held[p].delete();
    protocol_drain(2000, "reset with queued flits");
    for (int dest = 0; dest < PORTS; dest++) class_count_case(dest);
  endtask

  // longest injection wait: gcw is inhibited, swaps and meets a throttled flit before the coordinator's answer
  task automatic longest_wait_case();
    int reserved_id;
    int sent;
    int threshold;
    int cleared;
    int t0;
    int rise;
    int next_pass;
    int clear_at;
    int swap_at;
    int select_at;
    int answer_at;
    int injected_before;
    int inhibited_before;
    int codes [$];
    logic [31:0] data;

    threshold = 100;
    cleared = 5;
    inhibit_level = 4'hF;
    codes = {};
    repeat_code(codes, 0, 58);
    repeat_code(codes, 1, 2);
    offer(GCCW, LCW, codes, -1, "lcw filled with classes 0 and 1");
    codes = {};
    repeat_code(codes, 0, 58);
    offer(LCCW, GCW, codes, -1, "gcw filled with class 0");

    // reserve a class-0 flit on gcw
    take_deflected[GCW] = 1'b0;
    send(GCW, KIND_EJECT, LCW, 0, -1, -1, 1'b0, reserved_id, sent);
    wait_deflections(reserved_id, 4, 300);
    if (flit_state[reserved_id] != STATE_RING || deflections[reserved_id] != 4) begin
      fail("class-0 flit on gcw not denied four times");
      return;
    end

    // clear the guarantee count with one normal injection, then refill gcw
    release_one(GCW);
    t0 = delivered_cycle[last_injected(GCW)];
    codes = '{0};
    offer(LCCW, GCW, codes, -1, "gcw refilled");

    // fill the gcw ring with class-1 flits that lcw does not admit
    set_traffic(GCW, TRAFFIC_EJECT, LCW, 1, 100);
    at_cycle(t0 + 60);
    if (ig_req[GCW]) fail("ig_req[0] still high after the normal injection");
    ahb_read(counter_address(GCW, EVENT_INHIBITED), data);
    inhibited_before = int'(data);
    wait_ig(GCW, 1'b1, threshold + 40, rise);
    if (rise < 0) begin
      fail("ig_req[0] never rose with gcw starved");
      return;
    end
    if (rise - t0 < threshold || rise - t0 > threshold + 16)
      fail($sformatf("ig_req[0] rose %0d cycles after the last normal injection, IG_THRESHOLD is %0d", rise - t0, threshold));
    progress($sformatf("ig_req[0] rose %0d cycles after the last normal injection", rise - t0));

    // keep the reserved flit's passes out of the sequence
    clear_at = now() + 2;
    next_pass = sent + 48 * ((clear_at - sent + 47) / 48);
    if (next_pass <= clear_at + 36) clear_at = next_pass + 2;
    next_pass = sent + 48 * ((clear_at - sent + 47) / 48);
    swap_at = clear_at + cleared + 1;
    select_at = swap_at + 14;
    answer_at = select_at + 10;
    injected_before = inject_log[GCW].size();

    // serve another stop first: free slots pass gcw while it stays inhibited
    clear_from[GCW] = clear_at;
    clear_to[GCW] = clear_at + cleared - 1;

    // swap a class-0 flit from lcw with a class-1 flit on gcw
    placed_ids[LCW].delete();
    place_flit(LCW, KIND_EJECT, GCW, 0, swap_at, -1, 1'b0);
    wait_placements();
    at_cycle(swap_at + 6);
    if (eject_cycle[placed_ids[LCW][0]] != swap_at) fail("lcw flit not swapped");
    else expected_port[placed_ids[LCW][0]] = GCW;
    if (inject_log[GCW].size() != injected_before + 1 || delivered_cycle[last_injected(GCW)] != swap_at + 3)
      fail("gcw did not inject by the swap alone");
    void'(held[GCW].pop_front());
    held[GCW].push_back(0);
    void'(held[LCW].pop_front());
    held[LCW].push_back(1);
    if (!ig_req[GCW]) fail("ig_req[0] fell after a swap");

    // free one lcw entry, which the reservation keeps for class 0
    release_one(LCW);
    at_cycle(select_at);
    inhibit_level[GCW] = 1'b0;
    at_cycle(answer_at);
    if (count_log(GCW, swap_at + 1, answer_at - 1) != 0) fail("gcw ejected a throttled class-1 flit");
    if (inject_log[GCW].size() != injected_before + 1) fail("gcw injected before the coordinator's answer");
    if (!ig_req[GCW]) fail("ig_req[0] fell before the coordinator's answer");
    progress($sformatf("gcw inhibited for %0d free slots, swapped at %0d and throttled up to %0d", cleared, swap_at, answer_at));

    // answer with a free slot
    clear_from[GCW] = answer_at;
    clear_to[GCW] = answer_at;
    at_cycle(answer_at + 12);
    if (inject_log[GCW].size() != injected_before + 2 || delivered_cycle[last_injected(GCW)] != answer_at + 3 || !last_inject_empty[GCW])
      fail("gcw did not inject into the free slot of the answer");
    else void'(held[GCW].pop_front());
    if (ig_fall_cycle[GCW] < answer_at || ig_fall_cycle[GCW] > answer_at + 8)
      fail($sformatf("ig_req[0] fell at cycle %0d, injection at %0d", ig_fall_cycle[GCW], answer_at + 3));
    progress($sformatf("gcw injected %0d cycles after ig_req[0] rose, ig_req[0] low at %0d", answer_at + 3 - rise, ig_fall_cycle[GCW]));
    ahb_read(counter_address(GCW, EVENT_INHIBITED), data);
    if (int'(data) - inhibited_before != cleared)
      fail($sformatf("inhibited-cycles counter rose by %0d for %0d free slots", int'(data) - inhibited_before, cleared));

    // the reserved flit takes the freed entry
    at_cycle(next_pass + 6);
    if (eject_cycle[reserved_id] != next_pass) fail($sformatf("reserved flit not granted at its pass at cycle %0d", next_pass));
    else expected_port[reserved_id] = LCW;
    protocol_drain(3000, "longest injection wait");
  endtask

  // lcw pairs with a reserved gccw flit rather than with its preferred gcw
  task automatic reserved_partner_case(inout int swapped_ids [$], inout int swapped_ports [$]);
    int reserved_id;
    int sent;
    int at;

    take_deflected[GCCW] = 1'b0;
    send(GCCW, KIND_EJECT, LCW, -1, -1, -1, 1'b0, reserved_id, sent);
    wait_deflections(reserved_id, 4, 300);
    if (flit_state[reserved_id] != STATE_RING || deflections[reserved_id] != 4) begin
      fail("watched flit on gccw not denied four times with every queue full");
      return;
    end
    at = last_pass[reserved_id] + 48;
    placed_ids[GCW].delete();
    placed_ids[LCW].delete();
    place_flit(GCW, KIND_EJECT, LCW, -1, at, -1, 1'b0);
    place_flit(LCW, KIND_EJECT, GCW, -1, at, -1, 1'b0);
    wait_placements();
    step(8);
    if (eject_cycle[reserved_id] != at || eject_cycle[placed_ids[LCW][0]] != at || eject_cycle[placed_ids[GCW][0]] == at)
      fail("lcw not paired with the reserved gccw flit");
    else begin
      swapped_ids.push_back(reserved_id);
      swapped_ports.push_back(LCW);
      swapped_ids.push_back(placed_ids[LCW][0]);
      swapped_ports.push_back(GCCW);
      progress("lcw paired with a reserved gccw flit before its preferred gcw");
    end
    take_deflected[GCCW] = 1'b1;
  endtask

  // pairing of two swaps and of rival candidates
  task automatic pairing_case();
    int swapped_ids [$];
    int swapped_ports [$];

    fill_all_queues();
    progress("every queue full, rings empty");
    swap_case("crossed pairs give four flits their preferred queue", LCCW, LCW, GCCW, GCW, 4'b1111,
              {2'(GCW), 2'(GCCW), 2'(LCW), 2'(LCCW)}, swapped_ids, swapped_ports);
    swap_case("crossed pairs win three to one", LCW, LCW, GCCW, GCW, 4'b1111,
              {2'(GCW), 2'(GCCW), 2'(LCW), 2'(LCCW)}, swapped_ids, swapped_ports);
    swap_case("straight pairs win three to one", LCW, LCW, GCW, GCCW, 4'b1111,
              {2'(GCCW), 2'(GCW), 2'(LCCW), 2'(LCW)}, swapped_ids, swapped_ports);
    swap_case("two to two goes to lcw with gcw", LCCW, LCW, GCW, GCCW, 4'b1111,
              {2'(GCCW), 2'(GCW), 2'(LCCW), 2'(LCW)}, swapped_ids, swapped_ports);
    swap_case("one to one goes to lcw with gcw", LCW, LCW, GCW, GCW, 4'b1111,
              {2'(GCCW), 2'(GCW), 2'(LCCW), 2'(LCW)}, swapped_ids, swapped_ports);
    swap_case("lcw pairs with its preferred gccw", LCW, LCW, GCCW, -1, 4'b0110,
              {2'(0), 2'(GCCW), 2'(LCW), 2'(0)}, swapped_ids, swapped_ports);
    swap_case("gccw pairs with its preferred lccw", -1, LCCW, GCCW, GCCW, 4'b1010,
              {2'(GCCW), 2'(0), 2'(LCCW), 2'(0)}, swapped_ids, swapped_ports);
    reserved_partner_case(swapped_ids, swapped_ports);
    foreach (swapped_ids[i]) expected_port[swapped_ids[i]] = byte'(swapped_ports[i]);
    protocol_drain(2000, "swap pairing");
  endtask

  task automatic run_stress();
    int seed;
    bring_up(2, 1);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ seed;
    for (int p = 0; p < PORTS; p++) set_traffic(p, TRAFFIC_EJECT, -1, -1, 100);
    repeat (200) begin
      for (int p = 0; p < PORTS; p++) begin
        if (random_below(4) == 0) inhibit_level[p] = ~inhibit_level[p];
        traffic_class[p] = random_below(5) - 1;
        traffic_target[p] = random_below(3) - 1;
        traffic_rate[p] = 60 + random_below(41);
      end
      step(50);
    end
    drain(5000);
  endtask

  // Throttle cases: destination, reserved class, spare class, reservation on the other
  // port of the pair, entries freed. Verilator inlines every call of a task that waits,
  // so the cases run from one loop to keep the bench's C++ and its compile time down.
  localparam int THROTTLE_CASES = 11;
  localparam int THROTTLE_CASE [THROTTLE_CASES][5] = '{
    // reservation on the partner port
    '{GCW, 0, 2, 0, 1},
    '{GCCW, 0, 3, 0, 1},
    '{LCW, 0, 1, 0, 1},
    '{LCCW, 1, 3, 0, 1},
    // reservation on the other port, spare class two codes away
    '{GCW, 1, 3, 1, 1},
    '{GCCW, 2, 0, 1, 1},
    '{LCW, 1, 3, 1, 1},
    '{LCCW, 0, 2, 1, 1},
    // spare class one code away
    '{GCCW, 0, 1, 1, 1},
    // two shared entries left for the competitors
    '{LCW, 2, 0, 0, 2},
    '{LCCW, 3, 1, 0, 2}
  };

  task automatic run_protocol();
    bring_up(2, 1);
    eject_log_on = 1'b1;
    for (int i = 0; i < THROTTLE_CASES; i++)
      throttle_clause_case(THROTTLE_CASE[i][0], THROTTLE_CASE[i][1], THROTTLE_CASE[i][2], THROTTLE_CASE[i][3] != 0,
                           THROTTLE_CASE[i][4]);
    for (int dest = 0; dest < PORTS; dest++) last_entries_case(dest);
    for (int dest = 0; dest < PORTS; dest++) release_delay_case(dest);
    reserved_tie_case(LCCW, GCW, 0, 1);
    reserved_tie_case(LCW, GCCW, 0, 2);
    raised_reservation_case(GCW, LCW);
    livelock_case();
    swap_burst_case();
    head_ready_case();
    escape_swap_case();
    longest_wait_case();
    pairing_case();
    check_counters(10'h1DF);

    // the reset clears the counters, so it comes last
    reset_accounting_case();
  endtask

  //--------------------------------------------------------------------------
  // run selection

  initial begin
    // define every variable, whatever the simulator fills in
    finished = 1'b0;
    fail_count = 0;
    cycle = 0;
    next_id = 1;
    outstanding = 0;
    lost_count = 0;
    taken_count = 0;
    random_state = 32'h1F2E_3D4C;
    checking = 1'b0;
    checking_status = 1'b0;
    strict_direction = 1'b0;
    ig_must_stay_low = 1'b0;
    measure_latency = 1'b0;
    eject_log_on = 1'b0;
    no_eject_from = -1;
    no_eject_to = -2;
    no_inject_from = -1;
    no_inject_to = -2;
    drop_from = -1;
    drop_to = -2;
    empty_from = -1;
    empty_to = -2;
    ig_low_from = -1;
    ig_low_to = -2;
    pair_from = -1;
    pair_to = -2;
    pair_cycles = 0;
    measure_from = -1;
    measure_to = -2;
    measure_transfers = 0;
    through_latency_max = 0;
    local_global_latency_max = 0;
    global_local_latency_max = 0;
    ig_prev = 4'b0;
    status_seen = 1'b0;
    ejects_local = 0;
    ejects_global = 0;
    rst_edge0 = 1;
    rst_release = -1;
    por_edge0 = 1;
    ahb_serial_next = 0;
    ahb_size = 3'b010;
    ahb_addr_pending = 1'b0;
    ahb_data_active = 1'b0;
    ahb_waits = 0;
    ahb_error_cycles = 0;
    for (int p = 0; p < PORTS; p++) begin
      line_delay[p] = p < 2 ? 48 - 3 : 22 - 3;
      fifo_last[p] = -1000;
      traffic_mode[p] = TRAFFIC_NONE;
      traffic_target[p] = -1;
      traffic_class[p] = -1;
      traffic_rate[p] = 0;
      traffic_class_odd[p] = -1;
      clear_from[p] = -1;
      clear_to[p] = -2;
      gap_from[p] = -1;
      gap_to[p] = -2;
      take_deflected[p] = 1'b0;
      remove_id[p] = 0;
      placed_count[p] = 0;
      placed_id[p] = 0;
      placed_cycle[p] = -1;
      measure_out[p] = 0;
      last_inject_cycle[p] = -1;
      last_inject_empty[p] = 1'b0;
      ig_rise_cycle[p] = -1;
      ig_fall_cycle[p] = -1;
      inhibit_since[p] = 0;
      for (int e = 0; e < EVENTS; e++) begin
        event_count[p][e] = 0;
        counter_value[p][e] = 0;
      end
      for (int i = 0; i < HISTORY; i++) begin
        history_valid[p][i] = 1'b0;
        history_flit[p][i] = '0;
        history_kind[p][i] = KIND_NONE;
        history_id[p][i] = 0;
      end
      for (int i = 0; i < LINE; i++) line_id[p][i] = 0;
    end

    // hold por_n and rst_n low at power-up
    rst_level = 1'b0;
    por_level = 1'b0;
    inhibit_level = 4'b0;
    rst_n = 1'b0;
    por_n = 1'b0;
    strap_ring_id = 3'd0;
    strap_side = 1'b0;
    in_valid = '0;
    in_flit = '0;
    ig_inhibit = 4'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0;
    hready_force_low = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    max_cycles = test_name == "workload" ? 30000 : test_name == "guarantee" ? 80000 : 20000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    load_vectors();
    $display("[0] %s: period %0.3f ns, N_CLASSES %0d", test_name, period_ns, N_CLASSES);

    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "single_class": run_single_class();
      "full_swap": run_full_swap();
      "reset": run_reset();
      "observer": run_observer();
      "errors": run_errors();
      "ahb": run_ahb();
      "por": run_por();
      "guarantee": run_guarantee();
      "protocol": run_protocol();
      "stress": run_stress();
      default: begin
        // let the white-box bench run its own steps
        if ($test$plusargs("driven")) wait (finished);
        else fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
