// Whitney-RBR shared definitions
package rbr_pkg;

  // flit layout
  localparam int FLIT_W = 284;
  localparam int DATA_W = 256;
  localparam int HDR_LSB = 256;
  localparam int HDR_W = 18;
  localparam int CODED_W = 274;
  localparam int CHECK_LSB = 274;
  localparam int CHECK_W = 10;
  localparam int SYND_W = 9;

  // header fields, absolute bit positions in the flit
  localparam int DST_RING_LSB = 256;
  localparam int DST_NODE_LSB = 259;
  localparam int SRC_RING_LSB = 262;
  localparam int SRC_NODE_LSB = 265;
  localparam int CLASS_LSB = 268;
  localparam int TAG_LSB = 270;

  // queue sizing
  localparam int N_CLASSES = 4;
  localparam int QUEUE_DEPTH = 64;
  localparam int ESCAPE_PER_CLASS = 2;
  localparam int SHARED_ENTRIES = QUEUE_DEPTH - ESCAPE_PER_CLASS * N_CLASSES;
  localparam int COUNT_W = 7;

  // port numbering, also the index of ig_req and ig_inhibit
  localparam int PORT_GCW = 0;
  localparam int PORT_GCCW = 1;
  localparam int PORT_LCW = 2;
  localparam int PORT_LCCW = 3;

  // event counter numbering
  localparam int EVT_PASSED = 0;
  localparam int EVT_EJECTED = 1;
  localparam int EVT_TRANSFERRED_IN = 2;
  localparam int EVT_INJECTED = 3;
  localparam int EVT_DEFLECTED = 4;
  localparam int EVT_SWAPPED = 5;
  localparam int EVT_CORRECTED = 6;
  localparam int EVT_UNCORRECTABLE = 7;
  localparam int EVT_IG_REQUEST = 8;
  localparam int EVT_INHIBITED = 9;
  localparam int N_EVENTS = 10;

  // ring geometry
  localparam int GLOBAL_STOPS = 16;
  localparam int LOCAL_STOPS = 10;

  // column of coded bit i in the check matrix: the i-th value from 3 upward that is not a power of two
  function automatic logic [SYND_W-1:0] check_column(input int index);
    int value;
    value = index + 3;
    for (int power = 2; power < SYND_W; power++) begin
      if (value >= (1 << power)) value = value + 1;
    end
    return SYND_W'(value);
  endfunction

  // class code to escape class
  function automatic logic [1:0] map_class(input logic [1:0] code);
    if (code >= 2'(N_CLASSES - 1)) return 2'(N_CLASSES - 1);
    return code;
  endfunction

endpackage
