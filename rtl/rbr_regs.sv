// AHB-Lite register block
module rbr_regs
  import rbr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_retimed_n,
  input  logic                  reset_n,

  // AHB-Lite subordinate
  input  logic                  ahb_hsel,
  // Every access is a full word, so hsize, haddr[1:0] and htrans[0] are not used.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic [2:0]            ahb_hsize,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  ahb_hwrite,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hresp,

  // straps and events
  input  logic [2:0]            strap_ring_id,
  input  logic                  strap_side,
  output logic [3:0]            straps,
  input  logic [4*N_EVENTS-1:0] event_pulse,

  // configuration
  output logic [15:0]           ig_threshold,
  output logic [7:0]            obs_threshold,
  output logic [7:0]            rtt_global,
  output logic [7:0]            rtt_local,
  output logic                  irq
);

  localparam int PORTS = 4;

  // register map, word index within 0x000 to 0x01C
  localparam int REG_ID = 0;
  localparam int REG_STRAPS = 1;
  localparam int REG_CTRL = 2;
  localparam int REG_IG_THRESHOLD = 3;
  localparam int REG_OBS_THRESHOLD = 4;
  localparam int REG_RTT_GLOBAL = 5;
  localparam int REG_RTT_LOCAL = 6;
  localparam int REG_ERR_STATUS = 7;
  localparam int REGISTERS = 8;

  // identification and reset values
  localparam logic [31:0] ID_VALUE = 32'h5242_0100 + 32'(N_CLASSES);
  localparam logic [15:0] IG_THRESHOLD_RESET = 16'd100;
  localparam logic [7:0] OBS_THRESHOLD_RESET = 8'd3;
  localparam logic [7:0] RTT_GLOBAL_RESET = 8'd48;
  localparam logic [7:0] RTT_LOCAL_RESET = 8'd22;

  // decode the address phase
  logic transfer;
  logic control_page;
  logic counter_page;
  logic [REGISTERS-1:0] address_select;
  logic address_counter;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign control_page = ahb_haddr[11:5] == 7'd0;
  assign counter_page = ahb_haddr[11:8] == 4'h1;
  assign address_select = control_page ? REGISTERS'(1) << ahb_haddr[4:2] : '0;
  assign address_counter = counter_page && ahb_haddr[5:2] < 4'(N_EVENTS);

  // Keep the address-phase register and the ERROR flops free of reset and
  // load them from the bus every cycle, so that no power-up state can hold.
  // ERROR is decided from the retimed reset, one cycle ahead of reset_n, so a
  // transfer sampled at the first edge after rst_n falls is refused.
  // A read gets one wait state, or the first ERROR cycle in its place.
  logic data_write;
  logic data_read;
  logic [REGISTERS-1:0] data_select;
  logic data_counter;
  logic [5:0] data_counter_index;
  logic read_wait;
  logic error_first;
  logic error_second;

  always_ff @(posedge clk) begin
    data_write <= transfer && reset_retimed_n && ahb_hwrite;
    data_read <= transfer && !ahb_hwrite;
    data_select <= transfer ? address_select : '0;
    data_counter <= transfer && address_counter;
    data_counter_index <= ahb_haddr[7:2];
    read_wait <= transfer && reset_retimed_n && !ahb_hwrite;
    error_first <= transfer && !reset_retimed_n;
    error_second <= error_first;
  end

  assign ahb_hreadyout = !error_first && !read_wait;
  assign ahb_hresp = error_first || error_second;

  // Capture the write beside the pins at the end of its data phase, and let
  // it land in the registers and counters at the next edge. No path from
  // ahb_hwdata then crosses the band in the data phase. The stage has no
  // reset: a refused transfer never enters it, and a write that lands in
  // reset loses to the reset value.
  logic [REGISTERS-1:0] ahb_write_register;
  logic ahb_write_counter;
  logic [5:0] ahb_write_counter_index;
  logic [31:0] ahb_write_data;

  always_ff @(posedge clk) begin
    ahb_write_register <= data_write ? data_select : '0;
    ahb_write_counter <= data_write && data_counter;
    ahb_write_counter_index <= data_counter_index;
    ahb_write_data <= ahb_hwdata;
  end

  // decode the landing write
  logic clear_landing;
  logic [2*PORTS-1:0] error_clear;

  assign clear_landing = ahb_write_register[REG_CTRL] && ahb_write_data[1];
  assign error_clear = ahb_write_register[REG_ERR_STATUS] ? ahb_write_data[2*PORTS-1:0] : '0;

  // select the written or the held value of each register
  logic count_enable;
  logic irq_enable;
  logic count_enable_next;
  logic irq_enable_next;
  logic [15:0] ig_threshold_next;
  logic [7:0] obs_threshold_next;
  logic [7:0] rtt_global_next;
  logic [7:0] rtt_local_next;

  assign count_enable_next = ahb_write_register[REG_CTRL] ? ahb_write_data[0] : count_enable;
  assign irq_enable_next = ahb_write_register[REG_CTRL] ? ahb_write_data[2] : irq_enable;
  assign ig_threshold_next = ahb_write_register[REG_IG_THRESHOLD] ? ahb_write_data[15:0] : ig_threshold;
  assign obs_threshold_next = ahb_write_register[REG_OBS_THRESHOLD] ? ahb_write_data[7:0] : obs_threshold;
  assign rtt_global_next = ahb_write_register[REG_RTT_GLOBAL] ? ahb_write_data[7:0] : rtt_global;
  assign rtt_local_next = ahb_write_register[REG_RTT_LOCAL] ? ahb_write_data[7:0] : rtt_local;

  // write control and thresholds
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_enable <= 1'b1;
      irq_enable <= 1'b0;
      ig_threshold <= IG_THRESHOLD_RESET;
      obs_threshold <= OBS_THRESHOLD_RESET;
      rtt_global <= RTT_GLOBAL_RESET;
      rtt_local <= RTT_LOCAL_RESET;
    end else begin
      count_enable <= count_enable_next;
      irq_enable <= irq_enable_next;
      ig_threshold <= ig_threshold_next;
      obs_threshold <= obs_threshold_next;
      rtt_global <= rtt_global_next;
      rtt_local <= rtt_local_next;
    end
  end

  // register the event pulses
  logic [4*N_EVENTS-1:0] event_q;

  always_ff @(posedge clk) begin
    event_q <= event_pulse;
  end

  // map error events to status bits
  logic [2*PORTS-1:0] error_set;
  logic [2*PORTS-1:0] err_status;

  for (genvar p = 0; p < PORTS; p++) begin : g_error
    assign error_set[p] = event_q[p*N_EVENTS+EVT_UNCORRECTABLE];
    assign error_set[PORTS+p] = event_q[p*N_EVENTS+EVT_CORRECTED];
  end

  // A new error wins over a write-one-to-clear of the same bit, to avoid losing it.
  always_ff @(posedge clk) begin
    if (!reset_n)
      err_status <= '0;
    else
      err_status <= (err_status & ~error_clear) | error_set;
  end

  // register the interrupt
  always_ff @(posedge clk) begin
    if (!reset_n)
      irq <= 1'b0;
    else
      irq <= irq_enable && (|err_status[PORTS-1:0]);
  end

  // Decode a counter read in its address phase and register the selects, so
  // that nothing from ahb_haddr reaches the counters in that cycle. A counter
  // write whose data phase ends with the address phase lands at the edge that
  // loads the counters' read words, too late for them, so the read takes the
  // write's data from the stage instead.
  logic read_counter;
  logic forward_next;
  logic [N_EVENTS-1:0] read_event_next;
  logic [PORTS-1:0] read_port_next;

  assign read_counter = transfer && !ahb_hwrite && counter_page;
  assign forward_next = read_counter && data_write && data_counter && ahb_haddr[7:2] == data_counter_index;

  for (genvar e = 0; e < N_EVENTS; e++) begin : g_read_event
    assign read_event_next[e] = ahb_haddr[5:2] == 4'(e);
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_read_port
    assign read_port_next[p] = read_counter && ahb_haddr[7:6] == 2'(p);
  end

  // register the read selects
  logic [N_EVENTS-1:0] read_event;
  logic [PORTS-1:0] read_port;
  logic read_counter_valid;
  logic read_forward;

  always_ff @(posedge clk) begin
    read_event <= read_event_next;
    read_port <= read_port_next;
    read_counter_valid <= read_counter && !forward_next;
    read_forward <= forward_next;
  end

  // A clear that waits in the stage in the wait state lands at the edge that
  // loads the read words, so the counter read returns 0.
  logic read_enable;

  assign read_enable = read_counter_valid && !clear_landing;

  // count events
  logic [31:0] counter_data;

  rbr_event_counters u_counters (
    .clk           (clk),
    .reset_n       (reset_n),
    .event_pulse   (event_q),
    .count_enable  (count_enable),
    .clear         (clear_landing),
    .write_enable  (ahb_write_counter),
    .write_address (ahb_write_counter_index),
    .write_data    (ahb_write_data),
    .read_event    (read_event),
    .read_port     (read_port),
    .read_enable   (read_enable),
    .read_data     (counter_data)
  );

  // Copy the straps for STRAPS and the ports. The pins are tied, so the copy
  // needs no reset, and it keeps their input delay off the ports' request path.
  always_ff @(posedge clk) begin
    straps <= {strap_side, strap_ring_id};
  end

  // Assemble the read values with the write that waits in the stage, so that
  // a read right after a write to the same register returns the new value.
  // A status bit that an error sets at the landing edge shows from the next
  // read on, as it would without the write.
  logic [31:0] read_value [REGISTERS];

  assign read_value[REG_ID] = ID_VALUE;
  assign read_value[REG_STRAPS] = {28'd0, straps};
  assign read_value[REG_CTRL] = {29'd0, irq_enable_next, 1'b0, count_enable_next};
  assign read_value[REG_IG_THRESHOLD] = {16'd0, ig_threshold_next};
  assign read_value[REG_OBS_THRESHOLD] = {24'd0, obs_threshold_next};
  assign read_value[REG_RTT_GLOBAL] = {24'd0, rtt_global_next};
  assign read_value[REG_RTT_LOCAL] = {24'd0, rtt_local_next};
  assign read_value[REG_ERR_STATUS] = {24'd0, err_status & ~error_clear};

  // select the read value in the wait state
  logic [REGISTERS-1:0] read_select;
  logic [31:0] read_next;

  assign read_select = data_read ? data_select : '0;

  always_comb begin
    read_next = ahb_write_data & {32{read_forward}};
    for (int index = 0; index < REGISTERS; index++) begin
      read_next = read_next | (read_value[index] & {32{read_select[index]}});
    end
  end

  // Load the read word in every cycle. It is 0 in the wait state, since no
  // read is taken at the edge before another transfer.
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    read_word <= read_next;
  end

  assign ahb_hrdata = read_word | counter_data;

endmodule
