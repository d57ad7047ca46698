// Ring port pass path
module rbr_port_pass
  import rbr_pkg::*;
(
  input  logic              clk,
  input  logic              reset_local_n,
  input  logic              pass_clear,
  input  logic              role_global,
  input  logic [2:0]        strap_ring_id,
  input  logic              strap_side,
  input  logic              ring_in_valid,
  input  logic [FLIT_W-1:0] ring_in_flit,
  output logic              ring_out_valid,
  output logic [FLIT_W-1:0] ring_out_flit,
  output logic              slot_valid,
  output logic              request,
  output logic              request_pref_ccw,
  output logic [1:0]        request_class,
  output logic [HDR_W-1:0]  request_header,
  input  logic              gnt_eject,
  input  logic              gnt_swap,
  output logic [FLIT_W-1:0] ej_flit,
  output logic [1:0]        ej_class,
  output logic              dec_passes,
  input  logic              head_available,
  input  logic [FLIT_W-1:0] head_flit,
  input  logic              ig_inhibit,
  output logic              inject,
  output logic              swap,
  output logic              passed,
  output logic              deflected,
  output logic              inhibited
);

  logic              in_valid;
  logic [FLIT_W-1:0] in_flit;
  logic              in_eject;
  logic              dec_valid;
  logic              dec_requested;
  logic [1:0]        dec_class;
  logic [FLIT_W-1:0] dec_flit;
  logic              swap_ready;
  logic              inject_ready;
  logic              fill_empty;
  logic              pass;
  logic              out_valid;
  logic [FLIT_W-1:0] out_flit;

  // capture the ring input
  always_ff @(posedge clk) begin
    in_valid <= ring_in_valid & !pass_clear;
    in_flit <= ring_in_flit;
  end

  // decode and request
  assign request_header = in_flit[HDR_LSB +: HDR_W];

  rbr_port_decode u_decode (
    .header        (request_header),
    .role_global   (role_global),
    .strap_ring_id (strap_ring_id),
    .strap_side    (strap_side),
    .eject         (in_eject),
    .pref_ccw      (request_pref_ccw),
    .class_mapped  (request_class)
  );

  assign slot_valid = in_valid;
  assign request = in_valid & in_eject & reset_local_n;

  // hold the flit during the grant
  always_ff @(posedge clk) begin
    dec_valid <= in_valid & !pass_clear;
    dec_requested <= request & !pass_clear;
    dec_class <= request_class;
    dec_flit <= in_flit;
  end

  assign ej_flit = dec_flit;
  assign ej_class = dec_class;
  assign dec_passes = dec_valid & !dec_requested;

  // settle the grant-independent terms
  // The grants arrive late in the cycle, so every other input of the output select is
  // reduced here and the grants pass through one complex gate before the select fan-out.
  assign swap_ready = head_available & reset_local_n;
  assign inject_ready = swap_ready & !ig_inhibit & !pass_clear;
  assign fill_empty = inject_ready & !dec_valid;

  // select pass or inject
  assign swap = gnt_swap & swap_ready;
  assign inject = swap | fill_empty | (gnt_eject & inject_ready);
  assign pass = dec_valid & !gnt_eject;

  always_ff @(posedge clk) begin
    out_valid <= (inject | pass) & !pass_clear;
    out_flit <= inject ? head_flit : dec_flit;
  end

  assign ring_out_valid = out_valid;
  assign ring_out_flit = out_flit;

  // report the slot outcome
  assign passed = pass & !pass_clear;
  assign deflected = dec_requested & !gnt_eject;
  assign inhibited = swap_ready & ig_inhibit & (!dec_valid | gnt_eject) & !gnt_swap;

endmodule
