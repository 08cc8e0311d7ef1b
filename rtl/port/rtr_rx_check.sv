// Link receive check

module rtr_rx_check
  import rtr_pkg::*;
(
  input  logic                entry_valid,
  input  logic                valid,
  input  logic [VCW-1:0]      vc,
  input  logic                tail,
  input  logic                ctrl,
  input  logic [PHIT_W-1:0]   phit,
  input  logic [CRC_W-1:0]    crc,
  input  logic                credit_valid,
  input  logic [VCW-1:0]      credit_vc,
  input  logic                credit_init,
  input  logic [COUNT_W-1:0]  credit_count,

  output logic                ph_valid,
  output logic [VCW-1:0]      ph_vc,
  output logic                ph_tail,
  output logic                ph_ctrl,
  output logic [PHIT_W-1:0]   ph_data,
  output logic                ph_err,
  output logic                ph_kill,
  output logic                ph_resync_req,
  output logic                cr_valid,
  output logic                cr_init,
  output logic [VCW-1:0]      cr_vc,
  output logic [COUNT_W-1:0]  cr_count,
  output logic                cr_want,
  output logic                link_bit_error
);

  logic [CRC_MSG_W-1:0] message;
  logic [CRC_W-1:0]     expected_crc;
  logic                 clean;
  logic                 flagged;
  logic                 trusted;
  logic                 checked;
  logic                 phit_present;
  logic                 control_phit;
  logic                 damaged_kill;
  logic [3:0]           control_code;

  // Build CRC parity masks
  // Because the CRC is linear, the CRC of a one-hot message shows which CRC bits its message bit feeds.
  function automatic logic [CRC_W-1:0][CRC_MSG_W-1:0] crc_masks();
    logic [CRC_W-1:0] column;
    crc_masks = '0;
    for (int i = 0; i < CRC_MSG_W; i++) begin
      column = crc8(CRC_MSG_W'(1) << i);
      for (int k = 0; k < CRC_W; k++) begin
        crc_masks[k][i] = column[k];
      end
    end
  endfunction

  localparam logic [CRC_W-1:0][CRC_MSG_W-1:0] CRC_MASKS = crc_masks();

  // Recompute the link CRC
  // Build each CRC bit as a parity tree over a constant mask. Calling crc8 on the live message
  // kept the serial XOR chain of its loop, 18 gates deep after synthesis.
  assign message = crc_message(valid, vc, tail, ctrl, phit, credit_valid, credit_vc, credit_init, credit_count);

  always_comb begin
    for (int k = 0; k < CRC_W; k++) begin
      expected_crc[k] = ^(message & CRC_MASKS[k]);
    end
  end

  // Classify the cycle
  // A complemented CRC cannot come from a single flipped bit, because the polynomial has the factor x+1.
  assign clean   = (crc == expected_crc);
  assign flagged = (crc == ~expected_crc);
  assign trusted = clean || flagged;
  assign checked = entry_valid && (valid || credit_valid || credit_init);

  // Qualify phits
  // Take an errored control phit with its tail flag set as a KILL on its VC, and
  // drop it otherwise. Ignoring a damaged KILL would let the next head join the
  // open fragment, and a lost request is repeated by the upstream time-out.
  assign phit_present  = entry_valid && valid;
  assign control_phit  = phit_present && ctrl && trusted;
  assign damaged_kill  = phit_present && ctrl && !trusted && tail;
  assign control_code  = phit[CTRL_CODE_LSB +: 4];
  assign ph_valid      = phit_present && !ctrl;
  assign ph_err        = phit_present && !clean;
  assign ph_ctrl       = control_phit || damaged_kill;
  assign ph_kill       = (control_phit && (control_code == CTRL_KILL)) || damaged_kill;
  assign ph_resync_req = control_phit && (control_code == CTRL_RESYNC_REQ);

  // Pass phit fields
  assign ph_vc   = vc;
  assign ph_tail = tail;
  assign ph_data = phit;

  // Qualify credit messages
  // Drop any credit message of a cycle with a bit error, since its count or VC may be the flipped bit.
  assign cr_valid = entry_valid && credit_valid && trusted;
  assign cr_want  = entry_valid && !credit_valid && credit_init && trusted;
  assign cr_init  = credit_init;
  assign cr_vc    = credit_vc;
  assign cr_count = credit_count;

  // Report bit errors
  assign link_bit_error = checked && !trusted;

endmodule
