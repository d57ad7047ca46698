// Event counters
module rbr_event_counters
  import rbr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [4*N_EVENTS-1:0] event_pulse,
  input  logic                  count_enable,
  input  logic                  clear,
  input  logic [4*N_EVENTS-1:0] write_select,
  input  logic                  write_enable,
  input  logic [31:0]           write_data,
  input  logic [N_EVENTS-1:0]   read_event,
  input  logic [1:0]            read_port,
  input  logic                  read_enable,
  output logic [31:0]           read_data
);

  localparam int PORTS = 4;
  localparam int COUNTERS = PORTS * N_EVENTS;

  // Reads take the counters as they are in the address phase, so a read
  // shows an event one cycle after its counter counts it. Let a write or a
  // clear keep the event counted at its own edge, so that this delay is the
  // same for every event.
  logic [31:0] count [COUNTERS];
  logic [COUNTERS-1:0] increment;
  logic [31:0] written_next;

  assign increment = count_enable ? event_pulse : '0;
  assign written_next = write_data + 32'(|(write_select & increment));

  // count event e of port p at index p * N_EVENTS + e
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_n)
        count[index] <= '0;
      else if (write_enable && write_select[index])
        count[index] <= written_next;
      else if (clear)
        count[index] <= 32'(increment[index]);
      else if (increment[index])
        count[index] <= count[index] + 32'd1;
    end
  end

  // select the addressed event of every port
  logic [31:0] port_next [PORTS];
  logic [31:0] port_word [PORTS];

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_next[port] = '0;
      for (int event_index = 0; event_index < N_EVENTS; event_index++) begin
        port_next[port] = port_next[port]
          | (count[port*N_EVENTS+event_index] & {32{read_event[event_index]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    port_word <= port_next;
  end

  // Return a write that lands at the start of the data phase from its own
  // copy, and read a clear that lands there as 0. The write wins over the
  // clear, as in the counters.
  logic write_hit_next;
  logic write_hit;
  logic [31:0] write_word;
  logic [PORTS-1:0] port_select;

  assign write_hit_next = read_enable && write_enable
                          && |(write_select[N_EVENTS*int'(read_port) +: N_EVENTS] & read_event);

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      port_select[port] <= read_enable && !clear && !write_hit_next && read_port == 2'(port);
    end
    write_hit <= write_hit_next;
    write_word <= write_data;
  end

  // merge the port words and the write, at most one is selected
  always_comb begin
    read_data = write_word & {32{write_hit}};
    for (int port = 0; port < PORTS; port++) begin
      read_data = read_data | (port_word[port] & {32{port_select[port]}});
    end
  end

endmodule
