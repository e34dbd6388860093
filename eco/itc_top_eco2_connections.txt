# ECO 2 connections on release 1.5's routed top
#
# A spare row names a role, the cell it needs and the pins or roles it is placed near. The stage
# takes the nearest free spare cell of that master to the mean position of those, in the order of
# the rows, so a role may be near one taken before it.
#
# A pin row moves one input pin. The pin is an instance pin (INSTANCE/PIN) or a spare's input
# (ROLE/PIN), and it leaves the net that it must be on now (a spare's input leaves its tie). It
# joins an existing net or a spare's output (ROLE/PIN), whose new net is named eco2_ROLE. The
# reason follows.
#
# A tie row moves the given pin of every register that matches the pattern to the high tie net of
# the nearest spare tie-high cell that has room, up to the number of pins given for each.

# K2 ABORT
# abort is high while the register file waits in CONTEXT (state 2'b10) with the synchronized port
# reset asserted. The synchronizer's output enters the last gate, since it starts the longest path.
spare abort_context sg13g2_nand2_1 u_register_file.state[0]$_DFFE_PN0P_ u_register_file.state[1]$_DFFE_PN0P_
spare abort_gate    sg13g2_nor2_1  abort_context u_register_file.u_alive_sync.sync_out$_DFF_PN0_
pin abort_context/A tie  u_register_file.state[1]               CONTEXT has state[1] high
pin abort_context/B tie  _00598_                                and state[0] low (its inverted output)
pin abort_gate/A    tie  abort_context/Y                        not in CONTEXT
pin abort_gate/B    tie  u_register_file.u_alive_sync.sync_out  the port reset as the core sees it

# K2 LANES
# Each lane's run is ~(mbist_active | abort), from the lane's own copy of mbist_active, and stop is
# its inverse. They replace mbist_active in the three register-access terms alone: the pending
# term, the issue term (merged into the lane's busy term by synthesis) and the issued flop's
# input. The readout's loads and the write-back enable keep mbist_active. Lane 3's issue term
# lies 200 um from its pending term, and synthesis placed lane 2's issue term beside lane 3,
# 1,660 um from lane 2's other terms, so each of these two gets a run of its own beside it.
spare lane0_run    sg13g2_nor2_1  _17012_ _17010_ _17078_
spare lane0_stop   sg13g2_inv_2   lane0_run _17078_
spare lane1_run    sg13g2_nor2_1  _17019_ _17017_ _17079_
spare lane1_stop   sg13g2_inv_2   lane1_run _17079_
spare lane2_run    sg13g2_nor2_1  _17025_ _17080_
spare lane2_stop   sg13g2_inv_2   lane2_run _17080_
spare lane3_run    sg13g2_nor2_1  _17033_ _17081_
spare lane3_stop   sg13g2_inv_2   lane3_run _17081_
spare lane3_issue_run sg13g2_nor2_1 _17031_
spare lane2_issue_run sg13g2_nor2_1 _17024_

# K2 ABORT DISTRIBUTION
# abort runs from the register file to lanes 0 to 2 beside it and to lane 3, 1,700 um east. One
# buffer drives the near lanes alone. Lane 3's branch has its own buffer at the register file
# and a second one halfway.
spare abort_near   sg13g2_buf_4   abort_gate lane0_run lane1_run lane2_run
spare abort_east   sg13g2_buf_4   abort_gate
spare abort_far    sg13g2_buf_4   abort_east lane3_run
pin abort_near/A   tie  abort_gate/Y                           abort to lanes 0 to 2
pin abort_east/A   tie  abort_gate/Y                           abort toward lane 3
pin abort_far/A    tie  abort_east/X                           abort on to lane 3

pin lane0_run/A    tie  _09082_                                lane 0 mbist_active
pin lane0_run/B    tie  abort_near/X                           abort
pin lane0_stop/A   tie  lane0_run/Y                            lane 0 run
pin _17012_/C      net1147  lane0_run/Y                        lane 0 pending term
pin _17010_/B      _00483_  lane0_run/Y                        lane 0 issue term, in the busy term
pin _17078_/A1     _09082_  lane0_stop/Y                       lane 0 issued flop input

pin lane1_run/A    tie  _09082_                                lane 1 mbist_active
pin lane1_run/B    tie  abort_near/X                           abort
pin lane1_stop/A   tie  lane1_run/Y                            lane 1 run
pin _17019_/C      _00588_  lane1_run/Y                        lane 1 pending term
pin _17017_/B      _00588_  lane1_run/Y                        lane 1 issue term, in the busy term
pin _17079_/A1     _09082_  lane1_stop/Y                       lane 1 issued flop input

pin lane2_run/A    tie  _00567_                                lane 2 mbist_active
pin lane2_run/B    tie  abort_near/X                           abort
pin lane2_stop/A   tie  lane2_run/Y                            lane 2 run
pin _17025_/C      _00588_  lane2_run/Y                        lane 2 pending term
pin lane2_issue_run/A tie  net1150                             lane 2 mbist_active, from lane 3's copy
pin lane2_issue_run/B tie  abort_far/X                          abort
pin _17024_/A      net1149  lane2_issue_run/Y                  lane 2 issue term, in the busy term beside lane 3
pin _17080_/A1     _00567_  lane2_stop/Y                       lane 2 issued flop input

pin lane3_run/A    tie  net1150                                lane 3 mbist_active
pin lane3_run/B    tie  abort_far/X                            abort
pin lane3_stop/A   tie  lane3_run/Y                            lane 3 run
pin _17033_/C      net1149  lane3_run/Y                        lane 3 pending term
pin lane3_issue_run/A tie  net1150                             lane 3 mbist_active
pin lane3_issue_run/B tie  abort_far/X                          abort
pin _17031_/A      net1149  lane3_issue_run/Y                  lane 3 issue term, in the busy term
pin _17081_/A1     net1150  lane3_stop/Y                       lane 3 issued flop input

# K3 HOLDING FLOPS
# The register port's holding flops keep no reset. Synthesis removed hold_write_data[30], whose
# input reg_wdata[30] nothing reads, so 42 reset pins move. Each spare tie-high already holds its
# module's two spare flop resets, so it takes six more.
tie u_register_port.hold_* RESET_B 42 6   the holding flops change only when a request is taken
