// SEC-DED correction
module rbr_secded_correct
  import rbr_pkg::*;
(
  input  logic [FLIT_W-1:0] flit,
  input  logic [SYND_W-1:0] syndrome,
  input  logic              parity,
  output logic [FLIT_W-1:0] corrected_flit,
  output logic              single_error,
  output logic              uncorrectable
);

  logic [FLIT_W-1:0] flip;

  // locate a coded bit
  for (genvar index = 0; index < CODED_W; index++) begin : gen_coded
    localparam logic [SYND_W-1:0] COLUMN = check_column(index);
    assign flip[index] = parity & (syndrome == COLUMN);
  end

  // locate a check bit
  for (genvar row = 0; row < SYND_W; row++) begin : gen_check
    localparam logic [SYND_W-1:0] COLUMN = SYND_W'(1 << row);
    assign flip[CHECK_LSB + row] = parity & (syndrome == COLUMN);
  end

  // locate the overall parity bit
  assign flip[FLIT_W-1] = parity & (syndrome == '0);

  assign corrected_flit = flit ^ flip;

  // classify the error
  // The columns, the powers of two and zero name every syndrome from 0 to 283 exactly once,
  // so with odd parity only a syndrome above 283 is beyond repair.
  assign single_error = parity & (syndrome <= SYND_W'(FLIT_W - 1));
  assign uncorrectable = parity ? (syndrome > SYND_W'(FLIT_W - 1)) : (syndrome != '0);

endmodule
