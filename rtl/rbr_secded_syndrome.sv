// SEC-DED syndrome
module rbr_secded_syndrome
  import rbr_pkg::*;
(
  input  logic [FLIT_W-1:0] flit,
  output logic [SYND_W-1:0] syndrome,
  output logic              parity
);

  // gather the coded bits of one check bit
  function automatic logic [CODED_W-1:0] check_row(input int row);
    logic [CODED_W-1:0] mask;
    logic [SYND_W-1:0]  column;
    for (int index = 0; index < CODED_W; index++) begin
      column = check_column(index);
      mask[index] = column[row];
    end
    return mask;
  endfunction

  // recompute each check bit against the received one
  for (genvar row = 0; row < SYND_W; row++) begin : gen_row
    localparam logic [CODED_W-1:0] ROW_MASK = check_row(row);
    assign syndrome[row] = flit[CHECK_LSB + row] ^ (^(flit[CODED_W-1:0] & ROW_MASK));
  end

  // check the overall parity
  assign parity = ^flit;

endmodule
