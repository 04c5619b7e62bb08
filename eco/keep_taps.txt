# stimulus
# Addresses 0 and 2 and the seed transfer's header phase would be too rare with even bits, and the seeds of an
# entry are made alike so that their compares are often true.
bias u_ring.u_frame.frame_address[0] u_ring.u_frame.frame_address[2:7] 0.1
bias u_ring.u_frame.in_valid u_ring.u_frame.frame_local 0.8
bias u_intake.transfer_phase[0:1] 0.2
bias seed_valid u_intake.seed_ready_q 0.8
alike u_intake.seeds[0][0:31] u_intake.seeds[0][32:63] u_intake.seeds[0][64:95] u_intake.seeds[0][96:127]
alike u_intake.seeds[1][0:31] u_intake.seeds[1][32:63] u_intake.seeds[1][64:95] u_intake.seeds[1][96:127]
alike u_intake.seeds[2][0:31] u_intake.seeds[2][32:63] u_intake.seeds[2][64:95] u_intake.seeds[2][96:127]
alike u_intake.seeds[3][0:31] u_intake.seeds[3][32:63] u_intake.seeds[3][64:95] u_intake.seeds[3][96:127]

# resets
ring_reset_n = (port('test_mode') & port('ring_rst_n')) | (~port('test_mode') & reg('u_ring_reset.stage2'))
let core_reset_n = (port('test_mode') & port('rst_n')) | (~port('test_mode') & reg('u_core_reset.stage2'))

# ring frame
let address = word('u_ring.u_frame.frame_address', 8)
let in_header = ~reg('u_ring.u_frame.previous_header')
let register_write = reg('u_ring.u_frame.in_valid') & ~in_header & reg('u_ring.u_frame.frame_local') & reg('u_ring.u_frame.frame_write')
step_write = register_write & (address == 2)
in_data16 = reg('u_ring.u_frame.in_data[16]')
commit = register_write & (address == 0) & reg('u_ring.u_frame.in_data[0]')
config_start = ~reg('u_ring.u_frame.config_request') & ~reg('u_ring.u_frame.u_config_acknowledge_sync.stage2') & reg('u_ring.u_frame.committed_valid')

# register read
let read_local = reg('u_ring.u_frame.frame_local') & ~reg('u_ring.u_frame.frame_write')
read2 = ~in_header & read_local & (address == 2)
let read16 = ((address == 3) & reg('u_ring.u_frame.tile_h[0]')) | ((address == 5) & reg('u_ring.u_frame.lane_busy[16]')) | ((address == 6) & reg('u_ring.u_frame.work_cycles[16]')) | ((address == 7) & reg('u_ring.u_frame.stall_cycles[16]')) | ((address == 8) & reg('u_ring.u_frame.blocks_done[16]'))
ring_out16 = (in_header & in_data16) | (~in_header & ((read_local & read16) | (~read_local & in_data16)))

# configuration capture
config_capture = reg('u_ring.u_core.u_config_request_sync.stage2') & ~reg('u_ring.u_core.config_acknowledge')

# seed intake
let take = port('seed_valid') & reg('u_intake.seed_ready_q') & core_reset_n
let header_phase = take & (word('u_intake.transfer_phase', 2) == 0)
let fill = word('u_intake.fill_entry', 2)
header_take0 = header_phase & (fill == 0)
header_take1 = header_phase & (fill == 1)
header_take2 = header_phase & (fill == 2)
header_take3 = header_phase & (fill == 3)

# seed check
let entry = word('u_intake.check_entry', 2)
let seed = word('u_intake.check_seed', 2)
entry0 = entry == 0
entry1 = entry == 1
entry2 = entry == 2
entry3 = entry == 3
check_issue = select(entry, [reg('u_intake.check_pending[%d]' % index) for index in range(4)])
seed_below = seed < select(entry, [word('u_intake.seed_count[%d]' % index, 3) for index in range(4)])
optional issue_below = check_issue & seed_below
let issue_seeds = select(entry, [word('u_intake.seeds[%d]' % index, 128) for index in range(4)])
let vector = select(seed, [issue_seeds[32 * index:32 * index + 32] for index in range(4)])
let equal0 = (seed > 0) & (vector == issue_seeds[0:32])
let equal1 = (seed > 1) & (vector == issue_seeds[32:64])
let equal2 = (seed > 2) & (vector == issue_seeds[64:96])
optional duplicate = equal0 | equal1 | equal2
optional duplicate_first = equal0
optional duplicate_later = equal1 | equal2
present_next = (check_issue & seed_below & ~(equal0 | equal1 | equal2)) | (~check_issue & reg('u_intake.a_present'))
