// Event counters
module rbr_event_counters
  import rbr_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [4*N_EVENTS-1:0] event_pulse,
  input  logic                  count_enable,
  input  logic                  clear,
  input  logic                  write_enable,
  input  logic [5:0]            write_address,
  input  logic [31:0]           write_data,
  input  logic [N_EVENTS-1:0]   read_event,
  input  logic [3:0]            read_port,
  input  logic                  read_enable,
  output logic [31:0]           read_data
);

  localparam int PORTS = 4;
  localparam int COUNTERS = PORTS * N_EVENTS;

  // decode the written counter, event e of port p at index p * N_EVENTS + e
  logic [COUNTERS-1:0] write_select;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_decode
    for (genvar e = 0; e < N_EVENTS; e++) begin : g_event_decode
      assign write_select[p*N_EVENTS+e] = write_enable && write_address == {2'(p), 4'(e)};
    end
  end

  // Reads take the counters as they are in the wait state, after the edge
  // that ends the address phase, so a read shows every event counted up to
  // that edge. Let a write or a clear keep the event counted at its landing
  // edge, so that only the events of the edge before it are lost. At most
  // one counter is written at a time, so the written value's carry-in comes
  // from the increments of the written port's counters alone. Each port has
  // its own adder beside its counters: one adder with a carry-in from all 40
  // increments made one path from the enable through every port's events to
  // every counter, across both halves of the register block (run 33, -125 ps
  // at global route).
  logic [31:0] count [COUNTERS];
  logic [COUNTERS-1:0] increment;
  logic [31:0] written_next [PORTS];

  assign increment = count_enable ? event_pulse : '0;

  for (genvar p = 0; p < PORTS; p++) begin : g_port_write
    assign written_next[p] = write_data
      + 32'(|(write_select[p*N_EVENTS +: N_EVENTS] & increment[p*N_EVENTS +: N_EVENTS]));
  end

  // count the events
  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!reset_n)
        count[index] <= '0;
      else if (write_select[index])
        count[index] <= written_next[index / N_EVENTS];
      else if (clear)
        count[index] <= 32'(increment[index]);
      else if (increment[index])
        count[index] <= count[index] + 32'd1;
    end
  end

  // Select the addressed event of the addressed port in the wait state, from
  // the selects that the address phase registers, and zero the other ports'
  // read words, so that the last data-phase cycle merges the four words under
  // one registered enable. The data-phase merge behind four registered port
  // selects was the top's worst path (run 39, -28.0 ps at global route,
  // port_select to ahb_hrdata).
  logic [31:0] port_next [PORTS];
  logic [31:0] port_word [PORTS];
  logic read_valid;

  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      port_next[port] = '0;
      for (int event_index = 0; event_index < N_EVENTS; event_index++) begin
        port_next[port] = port_next[port]
          | (count[port*N_EVENTS+event_index] & {32{read_port[port] && read_event[event_index]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    port_word <= port_next;
    read_valid <= read_enable;
  end

  // merge the port words, at most one is not zero
  always_comb begin
    read_data = '0;
    for (int port = 0; port < PORTS; port++) begin
      read_data = read_data | port_word[port];
    end
    read_data = read_data & {32{read_valid}};
  end

endmodule
