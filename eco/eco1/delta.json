{
  "comment": "Ports of eco/eco1/delta.v and the nets and pins of release 1.1.1's routed netlist that they are. A tap reads a net (net: its name, pin: instance/pin of its driver). A pin port drives a register pin, and its old port reads the net that the pin had. A takeover port drives a net of the routed top whose driver moves to its old port. A register port is a new register's Q, and its d port drives its D. {k} runs over bits.",
  "taps": [
    {"port": "rx_apply", "ref": "pin:u_config.rx_state[1]$_DFF_PN0_/Q"},
    {"port": "rx_read", "ref": "pin:u_config.rx_state[5]$_DFF_PN0_/Q"},
    {"port": "rx_data", "ref": "pin:u_config.rx_state[2]$_DFF_PN0_/Q"},
    {"port": "step_wait", "ref": "net:u_config.step_wait"},
    {"port": "word_address[{k}]", "bits": [0, 15], "ref": "pin:u_config.word_address[{k}]$_DFFE_PN0P_/Q"},
    {"port": "word_data[{k}]", "bits": [0, 11], "ref": "net:u_config.word_data[{k}]"},
    {"port": "word_last", "ref": "net:_1464_"},
    {"port": "refused", "ref": "net:u_config.refused"},
    {"port": "bc", "ref": "net:bc_sampled"},
    {"port": "orbit_q", "ref": "net:u_input_stage.orbit_q"},
    {"port": "bcid_locked", "ref": "net:bcid_locked"},
    {"port": "locked_before", "ref": "net:u_input_stage.locked_before"},
    {"port": "bad_strobe_s0", "ref": "net:u_input_stage.bad_strobe_s0"},
    {"port": "bcid_error", "ref": "net:bcid_error"},
    {"port": "bcid_error_clear", "ref": "net:bcid_error_clear"},
    {"port": "s0_bcid[0]", "ref": "net:read_bcid[0]"},
    {"port": "s0_bcid[{k}]", "bits": [1, 11], "ref": "net:s0_bcid[{k}]"},
    {"port": "bg_data[0]", "ref": "pin:_5562_/X"},
    {"port": "bg_data[1]", "ref": "pin:_5557_/X"},
    {"port": "bg_data[2]", "ref": "pin:_5554_/X"},
    {"port": "bg_data[3]", "ref": "pin:_5551_/X"},
    {"port": "bg_data[4]", "ref": "pin:_5548_/X"},
    {"port": "bg_data[5]", "ref": "pin:_5542_/X"},
    {"port": "bg_data[6]", "ref": "pin:_5539_/X"},
    {"port": "bg_data[7]", "ref": "pin:_5671_/X"}
  ],
  "registers": [
    {"port": "bcid_offset[{k}]", "bits": [0, 11], "d": "bcid_offset_d[{k}]", "name": "u_config.bcid_offset[{k}]$_DFFE_PN0P_"},
    {"port": "bcid_unlock", "d": "bcid_unlock_d", "name": "u_config.bcid_unlock$_DFF_PN0_"}
  ],
  "pins": [
    {"port": "refused_d", "old": "refused_old_d", "pin": "u_config.refused$_DFFE_PN0P_/D"},
    {"port": "refused_status_d[{k}]", "bits": [0, 1], "old": "refused_status_old_d[{k}]", "pin": "u_config.refused_status[{k}]$_DFFE_PN0P_/D"},
    {"port": "header_d[{k}]", "bits": [0, 2], "old": "header_old_d[{k}]", "pin": "u_config.response_header[{k+8}]$_DFFE_PN0P_/D"},
    {"port": "s0_d[0]", "old": "s0_old_d[0]", "pin": "u_input_stage.read_bcid[0]$_DFFE_PN0P_/D"},
    {"port": "s0_d[{k}]", "bits": [1, 11], "old": "s0_old_d[{k}]", "pin": "u_input_stage.s0_bcid[{k}]$_DFFE_PN0P_/D"},
    {"port": "read_d[{k}]", "bits": [1, 11], "old": "read_old_d[{k}]", "pin": "u_input_stage.read_bcid[{k}]$_DFFE_PN0P_/D"},
    {"port": "bad_strobe_s0_d", "pin": "u_input_stage.bad_strobe_s0$_DFFE_PN0P_/D"},
    {"port": "bcid_error_d", "pin": "u_input_stage.bcid_error$_DFFE_PN0P_/D"},
    {"port": "bcid_locked_d", "old": "bcid_locked_old_d", "pin": "u_input_stage.bcid_locked$_DFFE_PN0P_/D"},
    {"port": "locked_before_d", "old": "locked_before_old_d", "pin": "u_input_stage.locked_before$_DFFE_PN0P_/D"},
    {"port": "bg_d[{k}]", "bits": [0, 7], "old": "bg_old_d[{k}]", "pin": "u_bunch_group.bg_bits[{k}]$_DFFE_PN0P_/D"}
  ],
  "takeovers": [
    {"port": "staging_new[{k}]", "bits": [0, 11], "old": "staging_old[{k}]", "net": "u_config.staging_data[{k}]"}
  ]
}
