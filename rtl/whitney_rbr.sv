// Whitney-RBR bridge stop
module whitney_rbr
  import rbr_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              por_n,
  input  logic [2:0]        strap_ring_id,
  input  logic              strap_side,

  // global ring
  input  logic              gcw_in_valid,
  input  logic [FLIT_W-1:0] gcw_in_flit,
  output logic              gcw_out_valid,
  output logic [FLIT_W-1:0] gcw_out_flit,
  input  logic              gccw_in_valid,
  input  logic [FLIT_W-1:0] gccw_in_flit,
  output logic              gccw_out_valid,
  output logic [FLIT_W-1:0] gccw_out_flit,

  // local ring
  input  logic              lcw_in_valid,
  input  logic [FLIT_W-1:0] lcw_in_flit,
  output logic              lcw_out_valid,
  output logic [FLIT_W-1:0] lcw_out_flit,
  input  logic              lccw_in_valid,
  input  logic [FLIT_W-1:0] lccw_in_flit,
  output logic              lccw_out_valid,
  output logic [FLIT_W-1:0] lccw_out_flit,

  // ring coordinator
  output logic [3:0]        ig_req,
  input  logic [3:0]        ig_inhibit,

  // AHB-Lite subordinate
  input  logic              ahb_hsel,
  input  logic [11:0]       ahb_haddr,
  input  logic [1:0]        ahb_htrans,
  input  logic              ahb_hwrite,
  input  logic [2:0]        ahb_hsize,
  input  logic [31:0]       ahb_hwdata,
  input  logic              ahb_hready,
  output logic              ahb_hreadyout,
  output logic [31:0]       ahb_hrdata,
  output logic              ahb_hresp,
  output logic              irq,

  // scan
  input  logic              scan_en,
  input  logic [7:0]        scan_in,
  output logic [7:0]        scan_out
);

  localparam int PORTS = 4;

  // Retime rst_n once for the partitions, which register it again, and once
  // more for the top's own registers, so that every reset register acts at
  // edge 2 at both levels.
  logic reset_retimed_n;
  logic reset_local_n;
  logic por_retimed_n;
  logic pass_clear;

  always_ff @(posedge clk) begin
    reset_retimed_n <= rst_n;
    reset_local_n <= reset_retimed_n;
    por_retimed_n <= por_n;
  end

  assign pass_clear = !por_retimed_n;

  // register the coordinator wires
  logic [PORTS-1:0] ig_inhibit_q;
  logic [PORTS-1:0] port_ig_req;

  always_ff @(posedge clk) begin
    ig_inhibit_q <= ig_inhibit;
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n)
      ig_req <= '0;
    else
      ig_req <= port_ig_req;
  end

  // port and switch wires
  logic [PORTS-1:0] req_eject;
  logic [PORTS-1:0] req_pref_ccw;
  logic [2*PORTS-1:0] req_class;
  logic [PORTS-1:0] req_reserved;
  logic [PORTS-1:0] req_head_ready;
  logic [PORTS-1:0] rsv_active;
  logic [PORTS-1:0] rsv_pref_ccw;
  logic [2*PORTS-1:0] rsv_class;
  logic [PORTS-1:0] gnt_eject;
  logic [PORTS-1:0] gnt_swap;
  logic [FLIT_W*PORTS-1:0] ej_flit;
  logic [2*PORTS-1:0] ej_class;
  logic [PORTS-1:0] xin_valid;
  logic [FLIT_W*PORTS-1:0] xin_flit;
  logic [2*PORTS-1:0] xin_class;
  logic [PORTS-1:0] xout_valid;
  logic [FLIT_W*PORTS-1:0] xout_flit;
  logic [2*PORTS-1:0] xout_class;
  logic [PORTS-1:0] deq_valid;
  logic [2*PORTS-1:0] deq_class;
  logic [N_EVENTS*PORTS-1:0] event_pulse;

  // straps and configuration
  logic [3:0] straps;
  logic [15:0] ig_threshold;
  logic [7:0] obs_threshold;
  logic [7:0] rtt_global;
  logic [7:0] rtt_local;

  // retime the configuration for each column of ports
  // The register block sits in the north band, 200 to 300 um of wire from
  // the ports' control pins, which one cycle could not cover. Each column
  // of ports therefore sees a written value one cycle later. The copies are
  // separate instances so that synthesis keeps both.
  logic [15:0] west_ig_threshold;
  logic [7:0] west_obs_threshold;
  logic [7:0] west_rtt_global;
  logic [7:0] west_rtt_local;
  logic [15:0] east_ig_threshold;
  logic [7:0] east_obs_threshold;
  logic [7:0] east_rtt_global;
  logic [7:0] east_rtt_local;

  rbr_config_copy u_config_west (
    .clk             (clk),
    .ig_threshold    (ig_threshold),
    .obs_threshold   (obs_threshold),
    .rtt_global      (rtt_global),
    .rtt_local       (rtt_local),
    .ig_threshold_q  (west_ig_threshold),
    .obs_threshold_q (west_obs_threshold),
    .rtt_global_q    (west_rtt_global),
    .rtt_local_q     (west_rtt_local)
  );

  rbr_config_copy u_config_east (
    .clk             (clk),
    .ig_threshold    (ig_threshold),
    .obs_threshold   (obs_threshold),
    .rtt_global      (rtt_global),
    .rtt_local       (rtt_local),
    .ig_threshold_q  (east_ig_threshold),
    .obs_threshold_q (east_obs_threshold),
    .rtt_global_q    (east_rtt_global),
    .rtt_local_q     (east_rtt_local)
  );

  // connect the ring ports
  rbr_port u_port_gcw (
    .clk               (clk),
    .rst_n             (reset_retimed_n),
    .pass_clear        (pass_clear),
    .role_global       (1'b1),
    .strap_ring_id     (straps[2:0]),
    .strap_side        (straps[3]),
    .ring_in_valid     (gcw_in_valid),
    .ring_in_flit      (gcw_in_flit),
    .ring_out_valid    (gcw_out_valid),
    .ring_out_flit     (gcw_out_flit),
    .req_eject         (req_eject[PORT_GCW]),
    .req_pref_ccw      (req_pref_ccw[PORT_GCW]),
    .req_class         (req_class[2*PORT_GCW +: 2]),
    .req_reserved      (req_reserved[PORT_GCW]),
    .req_head_ready    (req_head_ready[PORT_GCW]),
    .rsv_active        (rsv_active[PORT_GCW]),
    .rsv_pref_ccw      (rsv_pref_ccw[PORT_GCW]),
    .rsv_class         (rsv_class[2*PORT_GCW +: 2]),
    .gnt_eject         (gnt_eject[PORT_GCW]),
    .gnt_swap          (gnt_swap[PORT_GCW]),
    .ej_flit           (ej_flit[FLIT_W*PORT_GCW +: FLIT_W]),
    .ej_class          (ej_class[2*PORT_GCW +: 2]),
    .wr_valid          (xout_valid[PORT_GCW]),
    .wr_flit           (xout_flit[FLIT_W*PORT_GCW +: FLIT_W]),
    .wr_class          (xout_class[2*PORT_GCW +: 2]),
    .deq_valid         (deq_valid[PORT_GCW]),
    .deq_class         (deq_class[2*PORT_GCW +: 2]),
    .ig_inhibit        (ig_inhibit_q[PORT_GCW]),
    .ig_req            (port_ig_req[PORT_GCW]),
    .cfg_obs_threshold (west_obs_threshold),
    .cfg_rtt           (west_rtt_global),
    .cfg_ig_threshold  (west_ig_threshold),
    .event_pulse       (event_pulse[N_EVENTS*PORT_GCW +: N_EVENTS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*PORT_GCW +: 2]),
    .scan_out          (scan_out[2*PORT_GCW +: 2])
  );

  rbr_port u_port_gccw (
    .clk               (clk),
    .rst_n             (reset_retimed_n),
    .pass_clear        (pass_clear),
    .role_global       (1'b1),
    .strap_ring_id     (straps[2:0]),
    .strap_side        (straps[3]),
    .ring_in_valid     (gccw_in_valid),
    .ring_in_flit      (gccw_in_flit),
    .ring_out_valid    (gccw_out_valid),
    .ring_out_flit     (gccw_out_flit),
    .req_eject         (req_eject[PORT_GCCW]),
    .req_pref_ccw      (req_pref_ccw[PORT_GCCW]),
    .req_class         (req_class[2*PORT_GCCW +: 2]),
    .req_reserved      (req_reserved[PORT_GCCW]),
    .req_head_ready    (req_head_ready[PORT_GCCW]),
    .rsv_active        (rsv_active[PORT_GCCW]),
    .rsv_pref_ccw      (rsv_pref_ccw[PORT_GCCW]),
    .rsv_class         (rsv_class[2*PORT_GCCW +: 2]),
    .gnt_eject         (gnt_eject[PORT_GCCW]),
    .gnt_swap          (gnt_swap[PORT_GCCW]),
    .ej_flit           (ej_flit[FLIT_W*PORT_GCCW +: FLIT_W]),
    .ej_class          (ej_class[2*PORT_GCCW +: 2]),
    .wr_valid          (xout_valid[PORT_GCCW]),
    .wr_flit           (xout_flit[FLIT_W*PORT_GCCW +: FLIT_W]),
    .wr_class          (xout_class[2*PORT_GCCW +: 2]),
    .deq_valid         (deq_valid[PORT_GCCW]),
    .deq_class         (deq_class[2*PORT_GCCW +: 2]),
    .ig_inhibit        (ig_inhibit_q[PORT_GCCW]),
    .ig_req            (port_ig_req[PORT_GCCW]),
    .cfg_obs_threshold (east_obs_threshold),
    .cfg_rtt           (east_rtt_global),
    .cfg_ig_threshold  (east_ig_threshold),
    .event_pulse       (event_pulse[N_EVENTS*PORT_GCCW +: N_EVENTS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*PORT_GCCW +: 2]),
    .scan_out          (scan_out[2*PORT_GCCW +: 2])
  );

  rbr_port u_port_lcw (
    .clk               (clk),
    .rst_n             (reset_retimed_n),
    .pass_clear        (pass_clear),
    .role_global       (1'b0),
    .strap_ring_id     (straps[2:0]),
    .strap_side        (straps[3]),
    .ring_in_valid     (lcw_in_valid),
    .ring_in_flit      (lcw_in_flit),
    .ring_out_valid    (lcw_out_valid),
    .ring_out_flit     (lcw_out_flit),
    .req_eject         (req_eject[PORT_LCW]),
    .req_pref_ccw      (req_pref_ccw[PORT_LCW]),
    .req_class         (req_class[2*PORT_LCW +: 2]),
    .req_reserved      (req_reserved[PORT_LCW]),
    .req_head_ready    (req_head_ready[PORT_LCW]),
    .rsv_active        (rsv_active[PORT_LCW]),
    .rsv_pref_ccw      (rsv_pref_ccw[PORT_LCW]),
    .rsv_class         (rsv_class[2*PORT_LCW +: 2]),
    .gnt_eject         (gnt_eject[PORT_LCW]),
    .gnt_swap          (gnt_swap[PORT_LCW]),
    .ej_flit           (ej_flit[FLIT_W*PORT_LCW +: FLIT_W]),
    .ej_class          (ej_class[2*PORT_LCW +: 2]),
    .wr_valid          (xout_valid[PORT_LCW]),
    .wr_flit           (xout_flit[FLIT_W*PORT_LCW +: FLIT_W]),
    .wr_class          (xout_class[2*PORT_LCW +: 2]),
    .deq_valid         (deq_valid[PORT_LCW]),
    .deq_class         (deq_class[2*PORT_LCW +: 2]),
    .ig_inhibit        (ig_inhibit_q[PORT_LCW]),
    .ig_req            (port_ig_req[PORT_LCW]),
    .cfg_obs_threshold (west_obs_threshold),
    .cfg_rtt           (west_rtt_local),
    .cfg_ig_threshold  (west_ig_threshold),
    .event_pulse       (event_pulse[N_EVENTS*PORT_LCW +: N_EVENTS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*PORT_LCW +: 2]),
    .scan_out          (scan_out[2*PORT_LCW +: 2])
  );

  rbr_port u_port_lccw (
    .clk               (clk),
    .rst_n             (reset_retimed_n),
    .pass_clear        (pass_clear),
    .role_global       (1'b0),
    .strap_ring_id     (straps[2:0]),
    .strap_side        (straps[3]),
    .ring_in_valid     (lccw_in_valid),
    .ring_in_flit      (lccw_in_flit),
    .ring_out_valid    (lccw_out_valid),
    .ring_out_flit     (lccw_out_flit),
    .req_eject         (req_eject[PORT_LCCW]),
    .req_pref_ccw      (req_pref_ccw[PORT_LCCW]),
    .req_class         (req_class[2*PORT_LCCW +: 2]),
    .req_reserved      (req_reserved[PORT_LCCW]),
    .req_head_ready    (req_head_ready[PORT_LCCW]),
    .rsv_active        (rsv_active[PORT_LCCW]),
    .rsv_pref_ccw      (rsv_pref_ccw[PORT_LCCW]),
    .rsv_class         (rsv_class[2*PORT_LCCW +: 2]),
    .gnt_eject         (gnt_eject[PORT_LCCW]),
    .gnt_swap          (gnt_swap[PORT_LCCW]),
    .ej_flit           (ej_flit[FLIT_W*PORT_LCCW +: FLIT_W]),
    .ej_class          (ej_class[2*PORT_LCCW +: 2]),
    .wr_valid          (xout_valid[PORT_LCCW]),
    .wr_flit           (xout_flit[FLIT_W*PORT_LCCW +: FLIT_W]),
    .wr_class          (xout_class[2*PORT_LCCW +: 2]),
    .deq_valid         (deq_valid[PORT_LCCW]),
    .deq_class         (deq_class[2*PORT_LCCW +: 2]),
    .ig_inhibit        (ig_inhibit_q[PORT_LCCW]),
    .ig_req            (port_ig_req[PORT_LCCW]),
    .cfg_obs_threshold (east_obs_threshold),
    .cfg_rtt           (east_rtt_local),
    .cfg_ig_threshold  (east_ig_threshold),
    .event_pulse       (event_pulse[N_EVENTS*PORT_LCCW +: N_EVENTS]),
    .scan_en           (scan_en),
    .scan_in           (scan_in[2*PORT_LCCW +: 2]),
    .scan_out          (scan_out[2*PORT_LCCW +: 2])
  );

  // connect the transfer switch
  rbr_switch u_switch (
    .clk            (clk),
    .rst_n          (reset_retimed_n),
    .req_eject      (req_eject),
    .req_pref_ccw   (req_pref_ccw),
    .req_reserved   (req_reserved),
    .req_head_ready (req_head_ready),
    .req_class      (req_class),
    .rsv_active     (rsv_active),
    .rsv_pref_ccw   (rsv_pref_ccw),
    .rsv_class      (rsv_class),
    .gnt_eject      (gnt_eject),
    .gnt_swap       (gnt_swap),
    .xin_valid      (xin_valid),
    .xin_flit       (xin_flit),
    .xin_class      (xin_class),
    .xout_valid     (xout_valid),
    .xout_flit      (xout_flit),
    .xout_class     (xout_class),
    .deq_valid      (deq_valid),
    .deq_class      (deq_class),
    .scan_en        (scan_en),
    // The switch's chains are stitched after placement, so its scan ports stay open here.
    .scan_in        (2'b00),
    // verilator lint_off PINCONNECTEMPTY
    .scan_out       ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // stage ejected flits in T_EJ
  for (genvar p = 0; p < PORTS; p++) begin : g_eject
    rbr_eject_station u_station (
      .clk       (clk),
      .reset_n   (reset_local_n),
      .scan_en   (scan_en),
      .gnt_eject (gnt_eject[p]),
      .ej_flit   (ej_flit[FLIT_W*p +: FLIT_W]),
      .ej_class  (ej_class[2*p +: 2]),
      .xin_valid (xin_valid[p]),
      .xin_flit  (xin_flit[FLIT_W*p +: FLIT_W]),
      .xin_class (xin_class[2*p +: 2])
    );
  end

  // attach the register block
  rbr_regs u_regs (
    .clk             (clk),
    .reset_retimed_n (reset_retimed_n),
    .reset_n         (reset_local_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .strap_ring_id   (strap_ring_id),
    .strap_side      (strap_side),
    .straps          (straps),
    .event_pulse     (event_pulse),
    .ig_threshold    (ig_threshold),
    .obs_threshold   (obs_threshold),
    .rtt_global      (rtt_global),
    .rtt_local       (rtt_local),
    .irq             (irq)
  );

endmodule
