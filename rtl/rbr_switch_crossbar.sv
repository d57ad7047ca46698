// Switch output crossbar
module rbr_switch_crossbar
  import rbr_pkg::*;
(
  input  logic                clk,
  input  logic                reset_local_n,
  input  logic                scan_en,
  input  logic [3:0]          grant_ccw,
  input  logic [3:0]          xin_valid,
  input  logic [4*FLIT_W-1:0] xin_flit,
  input  logic [7:0]          xin_class,
  output logic [3:0]          xout_valid,
  output logic [4*FLIT_W-1:0] xout_flit,
  output logic [7:0]          xout_class
);

  logic [3:0] route_ccw;
  logic [3:0] take_first;
  logic [3:0] take_second;
  logic [3:0] write_valid;

  // Align the routing with the eject stations
  always_ff @(posedge clk) begin
    route_ccw <= grant_ccw;
  end

  // Choose between the two ports of the other ring
  for (genvar d = 0; d < 4; d++) begin : g_output
    localparam int FIRST = (d < PORT_LCW) ? PORT_LCW : PORT_GCW;
    localparam int SECOND = FIRST + 1;
    localparam logic CCW = 1'(d % 2);

    logic gated_clk;
    logic [FLIT_W-1:0] flit_q;
    logic [1:0] class_q;

    assign take_first[d] = xin_valid[FIRST] && (route_ccw[FIRST] == CCW);
    assign take_second[d] = xin_valid[SECOND] && (route_ccw[SECOND] == CCW);
    assign write_valid[d] = take_first[d] || take_second[d];

    rbr_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write_valid[d]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      flit_q <= take_second[d] ? xin_flit[SECOND * FLIT_W +: FLIT_W] : xin_flit[FIRST * FLIT_W +: FLIT_W];
      class_q <= take_second[d] ? xin_class[2 * SECOND +: 2] : xin_class[2 * FIRST +: 2];
    end

    assign xout_flit[d * FLIT_W +: FLIT_W] = flit_q;
    assign xout_class[2 * d +: 2] = class_q;
  end

  // S_OUT valid bits
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      xout_valid <= '0;
    end else begin
      xout_valid <= write_valid;
    end
  end

endmodule
