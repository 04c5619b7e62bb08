# Trial table c of run R43, laid out to count the nets that the ECO routes again; not the table of record
# (eco/keep_gates.txt). Run as: METAL_GATES=eco/trials/keep_gates_c.txt make ECO=3 BUILD=<scratch folder> THREADS=4 eco
# One row a gate: its name (a flop by its RTL register), spare kind, output net or spliced pin, and pins. A pin
# takes a tap target (a leading ! for its inverse), another row's output, old (the spliced pin's former net), low
# (left on the tie cell), d:REGISTER (the net on that register's D pin) or a clock. A flop's QN carries the
# register's inverse unless QN=value is given. A flop named copy:REGISTER is a second copy of that register.

# gate                                      kind   output            pins
# staged bit, written with STEP_LIMIT and cleared by the ring reset
u_ring.u_frame.keep_duplicates              dff    keep_n            D=keep_next CLK=ring_clk
keep_select                                 aoi22  keep_select       A1=step_write A2=!in_data16 B1=!step_write B2=keep_n     # write or hold in one gate from the inverted input register
keep_next                                   and2   keep_next         A=ring_reset_n B=keep_select

# committed bit, loaded by a commit, stored in true polarity like every other register
u_ring.u_frame.committed_keep_duplicates    dff    committed_n       D=committed_next CLK=ring_clk
committed_next                              aoi22  committed_next    A1=commit A2=keep_n B1=!commit B2=committed_n

# crossing word bit 38, loaded at a transfer start
u_ring.u_frame.config_data[38]              dff    crossing_n        D=crossing_next CLK=ring_clk
start_n                                     inv    start_n           A=config_start                                           # the inverted start's net is near its slew limit with 39 loads (run R40)
crossing_next                               aoi22  crossing_next     A1=config_start A2=committed_n B1=start_n B2=crossing_n

# read back at address 2
read_keep                                   nor2   read_keep         A=!read2 B=keep_n                                       # only the inverted select exists as a net
ring_out16                                  or2    port:ring_out_data[16]/A A=old B=read_keep                             # ahead of the port buffer, which keeps its size

# core copy, loaded on the capture of a transfer
u_ring.u_core.cfg_keep_duplicates           dff    captured_n        D=captured_next CLK=clk
captured_next                               aoi22  captured_next     A1=config_capture A2=crossing_n B1=!config_capture B2=captured_n

# block table, one bit an entry, loaded when the entry's header is taken
u_intake.keep_duplicates[0]                 dff    entry_keep0_n     D=entry_next0 CLK=clk
entry_next0                                 aoi22  entry_next0       A1=header_take0 A2=captured_n B1=!header_take0 B2=entry_keep0_n
u_intake.keep_duplicates[1]                 dff    entry_keep1_n     D=entry_next1 CLK=clk
entry_next1                                 aoi22  entry_next1       A1=header_take1 A2=captured_n B1=!header_take1 B2=entry_keep1_n
u_intake.keep_duplicates[2]                 dff    entry_keep2_n     D=entry_next2 CLK=clk
entry_next2                                 aoi22  entry_next2       A1=header_take2 A2=captured_n B1=!header_take2 B2=entry_keep2_n
u_intake.keep_duplicates[3]                 dff    entry_keep3_n     D=entry_next3 CLK=clk
entry_next3                                 aoi22  entry_next3       A1=header_take3 A2=captured_n B1=!header_take3 B2=entry_keep3_n

# the checked entry's bit, from a private copy of check_entry, since the entry decodes lie on the compare path and
# a spare's load on them took it to -17.2 ps (run R39); the copies take check_entry's own D nets, with over 170 ps
copy:u_intake.check_entry[0]                dff    check0_n          D=d:u_intake.check_entry[0] CLK=clk
copy:u_intake.check_entry[1]                dff    check1_n          D=d:u_intake.check_entry[1] CLK=clk
check0                                      inv    check0            A=check0_n
check1                                      inv    check1            A=check1_n
keep_off_low                                ao22   keep_off_low      A1=check0_n A2=entry_keep0_n B1=check0 B2=entry_keep1_n   # entries 0 and 1, inverted bits
keep_off_high                               ao22   keep_off_high     A1=check0_n A2=entry_keep2_n B1=check0 B2=entry_keep3_n   # entries 2 and 3
drop_duplicates                             ao22   drop_duplicates   A1=check1_n A2=keep_off_low B1=check1 B2=keep_off_high    # the checked entry's inverted bit

# The duplicate term has no net of its own. It reaches a_present's D as three products of the compare, and each
# is masked on a leg with slack to spare, so that no gate is added on the compare's critical leg.
drop_first                                  and2   pin:_118604_/C    A=old B=drop_duplicates                                  # first word's compare, ahead of the ao21 into the D gate
drop_second                                 ao21   pin:_125650_/A1   A1=old A2=drop_duplicates B=low                          # second word's product, ao21 as an and
drop_third                                  ao21   pin:_125649_/E    A1=old A2=drop_duplicates B=low                          # third word's product on its seed-3 leg
