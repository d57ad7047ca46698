// Switch credit counts of one queue
module rbr_switch_credits
  import rbr_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_local_n,
  input  logic [N_CLASSES-1:0]           grant_onehot,
  input  logic                           deq_valid,
  input  logic [1:0]                     deq_class,
  output logic [N_CLASSES-1:0]           admissible,
  output logic [N_CLASSES*N_CLASSES-1:0] admissible_after
);

  localparam int SUM_W = COUNT_W + 1;

  logic grant_valid;
  logic [N_CLASSES-1:0] deq_onehot;

  logic [COUNT_W-1:0] count [N_CLASSES];
  logic [COUNT_W-1:0] count_next [N_CLASSES];
  logic [COUNT_W-1:0] total;
  logic [COUNT_W-1:0] total_next;

  logic [N_CLASSES-1:0] escape_free;
  logic [N_CLASSES-1:0] escape_spare;
  logic [N_CLASSES-1:0] escape_free_next;
  logic [N_CLASSES-1:0] escape_spare_next;
  logic [2:0] total_room;
  logic [2:0] total_room_next;
  logic [2:0] shared_room;
  logic [2:0] shared_room_next;

  logic [SUM_W-1:0] shared_use;
  logic [SUM_W-1:0] shared_use_next;

  logic [N_CLASSES-1:0] escape_near;
  logic [4:0] total_below;
  logic [4:0] shared_below;
  logic shared_in;
  logic shared_out;

  logic [N_CLASSES-1:0] free_now;
  logic [N_CLASSES-1:0] spare_now;
  logic room_for_one;
  logic room_for_two;
  logic shared_for_one;
  logic shared_for_two;

  // Decode the dequeue class
  always_comb begin
    for (int c = 0; c < N_CLASSES; c++) begin
      deq_onehot[c] = deq_valid && (map_class(deq_class) == 2'(c));
    end
  end

  assign grant_valid = |grant_onehot;

  // Step the counts
  always_comb begin
    for (int c = 0; c < N_CLASSES; c++) begin
      case ({grant_onehot[c], deq_onehot[c]})
        2'b10: count_next[c] = count[c] + COUNT_W'(1);
        2'b01: count_next[c] = count[c] - COUNT_W'(1);
        default: count_next[c] = count[c];
      endcase
    end
    case ({grant_valid, deq_valid})
      2'b10: total_next = total + COUNT_W'(1);
      2'b01: total_next = total - COUNT_W'(1);
      default: total_next = total;
    endcase
  end

  // Find whether this step takes or frees a shared entry
  // A dequeue frees a shared entry when its class holds more than its
  // escape entries, counting a grant of the same class in this step.
  always_comb begin
    for (int c = 0; c < N_CLASSES; c++) begin
      escape_near[c] = count[c] < COUNT_W'(ESCAPE_PER_CLASS + 1);
    end
  end

  assign shared_in = |(grant_onehot & ~escape_free);
  assign shared_out = |(deq_onehot & (~escape_near | (grant_onehot & ~escape_free)));

  // Track the entries not free for shared use
  // This is the total plus the escape entries still owed to each class, and
  // it may pass the queue depth while a swap borrows an escape entry.
  always_comb begin
    case ({shared_in, shared_out})
      2'b10: shared_use_next = shared_use + SUM_W'(1);
      2'b01: shared_use_next = shared_use - SUM_W'(1);
      default: shared_use_next = shared_use;
    endcase
  end

  // Compare with every threshold that one step can reach
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      total_below[j] = SUM_W'(total) < SUM_W'(QUEUE_DEPTH - 3 + j);
      shared_below[j] = shared_use < SUM_W'(QUEUE_DEPTH - 3 + j);
    end
  end

  // Select the next flags
  // A grant clears the spare flag, which is exact for two escape entries
  // per class.
  always_comb begin
    for (int c = 0; c < N_CLASSES; c++) begin
      case ({grant_onehot[c], deq_onehot[c]})
        2'b10: begin
          escape_free_next[c] = escape_spare[c];
          escape_spare_next[c] = 1'b0;
        end
        2'b01: begin
          escape_free_next[c] = escape_near[c];
          escape_spare_next[c] = escape_free[c];
        end
        default: begin
          escape_free_next[c] = escape_free[c];
          escape_spare_next[c] = escape_spare[c];
        end
      endcase
    end
    for (int j = 0; j < 3; j++) begin
      case ({grant_valid, deq_valid})
        2'b10: total_room_next[j] = total_below[2 - j];
        2'b01: total_room_next[j] = total_below[4 - j];
        default: total_room_next[j] = total_below[3 - j];
      endcase
      case ({shared_in, shared_out})
        2'b10: shared_room_next[j] = shared_below[2 - j];
        2'b01: shared_room_next[j] = shared_below[4 - j];
        default: shared_room_next[j] = shared_below[3 - j];
      endcase
    end
  end

  // Count registers and their flags
  always_ff @(posedge clk) begin
    if (!reset_local_n) begin
      for (int c = 0; c < N_CLASSES; c++) begin
        count[c] <= '0;
      end
      total <= '0;
      shared_use <= SUM_W'(ESCAPE_PER_CLASS * N_CLASSES);
      escape_free <= '1;
      escape_spare <= '1;
      total_room <= '1;
      shared_room <= '1;
    end else begin
      for (int c = 0; c < N_CLASSES; c++) begin
        count[c] <= count_next[c];
      end
      total <= total_next;
      shared_use <= shared_use_next;
      escape_free <= escape_free_next;
      escape_spare <= escape_spare_next;
      total_room <= total_room_next;
      shared_room <= shared_room_next;
    end
  end

  // Fold in the grant of the last edge
  // The grant reaches the count registers one edge late to keep it off the
  // request path, so the flags are corrected here for the flit it adds.
  // The spare correction also assumes two escape entries per class.
  assign free_now = (grant_onehot & escape_spare) | (~grant_onehot & escape_free);
  assign spare_now = escape_spare & ~grant_onehot;
  assign room_for_one = grant_valid ? total_room[1] : total_room[0];
  assign room_for_two = grant_valid ? total_room[2] : total_room[1];
  assign shared_for_one = shared_in ? shared_room[1] : shared_room[0];
  assign shared_for_two = shared_in ? shared_room[2] : shared_room[1];

  // Admit now, and after one more flit of class k
  // While class c cannot enter at all, a flit of class k can enter only its
  // own escape entry, which takes nothing from c, so it is not held back.
  always_comb begin
    for (int c = 0; c < N_CLASSES; c++) begin
      admissible[c] = room_for_one && (free_now[c] || shared_for_one);
      for (int k = 0; k < N_CLASSES; k++) begin
        admissible_after[c * N_CLASSES + k] = !admissible[c] || (room_for_two &&
          (((c == k) ? spare_now[c] : free_now[c]) || (free_now[k] ? shared_for_one : shared_for_two)));
      end
    end
  end

endmodule
