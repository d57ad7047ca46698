// Transfer switch
module rbr_switch
  import rbr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          req_eject,
  input  logic [3:0]          req_pref_ccw,
  input  logic [3:0]          req_reserved,
  input  logic [3:0]          req_head_ready,
  input  logic [7:0]          req_class,
  input  logic [3:0]          rsv_active,
  input  logic [3:0]          rsv_pref_ccw,
  input  logic [7:0]          rsv_class,
  output logic [3:0]          gnt_eject,
  output logic [3:0]          gnt_swap,
  input  logic [3:0]          xin_valid,
  input  logic [4*FLIT_W-1:0] xin_flit,
  input  logic [7:0]          xin_class,
  output logic [3:0]          xout_valid,
  output logic [4*FLIT_W-1:0] xout_flit,
  output logic [7:0]          xout_class,
  input  logic [3:0]          deq_valid,
  input  logic [7:0]          deq_class,
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]          scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]          scan_out
);

  logic reset_local_n;

  logic [4*N_CLASSES-1:0] admissible;
  logic [4*N_CLASSES*N_CLASSES-1:0] admissible_after;
  logic [7:0] flit_admissible;
  logic [7:0] eligible;
  logic [7:0] grant_to;
  logic [3:0] normal_grant;
  logic [3:0] swap_grant;
  logic [3:0] swap_ccw;

  logic [3:0] pref_ccw_q;
  logic [3:0] swap_ccw_q;
  logic [N_CLASSES-1:0] grant_class [4];
  logic [3:0] grant_ccw;

  // Retime the partition reset
  always_ff @(posedge clk) begin
    reset_local_n <= rst_n;
  end

  // Credit counts of each destination queue
  for (genvar d = 0; d < 4; d++) begin : g_queue
    localparam int FIRST = (d < PORT_LCW) ? PORT_LCW : PORT_GCW;
    localparam int SECOND = FIRST + 1;
    localparam logic CCW = 1'(d % 2);

    logic from_first;
    logic from_second;
    logic [N_CLASSES-1:0] write_onehot;

    assign from_first = gnt_eject[FIRST] && (grant_ccw[FIRST] == CCW);
    assign from_second = gnt_eject[SECOND] && (grant_ccw[SECOND] == CCW);
    assign write_onehot = ({N_CLASSES{from_first}} & grant_class[FIRST]) | ({N_CLASSES{from_second}} & grant_class[SECOND]);

    rbr_switch_credits u_credits (
      .clk              (clk),
      .reset_local_n    (reset_local_n),
      .grant_onehot     (write_onehot),
      .deq_valid        (deq_valid[d]),
      .deq_class        (deq_class[2 * d +: 2]),
      .admissible       (admissible[d * N_CLASSES +: N_CLASSES]),
      .admissible_after (admissible_after[d * N_CLASSES * N_CLASSES +: N_CLASSES * N_CLASSES])
    );
  end

  rbr_switch_arbiter u_arbiter (
    .clk              (clk),
    .reset_local_n    (reset_local_n),
    .req_eject        (req_eject),
    .req_pref_ccw     (req_pref_ccw),
    .req_reserved     (req_reserved),
    .req_class        (req_class),
    .rsv_active       (rsv_active),
    .rsv_pref_ccw     (rsv_pref_ccw),
    .rsv_class        (rsv_class),
    .admissible       (admissible),
    .admissible_after (admissible_after),
    .flit_admissible  (flit_admissible),
    .eligible         (eligible),
    .grant_to         (grant_to),
    .normal_grant     (normal_grant)
  );

  rbr_switch_swap u_swap (
    .req_eject       (req_eject),
    .req_pref_ccw    (req_pref_ccw),
    .req_reserved    (req_reserved),
    .req_head_ready  (req_head_ready),
    .flit_admissible (flit_admissible),
    .eligible        (eligible),
    .grant_to        (grant_to),
    .swap_grant      (swap_grant),
    .swap_ccw        (swap_ccw)
  );

  // Grant register
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      gnt_eject <= '0;
      gnt_swap <= '0;
    end else begin
      gnt_eject <= normal_grant | swap_grant;
      gnt_swap <= swap_grant;
    end
  end

  // Record the directions and decoded class of each source
  always_ff @(posedge clk) begin
    pref_ccw_q <= req_pref_ccw;
    swap_ccw_q <= swap_ccw;
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < N_CLASSES; c++) begin
        grant_class[s][c] <= map_class(req_class[2 * s +: 2]) == 2'(c);
      end
    end
  end

  // Route each granted flit after the edge
  // The swap partner is chosen late in the cycle, so the choice between it
  // and the preferred direction is made from the registers instead.
  assign grant_ccw = (gnt_swap & swap_ccw_q) | (~gnt_swap & pref_ccw_q);

  rbr_switch_crossbar u_crossbar (
    .clk           (clk),
    .reset_local_n (reset_local_n),
    .scan_en       (scan_en),
    .grant_ccw     (grant_ccw),
    .xin_valid     (xin_valid),
    .xin_flit      (xin_flit),
    .xin_class     (xin_class),
    .xout_valid    (xout_valid),
    .xout_flit     (xout_flit),
    .xout_class    (xout_class)
  );

  // Tie off scan until the flow stitches the chains
  assign scan_out = '0;

endmodule
