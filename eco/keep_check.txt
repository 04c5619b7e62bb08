include keep_taps.txt

# new registers
let keep = reg('u_ring.u_frame.keep_duplicates')
let committed = reg('u_ring.u_frame.committed_keep_duplicates')
let crossing = reg('u_ring.u_frame.config_data[38]')
let captured = reg('u_ring.u_core.cfg_keep_duplicates')
let entry_keep = [reg('u_intake.keep_duplicates[%d]' % index) for index in range(4)]

# next states
equal keep_next = d('u_ring.u_frame.keep_duplicates'), ring_reset_n & ((step_write & in_data16) | (~step_write & keep))
equal committed_next = d('u_ring.u_frame.committed_keep_duplicates'), (commit & keep) | (~commit & committed)
equal crossing_next = d('u_ring.u_frame.config_data[38]'), (config_start & committed) | (~config_start & crossing)
equal captured_next = d('u_ring.u_core.cfg_keep_duplicates'), (config_capture & crossing) | (~config_capture & captured)
equal entry_keep0_next = d('u_intake.keep_duplicates[0]'), (header_take0 & captured) | (~header_take0 & entry_keep[0])
equal entry_keep1_next = d('u_intake.keep_duplicates[1]'), (header_take1 & captured) | (~header_take1 & entry_keep[1])
equal entry_keep2_next = d('u_intake.keep_duplicates[2]'), (header_take2 & captured) | (~header_take2 & entry_keep[2])
equal entry_keep3_next = d('u_intake.keep_duplicates[3]'), (header_take3 & captured) | (~header_take3 & entry_keep[3])

# duplicate drop with the entry's bit
let keep_selected = select(entry, entry_keep)
let dropped = (equal0 | equal1 | equal2) & ~keep_selected
equal present_next = d('u_intake.a_present'), (check_issue & seed_below & ~dropped) | (~check_issue & reg('u_intake.a_present'))

# read back at address 2
let read_keep = read_local & (address == 2) & keep
equal ring_out16 = net('ring_out_data[16]'), (in_header & in_data16) | (~in_header & ((read_local & (read16 | read_keep)) | (~read_local & in_data16)))
