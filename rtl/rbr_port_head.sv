// Ring port corrected head buffer
module rbr_port_head
  import rbr_pkg::*;
#(
  parameter int DEPTH = 3,
  localparam int SLOT_COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic                    clk,
  input  logic                    reset_local_n,
  input  logic                    scan_en,
  input  logic                    syn_valid,
  input  logic [FLIT_W-1:0]       syn_flit,
  input  logic [5:0]              syn_class_copies,
  input  logic [SYND_W-1:0]       syn_syndrome,
  input  logic                    syn_parity,
  input  logic                    inject,
  input  logic                    dec_passes,
  output logic [SLOT_COUNT_W-1:0] head_count,
  output logic                    head_available,
  output logic [FLIT_W-1:0]       head_flit,
  output logic                    req_head_ready,
  output logic                    deq_valid,
  output logic [1:0]              deq_class,
  output logic                    deq_corrected,
  output logic                    deq_uncorrectable
);

  logic [FLIT_W-1:0] corrected_flit;
  logic              single_error;
  logic              uncorrectable;
  logic [1:0]        copy_a;
  logic [1:0]        copy_b;
  logic [1:0]        copy_c;
  logic [1:0]        voted_class;
  logic [DEPTH-1:0]  fill_slot;
  logic [DEPTH-1:0]  head_slot;
  logic [DEPTH-1:0]  entry_clk;
  logic [FLIT_W-1:0] entry_flit [DEPTH];
  logic [1:0]        entry_class [DEPTH];
  logic              entry_corrected [DEPTH];
  logic              entry_uncorrectable [DEPTH];
  logic [1:0]        head_class;
  logic              head_corrected;
  logic              head_uncorrectable;
  logic              head_spare;
  logic              head_last;

  // correct the read data
  rbr_secded_correct u_correct (
    .flit           (syn_flit),
    .syndrome       (syn_syndrome),
    .parity         (syn_parity),
    .corrected_flit (corrected_flit),
    .single_error   (single_error),
    .uncorrectable  (uncorrectable)
  );

  // vote on the stored class
  assign copy_a = syn_class_copies[1:0];
  assign copy_b = syn_class_copies[3:2];
  assign copy_c = syn_class_copies[5:4];
  assign voted_class = (copy_a & copy_b) | (copy_a & copy_c) | (copy_b & copy_c);

  // fill the next free entry
  for (genvar slot = 0; slot < DEPTH; slot++) begin : gen_entry
    rbr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (syn_valid & fill_slot[slot]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[slot])
    );

    logic [FLIT_W-1:0] stored_flit;
    logic [1:0]        stored_class;
    logic              stored_corrected;
    logic              stored_uncorrectable;

    always_ff @(posedge entry_clk[slot]) begin
      stored_flit <= corrected_flit;
      stored_class <= voted_class;
      stored_corrected <= single_error;
      stored_uncorrectable <= uncorrectable;
    end

    assign entry_flit[slot] = stored_flit;
    assign entry_class[slot] = stored_class;
    assign entry_corrected[slot] = stored_corrected;
    assign entry_uncorrectable[slot] = stored_uncorrectable;
  end

  // track the entries
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      fill_slot <= DEPTH'(1);
      head_slot <= DEPTH'(1);
      head_count <= '0;
    end else begin
      if (syn_valid) begin
        fill_slot <= {fill_slot[DEPTH-2:0], fill_slot[DEPTH-1]};
      end
      if (inject) begin
        head_slot <= {head_slot[DEPTH-2:0], head_slot[DEPTH-1]};
      end
      head_count <= head_count + SLOT_COUNT_W'(syn_valid) - SLOT_COUNT_W'(inject);
    end
  end

  assign head_available = head_count != '0;

  // select the oldest entry
  always_comb begin
    head_flit = '0;
    head_class = 2'd0;
    head_corrected = 1'b0;
    head_uncorrectable = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head_flit = head_flit | ({FLIT_W{head_slot[slot]}} & entry_flit[slot]);
      head_class = head_class | ({2{head_slot[slot]}} & entry_class[slot]);
      head_corrected = head_corrected | (head_slot[slot] & entry_corrected[slot]);
      head_uncorrectable = head_uncorrectable | (head_slot[slot] & entry_uncorrectable[slot]);
    end
  end

  // offer the head for a swap
  // A head is promised for the next cycle only if this cycle cannot take the last one, which
  // is certain when the flit in P_DEC will pass.
  assign head_spare = head_count >= SLOT_COUNT_W'(2);
  assign head_last = head_count == SLOT_COUNT_W'(1);
  assign req_head_ready = reset_local_n & (head_spare | (head_last & dec_passes));

  // return the credit
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      deq_valid <= 1'b0;
      deq_class <= 2'd0;
    end else begin
      deq_valid <= inject;
      if (inject) begin
        deq_class <= head_class;
      end
    end
  end

  assign deq_corrected = inject & head_corrected;
  assign deq_uncorrectable = inject & head_uncorrectable;

endmodule
