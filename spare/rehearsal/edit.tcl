# ==================================================================
# edit.tcl : code fault flag, rehearsal ECO on spare cells
# ==================================================================

# A symbol that the emitter codes always has a length of 1 to 15 in its
# table. A length of 0 comes only from a table store row of the wrong
# block or table, or from a table index above 5, and such a block leaves
# the encoder undecodable while the ports and the status look normal.
# The change adds a sticky code fault flag that tells a table store fault
# from a fault further down the output path, which is the kind of
# observability a team adds in metal after tape-out. The flag is set
# when a symbol of length 0 is coded, is cleared by the core reset, and
# is read in status bit 31, the top bit of last_beats, which is
# otherwise always 0 because a block has at most 1,060 beats.
#
# The flag is a new register of u_emitter (code_fault in the RTL), with
# two nand2, two or2 and an aoi21 in front of it near the select stage
# and a bufx4 that drives it to u_ring, about 140 um west. There one and2
# adds it to the snapshot input of bit 31, so u_ring.status_snapshot[31]
# is the only existing register whose next state changes.

# ------------------------------------------------------------------
# Emitter
# ------------------------------------------------------------------

# Select stage
set select_register {u_emitter.select_length\[0\]$_DFFE_PP_}
set length0_n       [eco_pin_net {u_emitter.select_length\[0\]$_DFFE_PP_} QN]
set length1_n       [eco_pin_net {u_emitter.select_length\[1\]$_DFFE_PP_} QN]
set length2_n       [eco_pin_net {u_emitter.select_length\[2\]$_DFFE_PP_} QN]
set length3_n       [eco_pin_net {u_emitter.select_length\[3\]$_DFFE_PP_} QN]
set select_valid_n  [eco_pin_net {u_emitter.select_valid$_DFF_P_} QN]

# Core reset, active high. It is taken from the C pin of the next-state
# gate of codes_seen, because that pin has no twin that timing repair
# could have swapped it with.
set core_reset      [eco_pin_net _093429_ C]

# Flag register. A spare register hangs on a leaf of the core_clk tree
# already, so its clock pin stays as it is.
set flag [eco_take reg $select_register]
eco_connect $flag QN [eco_new_net code_fault_n]

# Length 0 detect
set low_bits [eco_take nand2 $select_register]
eco_connect $low_bits A $length0_n
eco_connect $low_bits B $length1_n
eco_connect $low_bits Y [eco_new_net code_fault_low_bits]

set high_bits [eco_take nand2 $select_register]
eco_connect $high_bits A $length2_n
eco_connect $high_bits B $length3_n
eco_connect $high_bits Y [eco_new_net code_fault_high_bits]

set nonzero [eco_take or2 $select_register]
eco_connect $nonzero A code_fault_low_bits
eco_connect $nonzero B code_fault_high_bits
eco_connect $nonzero Y [eco_new_net code_fault_nonzero]

set no_fault [eco_take or2 $select_register]
eco_connect $no_fault A $select_valid_n
eco_connect $no_fault B code_fault_nonzero
eco_connect $no_fault Y [eco_new_net code_fault_none]

# Sticky next state, cleared by the core reset
set next_state [eco_take aoi21 $flag]
eco_connect $next_state A1 code_fault_n
eco_connect $next_state A2 code_fault_none
eco_connect $next_state B  $core_reset
eco_connect $next_state Y  [eco_new_net code_fault_next]
eco_connect $flag D code_fault_next

# Driver of the long net west
set driver [eco_take bufx4 $flag]
eco_connect $driver A code_fault_n
eco_connect $driver Y [eco_new_net code_fault_ring_n]

# ------------------------------------------------------------------
# Ring
# ------------------------------------------------------------------

# Snapshot input of bit 31. Timing repair may swap the two pins of a
# pair, so the pin that takes last_beats[15] is looked up.
set snapshot_register {u_ring.status_snapshot\[31\]$_DFFE_PP_}
set snapshot_gate     _084793_
set last_beats_top_n  [eco_pin_net {u_ring.last_beats\[15\]$_DFFE_PP_} QN]
set snapshot_pin      ""
foreach pin {B1 B2} {
  if {[eco_pin_net $snapshot_gate $pin] eq $last_beats_top_n} {
    set snapshot_pin $pin
  }
}
if {$snapshot_pin eq ""} {
  error "edit: $snapshot_gate takes last_beats\[15\] on neither B1 nor B2"
}

# Bit 31 input, low when last_beats[15] or the flag is set
set status_bit [eco_take and2 $snapshot_register]
eco_connect $status_bit A $last_beats_top_n
eco_connect $status_bit B code_fault_ring_n
eco_connect $status_bit Y [eco_new_net status_code_fault_n]
eco_connect $snapshot_gate $snapshot_pin status_code_fault_n
