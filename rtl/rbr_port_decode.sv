// Ring port header decode
module rbr_port_decode
  import rbr_pkg::*;
(
  input  logic [HDR_W-1:0] header,
  input  logic             role_global,
  input  logic [2:0]       strap_ring_id,
  input  logic             strap_side,
  output logic             eject,
  output logic             pref_ccw,
  output logic [1:0]       class_mapped
);

  logic [2:0] dst_ring;
  logic [2:0] dst_node;
  logic [1:0] class_code;
  logic       same_ring;
  logic [3:0] global_offset;
  logic       global_ccw;
  logic       local_ccw;

  assign dst_ring = header[DST_RING_LSB - HDR_LSB +: 3];
  assign dst_node = header[DST_NODE_LSB - HDR_LSB +: 3];
  assign class_code = header[CLASS_LSB - HDR_LSB +: 2];

  // eject toward the other ring
  assign same_ring = dst_ring == strap_ring_id;
  assign eject = role_global ? same_ring : !same_ring;

  // choose the direction on the global ring
  // The target bridges sit x and x + 1 stops clockwise and 15 - x and 16 - x counterclockwise,
  // where x is this offset, so counterclockwise is shorter exactly when x is 8 or more.
  assign global_offset = {dst_ring, 1'b0} - {strap_ring_id, strap_side};
  assign global_ccw = global_offset[3];

  // choose the direction on the local ring
  // Nodes 0 to 3 lie between bridge 0 and bridge 1 clockwise and nodes 4 to 7 after bridge 1,
  // so the nearer way depends only on the node half and this bridge's side.
  assign local_ccw = dst_node[2] ^ strap_side;

  assign pref_ccw = role_global ? local_ccw : global_ccw;

  assign class_mapped = map_class(class_code);

endmodule
