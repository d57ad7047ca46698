// Switch normal grants and retry throttle
module rbr_switch_arbiter
  import rbr_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_local_n,
  input  logic [3:0]                       req_eject,
  input  logic [3:0]                       req_pref_ccw,
  input  logic [3:0]                       req_reserved,
  input  logic [7:0]                       req_class,
  input  logic [3:0]                       rsv_active,
  input  logic [3:0]                       rsv_pref_ccw,
  input  logic [7:0]                       rsv_class,
  input  logic [4*N_CLASSES-1:0]           admissible,
  input  logic [4*N_CLASSES*N_CLASSES-1:0] admissible_after,
  output logic [7:0]                       flit_admissible,
  output logic [7:0]                       eligible,
  output logic [7:0]                       grant_to,
  output logic [3:0]                       normal_grant
);

  logic [N_CLASSES-1:0] unthrottled [4];
  logic [3:0] code_admissible [4];
  logic [3:0] code_unthrottled [4];
  logic [3:0] class_is [4];
  logic [3:0] pointer;

  // Port of the other ring in the given direction
  function automatic logic [1:0] other_port(input int port, input int ccw);
    return 2'((port < PORT_LCW) ? PORT_LCW + ccw : PORT_GCW + ccw);
  endfunction

  // Throttle against every reservation held for the destination
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int k = 0; k < N_CLASSES; k++) begin
        unthrottled[d][k] = 1'b1;
        for (int i = 0; i < 2; i++) begin
          logic [1:0] holder;
          int reserved_class;
          holder = other_port(d, i);
          reserved_class = int'(map_class(rsv_class[2 * holder +: 2]));
          if (rsv_active[holder] && (rsv_pref_ccw[holder] == 1'(d % 2))) begin
            unthrottled[d][k] = unthrottled[d][k] && admissible_after[(d * N_CLASSES + reserved_class) * N_CLASSES + k];
          end
        end
      end
    end
  end

  // Spread the class flags over the four class codes
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      for (int code = 0; code < 4; code++) begin
        code_admissible[d][code] = admissible[d * N_CLASSES + int'(map_class(2'(code)))];
        code_unthrottled[d][code] = unthrottled[d][map_class(2'(code))];
      end
    end
  end

  // Decode the request classes
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int code = 0; code < 4; code++) begin
        class_is[s][code] = req_class[2 * s +: 2] == 2'(code);
      end
    end
  end

  // Select by class and direction
  // The class decode is ANDed with each precomputed flag before the OR, so
  // the late class bits pass through one product and one sum only.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        logic [1:0] destination;
        logic [3:0] grantable;
        destination = other_port(s, p);
        grantable = code_admissible[destination] & ({4{req_reserved[s]}} | code_unthrottled[destination]);
        flit_admissible[2 * s + p] = |(class_is[s] & code_admissible[destination]);
        eligible[2 * s + p] = req_eject[s] && (req_pref_ccw[s] == 1'(p)) && (|(class_is[s] & grantable));
      end
    end
  end

  // Pick one writer per destination, reserved first, else round robin
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      logic [1:0] first;
      logic [1:0] second;
      logic first_wins;
      first = other_port(d, 0);
      second = other_port(d, 1);
      first_wins = (req_reserved[first] && !req_reserved[second]) ||
                   ((req_reserved[first] == req_reserved[second]) && !pointer[d]);
      grant_to[2 * d] = eligible[2 * first + d % 2] && (!eligible[2 * second + d % 2] || first_wins);
      grant_to[2 * d + 1] = eligible[2 * second + d % 2] && (!eligible[2 * first + d % 2] || !first_wins);
    end
  end

  // Collect the grants per source
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      normal_grant[s] = grant_to[2 * other_port(s, 0) + s % 2] || grant_to[2 * other_port(s, 1) + s % 2];
    end
  end

  // Hand the tie to the other source after each grant
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      pointer <= '0;
    end else begin
      for (int d = 0; d < 4; d++) begin
        if (grant_to[2 * d]) begin
          pointer[d] <= 1'b1;
        end else if (grant_to[2 * d + 1]) begin
          pointer[d] <= 1'b0;
        end
      end
    end
  end

endmodule
