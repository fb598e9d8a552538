// ECO 1 as a change to release 1.1.1's routed netlist
//
// The patched RTL (eco/eco1/rtl.patch) changes the next state of 233 registers and adds 13.
// This module gives each changed register its new next state from the old one, from nets that
// the routed top already has and from the new registers, so that the ECO adds only the logic
// that the change needs. Every input and output is a net or a register pin of the routed top,
// named in eco/eco1/delta.json; eco/eco1/delta.py maps the module to cells, and the ECO proves
// the edited netlist equal to the patched RTL's synthesis at every register before it places
// anything (cones.py --check). The functions are those of the specification's section "BCID
// and orbit" and of the configuration's status codes, written as corrections:
//
//   old_d   the register's next state in release 1.1.1 (the net on its D pin)
//   bc      bc_sampled, the enable of every S0 register
//   strobe  bc && orbit_q: the strobe's crossing is taken into S0
module eco1_delta (
  // Configuration unit
  input  logic        rx_apply,          // rx_state == RX_APPLY (one-hot state register)
  input  logic        rx_read,           // rx_state == RX_READ
  input  logic        rx_data,           // rx_state == RX_DATA
  input  logic        step_wait,
  input  logic [15:0] word_address,
  input  logic [11:0] word_data,
  input  logic        word_last,
  input  logic        refused,
  input  logic [11:0] bcid_offset,       // the new registers
  input  logic        bcid_unlock,
  output logic [11:0] bcid_offset_d,
  output logic        bcid_unlock_d,
  input  logic [11:0] staging_old,       // the staging data of release 1.1.1, before its buffers
  output logic [11:0] staging_new,
  input  logic        refused_old_d,
  output logic        refused_d,
  input  logic [1:0]  refused_status_old_d,
  output logic [1:0]  refused_status_d,
  input  logic [2:0]  header_old_d,      // response_header[10:8], the status field's low bits
  output logic [2:0]  header_d,

  // Input stage and bunch-group table
  input  logic        bc,
  input  logic        orbit_q,
  input  logic        bcid_locked,
  input  logic        locked_before,
  input  logic        bad_strobe_s0,
  input  logic        bcid_error,
  input  logic        bcid_error_clear,
  input  logic [11:0] s0_bcid,           // bit 0 is read_bcid[0], which synthesis merged with it
  input  logic [11:0] s0_old_d,
  output logic [11:0] s0_d,
  input  logic [11:1] read_old_d,
  output logic [11:1] read_d,
  output logic        bad_strobe_s0_d,
  output logic        bcid_error_d,
  input  logic        bcid_locked_old_d,
  output logic        bcid_locked_d,
  input  logic        locked_before_old_d,
  output logic        locked_before_d,
  input  logic [7:0]  bg_data,           // bank_data[capture_bank], the table's byte
  input  logic [7:0]  bg_old_d,
  output logic [7:0]  bg_d
);

  localparam logic [11:0] LAST_BCID = 12'd3563;

  // BCID_OFFSET write (address 0x0009) and its refusal
  logic word_global;
  logic offset_write;
  logic offset_refused;
  logic offset_accept;
  logic offset_bad;

  assign word_global    = !word_address[15] && !word_address[12];
  assign offset_write   = rx_apply && !step_wait && word_global && word_address[7:0] == 8'h09;
  assign offset_refused = word_data > LAST_BCID;
  assign offset_accept  = offset_write && !offset_refused;
  assign offset_bad     = offset_write && offset_refused;

  assign bcid_offset_d = offset_accept ? word_data : bcid_offset;
  assign bcid_unlock_d = offset_accept;

  // Reads: 0x0009 returns the offset where release 1.1.1 read 0, and INFO reads version 2
  // where it read 1 (bits 9 and 8 of the staging data). The staging data's if-chain tests
  // RX_DATA before RX_READ, and the state is one-hot after synthesis, so the correction keeps
  // that order: the proof compares every state of the registers, reachable or not.
  logic read_global;
  logic read_offset;
  logic read_info;

  assign read_global = !rx_data && rx_read && word_global;
  assign read_offset = read_global && word_address[7:0] == 8'h09;
  assign read_info   = read_global && word_address[7:0] == 8'h00;

  always_comb begin
    staging_new = staging_old | (read_offset ? bcid_offset : 12'd0);
    staging_new[8] = (staging_old[8] && !read_info) || (read_offset && bcid_offset[8]);
    staging_new[9] = staging_old[9] || read_info || (read_offset && bcid_offset[9]);
  end

  // A refused offset is status 7 (bad value), as a refused CMD_TIME: the first refused word of
  // a packet sets refused and refused_status, and the response of its last word carries it.
  // offset_write is an apply step of a global word, so push_write and time_write are low.
  // The response's status field is set where the apply branch of the receive state's case
  // gives status 7: not in RX_READ, which shares the branch and is tested first in it.
  assign refused_d        = refused_old_d || (offset_bad && !refused);
  assign refused_status_d = refused_status_old_d | {2{offset_bad && !refused}};
  assign header_d         = header_old_d | {3{offset_bad && !refused && word_last && !rx_read}};

  // S0's BCID: the strobe's crossing gets the offset where release 1.1.1 gave 0
  logic strobe;

  assign strobe = bc && orbit_q;
  assign s0_d   = s0_old_d | (strobe ? bcid_offset : 12'd0);

  // The read ahead of the strobe's crossing: the offset plus two, across the wrap
  logic [11:0] offset_ahead;

  assign offset_ahead = bcid_offset < LAST_BCID - 12'd1 ? bcid_offset + 12'd2 : bcid_offset - (LAST_BCID - 12'd1);
  assign read_d       = strobe ? offset_ahead[11:1] : read_old_d;

  // Strobe check: the count would have reached the offset, that is count_next == offset.
  // count_next is 0 after the last BCID and s0_bcid + 1 otherwise (12 bits).
  logic s0_last;
  logic count_is_offset;
  logic locked_now;
  logic bad_strobe;
  logic zero;

  assign s0_last         = s0_bcid == LAST_BCID;
  assign count_is_offset = s0_last ? bcid_offset == 12'd0 : s0_bcid == bcid_offset - 12'd1;
  assign locked_now      = bcid_locked && !bcid_unlock;
  assign bad_strobe      = orbit_q && locked_now && !count_is_offset;

  assign bad_strobe_s0_d = bc ? bad_strobe : bad_strobe_s0;
  assign bcid_error_d    = (bc && bad_strobe) || (bcid_error && !bcid_error_clear);
  assign bcid_locked_d   = bcid_unlock ? strobe : bcid_locked_old_d;
  assign locked_before_d = locked_before_old_d && !bcid_unlock;

  // The crossing's bunch-group byte, with the new zero rule
  assign zero = !locked_before || bad_strobe_s0 || bad_strobe || bcid_unlock;
  assign bg_d = bc ? (zero ? 8'd0 : bg_data) : bg_old_d;

endmodule
