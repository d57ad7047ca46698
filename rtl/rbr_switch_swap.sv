// Switch swap pairing
module rbr_switch_swap (
  input  logic [3:0] req_eject,
  input  logic [3:0] req_pref_ccw,
  input  logic [3:0] req_reserved,
  input  logic [3:0] req_head_ready,
  input  logic [7:0] flit_admissible,
  input  logic [7:0] eligible,
  input  logic [7:0] grant_to,
  output logic [3:0] swap_grant,
  output logic [3:0] swap_ccw
);

  // Pairs are indexed [local direction][global direction]
  logic [7:0] swappable;
  logic [1:0] candidate [2];
  logic [1:0] rival_global [2];
  logic [1:0] rival_local [2];
  logic [1:0] pair [2];
  logic [2:0] straight_votes;
  logic take_straight;

  // Mark the flits that could leave by a swap in each direction
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 2; p++) begin
        swappable[2 * s + p] = req_eject[s] && req_head_ready[s] && !flit_admissible[2 * s + p];
      end
    end
  end

  // Find the pairs that rule 4 allows
  // A normal write into either queue or a normal grant of either port rules
  // the pair out. Writes from the pair's own ports need no term, because
  // the pair requires both flits to be inadmissible there.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int g = 0; g < 2; g++) begin
        candidate[l][g] = swappable[2 * (2 + l) + g] && swappable[2 * g + l] &&
                          !eligible[2 * (3 - l) + g] && !eligible[2 * (1 - g) + l] &&
                          !grant_to[2 * (1 - g) + l] && !grant_to[2 * (3 - l) + g];
      end
    end
  end

  // Rank competing single pairs, reserved partner first, else preferred
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int g = 0; g < 2; g++) begin
        rival_global[l][g] = (req_reserved[1 - g] && !req_reserved[g]) ||
                             ((req_reserved[1 - g] == req_reserved[g]) && (req_pref_ccw[2 + l] != 1'(g)));
        rival_local[l][g] = (req_reserved[3 - l] && !req_reserved[2 + l]) ||
                            ((req_reserved[3 - l] == req_reserved[2 + l]) && (req_pref_ccw[g] != 1'(l)));
      end
    end
  end

  // Vote between the two double pairings, a tie going straight
  assign straight_votes = 3'(!req_pref_ccw[0]) + 3'(req_pref_ccw[1]) + 3'(!req_pref_ccw[2]) + 3'(req_pref_ccw[3]);
  assign take_straight = straight_votes >= 3'd2;

  // Choose the pairs
  // A pair is taken alone, as half of the only double pairing, as half of
  // the double pairing that wins the vote, or as the winner of a single
  // pair that competes for one of its ports.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int g = 0; g < 2; g++) begin
        logic shares_local;
        logic shares_global;
        logic opposite;
        shares_local = candidate[l][1 - g];
        shares_global = candidate[1 - l][g];
        opposite = candidate[1 - l][1 - g];
        pair[l][g] = candidate[l][g] &&
                     ((!shares_local && !shares_global) ||
                      (shares_local && !shares_global && (opposite || !rival_global[l][g])) ||
                      (!shares_local && shares_global && (opposite || !rival_local[l][g])) ||
                      (shares_local && shares_global && opposite && (take_straight == (l == g))));
      end
    end
  end

  // Grant both ports of each pair and name the partner
  // Each port's grant is taken from the candidates directly rather than as
  // an OR of its chosen pairs, to keep it off the deeper pair logic.
  for (genvar l = 0; l < 2; l++) begin : g_local
    assign swap_grant[2 + l] = (candidate[l][0] && (candidate[1 - l][1] || !candidate[1 - l][0] || !rival_local[l][0])) ||
                               (candidate[l][1] && (candidate[1 - l][0] || !candidate[1 - l][1] || !rival_local[l][1]));
    assign swap_ccw[2 + l] = pair[l][1];
  end

  for (genvar g = 0; g < 2; g++) begin : g_global
    assign swap_grant[g] = (candidate[0][g] && (candidate[1][1 - g] || !candidate[0][1 - g] || !rival_global[0][g])) ||
                           (candidate[1][g] && (candidate[0][1 - g] || !candidate[1][1 - g] || !rival_global[1][g]));
    assign swap_ccw[g] = pair[1][g];
  end

endmodule
