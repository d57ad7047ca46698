// Configuration copy for one column of ports
module rbr_config_copy (
  input  logic        clk,
  input  logic [15:0] ig_threshold,
  input  logic [7:0]  obs_threshold,
  input  logic [7:0]  rtt_global,
  input  logic [7:0]  rtt_local,
  output logic [15:0] ig_threshold_q,
  output logic [7:0]  obs_threshold_q,
  output logic [7:0]  rtt_global_q,
  output logic [7:0]  rtt_local_q
);

  always_ff @(posedge clk) begin
    ig_threshold_q <= ig_threshold;
    obs_threshold_q <= obs_threshold;
    rtt_global_q <= rtt_global;
    rtt_local_q <= rtt_local;
  end

endmodule
