# Revision 1 cone pins and where they join the base
#
# port NAME and port_n NAME: a net of the port's input buffer tree with the
# port's value or its complement; or PORT REGISTER: the output of the OR of
# the two, as the synchronized resets with test_mode are built; pin INSTANCE
# PIN: the net on that pin of the base instance whose name starts with
# INSTANCE; drive INSTANCE PIN: the cone output takes that pin over from its
# net; flop HANDLE REGISTER CLOCK NEAR: a spare flop for the register, on the
# leaf of CLOCK that clocks the instance NEAR. Only nets routed at or below
# the change's top layer are taken, so that no higher mask changes.
flop   dropped u_ring_node.dropped ring_clk u_ring_node.status[0]$
flop   expected u_ring_node.access_expected_last ring_clk u_ring_node.request_toggle$
ring_in_valid          port  ring_in_valid
ring_in_data1          port  ring_in_data[1]
ring_in_data0_n        port_n ring_in_data[0]
ring_rst_n             or    test_mode u_ring_reset.second_stage$
position_n[0]          pin   u_ring_node.position[0]$ QN
position_n[1]          pin   u_ring_node.position[1]$ QN
position_n[2]          pin   u_ring_node.position[2]$ QN
target_n               pin   u_ring_node.target$ QN
target_write_n         pin   u_ring_node.target_write$ QN
address_n[0]           pin   u_ring_node.address[0]$ QN
address_n[1]           pin   u_ring_node.address[1]$ QN
address_n[2]           pin   u_ring_node.address[2]$ QN
address_n[3]           pin   u_ring_node.address[3]$ QN
address_n[4]           pin   u_ring_node.address[4]$ QN
address_n[5]           pin   u_ring_node.address[5]$ QN
address_n[6]           pin   u_ring_node.address[6]$ QN
address_n[7]           pin   u_ring_node.address[7]$ QN
status_n[0]            pin   u_ring_node.status[0]$ QN
status_n[1]            pin   u_ring_node.status[1]$ QN
request_toggle_n       pin   u_ring_node.request_toggle$ QN
acknowledge_seen_n     pin   u_ring_node.acknowledge_seen$ QN
acknowledge_sync_n     pin   u_ring_node.u_acknowledge_sync.stage[1]$ QN
dropped_n              pin   @dropped QN
expected_last_n        pin   @expected QN
status_next_base[0]    pin   u_ring_node.status[0]$ D
status_next_base[1]    pin   u_ring_node.status[1]$ D
out_next_base[0]       pin   u_ring_node.ring_out_data[0]$ D
out_next_base[1]       pin   u_ring_node.ring_out_data[1]$ D
out_next_base[2]       pin   u_ring_node.ring_out_data[2]$ D
status_next[0]         drive u_ring_node.status[0]$ D
status_next[1]         drive u_ring_node.status[1]$ D
out_next[0]            drive u_ring_node.ring_out_data[0]$ D
out_next[1]            drive u_ring_node.ring_out_data[1]$ D
out_next[2]            drive u_ring_node.ring_out_data[2]$ D
dropped_next           drive @dropped D
expected_next          drive @expected D
