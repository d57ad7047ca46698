// Ring port queue memory and read-ahead
module rbr_port_queue
  import rbr_pkg::*;
(
  input  logic              clk,
  input  logic              reset_local_n,
  input  logic              scan_en,
  input  logic              wr_valid,
  input  logic [FLIT_W-1:0] wr_flit,
  input  logic [1:0]        wr_class,
  input  logic              inject,
  input  logic              dec_passes,
  output logic              write_valid,
  output logic              head_available,
  output logic [FLIT_W-1:0] head_flit,
  output logic              req_head_ready,
  output logic              deq_valid,
  output logic [1:0]        deq_class,
  output logic              deq_corrected,
  output logic              deq_uncorrectable
);

  localparam int POINTER_W = $clog2(QUEUE_DEPTH) + 1;
  localparam int HEAD_DEPTH = 3;
  localparam int HEAD_COUNT_W = $clog2(HEAD_DEPTH + 1);
  localparam int AHEAD_W = HEAD_COUNT_W + 1;

  logic                    write_clk;
  logic [FLIT_W-1:0]       write_flit;
  logic [1:0]              write_class;
  logic [POINTER_W-1:0]    write_pointer;
  logic [POINTER_W-1:0]    read_pointer;
  logic [POINTER_W-1:0]    read_pointer_next;
  logic [POINTER_W-1:0]    read_carry;
  logic [POINTER_W-1:0]    read_carry_next;
  logic [POINTER_W-1:0]    unread;
  logic                    read_valid;
  logic [HEAD_COUNT_W-1:0] head_count;
  logic [AHEAD_W-1:0]      read_ahead;
  logic                    read_space;
  logic                    issue;
  logic [63:0]             read_data0;
  logic [63:0]             read_data1;
  logic [63:0]             read_data2;
  logic [63:0]             read_data3;
  logic [63:0]             read_data4;
  logic [FLIT_W-1:0]       read_flit;
  logic [5:0]              read_class_copies;
  logic [SYND_W-1:0]       read_syndrome;
  logic                    read_parity;
  logic                    syn_clk;
  logic                    syn_valid;
  logic [FLIT_W-1:0]       syn_flit;
  logic [5:0]              syn_class_copies;
  logic [SYND_W-1:0]       syn_syndrome;
  logic                    syn_parity;

  // capture the switch write
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  rbr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (wr_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_flit <= wr_flit;
    write_class <= wr_class;
  end

  // count the writes
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // issue reads ahead of the head buffer
  // A read is issued only when the head buffer has a place for it on arrival. The place that
  // this cycle's injection frees counts too, or three entries cannot carry one flit per cycle.
  assign read_ahead = AHEAD_W'(head_count) + AHEAD_W'(read_valid) + AHEAD_W'(syn_valid);
  assign read_space = read_ahead < AHEAD_W'(HEAD_DEPTH);
  assign issue = (write_pointer != read_pointer) & (read_space | inject);

  // advance the read pointer
  // The issue decision follows the grant late in the cycle, so the increment carries are kept in
  // their own register and each pointer bit passes the decision through one gate.
  assign read_pointer_next = read_pointer ^ read_carry;

  assign read_carry_next[0] = 1'b1;

  for (genvar bit_index = 1; bit_index < POINTER_W; bit_index++) begin : gen_carry
    assign read_carry_next[bit_index] = &read_pointer_next[bit_index-1:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      read_pointer <= '0;
      read_carry <= POINTER_W'(1);
      read_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer_next;
        read_carry <= read_carry_next;
      end
      read_valid <= issue;
    end
  end

  // check the credit limit
  assign unread = write_pointer - read_pointer;

  // Hold the check off until a first reset has acted. Gate-level runs start
  // from random state, where the pointers and the write are arbitrary.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen & reset_local_n & write_valid) begin
      assert (unread + POINTER_W'(read_ahead) < POINTER_W'(QUEUE_DEPTH));
    end
  end

  // store the flit and three class copies
  rbr_sram_64x64_2p u_sram0 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer[5:0]),
    .write_data    ({write_class, write_flit[61:0]}),
    .write_mask    ({64{1'b1}}),
    .read_enable   (issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data0)
  );

  rbr_sram_64x64_2p u_sram1 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer[5:0]),
    .write_data    ({write_class, write_flit[123:62]}),
    .write_mask    ({64{1'b1}}),
    .read_enable   (issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data1)
  );

  rbr_sram_64x64_2p u_sram2 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer[5:0]),
    .write_data    ({write_class, write_flit[185:124]}),
    .write_mask    ({64{1'b1}}),
    .read_enable   (issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data2)
  );

  rbr_sram_64x64_2p u_sram3 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer[5:0]),
    .write_data    (write_flit[249:186]),
    .write_mask    ({64{1'b1}}),
    .read_enable   (issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data3)
  );

  rbr_sram_64x64_2p u_sram4 (
    .clk           (clk),
    .write_enable  (write_valid),
    .write_address (write_pointer[5:0]),
    .write_data    ({30'd0, write_flit[283:250]}),
    .write_mask    ({30'd0, {34{1'b1}}}),
    .read_enable   (issue),
    .read_address  (read_pointer[5:0]),
    .read_data     (read_data4)
  );

  // check the read data
  assign read_flit = {read_data4[33:0], read_data3, read_data2[61:0], read_data1[61:0], read_data0[61:0]};
  assign read_class_copies = {read_data2[63:62], read_data1[63:62], read_data0[63:62]};

  rbr_secded_syndrome u_syndrome (
    .flit     (read_flit),
    .syndrome (read_syndrome),
    .parity   (read_parity)
  );

  // register the syndrome stage
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      syn_valid <= 1'b0;
    end else begin
      syn_valid <= read_valid;
    end
  end

  rbr_clock_gate u_syn_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (syn_clk)
  );

  always_ff @(posedge syn_clk) begin
    syn_flit <= read_flit;
    syn_class_copies <= read_class_copies;
    syn_syndrome <= read_syndrome;
    syn_parity <= read_parity;
  end

  // correct into the head buffer
  rbr_port_head #(
    .DEPTH (HEAD_DEPTH)
  ) u_head (
    .clk               (clk),
    .reset_local_n     (reset_local_n),
    .scan_en           (scan_en),
    .syn_valid         (syn_valid),
    .syn_flit          (syn_flit),
    .syn_class_copies  (syn_class_copies),
    .syn_syndrome      (syn_syndrome),
    .syn_parity        (syn_parity),
    .inject            (inject),
    .dec_passes        (dec_passes),
    .head_count        (head_count),
    .head_available    (head_available),
    .head_flit         (head_flit),
    .req_head_ready    (req_head_ready),
    .deq_valid         (deq_valid),
    .deq_class         (deq_class),
    .deq_corrected     (deq_corrected),
    .deq_uncorrectable (deq_uncorrectable)
  );

endmodule
