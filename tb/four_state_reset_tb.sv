// Four-state reset testbench
`timescale 1ns/1ps

module four_state_reset_tb;

  import rbr_pkg::FLIT_W;

  localparam int PORTS = 4;
  localparam int RESET_CYCLES = 4;
  localparam int CHECK_FROM_EDGE = 3;
  localparam int CHECK_CYCLES = 32;
  localparam int VALID_KNOWN_EDGE = 2;
  localparam int SRAMS = 5;

  // pins
  logic clk = 1'b0;
  logic rst_n;
  logic por_n;
  logic [2:0] strap_ring_id;
  logic strap_side;
  logic [PORTS-1:0] in_valid;
  logic [PORTS-1:0][FLIT_W-1:0] in_flit;
  logic [PORTS-1:0] out_valid;
  logic [PORTS-1:0][FLIT_W-1:0] out_flit;
  logic [3:0] ig_req;
  logic [3:0] ig_inhibit;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  whitney_rbr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .por_n          (por_n),
    .strap_ring_id  (strap_ring_id),
    .strap_side     (strap_side),
    .gcw_in_valid   (in_valid[0]),
    .gcw_in_flit    (in_flit[0]),
    .gcw_out_valid  (out_valid[0]),
    .gcw_out_flit   (out_flit[0]),
    .gccw_in_valid  (in_valid[1]),
    .gccw_in_flit   (in_flit[1]),
    .gccw_out_valid (out_valid[1]),
    .gccw_out_flit  (out_flit[1]),
    .lcw_in_valid   (in_valid[2]),
    .lcw_in_flit    (in_flit[2]),
    .lcw_out_valid  (out_valid[2]),
    .lcw_out_flit   (out_flit[2]),
    .lccw_in_valid  (in_valid[3]),
    .lccw_in_flit   (in_flit[3]),
    .lccw_out_valid (out_valid[3]),
    .lccw_out_flit  (out_flit[3]),
    .ig_req         (ig_req),
    .ig_inhibit     (ig_inhibit),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #5 clk = !clk;

  // control outputs, one name per bit
  localparam int CONTROLS = 4 + 4 + 1 + 2 + 8;
  string names [CONTROLS];
  logic [CONTROLS-1:0] controls;

  assign controls = {scan_out, ahb_hresp, ahb_hreadyout, irq, ig_req, out_valid};

  initial begin
    for (int bit_index = 0; bit_index < 8; bit_index++)
      names[11 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    names[10] = "ahb_hresp";
    names[9] = "ahb_hreadyout";
    names[8] = "irq";
    for (int port = 0; port < PORTS; port++)
      names[4 + port] = $sformatf("ig_req[%0d]", port);
    names[0] = "gcw_out_valid";
    names[1] = "gccw_out_valid";
    names[2] = "lcw_out_valid";
    names[3] = "lccw_out_valid";
  end

  // Count the SRAM words that do not start as X, so that a model with zeroed
  // contents cannot hide a missing reset.
  `define COUNT_KNOWN_WORDS(sram) \
    for (int word = 0; word < 64; word++) \
      known_words += (dut.sram.u_macro.memory[word] !== 64'bx);

  int known_words;

  task automatic count_known_sram_words();
    known_words = 0;
    `COUNT_KNOWN_WORDS(u_port_gcw.u_queue.u_sram0)
    `COUNT_KNOWN_WORDS(u_port_gcw.u_queue.u_sram1)
    `COUNT_KNOWN_WORDS(u_port_gcw.u_queue.u_sram2)
    `COUNT_KNOWN_WORDS(u_port_gcw.u_queue.u_sram3)
    `COUNT_KNOWN_WORDS(u_port_gcw.u_queue.u_sram4)
    `COUNT_KNOWN_WORDS(u_port_gccw.u_queue.u_sram0)
    `COUNT_KNOWN_WORDS(u_port_gccw.u_queue.u_sram1)
    `COUNT_KNOWN_WORDS(u_port_gccw.u_queue.u_sram2)
    `COUNT_KNOWN_WORDS(u_port_gccw.u_queue.u_sram3)
    `COUNT_KNOWN_WORDS(u_port_gccw.u_queue.u_sram4)
    `COUNT_KNOWN_WORDS(u_port_lcw.u_queue.u_sram0)
    `COUNT_KNOWN_WORDS(u_port_lcw.u_queue.u_sram1)
    `COUNT_KNOWN_WORDS(u_port_lcw.u_queue.u_sram2)
    `COUNT_KNOWN_WORDS(u_port_lcw.u_queue.u_sram3)
    `COUNT_KNOWN_WORDS(u_port_lcw.u_queue.u_sram4)
    `COUNT_KNOWN_WORDS(u_port_lccw.u_queue.u_sram0)
    `COUNT_KNOWN_WORDS(u_port_lccw.u_queue.u_sram1)
    `COUNT_KNOWN_WORDS(u_port_lccw.u_queue.u_sram2)
    `COUNT_KNOWN_WORDS(u_port_lccw.u_queue.u_sram3)
    `COUNT_KNOWN_WORDS(u_port_lccw.u_queue.u_sram4)
  endtask

  // first edge and count of unknown cycles per control bit
  int first_edge [CONTROLS];
  int unknown_cycles [CONTROLS];
  int edge_count = -1;

  always @(posedge clk) edge_count <= edge_count + 1;

  // Sample at the falling edge, after the outputs of edge n have settled
  always @(negedge clk) begin
    if (edge_count >= CHECK_FROM_EDGE) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(controls[index])) begin
          if (unknown_cycles[index] == 0) first_edge[index] = edge_count;
          unknown_cycles[index]++;
        end
      end
    end
  end

  initial begin
    int failures;
    int checked;

    // Hold every input that is not tied or idle at X
    rst_n = 1'b0;
    por_n = 1'b0;
    strap_ring_id = 3'd5;
    strap_side = 1'b1;
    in_valid = 'x;
    in_flit = 'x;
    ig_inhibit = 'x;
    ahb_hsel = 1'bx;
    ahb_haddr = 'x;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'b1;
    scan_en = 1'b0;
    scan_in = 'x;
    for (int index = 0; index < CONTROLS; index++) begin
      first_edge[index] = -1;
      unknown_cycles[index] = 0;
    end

    #1;
    count_known_sram_words();
    $display("SRAM words known before reset: %0d of %0d", known_words, PORTS * SRAMS * 64);

    // The other bridges empty their ring outputs from edge 2 of the power-on clear
    wait (edge_count == VALID_KNOWN_EDGE);
    @(negedge clk);
    in_valid = '0;
    $display("edge %0d: ring inputs idle", edge_count);

    // release the resets at edge R0
    wait (edge_count == RESET_CYCLES - 1);
    @(negedge clk);
    rst_n = 1'b1;
    por_n = 1'b1;
    ig_inhibit = '0;
    $display("edge %0d: rst_n and por_n released, sampled high at edge %0d", edge_count, edge_count + 1);

    wait (edge_count == RESET_CYCLES + CHECK_CYCLES);
    @(negedge clk);
    #1;
    checked = edge_count - CHECK_FROM_EDGE + 1;

    // report every control bit that was X or Z
    failures = 0;
    if (known_words != 0) begin
      $display("FAIL the SRAM model starts with %0d known words, not X", known_words);
      failures++;
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("FAIL %s is X or Z in %0d of %0d cycles, first after edge %0d",
                 names[index], unknown_cycles[index], checked, first_edge[index]);
        failures++;
      end
    end
    $display("checked %0d control bits after edges %0d to %0d (reset released at edge %0d)",
             CONTROLS, CHECK_FROM_EDGE, edge_count, RESET_CYCLES);
    $display("FOUR-STATE RESET %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
