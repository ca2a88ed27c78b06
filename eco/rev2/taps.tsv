# Revision 2 cone pins and where they join revision 1
#
# The kinds are those of revision 1's taps, and these:
#   net NAME                  a net of revision 1 by its name
#   tie INSTANCE              the tie-low net of a spare cell's cluster
#   join INSTANCE PIN SOURCE  the pin moves onto the net of SOURCE
#   moveloads NET SOURCE      every load of NET moves onto SOURCE's net
#   rejoin INSTANCE PIN SOURCE
#                             the NAND2 or NOR2 that drives the pin gets all
#                             its inputs on SOURCE's net, so that it inverts it
#   splice REGISTER FLOP CHAIN
#                             the register's spare flop joins a scan chain of
#                             its clock leaf, between two neighbouring flops
# An INSTANCE is a name prefix, @HANDLE for a flop of this revision, d:NET for
# the spare flop whose D pin is on NET, or driver:INSTANCE/PIN for the cell
# that drives that pin. Nets named here carry the names that synthesis and
# revision 1 gave them in the frozen databases:
#   _027256_  core_ready_ring, the synchronized ready and the handshake reset
#   _025037_  the complement of launch_command or launch_snap, which feeds
#             the request toggle
#   _016602_  address is SNAP, and _025033_ the last byte of a done write,
#             the terms of launch_snap
#   _032394_  ring_handshake_rst_n
#   _016599_  no acknowledge event, and _018732_ snap_outstanding
# Nets routed above M5, such as launch_snap itself, are not tapped.
#   eco1_027  revision 1's REV address term of data byte 0
#   eco1_028  revision 1's data byte 0 read term

# Row 29: one register for the ready term
flop      ready u_ring_node.core_ready_last ring_clk u_ring_node.u_ready_sync.stage[1]$
ready_ring             net   _027256_
ready_last_n           pin   @ready QN
join      @ready D ready_ring
moveloads _027256_ ready_last

# Launch into a ready core only, and flag a withheld launch
launch_n               net   _025037_
moveloads _025037_ launch_ready_n
snap_address           net   _016602_
snap_frame_end         net   _025033_
ring_in_valid          port  ring_in_valid
handshake_rst_n        net   _032394_
acknowledge_none       net   _016599_
snap_outstanding       net   _018732_
snap_next              drive u_ring_node.snap_outstanding$ D
expected_rev1          pin   d:eco1_expected_next D
expected_last_n        pin   d:eco1_expected_next QN
expected_next          drive d:eco1_expected_next D

# REV reads 2
out_next_rev1          pin   u_ring_node.ring_out_data[1]$ D
rev_address            net   eco1_027
read_data0             net   eco1_028
out_next               drive u_ring_node.ring_out_data[1]$ D
bit0_tie               tie   driver:u_ring_node.ring_out_data[0]$/D
join      driver:u_ring_node.ring_out_data[0]$/D B1 bit0_tie

# Row 30: the snapshot gate's enable is snap_take alone
snap_take_n            pin   u_ring_node.u_core.snap_take$ QN
rejoin    u_ring_node.u_core.u_snap_gate.u_icg ENA snap_take_n

# Scan chain 15 takes the registers of revisions 1 and 2
splice    u_ring_node.dropped d:eco1_dropped_next 15
splice    u_ring_node.access_expected_last d:eco1_expected_next 15
splice    u_ring_node.core_ready_last @ready 15
