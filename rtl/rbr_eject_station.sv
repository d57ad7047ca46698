// Eject station T_EJ
module rbr_eject_station
  import rbr_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              gnt_eject,
  input  logic [FLIT_W-1:0] ej_flit,
  input  logic [1:0]        ej_class,
  output logic              xin_valid,
  output logic [FLIT_W-1:0] xin_flit,
  output logic [1:0]        xin_class
);

  logic data_clk;

  // gate the data clock with the grant
  rbr_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (gnt_eject),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  // register the grant as valid
  always_ff @(posedge clk) begin
    if (!reset_n)
      xin_valid <= 1'b0;
    else
      xin_valid <= gnt_eject;
  end

  // capture flit and class
  always_ff @(posedge data_clk) begin
    xin_flit <= ej_flit;
    xin_class <= ej_class;
  end

endmodule
