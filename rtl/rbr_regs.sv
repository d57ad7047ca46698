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
  localparam int COUNTERS = PORTS * N_EVENTS;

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
  logic [COUNTERS-1:0] address_counter;

  assign transfer = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign control_page = ahb_haddr[11:5] == 7'd0;
  assign counter_page = ahb_haddr[11:8] == 4'h1;
  assign address_select = control_page ? REGISTERS'(1) << ahb_haddr[4:2] : '0;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_decode
    for (genvar e = 0; e < N_EVENTS; e++) begin : g_event_decode
      assign address_counter[p*N_EVENTS+e] = counter_page && ahb_haddr[7:6] == 2'(p) && ahb_haddr[5:2] == 4'(e);
    end
  end

  // Keep the address-phase register and the ERROR flops free of reset and
  // load them from the bus every cycle, so that no power-up state can hold.
  // ERROR is decided from the retimed reset, one cycle ahead of reset_n, so a
  // transfer sampled at the first edge after rst_n falls is refused.
  logic data_write;
  logic [REGISTERS-1:0] data_select;
  logic [COUNTERS-1:0] data_counter;
  logic error_first;
  logic error_second;

  always_ff @(posedge clk) begin
    data_write <= transfer && reset_retimed_n && ahb_hwrite;
    data_select <= transfer ? address_select : '0;
    data_counter <= transfer ? address_counter : '0;
    error_first <= transfer && !reset_retimed_n;
    error_second <= error_first;
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp = error_first || error_second;

  // decode the write strobes
  logic [REGISTERS-1:0] write_select;
  logic clear_request;

  assign write_select = data_write ? data_select : '0;
  assign clear_request = write_select[REG_CTRL] && ahb_hwdata[1];

  // Clear the counters one edge after the CTRL write, and read them as 0 in
  // between. This keeps the late hwdata[1] away from the 1280 counter flops.
  logic clear_pending;

  always_ff @(posedge clk) begin
    clear_pending <= clear_request;
  end

  // write control and thresholds
  logic count_enable;
  logic irq_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_enable <= 1'b1;
      irq_enable <= 1'b0;
      ig_threshold <= IG_THRESHOLD_RESET;
      obs_threshold <= OBS_THRESHOLD_RESET;
      rtt_global <= RTT_GLOBAL_RESET;
      rtt_local <= RTT_LOCAL_RESET;
    end else begin
      if (write_select[REG_CTRL]) begin
        count_enable <= ahb_hwdata[0];
        irq_enable <= ahb_hwdata[2];
      end
      if (write_select[REG_IG_THRESHOLD])
        ig_threshold <= ahb_hwdata[15:0];
      if (write_select[REG_OBS_THRESHOLD])
        obs_threshold <= ahb_hwdata[7:0];
      if (write_select[REG_RTT_GLOBAL])
        rtt_global <= ahb_hwdata[7:0];
      if (write_select[REG_RTT_LOCAL])
        rtt_local <= ahb_hwdata[7:0];
    end
  end

  // register the event pulses
  logic [4*N_EVENTS-1:0] event_q;

  always_ff @(posedge clk) begin
    event_q <= event_pulse;
  end

  // map error events to status bits
  logic [2*PORTS-1:0] error_set;
  logic [2*PORTS-1:0] error_clear;
  logic [2*PORTS-1:0] err_status;

  for (genvar p = 0; p < PORTS; p++) begin : g_error
    assign error_set[p] = event_q[p*N_EVENTS+EVT_UNCORRECTABLE];
    assign error_set[PORTS+p] = event_q[p*N_EVENTS+EVT_CORRECTED];
  end

  assign error_clear = write_select[REG_ERR_STATUS] ? ahb_hwdata[2*PORTS-1:0] : '0;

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

  // Select the counter of every port by address bits 5:2 alone, to keep the
  // address-phase path short. The read enable qualifies the port choice. It
  // is low for a read whose data phase is the cycle in which the clear is
  // pending, which reads 0.
  logic [N_EVENTS-1:0] read_event;
  logic read_enable;

  for (genvar e = 0; e < N_EVENTS; e++) begin : g_read_event
    assign read_event[e] = ahb_haddr[5:2] == 4'(e);
  end

  assign read_enable = transfer && !ahb_hwrite && counter_page && !clear_request;

  // count events
  logic [31:0] counter_data;

  rbr_event_counters u_counters (
    .clk          (clk),
    .reset_n      (reset_n),
    .event_pulse  (event_q),
    .count_enable (count_enable),
    .clear        (clear_pending),
    .write_select (data_counter),
    .write_enable (data_write),
    .write_data   (ahb_hwdata),
    .read_event   (read_event),
    .read_port    (ahb_haddr[7:6]),
    .read_enable  (read_enable),
    .read_data    (counter_data)
  );

  // Copy the straps for STRAPS and the ports. The pins are tied, so the copy
  // needs no reset, and it keeps their input delay off the ports' request path.
  always_ff @(posedge clk) begin
    straps <= {strap_side, strap_ring_id};
  end

  // assemble read values
  logic [31:0] read_value [REGISTERS];

  assign read_value[REG_ID] = ID_VALUE;
  assign read_value[REG_STRAPS] = {28'd0, straps};
  assign read_value[REG_CTRL] = {29'd0, irq_enable, 1'b0, count_enable};
  assign read_value[REG_IG_THRESHOLD] = {16'd0, ig_threshold};
  assign read_value[REG_OBS_THRESHOLD] = {24'd0, obs_threshold};
  assign read_value[REG_RTT_GLOBAL] = {24'd0, rtt_global};
  assign read_value[REG_RTT_LOCAL] = {24'd0, rtt_local};
  assign read_value[REG_ERR_STATUS] = {24'd0, err_status};

  // Read through the registered select, not a data register, so that a read
  // right after a write to the same register returns the new value.
  logic [31:0] register_data;

  always_comb begin
    register_data = '0;
    for (int index = 0; index < REGISTERS; index++) begin
      register_data = register_data | (read_value[index] & {32{data_select[index]}});
    end
  end

  assign ahb_hrdata = register_data | counter_data;

endmodule
