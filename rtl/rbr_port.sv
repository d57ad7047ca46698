// Ring port partition
module rbr_port
  import rbr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                pass_clear,
  input  logic                role_global,
  input  logic [2:0]          strap_ring_id,
  input  logic                strap_side,
  input  logic                ring_in_valid,
  input  logic [FLIT_W-1:0]   ring_in_flit,
  output logic                ring_out_valid,
  output logic [FLIT_W-1:0]   ring_out_flit,
  output logic                req_eject,
  output logic                req_pref_ccw,
  output logic [1:0]          req_class,
  output logic                req_reserved,
  output logic                req_head_ready,
  output logic                rsv_active,
  output logic                rsv_pref_ccw,
  output logic [1:0]          rsv_class,
  input  logic                gnt_eject,
  input  logic                gnt_swap,
  output logic [FLIT_W-1:0]   ej_flit,
  output logic [1:0]          ej_class,
  input  logic                wr_valid,
  input  logic [FLIT_W-1:0]   wr_flit,
  input  logic [1:0]          wr_class,
  output logic                deq_valid,
  output logic [1:0]          deq_class,
  input  logic                ig_inhibit,
  output logic                ig_req,
  input  logic [7:0]          cfg_obs_threshold,
  input  logic [7:0]          cfg_rtt,
  input  logic [15:0]         cfg_ig_threshold,
  output logic [N_EVENTS-1:0] event_pulse,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  logic                reset_local_n;
  logic                slot_valid;
  logic [HDR_W-1:0]    request_header;
  logic                dec_passes;
  logic                head_available;
  logic [FLIT_W-1:0]   head_flit;
  logic                inject;
  logic                swap;
  logic                passed;
  logic                deflected;
  logic                inhibited;
  logic                write_valid;
  logic                deq_corrected;
  logic                deq_uncorrectable;
  logic                ig_rise;
  logic [N_EVENTS-1:0] event_now;
  logic                role_global_q;
  logic [2:0]          strap_ring_id_q;
  logic                strap_side_q;

  // retime the reset
  always_ff @(posedge clk) begin
    reset_local_n <= rst_n;
  end

  // Register the role and the straps, which are tied, so that the request
  // decode starts from local flops and not from a far pin.
  always_ff @(posedge clk) begin
    role_global_q <= role_global;
    strap_ring_id_q <= strap_ring_id;
    strap_side_q <= strap_side;
  end

  // pass or fill the ring slot
  rbr_port_pass u_pass (
    .clk              (clk),
    .reset_local_n    (reset_local_n),
    .pass_clear       (pass_clear),
    .role_global      (role_global_q),
    .strap_ring_id    (strap_ring_id_q),
    .strap_side       (strap_side_q),
    .ring_in_valid    (ring_in_valid),
    .ring_in_flit     (ring_in_flit),
    .ring_out_valid   (ring_out_valid),
    .ring_out_flit    (ring_out_flit),
    .slot_valid       (slot_valid),
    .request          (req_eject),
    .request_pref_ccw (req_pref_ccw),
    .request_class    (req_class),
    .request_header   (request_header),
    .gnt_eject        (gnt_eject),
    .gnt_swap         (gnt_swap),
    .ej_flit          (ej_flit),
    .ej_class         (ej_class),
    .dec_passes       (dec_passes),
    .head_available   (head_available),
    .head_flit        (head_flit),
    .ig_inhibit       (ig_inhibit),
    .inject           (inject),
    .swap             (swap),
    .passed           (passed),
    .deflected        (deflected),
    .inhibited        (inhibited)
  );

  // watch a deflected flit
  rbr_port_observer u_observer (
    .clk               (clk),
    .reset_local_n     (reset_local_n),
    .scan_en           (scan_en),
    .cfg_obs_threshold (cfg_obs_threshold),
    .cfg_rtt           (cfg_rtt),
    .slot_valid        (slot_valid),
    .request           (req_eject),
    .request_header    (request_header),
    .request_pref_ccw  (req_pref_ccw),
    .request_class     (req_class),
    .gnt_eject         (gnt_eject),
    .req_reserved      (req_reserved),
    .rsv_active        (rsv_active),
    .rsv_pref_ccw      (rsv_pref_ccw),
    .rsv_class         (rsv_class)
  );

  // queue the transfers
  rbr_port_queue u_queue (
    .clk               (clk),
    .reset_local_n     (reset_local_n),
    .scan_en           (scan_en),
    .wr_valid          (wr_valid),
    .wr_flit           (wr_flit),
    .wr_class          (wr_class),
    .inject            (inject),
    .dec_passes        (dec_passes),
    .write_valid       (write_valid),
    .head_available    (head_available),
    .head_flit         (head_flit),
    .req_head_ready    (req_head_ready),
    .deq_valid         (deq_valid),
    .deq_class         (deq_class),
    .deq_corrected     (deq_corrected),
    .deq_uncorrectable (deq_uncorrectable)
  );

  // guarantee injection
  rbr_port_guarantee u_guarantee (
    .clk              (clk),
    .reset_local_n    (reset_local_n),
    .cfg_ig_threshold (cfg_ig_threshold),
    .head_available   (head_available),
    .inject           (inject),
    .swap             (swap),
    .ig_req           (ig_req),
    .ig_rise          (ig_rise)
  );

  // register the events
  assign event_now[EVT_PASSED] = passed;
  assign event_now[EVT_EJECTED] = gnt_eject;
  assign event_now[EVT_TRANSFERRED_IN] = write_valid;
  assign event_now[EVT_INJECTED] = inject;
  assign event_now[EVT_DEFLECTED] = deflected;
  assign event_now[EVT_SWAPPED] = swap;
  assign event_now[EVT_CORRECTED] = deq_corrected;
  assign event_now[EVT_UNCORRECTABLE] = deq_uncorrectable;
  assign event_now[EVT_IG_REQUEST] = ig_rise;
  assign event_now[EVT_INHIBITED] = inhibited;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= event_now;
    end
  end

  // leave the scan chains to the flow
  assign scan_out = 2'b00;

endmodule
