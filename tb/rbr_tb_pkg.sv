// Whitney-RBR testbench helpers
`timescale 1ns/1ps

package rbr_tb_pkg;

  import rbr_pkg::FLIT_W;
  import rbr_pkg::CODED_W;
  import rbr_pkg::SYND_W;

  typedef logic [FLIT_W-1:0] flit_t;
  typedef logic [SYND_W-1:0][CODED_W-1:0] check_masks_t;

  // port numbering
  localparam int GCW = 0;
  localparam int GCCW = 1;
  localparam int LCW = 2;
  localparam int LCCW = 3;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STRAPS = 12'h004;
  localparam logic [11:0] REG_CTRL = 12'h008;
  localparam logic [11:0] REG_IG_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_OBS_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_RTT_GLOBAL = 12'h014;
  localparam logic [11:0] REG_RTT_LOCAL = 12'h018;
  localparam logic [11:0] REG_ERR_STATUS = 12'h01C;

  // event numbering
  localparam int EVENT_PASSED = 0;
  localparam int EVENT_EJECTED = 1;
  localparam int EVENT_TRANSFERRED = 2;
  localparam int EVENT_INJECTED = 3;
  localparam int EVENT_DEFLECTED = 4;
  localparam int EVENT_SWAPPED = 5;
  localparam int EVENT_CORRECTED = 6;
  localparam int EVENT_UNCORRECTABLE = 7;
  localparam int EVENT_IG_REQUEST = 8;
  localparam int EVENT_INHIBITED = 9;
  localparam int EVENTS = 10;

  function automatic logic [11:0] counter_address(int port, int event_index);
    return 12'(12'h100 + 12'h40 * port + 12'h4 * event_index);
  endfunction

  function automatic string port_name(int port);
    case (port)
      GCW: return "gcw";
      GCCW: return "gccw";
      LCW: return "lcw";
      default: return "lccw";
    endcase
  endfunction

  // header fields
  function automatic int dst_ring(flit_t flit);
    return int'(flit[258:256]);
  endfunction

  function automatic int dst_node(flit_t flit);
    return int'(flit[261:259]);
  endfunction

  function automatic int class_code(flit_t flit);
    return int'(flit[269:268]);
  endfunction

  function automatic int unsigned flit_number(flit_t flit);
    return flit[63:32];
  endfunction

  // check matrix, columns from 3 upward skipping powers of two
  function automatic check_masks_t build_check_masks();
    check_masks_t masks;
    int value;
    masks = '0;
    value = 3;
    for (int bit_index = 0; bit_index < CODED_W; bit_index++) begin
      while ((value & (value - 1)) == 0) value++;
      for (int j = 0; j < SYND_W; j++) masks[j][bit_index] = value[j];
      value++;
    end
    return masks;
  endfunction

  localparam check_masks_t CHECK_MASKS = build_check_masks();

  function automatic flit_t encode(logic [CODED_W-1:0] coded);
    flit_t flit;
    flit = '0;
    flit[CODED_W-1:0] = coded;
    for (int j = 0; j < SYND_W; j++) flit[CODED_W + j] = ^(coded & CHECK_MASKS[j]);
    flit[FLIT_W-1] = ^flit[FLIT_W-2:0];
    return flit;
  endfunction

  // payload words from a hash of the flit number
  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] x;
    x = value * 32'h9E37_79B1;
    x = x ^ (x >> 15);
    x = x * 32'h85EB_CA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  function automatic logic [255:0] payload(int unsigned number);
    logic [255:0] data;
    for (int word = 0; word < 8; word++) data[32*word +: 32] = mix(32'(number) * 8 + 32'(word));
    // keep the number where no uncorrectable error vector reaches
    data[63:32] = number;
    return data;
  endfunction

endpackage
